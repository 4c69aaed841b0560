# ---------------------------------------------------------------------------
# power.mk  Power breakdown of a signed-off layout
# ---------------------------------------------------------------------------
# The breakdown splits the sign-off run's power table by cell class, region
# and register-file port. The register clock pins come from a timer run on
# the workload activity of the idle power check, with the data side held.
# Every input can be set on the command line, for example to read an earlier
# release's sign-off run and layout.
BREAKDOWN_SIGNOFF ?= $(SIGNOFF_OUT)
BREAKDOWN_DEF     ?= $(BUILD)/6_final.def
BREAKDOWN_NETLIST ?= $(BUILD)/6_final.v
BREAKDOWN_SPEF    ?= $(BUILD)/6_final.spef
BREAKDOWN_POWER   ?= $(CHECKS)/power
BREAKDOWN_DIR     ?= $(CHECKS)/breakdown
BREAKDOWN_CASE    := tests/cases/breakdown
BREAKDOWN_TEST    := $(FLOW_BUILD)/breakdown_selftest

.PHONY: power-breakdown power-breakdown-selftest

power-breakdown: scripts/power_breakdown.py scripts/register_clock_power.tcl
	@for input in $(BREAKDOWN_SIGNOFF)/report.json $(BREAKDOWN_DEF) $(BREAKDOWN_NETLIST) $(BREAKDOWN_SPEF) \
	    $(BREAKDOWN_POWER)/workload.pins.saif; do \
	  test -f $$input || { echo "FAIL power breakdown: $$input is missing"; exit 1; }; done
	@mkdir -p $(BREAKDOWN_DIR)
	@$(POWER_ENV) POWER_NETLIST=$(BREAKDOWN_NETLIST) POWER_SPEF=$(BREAKDOWN_SPEF) \
	  POWER_WORKLOAD=$(BREAKDOWN_POWER)/workload.pins.saif POWER_CLOCK_PINS=$(BREAKDOWN_DIR)/clock_pins.tsv \
	  $(STA) scripts/register_clock_power.tcl > $(BREAKDOWN_DIR)/clock_pins.log 2>&1 || \
	  { tail -3 $(BREAKDOWN_DIR)/clock_pins.log; \
	    echo "FAIL power breakdown: the clock-pin run failed, see $(BREAKDOWN_DIR)/clock_pins.log"; exit 1; }
	@grep "^clock pins:" $(BREAKDOWN_DIR)/clock_pins.log
	@$(PYTHON) scripts/power_breakdown.py --signoff $(BREAKDOWN_SIGNOFF) --def $(BREAKDOWN_DEF) \
	  --netlist $(BREAKDOWN_NETLIST) --clock-pins $(BREAKDOWN_DIR)/clock_pins.tsv \
	  --out-csv $(BREAKDOWN_DIR)/breakdown.csv --out-text $(BREAKDOWN_DIR)/breakdown.txt

# The good case passes. The bad ones hold an instance that the DEF lacks, a
# row with a word for a number, a total 1.4% under the sign-off figure and no
# activity file. The timer run must refuse a missing activity file.
BREAKDOWN_SMALL = $(PYTHON) scripts/power_breakdown.py --def $(BREAKDOWN_CASE)/small.def \
                  --netlist $(BREAKDOWN_CASE)/small.v --settings $(BREAKDOWN_CASE)/settings.tcl \
                  --clock-pins $(BREAKDOWN_CASE)/clock_pins.tsv

