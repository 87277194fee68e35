#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
work=$(mktemp -d "${TMPDIR:-/tmp}/divider_first_rise.XXXXXX")
sources="$rtl/dsf_clock_mux.sv $rtl/dsf_sync.sv $rtl/dsf_clock_reset.sv $root/tests/divider_first_rise_tb.sv"
status=0

# Icarus prints a "sorry" for each conditional path in the kit's specify blocks, which it ignores.
iverilog -g2012 -o "$work/icarus.vvp" $sources "$kit/sg13g2_stdcell.v" "$kit/sg13g2_udp.v" 2> "$work/icarus_build.log" \
  && vvp -n "$work/icarus.vvp" "$@" > "$work/icarus.log" 2>&1
grep -v "ifnone with an edge-sensitive path" "$work/icarus_build.log"
{ grep "^FAIL" "$work/icarus.log" | head -10; grep "DIVIDER TEST" "$work/icarus.log"; } | sed 's/^/icarus: /'
grep -q "DIVIDER TEST PASS" "$work/icarus.log" || status=1

if verilator --binary --timing -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module divider_first_rise_tb \
     -Mdir "$work/verilator" -j 4 $sources -v "$kit/sg13g2_stdcell.v" -v "$kit/sg13g2_udp.v" > "$work/verilator_build.log" 2>&1; then
  "$work/verilator/Vdivider_first_rise_tb" "$@" > "$work/verilator.log" 2>&1
else
  tail -20 "$work/verilator_build.log"
fi
{ grep "^FAIL" "$work/verilator.log" | head -10; grep "DIVIDER TEST" "$work/verilator.log"; } 2>/dev/null | sed 's/^/verilator: /'
grep -q "DIVIDER TEST PASS" "$work/verilator.log" 2>/dev/null || status=1

rm -rf "$work"
exit $status
