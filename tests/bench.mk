# ---------------------------------------------------------------------------
# bench.mk  Bench throughput and mutants of changed lines
# ---------------------------------------------------------------------------
BENCH_DIR     := $(BUILD)/bench
BENCH_JSON    := design.json
BENCH_DESIGNS := design.json design_1200.json
BENCH_SECONDS := 60

BENCH_RTL     := $(shell $(PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(BENCH_JSON))
BENCH_TB      := $(shell $(PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["files"])' \
                   $(BENCH_JSON))
BENCH_TOP     := $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(BENCH_JSON))
BENCH_MACROS  := $(shell $(PYTHON) -c 'import json, sys; print(*[file for macro in json.load(open(sys.argv[1]))["macros"] \
                   for file in macro["model"]])' $(BENCH_JSON))
BENCH_PERIODS := $(foreach design,$(BENCH_DESIGNS),$(shell $(PYTHON) -c \
                   'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(design)))
ifneq ($(words $(BENCH_PERIODS)),$(words $(BENCH_DESIGNS)))
$(error no core_clk period in one of $(BENCH_DESIGNS))
endif

# Goal of the sustained workload, from the specification's limits
BENCH_NNZ_GOAL ?= $(shell $(PYTHON) -c 'import sys, tomllib; goals = tomllib.load(open(sys.argv[1], "rb"))["goal"]; \
                    print(*[goal["min"] for goal in goals if goal["figure"] == "bench_engine_nnz_per_cycle"])' \
                    signoff/$(TOP).limits.toml)

.PHONY: throughput throughput-selftest changed-mutants changed-mutants-selftest

# ---------------------------------------------------------------------------
# Bench build
# ---------------------------------------------------------------------------
# Two-state, as sign-off builds the bench, with the clock gate cells as a
# latch and an AND
define BENCH_CLOCK_GATES
`timescale 1ns/1ps
module ICGx2_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic open_q;
  always_latch if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
module ICGx5_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic open_q;
  always_latch if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
endef
export BENCH_CLOCK_GATES

# $(1) folder, $(2) RTL files
BENCH_BUILD = mkdir -p $(1) && $(SIM_VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --build-jobs $(THREADS) -O1 --Mdir $(1)/obj --top-module $(BENCH_TOP) -o bench \
  $(BENCH_DIR)/clock_gates.sv $(BENCH_MACROS) $(2) $(BENCH_TB) > $(1)/build.log 2>&1 || \
  { tail -20 $(1)/build.log; echo "FAIL bench: no bench build in $(1)"; exit 1; }

# $(1) bench folder, $(2) log, $(3) plusargs. A run passes with one BENCH PASS
# and no BENCH FAIL, and a hang fails it.
BENCH_RUN = timeout $(BENCH_SECONDS) $(1)/obj/bench +verilator+seed+1 $(3) > $(2) 2>&1; \
  ! grep -q '^BENCH FAIL' $(2) && [ "$$(grep -c '^BENCH PASS' $(2))" -eq 1 ]

# The grades share the sources, so the bench is built once, from the first
# design file.
$(BENCH_DIR)/sources.txt: $(BENCH_DESIGNS)
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json, sys; \
	  keys = ("files", "bench", "macros"); designs = [json.load(open(name)) for name in sys.argv[1:]]; \
	  sys.exit(any([design[key] for key in keys] != [designs[0][key] for key in keys] for design in designs))' \
	  $(BENCH_DESIGNS) || { echo "FAIL bench: $(BENCH_DESIGNS) list other sources"; exit 1; }
	@echo $(BENCH_RTL) $(BENCH_TB) $(BENCH_MACROS) > $@

$(BENCH_DIR)/clock_gates.sv: tests/bench.mk
	@mkdir -p $(@D)
	@printf '%s\n' "$$BENCH_CLOCK_GATES" > $@

$(BENCH_DIR)/obj/bench: $(BENCH_DIR)/sources.txt $(BENCH_DIR)/clock_gates.sv $(BENCH_RTL) $(BENCH_TB) $(BENCH_MACROS)
	@$(call BENCH_BUILD,$(BENCH_DIR),$(BENCH_RTL))
	@echo "bench: built in $(BENCH_DIR) from $(BENCH_JSON)"

# ---------------------------------------------------------------------------
# Throughput
# ---------------------------------------------------------------------------
# The workload run at each grade's core period, with adj_tlast at every row
# end (the bench's default) and once per pass, at row N-1 only. Only the
# first must meet the goal.
BENCH_THROUGHPUT := $(BENCH_DIR)/throughput.txt

throughput: $(BENCH_DIR)/obj/bench
	@goal="$(BENCH_NNZ_GOAL)"; [ -n "$$goal" ] || { echo "FAIL throughput: no goal in signoff/$(TOP).limits.toml"; exit 1; }; \
	status=0; printf '%-10s %-10s %s\n' period_ns adj_tlast engine_nnz_per_cycle > $(BENCH_THROUGHPUT); \
	for period in $(BENCH_PERIODS); do \
	  for mode in row pass; do \
	    log=$(BENCH_DIR)/workload_$${mode}_$$period.log; \
	    if ! { $(call BENCH_RUN,$(BENCH_DIR),$$log,+test=workload +seed=1 +adj_tlast=$$mode +period_ns=$$period); }; then \
	      echo "FAIL throughput: workload at $$period ns with +adj_tlast=$$mode did not pass, see $$log"; \
	      status=1; continue; fi; \
	    figure=$$(sed -n 's/^FIGURE engine_nnz_per_cycle //p' $$log); \
	    if [ -z "$$figure" ]; then \
	      echo "FAIL throughput: no engine_nnz_per_cycle figure in $$log"; status=1; continue; fi; \
	    printf '%-10s %-10s %s\n' $$period $$mode $$figure >> $(BENCH_THROUGHPUT); \
	    if [ $$mode = row ] && ! awk -v figure=$$figure -v goal=$$goal 'BEGIN { exit !(figure >= goal) }'; then \
	      echo "FAIL throughput: $$figure nonzeros per core cycle at $$period ns with adj_tlast at every row end, goal $$goal"; \
	      status=1; fi; \
	  done; \
	done; \
	cat $(BENCH_THROUGHPUT); \
	[ $$status -eq 0 ] && echo "throughput: at least $$goal nonzeros per core cycle with adj_tlast at every row end," \
	  "at $(BENCH_PERIODS) ns"; \
	exit $$status

# A goal of 3.3 lies between the two placements' figures, so only the row
# ends must fail, at both periods. The goal must also be found.
THROUGHPUT_SELFTEST := $(BENCH_DIR)/throughput_selftest

throughput-selftest: $(BENCH_DIR)/obj/bench
	@mkdir -p $(THROUGHPUT_SELFTEST)
	@if $(MAKE) --no-print-directory throughput BENCH_NNZ_GOAL=3.3 BENCH_THROUGHPUT=$(THROUGHPUT_SELFTEST)/goal.txt \
	    > $(THROUGHPUT_SELFTEST)/goal.log 2>&1; then \
	  cat $(THROUGHPUT_SELFTEST)/goal.log; echo "selftest: the throughput passed under a goal of 3.3"; exit 1; fi
	@for period in $(BENCH_PERIODS); do \
	  grep -q "^FAIL throughput: .* at $$period ns with adj_tlast at every row end, goal 3.3$$" \
	    $(THROUGHPUT_SELFTEST)/goal.log || { cat $(THROUGHPUT_SELFTEST)/goal.log; \
	    echo "selftest: the row ends at $$period ns did not fail"; exit 1; }; done
	@test "$$(grep -c '^FAIL throughput: ' $(THROUGHPUT_SELFTEST)/goal.log)" -eq $(words $(BENCH_PERIODS)) || \
	  { echo "selftest: the throughput failed more than the row ends"; exit 1; }
	@if $(MAKE) --no-print-directory throughput BENCH_NNZ_GOAL= BENCH_THROUGHPUT=$(THROUGHPUT_SELFTEST)/no_goal.txt \
	    > $(THROUGHPUT_SELFTEST)/no_goal.log 2>&1; then \
	  echo "selftest: the throughput passed without a goal"; exit 1; fi
	@grep -q "^FAIL throughput: no goal" $(THROUGHPUT_SELFTEST)/no_goal.log
	@echo "selftest: the throughput failed the row ends under a goal of 3.3 and a missing goal, as it must"

# ---------------------------------------------------------------------------
# Mutants of changed lines
# ---------------------------------------------------------------------------
# Each mutant of the table is a copy of an RTL file with its substitutions,
# and the control is the unchanged RTL, which every run must pass. A mutant
# is killed when any of MUTANT_RUNS fails, at the first design file's period.
MUTANT_TABLE ?= tests/cases/changed_mutants.txt
MUTANT_DIR   := $(BENCH_DIR)/mutants
MUTANT_RUNS  ?= model small errors reset_core
MUTANT_TOOL   = $(PYTHON) scripts/changed_mutants.py
MUTANT_NAMES := $(shell $(PYTHON) scripts/changed_mutants.py names $(MUTANT_TABLE) | grep -v '^FAIL')

$(MUTANT_DIR)/checked: $(MUTANT_TABLE) $(BENCH_JSON) $(BENCH_RTL) scripts/changed_mutants.py
	@mkdir -p $(@D)
	@$(MUTANT_TOOL) check --table $(MUTANT_TABLE) --design $(BENCH_JSON) > $@.log; \
	  status=$$?; cat $@.log; [ $$status -eq 0 ] && touch $@

# Written at every call, but changed only when their text changes
.PRECIOUS: $(MUTANT_DIR)/%/rtl_files.f

$(MUTANT_DIR)/%/rtl_files.f: $(MUTANT_DIR)/checked FORCE
	@$(MUTANT_TOOL) apply --table $(MUTANT_TABLE) --design $(BENCH_JSON) --name $* --out $(@D)

# Results are remade when the runs or their period change
$(MUTANT_DIR)/runs.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(MUTANT_RUNS) at $(firstword $(BENCH_PERIODS)) ns" | cmp -s - $@ || \
	  echo "$(MUTANT_RUNS) at $(firstword $(BENCH_PERIODS)) ns" > $@

$(MUTANT_DIR)/%/result: $(MUTANT_DIR)/%/rtl_files.f $(MUTANT_DIR)/runs.txt $(BENCH_DIR)/sources.txt \
                        $(BENCH_DIR)/clock_gates.sv $(BENCH_RTL) $(BENCH_TB) $(BENCH_MACROS)
	@rm -f $@
	@$(call BENCH_BUILD,$(@D),$$(cat $(@D)/rtl_files.f))
	@failed=; \
	for run in $(MUTANT_RUNS); do \
	  { $(call BENCH_RUN,$(@D),$(@D)/$$run.log,+test=$$run +seed=1 +period_ns=$(firstword $(BENCH_PERIODS))); } || \
	    failed="$$failed $$run"; \
	done; \
	printf '%-22s %s\n' $* "$${failed:- none}" > $@

changed-mutants: $(MUTANT_DIR)/checked $(MUTANT_DIR)/control/result $(MUTANT_NAMES:%=$(MUTANT_DIR)/%/result)
	@{ printf '%-22s %s\n' mutant "failed runs"; cat $(filter %/result,$^); } > $(MUTANT_DIR)/report.txt
	@cat $(MUTANT_DIR)/report.txt
	@if ! grep -q '^control  *none$$' $(MUTANT_DIR)/control/result; then \
	  echo "FAIL mutants: the unmutated RTL fails a run, see $(MUTANT_DIR)/control"; exit 1; fi
	@survivors=$$(cat $(MUTANT_NAMES:%=$(MUTANT_DIR)/%/result) | awk '$$2 == "none" { print $$1 }'); \
	killed=$$(( $(words $(MUTANT_NAMES)) - $$(echo $$survivors | wc -w) )); \
	echo "mutants: $$killed of $(words $(MUTANT_NAMES)) killed by the runs $(MUTANT_RUNS) at $(firstword $(BENCH_PERIODS)) ns"; \
	if [ -n "$$survivors" ]; then echo "FAIL mutants: survived:" $$survivors; exit 1; fi

# Copies of the table with a text that the file lacks, a text that it holds
# twice, a file outside the design and an unquoted row. Each must stop the
# target before any build, naming the row.
MUTANT_SELFTEST := $(MUTANT_DIR)/selftest

changed-mutants-selftest: scripts/changed_mutants.py $(MUTANT_TABLE)
	@mkdir -p $(MUTANT_SELFTEST)
	@cp $(MUTANT_TABLE) $(MUTANT_SELFTEST)/base.txt
	@{ cat $(MUTANT_SELFTEST)/base.txt; \
	   echo 'bad_missing  rtl/front_end_adjacency.sv  "(row_empty ? head_last != row_is_last :"  "(row_empty ? 0 :"'; } \
	  > $(MUTANT_SELFTEST)/missing.txt
	@{ cat $(MUTANT_SELFTEST)/base.txt; \
	   echo 'bad_twice  rtl/front_end_adjacency.sv  "row_is_last && !head_last :"  "0 :"'; } > $(MUTANT_SELFTEST)/twice.txt
	@{ cat $(MUTANT_SELFTEST)/base.txt; \
	   echo 'bad_file  tb/lintel_agg_tb.sv  "module"  "module "'; } > $(MUTANT_SELFTEST)/file.txt
	@{ cat $(MUTANT_SELFTEST)/base.txt; echo 'bad_row  rtl/front_end_adjacency.sv  row_empty'; } \
	  > $(MUTANT_SELFTEST)/unparsed.txt
	@for case in missing twice file unparsed; do \
	  rm -rf $(MUTANT_SELFTEST)/$$case; \
	  if $(MAKE) --no-print-directory changed-mutants MUTANT_TABLE=$(MUTANT_SELFTEST)/$$case.txt \
	      MUTANT_DIR=$(MUTANT_SELFTEST)/$$case > $(MUTANT_SELFTEST)/$$case.log 2>&1; then \
	    echo "selftest: the mutants passed the $$case table"; exit 1; fi; \
	  if ls $(MUTANT_SELFTEST)/$$case/*/build.log > /dev/null 2>&1; then \
	    echo "selftest: the $$case table started a build"; exit 1; fi; done
	@grep -q "^FAIL mutants: .*missing.txt line [0-9]*: bad_missing: text '(row_empty ? head_last != row_is_last :'" \
	  $(MUTANT_SELFTEST)/missing.log
	@grep -q "^FAIL mutants: .*missing.txt line [0-9]*: .* not found in rtl/front_end_adjacency.sv, needs exactly one$$" \
	  $(MUTANT_SELFTEST)/missing.log
	@grep -q "^FAIL mutants: .*twice.txt line [0-9]*: bad_twice: .* found 2 times in rtl/front_end_adjacency.sv" \
	  $(MUTANT_SELFTEST)/twice.log
	@grep -q "^FAIL mutants: .*file.txt line [0-9]*: bad_file: tb/lintel_agg_tb.sv is not a file of the design$$" \
	  $(MUTANT_SELFTEST)/file.log
	@grep -q "^FAIL mutants: .*unparsed.txt line [0-9]*: unparsed line 'bad_row " $(MUTANT_SELFTEST)/unparsed.log
	@echo "selftest: the mutants stopped on a text not found, a text found twice, a file outside the design and" \
	  "an unparsed row, before any build, as they must"
