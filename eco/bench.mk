# ---------------------------------------------------------------------------
# bench.mk  ECO 1 throughput and mutants of the changed lines
# ---------------------------------------------------------------------------
ECO_BENCH       := $(ECO_BUILD)/bench
ECO_MUTANTS     := $(ECO_BUILD)/mutants
ECO_THROUGHPUT  := $(ECO_BUILD)/throughput.txt
ECO_JSON        := eco/design_$(ECO_NAME).json
ECO_JSON_1200   := eco/design_$(ECO_NAME)_1200.json
ECO_ADJACENCY   := $(ECO_SRC)/rtl/front_end_adjacency.sv
ECO_RUN_SECONDS := 60

ECO_MUTANT_RUNS ?= model small errors reset_core

# Goal of the sustained workload, from the specification's limits
ECO_NNZ_GOAL     = $(shell $(PYTHON) -c 'import sys, tomllib; goals = tomllib.load(open(sys.argv[1], "rb"))["goal"]; \
                     print(*[goal["min"] for goal in goals if goal["figure"] == "bench_engine_nnz_per_cycle"])' \
                     signoff/$(TOP).limits.toml)

ECO_RTL_FILES    = $(shell $(PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(ECO_JSON))
ECO_TB_FILES     = $(shell $(PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["files"])' $(ECO_JSON))
ECO_TB_TOP       = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(ECO_JSON))
ECO_MACROS       = $(shell $(PYTHON) -c 'import json, sys; print(*[file for macro in json.load(open(sys.argv[1]))["macros"] \
                     for file in macro["model"]])' $(ECO_JSON))
ECO_PERIODS      = $(foreach design,$(ECO_JSON) $(ECO_JSON_1200),$(shell $(PYTHON) -c \
                     'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(design)))

.PHONY: eco1-throughput eco1-mutants

# ---------------------------------------------------------------------------
# Bench build
# ---------------------------------------------------------------------------
# Two-state, as sign-off builds the bench, with the clock gate cells as a
# latch and an AND
define ECO_CLOCK_GATES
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
export ECO_CLOCK_GATES

# $(1) folder, $(2) RTL files
ECO_BENCH_BUILD = mkdir -p $(1) && $(SIM_VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --build-jobs $(THREADS) -O1 --Mdir $(1)/obj --top-module $(ECO_TB_TOP) -o bench \
  $(ECO_BUILD)/clock_gates.sv $(ECO_MACROS) $(2) $(ECO_TB_FILES) > $(1)/build.log 2>&1 || \
  { tail -20 $(1)/build.log; echo "FAIL eco1: no bench build in $(1)"; exit 1; }

# $(1) bench folder, $(2) log, $(3) plusargs. A run passes with one BENCH PASS
# and no BENCH FAIL, and a hang fails it.
ECO_BENCH_RUN = timeout $(ECO_RUN_SECONDS) $(1)/obj/bench +verilator+seed+1 $(3) > $(2) 2>&1; \
  ! grep -q '^BENCH FAIL' $(2) && [ "$$(grep -c '^BENCH PASS' $(2))" -eq 1 ]

$(ECO_BUILD)/clock_gates.sv: eco/bench.mk
	@mkdir -p $(@D)
	@printf '%s\n' "$$ECO_CLOCK_GATES" > $@

$(ECO_BENCH)/obj/bench: $(ECO_SRC)/applied $(ECO_JSON) $(ECO_BUILD)/clock_gates.sv $(wildcard models/*.sv)
	@$(call ECO_BENCH_BUILD,$(ECO_BENCH),$(ECO_RTL_FILES))
	@echo "eco1: bench of the patched sources built in $(ECO_BENCH)"

# ---------------------------------------------------------------------------
# Throughput
# ---------------------------------------------------------------------------
# The workload run at each grade's core period, with adj_tlast at every row
# end (the bench's default) and at row N-1 only. Only the first must meet
# the goal.
eco1-throughput: $(ECO_BENCH)/obj/bench
	@goal="$(ECO_NNZ_GOAL)"; [ -n "$$goal" ] || { echo "FAIL eco1 throughput: no goal in signoff/$(TOP).limits.toml"; exit 1; }; \
	status=0; printf '%-10s %-10s %s\n' period_ns adj_tlast engine_nnz_per_cycle > $(ECO_THROUGHPUT); \
	for period in $(ECO_PERIODS); do \
	  for mode in row pass; do \
	    log=$(ECO_BENCH)/workload_$${mode}_$$period.log; \
	    if ! { $(call ECO_BENCH_RUN,$(ECO_BENCH),$$log,+test=workload +seed=1 +adj_tlast=$$mode +period_ns=$$period); }; then \
	      echo "FAIL eco1 throughput: workload at $$period ns with +adj_tlast=$$mode did not pass, see $$log"; \
	      status=1; continue; fi; \
	    figure=$$(sed -n 's/^FIGURE engine_nnz_per_cycle //p' $$log); \
	    if [ -z "$$figure" ]; then \
	      echo "FAIL eco1 throughput: no engine_nnz_per_cycle figure in $$log"; status=1; continue; fi; \
	    printf '%-10s %-10s %s\n' $$period $$mode $$figure >> $(ECO_THROUGHPUT); \
	    if [ $$mode = row ] && ! awk -v figure=$$figure -v goal=$$goal 'BEGIN { exit !(figure >= goal) }'; then \
	      echo "FAIL eco1 throughput: $$figure nonzeros per core cycle at $$period ns with adj_tlast at every row end, goal $$goal"; \
	      status=1; fi; \
	  done; \
	done; \
	cat $(ECO_THROUGHPUT); \
	[ $$status -eq 0 ] && echo "eco1 throughput: at least $$goal nonzeros per core cycle with adj_tlast at every row end, at every period"; \
	exit $$status

# ---------------------------------------------------------------------------
# Mutants of the changed lines
# ---------------------------------------------------------------------------
# Each mutant replaces row_is_last && !head_last in the check of a row
# message (row_empty) or of an index beat (index_row_end). base_rtl is the
# unpatched file, with the old rule in both checks, and patched is the
# control, which every run must pass. In the names, last is the operand
# row_is_last, tlast is head_last and and is the operator.
ECO_CHECK.row   := row_empty
ECO_CHECK.index := index_row_end

ECO_MUTANT.last_inverted  := !row_is_last && !head_last
ECO_MUTANT.last_stuck_0   := 0 && !head_last
ECO_MUTANT.last_stuck_1   := 1 && !head_last
ECO_MUTANT.tlast_inverted := row_is_last && head_last
ECO_MUTANT.tlast_stuck_0  := row_is_last && !0
ECO_MUTANT.tlast_stuck_1  := row_is_last && !1
ECO_MUTANT.and_inverted   := !(row_is_last && !head_last)
ECO_MUTANT.and_to_or      := row_is_last || !head_last
ECO_MUTANT.and_stuck_0    := 0
ECO_MUTANT.and_stuck_1    := 1
ECO_MUTANT.old_rule       := head_last != row_is_last

ECO_MUTANT_KINDS := last_inverted last_stuck_0 last_stuck_1 tlast_inverted tlast_stuck_0 tlast_stuck_1 \
                    and_inverted and_to_or and_stuck_0 and_stuck_1 old_rule
ECO_MUTANT_NAMES := $(foreach check,row index,$(ECO_MUTANT_KINDS:%=$(check)_%)) base_rtl

.SECONDARY: $(ECO_MUTANT_NAMES:%=$(ECO_MUTANTS)/%/front_end_adjacency.sv)

$(ECO_MUTANTS)/patched/front_end_adjacency.sv: $(ECO_SRC)/applied
	@mkdir -p $(@D)
	@cp $(ECO_ADJACENCY) $@

$(ECO_MUTANTS)/base_rtl/front_end_adjacency.sv: rtl/front_end_adjacency.sv
	@mkdir -p $(@D)
	@cp $< $@
	@! cmp -s $@ $(ECO_ADJACENCY) || { echo "FAIL eco1 mutants: the patched RTL equals the base's"; exit 1; }

# Checks are named by the first word of the mutant's name
$(ECO_MUTANTS)/%/front_end_adjacency.sv: $(ECO_SRC)/applied
	@mkdir -p $(@D)
	@check=$(ECO_CHECK.$(firstword $(subst _, ,$*))); \
	sed "s#($$check ? row_is_last && !head_last :#($$check ? $(subst &,\&,$(ECO_MUTANT.$(patsubst $(firstword $(subst _, ,$*))_%,%,$*))) :#" \
	  $(ECO_ADJACENCY) > $@
	@! cmp -s $@ $(ECO_ADJACENCY) || { echo "FAIL eco1 mutants: $* was not patched into the RTL"; exit 1; }

# Results are remade when the runs or their period change
$(ECO_MUTANTS)/runs.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(ECO_MUTANT_RUNS) at $(firstword $(ECO_PERIODS)) ns" | cmp -s - $@ || \
	  echo "$(ECO_MUTANT_RUNS) at $(firstword $(ECO_PERIODS)) ns" > $@

$(ECO_MUTANTS)/%/result: $(ECO_MUTANTS)/%/front_end_adjacency.sv $(ECO_MUTANTS)/runs.txt $(ECO_BUILD)/clock_gates.sv \
                         $(ECO_SRC)/applied
	@$(call ECO_BENCH_BUILD,$(@D),$(subst $(ECO_ADJACENCY),$(@D)/front_end_adjacency.sv,$(ECO_RTL_FILES)))
	@failed=; \
	for run in $(ECO_MUTANT_RUNS); do \
	  { $(call ECO_BENCH_RUN,$(@D),$(@D)/$$run.log,+test=$$run +seed=1 +period_ns=$(firstword $(ECO_PERIODS))); } || \
	    failed="$$failed $$run"; \
	done; \
	printf '%-22s %s\n' $* "$${failed:- none}" > $@

eco1-mutants: $(ECO_MUTANTS)/patched/result $(ECO_MUTANT_NAMES:%=$(ECO_MUTANTS)/%/result)
	@{ printf '%-22s %s\n' mutant "failed runs"; cat $^; } > $(ECO_MUTANTS)/report.txt
	@cat $(ECO_MUTANTS)/report.txt
	@if ! grep -q '^patched  *none$$' $(ECO_MUTANTS)/patched/result; then \
	  echo "FAIL eco1 mutants: the patched RTL fails a run, see $(ECO_MUTANTS)/patched"; exit 1; fi
	@survivors=$$(cat $(ECO_MUTANT_NAMES:%=$(ECO_MUTANTS)/%/result) | awk '$$2 == "none" { print $$1 }'); \
	if [ -n "$$survivors" ]; then \
	  echo "FAIL eco1 mutants: survived the runs $(ECO_MUTANT_RUNS):" $$survivors; exit 1; fi
	@echo "eco1 mutants: all $(words $(ECO_MUTANT_NAMES)) mutants of the changed lines failed a run of $(ECO_MUTANT_RUNS)"
