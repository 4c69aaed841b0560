# ---------------------------------------------------------------------------
# handoff.mk  Hand-off views of ECO 1 and their read-back
# ---------------------------------------------------------------------------
# The base's hand-off rules build and read back the ECO's views in a make of
# their own, with BUILD set to the ECO's folder. These targets are left out
# there.
ifneq ($(BUILD),$(ECO_BUILD))

ECO_HANDOFF         := $(ECO_BUILD)/handoff
ECO_HANDOFF_VIEW    := $(ECO_HANDOFF)/$(TOP)
ECO_HANDOFF_GRADE   := $(ECO_HANDOFF)/$(ECO_CONFIG)
ECO_HANDOFF_SPARES  := $(ECO_BUILD)/6_final.spares.csv
ECO_READBACK        := $(ECO_HANDOFF_GRADE)/readback
ECO_READBACK_REPORT := $(ECO_HANDOFF_GRADE)/readback_eco.txt

# The base's cell list serves the ECO, which adds no cell. The database and
# the spare map are taken as they stand (-o), because the base's layout and
# spare-map rules name the ECO's folder in that make and would rebuild them
# with the base's recipes.
ECO_HANDOFF_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) CONFIG=$(ECO_CONFIG) GRADE=$(GRADE) \
                   CELL_LIST=$(ECO_BASE)/cell_list DESIGN_JSON=$(ECO_DESIGN) THREADS=$(THREADS) \
                   HANDOFF_SPARES=$(ECO_HANDOFF_SPARES) -o $(ECO_BUILD)/6_final.odb -o $(ECO_HANDOFF_SPARES)

.PHONY: eco1-handoff eco1-handoff-readback eco1-handoff-readback-selftest

# ---------------------------------------------------------------------------
# Views of the patched layout
# ---------------------------------------------------------------------------
# The spare map and the mask change list are read as they stand, so that the
# views never start an ECO stage. Both must be newer than the patched DEF.
eco1-handoff:
	@for file in $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.spef; do \
	  test -f $$file || { echo "FAIL eco1-handoff: no $$file, run make eco1-layout eco1-extract"; exit 1; }; done
	@test -f $(ECO_HANDOFF_SPARES) || \
	  { echo "FAIL eco1-handoff: no spare map $(ECO_HANDOFF_SPARES), run make eco1-check-spares"; exit 1; }
	@grep -q '^instance,cell,x_um,y_um,cluster,use$$' $(ECO_HANDOFF_SPARES) && grep -q ',used$$' $(ECO_HANDOFF_SPARES) || \
	  { echo "FAIL eco1-handoff: $(ECO_HANDOFF_SPARES) marks no used spare"; exit 1; }
	@test -f $(ECO_MASKS) || { echo "FAIL eco1-handoff: no mask change list $(ECO_MASKS), run make eco1-report"; exit 1; }
	@for file in $(ECO_HANDOFF_SPARES) $(ECO_MASKS); do \
	  [ ! $(ECO_BUILD)/6_final.def -nt $$file ] || \
	    { echo "FAIL eco1-handoff: $$file is older than $(ECO_BUILD)/6_final.def"; exit 1; }; done
	@[ ! $(ECO_HANDOFF_SPARES) -nt $(ECO_HANDOFF_VIEW).spares.csv ] || rm -f $(ECO_HANDOFF_VIEW).spares.csv
	$(ECO_HANDOFF_MAKE) handoff
	@cp -p $(ECO_MASKS) $(ECO_HANDOFF_VIEW).mask_changes.csv
	@echo "eco1-handoff: views of $(ECO_BUILD) in $(ECO_HANDOFF), grade $(GRADE) in $(ECO_HANDOFF_GRADE)," \
	  "mask change list in $(ECO_HANDOFF_VIEW).mask_changes.csv"