power-breakdown-selftest: scripts/power_breakdown.py scripts/register_clock_power.tcl tests/cases/power_bad_spef.py
	@rm -rf $(BREAKDOWN_TEST)
	@for case in good missing unparsed sum absent; do \
	  mkdir -p $(BREAKDOWN_TEST)/$$case && cp -r $(BREAKDOWN_CASE)/signoff $(BREAKDOWN_TEST)/$$case/ || exit 1; done
	@cp $(BREAKDOWN_CASE)/instances_missing.tsv $(BREAKDOWN_TEST)/missing/signoff/power/instances.tsv
	@cp $(BREAKDOWN_CASE)/instances_unparsed.tsv $(BREAKDOWN_TEST)/unparsed/signoff/power/instances.tsv
	@cp $(BREAKDOWN_CASE)/report_sum.json $(BREAKDOWN_TEST)/sum/signoff/report.json
	@rm $(BREAKDOWN_TEST)/absent/signoff/activity/activity.tcl
	@for case in good missing unparsed sum absent; do \
	  if $(BREAKDOWN_SMALL) --signoff $(BREAKDOWN_TEST)/$$case/signoff --out-csv $(BREAKDOWN_TEST)/$$case.csv \
	      --out-text $(BREAKDOWN_TEST)/$$case.txt > $(BREAKDOWN_TEST)/$$case.log; then \
	    [ $$case = good ] || { cat $(BREAKDOWN_TEST)/$$case.log; \
	      echo "selftest: the breakdown passed case $$case"; exit 1; }; \
	  else \
	    [ $$case != good ] || { cat $(BREAKDOWN_TEST)/$$case.log; \
	      echo "selftest: the breakdown failed the good case"; exit 1; }; \
	  fi; done
	@grep -q "^clock buffers  *2 " $(BREAKDOWN_TEST)/good.log
	@grep -q "found by connectivity but not named: clock_copy" $(BREAKDOWN_TEST)/good.log
	@grep -q "^total  *1\.102  *0\.203  *3\.512  *0\.401  *0\.401  *0\.101  *5\.720$$" $(BREAKDOWN_TEST)/good.log
	@grep -q "^u_ram  *64x64  *0\.800  *0\.400  *0\.910  *2\.110  *1\.000 " $(BREAKDOWN_TEST)/good.log
	@grep -q "^FAIL power breakdown: instance ghost_0 of the power table is not in the DEF" $(BREAKDOWN_TEST)/missing.log
	@grep -q "^FAIL power breakdown: unparsed line 10 of .*instances.tsv: hold1" $(BREAKDOWN_TEST)/unparsed.log
	@grep -q "^FAIL power breakdown: the classes add up to 5.720 mW, -1.379% off power_mw 5.800 mW" \
	  $(BREAKDOWN_TEST)/sum.log
	@grep -q "^FAIL power breakdown: .*activity.tcl is missing" $(BREAKDOWN_TEST)/absent.log
	@$(PYTHON) tests/cases/power_bad_spef.py tests/cases/power_bad.v > $(BREAKDOWN_TEST)/power_bad.spef
	@if $(POWER_ENV) POWER_NETLIST=tests/cases/power_bad.v POWER_SPEF=$(BREAKDOWN_TEST)/power_bad.spef \
	    POWER_WORKLOAD=$(BREAKDOWN_TEST)/missing.saif POWER_CLOCK_PINS=$(BREAKDOWN_TEST)/clock_pins.tsv \
	    $(STA) scripts/register_clock_power.tcl > $(BREAKDOWN_TEST)/clock_pins.log 2>&1; then \
	  echo "selftest: the clock-pin run passed a missing activity file"; exit 1; fi
	@grep -q "clock pins: no workload activity" $(BREAKDOWN_TEST)/clock_pins.log
	@echo "selftest: the breakdown failed on the missing instance, the unparsed row, the short total and the" \
	  "missing activity, and the clock-pin run on missing activity, as they must"

# ---------------------------------------------------------------------------
# Workload energy against another release, on this bench
# ---------------------------------------------------------------------------
# The other release's tree, a checkout with its layout built, runs its own
# power check on its layout with this repository's bench files, so that both
# layouts run the same workload tile. The check of this layout is the one
# that make signoff ran (check-idle-power). The defaults name release 1.3's
# patched layout (the ECO 1 configuration of each grade).
ENERGY_REF_TREE   ?=
ENERGY_REF_BUILD  ?= build/$(TOP)_eco1
ENERGY_REF_DESIGN ?= eco/design_eco1$(GRADE_TAG).json
ENERGY_REF_CONFIG ?= $(TOP)_eco1$(GRADE_TAG)
ENERGY_REF_CELLS  ?= build/$(TOP)/cell_list
ENERGY_CUT_PCT    ?= 10
ENERGY_DIR        := $(abspath $(CHECKS))/energy_ref
ENERGY_CASE       := tests/cases/energy

.PHONY: energy-compare energy-compare-selftest

