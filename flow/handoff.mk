# ---------------------------------------------------------------------------
# handoff.mk  Hand-off views of the final layout and their read-back
# ---------------------------------------------------------------------------
include tools/handoff.mk

# The layout views are one set for every grade; the constraints and timing
# models of each grade go in a folder of their own below them.
HANDOFF         := $(BUILD)/handoff
HANDOFF_VIEW    := $(HANDOFF)/$(TOP)
HANDOFF_GRADE   := $(HANDOFF)/$(CONFIG)
HANDOFF_TIMING  := $(HANDOFF_GRADE)/$(TOP)
HANDOFF_DB      := $(BUILD)/6_final.odb
HANDOFF_SPEF    := $(BUILD)/6_final.spef
HANDOFF_SPARES  := $(BUILD)/6_final.spares.csv
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift
HANDOFF_FLOW    := flow/settings.tcl flow/libraries.tcl
HANDOFF_SDC_SOURCES := $(HANDOFF_MODES:%=constraints/$(TOP)_%.sdc) constraints/$(TOP)_common.sdc \
                       constraints/$(TOP)_grade.tcl constraints/$(TOP)_grade_$(GRADE).tcl
HANDOFF_ENV      = $(LAYOUT_ENV) THREADS=$(THREADS) HANDOFF_DIR=$(HANDOFF)

# The layout's environment names the layout's grade. GRADE comes after it,
# so that the constraints of a grade's views take that grade's period.
HANDOFF_GRADE_ENV = $(HANDOFF_ENV) GRADE=$(GRADE) HANDOFF_GRADE_DIR=$(HANDOFF_GRADE)

HANDOFF_LAYOUT_VIEWS := $(addprefix $(HANDOFF_VIEW),.v .pg.v .def .spef .lef)
HANDOFF_AUDIT        := $(HANDOFF)/cell_list_audit.txt
HANDOFF_SHARED       := $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_VIEW).gds $(HANDOFF_VIEW).gds_cells.txt $(HANDOFF_AUDIT) \
                        $(HANDOFF_VIEW).spares.csv
HANDOFF_SDCS         := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_TIMING)_$(mode)_%.sdc))
HANDOFF_MODELS       := $(HANDOFF_SDCS:.sdc=.lib)

# $(1) log, $(2) lines to show
HANDOFF_RUN = > $(1) 2>&1 || { tail -20 $(1); exit 1; }; grep "$(2)" $(1)

.PHONY: handoff handoff-readback handoff-readback-selftest abstract-reference

# ---------------------------------------------------------------------------
# Layout views, shared by the grades
# ---------------------------------------------------------------------------
handoff: $(HANDOFF_SHARED) $(HANDOFF_SDCS) $(HANDOFF_MODELS)

