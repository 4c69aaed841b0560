# ---------------------------------------------------------------------------
# Makefile  Build targets of the slice
# ---------------------------------------------------------------------------
TOP           := lintel_agg
PYTHON        ?= python3

# Speed grade: 1100 (core_clk 1.1 GHz) or 1200 (1.2 GHz). Both grades are
# speed bins of one layout, closed at the faster grade's period (LAYOUT_GRADE).
# The grade selects only the sign-off configuration, its design file (and so
# the core period of the checks), the period of the sign-off and hand-off
# constraints, the checks' folder and the per-grade views. No layout target
# reads it. Without GRADE every grade-dependent target serves the 1.1 GHz grade.
GRADES        := 1100 1200
GRADE         ?= 1100
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE must be one of $(GRADES), not '$(GRADE)')
endif
export GRADE
LAYOUT_GRADE  := 1200
CONFIG        := $(if $(filter 1100,$(GRADE)),$(TOP),$(TOP)_$(GRADE))
GRADE_TAG     := $(if $(filter 1100,$(GRADE)),,_$(GRADE))
DESIGN_JSON   ?= design$(GRADE_TAG).json
BUILD         ?= build/$(TOP)
FLOW_BUILD    ?= build/flow$(GRADE_TAG)
THREADS       ?= 4
PLACE_THREADS ?= 8
FLOW_HOME     ?= /opt/orfs/flow
PDK_ROOT      ?= /opt/pdk
PLATFORM      := $(FLOW_HOME)/platforms/asap7

export FLOW_HOME PDK_ROOT

include tools/tools.mk
include tools/checks.mk
include tools/equiv.mk
include flow/handoff.mk

CELL_LIST   := $(BUILD)/cell_list
APPROVED    := $(CELL_LIST)/approved.txt
DONT_USE    := $(CELL_LIST)/dont_use.txt
NETLIST     := $(BUILD)/synth.v
FUNC_SDC    := constraints/lintel_agg_func.sdc
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl flow/scan.tcl flow/pins.tcl flow/reports.tcl flow/checks.tcl flow/modes.tcl \
               flow/clocks.tcl \
               flow/pin_positions_derivative.tcl
MAX_SLVT    := 28

# Synthesis and every layout stage read the constraints at the layout's grade.
LAYOUT_ENV = GRADE=$(LAYOUT_GRADE) BUILD_DIR=$(BUILD) NETLIST=$(NETLIST) DONT_USE=$(DONT_USE)
VIEWER     = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
EXTRACTOR  = openroad -no_init -exit -threads $(THREADS)

# A partial sign-off run passes on exit 0, a closing SIGNOFF PARTIAL and no
# failed check. Open rows of the pending lists may stand.
SIGNOFF_CORES  ?= 8
SIGNOFF_PARTIAL = status=$$?; cat $(1); \
  if [ $$status -ne 0 ] || ! tail -n 1 $(1) | grep -q "^SIGNOFF PARTIAL" || grep -q "^\(FAIL\|ERROR\) " $(1); then \
    echo "FAIL: sign-off run did not close with SIGNOFF PARTIAL and no failed check, see $(1)"; exit 1; fi

.PHONY: cell-list check-celllist check-celllist-selftest synth floorplan place cts global-route route eco extract report gds \
        early pictures check-floorplan check-floorplan-selftest check-flow-gates-selftest clean-layout \
        check-scan check-scan-selftest check-xprop check-xprop-selftest check-idle-power check-idle-power-selftest \
        check-bound check-bound-selftest ci ci-signoff FORCE

# ---------------------------------------------------------------------------
# Cell list
# ---------------------------------------------------------------------------
cell-list: $(APPROVED)

$(APPROVED) $(DONT_USE) &: scripts/cell_list.py
	$(PYTHON) scripts/cell_list.py generate --lib-dir $(PLATFORM)/lib/NLDM --lef-dir $(PLATFORM)/lef --out $(CELL_LIST)

