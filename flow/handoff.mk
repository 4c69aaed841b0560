# ---------------------------------------------------------------------------
# handoff.mk  Hand-off views of the final layout and their read-back
# ---------------------------------------------------------------------------
include tools/handoff.mk

HANDOFF         := $(BUILD)/handoff
HANDOFF_VIEW    := $(HANDOFF)/$(TOP)
HANDOFF_DB      := $(BUILD)/6_final.odb
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift
HANDOFF_FLOW    := flow/settings.tcl flow/grade_$(GRADE).tcl flow/libraries.tcl
HANDOFF_ENV      = $(LAYOUT_ENV) THREADS=$(THREADS) HANDOFF_DIR=$(HANDOFF)

HANDOFF_LAYOUT_VIEWS := $(addprefix $(HANDOFF_VIEW),.v .pg.v .def .spef .lef)
HANDOFF_SDCS         := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_VIEW)_$(mode)_%.sdc))
HANDOFF_MODELS       := $(HANDOFF_CORNERS:%=$(HANDOFF_VIEW)_%.lib)
HANDOFF_AUDIT        := $(HANDOFF)/cell_list_audit.txt

# $(1) log, $(2) lines to show
HANDOFF_RUN = > $(1) 2>&1 || { tail -20 $(1); exit 1; }; grep "$(2)" $(1)

.PHONY: handoff handoff-readback handoff-readback-selftest

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
handoff: $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_VIEW).gds $(HANDOFF_VIEW).gds_cells.txt $(HANDOFF_SDCS) \
         $(HANDOFF_MODELS) $(HANDOFF_AUDIT)

# The final database is read as it stands, so the views never start a
# layout step. Its stamp changes only when the database does.
$(HANDOFF)/database.stamp: FORCE
	@test -f $(HANDOFF_DB) || { echo "FAIL handoff: no $(HANDOFF_DB)"; exit 1; }
	@mkdir -p $(HANDOFF)
	@stat -c '%n %s %Y' $(HANDOFF_DB) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Netlists, DEF, parasitics and abstract, all of one session
$(HANDOFF_LAYOUT_VIEWS) &: $(HANDOFF)/database.stamp $(BUILD)/6_final.spef flow/handoff_views.tcl flow/abstract_lef.tcl \
                           $(HANDOFF_FLOW)
	@test -f $(DONT_USE) || { echo "FAIL handoff: no $(DONT_USE)"; exit 1; }
	$(HANDOFF_ENV) $(LAYOUT) flow/handoff_views.tcl $(call HANDOFF_RUN,$(HANDOFF)/views.log,^handoff:\|^abstract:)

# Stand-alone constraints of each mode and corner
$(HANDOFF_VIEW)_%.sdc: $(HANDOFF_VIEW).v $(HANDOFF_VIEW).spef flow/handoff_sdc.tcl $(HANDOFF_FLOW) constraints/$(TOP)_func.sdc \
                       constraints/$(TOP)_shift.sdc constraints/$(TOP)_common.sdc
	$(HANDOFF_ENV) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(HANDOFF_TIMER) flow/handoff_sdc.tcl $(call HANDOFF_RUN,$(HANDOFF)/sdc_$*.log,^handoff:)

# Timing models, one session a corner
$(HANDOFF_VIEW)_%.lib: $(HANDOFF_VIEW)_func_%.sdc $(HANDOFF_VIEW).spef flow/handoff_model.tcl $(HANDOFF_FLOW)
	$(HANDOFF_ENV) HANDOFF_CORNER=$* $(LAYOUT) flow/handoff_model.tcl \
	  $(call HANDOFF_RUN,$(HANDOFF)/model_$*.log,^handoff:)

# Layout stream, merged with the cells' layouts, and its cell list. The
# register files ship no layout and stay empty cells.
$(HANDOFF_VIEW).gds: $(HANDOFF_VIEW).def flow/merge_gds.py
	$(HANDOFF_STREAM) flow/merge_gds.py \
	  -rd technology=$(PLATFORM)/KLayout/asap7.lyt -rd "lef_files=$(KIT_LEFS)" \
	  -rd def_file=$< -rd top_name=$(TOP) -rd "cell_gds=$(KIT_GDS)" \
	  -rd "allow_empty=^fakeregfile_" -rd gds_file=$@ $(call HANDOFF_RUN,$(HANDOFF)/gds.log,^merge:)