# The final database and parasitics are read as they stand, so the views
# never start a layout step, even when a layout script is newer than the
# layout. Their stamp changes only when they do. Parasitics that are missing
# are extracted first.
$(HANDOFF)/database.stamp: FORCE
	@test -f $(HANDOFF_DB) || { echo "FAIL handoff: no $(HANDOFF_DB)"; exit 1; }
	@mkdir -p $(HANDOFF)
	@stat -c '%n %s %Y' $(wildcard $(HANDOFF_DB) $(HANDOFF_SPEF)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Netlists, DEF, parasitics and abstract, all of one session
$(HANDOFF_LAYOUT_VIEWS) &: $(HANDOFF)/database.stamp $(filter-out $(wildcard $(HANDOFF_SPEF)),$(HANDOFF_SPEF)) \
                           flow/handoff_views.tcl flow/abstract_lef.tcl $(HANDOFF_FLOW)
	@test -f $(DONT_USE) || { echo "FAIL handoff: no $(DONT_USE)"; exit 1; }
	$(HANDOFF_ENV) $(LAYOUT) flow/handoff_views.tcl $(call HANDOFF_RUN,$(HANDOFF)/views.log,^handoff:\|^abstract:)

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

# Spare map, with the date of the layout's map
$(HANDOFF_VIEW).spares.csv: $(HANDOFF_SPARES)
	@mkdir -p $(HANDOFF)
	cp -p $< $@

# ---------------------------------------------------------------------------
# Constraints and timing models of the grade
# ---------------------------------------------------------------------------
# Stand-alone constraints of each mode and corner
$(HANDOFF_TIMING)_%.sdc: $(HANDOFF_VIEW).v $(HANDOFF_VIEW).spef flow/handoff_sdc.tcl flow/handoff_libraries.tcl \
                         $(HANDOFF_FLOW) $(HANDOFF_SDC_SOURCES)
	@mkdir -p $(HANDOFF_GRADE)
	$(HANDOFF_GRADE_ENV) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(HANDOFF_TIMER) flow/handoff_sdc.tcl $(call HANDOFF_RUN,$(HANDOFF_GRADE)/sdc_$*.log,^handoff:)

# Timing models, one session a mode and corner
$(HANDOFF_TIMING)_%.lib: $(HANDOFF_TIMING)_%.sdc $(HANDOFF_VIEW).spef flow/handoff_model.tcl $(HANDOFF_FLOW)
	$(HANDOFF_GRADE_ENV) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(LAYOUT) flow/handoff_model.tcl $(call HANDOFF_RUN,$(HANDOFF_GRADE)/model_$*.log,^handoff:)

# ---------------------------------------------------------------------------
# Reference abstract
# ---------------------------------------------------------------------------
# Every release is compared with release 1.1's outline, pins and supply
# straps, so that a chip floorplan takes any of them. The summary of that
# abstract is committed and written only on request, from the release's
# built LEF.
ABSTRACT_REFERENCE := flow/abstract_release_1.1.txt
ABSTRACT_RELEASE   := release 1.1 (commit 5e7d1fd)
# The derivative outline keeps release 1.1's pins by name, direction, layer,
# width, edge and order, and moves their positions.
ABSTRACT_COMPARE   := --derivative

abstract-reference: scripts/compare_lef.py
	@test -n "$(RELEASE_LEF)" || { echo "FAIL abstract-reference: give RELEASE_LEF=PATH of the release's abstract"; exit 1; }
	$(PYTHON) scripts/compare_lef.py summary $(RELEASE_LEF) --source "$(ABSTRACT_RELEASE)" \
	  --command "make abstract-reference RELEASE_LEF=BUILD/handoff/$(TOP).lef of that release" --out $(ABSTRACT_REFERENCE)

# This release's own abstract, published in the integration notes, committed
# and written on request from the release's built LEF
ABSTRACT_PUBLISHED := doc/integration_abstract.txt
ABSTRACT_SOURCE    ?=

.PHONY: abstract-published
abstract-published: scripts/compare_lef.py
	@test -n "$(RELEASE_LEF)" -a -n "$(ABSTRACT_SOURCE)" || { \
	  echo "FAIL abstract-published: give RELEASE_LEF=PATH and ABSTRACT_SOURCE=NAME of the release"; exit 1; }
	$(PYTHON) scripts/compare_lef.py summary $(RELEASE_LEF) --source "$(ABSTRACT_SOURCE)" \
	  --command "make abstract-published RELEASE_LEF=BUILD/handoff/$(TOP).lef" --out $(ABSTRACT_PUBLISHED)

# ---------------------------------------------------------------------------
# Read-back
# ---------------------------------------------------------------------------
# Each view is read once by the program that chip integration uses, with
# the grade's constraints. The constraints are compared at the slow corner,
# where they must give the flow's slacks, and the models of both modes at
# the slow and fast corners, where a path through a model may differ from
# the flat one by the model's own error (limits in ps). The timing figures
# are files of their own, so that make -j can run the flat sessions side by
# side.
#
# The shift models are compared with flat timing in the layout tool, which
# wrote them. The timer stops the clock at a clock gate whose test enable is
# held at 1 and leaves the registers behind it untimed, where the layout
# tool times them, as sign-off does. The layout tool also keeps the scan
# flip-flops' data checks that the scan enable turns off, so the shift
# models are pessimistic on the data ports.
READBACK               := $(HANDOFF_GRADE)/readback
READBACK_REPORT        := $(HANDOFF_GRADE)/readback.txt
READBACK_CORNER        := ss
READBACK_MODEL_CORNERS := ss ff
READBACK_MODELS        := $(foreach mode,$(HANDOFF_MODES),$(READBACK_MODEL_CORNERS:%=$(mode)_%))
READBACK_SDC_LIMIT     := 1
READBACK_MODEL_LIMIT   := 10
READBACK_LEFS           = $(KIT_LEFS) $(HANDOFF_VIEW).lef
READBACK_FLAT           = READBACK_KIND=flat READBACK_TOP=$(TOP) READBACK_NETLIST=$(HANDOFF_VIEW).v \
                          READBACK_SPEF=$(HANDOFF_VIEW).spef
READBACK_FIGURES       := $(HANDOFF_MODES:%=$(READBACK)/flow_%.txt) \
                          $(HANDOFF_MODES:%=$(READBACK)/alone_%_$(READBACK_CORNER).txt) \
                          $(READBACK_MODELS:%=$(READBACK)/alone_%.txt) \
                          $(READBACK_MODEL_CORNERS:%=$(READBACK)/layout_shift_%.txt) \
                          $(READBACK_MODELS:%=$(READBACK)/model_%.txt)

# Clock arrival at the port registers of release 1.1's 1.1 GHz grade at SS,
# from its sign-off clock check, and the largest difference allowed (ps).
# The read-back takes the register that the port delays count from, which
# the constraints pick nearest the mean arrival.
READBACK_ARRIVALS      := core_clk=335.1 noc_clk=190.2
READBACK_ARRIVAL_LIMIT := 10

# Flat block with the flow's constraints
$(READBACK)/flow_%.txt: $(HANDOFF_VIEW).v $(HANDOFF_VIEW).spef $(HANDOFF_SDC_SOURCES) scripts/handoff_timing.tcl
	@mkdir -p $(READBACK)
	$(READBACK_FLAT) READBACK_CORNER=$(READBACK_CORNER) READBACK_SDC=constraints/$(TOP)_$*.sdc READBACK_FIGURES=$@ \
	  $(HANDOFF_TIMER) scripts/handoff_timing.tcl $(call HANDOFF_RUN,$(READBACK)/flow_$*.log,^readback:)

# Flat block with the stand-alone constraints of a mode and corner
$(READBACK)/alone_%.txt: $(HANDOFF_VIEW).v $(HANDOFF_VIEW).spef $(HANDOFF_TIMING)_%.sdc scripts/handoff_timing.tcl
	@mkdir -p $(READBACK)
	$(READBACK_FLAT) READBACK_CORNER=$(word 2,$(subst _, ,$*)) READBACK_SDC=$(HANDOFF_TIMING)_$*.sdc \
	  READBACK_FIGURES=$@ $(HANDOFF_TIMER) scripts/handoff_timing.tcl \
	  $(call HANDOFF_RUN,$(READBACK)/alone_$*.log,^readback:)

# Flat block in the layout tool with the stand-alone constraints
$(READBACK)/layout_%.txt: $(HANDOFF_VIEW).v $(HANDOFF_VIEW).spef $(HANDOFF_TIMING)_%.sdc scripts/handoff_timing.tcl
	@mkdir -p $(READBACK)
	$(READBACK_FLAT) READBACK_CORNER=$(word 2,$(subst _, ,$*)) READBACK_SDC=$(HANDOFF_TIMING)_$*.sdc \
	  READBACK_FIGURES=$@ $(HANDOFF_LAYOUT) scripts/handoff_timing.tcl \
	  $(call HANDOFF_RUN,$(READBACK)/layout_$*.log,^readback:)

# Top with the block as abstract and model of a mode and corner, and the
# stand-alone constraints of the same
$(READBACK)/model_%.txt: $(HANDOFF_VIEW).lef $(HANDOFF_TIMING)_%.lib $(HANDOFF_TIMING)_%.sdc \
                         tests/cases/handoff_top.v scripts/handoff_timing.tcl
	@mkdir -p $(READBACK)
	READBACK_KIND=model READBACK_CORNER=$(word 2,$(subst _, ,$*)) READBACK_SDC=$(HANDOFF_TIMING)_$*.sdc \
	  READBACK_LEFS="$(READBACK_LEFS)" READBACK_MODEL=$(HANDOFF_TIMING)_$*.lib \
	  READBACK_NETLIST=tests/cases/handoff_top.v READBACK_TOP=$(TOP)_top READBACK_FIGURES=$@ \
	  $(HANDOFF_LAYOUT) scripts/handoff_timing.tcl $(call HANDOFF_RUN,$(READBACK)/model_$*.log,^readback:)

# Flat timing with the hand-off SPEF, as chip integration times the block,
# must show no negative slack, setup and hold, in both modes at SS and FF.
READBACK_SLACK_FIGURES := $(READBACK_MODELS:%=$(READBACK)/alone_%.txt) \
                          $(READBACK_MODEL_CORNERS:%=$(READBACK)/layout_shift_%.txt)

# Every step runs and writes its lines, and the target fails at the end if
# any step failed or missed.
READBACK_COMPARE = $(PYTHON) scripts/handoff_readback.py --out $(READBACK_REPORT)
READBACK_STEP    = status=$$?; [ $$status -eq 0 ] || { echo "FAIL $(1): exit $$status" >> $(READBACK_REPORT); \
                     failed="$$failed, $(1)"; }

handoff-readback: handoff $(READBACK_FIGURES) $(ABSTRACT_REFERENCE) scripts/handoff_gds.py scripts/handoff_abstract.tcl \
                  scripts/handoff_readback.py scripts/compare_lef.py
	@echo "Read-back of the hand-off views in $(HANDOFF) for speed grade $(GRADE) ($(CONFIG))" > $(READBACK_REPORT)
	@failed=""; \
	$(HANDOFF_STREAM) scripts/handoff_gds.py -rd gds_file=$(HANDOFF_VIEW).gds -rd lef_file=$(HANDOFF_VIEW).lef \
	  -rd top_name=$(TOP) -rd outline=235/0 -rd "routing=19 20 30 40 50 60 70 80 90" > $(READBACK)/gds.log 2>&1; \
	  $(call READBACK_STEP,gds); grep "readback gds\|^PASS\|^FAIL" $(READBACK)/gds.log >> $(READBACK_REPORT); \
	READBACK_LEF=$(HANDOFF_VIEW).lef READBACK_TECH_LEF=$(firstword $(KIT_LEFS)) \
	  READBACK_MODEL=$(HANDOFF_TIMING)_func_$(READBACK_CORNER).lib \
	  $(HANDOFF_LAYOUT) scripts/handoff_abstract.tcl > $(READBACK)/lef.log 2>&1; \
	  $(call READBACK_STEP,lef); grep "readback lef\|^PASS\|^FAIL" $(READBACK)/lef.log >> $(READBACK_REPORT); \
	$(PYTHON) scripts/compare_lef.py compare $(ABSTRACT_COMPARE) --label "lef release" $(ABSTRACT_REFERENCE) \
	  $(HANDOFF_VIEW).lef > $(READBACK)/lef_release.log 2>&1; $(call READBACK_STEP,lef release); \
	  grep "lef release" $(READBACK)/lef_release.log | grep -v "^lef release: pin .* offset dx" >> $(READBACK_REPORT); \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  $(READBACK_COMPARE) --label "liberty $$mode $$corner" liberty \
	    --lib $(HANDOFF_TIMING)_$${mode}_$$corner.lib > /dev/null; \
	  $(call READBACK_STEP,liberty $$mode $$corner); done; done; \
	$(READBACK_COMPARE) --label "spef" spef --flat $(READBACK)/alone_func_$(READBACK_CORNER).txt > /dev/null; \
	  $(call READBACK_STEP,spef); \
	$(READBACK_COMPARE) --label "flat slack" slack --flat $(READBACK_SLACK_FIGURES) > /dev/null; \
	  $(call READBACK_STEP,flat slack); \
	$(READBACK_COMPARE) --label "arrival" arrival --flat $(READBACK)/flow_func.txt --corner $(READBACK_CORNER) \
	  --limit $(READBACK_ARRIVAL_LIMIT) --source "release 1.1, 1.1 GHz grade" \
	  $(READBACK_ARRIVALS:%=--reference %) > /dev/null; \
	  $(call READBACK_STEP,arrival); \
	for mode in $(HANDOFF_MODES); do \
	  $(READBACK_COMPARE) --label "sdc $$mode $(READBACK_CORNER)" \
	    --clock-limit $(READBACK_SDC_LIMIT) --port-limit $(READBACK_SDC_LIMIT) sdc \
	    --flow $(READBACK)/flow_$$mode.txt --standalone $(READBACK)/alone_$${mode}_$(READBACK_CORNER).txt > /dev/null; \
	  $(call READBACK_STEP,sdc $$mode); done; \
	for model in $(READBACK_MODELS); do \
	  flat=alone; [ $${model%_*} = func ] || flat=layout; \
	  $(READBACK_COMPARE) --label "model $$(echo $$model | tr _ ' ')" --port-limit $(READBACK_MODEL_LIMIT) model \
	    --flat $(READBACK)/$${flat}_$$model.txt --model $(READBACK)/model_$$model.txt > /dev/null; \
	  $(call READBACK_STEP,model $$model); done; \
	if [ -n "$$failed" ]; then echo "FAIL read-back: failed steps$${failed#,}" >> $(READBACK_REPORT); \
	else echo "PASS read-back: every step ran and passed" >> $(READBACK_REPORT); fi; \
	cat $(READBACK_REPORT); [ -z "$$failed" ]

# The bad views are copies of the built ones: an abstract 8 um narrower
# with M3 left open, another with one pin moved by 0.96 um, and for the
# derivative comparison abstracts with one pin on another edge, two
# neighbouring pins swapped along their edge and one pin on another layer.
# A derivative abstract 2.592 x 2.16 um smaller, with its pins moved 0.96 um
# along their edges and its straps cut to fit, must pass. Stand-alone
# figures with a warning, a slack 67 ps off and three unannotated nets, flat
# figures with a negative setup slack and with the core_clk arrival 15 ps
# late, a path 20 ps off through each mode's model (the path's own model
# error comes on top), and a model without its latest insertion delays. The
# abstract and arrival checks take the built views' own figures as their
# reference, so that only the fault differs.
READBACK_SELFTEST := $(READBACK)/selftest

handoff-readback-selftest: $(HANDOFF_VIEW).lef $(HANDOFF_VIEW).gds $(HANDOFF_TIMING)_func_$(READBACK_CORNER).lib \
                           $(READBACK)/flow_func.txt $(READBACK)/alone_func_$(READBACK_CORNER).txt \
                           $(READBACK)/layout_shift_$(READBACK_CORNER).txt \
                           $(HANDOFF_MODES:%=$(READBACK)/model_%_$(READBACK_CORNER).txt) scripts/compare_lef.py \
                           scripts/handoff_readback.py
	@rm -rf $(READBACK_SELFTEST)
	@mkdir -p $(READBACK_SELFTEST)
	@awk '$$1 == "SIZE" && !sized { $$2 = sprintf("%.3f", $$2 - 8); $$0 = "  " $$0; sized = 1 } 1' \
	  $(HANDOFF_VIEW).lef | sed '/^    LAYER M3 ;/{n;d}' > $(READBACK_SELFTEST)/bad.lef
	@awk '$$1 == "PIN" { pin = $$2 } !moved && pin == "adj_tdata[0]" && $$1 == "RECT" { \
	    $$2 += 0.96; $$4 += 0.96; moved = 1; $$0 = "        " $$0 } 1' $(HANDOFF_VIEW).lef \
	  > $(READBACK_SELFTEST)/moved.lef
	@sed -e 's/^clock noc_clk max .*/clock noc_clk max 100.000/' -e 's/^sdc_warnings 0/sdc_warnings 1/' \
	  -e 's/^unannotated_loaded 0/unannotated_loaded 3/' $(READBACK)/alone_func_$(READBACK_CORNER).txt \
	  > $(READBACK_SELFTEST)/alone_func.txt
	@for mode in $(HANDOFF_MODES); do \
	  awk '!done && $$1 == "port" && $$3 == "input" && $$4 == "max" && $$6 == "check" { $$5 += 20; done = 1 } 1' \
	    $(READBACK)/model_$${mode}_$(READBACK_CORNER).txt > $(READBACK_SELFTEST)/model_$$mode.txt; done
	@awk '$$1 == "reference" && $$2 == "core_clk" { $$4 += 15; $$5 += 15 } 1' $(READBACK)/flow_func.txt \
	  > $(READBACK_SELFTEST)/flow_late.txt
	@sed 's/max_clock_tree_path/combinational/' $(HANDOFF_TIMING)_func_$(READBACK_CORNER).lib > $(READBACK_SELFTEST)/bad.lib
	@: > $(READBACK_SELFTEST)/report.txt
	@if $(HANDOFF_STREAM) scripts/handoff_gds.py -rd gds_file=$(HANDOFF_VIEW).gds \
	    -rd lef_file=$(READBACK_SELFTEST)/bad.lef -rd top_name=$(TOP) -rd outline=235/0 \
	    -rd "routing=19 20 30 40 50 60 70 80 90" > $(READBACK_SELFTEST)/gds.log 2>&1; then \
	  echo "selftest: the stream read-back passed an abstract of another size"; exit 1; fi
	@grep -q "^FAIL readback gds: outline differs from the LEF's SIZE" $(READBACK_SELFTEST)/gds.log
	@if READBACK_LEF=$(READBACK_SELFTEST)/bad.lef READBACK_TECH_LEF=$(firstword $(KIT_LEFS)) \
	    READBACK_MODEL=$(HANDOFF_TIMING)_func_$(READBACK_CORNER).lib \
	    $(HANDOFF_LAYOUT) scripts/handoff_abstract.tcl > $(READBACK_SELFTEST)/lef.log 2>&1; then \
	  echo "selftest: the abstract read-back passed an open M3"; exit 1; fi
	@grep -q "^FAIL readback lef: M3 is not blocked up to its pins" $(READBACK_SELFTEST)/lef.log
	@$(PYTHON) scripts/compare_lef.py summary $(HANDOFF_VIEW).lef --source "the built abstract" \
	  --command "make handoff-readback-selftest" --out $(READBACK_SELFTEST)/abstract.txt
	@$(PYTHON) scripts/compare_lef.py compare --label "lef release" $(READBACK_SELFTEST)/abstract.txt \
	  $(HANDOFF_VIEW).lef > $(READBACK_SELFTEST)/lef_same.log 2>&1 || { cat $(READBACK_SELFTEST)/lef_same.log; \
	  echo "selftest: the abstract comparison failed the abstract against its own summary"; exit 1; }
	@if $(PYTHON) scripts/compare_lef.py compare --label "lef release" $(READBACK_SELFTEST)/abstract.txt \
	    $(READBACK_SELFTEST)/bad.lef > $(READBACK_SELFTEST)/lef_size.log 2>&1; then \
	  echo "selftest: the abstract comparison passed another size"; exit 1; fi
	@size=$$(awk '$$1 == "size" { print $$2 " x " $$3 }' $(READBACK_SELFTEST)/abstract.txt); \
	  narrow=$$(awk 'function um(v) { v = sprintf("%.4f", v); sub(/\.?0+$$/, "", v); return v } \
	    $$1 == "SIZE" { print um($$2) " x " um($$4); exit }' $(READBACK_SELFTEST)/bad.lef); \
	  grep -q "^lef release: size $$size against $$narrow$$" $(READBACK_SELFTEST)/lef_size.log
	@if $(PYTHON) scripts/compare_lef.py compare --label "lef release" $(READBACK_SELFTEST)/abstract.txt \
	    $(READBACK_SELFTEST)/moved.lef > $(READBACK_SELFTEST)/lef_moved.log 2>&1; then \
	  echo "selftest: the abstract comparison passed a moved pin"; exit 1; fi
	@grep -q "^lef release: pin adj_tdata\[0\] M5 .* against M5 " $(READBACK_SELFTEST)/lef_moved.log
	@grep -q "^FAIL lef release: 1 differences" $(READBACK_SELFTEST)/lef_moved.log
	@$(PYTHON) scripts/compare_lef.py compare --derivative --label "lef release" $(READBACK_SELFTEST)/abstract.txt \
	  $(HANDOFF_VIEW).lef > $(READBACK_SELFTEST)/derivative_same.log 2>&1 || { \
	  cat $(READBACK_SELFTEST)/derivative_same.log; \
	  echo "selftest: the derivative comparison failed the abstract against its own summary"; exit 1; }
	@awk 'function um(v) { return sprintf("%.4f", v) } \
	  $$1 == "SIZE" && !sized { W = $$2 + 0; H = $$4 + 0; $$2 = um(W - 2.592); $$4 = um(H - 2.16); \
	    $$0 = "  " $$0; sized = 1 } \
	  $$1 == "USE" { use = $$2 } $$1 == "OBS" { use = "" } \
	  use == "SIGNAL" && $$1 == "RECT" { \
	    if ($$5 == H) { $$2 = um($$2 - 0.96); $$4 = um($$4 - 0.96); $$3 = um($$3 - 2.16); $$5 = um($$5 - 2.16) } \
	    else if ($$4 == W) { $$2 = um($$2 - 2.592); $$4 = um($$4 - 2.592); $$3 = um($$3 - 0.96); $$5 = um($$5 - 0.96) } \
	    else if ($$3 == 0) { $$2 = um($$2 - 0.96); $$4 = um($$4 - 0.96) } \
	    else if ($$2 == 0) { $$3 = um($$3 - 0.96); $$5 = um($$5 - 0.96) } \
	    $$0 = "        " $$0 } \
	  (use == "POWER" || use == "GROUND") && $$1 == "RECT" { \
	    if ($$4 - $$2 >= $$5 - $$3) $$4 = um($$4 - 2.592); else $$5 = um($$5 - 2.16); $$0 = "        " $$0 } 1' \
	  $(HANDOFF_VIEW).lef > $(READBACK_SELFTEST)/derivative.lef
	@$(PYTHON) scripts/compare_lef.py compare --derivative --label "lef release" $(READBACK_SELFTEST)/abstract.txt \
	  $(READBACK_SELFTEST)/derivative.lef > $(READBACK_SELFTEST)/derivative.log 2>&1 || { \
	  cat $(READBACK_SELFTEST)/derivative.log; \
	  echo "selftest: the derivative comparison failed a derivative abstract"; exit 1; }
	@size=$$(awk '$$1 == "size" { print $$2 " x " $$3 }' $(READBACK_SELFTEST)/abstract.txt); \
	  grep -q "^lef release: size [0-9.]* x [0-9.]* um against the reference's $$size um, change -2.592 x -2.16 um$$" \
	    $(READBACK_SELFTEST)/derivative.log || { echo "selftest: the derivative comparison gave no size change"; exit 1; }; \
	  pins=$$(awk '$$1 == "shape" && $$4 == "SIGNAL" { print $$2 }' $(READBACK_SELFTEST)/abstract.txt | sort -u | wc -l); \
	  test "$$(grep -c '^lef release: pin .* offset dx' $(READBACK_SELFTEST)/derivative.log)" -eq $$pins || { \
	    echo "selftest: the derivative comparison did not give the offset of each of $$pins signal pins"; exit 1; }; \
	  ! grep '^lef release: pin .* offset dx' $(READBACK_SELFTEST)/derivative.log | grep -v \
	    -e ' north [^ ]* at .* offset dx -0.96 dy -2.16$$' -e ' east [^ ]* at .* offset dx -2.592 dy -0.96$$' \
	    -e ' south [^ ]* at .* offset dx -0.96 dy 0$$' -e ' west [^ ]* at .* offset dx 0 dy -0.96$$' || { \
	    echo "selftest: the derivative comparison gave the offsets above, not those of the derivative"; exit 1; }
	@awk '$$1 == "SIZE" { W = $$2 + 0; H = $$4 + 0 } $$1 == "PIN" { pin = $$2 } $$1 == "END" && $$2 == pin { pin = "" } \
	  pin == "adj_tdata[0]" && $$1 == "RECT" && !moved { w = $$4 - $$2; h = $$5 - $$3; \
	    if ($$5 == H || $$3 == 0) { $$2 = 0; $$3 = sprintf("%.4f", H / 2) } else { $$2 = sprintf("%.4f", W / 2); $$3 = 0 } \
	    $$4 = sprintf("%.4f", $$2 + w); $$5 = sprintf("%.4f", $$3 + h); moved = 1; $$0 = "        " $$0 } 1' \
	  $(HANDOFF_VIEW).lef > $(READBACK_SELFTEST)/edge.lef
	@awk 'NR == FNR { if ($$1 == "SIZE") { W = $$2 + 0; H = $$4 + 0 } if ($$1 == "PIN") pin = $$2; \
	    if ($$1 == "USE") use = $$2; if ($$1 == "OBS") use = ""; \
	    if (use == "SIGNAL" && $$1 == "RECT" && !(pin in edge)) { \
	      edge[pin] = $$5 == H ? "north" : $$3 == 0 ? "south" : $$4 == W ? "east" : $$2 == 0 ? "west" : "none"; \
	      at[pin] = edge[pin] == "north" || edge[pin] == "south" ? $$2 + 0 : $$3 + 0 } next } \
	  FNR == 1 { a = "adj_tdata[0]"; for (p in edge) if (edge[p] == edge[a] && at[p] > at[a] && (b == "" || at[p] < at[b])) b = p; \
	    for (p in edge) if (b == "" && edge[p] == edge[a] && at[p] < at[a] && (c == "" || at[p] > at[c])) c = p; \
	    if (b == "") b = c; i = edge[a] == "north" || edge[a] == "south" ? 2 : 3 } \
	  $$1 == "PIN" { pin = $$2 } $$1 == "END" && $$2 == pin { pin = "" } \
	  $$1 == "RECT" && (pin == a || pin == b) && !(pin in swapped) { to = pin == a ? at[b] : at[a]; \
	    $$(i + 2) = sprintf("%.4f", $$(i + 2) - $$i + to); $$i = sprintf("%.4f", to); swapped[pin] = 1; \
	    $$0 = "        " $$0 } 1' $(HANDOFF_VIEW).lef $(HANDOFF_VIEW).lef > $(READBACK_SELFTEST)/swapped.lef
	@awk '$$1 == "PIN" { pin = $$2 } pin == "adj_tdata[0]" && $$1 == "LAYER" && !changed { \
	    $$2 = $$2 == "M5" ? "M7" : "M5"; $$0 = "      " $$0; changed = 1 } 1' \
	  $(HANDOFF_VIEW).lef > $(READBACK_SELFTEST)/layer.lef
	@for case in edge swapped layer; do \
	  if $(PYTHON) scripts/compare_lef.py compare --derivative --label "lef release" $(READBACK_SELFTEST)/abstract.txt \
	      $(READBACK_SELFTEST)/$$case.lef > $(READBACK_SELFTEST)/derivative_$$case.log 2>&1; then \
	    echo "selftest: the derivative comparison passed the $$case case"; exit 1; fi; \
	  grep -q "^FAIL lef release: 1 differences" $(READBACK_SELFTEST)/derivative_$$case.log || { \
	    cat $(READBACK_SELFTEST)/derivative_$$case.log; \
	    echo "selftest: the derivative comparison did not find one difference in the $$case case"; exit 1; }; done
	@grep -q "^lef release: pin adj_tdata\[0\] on the [a-z]* edge against the [a-z]* edge$$" \
	  $(READBACK_SELFTEST)/derivative_edge.log
	@grep -q "^lef release: pin .* out of order on the [a-z]* edge: between .* in .*, between .* in " \
	  $(READBACK_SELFTEST)/derivative_swapped.log
	@grep -q "^lef release: pin adj_tdata\[0\] shape M[0-9]* [0-9.]* x [0-9.]* against M[0-9]* [0-9.]* x [0-9.]* (1 of " \
	  $(READBACK_SELFTEST)/derivative_layer.log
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
	@arrivals=$$(awk '$$1 == "reference" { printf " --reference %s=%.3f", $$2, ($$4 + $$5) / 2 }' \
	    $(READBACK)/flow_func.txt); \
	  $(PYTHON) scripts/handoff_readback.py --out $(READBACK_SELFTEST)/report.txt --label "arrival same" arrival \
	    --flat $(READBACK)/flow_func.txt --corner $(READBACK_CORNER) --limit $(READBACK_ARRIVAL_LIMIT) \
	    --source "the built views" $$arrivals > /dev/null || { \
	    echo "selftest: the arrival comparison failed the built views against their own arrivals"; exit 1; }; \
	  if $(PYTHON) scripts/handoff_readback.py --out $(READBACK_SELFTEST)/report.txt --label arrival arrival \
	    --flat $(READBACK_SELFTEST)/flow_late.txt --corner $(READBACK_CORNER) --limit $(READBACK_ARRIVAL_LIMIT) \
	    --source "the built views" $$arrivals > /dev/null; then \
	    echo "selftest: the arrival comparison passed a clock 15 ps late"; exit 1; fi
	@grep -q "^arrival: core_clk .*difference +15.0 ps: OVER $(READBACK_ARRIVAL_LIMIT) ps" $(READBACK_SELFTEST)/report.txt
	@grep -q "^arrival: noc_clk .*difference [-+]0.0 ps: within $(READBACK_ARRIVAL_LIMIT) ps" $(READBACK_SELFTEST)/report.txt
	@for mode in $(HANDOFF_MODES); do \
	  flat=alone; [ $$mode = func ] || flat=layout; \
	  if $(PYTHON) scripts/handoff_readback.py --out $(READBACK_SELFTEST)/report.txt --label "model $$mode" \
	      --port-limit 10 model --flat $(READBACK)/$${flat}_$${mode}_$(READBACK_CORNER).txt \
	      --model $(READBACK_SELFTEST)/model_$$mode.txt > /dev/null; then \
	    echo "selftest: the $$mode model comparison passed a path 20 ps off"; exit 1; fi; \
	  grep -q "^model $$mode: .*largest difference \(1[5-9]\|2[0-5]\)\.[0-9]* ps .*OVER 10" $(READBACK_SELFTEST)/report.txt || \
	    { echo "selftest: the $$mode model comparison did not name the path 20 ps off"; exit 1; }; done
	@if $(PYTHON) scripts/handoff_readback.py --out $(READBACK_SELFTEST)/report.txt --label liberty liberty \
	    --lib $(READBACK_SELFTEST)/bad.lib > /dev/null; then \
	  echo "selftest: the model summary passed missing insertion delays"; exit 1; fi
	@test "$$(grep -c '^MISS liberty: no insertion delay of' $(READBACK_SELFTEST)/report.txt)" -eq 2
	@echo "selftest: the read-back failed on the bad abstracts, figures and models, as it must"
