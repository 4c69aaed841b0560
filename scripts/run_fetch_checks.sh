#!/bin/bash
# ---------------------------------------------------------------------------
# run_fetch_checks.sh  Bench runs with the fetch-stop checks bound in
# ---------------------------------------------------------------------------
# Usage: DESIGN_JSON=FILE PERIOD_NS=NS scripts/run_fetch_checks.sh BENCH_DIR [RUN_LIST]
#
# BENCH_DIR/obj/bench must be built with tests/fetch_checks.sv. RUN_LIST
# holds one line of plusargs a run and defaults to the bench runs of the
# design file. Each run must pass and print its cover line, and over all
# runs every cover must be hit.
set -u

out=${1:?usage: scripts/run_fetch_checks.sh BENCH_DIR [RUN_LIST]}
list=${2:-}
design=${DESIGN_JSON:?DESIGN_JSON must name the design file}
period=${PERIOD_NS:?PERIOD_NS must give the core_clk period}

if [ ! -x "$out/obj/bench" ]; then
  echo "FAIL fetch checks: no bench in $out/obj"
  exit 1
fi
if [ -z "$list" ]; then
  list="$out/runs.txt"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design" \
    > "$list" || { echo "FAIL fetch checks: no bench runs in $design"; exit 1; }
fi

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
status=0
runs=0
: > "$out/covers.txt"
while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  runs=$((runs + 1))
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  log="$out/$name.log"
  timeout 60 "$out/obj/bench" +verilator+seed+1 $plusargs +period_ns="$period" > "$log" 2>&1
  adjacency=$(sed -n 's/^FETCH COVER adjacency //p' "$log")
  column=$(sed -n 's/^FETCH COVER column //p' "$log")
  if grep -q "^BENCH FAIL" "$log" || [ "$(grep -c '^BENCH PASS' "$log")" -ne 1 ]; then
    echo "FAIL fetch checks: $name, see $log"
    grep -m 3 "^BENCH FAIL" "$log"
    status=1
  elif [ "$(echo "$adjacency" | wc -w)" -ne 8 ] || [ "$(echo "$column" | wc -w)" -ne 2 ]; then
    echo "FAIL fetch checks: $name printed no cover lines, see $log"
    status=1
  else
    echo "PASS fetch checks: $name"
    echo "$adjacency $column" >> "$out/covers.txt"
  fi
done < "$list"
if [ $runs -eq 0 ]; then
  echo "FAIL fetch checks: no runs in $list"
  exit 1
fi

# ---------------------------------------------------------------------------
# Covers
# ---------------------------------------------------------------------------
# Pops past a row message with L = 0 and past the last index beat of a row,
# stops at the pass end and at other ends with a beat waiting, and column
# stops
if [ $status -eq 0 ]; then
  awk '{ for (i = 1; i < NF; i += 2) { name[i] = $i; total[i] += $(i + 1) } }
       END {
         for (i = 1; i in name; i += 2) {
           printf "%-18s %d\n", name[i], total[i]
           if (total[i] == 0) { printf "FAIL fetch checks: cover %s never hit\n", name[i]; missed = 1 }
         }
         exit missed
       }' "$out/covers.txt" || status=1
fi

[ $status -eq 0 ] && echo "fetch checks: every run passed and every cover was hit at $period ns"
exit $status