# Every netlist and DEF that the build folder holds, from synthesis to 6_final
check-celllist: $(APPROVED)
	$(PYTHON) scripts/cell_list.py audit --approved $(APPROVED) --max-slvt $(MAX_SLVT) \
	  $(wildcard $(BUILD)/*.v $(BUILD)/*.def)

# The bad netlist holds one xp33 cell and one SLVT flip-flop.
check-celllist-selftest: $(APPROVED)
	@if $(PYTHON) scripts/cell_list.py audit --approved $(APPROVED) tests/cases/celllist_bad.v \
	    > $(BUILD)/celllist_selftest.log; then \
	  cat $(BUILD)/celllist_selftest.log; echo "selftest: audit passed a bad netlist"; exit 1; fi
	@grep -q "UNAPPROVED.*INVxp33_ASAP7_75t_L" $(BUILD)/celllist_selftest.log
	@grep -q "UNAPPROVED.*DFFHQNx1_ASAP7_75t_SL" $(BUILD)/celllist_selftest.log
	@mkdir -p $(CHECKS)
	@if $(PYTHON) scripts/cell_list.py audit --approved $(APPROVED) --max-slvt $(MAX_SLVT) tests/cases/celllist_slvt.v \
	    > $(CHECKS)/celllist_slvt_selftest.log; then \
	  cat $(CHECKS)/celllist_slvt_selftest.log; echo "selftest: audit passed a netlist over the SLVT share"; exit 1; fi
	@grep -q "AUDIT FAIL .*SLVT share 75.0% over $(MAX_SLVT)" $(CHECKS)/celllist_slvt_selftest.log
	@echo "selftest: audit failed on both unapproved cells and on the SLVT share, as it must"

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
synth: $(NETLIST)

# The layout's sources come from its grade's design file, whatever GRADE is.
LAYOUT_DESIGN_JSON := design_$(LAYOUT_GRADE).json

$(BUILD)/rtl_files.f: $(LAYOUT_DESIGN_JSON)
	@mkdir -p $(BUILD)
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

$(NETLIST): $(BUILD)/rtl_files.f $(wildcard rtl/*.sv) $(CONSTRAINTS) tools/synth.tcl $(DONT_USE)
	GRADE=$(LAYOUT_GRADE) $(SYNTHESIS) $(TOP) $(BUILD)/rtl_files.f $(FUNC_SDC) $(DONT_USE) $@ > $(BUILD)/1_synth.log 2>&1 || \
	  { tail -20 $(BUILD)/1_synth.log; exit 1; }
	@grep "FLOW-040" $(BUILD)/1_synth.log
	$(PYTHON) scripts/cell_list.py audit --approved $(APPROVED) --max-slvt $(MAX_SLVT) $@

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb: $(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/power_grid.tcl $(CONSTRAINTS)
	$(LAYOUT_ENV) THREADS=$(THREADS) $(LAYOUT) flow/floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1 || \
	  { tail -20 $(BUILD)/2_floorplan.log; exit 1; }
	@grep "^floorplan:\|^macros:\|^scan:" $(BUILD)/2_floorplan.log

place: $(BUILD)/3_place.odb

$(BUILD)/3_place.odb: $(BUILD)/2_floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/spares.tcl $(CONSTRAINTS)
	$(LAYOUT_ENV) THREADS=$(PLACE_THREADS) $(LAYOUT) flow/place.tcl > $(BUILD)/3_place.log 2>&1 || \
	  { tail -20 $(BUILD)/3_place.log; exit 1; }
	@grep "^scan:\|^place:\|^spares:" $(BUILD)/3_place.log
	$(PYTHON) scripts/cell_list.py audit --approved $(APPROVED) --max-slvt $(MAX_SLVT) $(BUILD)/3_place.def

cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb $(FLOW_COMMON) flow/cts.tcl $(CONSTRAINTS)
	$(LAYOUT_ENV) THREADS=$(PLACE_THREADS) $(LAYOUT) flow/cts.tcl > $(BUILD)/4_cts.log 2>&1 || \
	  { tail -20 $(BUILD)/4_cts.log; exit 1; }
	@grep "^cts:" $(BUILD)/4_cts.log
	$(PYTHON) scripts/cell_list.py audit --approved $(APPROVED) --max-slvt $(MAX_SLVT) $(BUILD)/4_cts.def

global-route: $(BUILD)/5_1_grt.odb

$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb $(FLOW_COMMON) flow/global_route.tcl $(CONSTRAINTS)
	$(LAYOUT_ENV) THREADS=$(PLACE_THREADS) $(LAYOUT) flow/global_route.tcl > $(BUILD)/5_1_grt.log 2>&1 || \
	  { tail -20 $(BUILD)/5_1_grt.log; exit 1; }
	@grep "^global_route:" $(BUILD)/5_1_grt.log
	$(PYTHON) scripts/cell_list.py audit --approved $(APPROVED) --max-slvt $(MAX_SLVT) $(BUILD)/5_1_grt.def

route: $(BUILD)/6_route.odb

$(BUILD)/6_route.odb: $(BUILD)/5_1_grt.odb $(FLOW_COMMON) flow/detail_route.tcl
	$(LAYOUT_ENV) THREADS=$(PLACE_THREADS) $(LAYOUT) flow/detail_route.tcl > $(BUILD)/5_2_route.log 2>&1 || \
	  { tail -20 $(BUILD)/5_2_route.log; exit 1; }
	$(PYTHON) scripts/cell_list.py audit --approved $(APPROVED) --max-slvt $(MAX_SLVT) $(BUILD)/6_route.def $(BUILD)/6_route.v

# Parasitics of the routed database, extracted as sign-off extracts them, for
# the ECO stage's repairs
$(BUILD)/6_route.spef: $(BUILD)/6_route.odb flow/extract.tcl flow/settings.tcl
	$(LAYOUT_ENV) THREADS=$(THREADS) EXTRACT_DEF=$(BUILD)/6_route.def EXTRACT_SPEF=$@ \
	  $(EXTRACTOR) flow/extract.tcl > $(BUILD)/6_route_extract.log 2>&1 || { tail -20 $(BUILD)/6_route_extract.log; exit 1; }
	@grep "^extract:" $(BUILD)/6_route_extract.log

# The last slew and hold repairs run on the routed database.
eco: $(BUILD)/6_final.odb

$(BUILD)/6_final.odb: $(BUILD)/6_route.odb $(BUILD)/6_route.spef $(FLOW_COMMON) flow/eco.tcl
	$(LAYOUT_ENV) THREADS=$(PLACE_THREADS) $(LAYOUT) flow/eco.tcl > $(BUILD)/6_eco.log 2>&1 || \
	  { tail -20 $(BUILD)/6_eco.log; exit 1; }
	@grep "^eco:" $(BUILD)/6_eco.log
	$(PYTHON) scripts/cell_list.py audit --approved $(APPROVED) --max-slvt $(MAX_SLVT) $(BUILD)/6_final.def $(BUILD)/6_final.v

# Parasitics of the final layout, extracted as sign-off extracts them, and
# the flow's post-route timing on them
extract: $(BUILD)/6_final.spef

$(BUILD)/6_final.spef: $(BUILD)/6_final.odb flow/extract.tcl flow/settings.tcl
	$(LAYOUT_ENV) THREADS=$(THREADS) EXTRACT_DEF=$(BUILD)/6_final.def EXTRACT_SPEF=$@ \
	  $(EXTRACTOR) flow/extract.tcl > $(BUILD)/6_extract.log 2>&1 || { tail -20 $(BUILD)/6_extract.log; exit 1; }
	@grep "^extract:" $(BUILD)/6_extract.log

report: $(BUILD)/6_report.log

$(BUILD)/6_report.log: $(BUILD)/6_final.spef $(FLOW_COMMON) flow/final_report.tcl $(CONSTRAINTS)
	$(LAYOUT_ENV) THREADS=$(PLACE_THREADS) $(LAYOUT) flow/final_report.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@mv $@.new $@
	@grep "^final:" $@

gds: $(BUILD)/6_final.gds

KIT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(foreach flavor,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
            $(PLATFORM)/lef/fakeregfile_128x64.lef $(PLATFORM)/lef/fakeregfile_64x64.lef
KIT_GDS  := $(foreach flavor,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

# The register files ship no layout and stay empty cells in the stream.
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py \
	  -rd technology=$(PLATFORM)/KLayout/asap7.lyt -rd "lef_files=$(KIT_LEFS)" \
	  -rd def_file=$(BUILD)/6_final.def -rd top_name=$(TOP) -rd "cell_gds=$(KIT_GDS)" \
	  -rd "allow_empty=^fakeregfile_" -rd gds_file=$@ > $(BUILD)/6_gds.log 2>&1 || \
	  { tail -20 $(BUILD)/6_gds.log; exit 1; }
	@grep "^merge:" $(BUILD)/6_gds.log

clean-layout:
	rm -f $(BUILD)/[2-9]_*

# ---------------------------------------------------------------------------
# Checks on the placed design
# ---------------------------------------------------------------------------
early: $(BUILD)/3_place.odb
	@mkdir -p $(FLOW_BUILD)
	@signoff run signoff/$(CONFIG).toml -j $(SIGNOFF_CORES) --early $(BUILD)/3_place.def --out $(FLOW_BUILD)/early \
	  > $(FLOW_BUILD)/early.log 2>&1; $(call SIGNOFF_PARTIAL,$(FLOW_BUILD)/early.log)

FLOORPLAN_CHECK_DEF ?= $(BUILD)/3_place.def

check-floorplan: $(FLOORPLAN_CHECK_DEF)
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --lef-dir $(PLATFORM)/lef \
	  --floorplan $(BUILD)/2_floorplan.def $(FLOORPLAN_CHECK_DEF)

# The bad floorplan breaks the outline, a pin side, a macro orientation and
# the chains, and holds a flip-flop in no chain beside an exempt spare one.
check-floorplan-selftest:
	@mkdir -p $(FLOW_BUILD)
	@if $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --lef-dir $(PLATFORM)/lef \
	    tests/cases/floorplan_bad.def > $(FLOW_BUILD)/floorplan_selftest.log; then \
	  cat $(FLOW_BUILD)/floorplan_selftest.log; echo "selftest: check passed a bad floorplan"; exit 1; fi
	@grep -q "^FAIL outline" $(FLOW_BUILD)/floorplan_selftest.log
	@grep -q "^FAIL pins" $(FLOW_BUILD)/floorplan_selftest.log
	@grep -q "^FAIL macros" $(FLOW_BUILD)/floorplan_selftest.log
	@grep -q "^FAIL chains: 1 scan flip-flops in no chain: u_front_end.loose_reg$$" $(FLOW_BUILD)/floorplan_selftest.log
	@grep -q "^chains: 1 spare flip-flops ($(SPARE_PREFIX)\*) exempted" $(FLOW_BUILD)/floorplan_selftest.log
	@grep -q "^PASS scan enable" $(FLOW_BUILD)/floorplan_selftest.log
	@echo "selftest: floorplan check failed on the bad case, as it must"

# The placed design is changed in memory only: a misspelt port, an untimed
# output, a register off its clock beside the exempt spares, four macro
# faults, an open supply pin and a VDD grid in pieces.
check-flow-gates-selftest:
	@test -f $(BUILD)/3_place.odb || { echo "FAIL: no $(BUILD)/3_place.odb to change"; exit 1; }
	@mkdir -p $(FLOW_BUILD)
	@$(LAYOUT_ENV) THREADS=$(THREADS) $(LAYOUT) tests/flow_gates.tcl > $(FLOW_BUILD)/flow_gates_selftest.log 2>&1; \
	  status=$$?; grep "^selftest: .*refused" $(FLOW_BUILD)/flow_gates_selftest.log; \
	  if [ $$status -ne 0 ]; then tail -5 $(FLOW_BUILD)/flow_gates_selftest.log; \
	    echo "selftest: a stage gate passed a bad input or the run failed"; exit 1; fi
	@test "$$(grep -c '^selftest: .* refused: ' $(FLOW_BUILD)/flow_gates_selftest.log)" -eq 9
	@echo "selftest: the stage gates refused all 9 bad inputs, as they must"

# ---------------------------------------------------------------------------
# Spare cells of the final layout
# ---------------------------------------------------------------------------
SPARE_PREFIX := $(shell sed -n 's/^set spare_prefix *\([^ ]*\).*/\1/p' flow/settings.tcl)
ifeq ($(SPARE_PREFIX),)
$(error no spare_prefix in flow/settings.tcl)
endif
SPARE_LIBS   := $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_*.lib*))
SPARE_CHECK   = $(PYTHON) scripts/check_spares.py --settings flow/settings.tcl $(KIT_LEFS:%=--lef %) \
                $(SPARE_LIBS:%=--liberty %)
SPARE_MAP    := $(BUILD)/6_final.spares.csv
SPARE_REPORT := $(BUILD)/6_final.spares.txt

.PHONY: spare-map check-spares check-spares-selftest
spare-map: $(SPARE_MAP)

# The map and its report are written whenever the DEF reads, so the report
# also records a failing layout. check-spares gives the verdict.
$(SPARE_MAP) $(SPARE_REPORT) &: $(BUILD)/6_final.def scripts/check_spares.py flow/settings.tcl
	@rm -f $(SPARE_MAP).new
	@$(SPARE_CHECK) --map $(SPARE_MAP).new --report $(SPARE_REPORT).new $(BUILD)/6_final.def > /dev/null; \
	  test -f $(SPARE_MAP).new || { cat $(SPARE_REPORT).new; echo "FAIL spares: no map of $(BUILD)/6_final.def"; exit 1; }
	@mv $(SPARE_MAP).new $(SPARE_MAP)
	@mv $(SPARE_REPORT).new $(SPARE_REPORT)
	@grep "^spares: [0-9]\|^spares: \(utilization\|leakage\|fewest\|PASS\|FAIL\)" $(SPARE_REPORT)

check-spares: $(BUILD)/6_final.def
	@$(SPARE_CHECK) $(BUILD)/6_final.def

# The bad copy of the final DEF lacks the central cluster, and must leave
# more cells out of reach of each gate type than the built DEF. Its first
# other cluster has no
# TIEHI, an SLVT flip-flop that is only PLACED and an inverter driving the tie
# net. The small case holds two units short of spares, and a copy of it no
# spare at all.
SPARES_SELFTEST := $(FLOW_BUILD)/spares_selftest