# ---------------------------------------------------------------------------
# Read-back against the base
# ---------------------------------------------------------------------------
# The base's read-back keeps its comparisons with release 1.1. A metal-only
# patch must also leave release 1.2's abstract and clock tree as they were,
# so the abstract must equal the base's, and the clock arrival at the port
# registers must stay within 1 ps of the base's flat figure of the same
# grade. The ECO touches no clock net and no clock cell, so only coupling
# of the clock wires to the rerouted nets can move an arrival. The port
# delays count from the register nearest the mean arrival, which such a
# shift can swap for another, so a change of register is reported beside the
# arrival and does not fail the step.
ECO_BASE_RELEASE  := release 1.2
ECO_BASE_LEF      := $(ECO_BASE)/handoff/$(TOP).lef
ECO_BASE_FIGURES  := $(ECO_BASE)/handoff/$(TOP)$(GRADE_TAG)/readback/flow_func.txt
ECO_ARRIVAL_LIMIT := 1

# $(1) report, $(2) reference LEF, $(3) its source, $(4) its summary, $(5) LEF
ECO_LEF_STEP = { test -f $(2) || { echo "FAIL lef base: no abstract $(2) of $(3)" >> $(1); false; }; } && \
  $(PYTHON) scripts/compare_lef.py summary $(2) --source "$(3)" --command "make eco1-handoff-readback" \
    --out $(4) >> $(1) 2>&1 && \
  $(PYTHON) scripts/compare_lef.py compare --label "lef base" $(4) $(5) >> $(1) 2>&1

# $(1) report, $(2) flat figures, $(3) base figures, $(4) their source
ECO_ARRIVAL_STEP = { test -f $(3) || { echo "FAIL arrival base: no flat figures $(3) of $(4)" >> $(1); false; }; } && \
  $(PYTHON) scripts/handoff_readback.py --out $(1) --label "arrival base" base-arrival --flat $(2) --base $(3) \
    --corner $(READBACK_CORNER) --limit $(ECO_ARRIVAL_LIMIT) --source "$(4)" > /dev/null 2>> $(1)

eco1-handoff-readback: eco1-handoff
	@failed=""; \
	$(ECO_HANDOFF_MAKE) handoff-readback; status=$$?; \
	mkdir -p $(ECO_READBACK); \
	echo "Read-back of ECO 1's hand-off views in $(ECO_HANDOFF) for speed grade $(GRADE) ($(ECO_CONFIG))" \
	  "against $(ECO_BASE_RELEASE) in $(ECO_BASE)/handoff" > $(ECO_READBACK_REPORT); \
	if [ $$status -eq 0 ]; then echo "PASS views: read-back in $(ECO_HANDOFF_GRADE)/readback.txt" >> $(ECO_READBACK_REPORT); \
	else echo "FAIL views: read-back exit $$status, see $(ECO_HANDOFF_GRADE)/readback.txt" >> $(ECO_READBACK_REPORT); \
	  failed="$$failed, views"; fi; \
	$(call ECO_LEF_STEP,$(ECO_READBACK_REPORT),$(ECO_BASE_LEF),$(ECO_BASE_RELEASE),$(ECO_READBACK)/abstract_base.txt,$(ECO_HANDOFF_VIEW).lef); \
	  status=$$?; [ $$status -eq 0 ] || { echo "FAIL lef base: exit $$status" >> $(ECO_READBACK_REPORT); \
	  failed="$$failed, lef base"; }; \
	$(call ECO_ARRIVAL_STEP,$(ECO_READBACK_REPORT),$(ECO_READBACK)/flow_func.txt,$(ECO_BASE_FIGURES),$(ECO_BASE_RELEASE)); \
	  status=$$?; [ $$status -eq 0 ] || { echo "FAIL arrival base: exit $$status" >> $(ECO_READBACK_REPORT); \
	  failed="$$failed, arrival base"; }; \
	if [ -n "$$failed" ]; then echo "FAIL eco read-back: failed steps$${failed#,}" >> $(ECO_READBACK_REPORT); \
	else echo "PASS eco read-back: the views' read-back, the abstract and the clock arrivals against" \
	  "$(ECO_BASE_RELEASE) passed" >> $(ECO_READBACK_REPORT); fi; \
	cat $(ECO_READBACK_REPORT); [ -z "$$failed" ]

