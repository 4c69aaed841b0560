# ---------------------------------------------------------------------------
# checks.mk  Own checks of a patched layout
# ---------------------------------------------------------------------------
# The spare, scan and floorplan checks of the base read the patched layout
# with its edit list and spare map, and the patch's endpoint slacks are
# compared with the base's. The layout is read as it stands, so none of
# these targets starts a layout step. Their self-tests need no fix.
ECO_SELFTEST := $(FLOW_BUILD)/eco_selftest

.PHONY: eco-check-spares-selftest eco-check-scan-selftest eco-check-floorplan-selftest eco-compare-slack-selftest

ifneq ($(ECO_GIVEN),)

ECO_DEF          := $(ECO_BUILD)/6_final.def
ECO_SPARE_MAP    := $(ECO_BUILD)/6_final.spares.csv
ECO_SPARE_REPORT := $(ECO_BUILD)/6_final.spares.txt

# ---------------------------------------------------------------------------
# Spare cells of the patched layout
# ---------------------------------------------------------------------------
# The map marks each spare used or unused and lists the replaced gates. It is
# written whenever the DEF reads, so it also records a failing layout.
eco-spare-map:
	@test -f $(ECO_DEF) || { echo "FAIL spares: no $(ECO_DEF), the patched layout is not built"; exit 1; }
	@rm -f $(ECO_SPARE_MAP).new $(ECO_SPARE_REPORT).new
	@$(SPARE_CHECK) --edits $(ECO_EDITS) --map $(ECO_SPARE_MAP).new --report $(ECO_SPARE_REPORT).new \
	  $(ECO_DEF) > /dev/null; \
	  test -f $(ECO_SPARE_MAP).new || { cat $(ECO_SPARE_REPORT).new; echo "FAIL spares: no map of $(ECO_DEF)"; exit 1; }
	@mv $(ECO_SPARE_MAP).new $(ECO_SPARE_MAP)
	@mv $(ECO_SPARE_REPORT).new $(ECO_SPARE_REPORT)

eco-check-spares: eco-spare-map
	@cat $(ECO_SPARE_REPORT)
	@tail -n 1 $(ECO_SPARE_REPORT) | grep -q "^spares: PASS$$"

# ---------------------------------------------------------------------------
# Scan chains and floorplan rules of the patched layout
# ---------------------------------------------------------------------------
# The base's scan target runs on the patched layout's folders, with the
# patched layout's spare map and without the fix's stage.
eco-check-scan: eco-spare-map
	@$(MAKE) --no-print-directory check-scan BUILD=$(ECO_BUILD) CHECKS=$(ECO_CHECKS) SCAN_SPARE_MAP=$(ECO_SPARE_MAP) \
	  ECO_EDITS= ECO_NAME=

# The patch keeps the base's floorplan.
eco-check-floorplan: eco-spare-map
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --lef-dir $(PLATFORM)/lef \
	  --floorplan $(ECO_BASE)/2_floorplan.def --spare-map $(ECO_SPARE_MAP) $(ECO_DEF)

# ---------------------------------------------------------------------------
# Endpoint slacks of the patch against the base
# ---------------------------------------------------------------------------
# Every setup endpoint at SS and hold endpoint at FF of both clocks, at the
# layout's grade. The patched endpoints must keep the setup and hold floors
# of scripts/compare_slack.py, and every other endpoint its base slack within
# that script's limit, unless the fix's exception list gives the cause.
# ECO_PATCHED names the endpoint pins that the fix changes (a $ in a pin
# name is given as $$). A table is timed again when its netlist, parasitics,
# script or constraints are newer.
ECO_SLACK      := $(ECO_BUILD)/slack
ECO_PATCHED    ?=
ECO_EXCEPTIONS ?= eco/$(ECO_NAME)_slack_exceptions.txt

