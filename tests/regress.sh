#!/bin/bash
# Usage: tests/regress.sh [WORK_FOLDER]
# REGRESS_DESIGN (the design file, design.json by default), REGRESS_SEEDS,
# REGRESS_RUNS (plusargs entries separated by ';'), REGRESS_JOBS and
# REGRESS_TIMEOUT (seconds per run), REGRESS_OPT (the C++ optimization, -O1)
# and REGRESS_PLUSARGS (added to every run, none by default) replace the
# defaults.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${1:-$root/build/prescot_dsf/regress}")
seeds=${REGRESS_SEEDS:-"1 2 3 4 5 6 7 8 9 10"}
jobs=${REGRESS_JOBS:-4}
limit=${REGRESS_TIMEOUT:-900}
optimize=${REGRESS_OPT:--O1}
design_file=${REGRESS_DESIGN:-design.json}
extra=${REGRESS_PLUSARGS-}

# TOOLS AND FILES
for tool in verilator python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL $tool not found"
    exit 1
  fi
done
if [ -z "${PDK_ROOT:-}" ]; then
  echo "FAIL PDK_ROOT is not set"
  exit 1
fi
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mapfile -t design < <(cd "$root" && python3 -c '
import json
for name in json.load(open("'"$design_file"'"))["files"]:
    print("'"$root"'/" + name)')
mapfile -t macros < <(cd "$root" && python3 -c '
import json
for name in json.load(open("'"$design_file"'"))["macros"]:
    print("'"$srams"'/" + name + ".v")')
mapfile -t bench < <(cd "$root" && python3 -c '
import json
for name in json.load(open("'"$design_file"'"))["bench"]["files"]:
    print("'"$root"'/" + name)')
mapfile -t includes < <(cd "$root" && python3 -c '
import json
for name in json.load(open("'"$design_file"'"))["bench"]["inc"]:
    print("-I'"$root"'/" + name)')
period=$(cd "$root" && python3 -c 'import json; print(json.load(open("'"$design_file"'"))["clocks"][0]["period_ns"])')
if [ -n "${REGRESS_RUNS:-}" ]; then
  IFS=';' read -r -a runs <<< "$REGRESS_RUNS"
else
  mapfile -t runs < <(cd "$root" && python3 -c '
import json
for entry in json.load(open("'"$design_file"'"))["bench"]["plusargs"]:
    print(entry)')
fi
if [ ${#design[@]} -eq 0 ] || [ ${#macros[@]} -eq 0 ] || [ ${#bench[@]} -eq 0 ] || [ ${#runs[@]} -eq 0 ] \
   || [ -z "$period" ]; then
  echo "FAIL $design_file names no design files, macros, bench files, bench runs or clock period"
  exit 1
fi
sources=("${design[@]}" "${macros[@]}" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "${bench[@]}"
         "$root/tests/data_wait_monitor.sv")
for file in "${sources[@]}" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file"
    exit 1
  fi
done

# BUILD
# Split C++ at -O1 builds in minutes, where one -O2 unit of this bench takes half an hour.
rm -rf "$work"
mkdir -p "$work/logs"
start=$(date +%s)
if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
       -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
       --top-module prescot_dsf_tb "${includes[@]}" -I"$root/rtl" -Mdir "$work/obj" -o bench -j 4 \
       --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=$optimize OPT_GLOBAL=$optimize" \
       "${sources[@]}" -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" > "$work/build.log" 2>&1; then
  grep "^%Error" "$work/build.log" | head -20
  echo "FAIL Verilator could not build the bench (see $work/build.log)"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s from $root (${#runs[@]} runs, seeds $seeds)"

# RUNS
# One job per run and seed, each writing its own log and result line. Lines
# are printed in run order as soon as every earlier job has finished.
run_one() {
  local index=$1 plusargs=$2 seed=$3 name log started status verdict cycles time first
  name=$(sed 's/^+//; s/ +/,/g' <<< "$plusargs")
  log=$work/logs/${name//[^A-Za-z0-9_=,]/_},seed=$seed.log
  started=$(date +%s)
  (cd "$root" && timeout "$limit" "$work/obj/bench" +verilator+seed+1 $plusargs $extra +seed=$seed +period_ns=$period) > "$log" 2>&1
  status=$?
  verdict=FAIL
  first=""
  if grep -q "BENCH FAIL" "$log"; then
    first=$(grep -m1 "^cycle [0-9]* (" "$log" || grep -m1 "BENCH FAIL" "$log")
  elif grep -q "^%Error\|Assertion failed" "$log"; then
    first=$(grep -m1 "^%Error\|Assertion failed" "$log")
  elif [ $status -eq 124 ]; then
    first="no verdict, killed after $limit s"
  elif [ "$(grep -v '^- \|^DATA WAIT\|^$' "$log" | tail -1)" != "BENCH PASS" ]; then
    first="no verdict, exit $status: $(grep -v '^$' "$log" | tail -1)"
  elif [ $status -ne 0 ]; then
    first="exit $status after BENCH PASS"
  else
    verdict=PASS
  fi
  if [ $verdict = PASS ] && ! grep -q "^DATA WAIT " "$log"; then
    verdict=FAIL
    first="no data wait summary"
  fi
  cycles=$(grep -m1 -o "^DATA WAIT .* after [0-9]* cycles" "$log" | grep -o "[0-9]* cycles$" | cut -d' ' -f1)
  time=$(grep -m1 -o "^DATA WAIT .* after [0-9]* cycles, [0-9.]* us" "$log" | grep -o "[0-9.]* us$")
  printf '%-20s seed %2d  %s  %8s cycles  %10s  wall %3d s  %s\n' "$name" "$seed" "$verdict" "${cycles:--}" \
    "${time:--}" $(( $(date +%s) - started )) "$first" > "$work/result.$index"
}

index=0
printed=0
for plusargs in "${runs[@]}"; do
  for seed in $seeds; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
      while [ -f "$work/result.$printed" ]; do cat "$work/result.$printed"; printed=$((printed + 1)); done
    done
    run_one $index "$plusargs" $seed &
    index=$((index + 1))
  done
done
wait
while [ $printed -lt $index ]; do
  if [ -f "$work/result.$printed" ]; then
    cat "$work/result.$printed"
  else
    echo "run $printed left no result"
  fi
  printed=$((printed + 1))
done

# SUMMARY
cat "$work"/result.* > "$work/results.txt" 2>/dev/null
grep -h "^DATA WAIT " "$work"/logs/*.log > "$work/data_wait.txt"
passed=$(grep -c "  PASS  " "$work/results.txt")
python3 - "$work/data_wait.txt" <<'EOF'
import re, sys
rows = []
for line in open(sys.argv[1]):
    match = re.match(r"DATA WAIT test=(\S+) seed=(\d+) longest (\d+) slots channel (\d+)", line)
    if match:
        rows.append((int(match.group(3)), match.group(1), int(match.group(2)), int(match.group(4))))
if rows:
    slots, test, seed, channel = max(rows, key=lambda row: (row[0], -row[2]))
    print(f"data wait: longest {slots} packet slots (test={test} seed={seed} channel {channel}), "
          f"{len(rows)} runs measured")
else:
    print("data wait: no run printed a summary")
EOF
total=$index
echo "regress: $passed of $total passed ($(( $(date +%s) - start )) s, logs in $work/logs)"
[ "$passed" -eq "$total" ]