check-spares-selftest: $(BUILD)/6_final.def scripts/check_spares.py tests/cases/spares_bad_def.py tests/cases/spares_units.def
	@mkdir -p $(SPARES_SELFTEST)
	@$(PYTHON) tests/cases/spares_bad_def.py --prefix $(SPARE_PREFIX) --radius 25 $(BUILD)/6_final.def \
	  $(SPARES_SELFTEST)/bad.def
	@$(SPARE_CHECK) $(BUILD)/6_final.def > $(SPARES_SELFTEST)/built.log; \
	  if grep -q "^FAIL spares: input" $(SPARES_SELFTEST)/built.log || \
	    ! tail -n 1 $(SPARES_SELFTEST)/built.log | grep -q "^spares: \(PASS\|FAIL, [0-9]* problems\)$$"; then \
	  cat $(SPARES_SELFTEST)/built.log; echo "selftest: the spare check did not run on $(BUILD)/6_final.def"; exit 1; fi
	@if $(SPARE_CHECK) $(SPARES_SELFTEST)/bad.def > $(SPARES_SELFTEST)/bad.log; then \
	  cat $(SPARES_SELFTEST)/bad.log; echo "selftest: the spare check passed a DEF with a hole in its spares"; exit 1; fi
	@for type in inverter buffer NAND2 NOR2 AND2 OR2 XOR2 XNOR2 AOI OAI; do \
	  pattern="s/^FAIL spares: \([0-9]*\) logic cells farther than 20.0 um from a spare $$type,.*/\1/p"; \
	  built=$$(sed -n "$$pattern" $(SPARES_SELFTEST)/built.log); bad=$$(sed -n "$$pattern" $(SPARES_SELFTEST)/bad.log); \
	  [ "$${bad:-0}" -gt "$${built:-0}" ] || { echo "selftest: the hole left $${bad:-0} cells out of reach" \
	    "of a spare $$type, the built DEF $${built:-0}"; exit 1; }; done
	@grep -q "^FAIL spares: cluster $(SPARE_PREFIX)[0-9_]* lacks tiehi$$" $(SPARES_SELFTEST)/bad.log
	@grep -q "^FAIL spares: $(SPARE_PREFIX)[0-9_]*_dff_l is PLACED, not FIXED$$" $(SPARES_SELFTEST)/bad.log
	@grep -q "^FAIL spares: $(SPARE_PREFIX)[0-9_]*_dff_l is SLVT" $(SPARES_SELFTEST)/bad.log
	@grep -q "^FAIL spares: $(SPARE_PREFIX)[0-9_]*_inv_0/A is on no net" $(SPARES_SELFTEST)/bad.log
	@grep -q "^FAIL spares: $(SPARE_PREFIX)[0-9_]*_inv_0/Y is connected" $(SPARES_SELFTEST)/bad.log
	@rm -f $(SPARES_SELFTEST)/bad.def
	@if $(SPARE_CHECK) tests/cases/spares_units.def > $(SPARES_SELFTEST)/units.log; then \
	  cat $(SPARES_SELFTEST)/units.log; echo "selftest: the spare check passed units short of spares"; exit 1; fi
	@grep -q "^FAIL spares: unit u_near has 12 spare gates within 20 um, fewer than 50$$" $(SPARES_SELFTEST)/units.log
	@grep -q "^FAIL spares: unit u_far has 2 spare flip-flops within 30 um, fewer than 8$$" $(SPARES_SELFTEST)/units.log
	@grep -q "^FAIL spares: 1 logic cells farther than 20.0 um from a spare NAND2, the farthest u_far/inv" \
	  $(SPARES_SELFTEST)/units.log
	@! grep -q "^FAIL spares: .* from a spare flip-flop" $(SPARES_SELFTEST)/units.log
	@sed -e '/$(SPARE_PREFIX)/d' -e 's/^COMPONENTS 19 ;/COMPONENTS 2 ;/' -e 's/^NETS 1 ;/NETS 0 ;/' \
	  tests/cases/spares_units.def > $(SPARES_SELFTEST)/none.def
	@if $(SPARE_CHECK) $(SPARES_SELFTEST)/none.def > $(SPARES_SELFTEST)/none.log; then \
	  echo "selftest: the spare check passed a DEF without spares"; exit 1; fi
	@grep -q "^FAIL spares: no instance named $(SPARE_PREFIX)\* in the DEF" $(SPARES_SELFTEST)/none.log
	@if $(SPARE_CHECK) $(SPARES_SELFTEST)/missing.def > $(SPARES_SELFTEST)/missing.log; then \
	  echo "selftest: the spare check passed a missing DEF"; exit 1; fi
	@grep -q "^FAIL spares: input: " $(SPARES_SELFTEST)/missing.log
	@echo "selftest: the spare check failed on the hole, the broken cluster, the short units, no spares" \
	  "and a missing DEF, as it must"

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------
pictures: $(BUILD)/floorplan.png $(BUILD)/place.png $(BUILD)/route.png

$(BUILD)/floorplan.png: $(BUILD)/2_floorplan.odb flow/picture.tcl
	$(LAYOUT_ENV) THREADS=$(THREADS) PICTURE_DEF=$(BUILD)/2_floorplan.def PICTURE_PNG=$@ \
	  $(VIEWER) flow/picture.tcl > $(BUILD)/floorplan_picture.log 2>&1

$(BUILD)/place.png: $(BUILD)/3_place.odb flow/picture.tcl
	$(LAYOUT_ENV) THREADS=$(THREADS) PICTURE_DEF=$(BUILD)/3_place.def PICTURE_PNG=$@ \
	  $(VIEWER) flow/picture.tcl > $(BUILD)/place_picture.log 2>&1

$(BUILD)/route.png: $(BUILD)/6_final.odb flow/picture.tcl
	$(LAYOUT_ENV) THREADS=$(THREADS) PICTURE_DEF=$(BUILD)/6_final.def PICTURE_PNG=$@ \
	  $(VIEWER) flow/picture.tcl > $(BUILD)/route_picture.log 2>&1

# ---------------------------------------------------------------------------
# Own checks on a layout netlist
# ---------------------------------------------------------------------------
# The netlist is written from the latest layout database unless CHECK_NETLIST
# names another.
CHECKS          ?= build/checks$(GRADE_TAG)
LAYOUT_STAGES   := 3_place 4_cts 5_1_grt 6_route 6_final
CHECK_STAGE     ?= $(lastword $(basename $(notdir $(wildcard $(LAYOUT_STAGES:%=$(BUILD)/%.odb)))))
CHECK_NETLIST   ?= $(CHECKS)/$(CHECK_STAGE).v
CHECK_SPEF      ?= $(wildcard $(BUILD)/$(CHECK_STAGE).spef)
CELL_MODELS     := $(CHECKS)/cells/asap7_cells.v
MACRO_MODELS    := models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv
VERDICT         := $(PYTHON) scripts/check_verdict.py
STA             := sta -no_init -exit -threads $(THREADS)

SCAN_CHAINS     := 16
SCAN_DOMAINS    := core_clk=0-13 noc_clk=14-15
SHIFT_PERIOD_NS := 5.0
CORE_PERIOD_NS  := $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_JSON))
ifeq ($(CORE_PERIOD_NS),)
$(error no core_clk period in $(DESIGN_JSON))
endif
IDLE_LIMIT_PCT  := 15

$(CHECKS)/.v:
	@echo "FAIL: no layout database in $(BUILD) to write a netlist from"; exit 1

# The layout database is read as it stands, so the checks never start a
# layout step. The netlist is written again when the database is newer.
$(CHECKS)/%.v: FORCE
	@test -f $(BUILD)/$*.odb || { echo "FAIL: no $(BUILD)/$*.odb to write a netlist from"; exit 1; }
	@mkdir -p $(CHECKS)
	@if [ ! -f $@ ] || [ $(BUILD)/$*.odb -nt $@ ] || [ scripts/write_netlist.tcl -nt $@ ]; then \
	  CHECK_DB=$(BUILD)/$*.odb CHECK_NETLIST=$@ $(NETLIST_WRITE) scripts/write_netlist.tcl \
	    > $(CHECKS)/$*.netlist.log 2>&1 || { tail -20 $(CHECKS)/$*.netlist.log; rm -f $@; exit 1; }; \
	  grep "^netlist:" $(CHECKS)/$*.netlist.log; fi

FORCE:

$(CELL_MODELS): scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --kit-dir $(PLATFORM)/verilog/stdcell --out $@

$(CHECKS)/rtl_files.f: $(DESIGN_JSON)
	@mkdir -p $(CHECKS)
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

$(CHECKS)/bench_files.f: $(DESIGN_JSON)
	@mkdir -p $(CHECKS)
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $< > $@

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------
SCAN_DIR := $(CHECKS)/scan

# Spare cells are exempt from the chains when the netlist's own layout stage
# placed them, so the DEF of that stage is read with the netlist.
SPARE_DEF ?= $(BUILD)/$(CHECK_STAGE).def

# A patched layout's spare map marks the spares that a fix used, which the
# chains must then hold. Without a map every spare of the DEF is exempt.
SCAN_SPARE_MAP ?=

check-scan: $(CHECK_NETLIST) $(CELL_MODELS) scripts/scan_chains.py tests/scan_shift_tb.sv
	@mkdir -p $(SCAN_DIR)
	@$(PYTHON) scripts/scan_chains.py $(CHECK_NETLIST) --chains $(SCAN_CHAINS) $(SCAN_DOMAINS:%=--domain %) \
	  --spares-def $(SPARE_DEF) --spare-prefix $(SPARE_PREFIX) $(SCAN_SPARE_MAP:%=--spare-map %) \
	  --plusargs $(SCAN_DIR)/chains.args > $(SCAN_DIR)/trace.log; status=$$?; cat $(SCAN_DIR)/trace.log; \
	  if [ $$status -ne 0 ]; then echo "FAIL scan: the chains of $(CHECK_NETLIST) do not trace"; exit 1; fi
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST) tests/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@$(call SIM_NETLIST,$(SCAN_DIR)/files.f,scan_shift_tb) -f $(SCAN_DIR)/chains.args \
	  +shift_period_ns=$(SHIFT_PERIOD_NS) > $(SCAN_DIR)/shift.log 2>&1; \
	  $(VERDICT) --name scan --log $(SCAN_DIR)/shift.log --status $$? --label $(CHECK_NETLIST)

