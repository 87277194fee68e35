#!/bin/bash
# Usage: tests/run_fourstate.sh [NETLIST] [+plusarg ...]
# Without NETLIST the RTL files of DESIGN_FILE (design.json by default) are simulated.
# Seen to fail: "tests/run_fourstate.sh +skip_rst_n" (rst_n never asserted) ends with
# 13 failed. A repository copy whose dsf_axil_slave has the line "axil_rvalid <= 1'b0;"
# deleted from its reset branch fails on axil_arready, axil_rvalid and the reads.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=""
plusargs=()
for argument in "$@"; do
  case "$argument" in
    +*) plusargs+=("$argument") ;;
    *) netlist=$(realpath "$argument") ;;
  esac
done

finish() {
  echo "$1 passed, $2 failed"
  rm -rf "${work:-}"
  [ "$2" -eq 0 ] && [ "$1" -gt 0 ]
  exit $?
}

# TOOLS AND FILES
for tool in iverilog vvp python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL $tool not found"
    finish 0 1
  fi
done
if [ -z "${PDK_ROOT:-}" ]; then
  echo "FAIL PDK_ROOT is not set"
  finish 0 1
fi
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

if [ -n "$netlist" ]; then
  design=("$netlist")
else
  mapfile -t design < <(cd "$root" && python3 -c '
import json
for name in json.load(open("'"${DESIGN_FILE:-design.json}"'"))["files"]:
    print("'"$root"'/" + name)')
fi
mapfile -t macros < <(cd "$root" && python3 -c '
import json
for name in json.load(open("'"${DESIGN_FILE:-design.json}"'"))["macros"]:
    print("'"$srams"'/" + name + ".v")')

sources=("${design[@]}" "${macros[@]}" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
         "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$root/tests/fourstate_tb.sv")
if [ ${#design[@]} -eq 0 ] || [ ${#macros[@]} -eq 0 ]; then
  echo "FAIL no design or macro files found"
  finish 0 1
fi
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file"
    finish 0 1
  fi
done

# BUILD
work=$(mktemp -d "${TMPDIR:-/tmp}/fourstate.XXXXXX")
if [ -n "$netlist" ]; then
  echo "netlist: $netlist"
else
  echo "rtl: ${#design[@]} files from ${DESIGN_FILE:-design.json}"
fi

# Icarus prints a "sorry" for each conditional path in the kit's specify blocks and
# for part selects in always_comb sensitivity; both are harmless and filtered.
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s fourstate_tb -o "$work/fourstate.vvp" \
  "${sources[@]}" > "$work/build.log" 2>&1
build_status=$?
grep -v "ifnone with an edge-sensitive path\|constant selects in always_\* processes" "$work/build.log" | head -40
if [ $build_status -ne 0 ]; then
  echo "FAIL Icarus could not build the simulation"
  finish 0 1
fi

# SIMULATION
timeout 900 vvp -n "$work/fourstate.vvp" "${plusargs[@]}" > "$work/sim.log" 2>&1
sim_status=$?
grep "^NOTE\|^ERROR" "$work/sim.log" | head -60
grep "^PASS\|^FAIL" "$work/sim.log"
passed=$(grep -c "^PASS" "$work/sim.log")
failed=$(grep -c "^FAIL" "$work/sim.log")
if ! grep -q "^FOURSTATE END" "$work/sim.log"; then
  echo "FAIL simulation did not reach its end (vvp status $sim_status)"
  tail -5 "$work/sim.log"
  failed=$((failed + 1))
fi
finish "$passed" "$failed"