eco-compare-slack: scripts/endpoint_slacks.tcl scripts/compare_slack.py
	@test -n "$(ECO_PATCHED)" || { echo "FAIL slack: no patched endpoint, give ECO_PATCHED=PIN"; exit 1; }
	@test -f $(ECO_EXCEPTIONS) || { echo "FAIL slack: no exception list $(ECO_EXCEPTIONS)"; exit 1; }
	@for input in $(ECO_BASE)/6_final.v $(ECO_BASE)/6_final.spef $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.spef; do \
	  test -f $$input || { echo "FAIL slack: no $$input"; exit 1; }; done
	@mkdir -p $(ECO_SLACK)
	@for side in base eco; do \
	  folder=$(ECO_BASE); [ $$side = eco ] && folder=$(ECO_BUILD); \
	  for corner in SS FF; do \
	    table=$(ECO_SLACK)/$${side}_$$corner.csv; fresh=yes; \
	    for input in $$folder/6_final.v $$folder/6_final.spef scripts/endpoint_slacks.tcl $(CONSTRAINTS); do \
	      [ -f $$table ] && [ $$table -nt $$input ] || fresh=no; done; \
	    [ $$fresh = yes ] && continue; \
	    rm -f $$table; \
	    $(SLACK_ENV) SLACKS_NETLIST=$$folder/6_final.v SLACKS_SPEF=$$folder/6_final.spef SLACKS_CORNER=$$corner \
	      SLACKS_OUT=$$table $(STA) scripts/endpoint_slacks.tcl > $(ECO_SLACK)/$${side}_$$corner.log 2>&1 || \
	      { tail -5 $(ECO_SLACK)/$${side}_$$corner.log; rm -f $$table; exit 1; }; \
	    grep "^slacks:" $(ECO_SLACK)/$${side}_$$corner.log; done; done
	@$(PYTHON) scripts/compare_slack.py --base $(ECO_SLACK)/base_SS.csv $(ECO_SLACK)/base_FF.csv \
	  --eco $(ECO_SLACK)/eco_SS.csv $(ECO_SLACK)/eco_FF.csv $(ECO_PATCHED:%=--patched '%') \
	  --exceptions $(ECO_EXCEPTIONS) > $(ECO_SLACK)/report.txt; status=$$?; cat $(ECO_SLACK)/report.txt; exit $$status

endif

SLACK_ENV = FLOW_HOME=$(FLOW_HOME) GRADE=$(LAYOUT_GRADE) SLACKS_SDC=$(FUNC_SDC)

# ---------------------------------------------------------------------------
# Self-tests of the spare check by edit list
# ---------------------------------------------------------------------------
# The small patched layout uses a spare AND2 and a spare flip-flop, moves a
# pin and replaces a NOR2. Its copies connect an unlisted spare, leave a used
# pin on its tie net, connect the replaced gate's output and miss the move.
ECO_CASE       := tests/cases/eco_patched
ECO_CASE_EDITS := tests/cases/eco_patched_edits.txt
ECO_FAULTS     := unlisted tie_left replaced_output move_missed