# The bad netlist has a broken chain, a tied scan enable, a stopped clock
# gate, a falling-edge flip-flop that shortens its chain and a flip-flop in
# no chain. Of its spare cells, those that the small spare DEF holds are
# exempt and the one it lacks is not.
check-scan-selftest: $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)/selftest
	@if $(PYTHON) scripts/scan_chains.py tests/cases/scan_bad.v --chains $(SCAN_CHAINS) \
	    $(SCAN_DOMAINS:%=--domain %) --spares-def tests/cases/spares_units.def --spare-prefix $(SPARE_PREFIX) \
	    > $(SCAN_DIR)/selftest/trace.log; then \
	  cat $(SCAN_DIR)/selftest/trace.log; echo "selftest: the tracer passed a broken netlist"; exit 1; fi
	@grep -q "^trace: chain 7: after scan_in\[7\] the scan path reaches flop f7_0, flop f7_1" $(SCAN_DIR)/selftest/trace.log
	@grep -q "^trace: f11_0: SE: net zero is driven by tie" $(SCAN_DIR)/selftest/trace.log
	@grep -q "^trace: gate: SE: net zero is driven by tie" $(SCAN_DIR)/selftest/trace.log
	@grep -q "^trace: 2 spare flip-flops and 1 spare clock gates exempted" $(SCAN_DIR)/selftest/trace.log
	@grep -q "^trace: spare_9_9_dff_r: SE: net zero is driven by tie" $(SCAN_DIR)/selftest/trace.log
	@grep -q "^trace: 4 of 35 scan flip-flops are in no chain: f7_0 f7_1 loose spare_9_9_dff_r$$" \
	  $(SCAN_DIR)/selftest/trace.log
	@printf '%s\n' $(CELL_MODELS) tests/cases/scan_bad.v tests/scan_shift_tb.sv > $(SCAN_DIR)/selftest/files.f
	@if $(call SIM_NETLIST,$(SCAN_DIR)/selftest/files.f,scan_shift_tb) -f tests/cases/scan_bad.args \
	    +shift_period_ns=$(SHIFT_PERIOD_NS) > $(SCAN_DIR)/selftest/shift.log 2>&1; \
	    $(VERDICT) --name scan --log $(SCAN_DIR)/selftest/shift.log --status $$?; then \
	  echo "selftest: the shift passed a broken netlist"; exit 1; fi
	@for chain in " 2" " 7" "11" "14"; do \
	  grep -q "^scan: chain $$chain length .*: \([1-9][0-9]* known\|.*[1-9][0-9]* of 64 bits wrong\)" \
	    $(SCAN_DIR)/selftest/shift.log || { echo "selftest: chain $$chain was not caught"; exit 1; }; done
	@grep -q "^FAIL scan: 4 of 16 chains" $(SCAN_DIR)/selftest/shift.log
	@if $(PYTHON) scripts/scan_chains.py $(SCAN_DIR)/selftest/missing.v --chains $(SCAN_CHAINS) \
	    > $(SCAN_DIR)/selftest/missing.log; then echo "selftest: the tracer passed a missing netlist"; exit 1; fi
	@echo "selftest: scan check failed on the bad netlist and on a missing one, as it must"

# ---------------------------------------------------------------------------
# Unknown outputs after reset
# ---------------------------------------------------------------------------
XPROP_DIR := $(CHECKS)/xprop

check-xprop: $(CHECK_NETLIST) $(CELL_MODELS) $(CHECKS)/rtl_files.f tests/reset_xcheck_tb.sv
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST) tests/reset_xcheck_tb.sv > $(XPROP_DIR)/netlist.f
	@{ printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS); cat $(CHECKS)/rtl_files.f; echo tests/reset_xcheck_tb.sv; } \
	  > $(XPROP_DIR)/rtl.f
	@$(call SIM_NETLIST,$(XPROP_DIR)/netlist.f,reset_xcheck_tb) +period_ns=$(CORE_PERIOD_NS) \
	  > $(XPROP_DIR)/netlist.log 2>&1; \
	  $(VERDICT) --name xprop --log $(XPROP_DIR)/netlist.log --status $$? --label $(CHECK_NETLIST); netlist=$$?; \
	  $(call SIM_RTL,$(XPROP_DIR)/rtl.f,reset_xcheck_tb) +period_ns=$(CORE_PERIOD_NS) > $(XPROP_DIR)/rtl.log 2>&1; \
	  $(VERDICT) --name xprop --log $(XPROP_DIR)/rtl.log --status $$? --label RTL; rtl=$$?; \
	  exit $$((netlist | rtl))

# The bad netlist's error flag has no reset.
check-xprop-selftest: $(CELL_MODELS)
	@mkdir -p $(XPROP_DIR)/selftest
	@printf '%s\n' $(CELL_MODELS) tests/cases/xprop_bad.v tests/reset_xcheck_tb.sv > $(XPROP_DIR)/selftest/bad.f
	@if $(call SIM_NETLIST,$(XPROP_DIR)/selftest/bad.f,reset_xcheck_tb) +period_ns=$(CORE_PERIOD_NS) \
	    > $(XPROP_DIR)/selftest/bad.log 2>&1; \
	    $(VERDICT) --name xprop --log $(XPROP_DIR)/selftest/bad.log --status $$?; then \
	  echo "selftest: xprop passed a bad netlist"; exit 1; fi
	@grep -q "^xcheck: sb_error unknown" $(XPROP_DIR)/selftest/bad.log
	@test "$$(grep -c '^xcheck: .* unknown' $(XPROP_DIR)/selftest/bad.log)" -eq 1
	@printf '%s\n' $(CELL_MODELS) $(XPROP_DIR)/selftest/missing.v tests/reset_xcheck_tb.sv > $(XPROP_DIR)/selftest/missing.f
	@if $(call SIM_NETLIST,$(XPROP_DIR)/selftest/missing.f,reset_xcheck_tb) +period_ns=$(CORE_PERIOD_NS) \
	    > $(XPROP_DIR)/selftest/missing.log 2>&1; \
	    $(VERDICT) --name xprop --log $(XPROP_DIR)/selftest/missing.log --status $$?; then \
	  echo "selftest: xprop passed a missing netlist"; exit 1; fi
	@echo "selftest: xprop check failed on the bad netlist and on a missing one, as it must"

# ---------------------------------------------------------------------------
# Idle against workload power
# ---------------------------------------------------------------------------
# Each run goes twice: once whole, to check it and read its window, then cut
# to the window with its activity recorded.
POWER_DIR := $(CHECKS)/power
POWER_ENV  = POWER_SDC=$(FUNC_SDC) POWER_SCOPE=lintel_agg_tb/dut POWER_LIMIT_PCT=$(IDLE_LIMIT_PCT)

check-idle-power: $(CHECK_NETLIST) $(CELL_MODELS) $(CHECKS)/bench_files.f scripts/saif_pins.py scripts/idle_power.tcl
	@mkdir -p $(POWER_DIR)
	@{ printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST); cat $(CHECKS)/bench_files.f; } > $(POWER_DIR)/files.f
	@for run in idle workload; do \
	  plusargs="+test=$$run +seed=1 +period_ns=$(CORE_PERIOD_NS)"; \
	  start=$$(date +%s); \
	  $(call SIM_NETLIST,$(POWER_DIR)/files.f,lintel_agg_tb) $$plusargs > $(POWER_DIR)/$$run.log 2>&1 || \
	    { echo "FAIL idle power: the $$run run failed on the netlist, see $(POWER_DIR)/$$run.log"; exit 1; }; \
	  window=$$($(PYTHON) scripts/bench_window.py --log $(POWER_DIR)/$$run.log \
	    --start $${run}_start_ns --end $${run}_end_ns) || { echo "FAIL idle power: no $$run window"; exit 1; }; \
	  set -- $$window; \
	  rm -f $(POWER_DIR)/$$run.saif.status; \
	  $(call SIM_NETLIST,$(POWER_DIR)/files.f,lintel_agg_tb) \
	    $(call SIM_WINDOW,$(POWER_DIR)/$$run.saif,lintel_agg_tb.dut,$$1,$$2) $$plusargs \
	    > $(POWER_DIR)/$$run.window.log 2>&1; \
	  $(call SIM_WINDOW_ENDED,$(POWER_DIR)/$$run.saif) || \
	    { echo "FAIL idle power: the $$run activity run did not reach $$2 ps"; exit 1; }; \
	  $(PYTHON) scripts/saif_pins.py --netlist $(CHECK_NETLIST) --saif $(POWER_DIR)/$$run.saif \
	    --scope lintel_agg_tb/dut --out $(POWER_DIR)/$$run.pins.saif || \
	    { echo "FAIL idle power: the $$run activity does not fit the netlist"; exit 1; }; \
	  echo "power: $$run window $$1 to $$2 ps, both runs took $$(( $$(date +%s) - start )) s"; \
	done
	@$(POWER_ENV) POWER_NETLIST=$(CHECK_NETLIST) POWER_SPEF=$(CHECK_SPEF) POWER_REPORTS=$(POWER_DIR) \
	  POWER_IDLE=$(POWER_DIR)/idle.pins.saif POWER_WORKLOAD=$(POWER_DIR)/workload.pins.saif \
	  $(STA) scripts/idle_power.tcl > $(POWER_DIR)/power.log 2>&1; status=$$?; \
	  grep "^power:" $(POWER_DIR)/power.log; \
	  $(VERDICT) --name "idle power" --log $(POWER_DIR)/power.log --status $$status --label $(CHECK_NETLIST)

# The bad activity keeps a counter running while idle and stops both clocks
# in the workload. The bad parasitics leave out one loaded net.
POWER_SELFTEST := $(POWER_DIR)/selftest

