#!/bin/bash
# Usage: tests/run_stamp_latency.sh [RTL_FOLDER]
# DESIGN_FILE (design.json by default) names the RTL and the bench. A
# RTL_FOLDER replaces the folders of its RTL files.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
design_file=${DESIGN_FILE:-design.json}
rtl=""
[ -z "${1:-}" ] || rtl=$(realpath "$1")
status=0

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
import json, os
for name in json.load(open("'"$design_file"'"))["files"]:
    print(os.path.join("'"$rtl"'", os.path.basename(name)) if "'"$rtl"'" else "'"$root"'/" + name)')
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
sources=("${design[@]}" "${macros[@]}" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
         "${bench[@]}" "$root/tests/stamp_latency_tb.sv")
if [ ${#design[@]} -eq 0 ] || [ ${#macros[@]} -eq 0 ]; then
  echo "FAIL no design or macro files found"
  exit 1
fi
for file in "${sources[@]}" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file"
    exit 1
  fi
done

# BUILD
# Assertions stay off, so that the measurement alone judges a faulty stamp stage.
# Split C++ at -O0 builds in minutes, where one unit of the 1.1 bench at the
# default -Os took over 100 minutes.
work=$(mktemp -d "${TMPDIR:-/tmp}/stamp_latency.XXXXXX")
trap 'rm -rf "$work"' EXIT
echo "rtl: ${rtl:-the files of $design_file}"
if ! verilator --binary --timing --no-assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
       -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module stamp_latency_tb "${includes[@]}" -Mdir "$work/obj" -o sim -j 4 \
       --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
       "${sources[@]}" -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" > "$work/build.log" 2>&1; then
  grep "^%Error" "$work/build.log" | head -20
  echo "FAIL Verilator could not build the stamp latency bench"
  exit 1
fi

# RUNS
for run in "+test=review_stamps +seed=1" "+test=workload +seed=2"; do
  echo "run $run"
  (cd "$root" && timeout 600 "$work/obj/sim" $run +period_ns=8.138) > "$work/run.log" 2>&1
  grep "^STAMP\|BENCH PASS\|BENCH FAIL" "$work/run.log" | head -40 | sed 's/^/  /'
  if ! grep -q "^STAMP LATENCY PASS" "$work/run.log"; then
    grep -q "^STAMP LATENCY FAIL" "$work/run.log" || echo "  FAIL the run ended without a stamp verdict"
    tail -3 "$work/run.log" | sed 's/^/  /'
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "stamp latency: PASS"
else
  echo "stamp latency: FAIL"
fi
exit $status