$(HANDOFF_VIEW).gds_cells.txt: $(HANDOFF_VIEW).gds flow/gds_cells.py
	$(HANDOFF_STREAM) flow/gds_cells.py -rd gds_file=$< -rd top_name=$(TOP) -rd "allow_empty=^fakeregfile_" \
	  -rd list_file=$@ $(call HANDOFF_RUN,$(HANDOFF)/gds_cells.log,^cells:)

# Cell-list audit of every netlist and DEF of the build folder and of the
# hand-off. A failed audit leaves its report beside as .failed.
$(HANDOFF_AUDIT): $(HANDOFF_VIEW).v $(HANDOFF_VIEW).pg.v $(HANDOFF_VIEW).def scripts/cell_list.py
	@test -f $(APPROVED) || { echo "FAIL handoff: no $(APPROVED)"; exit 1; }
	@echo "Cell-list audit against $(APPROVED), SLVT share at most $(MAX_SLVT)% of the logic instances" > $@.failed
	@$(PYTHON) scripts/cell_list.py audit --approved $(APPROVED) --max-slvt $(MAX_SLVT) \
	  $(wildcard $(BUILD)/*.v $(BUILD)/*.def) $(filter-out %.py,$^) >> $@.failed; \
	  status=$$?; cat $@.failed; [ $$status -eq 0 ] && mv $@.failed $@

# ---------------------------------------------------------------------------
# Read-back
# ---------------------------------------------------------------------------
# Each view is read once by the program that chip integration uses. The
# constraints are compared at the slow corner, where they must give the
# flow's slacks, and the model at the slow and fast corners, where a path
# through it may differ from the flat one by the model's own error (limits
# in ps). The timing figures are files of their own, so that make -j can
# run the flat sessions side by side.
READBACK               := $(HANDOFF)/readback
READBACK_REPORT        := $(HANDOFF)/readback.txt
READBACK_CORNER        := ss
READBACK_MODEL_CORNERS := ss ff
READBACK_SDC_LIMIT     := 1
READBACK_MODEL_LIMIT   := 10
READBACK_LEFS           = $(KIT_LEFS) $(HANDOFF_VIEW).lef
READBACK_FLAT           = READBACK_KIND=flat READBACK_TOP=$(TOP) READBACK_NETLIST=$(HANDOFF_VIEW).v \
                          READBACK_SPEF=$(HANDOFF_VIEW).spef
READBACK_FIGURES       := $(HANDOFF_MODES:%=$(READBACK)/flow_%.txt) \
                          $(HANDOFF_MODES:%=$(READBACK)/alone_%_$(READBACK_CORNER).txt) \
                          $(READBACK_MODEL_CORNERS:%=$(READBACK)/alone_func_%.txt) \
                          $(READBACK_MODEL_CORNERS:%=$(READBACK)/model_%.txt)

# Flat block with the flow's constraints
$(READBACK)/flow_%.txt: $(HANDOFF_VIEW).v $(HANDOFF_VIEW).spef constraints/$(TOP)_%.sdc scripts/handoff_timing.tcl
	@mkdir -p $(READBACK)
	$(READBACK_FLAT) READBACK_CORNER=$(READBACK_CORNER) READBACK_SDC=constraints/$(TOP)_$*.sdc READBACK_FIGURES=$@ \
	  $(HANDOFF_TIMER) scripts/handoff_timing.tcl $(call HANDOFF_RUN,$(READBACK)/flow_$*.log,^readback:)

# Flat block with the stand-alone constraints of a mode and corner
$(READBACK)/alone_%.txt: $(HANDOFF_VIEW).v $(HANDOFF_VIEW).spef $(HANDOFF_VIEW)_%.sdc scripts/handoff_timing.tcl
	@mkdir -p $(READBACK)
	$(READBACK_FLAT) READBACK_CORNER=$(word 2,$(subst _, ,$*)) READBACK_SDC=$(HANDOFF_VIEW)_$*.sdc \
	  READBACK_FIGURES=$@ $(HANDOFF_TIMER) scripts/handoff_timing.tcl \
	  $(call HANDOFF_RUN,$(READBACK)/alone_$*.log,^readback:)

# Top with the block as abstract and model, and the stand-alone constraints
$(READBACK)/model_%.txt: $(HANDOFF_VIEW).lef $(HANDOFF_VIEW)_%.lib $(HANDOFF_VIEW)_func_%.sdc \
                         tests/cases/handoff_top.v scripts/handoff_timing.tcl
	@mkdir -p $(READBACK)
	READBACK_KIND=model READBACK_CORNER=$* READBACK_SDC=$(HANDOFF_VIEW)_func_$*.sdc \
	  READBACK_LEFS="$(READBACK_LEFS)" READBACK_MODEL=$(HANDOFF_VIEW)_$*.lib \
	  READBACK_NETLIST=tests/cases/handoff_top.v READBACK_TOP=$(TOP)_top READBACK_FIGURES=$@ \
	  $(HANDOFF_LAYOUT) scripts/handoff_timing.tcl $(call HANDOFF_RUN,$(READBACK)/model_$*.log,^readback:)

# Flat timing with the hand-off SPEF, as chip integration times the block,
# must show no negative slack: setup and hold at SS and hold at FF in func
# mode, and the shift mode at SS.
READBACK_SLACK_FIGURES := $(READBACK)/alone_func_ss.txt $(READBACK)/alone_func_ff.txt $(READBACK)/alone_shift_ss.txt

# Every speed grade other than the 1.1 GHz one must have the 1.1 GHz grade's
# outline, pins and supply straps, so that a chip floorplan takes either.
GRADE_REFERENCE_LEF ?= build/$(TOP)/handoff/$(TOP).lef

# Every step runs and writes its lines, and the target fails at the end if
# any step failed or missed.
READBACK_COMPARE = $(PYTHON) scripts/handoff_readback.py --out $(READBACK_REPORT)
READBACK_STEP    = status=$$?; [ $$status -eq 0 ] || { echo "FAIL $(1): exit $$status" >> $(READBACK_REPORT); \
                     failed="$$failed, $(1)"; }

handoff-readback: handoff $(READBACK_FIGURES) scripts/handoff_gds.py scripts/handoff_abstract.tcl \
                  scripts/handoff_readback.py
	@echo "Read-back of the hand-off views in $(HANDOFF)" > $(READBACK_REPORT)
	@failed=""; \
	$(HANDOFF_STREAM) scripts/handoff_gds.py -rd gds_file=$(HANDOFF_VIEW).gds -rd lef_file=$(HANDOFF_VIEW).lef \
	  -rd top_name=$(TOP) -rd outline=235/0 -rd "routing=19 20 30 40 50 60 70 80 90" > $(READBACK)/gds.log 2>&1; \
	  $(call READBACK_STEP,gds); grep "readback gds\|^PASS\|^FAIL" $(READBACK)/gds.log >> $(READBACK_REPORT); \
	READBACK_LEF=$(HANDOFF_VIEW).lef READBACK_TECH_LEF=$(firstword $(KIT_LEFS)) \
	  READBACK_MODEL=$(HANDOFF_VIEW)_$(READBACK_CORNER).lib \
	  $(HANDOFF_LAYOUT) scripts/handoff_abstract.tcl > $(READBACK)/lef.log 2>&1; \
	  $(call READBACK_STEP,lef); grep "readback lef\|^PASS\|^FAIL" $(READBACK)/lef.log >> $(READBACK_REPORT); \
	for corner in $(HANDOFF_CORNERS); do \
	  $(READBACK_COMPARE) --label "liberty $$corner" liberty --lib $(HANDOFF_VIEW)_$$corner.lib > /dev/null; \
	  $(call READBACK_STEP,liberty $$corner); done; \
	$(READBACK_COMPARE) --label "spef" spef --flat $(READBACK)/alone_func_$(READBACK_CORNER).txt > /dev/null; \
	  $(call READBACK_STEP,spef); \
	$(READBACK_COMPARE) --label "flat slack" slack --flat $(READBACK_SLACK_FIGURES) > /dev/null; \
	  $(call READBACK_STEP,flat slack); \
	$(if $(filter 1100,$(GRADE)),,$(PYTHON) scripts/compare_lef.py $(GRADE_REFERENCE_LEF) $(HANDOFF_VIEW).lef \
	  > $(READBACK)/lef_grades.log 2>&1; $(call READBACK_STEP,lef grades); \
	  grep "lef grades" $(READBACK)/lef_grades.log >> $(READBACK_REPORT);) \
	for mode in $(HANDOFF_MODES); do \
	  $(READBACK_COMPARE) --label "sdc $$mode $(READBACK_CORNER)" \
	    --clock-limit $(READBACK_SDC_LIMIT) --port-limit $(READBACK_SDC_LIMIT) sdc \
	    --flow $(READBACK)/flow_$$mode.txt --standalone $(READBACK)/alone_$${mode}_$(READBACK_CORNER).txt > /dev/null; \
	  $(call READBACK_STEP,sdc $$mode); done; \
	for corner in $(READBACK_MODEL_CORNERS); do \
	  $(READBACK_COMPARE) --label "model func $$corner" --port-limit $(READBACK_MODEL_LIMIT) model \
	    --flat $(READBACK)/alone_func_$$corner.txt --model $(READBACK)/model_$$corner.txt > /dev/null; \
	  $(call READBACK_STEP,model $$corner); done; \
	if [ -n "$$failed" ]; then echo "FAIL read-back: failed steps$${failed#,}" >> $(READBACK_REPORT); \
	else echo "PASS read-back: every step ran and passed" >> $(READBACK_REPORT); fi; \
	cat $(READBACK_REPORT); [ -z "$$failed" ]

# The bad views are copies of the built ones: an abstract 8 um narrower
# with M3 left open, stand-alone figures with a warning, a slack 67 ps off
# and three unannotated nets, flat figures with a negative setup slack, a
# model path 20 ps off, and a model without its latest insertion delays.
READBACK_SELFTEST := $(READBACK)/selftest

handoff-readback-selftest: $(HANDOFF_VIEW).lef $(HANDOFF_VIEW).gds $(HANDOFF_VIEW)_$(READBACK_CORNER).lib \
                           $(READBACK)/flow_func.txt $(READBACK)/alone_func_$(READBACK_CORNER).txt \
                           $(READBACK)/model_$(READBACK_CORNER).txt
	@rm -rf $(READBACK_SELFTEST)
	@mkdir -p $(READBACK_SELFTEST)
	@sed -e 's/^  SIZE [0-9.]* BY/  SIZE 200.656 BY/' -e '/^    LAYER M3 ;/{n;d}' $(HANDOFF_VIEW).lef \
	  > $(READBACK_SELFTEST)/bad.lef
	@sed -e 's/^clock noc_clk max .*/clock noc_clk max 100.000/' -e 's/^sdc_warnings 0/sdc_warnings 1/' \
	  -e 's/^unannotated_loaded 0/unannotated_loaded 3/' $(READBACK)/alone_func_$(READBACK_CORNER).txt \
	  > $(READBACK_SELFTEST)/alone_func.txt
	@awk '!done && $$1 == "port" && $$3 == "input" && $$4 == "max" && $$6 == "check" { $$5 += 20; done = 1 } 1' \
	  $(READBACK)/model_$(READBACK_CORNER).txt > $(READBACK_SELFTEST)/model_func.txt
	@sed 's/max_clock_tree_path/combinational/' $(HANDOFF_VIEW)_$(READBACK_CORNER).lib > $(READBACK_SELFTEST)/bad.lib
	@: > $(READBACK_SELFTEST)/report.txt
	@if $(HANDOFF_STREAM) scripts/handoff_gds.py -rd gds_file=$(HANDOFF_VIEW).gds \
	    -rd lef_file=$(READBACK_SELFTEST)/bad.lef -rd top_name=$(TOP) -rd outline=235/0 \
	    -rd "routing=19 20 30 40 50 60 70 80 90" > $(READBACK_SELFTEST)/gds.log 2>&1; then \
	  echo "selftest: the stream read-back passed an abstract of another size"; exit 1; fi
	@grep -q "^FAIL readback gds: outline differs from the LEF's SIZE" $(READBACK_SELFTEST)/gds.log
	@if READBACK_LEF=$(READBACK_SELFTEST)/bad.lef READBACK_TECH_LEF=$(firstword $(KIT_LEFS)) \
	    READBACK_MODEL=$(HANDOFF_VIEW)_$(READBACK_CORNER).lib \
	    $(HANDOFF_LAYOUT) scripts/handoff_abstract.tcl > $(READBACK_SELFTEST)/lef.log 2>&1; then \
	  echo "selftest: the abstract read-back passed an open M3"; exit 1; fi
	@grep -q "^FAIL readback lef: M3 is not blocked up to its pins" $(READBACK_SELFTEST)/lef.log
	@if $(PYTHON) scripts/compare_lef.py $(HANDOFF_VIEW).lef $(READBACK_SELFTEST)/bad.lef \
	    > $(READBACK_SELFTEST)/lef_grades.log 2>&1; then \
	  echo "selftest: the comparison of the grades' abstracts passed another size"; exit 1; fi
	@grep -q "^lef grades: size 208.656 x 173.88 against 200.656 x 173.88" $(READBACK_SELFTEST)/lef_grades.log
	@if $(PYTHON) scripts/handoff_readback.py --out $(READBACK_SELFTEST)/report.txt --label sdc --port-limit 1 sdc \
	    --flow $(READBACK)/flow_func.txt --standalone $(READBACK_SELFTEST)/alone_func.txt > /dev/null; then \
	  echo "selftest: the constraints comparison passed bad figures"; exit 1; fi
	@grep -q "^sdc: noc_clk setup WNS .*DIFFERENT" $(READBACK_SELFTEST)/report.txt
	@grep -q "^MISS sdc: the stand-alone constraints gave warnings" $(READBACK_SELFTEST)/report.txt
	@sed 's/^clock core_clk max .*/clock core_clk max -3.250/' $(READBACK)/alone_func_$(READBACK_CORNER).txt \
	  > $(READBACK_SELFTEST)/alone_negative.txt
	@if $(PYTHON) scripts/handoff_readback.py --out $(READBACK_SELFTEST)/report.txt --label "flat slack" slack \
	    --flat $(READBACK_SELFTEST)/alone_negative.txt > /dev/null; then \
	  echo "selftest: the flat slack check passed a negative setup slack"; exit 1; fi
	@grep -q "^MISS flat slack: 1 negative slacks .*worst -3.250 ps (clock core_clk setup)" $(READBACK_SELFTEST)/report.txt
	@if $(PYTHON) scripts/handoff_readback.py --out $(READBACK_SELFTEST)/report.txt --label spef spef \
	    --flat $(READBACK_SELFTEST)/alone_func.txt > /dev/null; then \
	  echo "selftest: the annotation check passed unannotated nets"; exit 1; fi
	@if $(PYTHON) scripts/handoff_readback.py --out $(READBACK_SELFTEST)/report.txt --label model --port-limit 10 \
	    model --flat $(READBACK)/alone_func_$(READBACK_CORNER).txt --model $(READBACK_SELFTEST)/model_func.txt \
	    > /dev/null; then \
	  echo "selftest: the model comparison passed a path 20 ps off"; exit 1; fi
	@grep -q "^model: .*largest difference 20.*OVER 10" $(READBACK_SELFTEST)/report.txt
	@if $(PYTHON) scripts/handoff_readback.py --out $(READBACK_SELFTEST)/report.txt --label liberty liberty \
	    --lib $(READBACK_SELFTEST)/bad.lib > /dev/null; then \
	  echo "selftest: the model summary passed missing insertion delays"; exit 1; fi
	@test "$$(grep -c '^MISS liberty: no insertion delay of' $(READBACK_SELFTEST)/report.txt)" -eq 2
	@echo "selftest: the read-back failed on the bad abstract, figures and model, as it must"