eco-check-spares-selftest: scripts/check_spares.py $(ECO_CASE).py $(ECO_CASE).def $(ECO_CASE_EDITS) \
                            $(ECO_CASE).spares.csv
	@mkdir -p $(ECO_SELFTEST)
	@$(SPARE_CHECK) --edits $(ECO_CASE_EDITS) --map $(ECO_SELFTEST)/patched.spares.csv $(ECO_CASE).def \
	  > $(ECO_SELFTEST)/patched.log || { cat $(ECO_SELFTEST)/patched.log; \
	  echo "selftest: the spare check failed the listed patch"; exit 1; }
	@grep -q "^spares: 2 used, 32 unused, 1 replaced gates$$" $(ECO_SELFTEST)/patched.log
	@grep -q "^spares: replaced u_front_end.old_gate (NOR2xp33_ASAP7_75t_R): inputs on spare_1_0_tielo_net," \
	  $(ECO_SELFTEST)/patched.log
	@grep -q "^spares: reach of the unused spares is reported, not checked, on a patched layout: 1 logic cells" \
	  $(ECO_SELFTEST)/patched.log
	@sed 1d $(ECO_CASE).spares.csv > $(ECO_SELFTEST)/expected.spares.csv
	@sed 1d $(ECO_SELFTEST)/patched.spares.csv | cmp -s - $(ECO_SELFTEST)/expected.spares.csv || \
	  { echo "selftest: the map of the patch differs from $(ECO_CASE).spares.csv"; exit 1; }
	@for fault in $(ECO_FAULTS); do \
	  $(PYTHON) $(ECO_CASE).py --out $(ECO_SELFTEST) --fault $$fault > /dev/null || exit 1; \
	  if $(SPARE_CHECK) --edits $(ECO_CASE_EDITS) $(ECO_SELFTEST)/eco_patched_$$fault.def \
	      > $(ECO_SELFTEST)/$$fault.log; then \
	    cat $(ECO_SELFTEST)/$$fault.log; echo "selftest: the spare check passed the $$fault copy"; exit 1; fi; done
	@grep -q "^FAIL spares: spare_1_0_or2 is connected, and $(ECO_CASE_EDITS) does not list it$$" \
	  $(ECO_SELFTEST)/unlisted.log
	@grep -q "^FAIL spares: used spare_0_0_and2/B is on spare_0_0_tielo_net, the edits give adj_tvalid$$" \
	  $(ECO_SELFTEST)/tie_left.log
	@grep -q "^FAIL spares: replaced u_front_end.old_gate/Y is connected to old_out$$" $(ECO_SELFTEST)/replaced_output.log
	@grep -q "^FAIL spares: moved pin u_front_end.row_load/A is on term, the edits give eco_fault$$" \
	  $(ECO_SELFTEST)/move_missed.log
	@for fault in tie_left replaced_output move_missed; do \
	  grep -q "^spares: FAIL, 1 problems$$" $(ECO_SELFTEST)/$$fault.log || \
	    { echo "selftest: the $$fault copy failed on more than its fault"; exit 1; }; done
	@if $(SPARE_CHECK) $(ECO_CASE).def > $(ECO_SELFTEST)/without_edits.log; then \
	  echo "selftest: the spare check passed the patch without its edit list"; exit 1; fi
	@grep -q "^FAIL spares: spare_0_0_and2/Y is connected to eco_fault$$" $(ECO_SELFTEST)/without_edits.log
	@grep -q "^FAIL spares: unit u_front_end has 24 spare gates within 20 um, fewer than 50$$" \
	  $(ECO_SELFTEST)/without_edits.log
	@printf 'spare spare_0_0_and2 A\n' > $(ECO_SELFTEST)/unparsed_edits.txt
	@if $(SPARE_CHECK) --edits $(ECO_SELFTEST)/unparsed_edits.txt $(ECO_CASE).def > $(ECO_SELFTEST)/unparsed.log; then \
	  echo "selftest: the spare check passed an unparsed edit"; exit 1; fi
	@grep -q "^FAIL spares: input: .*unparsed_edits.txt line 1: unparsed edit 'spare spare_0_0_and2 A'$$" \
	  $(ECO_SELFTEST)/unparsed.log
	@echo "selftest: the spare check of a patched layout passed the listed patch and failed an unlisted spare," \
	  "a used pin on its tie net, a connected replaced gate, a missed move, the patch without its edits and an" \
	  "unparsed edit, as it must"

# ---------------------------------------------------------------------------
# Self-tests of the scan and floorplan checks with a spare map
# ---------------------------------------------------------------------------
# The small patched layout's used spare flip-flop is in no chain. Its map
# without the use column exempts it, as the base's map does.
ECO_CASE_MAP   := $(ECO_CASE).spares.csv
ECO_CASE_CHAIN := tests/cases/eco_one_chain.tcl