# The bad inputs are copies of the ECO's views: an abstract with one pin
# moved by 0.96 um and flat figures with the core_clk arrival 3 ps late.
# Both steps take the ECO's own views as their base, so that only the fault
# differs, and must fail on a base that is missing. Figures that count the
# core_clk port delays from another register at the same arrival must pass
# and name the register. The views must refuse a missing spare map, one
# without the use column and one older than the patched DEF. Those runs
# stop short of the base's rules, which are replaced by a no-op, so that a
# broken guard cannot ship a bad map.
ECO_READBACK_SELFTEST := $(ECO_READBACK)/selftest_eco

eco1-handoff-readback-selftest:
	@for file in $(ECO_HANDOFF_VIEW).lef $(ECO_READBACK)/flow_func.txt; do \
	  test -f $$file || { echo "FAIL eco1-handoff-readback-selftest: no $$file, run make eco1-handoff-readback"; \
	    exit 1; }; done
	@rm -rf $(ECO_READBACK_SELFTEST)
	@mkdir -p $(ECO_READBACK_SELFTEST)
	@awk '$$1 == "PIN" { pin = $$2 } !moved && pin == "adj_tdata[0]" && $$1 == "RECT" { \
	    $$2 += 0.96; $$4 += 0.96; moved = 1; $$0 = "        " $$0 } 1' $(ECO_HANDOFF_VIEW).lef \
	  > $(ECO_READBACK_SELFTEST)/moved.lef
	@awk '$$1 == "reference" && $$2 == "core_clk" { $$4 += 3; $$5 += 3 } 1' $(ECO_READBACK)/flow_func.txt \
	  > $(ECO_READBACK_SELFTEST)/flow_late.txt
	@awk '$$1 == "reference" && $$2 == "core_clk" { $$3 = "u_other.q_reg/CLK" } 1' $(ECO_READBACK)/flow_func.txt \
	  > $(ECO_READBACK_SELFTEST)/flow_other.txt
	@report=$(ECO_READBACK_SELFTEST)/lef_same.txt; \
	  $(call ECO_LEF_STEP,$$report,$(ECO_HANDOFF_VIEW).lef,the ECO's abstract,$(ECO_READBACK_SELFTEST)/abstract.txt,$(ECO_HANDOFF_VIEW).lef) || \
	  { cat $$report; echo "selftest: the abstract step failed the ECO's abstract against itself"; exit 1; }
	@report=$(ECO_READBACK_SELFTEST)/lef_moved.txt; \
	  if $(call ECO_LEF_STEP,$$report,$(ECO_HANDOFF_VIEW).lef,the ECO's abstract,$(ECO_READBACK_SELFTEST)/abstract.txt,$(ECO_READBACK_SELFTEST)/moved.lef); then \
	    echo "selftest: the abstract step passed a moved pin"; exit 1; fi; \
	  grep -q "^lef base: pin adj_tdata\[0\] M5 .* against M5 " $$report && \
	  grep -q "^FAIL lef base: 1 differences" $$report || \
	    { cat $$report; echo "selftest: the abstract step did not name the moved pin"; exit 1; }
	@report=$(ECO_READBACK_SELFTEST)/lef_missing.txt; \
	  if $(call ECO_LEF_STEP,$$report,$(ECO_READBACK_SELFTEST)/missing.lef,$(ECO_BASE_RELEASE),$(ECO_READBACK_SELFTEST)/abstract_missing.txt,$(ECO_HANDOFF_VIEW).lef); then \
	    echo "selftest: the abstract step passed without a base abstract"; exit 1; fi; \
	  grep -q "^FAIL lef base: no abstract .*missing.lef" $$report || \
	    { cat $$report; echo "selftest: the abstract step did not name the missing abstract"; exit 1; }
	@report=$(ECO_READBACK_SELFTEST)/arrival_same.txt; \
	  $(call ECO_ARRIVAL_STEP,$$report,$(ECO_READBACK)/flow_func.txt,$(ECO_READBACK)/flow_func.txt,the ECO's figures) || \
	  { cat $$report; echo "selftest: the arrival step failed the ECO's figures against themselves"; exit 1; }
	@report=$(ECO_READBACK_SELFTEST)/arrival_late.txt; \
	  if $(call ECO_ARRIVAL_STEP,$$report,$(ECO_READBACK_SELFTEST)/flow_late.txt,$(ECO_READBACK)/flow_func.txt,the ECO's figures); then \
	    echo "selftest: the arrival step passed a clock 3 ps late"; exit 1; fi; \
	  grep -q "^arrival base: core_clk .*difference +3.000 ps: OVER $(ECO_ARRIVAL_LIMIT) ps" $$report && \
	  grep -q "^arrival base: noc_clk .*difference [-+]0.000 ps: within $(ECO_ARRIVAL_LIMIT) ps" $$report || \
	    { cat $$report; echo "selftest: the arrival step did not name the late clock"; exit 1; }
	@report=$(ECO_READBACK_SELFTEST)/arrival_other.txt; \
	  $(call ECO_ARRIVAL_STEP,$$report,$(ECO_READBACK_SELFTEST)/flow_other.txt,$(ECO_READBACK)/flow_func.txt,the ECO's figures) || \
	    { cat $$report; echo "selftest: the arrival step failed another register at the same arrival"; exit 1; }; \
	  grep -q "^arrival base: core_clk at SS .*(u_other.q_reg/CLK, .*difference +0.000 ps: within" $$report && \
	  grep -q "^arrival base: core_clk port delays count from another register .* +0.000 ps early" $$report || \
	    { cat $$report; echo "selftest: the arrival step did not name the other register"; exit 1; }
	@report=$(ECO_READBACK_SELFTEST)/arrival_missing.txt; \
	  if $(call ECO_ARRIVAL_STEP,$$report,$(ECO_READBACK)/flow_func.txt,$(ECO_READBACK_SELFTEST)/missing.txt,$(ECO_BASE_RELEASE)); then \
	    echo "selftest: the arrival step passed without base figures"; exit 1; fi; \
	  grep -q "^FAIL arrival base: no flat figures .*missing.txt" $$report || \
	    { cat $$report; echo "selftest: the arrival step did not name the missing figures"; exit 1; }
	@cut -d, -f1-5 $(ECO_HANDOFF_SPARES) > $(ECO_READBACK_SELFTEST)/base_style.spares.csv
	@cp $(ECO_HANDOFF_SPARES) $(ECO_READBACK_SELFTEST)/old.spares.csv
	@touch -d @0 $(ECO_READBACK_SELFTEST)/old.spares.csv
	@for map in missing base_style old; do \
	  if $(MAKE) --no-print-directory eco1-handoff ECO_HANDOFF_MAKE=: \
	      ECO_HANDOFF_SPARES=$(ECO_READBACK_SELFTEST)/$$map.spares.csv > $(ECO_READBACK_SELFTEST)/views_$$map.log 2>&1; then \
	    echo "selftest: the views took the spare map $$map.spares.csv"; exit 1; fi; done
	@grep -q "^FAIL eco1-handoff: no spare map .*missing.spares.csv" $(ECO_READBACK_SELFTEST)/views_missing.log
	@grep -q "^FAIL eco1-handoff: .*base_style.spares.csv marks no used spare" $(ECO_READBACK_SELFTEST)/views_base_style.log
	@grep -q "^FAIL eco1-handoff: .*old.spares.csv is older than $(ECO_BUILD)/6_final.def" \
	  $(ECO_READBACK_SELFTEST)/views_old.log
	@echo "selftest: the ECO's abstract and arrival steps failed on the moved pin, the late clock and the" \
	  "missing base views, and named another reference register, and the views refused the three bad spare" \
	  "maps, as they must"

endif
