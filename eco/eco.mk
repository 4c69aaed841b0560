# ---------------------------------------------------------------------------
# eco.mk  Metal-only fix on the final layout
# ---------------------------------------------------------------------------
# A fix in metal only is a scripted stage on the final database of BUILD. It
# is named by ECO_NAME and made from the edit list ECO_EDITS, for example
#
#   make eco-layout ECO_NAME=fix1 ECO_EDITS=eco/fix1_edits.txt
#
# The patched layout goes to $(BUILD)_$(ECO_NAME). Without ECO_NAME the name
# is taken from the edit list's file name, less its _edits suffix.
ECO_EDITS     ?=
ECO_NAME      ?= $(patsubst %_edits,%,$(basename $(notdir $(ECO_EDITS))))
ECO_BASE      := $(BUILD)
ECO_BUILD     := $(BUILD)_$(ECO_NAME)
ECO_CHECKS    := $(CHECKS)_$(ECO_NAME)
ECO_STAGE     := $(ECO_BUILD)/stage

ECO_TARGETS   := eco-layout eco-gds eco-extract eco-report eco-picture eco-spare-map eco-check-spares \
                 eco-check-scan eco-check-floorplan eco-compare-slack

.PHONY: $(ECO_TARGETS)

ifeq ($(strip $(ECO_EDITS)),)

$(ECO_TARGETS):
	@echo "FAIL $@: no edit list, give ECO_EDITS=FILE (and ECO_NAME=NAME), as in" \
	  "make $@ ECO_NAME=fix1 ECO_EDITS=eco/fix1_edits.txt"; exit 1

else ifeq ($(wildcard $(ECO_EDITS)),)

$(ECO_TARGETS):
	@echo "FAIL $@: no edit list $(ECO_EDITS)"; exit 1

else ifeq ($(strip $(ECO_NAME)),)

$(ECO_TARGETS):
	@echo "FAIL $@: no name for the fix, give ECO_NAME=NAME"; exit 1

else

ECO_GIVEN := yes

# ---------------------------------------------------------------------------
# Metal-only patch of the final layout
# ---------------------------------------------------------------------------
# The base's final DEF is read as make rebuilds it. The edit session moves
# the listed pins and times the patch on estimated wire, the route session
# routes only the touched nets with every other wire held, and the spliced
# DEF keeps the base's text for every other net.
ECO_ALLOWED   := M1 M2 M3 M4 V1 V2 V3
ECO_TOP_LAYER := M4
ECO_ENV        = GRADE=$(LAYOUT_GRADE) BUILD_DIR=$(ECO_BUILD) NETLIST=$(NETLIST) DONT_USE=$(DONT_USE) \
                 THREADS=$(THREADS) ECO_OUT=$(ECO_STAGE)

$(ECO_STAGE)/edit.def: $(ECO_BASE)/6_final.odb $(ECO_EDITS) eco/edit.tcl $(FLOW_COMMON) $(CONSTRAINTS)
	@mkdir -p $(ECO_STAGE)
	$(ECO_ENV) ECO_BASE_DEF=$(ECO_BASE)/6_final.def ECO_EDITS=$(ECO_EDITS) $(LAYOUT) eco/edit.tcl \
	  > $(ECO_STAGE)/edit.log 2>&1 || { tail -20 $(ECO_STAGE)/edit.log; exit 1; }
	@grep "^eco:" $(ECO_STAGE)/edit.log

$(ECO_STAGE)/route.def: $(ECO_STAGE)/edit.def eco/route.tcl flow/settings.tcl
	$(ECO_ENV) ECO_TOP_LAYER=$(ECO_TOP_LAYER) $(LAYOUT) eco/route.tcl > $(ECO_STAGE)/route.log 2>&1 || \
	  { tail -20 $(ECO_STAGE)/route.log; exit 1; }
	@grep "^eco:\|GRT-0018\|DRT-0199" $(ECO_STAGE)/route.log
	@test ! -s $(ECO_STAGE)/route_drc.rpt || { echo "FAIL eco: routing left violations, see $(ECO_STAGE)/route_drc.rpt"; exit 1; }

$(ECO_STAGE)/spliced.def: $(ECO_STAGE)/route.def eco/splice_nets.py
	$(PYTHON) eco/splice_nets.py --nets $(ECO_STAGE)/touched_nets.txt --routed $(ECO_STAGE)/route.def \
	  --allowed $(ECO_ALLOWED) --out $@ $(ECO_STAGE)/edit.def

eco-layout: $(ECO_BUILD)/6_final.odb

$(ECO_BUILD)/6_final.odb: $(ECO_STAGE)/spliced.def eco/final.tcl $(FLOW_COMMON)
	$(ECO_ENV) $(LAYOUT) eco/final.tcl > $(ECO_STAGE)/final.log 2>&1 || { tail -20 $(ECO_STAGE)/final.log; exit 1; }
	@grep "^eco:" $(ECO_STAGE)/final.log
	$(PYTHON) scripts/cell_list.py audit --approved $(APPROVED) --max-slvt $(MAX_SLVT) \
	  $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v