eco-check-scan-selftest: scripts/scan_chains.py scripts/spare_map.py $(ECO_CASE).v $(ECO_CASE).def $(ECO_CASE_MAP)
	@mkdir -p $(ECO_SELFTEST)
	@if $(PYTHON) scripts/scan_chains.py $(ECO_CASE).v --chains 1 --domain core_clk=0-0 --spares-def $(ECO_CASE).def \
	    --spare-prefix $(SPARE_PREFIX) --spare-map $(ECO_CASE_MAP) > $(ECO_SELFTEST)/scan_used.log; then \
	  cat $(ECO_SELFTEST)/scan_used.log; echo "selftest: the tracer passed a used spare flip-flop in no chain"; exit 1; fi
	@grep -q "^trace: 1 spare cells that $(ECO_CASE_MAP) does not mark unused stay checked: spare_0_0_dff_r$$" \
	  $(ECO_SELFTEST)/scan_used.log
	@grep -q "^trace: 1 of 3 scan flip-flops are in no chain: spare_0_0_dff_r$$" $(ECO_SELFTEST)/scan_used.log
	@cut -d, -f1-5 $(ECO_CASE_MAP) > $(ECO_SELFTEST)/base_style.spares.csv
	@$(PYTHON) scripts/scan_chains.py $(ECO_CASE).v --chains 1 --domain core_clk=0-0 --spares-def $(ECO_CASE).def \
	  --spare-prefix $(SPARE_PREFIX) --spare-map $(ECO_SELFTEST)/base_style.spares.csv \
	  > $(ECO_SELFTEST)/scan_base_map.log || { cat $(ECO_SELFTEST)/scan_base_map.log; \
	  echo "selftest: the tracer did not exempt every spare with a map without the use column"; exit 1; }
	@grep -q "^trace: 4 spare flip-flops and 2 spare clock gates exempted" $(ECO_SELFTEST)/scan_base_map.log
	@sed 's/,used$$/,spent/' $(ECO_CASE_MAP) > $(ECO_SELFTEST)/bad_use.spares.csv
	@if $(PYTHON) scripts/scan_chains.py $(ECO_CASE).v --chains 1 --domain core_clk=0-0 --spares-def $(ECO_CASE).def \
	    --spare-prefix $(SPARE_PREFIX) --spare-map $(ECO_SELFTEST)/bad_use.spares.csv \
	    > $(ECO_SELFTEST)/scan_bad_map.log; then echo "selftest: the tracer read an unparsed map"; exit 1; fi
	@grep -q "^trace: .*bad_use.spares.csv line [0-9]*: unparsed line 'spare_0_0_and2,.*,spent'$$" \
	  $(ECO_SELFTEST)/scan_bad_map.log
	@echo "selftest: the tracer failed a used spare flip-flop in no chain and an unparsed map, and exempted every" \
	  "spare with a map without the use column, as it must"

# The small layout breaks the outline, utilization and macro rules, so only
# its chain lines are read.
eco-check-floorplan-selftest: scripts/check_floorplan.py scripts/spare_map.py $(ECO_CASE).def $(ECO_CASE_MAP) \
                               $(ECO_CASE_CHAIN)
	@mkdir -p $(ECO_SELFTEST)
	@if $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl $(ECO_CASE_CHAIN) --lef-dir $(PLATFORM)/lef \
	    --spare-map $(ECO_CASE_MAP) $(ECO_CASE).def > $(ECO_SELFTEST)/floorplan_used.log; then \
	  cat $(ECO_SELFTEST)/floorplan_used.log; echo "selftest: the floorplan check passed a bad case"; exit 1; fi
	@grep -q "^chains: 1 spare flip-flops that $(ECO_CASE_MAP) does not mark unused stay checked: spare_0_0_dff_r$$" \
	  $(ECO_SELFTEST)/floorplan_used.log
	@grep -q "^FAIL chains: 1 scan flip-flops in no chain: spare_0_0_dff_r$$" $(ECO_SELFTEST)/floorplan_used.log
	@cut -d, -f1-5 $(ECO_CASE_MAP) > $(ECO_SELFTEST)/base_style.spares.csv
	@$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl $(ECO_CASE_CHAIN) --lef-dir $(PLATFORM)/lef \
	  --spare-map $(ECO_SELFTEST)/base_style.spares.csv $(ECO_CASE).def > $(ECO_SELFTEST)/floorplan_base_map.log; \
	  grep -q "^PASS chains: 1 chains of 2 to 2 flip-flops" $(ECO_SELFTEST)/floorplan_base_map.log || \
	  { cat $(ECO_SELFTEST)/floorplan_base_map.log; \
	    echo "selftest: the floorplan check did not exempt every spare with a map without the use column"; exit 1; }
	@grep -q "^chains: 4 spare flip-flops ($(SPARE_PREFIX)\*) exempted" $(ECO_SELFTEST)/floorplan_base_map.log
	@echo "selftest: the floorplan check failed a used spare flip-flop in no chain and exempted every spare with a" \
	  "map without the use column, as it must"

# ---------------------------------------------------------------------------
# Self-test of the slack comparison
# ---------------------------------------------------------------------------
# The good patch keeps its patched endpoint above both floors and one
# endpoint 9 ps off by an exception. The bad patch misses both floors, moves
# an endpoint 7 ps, loses one endpoint and gains another. The timing script
# runs on a small netlist with endpoints on both clocks and one crossing,
# whose parasitics lack one net in a second copy.
ECO_SLACK_CASE = $(PYTHON) scripts/compare_slack.py --base tests/cases/eco_slack_base.csv --patched fix/D