check-idle-power-selftest: scripts/saif_pins.py scripts/idle_power.tcl tests/cases/power_bad_spef.py
	@mkdir -p $(POWER_SELFTEST)
	@for run in idle workload; do \
	  $(PYTHON) scripts/saif_pins.py --netlist tests/cases/power_bad.v --saif tests/cases/power_bad_$$run.saif \
	    --scope lintel_agg_tb/dut --out $(POWER_SELFTEST)/$$run.pins.saif || exit 1; done
	@$(PYTHON) tests/cases/power_bad_spef.py tests/cases/power_bad.v > $(POWER_SELFTEST)/good.spef
	@$(PYTHON) tests/cases/power_bad_spef.py tests/cases/power_bad.v --leave-out count_d > $(POWER_SELFTEST)/bad.spef
	@if $(POWER_ENV) POWER_NETLIST=tests/cases/power_bad.v POWER_SPEF=$(POWER_SELFTEST)/good.spef \
	    POWER_REPORTS=$(POWER_SELFTEST) POWER_IDLE=$(POWER_SELFTEST)/idle.pins.saif \
	    POWER_WORKLOAD=$(POWER_SELFTEST)/workload.pins.saif \
	    $(STA) scripts/idle_power.tcl > $(POWER_SELFTEST)/bad.log 2>&1; \
	    $(VERDICT) --name "idle power" --log $(POWER_SELFTEST)/bad.log --status $$?; then \
	  echo "selftest: the power check passed bad activity"; exit 1; fi
	@grep -q "^power: parasitics from .* on every loaded net" $(POWER_SELFTEST)/bad.log
	@grep -q "^FAIL idle power: idle .* (limit $(IDLE_LIMIT_PCT)%)" $(POWER_SELFTEST)/bad.log
	@if $(POWER_ENV) POWER_NETLIST=tests/cases/power_bad.v POWER_SPEF=$(POWER_SELFTEST)/bad.spef \
	    POWER_REPORTS=$(POWER_SELFTEST) POWER_IDLE=$(POWER_SELFTEST)/idle.pins.saif \
	    POWER_WORKLOAD=$(POWER_SELFTEST)/workload.pins.saif \
	    $(STA) scripts/idle_power.tcl > $(POWER_SELFTEST)/unannotated.log 2>&1; \
	    $(VERDICT) --name "idle power" --log $(POWER_SELFTEST)/unannotated.log --status $$?; then \
	  echo "selftest: the power check passed a net without parasitics"; exit 1; fi
	@grep -q "power: 1 loaded nets without parasitics from .*, first count_out/Y" $(POWER_SELFTEST)/unannotated.log
	@if $(POWER_ENV) POWER_NETLIST=tests/cases/power_bad.v POWER_SPEF=$(POWER_SELFTEST)/good.spef \
	    POWER_REPORTS=$(POWER_SELFTEST) POWER_IDLE=$(POWER_SELFTEST)/missing.saif \
	    POWER_WORKLOAD=$(POWER_SELFTEST)/workload.pins.saif \
	    $(STA) scripts/idle_power.tcl > $(POWER_SELFTEST)/missing.log 2>&1; \
	    $(VERDICT) --name "idle power" --log $(POWER_SELFTEST)/missing.log --status $$?; then \
	  echo "selftest: the power check passed a missing activity file"; exit 1; fi
	@echo "selftest: power check failed on the bad activity, a net without parasitics and a missing file, as it must"

# ---------------------------------------------------------------------------
# Bound checks of the bench
# ---------------------------------------------------------------------------
# The sign-off bench may not bind into the design, so the bound assertions
# (bank wait, issue order, vector-buffer enables after a halt) run in a build
# of their own, with every run of the bench.
BOUND_DIR := $(CHECKS)/bound
BOUND_RUN  = VERILATE="$(SIM_VERILATE)" THREADS=$(THREADS) DESIGN_JSON=$(DESIGN_JSON) PERIOD_NS=$(CORE_PERIOD_NS) \
             bash scripts/run_bound_checks.sh

check-bound: scripts/run_bound_checks.sh tb/bound_checks.sv
	@$(BOUND_RUN) $(BOUND_DIR)

# A fault for each assertion in a patched copy of the RTL, and the drain
# bound after an error tightened by one beat
check-bound-selftest: scripts/run_bound_checks.sh tb/bound_checks.sv
	@$(BOUND_RUN) $(BOUND_DIR)/selftest selftest
	@echo "selftest: every bound check and the drain bound failed on their faults, as they must"

# ---------------------------------------------------------------------------
# Correlation of the flow, the hand-off SPEF and sign-off
# ---------------------------------------------------------------------------
# The 50 worst core_clk endpoints of sign-off at SS (its netlist timed on its
# own extraction) are timed again by the flow's post-route session and by the
# timer on the hand-off netlist and SPEF. Each slack must lie within
# CORRELATE_LIMIT ps of sign-off's; the differences are split into clock,
# cell and wire delays.
CORRELATE       := $(BUILD)/correlate$(GRADE_TAG)
CORRELATE_LIMIT := 5
CORRELATE_ENV    = FLOW_HOME=$(FLOW_HOME) PATHS_SDC=$(FUNC_SDC) PATHS_CORNER=SS PATHS_CLOCK=core_clk PATHS_COUNT=50

.PHONY: correlate
correlate: $(BUILD)/6_final.v $(BUILD)/6_final.spef $(HANDOFF_VIEW).v $(HANDOFF_VIEW).spef scripts/timing_paths.tcl \
           scripts/correlate_paths.py
	@test -f $(SIGNOFF_OUT)/parasitics/SS.spef || { echo "FAIL correlate: no sign-off extraction in $(SIGNOFF_OUT)"; exit 1; }
	@mkdir -p $(CORRELATE)
	$(CORRELATE_ENV) PATHS_DESIGN=netlist:$(BUILD)/6_final.v PATHS_PARASITICS=$(SIGNOFF_OUT)/parasitics/SS.spef \
	  PATHS_OUT=$(CORRELATE)/signoff.json $(STA) scripts/timing_paths.tcl > $(CORRELATE)/signoff.log 2>&1 || \
	  { tail -5 $(CORRELATE)/signoff.log; exit 1; }
	$(PYTHON) -c 'import json, sys; print("\n".join(c["endpoint"] for c in json.load(open(sys.argv[1]))["checks"]))' \
	  $(CORRELATE)/signoff.json > $(CORRELATE)/endpoints.txt
	$(CORRELATE_ENV) PATHS_TO=$(CORRELATE)/endpoints.txt PATHS_DESIGN=db:$(BUILD)/6_final.odb \
	  PATHS_PARASITICS=$(BUILD)/6_final.spef PATHS_OUT=$(CORRELATE)/flow.json $(LAYOUT) scripts/timing_paths.tcl \
	  > $(CORRELATE)/flow.log 2>&1 || { tail -5 $(CORRELATE)/flow.log; exit 1; }
	$(CORRELATE_ENV) PATHS_TO=$(CORRELATE)/endpoints.txt PATHS_DESIGN=netlist:$(HANDOFF_VIEW).v \
	  PATHS_PARASITICS=$(HANDOFF_VIEW).spef PATHS_OUT=$(CORRELATE)/handoff.json $(STA) scripts/timing_paths.tcl \
	  > $(CORRELATE)/handoff.log 2>&1 || { tail -5 $(CORRELATE)/handoff.log; exit 1; }
	$(PYTHON) scripts/correlate_paths.py --limit $(CORRELATE_LIMIT) signoff=$(CORRELATE)/signoff.json \
	  flow=$(CORRELATE)/flow.json handoff=$(CORRELATE)/handoff.json > $(CORRELATE)/report.txt; \
	  status=$$?; cat $(CORRELATE)/report.txt; exit $$status

# ---------------------------------------------------------------------------
# Timing study at another core period
# ---------------------------------------------------------------------------
# The final layout at SS with core_clk at STUDY_PERIOD ps and the rest of
# the func constraints unchanged. No limit is judged: the figures are a study.
STUDY_PERIOD ?= 769
STUDY_DIR     = $(BUILD)/study_$(STUDY_PERIOD)

.PHONY: study-period
study-period: scripts/study_period.tcl scripts/study_classes.py
	@test -f $(BUILD)/6_final.odb && test -f $(BUILD)/6_final.spef || \
	  { echo "FAIL study: no 6_final.odb and 6_final.spef in $(BUILD)"; exit 1; }
	@mkdir -p $(STUDY_DIR)
	@THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) GRADE=$(LAYOUT_GRADE) STUDY_DESIGN=$(BUILD)/6_final.odb \
	  STUDY_SPEF=$(BUILD)/6_final.spef STUDY_SDC=$(FUNC_SDC) STUDY_CORNER=SS STUDY_PERIOD=$(STUDY_PERIOD) \
	  STUDY_COUNT=50 STUDY_OUT=$(STUDY_DIR)/paths.json STUDY_ENDPOINTS=$(STUDY_DIR)/endpoints.tsv \
	  $(LAYOUT) scripts/study_period.tcl > $(STUDY_DIR)/study.log 2>&1 || { tail -5 $(STUDY_DIR)/study.log; exit 1; }
	@grep "^study:" $(STUDY_DIR)/study.log
	@$(PYTHON) scripts/study_classes.py --count 50 $(STUDY_DIR)/endpoints.tsv > $(STUDY_DIR)/classes.txt || \
	  { cat $(STUDY_DIR)/classes.txt; exit 1; }
	@cat $(STUDY_DIR)/classes.txt

