# ---------------------------------------------------------------------------
# equiv.mk  Equivalence of the layout netlist with the RTL
# ---------------------------------------------------------------------------
# The netlist is written from the latest layout database unless EQUIV_STAGE
# names another. eqcheck refuses paths through a symbolic link and inputs in
# its own folder, so it runs in the real build folder and reads from the
# folders below it.
EQUIV_STAGE    ?= $(CHECK_STAGE)
EQUIV_DIR       = $(BUILD)/equiv
EQUIV_HINTS     = $(notdir $(basename $(NETLIST)))_hints
EQUIV_BUDGET   ?= 600
EQUIV_SCAN_OUT := scan_out

EQUIV_LIB_DIR  = $(PLATFORM)/lib/NLDM
EQUIV_LIBS     = $(foreach vt,RVT LVT SLVT, \
                    $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                  $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib
EQUIV_NOTHING  :=
EQUIV_SPACE    := $(EQUIV_NOTHING) $(EQUIV_NOTHING)
EQUIV_LIB_LIST  = $(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))
EQUIV_COMMA    := ,

.PHONY: equiv

equiv: $(BUILD)/rtl_files.f tools/equiv_netlist.tcl tools/equiv_job.yaml
	@test -n "$(EQUIV_STAGE)" -a -f "$(BUILD)/$(EQUIV_STAGE).odb" || \
	  { echo "FAIL equiv: no layout database in $(BUILD)"; exit 1; }
	@test -f $(BUILD)/$(EQUIV_HINTS)/hints.lec || \
	  { echo "FAIL equiv: no synthesis stages in $(BUILD)/$(EQUIV_HINTS)"; exit 1; }
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)

# Layout netlist, and its copy without scan outputs
	@EQUIV_DB=$(BUILD)/$(EQUIV_STAGE).odb EQUIV_NETLIST=$(EQUIV_DIR)/$(EQUIV_STAGE).v \
	  EQUIV_CANDIDATE=$(EQUIV_DIR)/candidate.v EQUIV_SCAN_OUT=$(EQUIV_SCAN_OUT) \
	  laypnr -exit -threads $(THREADS) tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 || \
	  { tail -20 $(EQUIV_DIR)/netlist.log; echo "FAIL equiv: no netlist from $(EQUIV_STAGE)"; exit 1; }
	@grep "^equiv:" $(EQUIV_DIR)/netlist.log

# Reference without scan outputs
	@gatesyn ref --top $(TOP) $(EQUIV_LIBS:%=--lib %) --remove-port $(EQUIV_SCAN_OUT) \
	  --findings $(EQUIV_DIR)/reference.findings -o $(EQUIV_DIR)/reference.v \
	  $$(cat $(BUILD)/rtl_files.f) > $(EQUIV_DIR)/reference.log 2>&1 || \
	  { tail -20 $(EQUIV_DIR)/reference.log; echo "FAIL equiv: no reference"; exit 1; }
	@! grep "^stop" $(EQUIV_DIR)/reference.findings || \
	  { echo "FAIL equiv: the reference stopped"; exit 1; }

# An x of the reference may take any value that serves where the findings
# name x, undriven, z, full_case or parallel_case, as gatesyn's ref advises.
# Otherwise the netlist has to agree whatever such an x holds.
	@if grep -q "^\(x\|undriven\|z\|full_case\|parallel_case\) " $(EQUIV_DIR)/reference.findings; then \
	  echo dont_care > $(EQUIV_DIR)/golden_x; \
	  grep "^\(x\|undriven\|z\|full_case\|parallel_case\) \|^warning .* x there" $(EQUIV_DIR)/reference.findings | \
	    sed 's/^/equiv: reference finding: /'; \
	else echo free > $(EQUIV_DIR)/golden_x; fi

# Job and proof, with the keys that the hints ask for
	@sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" -e "s|@HINTS@|$(EQUIV_HINTS)|" \
	  -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	  -e "s|@GOLDEN_X@|$$(cat $(EQUIV_DIR)/golden_x)|" tools/equiv_job.yaml > $(EQUIV_DIR)/job.yaml
	@sed -n 's/^# the job needs //p' $(BUILD)/$(EQUIV_HINTS)/hints.lec >> $(EQUIV_DIR)/job.yaml
	@start=$$(date +%s); \
	  cd "$$(realpath $(BUILD))" && eqcheck --config equiv/job.yaml > equiv/eqcheck.out 2>&1; status=$$?; \
	  grep -h "Found difference\|Verdict:" equiv/eqcheck.out | sed 's/^.*\[eqcheck\] //'; \
	  if [ $$status -ne 0 ]; then \
	    echo "FAIL equiv: $(EQUIV_STAGE) against the RTL, eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; exit 1; fi; \
	  echo "PASS equiv: $(EQUIV_STAGE) equals the RTL, in $$(( $$(date +%s) - start )) s"