eco-compare-slack-selftest: scripts/compare_slack.py scripts/endpoint_slacks.tcl tests/cases/eco_slack_base.csv \
                             tests/cases/eco_slack_good.csv tests/cases/eco_slack_bad.csv \
                             tests/cases/eco_slack_exceptions.txt tests/cases/eco_slack_small.v \
                             tests/cases/power_bad_spef.py
	@mkdir -p $(ECO_SELFTEST)
	@$(ECO_SLACK_CASE) --eco tests/cases/eco_slack_good.csv --exceptions tests/cases/eco_slack_exceptions.txt \
	  > $(ECO_SELFTEST)/slack_good.log || { cat $(ECO_SELFTEST)/slack_good.log; \
	  echo "selftest: the slack comparison failed a patch within its rules"; exit 1; }
	@grep -q "^slack: excepted r1/D setup SS -9.000 ps" $(ECO_SELFTEST)/slack_good.log
	@if $(ECO_SLACK_CASE) --eco tests/cases/eco_slack_bad.csv --exceptions tests/cases/eco_slack_exceptions.txt \
	    > $(ECO_SELFTEST)/slack_bad.log; then \
	  cat $(ECO_SELFTEST)/slack_bad.log; echo "selftest: the slack comparison passed a bad patch"; exit 1; fi
	@grep -q "^FAIL slack: patched fix/D setup at SS 19.000 ps, under the 20.0 ps floor$$" $(ECO_SELFTEST)/slack_bad.log
	@grep -q "^FAIL slack: patched fix/D hold at FF 8.000 ps, under the 10.0 ps floor$$" $(ECO_SELFTEST)/slack_bad.log
	@grep -q "^FAIL slack: 1 endpoints missing from the patch, first r3/D setup SS$$" $(ECO_SELFTEST)/slack_bad.log
	@grep -q "^FAIL slack: 1 endpoints missing from the base, first r4/D setup SS$$" $(ECO_SELFTEST)/slack_bad.log
	@grep -q "^FAIL slack: r0/D setup SS +7.000 ps from the base (100.000 to 107.000 ps), over 5.0 ps$$" \
	  $(ECO_SELFTEST)/slack_bad.log
	@test "$$(grep -c '^FAIL slack: ' $(ECO_SELFTEST)/slack_bad.log)" -eq 5 || \
	  { echo "selftest: the bad patch failed on more than its five faults"; exit 1; }
	@{ cat tests/cases/eco_slack_good.csv; echo "r5/D,setup,SS,fast"; } > $(ECO_SELFTEST)/slack_unparsed.csv
	@if $(ECO_SLACK_CASE) --eco $(ECO_SELFTEST)/slack_unparsed.csv --exceptions tests/cases/eco_slack_exceptions.txt \
	    > $(ECO_SELFTEST)/slack_unparsed.log; then echo "selftest: the slack comparison passed an unparsed line"; exit 1; fi
	@grep -q "^FAIL slack: input: .*slack_unparsed.csv line [0-9]*: unparsed line 'r5/D,setup,SS,fast'$$" \
	  $(ECO_SELFTEST)/slack_unparsed.log
	@sed 's/^# clock core_clk 833.000 ps$$/# clock core_clk 909.000 ps/' tests/cases/eco_slack_good.csv \
	  > $(ECO_SELFTEST)/slack_period.csv
	@if $(ECO_SLACK_CASE) --eco $(ECO_SELFTEST)/slack_period.csv --exceptions tests/cases/eco_slack_exceptions.txt \
	    > $(ECO_SELFTEST)/slack_period.log; then echo "selftest: the slack comparison passed another period"; exit 1; fi
	@grep -q "^FAIL slack: core_clk is timed at 833.000 ps in the base and 909.000 ps in the patch$$" \
	  $(ECO_SELFTEST)/slack_period.log
	@if $(ECO_SLACK_CASE) --eco $(ECO_SELFTEST)/slack_missing.csv --exceptions tests/cases/eco_slack_exceptions.txt \
	    > $(ECO_SELFTEST)/slack_missing.log; then echo "selftest: the slack comparison passed a missing table"; exit 1; fi
	@grep -q "^FAIL slack: input: .*slack_missing.csv" $(ECO_SELFTEST)/slack_missing.log
	@echo "r1/D setup SS" > $(ECO_SELFTEST)/slack_exceptions.txt
	@if $(ECO_SLACK_CASE) --eco tests/cases/eco_slack_good.csv --exceptions $(ECO_SELFTEST)/slack_exceptions.txt \
	    > $(ECO_SELFTEST)/slack_exception.log; then echo "selftest: the slack comparison passed an exception without cause"; \
	  exit 1; fi
	@grep -q "^FAIL slack: input: .*slack_exceptions.txt line 1: unparsed exception 'r1/D setup SS'" \
	  $(ECO_SELFTEST)/slack_exception.log
	@$(PYTHON) tests/cases/power_bad_spef.py tests/cases/eco_slack_small.v > $(ECO_SELFTEST)/slack_small.spef 2> /dev/null
	@$(PYTHON) tests/cases/power_bad_spef.py tests/cases/eco_slack_small.v --leave-out core_d \
	  > $(ECO_SELFTEST)/slack_short.spef 2> /dev/null
	@for corner in SS FF; do \
	  $(SLACK_ENV) SLACKS_NETLIST=tests/cases/eco_slack_small.v SLACKS_SPEF=$(ECO_SELFTEST)/slack_small.spef \
	    SLACKS_CORNER=$$corner SLACKS_OUT=$(ECO_SELFTEST)/slack_small_$$corner.csv $(STA) scripts/endpoint_slacks.tcl \
	    > $(ECO_SELFTEST)/slack_small_$$corner.log 2>&1 || { tail -5 $(ECO_SELFTEST)/slack_small_$$corner.log; \
	    echo "selftest: the timing script failed on the small netlist at $$corner"; exit 1; }; done
	@printf '# endpoint  check  corner  cause\n' > $(ECO_SELFTEST)/slack_no_exceptions.txt
	@$(PYTHON) scripts/compare_slack.py --base $(ECO_SELFTEST)/slack_small_SS.csv $(ECO_SELFTEST)/slack_small_FF.csv \
	  --eco $(ECO_SELFTEST)/slack_small_SS.csv $(ECO_SELFTEST)/slack_small_FF.csv --patched core_reg/D \
	  --exceptions $(ECO_SELFTEST)/slack_no_exceptions.txt > $(ECO_SELFTEST)/slack_small.log || { cat $(ECO_SELFTEST)/slack_small.log; \
	  echo "selftest: the small netlist's tables failed against themselves"; exit 1; }
	@grep -q "^slacks: 6 setup endpoints at SS (2 core_clk, 3 noc_clk, 1 path delay, 0 in two groups)" \
	  $(ECO_SELFTEST)/slack_small_SS.log
	@grep -q "^slacks: 5 hold endpoints at FF (2 core_clk, 3 noc_clk, 0 in two groups)" $(ECO_SELFTEST)/slack_small_FF.log
	@grep -q "^slack: 9 endpoints compared, 0 differ from the base" $(ECO_SELFTEST)/slack_small.log
	@rm -f $(ECO_SELFTEST)/slack_short.csv
	@if $(SLACK_ENV) SLACKS_NETLIST=tests/cases/eco_slack_small.v SLACKS_SPEF=$(ECO_SELFTEST)/slack_short.spef \
	    SLACKS_CORNER=SS SLACKS_OUT=$(ECO_SELFTEST)/slack_short.csv $(STA) scripts/endpoint_slacks.tcl \
	    > $(ECO_SELFTEST)/slack_short.log 2>&1; then echo "selftest: the timing script ran without a net's parasitics"; \
	  exit 1; fi
	@grep -q "slacks: 1 loaded nets without parasitics from .*slack_short.spef, first core_step/Y" \
	  $(ECO_SELFTEST)/slack_short.log
	@test ! -f $(ECO_SELFTEST)/slack_short.csv || { echo "selftest: the timing script wrote a table"; exit 1; }
	@echo "selftest: the slack comparison failed both floors, an endpoint 7 ps off, a lost and a gained endpoint," \
	  "an unparsed line, another period, a missing table and an exception without cause, and the timing script" \
	  "stopped on a net without parasitics, as they must"