# The bad session has one endpoint 12 ps off and one within the limit; a
# session without the reference's endpoints fails too.
.PHONY: check-correlate-selftest
check-correlate-selftest: scripts/correlate_paths.py tests/cases/correlate_ref.json tests/cases/correlate_bad.json
	@mkdir -p $(FLOW_BUILD)
	@$(PYTHON) scripts/correlate_paths.py --limit 5 ref=tests/cases/correlate_ref.json same=tests/cases/correlate_ref.json \
	  > $(FLOW_BUILD)/correlate_selftest.log || { cat $(FLOW_BUILD)/correlate_selftest.log; \
	  echo "selftest: the correlation failed a session against itself"; exit 1; }
	@if $(PYTHON) scripts/correlate_paths.py --limit 5 ref=tests/cases/correlate_ref.json bad=tests/cases/correlate_bad.json \
	    > $(FLOW_BUILD)/correlate_selftest.log; then cat $(FLOW_BUILD)/correlate_selftest.log; \
	  echo "selftest: the correlation passed an endpoint 12 ps off"; exit 1; fi
	@grep -q "^FAIL correlate: bad: 1 endpoints differ by more than 5.0 ps, first r1/D" $(FLOW_BUILD)/correlate_selftest.log
	@grep -q "^  cells       6.5      1.0     12.0" $(FLOW_BUILD)/correlate_selftest.log
	@if $(PYTHON) scripts/correlate_paths.py --limit 5 ref=tests/cases/correlate_bad.json \
	    none=$(FLOW_BUILD)/correlate_missing.json > $(FLOW_BUILD)/correlate_missing.log 2>&1; then \
	  echo "selftest: the correlation passed a missing session"; exit 1; fi
	@grep -q "^FAIL correlate: .*correlate_missing.json" $(FLOW_BUILD)/correlate_missing.log
	@echo "selftest: the correlation failed on the bad and the missing session, as it must"

# ---------------------------------------------------------------------------
# Endpoints without room for a spare stage
# ---------------------------------------------------------------------------
# A fix in metal only adds one spare gate in the last net of a path, with
# SPARE_LENGTH_UM of wire to the spare and as much back. The stage is timed at
# SS in the last net of each of the SPARE_PATHS worst core_clk paths for every
# spare gate. Its cost is the 90th percentile over the paths of the slowest
# gate, and every setup endpoint of core_clk and noc_clk with less slack is
# listed, at the period of each grade. The layout's grade comes first.
SPARE_STAGE      := $(BUILD)/spare_stage
SPARE_NETLIST    ?= $(BUILD)/6_final.v
SPARE_SPEF       ?= $(BUILD)/6_final.spef
SPARE_PATHS      := 50
SPARE_LENGTH_UM  := 20
SPARE_LAYERS     := M2 M3 M4
SPARE_VIAS       := V1 V2
# LINTEL-AGG Specification, Section 12, target "Endpoints below a spare
# stage": at most this many setup endpoints at the layout's period with less
# slack than one spare stage costs on the layout itself.
SPARE_LIMIT      := 1632
SPARE_GRADES     := $(LAYOUT_GRADE) $(filter-out $(LAYOUT_GRADE),$(GRADES))
SPARE_ENV         = FLOW_HOME=$(FLOW_HOME) STAGE_NETLIST=$(SPARE_NETLIST) STAGE_SPEF=$(SPARE_SPEF) \
                    STAGE_SDC=$(FUNC_SDC) STAGE_SETTINGS=flow/settings.tcl STAGE_PATHS=$(SPARE_PATHS)
SPARE_WIRING      = $(PYTHON) scripts/spare_endpoints.py wiring --rc $(PLATFORM)/setRC.tcl --layers $(SPARE_LAYERS) \
                    --vias $(SPARE_VIAS) --length $(SPARE_LENGTH_UM)

.PHONY: spare-stage spare-stage-selftest
spare-stage: scripts/spare_stage.tcl scripts/spare_endpoints.py flow/settings.tcl
	@for input in $(SPARE_NETLIST) $(SPARE_SPEF); do \
	  test -f $$input || { echo "FAIL spare stage: no $$input"; exit 1; }; done
	@for grade in $(SPARE_GRADES); do \
	  mkdir -p $(SPARE_STAGE)/$$grade; \
	  $(SPARE_ENV) GRADE=$$grade STAGE_STEP=endpoints STAGE_OUT=$(SPARE_STAGE)/$$grade $(STA) scripts/spare_stage.tcl \
	    > $(SPARE_STAGE)/$$grade/endpoints.log 2>&1 || { tail -5 $(SPARE_STAGE)/$$grade/endpoints.log; exit 1; }; \
	  grep "^stage:" $(SPARE_STAGE)/$$grade/endpoints.log || exit 1; done
	@$(SPARE_WIRING) --spef $(SPARE_SPEF) --paths $(SPARE_STAGE)/$(LAYOUT_GRADE)/paths.csv \
	  --out $(SPARE_STAGE)/networks.json
	@$(SPARE_ENV) GRADE=$(LAYOUT_GRADE) STAGE_STEP=stage STAGE_OUT=$(SPARE_STAGE) \
	  STAGE_NETWORKS=$(SPARE_STAGE)/networks.json $(STA) scripts/spare_stage.tcl > $(SPARE_STAGE)/stage.log 2>&1 || \
	  { tail -5 $(SPARE_STAGE)/stage.log; exit 1; }
	@grep "^stage:" $(SPARE_STAGE)/stage.log
	@$(PYTHON) scripts/spare_endpoints.py report --networks $(SPARE_STAGE)/networks.json \
	  --stage $(SPARE_STAGE)/stage.csv --grades $(SPARE_GRADES:%=$(SPARE_STAGE)/%) --netlist $(SPARE_NETLIST) \
	  --spef $(SPARE_SPEF) --csv $(SPARE_STAGE)/below_cost.csv --out $(SPARE_STAGE)/report.txt \
	  --limit $(SPARE_LIMIT) > /dev/null || { grep "^stage:" $(SPARE_STAGE)/report.txt; exit 1; }
	@grep "^stage:" $(SPARE_STAGE)/report.txt
	@grep -q "^stage: cost of one spare stage" $(SPARE_STAGE)/report.txt

# The timing step must stop without its SPEF, the wiring step on an empty
# path list and on an unparsed SPEF line, and the report on a stage table
# that lacks a gate on one path. The good case sets a cost of 60 ps.
SPARE_SELFTEST := $(SPARE_STAGE)/selftest

spare-stage-selftest: scripts/spare_stage.tcl scripts/spare_endpoints.py tests/cases/spare_stage.spef \
                      tests/cases/spare_paths.csv tests/cases/spare_stage.csv
	@mkdir -p $(SPARE_SELFTEST)
	@$(SPARE_WIRING) --spef tests/cases/spare_stage.spef --paths tests/cases/spare_paths.csv \
	  --out $(SPARE_SELFTEST)/networks.json > $(SPARE_SELFTEST)/good.log && \
	  $(PYTHON) scripts/spare_endpoints.py report --networks $(SPARE_SELFTEST)/networks.json \
	    --stage tests/cases/spare_stage.csv --grades tests/cases/spare_grade --netlist none --spef none \
	    --csv $(SPARE_SELFTEST)/endpoints.csv --out $(SPARE_SELFTEST)/report.txt >> $(SPARE_SELFTEST)/good.log || \
	  { cat $(SPARE_SELFTEST)/good.log; echo "selftest: the spare stage check failed on the good case"; exit 1; }
	@grep -q "^stage: cost of one spare stage 60.0 ps" $(SPARE_SELFTEST)/good.log
	@grep -q "^stage: 0.833 ns: 2 of 3 core_clk endpoints below 60.0 ps" $(SPARE_SELFTEST)/good.log
	@grep -q "^stage: 0.833 ns: 1 endpoints of spare cells left out" $(SPARE_SELFTEST)/good.log
	@$(PYTHON) scripts/spare_endpoints.py report --networks $(SPARE_SELFTEST)/networks.json \
	    --stage tests/cases/spare_stage.csv --grades tests/cases/spare_grade --netlist none --spef none \
	    --csv $(SPARE_SELFTEST)/at_limit.csv --out $(SPARE_SELFTEST)/at_limit.txt --limit 2 \
	    > $(SPARE_SELFTEST)/at_limit.log 2>&1 || \
	  { cat $(SPARE_SELFTEST)/at_limit.log; echo "selftest: the report failed with 2 endpoints at a limit of 2"; exit 1; }
	@if $(PYTHON) scripts/spare_endpoints.py report --networks $(SPARE_SELFTEST)/networks.json \
	    --stage tests/cases/spare_stage.csv --grades tests/cases/spare_grade --netlist none --spef none \
	    --csv $(SPARE_SELFTEST)/over_limit.csv --out $(SPARE_SELFTEST)/over_limit.txt --limit 1 \
	    > $(SPARE_SELFTEST)/over_limit.log 2>&1; then \
	  echo "selftest: the report passed 2 endpoints below the cost at a limit of 1"; exit 1; fi
	@grep -q "^FAIL spare stage: 2 endpoints at 0.833 ns below the cost of 60.0 ps, over the limit of 1" \
	  $(SPARE_SELFTEST)/over_limit.log
	@if $(SPARE_ENV) STAGE_NETLIST=tests/cases/power_bad.v STAGE_SPEF=$(SPARE_SELFTEST)/missing.spef \
	    STAGE_STEP=endpoints STAGE_OUT=$(SPARE_SELFTEST) $(STA) scripts/spare_stage.tcl > $(SPARE_SELFTEST)/missing.log 2>&1; \
	  then echo "selftest: the timing step ran without its SPEF"; exit 1; fi
	@grep -q "stage: no input file .*missing.spef" $(SPARE_SELFTEST)/missing.log
	@head -1 tests/cases/spare_paths.csv > $(SPARE_SELFTEST)/no_paths.csv
	@if $(SPARE_WIRING) --spef tests/cases/spare_stage.spef --paths $(SPARE_SELFTEST)/no_paths.csv \
	    --out $(SPARE_SELFTEST)/no_paths.json > $(SPARE_SELFTEST)/no_paths.log 2>&1; then \
	  echo "selftest: the wiring step passed an empty path list"; exit 1; fi
	@grep -q "^FAIL spare stage: .*no_paths.csv: no paths" $(SPARE_SELFTEST)/no_paths.log
	@sed 's/^2 \*1:2 \*3:D 35.0$$/2 *1:2 *3:D/' tests/cases/spare_stage.spef > $(SPARE_SELFTEST)/bad.spef
	@if $(SPARE_WIRING) --spef $(SPARE_SELFTEST)/bad.spef --paths tests/cases/spare_paths.csv \
	    --out $(SPARE_SELFTEST)/bad.json > $(SPARE_SELFTEST)/bad_spef.log 2>&1; then \
	  echo "selftest: the wiring step passed an unparsed SPEF line"; exit 1; fi
	@grep -q "^FAIL spare stage: net n_one: unparsed SPEF line '2 \*1:2 \*3:D'" $(SPARE_SELFTEST)/bad_spef.log
	@head -n -2 tests/cases/spare_stage.csv > $(SPARE_SELFTEST)/short.csv
	@if $(PYTHON) scripts/spare_endpoints.py report --networks $(SPARE_SELFTEST)/networks.json \
	    --stage $(SPARE_SELFTEST)/short.csv --grades tests/cases/spare_grade --netlist none --spef none \
	    --csv $(SPARE_SELFTEST)/short_endpoints.csv --out $(SPARE_SELFTEST)/short.txt > $(SPARE_SELFTEST)/short.log 2>&1; \
	  then echo "selftest: the report passed a stage table without a gate"; exit 1; fi
	@grep -q "^FAIL spare stage: .*short.csv: XOR2xp5_ASAP7_75t_L timed on 1 of 2 paths" $(SPARE_SELFTEST)/short.log
	@echo "selftest: the spare stage check failed on a missing SPEF, an empty path list, an unparsed SPEF line, a short stage table and a count over its limit, as it must"