energy-compare: scripts/energy_compare.py
	@test -n "$(ENERGY_REF_TREE)" || { echo "FAIL energy: no reference tree given as ENERGY_REF_TREE"; exit 1; }
	@test -f $(POWER_DIR)/power.log || { echo "FAIL energy: no power check of this layout in $(POWER_DIR)"; exit 1; }
	@rm -rf $(ENERGY_DIR) && mkdir -p $(ENERGY_DIR)
	@$(PYTHON) -c 'import json, os, sys; design = json.load(open(sys.argv[1])); \
	  design["bench"]["files"] = [os.path.abspath(name) for name in json.load(open(sys.argv[2]))["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=1)' \
	  $(ENERGY_REF_TREE)/$(ENERGY_REF_DESIGN) $(DESIGN_JSON) $(ENERGY_DIR)/design.json
	@echo "energy: reference $(ENERGY_REF_TREE) at $$(git -C $(ENERGY_REF_TREE) rev-parse --short HEAD 2>/dev/null), layout" \
	  "$(ENERGY_REF_BUILD), DEF $$(sha256sum $(ENERGY_REF_TREE)/$(ENERGY_REF_BUILD)/6_final.def | cut -c1-16)"
	@$(MAKE) --no-print-directory -C $(ENERGY_REF_TREE) check-idle-power GRADE=$(GRADE) BUILD=$(ENERGY_REF_BUILD) \
	  CHECKS=$(ENERGY_DIR) FLOW_BUILD=$(ENERGY_DIR) DESIGN_JSON=$(ENERGY_DIR)/design.json CONFIG=$(ENERGY_REF_CONFIG) \
	  CELL_LIST=$(ENERGY_REF_CELLS) > $(ENERGY_DIR)/run.log 2>&1 || \
	  { tail -5 $(ENERGY_DIR)/run.log; echo "FAIL energy: the reference's power check failed, see $(ENERGY_DIR)/run.log"; \
	    exit 1; }
	@$(PYTHON) scripts/energy_compare.py --this $(POWER_DIR) --ref $(ENERGY_DIR)/power --cut-pct $(ENERGY_CUT_PCT) \
	  --label $(CORE_PERIOD_NS)

# A reference 12.9% above passes; one 6.9% above and one that drew another
# workload tile must fail. With a bound of a 1% rise, 6.9% below passes and
# 7.4% above must fail.
energy-compare-selftest: scripts/energy_compare.py
	@mkdir -p $(FLOW_BUILD)
	@$(PYTHON) scripts/energy_compare.py --this $(ENERGY_CASE)/this --ref $(ENERGY_CASE)/ref_far --cut-pct 10 \
	  > $(FLOW_BUILD)/energy_far.log || { cat $(FLOW_BUILD)/energy_far.log; echo "selftest: a cut of 12.9% failed"; exit 1; }
	@for case in near other; do \
	  if $(PYTHON) scripts/energy_compare.py --this $(ENERGY_CASE)/this --ref $(ENERGY_CASE)/ref_$$case --cut-pct 10 \
	      > $(FLOW_BUILD)/energy_$$case.log; then \
	    cat $(FLOW_BUILD)/energy_$$case.log; echo "selftest: the energy comparison passed the $$case case"; exit 1; fi; done
	@grep -q "^FAIL energy: -6.9% against the reference, needs at most -10%" $(FLOW_BUILD)/energy_near.log
	@grep -q "^FAIL energy: the two workload runs drew different stimulus" $(FLOW_BUILD)/energy_other.log
	@$(PYTHON) scripts/energy_compare.py --this $(ENERGY_CASE)/this --ref $(ENERGY_CASE)/ref_near --cut-pct -1 \
	  > $(FLOW_BUILD)/energy_rise_ok.log || { cat $(FLOW_BUILD)/energy_rise_ok.log; \
	  echo "selftest: a cut of 6.9% failed a bound of a 1% rise"; exit 1; }
	@if $(PYTHON) scripts/energy_compare.py --this $(ENERGY_CASE)/ref_near --ref $(ENERGY_CASE)/this --cut-pct -1 \
	    > $(FLOW_BUILD)/energy_rise.log; then \
	  cat $(FLOW_BUILD)/energy_rise.log; echo "selftest: the energy comparison passed a rise over 1%"; exit 1; fi
	@grep -q "^FAIL energy: +[0-9.]*% against the reference, needs at most +1%" $(FLOW_BUILD)/energy_rise.log
	@echo "selftest: the energy comparison failed a cut of 6.9%, a rise of 7.4% and a reference with another tile," \
	  "as it must"
