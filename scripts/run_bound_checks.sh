#!/bin/bash
# ---------------------------------------------------------------------------
# run_bound_checks.sh  Bound assertions and selftests of the bench checks
# ---------------------------------------------------------------------------
# Usage: VERILATE=COMMAND DESIGN_JSON=FILE PERIOD_NS=NS scripts/run_bound_checks.sh BUILD_DIR [selftest]
#
# The sign-off bench may not bind into the design, so tb/bound_checks.sv is
# built here beside the bench files of the design file and every run is repeated.
# With selftest, a fault for each assertion is patched into a copy of one RTL
# file, and the assertion must fire. The drain bound after an error is then
# tightened by one beat, and the errors run must fail on it.
set -eu

out=${1:?usage: scripts/run_bound_checks.sh BUILD_DIR [selftest]}
mode=${2:-runs}
threads=${THREADS:-4}
verilate=${VERILATE:?VERILATE must name the bench compile command}
design=${DESIGN_JSON:?DESIGN_JSON must name the design file}
period=${PERIOD_NS:?PERIOD_NS must give the core_clk period of the grade}
mkdir -p "$out"

# Clock gate cells as a latch and an AND
cat > "$out/clock_gates.sv" <<'EOF'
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
EOF

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("'"$design"'"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("'"$design"'"))["bench"]["files"]))' |
        sed 's|\( [^ ]*\)tb/lintel_agg_tb.sv|\1tb/bound_checks.sv\1tb/lintel_agg_tb.sv|')
case "$bench" in
  *tb/bound_checks.sv*) ;;
  *) echo "FAIL bound checks: no bench top in the bench files of $design"; exit 1 ;;
esac

# build_bench DIR RTL_FILES
build_bench() {
  $verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --build-jobs "$threads" -O1 --Mdir "$1/obj" --top-module lintel_agg_tb -o bench \
    "$out/clock_gates.sv" models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv $2 $bench \
    > "$1/build.log" 2>&1 || { tail -20 "$1/build.log"; echo "FAIL bound checks: no build in $1"; exit 1; }
}

# ---------------------------------------------------------------------------
# Selftest
# ---------------------------------------------------------------------------
# fault CHECK FILE RUN SED: patch FILE, build, and expect CHECK to fire in RUN
status=0
fault() {
  dir="$out/$1"
  mkdir -p "$dir"
  sed "$4" "rtl/$2" > "$dir/$2"
  if cmp -s "rtl/$2" "$dir/$2"; then
    echo "FAIL bound checks: the selftest fault was not patched into $2"
    exit 1
  fi
  build_bench "$dir" "$(echo " $rtl " | sed "s| rtl/$2 | $dir/$2 |")"
  "$dir/obj/bench" +verilator+seed+1 "+test=$3" +seed=1 +period_ns=$period > "$dir/$3.log" 2>&1 || true
  if grep -q "^BENCH FAIL.*$1" "$dir/$3.log"; then
    echo "selftest: $1 fired in the $3 run on its fault, as it must"
  else
    echo "selftest: $1 did not fire in the $3 run on its fault, see $dir/$3.log"
    status=1
  fi
}

if [ "$mode" = selftest ]; then
  # The read enables leave the engine ungated, as before finding D3
  fault u_vector_halt_check layer_engine.sv errors \
    's/assign bank_rd_en = read_enable & {BANKS{run}};/assign bank_rd_en = read_enable;/'
  # The pointer never moves, so the lowest lane always wins
  fault u_bank_wait_check engine_round_robin.sv workload \
    "s/mask_next\[index\] = |(grant \& WIDTH'((1 << index) - 1));/mask_next[index] = 1'b1;/"
  # A refill of register 1 behind an older register 0 is taken as older
  fault u_issue_order_check engine_lane.sv workload \
    "/2'b10: begin/,/end/ s/older_next = 1'b0;/older_next = 1'b1;/"

  # The errors run fills the write path before its last error, so 68 beats leave
  mkdir -p "$out/drain"
  build_bench "$out/drain" "$rtl"
  "$out/drain/obj/bench" +verilator+seed+1 +test=errors +seed=1 +error_drain_beats=67 +period_ns=$period \
    > "$out/drain/errors.log" 2>&1 || true
  if grep -q "^BENCH FAIL.*at most 67 may leave" "$out/drain/errors.log"; then
    echo "selftest: the drain bound of 67 beats failed the errors run, as it must"
  else
    echo "selftest: the drain bound of 67 beats did not fail the errors run, see $out/drain/errors.log"
    status=1
  fi
  exit $status
fi

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
build_bench "$out" "$rtl"
rm -f "$out/failed"

python3 -c 'import json; print("\n".join(json.load(open("'"$design"'"))["bench"]["plusargs"]))' |
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  log="$out/$name.log"
  "$out/obj/bench" +verilator+seed+1 $plusargs +period_ns=$period > "$log" 2>&1 || true
  if grep -q "^BENCH FAIL" "$log" || [ "$(grep -c '^BENCH PASS' "$log")" -ne 1 ]; then
    echo "FAIL bound checks: $name, see $log"
    grep -m 3 "^BENCH FAIL" "$log" || true
    echo fail > "$out/failed"
  else
    echo "PASS bound checks: $name"
  fi
done

if [ -f "$out/failed" ]; then
  rm -f "$out/failed"
  exit 1
fi