# ---------------------------------------------------------------------------
# Pin table of the integration notes
# ---------------------------------------------------------------------------
# The table is committed, so it is written only on request, from the
# hand-off DEF and the stand-alone func constraints at SS.
.PHONY: pin-table
pin-table: $(HANDOFF_VIEW).def $(HANDOFF_TIMING)_func_ss.sdc scripts/pin_table.py
	$(PYTHON) scripts/pin_table.py --def $(HANDOFF_VIEW).def --sdc $(HANDOFF_TIMING)_func_ss.sdc \
	  --out doc/integration_pins.rst

# Fixed pin positions of the grades other than 1.1 GHz, committed, written on
# request from the 1.1 GHz grade's final DEF (release 1.0's pins).
.PHONY: pin-positions
pin-positions: scripts/pin_positions.py
	$(PYTHON) scripts/pin_positions.py --def build/$(TOP)/6_final.def --out flow/pin_positions.tcl

# Both sign-off configurations' supply feed points at the assumed bump sites,
# committed, written on request from the final layout's M9 straps.
.PHONY: power-sources
power-sources: $(BUILD)/6_final.def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py $(BUILD)/6_final.def --update signoff/lintel_agg.toml \
	  --update signoff/lintel_agg_1200.toml

# The same pins placed for the outline that flow/settings.tcl derives,
# committed, written on request from release 1.0's positions. Release 1.0's
# die was 208.656 x 173.880 um.
SETTING = $(shell sed -n 's/^set $(1)  *\([^ ]*\).*/\1/p' flow/settings.tcl)
.PHONY: pin-positions-derivative
pin-positions-derivative: scripts/pin_positions.py flow/pin_positions.tcl flow/settings.tcl
	$(PYTHON) scripts/pin_positions.py --derive flow/pin_positions.tcl --old-die 208.656x173.880 \
	  --core-margin $(call SETTING,core_margin) \
	  --new-die $$(echo "$(call SETTING,core_width) $(call SETTING,core_height) $(call SETTING,core_margin)" | \
	    awk '{ printf "%.3fx%.3f", $$1 + 2 * $$3, $$2 + 2 * $$3 }') --out flow/pin_positions_derivative.tcl

# The grades' datasheet tables of the integration notes, committed, written
# on request from both grades' sign-off and read-back reports. RUN names the
# run that made them.
.PHONY: grade-table
grade-table: scripts/grade_table.py
	@test -n "$(RUN)" || { echo "FAIL grade-table: give RUN=NAME of the run"; exit 1; }
	$(PYTHON) scripts/grade_table.py --run $(RUN) --out doc/integration_grades.rst \
	  --grade "1.1 GHz" build/signoff/$(TOP)/report.json $(HANDOFF)/$(TOP)/readback.txt \
	  --grade "1.2 GHz" build/signoff/$(TOP)_1200/report.json $(HANDOFF)/$(TOP)_1200/readback.txt

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# The steps run in order in a build folder of their own, emptied first, and
# the run stops at the first step that fails. The read-back self-test runs
# its independent timing sessions three at a time. The closing count line is
# the one that the CI harness reads.
CI_BUILD := build/ci
CI_VARS  := BUILD=$(CI_BUILD)/$(TOP) FLOW_BUILD=$(CI_BUILD) CHECKS=$(CI_BUILD)/checks
CI_STEPS := ci-signoff ci-signoff-1200 synth floorplan place equiv early check-floorplan check-flow-gates-selftest \
            check-celllist-selftest check-floorplan-selftest check-xprop-selftest check-scan-selftest \
            check-idle-power-selftest check-ir-selftest check-bound check-bound-selftest check-fetch \
            check-fetch-selftest check-digests-selftest ci-check-digests check-gap-runs check-k2 check-reset-seeds \
            check-reset-requests-selftest check-router-selftest check-noc-reset-valid check-noc-reset-valid-selftest \
            check-done-fall check-done-fall-selftest \
            compare-layout-selftest compare-views-selftest energy-compare-selftest throughput-selftest changed-mutants-selftest power-breakdown-selftest \
            check-correlate-selftest spare-stage-selftest equiv-mutant25 equiv-mutant25-selftest eco check-spares-selftest \
            handoff-readback-selftest eco-check-spares-selftest eco-check-scan-selftest eco-check-floorplan-selftest \
            eco-compare-slack-selftest