$(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final_pg.v: $(ECO_BUILD)/6_final.odb

eco-gds: $(ECO_BUILD)/6_final.gds

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py \
	  -rd technology=$(PLATFORM)/KLayout/asap7.lyt -rd "lef_files=$(KIT_LEFS)" \
	  -rd def_file=$(ECO_BUILD)/6_final.def -rd top_name=$(TOP) -rd "cell_gds=$(KIT_GDS)" \
	  -rd "allow_empty=^fakeregfile_" -rd gds_file=$@ > $(ECO_STAGE)/gds.log 2>&1 || \
	  { tail -20 $(ECO_STAGE)/gds.log; exit 1; }
	@grep "^merge:" $(ECO_STAGE)/gds.log

# The flow's one extractor, as for the base
eco-extract: $(ECO_BUILD)/6_final.spef

$(ECO_BUILD)/6_final.spef: $(ECO_BUILD)/6_final.odb flow/extract.tcl flow/settings.tcl
	$(ECO_ENV) EXTRACT_DEF=$(ECO_BUILD)/6_final.def EXTRACT_SPEF=$@ \
	  $(EXTRACTOR) flow/extract.tcl > $(ECO_STAGE)/extract.log 2>&1 || { tail -20 $(ECO_STAGE)/extract.log; exit 1; }
	@grep "^extract:" $(ECO_STAGE)/extract.log

# ---------------------------------------------------------------------------
# Timing at the patch and the patch report
# ---------------------------------------------------------------------------
# Both layouts are timed at the pins of the edit list with their extracted
# parasitics, one corner a session. The report compares the two DEFs and
# gives the stage's cost against the base's spare-stage estimate.
ECO_TIMING_CORNERS := ss ff
ECO_TIMING_ENV      = GRADE=$(LAYOUT_GRADE) BUILD_DIR=$(ECO_BUILD) NETLIST=$(NETLIST) DONT_USE=$(DONT_USE) \
                      THREADS=$(THREADS) ECO_EDITS=$(ECO_EDITS)
ECO_FROZEN_LAYERS  := V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
ECO_REPORT         := $(ECO_BUILD)/patch_report.txt
ECO_MASKS          := $(ECO_BUILD)/mask_changes.csv

$(ECO_STAGE)/timing_base_%.csv: $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.spef $(ECO_EDITS) eco/timing.tcl
	@mkdir -p $(ECO_STAGE)
	$(ECO_TIMING_ENV) TIMING_CORNER=$* TIMING_DB=$(ECO_BASE)/6_final.odb TIMING_SPEF=$(ECO_BASE)/6_final.spef TIMING_OUT=$@ \
	  $(LAYOUT) eco/timing.tcl > $(ECO_STAGE)/timing_base_$*.log 2>&1 || { tail -20 $(ECO_STAGE)/timing_base_$*.log; exit 1; }

$(ECO_STAGE)/timing_eco_%.csv: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef $(ECO_EDITS) eco/timing.tcl
	$(ECO_TIMING_ENV) TIMING_CORNER=$* TIMING_DB=$(ECO_BUILD)/6_final.odb TIMING_SPEF=$(ECO_BUILD)/6_final.spef TIMING_OUT=$@ \
	  $(LAYOUT) eco/timing.tcl > $(ECO_STAGE)/timing_eco_$*.log 2>&1 || { tail -20 $(ECO_STAGE)/timing_eco_$*.log; exit 1; }

eco-report: $(ECO_REPORT)

$(ECO_REPORT) $(ECO_MASKS) &: $(ECO_BASE)/6_final.odb $(ECO_BUILD)/6_final.odb eco/patch_report.py \
                              $(ECO_TIMING_CORNERS:%=$(ECO_STAGE)/timing_base_%.csv) \
                              $(ECO_TIMING_CORNERS:%=$(ECO_STAGE)/timing_eco_%.csv)
	@test -f $(ECO_BASE)/spare_stage/report.txt || { echo "FAIL eco: no spare-stage estimate, run make spare-stage"; exit 1; }
	@$(PYTHON) eco/patch_report.py --base $(ECO_BASE)/6_final.def --patched $(ECO_BUILD)/6_final.def \
	  --edits $(ECO_STAGE)/edits.txt --estimate $(ECO_BASE)/spare_stage/report.txt --frozen $(ECO_FROZEN_LAYERS) \
	  --timing $(ECO_STAGE)/timing_base_ss.csv $(ECO_STAGE)/timing_base_ff.csv \
	           $(ECO_STAGE)/timing_eco_ss.csv $(ECO_STAGE)/timing_eco_ff.csv \
	  --report $(ECO_REPORT).new --masks $(ECO_MASKS) > $(ECO_STAGE)/report.log; \
	  status=$$?; cat $(ECO_STAGE)/report.log; [ $$status -eq 0 ] && mv $(ECO_REPORT).new $(ECO_REPORT)

# Picture of the patch area, drawn from the patched DEF
eco-picture: $(ECO_BUILD)/patch.png

$(ECO_BUILD)/patch.png: $(ECO_BUILD)/6_final.odb eco/patch_picture.py eco/patch_report.py $(ECO_EDITS)
	klayout -zz -r eco/patch_picture.py -rd def_file=$(ECO_BUILD)/6_final.def -rd "lef_files=$(KIT_LEFS)" \
	  -rd nets_file=$(ECO_STAGE)/touched_nets.txt -rd edits_file=$(ECO_EDITS) -rd png_file=$@ \
	  > $(ECO_STAGE)/picture.log 2>&1 || { tail -20 $(ECO_STAGE)/picture.log; exit 1; }
	@grep "^picture:" $(ECO_STAGE)/picture.log

endif

include eco/checks.mk
