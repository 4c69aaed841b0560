# ---------------------------------------------------------------------------
# eco.mk  ECO 1 on the tape-out base
# ---------------------------------------------------------------------------
# ECO 1 changes the adj_tlast rule in metal only. Its RTL, model and bench
# changes are patches that are applied to a copy of the base's sources in
# the ECO's build folder, and its layout is a scripted stage on the base's
# final database. The base's own files and targets stay as released.
ECO_NAME      := eco1
ECO_BUILD     := build/$(TOP)_$(ECO_NAME)
ECO_SRC       := $(ECO_BUILD)/src
ECO_PATCHES   := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_CONFIG    := $(TOP)_$(ECO_NAME)$(GRADE_TAG)
ECO_DESIGN    := eco/design_$(ECO_NAME)$(GRADE_TAG).json
ECO_CHECKS    := build/checks_$(ECO_NAME)$(GRADE_TAG)
ECO_NETLIST   := $(ECO_BUILD)/synth.v
ECO_BASE_SRC  := $(wildcard rtl/*.sv tb/*.sv model/*.py)
ECO_BASE      := build/$(TOP)

# The project's own checks of the patched layout run in a make of their own
# with BUILD set to the ECO's folder. The ECO's stages are left out there,
# so that the base's rules never meet them.
ifneq ($(BUILD),$(ECO_BUILD))

.PHONY: eco1-source eco1-synth

# ---------------------------------------------------------------------------
# Patched copy of the sources
# ---------------------------------------------------------------------------
eco1-source: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_BASE_SRC)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -s -N -r - --no-backup-if-mismatch < $$patch || \
	    { echo "FAIL eco: $$patch does not apply to the base's sources"; exit 1; }; done
	@touch $@
	@echo "eco: $(ECO_PATCHES) applied to a copy of the base's sources in $(ECO_SRC)"

# ---------------------------------------------------------------------------
# Resynthesis of the patched RTL
# ---------------------------------------------------------------------------
# The base's synthesis script and settings, at the layout's grade. Sign-off's
# equivalence check compares the patched layout with this netlist.
eco1-synth: $(ECO_NETLIST)

$(ECO_BUILD)/rtl_files.f: eco/design_$(ECO_NAME)_$(LAYOUT_GRADE).json $(ECO_SRC)/applied
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

$(ECO_NETLIST): $(ECO_SRC)/applied $(ECO_BUILD)/rtl_files.f $(CONSTRAINTS) tools/synth.tcl $(DONT_USE)
	GRADE=$(LAYOUT_GRADE) $(SYNTHESIS) $(TOP) $(ECO_BUILD)/rtl_files.f $(FUNC_SDC) $(DONT_USE) $@ \
	  > $(ECO_BUILD)/1_synth.log 2>&1 || { tail -20 $(ECO_BUILD)/1_synth.log; exit 1; }
	@grep "FLOW-040" $(ECO_BUILD)/1_synth.log
	$(PYTHON) scripts/cell_list.py audit --approved $(APPROVED) --max-slvt $(MAX_SLVT) $@

# ---------------------------------------------------------------------------
# Metal-only patch of the base's final layout
# ---------------------------------------------------------------------------
# The base's final DEF is read as make rebuilds it. The edit session moves
# the listed pins and times the patch on estimated wire, the route session
# routes only the touched nets with every other wire held, and the spliced
# DEF keeps the base's text for every other net.
ECO_STAGE     := $(ECO_BUILD)/stage
ECO_EDITS     := eco/eco1_edits.txt
ECO_ALLOWED   := M1 M2 M3 M4 V1 V2 V3
ECO_TOP_LAYER := M4
ECO_ENV        = GRADE=$(LAYOUT_GRADE) BUILD_DIR=$(ECO_BUILD) NETLIST=$(NETLIST) DONT_USE=$(DONT_USE) \
                 THREADS=$(THREADS) ECO_OUT=$(ECO_STAGE)

.PHONY: eco1-layout eco1-gds eco1-extract

$(ECO_STAGE)/edit.def: $(ECO_BASE)/6_final.odb $(ECO_EDITS) eco/eco1_edit.tcl $(FLOW_COMMON) $(CONSTRAINTS)
	@mkdir -p $(ECO_STAGE)
	$(ECO_ENV) ECO_BASE_DEF=$(ECO_BASE)/6_final.def ECO_EDITS=$(ECO_EDITS) $(LAYOUT) eco/eco1_edit.tcl \
	  > $(ECO_STAGE)/edit.log 2>&1 || { tail -20 $(ECO_STAGE)/edit.log; exit 1; }
	@grep "^eco:" $(ECO_STAGE)/edit.log

$(ECO_STAGE)/route.def: $(ECO_STAGE)/edit.def eco/eco1_route.tcl flow/settings.tcl
	$(ECO_ENV) ECO_TOP_LAYER=$(ECO_TOP_LAYER) $(LAYOUT) eco/eco1_route.tcl > $(ECO_STAGE)/route.log 2>&1 || \
	  { tail -20 $(ECO_STAGE)/route.log; exit 1; }
	@grep "^eco:\|GRT-0018\|DRT-0199" $(ECO_STAGE)/route.log
	@test ! -s $(ECO_STAGE)/route_drc.rpt || { echo "FAIL eco: routing left violations, see $(ECO_STAGE)/route_drc.rpt"; exit 1; }

$(ECO_STAGE)/spliced.def: $(ECO_STAGE)/route.def eco/splice_nets.py
	$(PYTHON) eco/splice_nets.py --nets $(ECO_STAGE)/touched_nets.txt --routed $(ECO_STAGE)/route.def \
	  --allowed $(ECO_ALLOWED) --out $@ $(ECO_STAGE)/edit.def

eco1-layout: $(ECO_BUILD)/6_final.odb

$(ECO_BUILD)/6_final.odb: $(ECO_STAGE)/spliced.def eco/eco1_final.tcl $(FLOW_COMMON)
	$(ECO_ENV) $(LAYOUT) eco/eco1_final.tcl > $(ECO_STAGE)/final.log 2>&1 || { tail -20 $(ECO_STAGE)/final.log; exit 1; }
	@grep "^eco:" $(ECO_STAGE)/final.log
	$(PYTHON) scripts/cell_list.py audit --approved $(APPROVED) --max-slvt $(MAX_SLVT) \
	  $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v

$(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final_pg.v: $(ECO_BUILD)/6_final.odb

eco1-gds: $(ECO_BUILD)/6_final.gds

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py \
	  -rd technology=$(PLATFORM)/KLayout/asap7.lyt -rd "lef_files=$(KIT_LEFS)" \
	  -rd def_file=$(ECO_BUILD)/6_final.def -rd top_name=$(TOP) -rd "cell_gds=$(KIT_GDS)" \
	  -rd "allow_empty=^fakeregfile_" -rd gds_file=$@ > $(ECO_STAGE)/gds.log 2>&1 || \
	  { tail -20 $(ECO_STAGE)/gds.log; exit 1; }
	@grep "^merge:" $(ECO_STAGE)/gds.log

# The flow's one extractor, as for the base
eco1-extract: $(ECO_BUILD)/6_final.spef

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

.PHONY: eco1-report eco1-picture

$(ECO_STAGE)/timing_base_%.csv: $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.spef $(ECO_EDITS) eco/eco1_timing.tcl
	@mkdir -p $(ECO_STAGE)
	$(ECO_TIMING_ENV) TIMING_CORNER=$* TIMING_DB=$(ECO_BASE)/6_final.odb TIMING_SPEF=$(ECO_BASE)/6_final.spef TIMING_OUT=$@ \
	  $(LAYOUT) eco/eco1_timing.tcl > $(ECO_STAGE)/timing_base_$*.log 2>&1 || { tail -20 $(ECO_STAGE)/timing_base_$*.log; exit 1; }

$(ECO_STAGE)/timing_eco_%.csv: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef $(ECO_EDITS) eco/eco1_timing.tcl
	$(ECO_TIMING_ENV) TIMING_CORNER=$* TIMING_DB=$(ECO_BUILD)/6_final.odb TIMING_SPEF=$(ECO_BUILD)/6_final.spef TIMING_OUT=$@ \
	  $(LAYOUT) eco/eco1_timing.tcl > $(ECO_STAGE)/timing_eco_$*.log 2>&1 || { tail -20 $(ECO_STAGE)/timing_eco_$*.log; exit 1; }

eco1-report: $(ECO_REPORT)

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
eco1-picture: $(ECO_BUILD)/patch.png

$(ECO_BUILD)/patch.png: $(ECO_BUILD)/6_final.odb eco/patch_picture.py eco/patch_report.py $(ECO_EDITS)
	klayout -zz -r eco/patch_picture.py -rd def_file=$(ECO_BUILD)/6_final.def -rd "lef_files=$(KIT_LEFS)" \
	  -rd nets_file=$(ECO_STAGE)/touched_nets.txt -rd edits_file=$(ECO_EDITS) -rd png_file=$@ \
	  > $(ECO_STAGE)/picture.log 2>&1 || { tail -20 $(ECO_STAGE)/picture.log; exit 1; }
	@grep "^picture:" $(ECO_STAGE)/picture.log

# ---------------------------------------------------------------------------
# Sign-off of the patched layout
# ---------------------------------------------------------------------------
# The sign-off command runs on the ECO's configuration of the grade, and the
# project's own checks in a make of their own on the ECO's folder, with the
# ECO's design file, so that the bench and the RTL are the patched copies.
ECO_SIGNOFF_OUT := build/signoff/$(ECO_CONFIG)
ECO_SIGNOFF_LOG := build/signoff/$(ECO_CONFIG).log
ECO_CHECK_MAKE   = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) CHECKS=$(ECO_CHECKS) DESIGN_JSON=$(ECO_DESIGN) \
                   CONFIG=$(ECO_CONFIG) CELL_LIST=$(ECO_BASE)/cell_list FLOW_BUILD=$(ECO_CHECKS)

.PHONY: eco1-signoff eco1-signoff-checks

eco1-signoff: eco1-gds eco1-extract eco1-synth eco1-report eco1-picture
	@mkdir -p build/signoff
	signoff run signoff/$(ECO_CONFIG).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) \
	  > $(ECO_SIGNOFF_LOG) 2>&1; status=$$?; tail -3 $(ECO_SIGNOFF_LOG); \
	  $(MAKE) --no-print-directory eco1-signoff-checks; checks=$$?; \
	  exit $$((status | checks))

# The scan, floorplan and spare checks read the patched layout's spare map.
# The throughput with both adj_tlast placements and the mutants of the
# changed lines run on the patched sources. Every check runs, also after one
# has failed.
eco1-signoff-checks:
	@status=0; \
	$(ECO_CHECK_MAKE) -k check-celllist check-xprop check-idle-power check-ir check-bound || status=1; \
	$(MAKE) --no-print-directory -k eco1-check-spares eco1-check-scan eco1-check-floorplan eco1-compare-slack \
	  eco1-throughput eco1-mutants || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Correlation on the patched layout
# ---------------------------------------------------------------------------
# The base's correlation of the flow, the hand-off SPEF and sign-off, on the
# ECO's folder, views and sign-off run of the grade. The patched database is
# taken as it stands (-o), since the base's layout rules name the ECO's
# folder in that make.
.PHONY: eco1-correlate

eco1-correlate:
	@$(MAKE) --no-print-directory correlate BUILD=$(ECO_BUILD) CONFIG=$(ECO_CONFIG) CELL_LIST=$(ECO_BASE)/cell_list \
	  DESIGN_JSON=$(ECO_DESIGN) -o $(ECO_BUILD)/6_final.odb -o $(ECO_BUILD)/6_final.spef

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# The patch is applied, and the ECO's 1.1 GHz configuration checks the lock,
# the design file and the patched bench on the patched RTL.
.PHONY: ci-eco1-signoff

ci-eco1-signoff: $(ECO_SRC)/applied
	@mkdir -p $(FLOW_BUILD)
	@signoff run signoff/$(TOP)_$(ECO_NAME).toml -j $(SIGNOFF_CORES) --only lock,design,bench \
	  --out $(FLOW_BUILD)/signoff_$(ECO_NAME) > $(FLOW_BUILD)/signoff_$(ECO_NAME).log 2>&1; \
	  $(call SIGNOFF_PARTIAL,$(FLOW_BUILD)/signoff_$(ECO_NAME).log)

endif

include eco/bench.mk
include eco/handoff.mk
include eco/checks.mk
