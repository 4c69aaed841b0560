# ---------------------------------------------------------------------------
# bench.mk  Bench throughput, fetch-stop checks and mutants of changed lines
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

.PHONY: throughput throughput-selftest check-fetch check-fetch-selftest changed-mutants changed-mutants-selftest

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

# $(1) folder, $(2) RTL files, $(3) checks bound into the design, if any,
# $(4) bench files, if not the design file's
BENCH_BUILD = mkdir -p $(1) && $(SIM_VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --build-jobs $(THREADS) -O1 --Mdir $(1)/obj --top-module $(BENCH_TOP) -o bench \
  $(BENCH_DIR)/clock_gates.sv $(BENCH_MACROS) $(2) $(or $(4),$(BENCH_TB)) $(3) > $(1)/build.log 2>&1 || \
  { tail -20 $(1)/build.log; echo "FAIL bench: no bench build in $(1)"; exit 1; }

# $(1) folder, $(2) RTL file, $(3) sed script, $(4) checks bound into the
# design. The bench is built from a copy of the file with a fault.
FAULT_BUILD = { mkdir -p $(1) && sed $(3) $(2) > $(1)/$(notdir $(2)) && ! cmp -s $(2) $(1)/$(notdir $(2)); } || \
  { echo "FAIL bench: the fault was not patched into $(2)"; exit 1; }; \
  $(call BENCH_BUILD,$(1),$(patsubst $(2),$(1)/$(notdir $(2)),$(BENCH_RTL)),$(4))

# Runs side by side, each judged as BENCH_RUN judges one
BENCH_JOBS ?= $(THREADS)
BENCH_RUNS  = $(PYTHON) scripts/bench_runs.py --jobs $(BENCH_JOBS) --timeout $(BENCH_SECONDS)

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
THROUGHPUT_BENCH ?= $(BENCH_DIR)

# A row end must cost the decoder no cycle. Both runs send the same tile and
# differ only in adj_tlast, so their rate and cycle count must be equal, with
# no tolerance. The rate is printed to 0.001, which is about three cycles of
# its window, so the cycle count of the whole tile is compared as well.
# $(1) log with adj_tlast at every row end, $(2) log with it once per pass,
# $(3) period
ROW_END_FIGURES = sed -n 's/^FIGURE \(engine_nnz_per_cycle\|cycles\) //p' $(1) | paste -sd ' '
ROW_END_COMPARE = row="$$($(call ROW_END_FIGURES,$(1)))"; pass="$$($(call ROW_END_FIGURES,$(2)))"; \
  if [ $$(echo $$row | wc -w) -ne 2 ] || [ $$(echo $$pass | wc -w) -ne 2 ]; then \
    echo "FAIL throughput: no rate and cycle count in $(1) or $(2)"; false; \
  elif [ "$$row" != "$$pass" ]; then \
    echo "FAIL throughput: row ends cost cycles at $(3) ns, rate and cycles $$row with adj_tlast at every row end," \
      "$$pass once per pass"; false; \
  fi

throughput: $(THROUGHPUT_BENCH)/obj/bench
	@goal="$(BENCH_NNZ_GOAL)"; [ -n "$$goal" ] || { echo "FAIL throughput: no goal in signoff/$(TOP).limits.toml"; exit 1; }; \
	status=0; printf '%-10s %-10s %s\n' period_ns adj_tlast engine_nnz_per_cycle > $(BENCH_THROUGHPUT); \
	for period in $(BENCH_PERIODS); do \
	  for mode in row pass; do \
	    log=$(THROUGHPUT_BENCH)/workload_$${mode}_$$period.log; \
	    if ! { $(call BENCH_RUN,$(THROUGHPUT_BENCH),$$log,+test=workload +seed=1 +adj_tlast=$$mode +period_ns=$$period); }; then \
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
	  { $(call ROW_END_COMPARE,$(THROUGHPUT_BENCH)/workload_row_$$period.log,$(THROUGHPUT_BENCH)/workload_pass_$$period.log,$$period); } || \
	    status=1; \
	done; \
	cat $(BENCH_THROUGHPUT); \
	[ $$status -eq 0 ] && echo "throughput: at least $$goal nonzeros per core cycle with adj_tlast at every row end," \
	  "equal to once per pass, at $(BENCH_PERIODS) ns"; \
	exit $$status

# A goal of 3.5 lies above the equal figures of both placements, so only the
# goal of the row ends must fail, at both periods. The goal must also be
# found. A buffer that stops at every packet end, as before the decoder
# marked the row ends, meets the goal of 3.2 but must fail the comparison at
# both periods.
THROUGHPUT_SELFTEST := $(BENCH_DIR)/throughput_selftest
THROUGHPUT_FAULT    := $(THROUGHPUT_SELFTEST)/row_stop
THROUGHPUT_SED      := 's/ && !fetch_past_last)/)/'

$(THROUGHPUT_FAULT)/obj/bench: $(BENCH_DIR)/sources.txt $(BENCH_DIR)/clock_gates.sv $(BENCH_RTL) $(BENCH_TB) $(BENCH_MACROS)
	@$(call FAULT_BUILD,$(THROUGHPUT_FAULT),rtl/front_end_beat_buffer.sv,$(THROUGHPUT_SED))

throughput-selftest: $(BENCH_DIR)/obj/bench $(THROUGHPUT_FAULT)/obj/bench
	@mkdir -p $(THROUGHPUT_SELFTEST)
	@if $(MAKE) --no-print-directory throughput BENCH_NNZ_GOAL=3.5 BENCH_THROUGHPUT=$(THROUGHPUT_SELFTEST)/goal.txt \
	    > $(THROUGHPUT_SELFTEST)/goal.log 2>&1; then \
	  cat $(THROUGHPUT_SELFTEST)/goal.log; echo "selftest: the throughput passed under a goal of 3.5"; exit 1; fi
	@for period in $(BENCH_PERIODS); do \
	  grep -q "^FAIL throughput: .* at $$period ns with adj_tlast at every row end, goal 3.5$$" \
	    $(THROUGHPUT_SELFTEST)/goal.log || { cat $(THROUGHPUT_SELFTEST)/goal.log; \
	    echo "selftest: the row ends at $$period ns did not fail"; exit 1; }; done
	@test "$$(grep -c '^FAIL throughput: ' $(THROUGHPUT_SELFTEST)/goal.log)" -eq $(words $(BENCH_PERIODS)) || \
	  { echo "selftest: the throughput failed more than the row ends"; exit 1; }
	@if $(MAKE) --no-print-directory throughput BENCH_NNZ_GOAL= BENCH_THROUGHPUT=$(THROUGHPUT_SELFTEST)/no_goal.txt \
	    > $(THROUGHPUT_SELFTEST)/no_goal.log 2>&1; then \
	  echo "selftest: the throughput passed without a goal"; exit 1; fi
	@grep -q "^FAIL throughput: no goal" $(THROUGHPUT_SELFTEST)/no_goal.log
	@if $(MAKE) --no-print-directory throughput THROUGHPUT_BENCH=$(THROUGHPUT_FAULT) \
	    BENCH_THROUGHPUT=$(THROUGHPUT_SELFTEST)/row_stop.txt > $(THROUGHPUT_SELFTEST)/row_stop.log 2>&1; then \
	  cat $(THROUGHPUT_SELFTEST)/row_stop.log; echo "selftest: the throughput passed a buffer that stops at every row end"; \
	  exit 1; fi
	@for period in $(BENCH_PERIODS); do \
	  grep -q "^FAIL throughput: row ends cost cycles at $$period ns" $(THROUGHPUT_SELFTEST)/row_stop.log || \
	    { cat $(THROUGHPUT_SELFTEST)/row_stop.log; echo "selftest: the row ends at $$period ns cost no cycle"; exit 1; }; done
	@test "$$(grep -c '^FAIL throughput: ' $(THROUGHPUT_SELFTEST)/row_stop.log)" -eq $(words $(BENCH_PERIODS)) || \
	  { cat $(THROUGHPUT_SELFTEST)/row_stop.log; echo "selftest: the stopping buffer failed more than the comparison"; exit 1; }
	@echo "selftest: the throughput failed the row ends under a goal of 3.5, a missing goal and a buffer that" \
	  "stops at every row end, as it must"

# ---------------------------------------------------------------------------
# Fetch stop
# ---------------------------------------------------------------------------
# The sign-off bench may not bind into the design, so the fetch-stop checks
# are built into a bench of their own and run with every bench run of the
# grade. Each run must pass, and the covers must be hit over the runs.
FETCH_CHECKS   := tests/fetch_checks.sv
FETCH_DIR      := $(CHECKS)/fetch
FETCH_SELFTEST := $(FETCH_DIR)/selftest
FETCH_RUN       = DESIGN_JSON=$(DESIGN_JSON) PERIOD_NS=$(CORE_PERIOD_NS) bash scripts/run_fetch_checks.sh

$(FETCH_DIR)/obj/bench: $(BENCH_DIR)/sources.txt $(BENCH_DIR)/clock_gates.sv $(BENCH_RTL) $(BENCH_TB) $(BENCH_MACROS) \
                        $(FETCH_CHECKS)
	@$(call BENCH_BUILD,$(FETCH_DIR),$(BENCH_RTL),$(FETCH_CHECKS))

check-fetch: $(FETCH_DIR)/obj/bench scripts/run_fetch_checks.sh
	@$(FETCH_RUN) $(FETCH_DIR)

# Faults of the self-test, each with one run that must report it
FETCH_FAULT_STOP   := 's/(count != 2.d0 && last_0 && !fetch_past_last) || //'
FETCH_FAULT_ROWS   := 's/ && !fetch_past_last)/)/'
FETCH_FAULT_STRAY  := 's/(state == ST_INDEX && index_row_end)/(state == ST_INDEX)/'
FETCH_FAULT_COLUMN := '/fetch_past_last (1.b0)/ s/(1/(!1/'

# $(1) case, $(2) plusargs of its run, $(3) report that the run must print
FETCH_EXPECT = echo "$(2)" > $(FETCH_SELFTEST)/$(1)/selftest_runs.txt; \
  if $(FETCH_RUN) $(FETCH_SELFTEST)/$(1) $(FETCH_SELFTEST)/$(1)/selftest_runs.txt > $(FETCH_SELFTEST)/$(1).log 2>&1; then \
    cat $(FETCH_SELFTEST)/$(1).log; echo "selftest: the fetch checks passed the $(1) case"; exit 1; fi; \
  grep -q "$(3)" $(FETCH_SELFTEST)/$(1).log $(FETCH_SELFTEST)/$(1)/*.log || \
    { cat $(FETCH_SELFTEST)/$(1).log; echo "selftest: no '$(3)' in the $(1) case"; exit 1; }; \
  echo "selftest: the $(1) case failed with '$(3)', as it must"

# The buffer without its stop at a head beat with adj_tlast, the buffer
# stopping at every row end, the decoder marking every index beat with
# adj_tlast, the column buffer reading past col_tlast, the workload with
# adj_tlast once per pass, which pops past no row end, and the bench built
# without the checks
check-fetch-selftest: $(BENCH_DIR)/sources.txt $(BENCH_DIR)/clock_gates.sv $(BENCH_DIR)/obj/bench $(FETCH_DIR)/obj/bench \
                      scripts/run_fetch_checks.sh
	@mkdir -p $(FETCH_SELFTEST)
	@$(call FAULT_BUILD,$(FETCH_SELFTEST)/stop,rtl/front_end_beat_buffer.sv,$(FETCH_FAULT_STOP),$(FETCH_CHECKS))
	@$(call FETCH_EXPECT,stop,+test=workload +seed=1,^BENCH FAIL.*u_adj_fetch_check: read past the adj_tlast of the pass end)
	@$(call FAULT_BUILD,$(FETCH_SELFTEST)/rows,rtl/front_end_beat_buffer.sv,$(FETCH_FAULT_ROWS),$(FETCH_CHECKS))
	@$(call FETCH_EXPECT,rows,+test=workload +seed=1,^BENCH FAIL.*u_adj_fetch_check: no read past the adj_tlast that ends row)
	@$(call FAULT_BUILD,$(FETCH_SELFTEST)/stray,rtl/front_end_adjacency.sv,$(FETCH_FAULT_STRAY),$(FETCH_CHECKS))
	@$(call FETCH_EXPECT,stray,+test=errors +seed=1,^BENCH FAIL.*u_adj_fetch_check: read past an adj_tlast outside a row end)
	@$(call FAULT_BUILD,$(FETCH_SELFTEST)/column,rtl/front_end.sv,$(FETCH_FAULT_COLUMN),$(FETCH_CHECKS))
	@$(call FETCH_EXPECT,column,+test=workload +seed=1,^BENCH FAIL.*u_col_fetch_check: read past a col_tlast)
	@mkdir -p $(FETCH_SELFTEST)/cover && ln -sfn $(abspath $(FETCH_DIR)/obj) $(FETCH_SELFTEST)/cover/obj
	@$(call FETCH_EXPECT,cover,+test=workload +seed=1 +adj_tlast=pass,^FAIL fetch checks: cover row_message_pops never hit)
	@grep -q "^FAIL fetch checks: cover index_beat_pops never hit" $(FETCH_SELFTEST)/cover.log
	@mkdir -p $(FETCH_SELFTEST)/unbound && ln -sfn $(abspath $(BENCH_DIR)/obj) $(FETCH_SELFTEST)/unbound/obj
	@$(call FETCH_EXPECT,unbound,+test=model +seed=1,^FAIL fetch checks: .* printed no cover lines)
	@echo "selftest: the fetch checks failed on every fault, on covers not hit and on a bench without them, as they must"

# ---------------------------------------------------------------------------
# Mutants of changed lines
# ---------------------------------------------------------------------------
# Each mutant of the table is a copy of an RTL file with its substitutions,
# and the control is the unchanged RTL, which must pass every run and check.
# A mutant is killed when any of MUTANT_RUNS fails, when the workload with
# adj_tlast at every row end fails or differs from the workload with
# adj_tlast once per pass (throughput), when a fetch-stop check fires or
# misses its cover in the bench runs (fetch) or when one of those runs fails
# otherwise (fetch_runs), at the first design file's period.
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
MUTANT_PERIOD := $(firstword $(BENCH_PERIODS))
MUTANT_KILLS  := $(MUTANT_RUNS), throughput and the fetch checks at $(MUTANT_PERIOD) ns

$(MUTANT_DIR)/runs.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(MUTANT_KILLS)" | cmp -s - $@ || echo "$(MUTANT_KILLS)" > $@

# Two benches, one as sign-off builds it and one with the fetch-stop checks
$(MUTANT_DIR)/%/result: $(MUTANT_DIR)/%/rtl_files.f $(MUTANT_DIR)/runs.txt $(BENCH_DIR)/sources.txt \
                        $(BENCH_DIR)/clock_gates.sv $(BENCH_RTL) $(BENCH_TB) $(BENCH_MACROS) $(FETCH_CHECKS) \
                        scripts/run_fetch_checks.sh
	@rm -f $@
	@$(call BENCH_BUILD,$(@D),$$(cat $(@D)/rtl_files.f))
	@$(call BENCH_BUILD,$(@D)/fetch,$$(cat $(@D)/rtl_files.f),$(FETCH_CHECKS))
	@failed=; \
	for run in $(MUTANT_RUNS); do \
	  { $(call BENCH_RUN,$(@D),$(@D)/$$run.log,+test=$$run +seed=1 +period_ns=$(MUTANT_PERIOD)); } || \
	    failed="$$failed $$run"; \
	done; \
	throughput=pass; \
	for mode in row pass; do \
	  plusargs="+test=workload +seed=1 +adj_tlast=$$mode +period_ns=$(MUTANT_PERIOD)"; \
	  { $(call BENCH_RUN,$(@D),$(@D)/workload_$$mode.log,$$plusargs); } || throughput=fail; \
	done; \
	{ $(call ROW_END_COMPARE,$(@D)/workload_row.log,$(@D)/workload_pass.log,$(MUTANT_PERIOD)); } \
	  > $(@D)/throughput.log || throughput=fail; \
	[ $$throughput = pass ] || failed="$$failed throughput"; \
	if ! DESIGN_JSON=$(BENCH_JSON) PERIOD_NS=$(MUTANT_PERIOD) bash scripts/run_fetch_checks.sh $(@D)/fetch \
	    > $(@D)/fetch.log 2>&1; then \
	  if grep -q "_fetch_check: \|^FAIL fetch checks: cover" $(@D)/fetch.log $(@D)/fetch/*.log; then \
	    failed="$$failed fetch"; else failed="$$failed fetch_runs"; fi; \
	fi; \
	printf '%-28s %s\n' $* "$${failed:- none}" > $@

changed-mutants: $(MUTANT_DIR)/checked $(MUTANT_DIR)/control/result $(MUTANT_NAMES:%=$(MUTANT_DIR)/%/result)
	@{ printf '%-28s %s\n' mutant "failed runs and checks"; cat $(filter %/result,$^); } > $(MUTANT_DIR)/report.txt
	@cat $(MUTANT_DIR)/report.txt
	@if ! grep -q '^control  *none$$' $(MUTANT_DIR)/control/result; then \
	  echo "FAIL mutants: the unmutated RTL fails a run or check, see $(MUTANT_DIR)/control"; exit 1; fi
	@survivors=$$(cat $(MUTANT_NAMES:%=$(MUTANT_DIR)/%/result) | awk '$$2 == "none" { print $$1 }'); \
	killed=$$(( $(words $(MUTANT_NAMES)) - $$(echo $$survivors | wc -w) )); \
	echo "mutants: $$killed of $(words $(MUTANT_NAMES)) killed by the runs $(MUTANT_KILLS)"; \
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

# ---------------------------------------------------------------------------
# Stimulus digests
# ---------------------------------------------------------------------------
# A test and seed must send the same tiles and beats at both periods, on the
# RTL and on both netlists, in the coverage and mutant builds and under other
# gaps and stalls. The bench prints a digest of each tile and of each
# source's beats; the check compares every log of one stimulus. Sets are
# sign-off's runs of each grade (after make signoff at both grades) and the
# bench's own runs with gaps and stalls where the test sets none and other
# port streams, at the first design file's period.
DIGEST_DIR      := $(BENCH_DIR)/digests
GAP_STREAMS     := +gap_percent=20 +gap_max=4 +stall_percent=20 +stall_max=4
DIGEST_STREAMS  := $(GAP_STREAMS) +stream_seed=5
DIGEST_PLUSARGS := $(shell $(PYTHON) -c 'import json, sys; \
                     print(*[entry.replace(" ", ",") for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]])' \
                     $(BENCH_JSON))
DIGEST_EXPECT    = $(foreach entry,$(DIGEST_PLUSARGS),--expect "$(subst +,,$(subst $(comma), ,$(entry))) adj_tlast=row")
comma := ,

# Sign-off's folders of each grade, and the sets taken from each
DIGEST_SIGNOFF_1100 ?= build/signoff/$(TOP)
DIGEST_SIGNOFF_1200 ?= build/signoff/$(TOP)_1200
DIGEST_GROUPS_1100  ?= bench gatesim/synth gatesim/final coverage mutants
DIGEST_GROUPS_1200  ?= $(DIGEST_GROUPS_1100)
DIGEST_PATTERN_bench         = run.*.log
DIGEST_PATTERN_gatesim/synth = run.*.log
DIGEST_PATTERN_gatesim/final = run.*.log
DIGEST_PATTERN_coverage      = */test=*.log
DIGEST_PATTERN_mutants       = bench0/test=*.log
# An earlier release's sign-off folders, given as DIGEST_REF_1100 and
# DIGEST_REF_1200, add its bench and final-netlist runs as sets of their own,
# so that its stimulus is compared with this release's run for run.
DIGEST_REF_1100 ?=
DIGEST_REF_1200 ?=
DIGEST_REF_GROUPS := bench gatesim/final
DIGEST_SETS = $(foreach grade,1100 1200,$(foreach group,$(DIGEST_GROUPS_$(grade)),\
  --set $(group)_$(grade) '$(DIGEST_SIGNOFF_$(grade))/$(group)/$(DIGEST_PATTERN_$(group))')) \
  $(foreach grade,1100 1200,$(if $(DIGEST_REF_$(grade)),$(foreach group,$(DIGEST_REF_GROUPS),\
  --set reference_$(group)_$(grade) '$(DIGEST_REF_$(grade))/$(group)/$(DIGEST_PATTERN_$(group))'))) \
  --set gaps_streams '$(DIGEST_DIR)/gaps/*.log' \
  $(foreach kind,$(DIGEST_NETLIST_GAPS),--set gaps_streams_$(kind) '$(BENCH_DIR)/netlist_$(kind)/gaps/*.log')

# The gap runs on the netlists (make check-gap-runs-netlist), synth or final,
# as sets of their own when named here
DIGEST_NETLIST_GAPS ?=

# Stimuli whose runs go on past the end of the earlier release's runs, with
# commas for spaces. Their earlier logs are compared with the start of this
# release's.
DIGEST_EXTENDED ?= test=reset_core,seed=1,adj_tlast=row

.PHONY: digest-runs check-digests check-digests-selftest ci-check-digests

# A run that fails here is not the digest check's failure: the check compares
# the stimulus, and a run cut short shows as missing digests. check-gap-runs
# judges the same runs.
digest-runs: $(BENCH_DIR)/obj/bench scripts/bench_runs.py
	@rm -rf $(DIGEST_DIR)/gaps && mkdir -p $(DIGEST_DIR)/gaps
	@$(GAP_RUNS_LIST) > $(DIGEST_DIR)/gaps_runs.txt
	@$(BENCH_RUNS) --runs $(DIGEST_DIR)/gaps_runs.txt --out $(DIGEST_DIR)/gaps --label "gap runs" \
	  --command "$(BENCH_DIR)/obj/bench +verilator+seed+1" > $(DIGEST_DIR)/gaps_summary.txt 2>&1; \
	  echo $$? > $(DIGEST_DIR)/gaps_status.txt; cat $(DIGEST_DIR)/gaps_summary.txt

check-digests: digest-runs scripts/check_digests.py
	@$(PYTHON) scripts/check_digests.py $(DIGEST_SETS) $(DIGEST_EXPECT) \
	  $(foreach key,$(DIGEST_EXTENDED),--extended "$(subst $(comma), ,$(key))") > $(DIGEST_DIR)/report.txt 2>&1; \
	  status=$$?; cat $(DIGEST_DIR)/report.txt; exit $$status

# In CI, on the function checks' runs: the bench at both periods, and the
# coverage and mutant builds at the first
ci-check-digests:
	@$(MAKE) --no-print-directory check-digests DIGEST_SIGNOFF_1100=$(FLOW_BUILD)/signoff \
	  DIGEST_SIGNOFF_1200=$(FLOW_BUILD)/signoff_1200 DIGEST_GROUPS_1100="bench coverage mutants" DIGEST_GROUPS_1200=bench

# Each case must fail with its message: two logs whose digests differ, a log
# without its STIMULUS line, a set without a run of an expected stimulus and
# a stimulus with one log. The good pair must pass.
DIGEST_CASES    := tests/cases/digests
DIGEST_SELFTEST := $(DIGEST_DIR)/selftest
DIGEST_GOOD     := --expect "test=small seed=1 adj_tlast=row"
DIGEST_GOOD_EXTENDED := --extended "test=small seed=1 adj_tlast=row"

# $(1) case, $(2) arguments, $(3) message that it must print
DIGEST_EXPECT_FAIL = if $(PYTHON) scripts/check_digests.py $(2) > $(DIGEST_SELFTEST)/$(1).log 2>&1; then \
    cat $(DIGEST_SELFTEST)/$(1).log; echo "selftest: the digest check passed the $(1) case"; exit 1; fi; \
  grep -q "$(3)" $(DIGEST_SELFTEST)/$(1).log || \
    { cat $(DIGEST_SELFTEST)/$(1).log; echo "selftest: no '$(3)' in the $(1) case"; exit 1; }

check-digests-selftest: scripts/check_digests.py
	@mkdir -p $(DIGEST_SELFTEST)
	@$(PYTHON) scripts/check_digests.py --set a $(DIGEST_CASES)/small_a.log --set b $(DIGEST_CASES)/small_b.log \
	  $(DIGEST_GOOD) > $(DIGEST_SELFTEST)/good.log 2>&1 || \
	  { cat $(DIGEST_SELFTEST)/good.log; echo "selftest: the digest check failed two equal logs"; exit 1; }
	@$(call DIGEST_EXPECT_FAIL,differ,--set a $(DIGEST_CASES)/small_a.log --set b $(DIGEST_CASES)/small_differ.log \
	  $(DIGEST_GOOD),^FAIL digests: test=small seed=1 adj_tlast=row: .*small_differ.log differs from .*small_a.log at digest 11)
	@$(call DIGEST_EXPECT_FAIL,short,--set a $(DIGEST_CASES)/small_a.log --set b $(DIGEST_CASES)/small_short.log \
	  $(DIGEST_GOOD),^FAIL digests: test=small seed=1 adj_tlast=row: .*small_short.log has 10 digests)
	@$(call DIGEST_EXPECT_FAIL,unstated,--set a $(DIGEST_CASES)/small_a.log --set b $(DIGEST_CASES)/small_unstated.log \
	  $(DIGEST_GOOD),^FAIL digests: .*small_unstated.log: 0 STIMULUS lines)
	@$(call DIGEST_EXPECT_FAIL,missing,--set a $(DIGEST_CASES)/small_a.log --set b $(DIGEST_CASES)/small_b.log \
	  $(DIGEST_GOOD) --expect "test=idle seed=1 adj_tlast=row",^FAIL digests: set a: no log of test=idle)
	@$(call DIGEST_EXPECT_FAIL,alone,--set a $(DIGEST_CASES)/small_a.log $(DIGEST_GOOD),^FAIL digests: .*one log$(comma) compared with nothing)
	@$(PYTHON) scripts/check_digests.py --set a $(DIGEST_CASES)/small_a.log --set reference_b $(DIGEST_CASES)/small_short.log \
	  $(DIGEST_GOOD) $(DIGEST_GOOD_EXTENDED) > $(DIGEST_SELFTEST)/extended.log 2>&1 || \
	  { cat $(DIGEST_SELFTEST)/extended.log; echo "selftest: the digest check failed an earlier release's shorter run"; exit 1; }
	@$(call DIGEST_EXPECT_FAIL,extended_differ,--set a $(DIGEST_CASES)/small_a.log --set reference_b \
	  $(DIGEST_CASES)/small_differ.log $(DIGEST_GOOD) $(DIGEST_GOOD_EXTENDED),^FAIL digests: .*small_differ.log differs .* at digest 11)
	@$(call DIGEST_EXPECT_FAIL,extended_longer,--set a $(DIGEST_CASES)/small_short.log --set reference_b \
	  $(DIGEST_CASES)/small_a.log $(DIGEST_GOOD) $(DIGEST_GOOD_EXTENDED),^FAIL digests: .*small_a.log has 15 digests$(comma) more than)
	@$(call DIGEST_EXPECT_FAIL,extended_same_release,--set a $(DIGEST_CASES)/small_a.log --set b \
	  $(DIGEST_CASES)/small_short.log $(DIGEST_GOOD) $(DIGEST_GOOD_EXTENDED),^FAIL digests: .*small_short.log has 10 digests)
	@echo "selftest: the digest check failed two logs whose digests differ, a log cut short, a log without its" \
	  "stimulus, a set without an expected run, a run with nothing to compare, and an extended run that differs" \
	  "from an earlier release's, is shorter than it or is cut short in the same release, as it must"

# ---------------------------------------------------------------------------
# Runs under gaps and stalls
# ---------------------------------------------------------------------------
# Every sign-off run at each period, with the digest runs' gaps and stalls
GAP_RUNS_LIST = for period in $(BENCH_PERIODS); do for entry in $(DIGEST_PLUSARGS); do \
  echo "$$(echo $$entry | tr -d +),period=$$period $$(echo $$entry | tr , ' ') $(DIGEST_STREAMS) +period_ns=$$period"; \
  done; done

# The reset tests with many seeds. Each seed takes port stream seed + 4, so
# that seed 1 runs the digest runs' streams.
RESET_TESTS ?= reset_core reset_noc reset_stall
RESET_SEEDS ?= 20
RESET_RUNS_LIST = for period in $(BENCH_PERIODS); do for test in $(RESET_TESTS); do \
  for seed in $$(seq 1 $(RESET_SEEDS)); do \
    echo "test=$$test,seed=$$seed,period=$$period +test=$$test +seed=$$seed $(GAP_STREAMS)" \
      "+stream_seed=$$((seed + 4)) +period_ns=$$period"; \
  done; done; done

# Design review K2: reset_core seed 1 with the digest runs' gaps and stalls
K2_DIR := $(BENCH_DIR)/k2

.PHONY: check-gap-runs check-k2 check-reset-seeds check-reset-requests-selftest check-gap-runs-netlist check-reset-seeds-netlist

check-gap-runs: digest-runs
	@[ "$$(cat $(DIGEST_DIR)/gaps_status.txt 2>/dev/null)" = 0 ] || \
	  { echo "FAIL gap runs: a run failed or none was judged, see $(DIGEST_DIR)/gaps/results.txt"; exit 1; }

check-k2: $(BENCH_DIR)/obj/bench scripts/bench_runs.py
	@rm -rf $(K2_DIR) && mkdir -p $(K2_DIR)
	@for period in $(BENCH_PERIODS); do \
	  echo "test=reset_core,seed=1,period=$$period +test=reset_core +seed=1 $(DIGEST_STREAMS) +period_ns=$$period"; \
	done > $(K2_DIR)/runs.txt
	@$(BENCH_RUNS) --runs $(K2_DIR)/runs.txt --out $(K2_DIR)/logs --label "K2 case" \
	  --command "$(BENCH_DIR)/obj/bench +verilator+seed+1"

RESET_DIR := $(BENCH_DIR)/reset_seeds

# reset_core must see a core reset request inside a row, between rows and
# between passes of the adjacency stream at each period
RESET_COVER  = $(PYTHON) scripts/reset_requests.py --cover reset_core

# Two gathered tables that must fail: one without a request between passes,
# one with a place that the bench never prints
RESET_SELFTEST := $(BENCH_DIR)/reset_requests_selftest

check-reset-requests-selftest: scripts/reset_requests.py tests/cases/reset_requests_missing.txt \
                               tests/cases/reset_requests_unparsed.txt
	@mkdir -p $(RESET_SELFTEST)
	@if $(RESET_COVER) tests/cases/reset_requests_missing.txt > $(RESET_SELFTEST)/missing.log 2>&1; then \
	  cat $(RESET_SELFTEST)/missing.log; echo "selftest: the request table passed without a request between passes"; exit 1; fi
	@grep -q "^FAIL reset requests: reset_core at 0.909 ns: no core reset request between passes" $(RESET_SELFTEST)/missing.log
	@if $(RESET_COVER) tests/cases/reset_requests_unparsed.txt > $(RESET_SELFTEST)/unparsed.log 2>&1; then \
	  cat $(RESET_SELFTEST)/unparsed.log; echo "selftest: the request table passed an unparsed line"; exit 1; fi
	@grep -q "^FAIL reset requests: .* line 4: unparsed line" $(RESET_SELFTEST)/unparsed.log
	@echo "selftest: the request table failed a run without a request between passes and an unparsed line, as it must"

check-reset-seeds: $(BENCH_DIR)/obj/bench scripts/bench_runs.py scripts/reset_requests.py
	@rm -rf $(RESET_DIR) && mkdir -p $(RESET_DIR)
	@$(RESET_RUNS_LIST) > $(RESET_DIR)/runs.txt
	@status=0; $(BENCH_RUNS) --runs $(RESET_DIR)/runs.txt --out $(RESET_DIR)/logs --label "reset seeds" --collect ROUTER \
	  --command "$(BENCH_DIR)/obj/bench +verilator+seed+1" || status=1; \
	$(RESET_COVER) $(RESET_DIR)/logs/collected.txt --seeds $(RESET_DIR)/requests.txt || status=1; \
	exit $$status

# The same runs on a netlist, synth or final, in the four-state simulator.
# Both are read as they stand, so these runs never start synthesis or a
# layout step.
NETLIST_RUNS     ?= final
NETLIST_RUNS_DIR  = $(BENCH_DIR)/netlist_$(NETLIST_RUNS)
NETLIST_RUNS_FILE = $(if $(filter synth,$(NETLIST_RUNS)),$(BUILD)/synth.v,$(CHECKS)/6_final.v)
NETLIST_SECONDS  ?= 600
NETLIST_RUNS_DEPS = $(if $(filter synth,$(NETLIST_RUNS)),,$(CHECKS)/6_final.v) $(CELL_MODELS) \
                    $(NETLIST_RUNS_DIR)/files.f scripts/bench_runs.py scripts/reset_requests.py

$(BENCH_DIR)/netlist_%/files.f: FORCE
	@case $* in synth|final) ;; *) echo "FAIL netlist runs: NETLIST_RUNS is synth or final, not $*"; exit 1;; esac
	@test -f $(NETLIST_RUNS_FILE) || { echo "FAIL netlist runs: no $(NETLIST_RUNS_FILE)"; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(NETLIST_RUNS_FILE) $(BENCH_TB) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

check-gap-runs-netlist: $(NETLIST_RUNS_DEPS)
	@rm -rf $(NETLIST_RUNS_DIR)/gaps && mkdir -p $(NETLIST_RUNS_DIR)/gaps
	@$(GAP_RUNS_LIST) > $(NETLIST_RUNS_DIR)/gaps_runs.txt
	@$(BENCH_RUNS) --runs $(NETLIST_RUNS_DIR)/gaps_runs.txt --out $(NETLIST_RUNS_DIR)/gaps \
	  --label "gap runs on the $(NETLIST_RUNS) netlist" \
	  --timeout $(NETLIST_SECONDS) --command "$(call SIM_NETLIST,$(NETLIST_RUNS_DIR)/files.f,$(BENCH_TOP))"

check-reset-seeds-netlist: $(NETLIST_RUNS_DEPS)
	@rm -rf $(NETLIST_RUNS_DIR)/reset_seeds && mkdir -p $(NETLIST_RUNS_DIR)/reset_seeds
	@$(RESET_RUNS_LIST) > $(NETLIST_RUNS_DIR)/reset_runs.txt
	@status=0; $(BENCH_RUNS) --runs $(NETLIST_RUNS_DIR)/reset_runs.txt --out $(NETLIST_RUNS_DIR)/reset_seeds \
	  --label "reset seeds on the $(NETLIST_RUNS) netlist" --collect ROUTER \
	  --timeout $(NETLIST_SECONDS) --command "$(call SIM_NETLIST,$(NETLIST_RUNS_DIR)/files.f,$(BENCH_TOP))" || status=1; \
	$(RESET_COVER) $(NETLIST_RUNS_DIR)/reset_seeds/collected.txt --seeds $(NETLIST_RUNS_DIR)/reset_requests.txt || \
	  status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Write port in a noc reset
# ---------------------------------------------------------------------------
# reset_noc_valid with seeds 1 to NOC_VALID_SEEDS at each period. Each run
# drops noc_rst_n at points spread over the noc_clk cycle while the router
# holds a write beat, and requires wr_tvalid = 0 at every rising noc_clk edge
# while noc_rst_n is low, and adj_tready = col_tready = 0 from the fourth.
NOC_VALID_DIR       := $(BENCH_DIR)/noc_reset_valid
NOC_VALID_SEEDS     ?= 10
NOC_VALID_RUNS_LIST  = for period in $(BENCH_PERIODS); do for seed in $$(seq 1 $(NOC_VALID_SEEDS)); do \
  echo "test=reset_noc_valid,seed=$$seed,period=$$period +test=reset_noc_valid +seed=$$seed +period_ns=$$period"; \
  done; done

.PHONY: check-noc-reset-valid check-noc-reset-valid-netlist check-noc-reset-valid-selftest

check-noc-reset-valid: $(BENCH_DIR)/obj/bench scripts/bench_runs.py
	@rm -rf $(NOC_VALID_DIR) && mkdir -p $(NOC_VALID_DIR)
	@$(NOC_VALID_RUNS_LIST) > $(NOC_VALID_DIR)/runs.txt
	@$(BENCH_RUNS) --runs $(NOC_VALID_DIR)/runs.txt --out $(NOC_VALID_DIR)/logs --label "noc reset valid" \
	  --command "$(BENCH_DIR)/obj/bench +verilator+seed+1"

# The same runs on a netlist, synth or final, as the reset seeds above
check-noc-reset-valid-netlist: $(NETLIST_RUNS_DEPS)
	@rm -rf $(NETLIST_RUNS_DIR)/noc_reset_valid && mkdir -p $(NETLIST_RUNS_DIR)/noc_reset_valid
	@$(NOC_VALID_RUNS_LIST) > $(NETLIST_RUNS_DIR)/noc_reset_valid_runs.txt
	@$(BENCH_RUNS) --runs $(NETLIST_RUNS_DIR)/noc_reset_valid_runs.txt --out $(NETLIST_RUNS_DIR)/noc_reset_valid \
	  --label "noc reset valid on the $(NETLIST_RUNS) netlist" \
	  --timeout $(NETLIST_SECONDS) --command "$(call SIM_NETLIST,$(NETLIST_RUNS_DIR)/files.f,$(BENCH_TOP))"

# A write port whose wr_tvalid is cleared only by the synchronized noc reset
# shows a held beat at the first three rising edges of the reset. It must
# fail reset_noc_valid seed 1 at each period, in the test's check of the
# edges and in the write port's protocol check.
NOC_VALID_SELFTEST := $(BENCH_DIR)/noc_reset_valid_selftest
NOC_VALID_FAULT    := 's/^  assign m_tvalid       = port_valid && noc_rst_n;$$/  assign m_tvalid       = port_valid;/'
NOC_VALID_MESSAGE  := ^BENCH FAIL at [0-9.]* ns: reset_noc_valid: wr_tvalid 1 at rising noc_clk edge 1 after noc_rst_n fell, expected 0 while noc_rst_n is low$$
NOC_VALID_PORT     := ^BENCH FAIL at [0-9.]* ns: .*u_wr_check: tvalid 1 at rising edge 1 while rst_n is low, expected 0$$

$(NOC_VALID_SELFTEST)/obj/bench: $(BENCH_DIR)/sources.txt $(BENCH_DIR)/clock_gates.sv $(BENCH_RTL) $(BENCH_TB) $(BENCH_MACROS)
	@$(call FAULT_BUILD,$(NOC_VALID_SELFTEST),rtl/write_stream_fifo.sv,$(NOC_VALID_FAULT))

check-noc-reset-valid-selftest: $(NOC_VALID_SELFTEST)/obj/bench
	@for period in $(BENCH_PERIODS); do \
	  log=$(NOC_VALID_SELFTEST)/reset_noc_valid_$$period.log; \
	  if { $(call BENCH_RUN,$(NOC_VALID_SELFTEST),$$log,+test=reset_noc_valid +seed=1 +period_ns=$$period); }; then \
	    echo "selftest: reset_noc_valid passed with the write port's fault at $$period ns"; exit 1; fi; \
	  grep -q '$(NOC_VALID_MESSAGE)' $$log || \
	    { grep -m3 FAIL $$log; echo "selftest: no wr_tvalid at the first edge of a noc reset reported at $$period ns, see $$log"; \
	      exit 1; }; \
	  grep -q '$(NOC_VALID_PORT)' $$log || \
	    { grep -m3 FAIL $$log; echo "selftest: the write port's protocol check reported nothing at $$period ns, see $$log"; \
	      exit 1; }; \
	  grep -m1 '$(NOC_VALID_MESSAGE)' $$log; \
	done
	@echo "selftest: reset_noc_valid and the write port's protocol check failed a wr_tvalid that stays 1 into a noc" \
	  "reset, at $(BENCH_PERIODS) ns, as they must"

# ---------------------------------------------------------------------------
# Fall of sb_done after a configuration
# ---------------------------------------------------------------------------
# done_fall with seeds 1 to DONE_FALL_SEEDS at each period. Each run chains
# tiles whose configuration beat is taken while sb_done is 1, with the next
# tile's layer-0 column header held or not, and idles both input streams
# after it for longer than the bound of 1 noc_clk cycle plus 8 core_clk
# cycles. The bench's check of the fall applies in every run, and done_fall
# fails unless it checked every configuration beat of the run.
DONE_FALL_DIR       := $(BENCH_DIR)/done_fall
DONE_FALL_SEEDS     ?= 10
DONE_FALL_RUNS_LIST  = for period in $(BENCH_PERIODS); do for seed in $$(seq 1 $(DONE_FALL_SEEDS)); do \
  echo "test=done_fall,seed=$$seed,period=$$period +test=done_fall +seed=$$seed +period_ns=$$period"; \
  done; done

.PHONY: check-done-fall check-done-fall-netlist check-done-fall-selftest

check-done-fall: $(BENCH_DIR)/obj/bench scripts/bench_runs.py
	@rm -rf $(DONE_FALL_DIR) && mkdir -p $(DONE_FALL_DIR)
	@$(DONE_FALL_RUNS_LIST) > $(DONE_FALL_DIR)/runs.txt
	@$(BENCH_RUNS) --runs $(DONE_FALL_DIR)/runs.txt --out $(DONE_FALL_DIR)/logs --label "done fall" \
	  --command "$(BENCH_DIR)/obj/bench +verilator+seed+1"

# The same runs on a netlist, synth or final, as the reset seeds above
check-done-fall-netlist: $(NETLIST_RUNS_DEPS)
	@rm -rf $(NETLIST_RUNS_DIR)/done_fall && mkdir -p $(NETLIST_RUNS_DIR)/done_fall
	@$(DONE_FALL_RUNS_LIST) > $(NETLIST_RUNS_DIR)/done_fall_runs.txt
	@$(BENCH_RUNS) --runs $(NETLIST_RUNS_DIR)/done_fall_runs.txt --out $(NETLIST_RUNS_DIR)/done_fall \
	  --label "done fall on the $(NETLIST_RUNS) netlist" \
	  --timeout $(NETLIST_SECONDS) --command "$(call SIM_NETLIST,$(NETLIST_RUNS_DIR)/files.f,$(BENCH_TOP))"

# A beat buffer that reports busy only while empty stops the front end's
# clock with a beat in both buffers, so a configuration beat behind a held
# column header waits for the next beat of the router. It must fail
# done_fall seed 1 at each period in the check of the fall, with the bound
# of the period.
DONE_FALL_SELFTEST := $(BENCH_DIR)/done_fall_selftest
DONE_FALL_FAULT    := 's/^\(  assign busy       = count \)!=\( 2.d0;\)$$/\1==\2/'
DONE_FALL_MESSAGE   = ^BENCH FAIL at [0-9.]* ns: sb_done fall: sb_done fell [0-9.]* ns after the configuration beat of tile [0-9]* (N [0-9]*, F [0-9]*) was taken at the adjacency port at [0-9.]* ns, bound $(1) ns (1 noc_clk cycle plus 8 core_clk cycles)$$

$(DONE_FALL_SELFTEST)/obj/bench: $(BENCH_DIR)/sources.txt $(BENCH_DIR)/clock_gates.sv $(BENCH_RTL) $(BENCH_TB) $(BENCH_MACROS)
	@$(call FAULT_BUILD,$(DONE_FALL_SELFTEST),rtl/front_end_beat_buffer.sv,$(DONE_FALL_FAULT))

check-done-fall-selftest: $(DONE_FALL_SELFTEST)/obj/bench
	@for period in $(BENCH_PERIODS); do \
	  log=$(DONE_FALL_SELFTEST)/done_fall_$$period.log; \
	  bound=$$(awk -v period=$$period 'BEGIN { printf "%.3f", 1.0 + 8 * period }' | sed 's/\./\\./'); \
	  if { $(call BENCH_RUN,$(DONE_FALL_SELFTEST),$$log,+test=done_fall +seed=1 +period_ns=$$period); }; then \
	    echo "selftest: done_fall passed with the beat buffer's fault at $$period ns"; exit 1; fi; \
	  grep -q "$(call DONE_FALL_MESSAGE,$$bound)" $$log || \
	    { grep -m3 FAIL $$log; echo "selftest: no late fall of sb_done reported at $$period ns, see $$log"; exit 1; }; \
	  grep -m1 "$(call DONE_FALL_MESSAGE,$$bound)" $$log; \
	done
	@echo "selftest: done_fall failed a late fall of sb_done behind a held column header, at $(BENCH_PERIODS) ns," \
	  "as it must"

# ---------------------------------------------------------------------------
# Router rule after a core reset
# ---------------------------------------------------------------------------
# A router that offers the next packet at once after the one in flight, as
# the bench's did before, must trip the rule's assertion in reset_core at
# sign-off's settings, at each period.
ROUTER_SELFTEST := $(BENCH_DIR)/router_selftest
ROUTER_SOURCE   := tb/stream_source.sv
ROUTER_FAULT    := 's/hold_edges >= close_edges/1/; s/pending_tag\[rest\]\.unit == interrupted/!(rest > 0 \&\& pending[rest - 1][128])/'
ROUTER_MESSAGE  := ^BENCH FAIL.*adj: beat [0-9]* of unit [0-9]* (.*) offered [0-9]* edges after the core reset request, expected

.PHONY: check-router-selftest

$(ROUTER_SELFTEST)/obj/bench: $(BENCH_DIR)/sources.txt $(BENCH_DIR)/clock_gates.sv $(BENCH_RTL) $(BENCH_TB) $(BENCH_MACROS)
	@{ mkdir -p $(ROUTER_SELFTEST) && sed $(ROUTER_FAULT) $(ROUTER_SOURCE) > $(ROUTER_SELFTEST)/$(notdir $(ROUTER_SOURCE)) && \
	  ! cmp -s $(ROUTER_SOURCE) $(ROUTER_SELFTEST)/$(notdir $(ROUTER_SOURCE)); } || \
	  { echo "FAIL bench: the router fault was not patched into $(ROUTER_SOURCE)"; exit 1; }
	@$(call BENCH_BUILD,$(ROUTER_SELFTEST),$(BENCH_RTL),,$(patsubst $(ROUTER_SOURCE),$(ROUTER_SELFTEST)/$(notdir $(ROUTER_SOURCE)),$(BENCH_TB)))

check-router-selftest: $(ROUTER_SELFTEST)/obj/bench
	@for period in $(BENCH_PERIODS); do \
	  log=$(ROUTER_SELFTEST)/reset_core_$$period.log; \
	  if { $(call BENCH_RUN,$(ROUTER_SELFTEST),$$log,+test=reset_core +seed=1 +period_ns=$$period); }; then \
	    echo "selftest: reset_core passed with the router fault at $$period ns"; exit 1; fi; \
	  grep -q '$(ROUTER_MESSAGE)' $$log || \
	    { grep -m3 FAIL $$log; echo "selftest: no broken router rule reported at $$period ns, see $$log"; exit 1; }; \
	  grep -m1 '$(ROUTER_MESSAGE)' $$log; \
	done
	@echo "selftest: the router rule's assertion failed a router that offers the next packet at once after a" \
	  "core reset request, at $(BENCH_PERIODS) ns, as it must"