ci:
	@rm -rf $(CI_BUILD)
	@mkdir -p $(CI_BUILD)
	@passed=0; failed=0; left="$(CI_STEPS)"; : > $(CI_BUILD)/summary.txt; \
	for step in $(CI_STEPS); do \
	  left=$${left#* }; [ "$$left" = "$$step" ] && left=""; \
	  echo "--- $$step"; start=$$(date +%s); \
	  jobs=; [ $$step = handoff-readback-selftest ] && jobs=-j3; \
	  if $(MAKE) --no-print-directory $$jobs $$step $(CI_VARS); then result=pass; passed=$$((passed + 1)); \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf "%-28s %-4s %5d s\n" $$step $$result $$(( $$(date +%s) - start )) >> $(CI_BUILD)/summary.txt; \
	  [ $$result = pass ] || break; \
	done; \
	echo "--- summary"; cat $(CI_BUILD)/summary.txt; \
	[ $$failed -eq 0 ] || [ -z "$$left" ] || echo "not run: $$left"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Function checks of the RTL and bench, before any layout. The 1.2 GHz grade
# shares the RTL and the bench, whose coverage and mutants run once, at
# 1.1 GHz; its own lock, design and bench checks run at its period.
CI_SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants

ci-signoff:
	@mkdir -p $(FLOW_BUILD)
	@signoff run signoff/$(CONFIG).toml -j $(SIGNOFF_CORES) --only $(CI_SIGNOFF_ONLY) --out $(FLOW_BUILD)/signoff$(GRADE_TAG) \
	  > $(FLOW_BUILD)/signoff$(GRADE_TAG).log 2>&1; $(call SIGNOFF_PARTIAL,$(FLOW_BUILD)/signoff$(GRADE_TAG).log)

ci-signoff-1200:
	@$(MAKE) --no-print-directory ci-signoff GRADE=1200 CI_SIGNOFF_ONLY=lock,design,bench

# ---------------------------------------------------------------------------
# Layout kept from a release
# ---------------------------------------------------------------------------
# A release that keeps another's masks shows its synthesized netlist and
# final DEF equal by SHA-256 to the hashes recorded for that release, and its
# GDS equal to that release's GDS byte for byte, or apart from the dates in
# its headers with an XOR of every layer that leaves nothing.
LAYOUT_HASHES  ?= runs/r24_layout.sha256
LAYOUT_REF_GDS ?=
LAYOUT_FILES   := synth.v 6_final.def

.PHONY: compare-layout compare-layout-selftest

compare-layout: scripts/gds_compare.py
	@test -n "$(LAYOUT_REF_GDS)" || { echo "FAIL layout: no reference GDS given as LAYOUT_REF_GDS"; exit 1; }
	@status=0; for file in $(LAYOUT_FILES); do \
	  want=$$(awk -v file=$$file '$$1 !~ /^#/ && $$2 == file { print $$1 }' $(LAYOUT_HASHES)); \
	  got=$$(sha256sum $(BUILD)/$$file 2>/dev/null | cut -d' ' -f1); \
	  if [ -z "$$want" ]; then echo "FAIL layout: no hash of $$file in $(LAYOUT_HASHES)"; status=1; \
	  elif [ "$$want" != "$$got" ]; then echo "FAIL layout: $(BUILD)/$$file is $${got:-missing}, $(LAYOUT_HASHES) gives $$want"; \
	    status=1; \
	  else echo "layout: $(BUILD)/$$file equals $(LAYOUT_HASHES), $$got"; fi; \
	done; \
	$(PYTHON) scripts/gds_compare.py $(LAYOUT_REF_GDS) $(BUILD)/6_final.gds || status=1; \
	[ $$status -eq 0 ] && echo "PASS layout: $(LAYOUT_FILES) and the GDS of $(BUILD) are the reference layout's"; \
	exit $$status

# Small files stand in for the layout: the good case has their own hashes
# and a GDS whose headers alone differ; the bad one a wrong DEF hash and a
# GDS with one box moved.
LAYOUT_SELFTEST := $(FLOW_BUILD)/layout_selftest

compare-layout-selftest: scripts/gds_compare.py tests/cases/gds_pair.py
	@rm -rf $(LAYOUT_SELFTEST) && mkdir -p $(LAYOUT_SELFTEST)/build
	@$(PYTHON) tests/cases/gds_pair.py $(LAYOUT_SELFTEST) > /dev/null
	@cp $(LAYOUT_SELFTEST)/base.gds $(LAYOUT_SELFTEST)/build/6_final.gds
	@echo "module unit; endmodule" > $(LAYOUT_SELFTEST)/build/synth.v
	@echo "DESIGN unit ;" > $(LAYOUT_SELFTEST)/build/6_final.def
	@(cd $(LAYOUT_SELFTEST)/build && sha256sum synth.v 6_final.def) > $(LAYOUT_SELFTEST)/good.sha256
	@sed '/6_final.def/ s/^./0/' $(LAYOUT_SELFTEST)/good.sha256 > $(LAYOUT_SELFTEST)/bad.sha256
	@cmp -s $(LAYOUT_SELFTEST)/good.sha256 $(LAYOUT_SELFTEST)/bad.sha256 && \
	  { echo "selftest: the bad hash list equals the good one"; exit 1; } || true
	@$(MAKE) --no-print-directory compare-layout BUILD=$(LAYOUT_SELFTEST)/build LAYOUT_HASHES=$(LAYOUT_SELFTEST)/good.sha256 \
	  LAYOUT_REF_GDS=$(LAYOUT_SELFTEST)/later.gds > $(LAYOUT_SELFTEST)/good.log 2>&1 || \
	  { cat $(LAYOUT_SELFTEST)/good.log; echo "selftest: the layout comparison failed a layout equal to its reference"; exit 1; }
	@if $(MAKE) --no-print-directory compare-layout BUILD=$(LAYOUT_SELFTEST)/build \
	    LAYOUT_HASHES=$(LAYOUT_SELFTEST)/bad.sha256 LAYOUT_REF_GDS=$(LAYOUT_SELFTEST)/moved.gds \
	    > $(LAYOUT_SELFTEST)/bad.log 2>&1; then \
	  cat $(LAYOUT_SELFTEST)/bad.log; echo "selftest: the layout comparison passed a changed layout"; exit 1; fi
	@grep -q "^FAIL layout: .*6_final.def is " $(LAYOUT_SELFTEST)/bad.log && \
	  grep -q "^FAIL gds: 1 layers differ" $(LAYOUT_SELFTEST)/bad.log && \
	  grep -q "^gds: XOR of 2 layers of top: 19/0 4" $(LAYOUT_SELFTEST)/bad.log || \
	  { cat $(LAYOUT_SELFTEST)/bad.log; echo "selftest: the changed DEF or the moved box was not reported"; exit 1; }
	@echo "selftest: the layout comparison failed a DEF of another hash and a GDS with a moved box, and passed" \
	  "a GDS whose header dates alone differ, as it must"

# The hand-off views of this build against a reference build's
# (VIEWS_REF, a hand-off folder): each file equal, or equal apart from the
# date that it was written, or listed as different.
VIEWS_REF   ?=
VIEW_GRADES := $(TOP) $(TOP)_1200
VIEW_FILES  := $(TOP).v $(TOP).pg.v $(TOP).def $(TOP).spef $(TOP).lef $(TOP).gds $(TOP).gds_cells.txt \
               $(TOP).spares.csv cell_list_audit.txt \
               $(foreach grade,$(VIEW_GRADES),$(foreach mode,func shift,$(foreach corner,ss tt ff,\
                 $(grade)/$(TOP)_$(mode)_$(corner).lib $(grade)/$(TOP)_$(mode)_$(corner).sdc)))

.PHONY: compare-views compare-views-selftest

compare-views: scripts/compare_views.py scripts/gds_compare.py
	@test -n "$(VIEWS_REF)" || { echo "FAIL views: no reference hand-off folder given as VIEWS_REF"; exit 1; }
	@$(PYTHON) scripts/compare_views.py --ref $(VIEWS_REF) --this $(BUILD)/handoff $(VIEW_FILES)

# A reference folder of small views, a copy with only its dates changed,
# which must pass, and one with a changed value, a moved GDS box and a
# missing file, which must fail.
VIEWS_SELFTEST := $(FLOW_BUILD)/views_selftest

compare-views-selftest: scripts/compare_views.py scripts/gds_compare.py tests/cases/gds_pair.py
	@rm -rf $(VIEWS_SELFTEST) && mkdir -p $(VIEWS_SELFTEST)/ref $(VIEWS_SELFTEST)/dates $(VIEWS_SELFTEST)/bad
	@$(PYTHON) tests/cases/gds_pair.py $(VIEWS_SELFTEST) > /dev/null
	@printf '*SPEF "ieee 1481-1999"\n*DATE "14:00:28 Tuesday December 22, 2026"\n*D_NET n1 0.5\n' \
	  > $(VIEWS_SELFTEST)/ref/a.spef
	@printf '# Created by write_sdc\n# Tue Dec 22 14:44:31 2026\ncreate_clock -period 0.833 core_clk\n' \
	  > $(VIEWS_SELFTEST)/ref/a.sdc
	@cp $(VIEWS_SELFTEST)/base.gds $(VIEWS_SELFTEST)/ref/a.gds
	@sed 's/14:00:28 Tuesday/18:10:02 Tuesday/' $(VIEWS_SELFTEST)/ref/a.spef > $(VIEWS_SELFTEST)/dates/a.spef
	@sed 's/14:44:31/18:12:09/' $(VIEWS_SELFTEST)/ref/a.sdc > $(VIEWS_SELFTEST)/dates/a.sdc
	@cp $(VIEWS_SELFTEST)/later.gds $(VIEWS_SELFTEST)/dates/a.gds
	@sed 's/0.5/0.6/' $(VIEWS_SELFTEST)/ref/a.spef > $(VIEWS_SELFTEST)/bad/a.spef
	@cp $(VIEWS_SELFTEST)/moved.gds $(VIEWS_SELFTEST)/bad/a.gds
	@$(PYTHON) scripts/compare_views.py --ref $(VIEWS_SELFTEST)/ref --this $(VIEWS_SELFTEST)/dates a.spef a.sdc a.gds \
	  > $(VIEWS_SELFTEST)/dates.log 2>&1 || \
	  { cat $(VIEWS_SELFTEST)/dates.log; echo "selftest: the view comparison failed views whose dates alone differ"; exit 1; }
	@if $(PYTHON) scripts/compare_views.py --ref $(VIEWS_SELFTEST)/ref --this $(VIEWS_SELFTEST)/bad a.spef a.sdc a.gds \
	    > $(VIEWS_SELFTEST)/bad.log 2>&1; then \
	  cat $(VIEWS_SELFTEST)/bad.log; echo "selftest: the view comparison passed changed views"; exit 1; fi
	@grep -q "^FAIL views: a.spef: differs (2 lines added or removed)" $(VIEWS_SELFTEST)/bad.log && \
	  grep -q "^FAIL views: a.sdc: missing" $(VIEWS_SELFTEST)/bad.log && \
	  grep -q "^FAIL views: a.gds: differs (4 shapes left by the XOR)" $(VIEWS_SELFTEST)/bad.log || \
	  { cat $(VIEWS_SELFTEST)/bad.log; echo "selftest: a changed, missing or moved view was not reported"; exit 1; }
	@echo "selftest: the view comparison passed views whose dates alone differ and failed a changed SPEF, a" \
	  "missing SDC and a GDS with a moved box, as it must"

# ---------------------------------------------------------------------------
# Full sign-off: every stage to GDS, the ECO included, then the sign-off
# command and the project's own checks on the final layout
# ---------------------------------------------------------------------------
SIGNOFF_OUT  := build/signoff/$(CONFIG)
SIGNOFF_LOG  := build/signoff/$(CONFIG).log
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-checks check-ir check-ir-selftest
signoff: gds pictures report
	@mkdir -p build/signoff
	signoff run signoff/$(CONFIG).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > $(SIGNOFF_LOG) 2>&1; \
	  status=$$?; tail -3 $(SIGNOFF_LOG); \
	  $(MAKE) --no-print-directory signoff-checks; checks=$$?; \
	  exit $$((status | checks))

# Every check runs, also after one has failed.
signoff-checks:
	$(MAKE) -k --no-print-directory check-celllist check-scan check-xprop check-idle-power check-ir check-bound \
	  check-floorplan FLOORPLAN_CHECK_DEF=$(BUILD)/6_final.def check-spares

check-ir:
	$(PYTHON) scripts/check_ir.py --limit-pct 3 $(SIGNOFF_OUT)/ir

# The bad case drops VDD by 5.7%, over the 3% limit.
check-ir-selftest:
	@mkdir -p $(FLOW_BUILD)
	@if $(PYTHON) scripts/check_ir.py --limit-pct 3 tests/cases/ir_bad > $(FLOW_BUILD)/ir_selftest.log; then \
	  cat $(FLOW_BUILD)/ir_selftest.log; echo "selftest: the drop check passed a bad case"; exit 1; fi
	@grep -q "FAIL ir VDD: 40.0 mV, 5.71%" $(FLOW_BUILD)/ir_selftest.log
	@echo "selftest: the drop check failed on the 5.7% rail, as it must"

# ---------------------------------------------------------------------------
# Metal fixes, bench throughput and mutants of changed lines
# ---------------------------------------------------------------------------
# Included last, because their rules name the flow's files and folders.
include eco/eco.mk
include power.mk
include tests/bench.mk