# ---------------------------------------------------------------------------
# Row-end product bit held at 1
# ---------------------------------------------------------------------------
# A copy of the row end with one bit of the low partial product held at 1 is
# written into tests/cases from the RTL, synthesized, and compared with the
# RTL as the reference. Bit 0 must prove equivalent, because the rounding
# constant sits at bit 14 and an even product plus one never reaches the next
# multiple of 2^15. Bit 14 must give a difference, which shows that the job
# can fail.
MUTANT_DIR    = $(BUILD)/equiv_row_end
MUTANT_DEPS   = rtl/lintel_pkg.sv rtl/engine_round_robin.sv
MUTANT_LIBS   = $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_RVT_SS_nldm_*.lib.gz)) \
                $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
MUTANT_LIST   = $(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(strip $(foreach lib,$(MUTANT_LIBS),'$(lib)')))

.PHONY: equiv-mutant25 equiv-mutant25-selftest

tests/cases/engine_row_end_part_low_bit%.sv: rtl/engine_row_end.sv tools/equiv.mk
	@{ echo "// ---------------------------------------------------------------------------"; \
	   echo "// $(notdir $@)  Row end with part_low bit $* held at 1"; \
	   echo "// ---------------------------------------------------------------------------"; \
	   echo "// Generated from rtl/engine_row_end.sv by 'make $@'. Do not edit."; \
	   sed -e '1,3d' -e 's/^\(      part_low    <= \)\(.*multiply_scale\[7:0\]})\);$$/\1(\2) | $$signed(PART_W'"'"'(1 << $*));/' $<; } > $@
	@test $$(grep -c "| \$$signed(PART_W'(1 << $*));" $@) -eq 1 || \
	  { rm -f $@; echo "FAIL equiv: the part_low line of rtl/engine_row_end.sv was not found"; exit 1; }

# $(call mutant_proof,BIT,NAME): synthesize the copy and run the proof, leaving eqcheck's exit in NAME/status
define mutant_proof
	@rm -rf $(MUTANT_DIR)/$(2) && mkdir -p $(MUTANT_DIR)/$(2)/in
	@gatesyn ref --top engine_row_end --findings $(MUTANT_DIR)/$(2)/in/reference.findings \
	  -o $(MUTANT_DIR)/$(2)/in/reference.v $(MUTANT_DEPS) rtl/engine_row_end.sv > $(MUTANT_DIR)/$(2)/reference.log 2>&1 || \
	  { tail -20 $(MUTANT_DIR)/$(2)/reference.log; echo "FAIL equiv: no reference of engine_row_end"; exit 1; }
	@! grep "^stop" $(MUTANT_DIR)/$(2)/in/reference.findings || { echo "FAIL equiv: the reference stopped"; exit 1; }
	@gatesyn --top engine_row_end $(MUTANT_LIBS:%=--lib %) --threads $(THREADS) --same-polarity \
	  -o $(MUTANT_DIR)/$(2)/in/candidate.v $(MUTANT_DEPS) tests/cases/engine_row_end_part_low_bit$(1).sv \
	  > $(MUTANT_DIR)/$(2)/candidate.log 2>&1 || \
	  { tail -20 $(MUTANT_DIR)/$(2)/candidate.log; echo "FAIL equiv: no netlist of the bit $(1) copy"; exit 1; }
	@sed -e "s|@LIBS@|$(MUTANT_LIST)|" -e "s|@THREADS@|$(THREADS)|" tools/mutant25_equiv.yaml > $(MUTANT_DIR)/$(2)/job.yaml
	@cd "$$(realpath $(MUTANT_DIR)/$(2))" && { eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > status; \
	  grep -h "Found difference\|Verdict:" eqcheck.out | sed 's/^.*\[eqcheck\] //'; }
endef

equiv-mutant25: tests/cases/engine_row_end_part_low_bit0.sv $(MUTANT_DEPS) tools/mutant25_equiv.yaml
	$(call mutant_proof,0,bit0)
	@test "$$(cat $(MUTANT_DIR)/bit0/status)" = 0 || \
	  { echo "FAIL equiv: part_low bit 0 held at 1, eqcheck exit $$(cat $(MUTANT_DIR)/bit0/status)"; exit 1; }
	@echo "PASS equiv: engine_row_end with part_low bit 0 held at 1 equals the RTL"

equiv-mutant25-selftest: tests/cases/engine_row_end_part_low_bit14.sv $(MUTANT_DEPS) tools/mutant25_equiv.yaml
	$(call mutant_proof,14,bit14)
	@test "$$(cat $(MUTANT_DIR)/bit14/status)" = 1 || \
	  { echo "selftest: part_low bit 14 held at 1 gave eqcheck exit $$(cat $(MUTANT_DIR)/bit14/status), expected 1"; exit 1; }
	@echo "selftest: the proof found the difference of part_low bit 14, as it must"
