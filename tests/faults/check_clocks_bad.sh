#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
export ODB="${ODB:-$root/build/prescot_dsf/final/prescot_dsf.odb}"
export SDC="${SDC:-$root/constraints/func.sdc}"
export MODE="${MODE:-func}"
export CORNER="${CORNER:-slow}"

if [ ! -r "$ODB" ]; then
  echo "check_clocks_bad: no routed database at $ODB, so the check was not shown to fail"
  exit 1
fi
work=$(mktemp -d "${TMPDIR:-/tmp}/check_clocks_bad.XXXXXX")
trap 'rm -rf "$work"' EXIT

# DAMAGED COPY
cat >"$work/damage.tcl" <<'TCL'
read_db $::env(ODB)
set best ""
set best_loads 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set loads 0
  foreach iterm [[$output getNet] getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK A_CLK}} { incr loads }
  }
  if {$loads > $best_loads} {
    set best $inst
    set best_loads $loads
  }
}
if {$best eq ""} {
  puts "no buffer drives a clock pin"
  exit 1
}
$best swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
puts "swapped [$best getName] ($best_loads clock pins) for sg13g2_dlygate4sd3_1"

# The drivers of the SRAM clock pins get the same weak cell, for the slew item.
set macro_drivers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        [$driver getInst] swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
        incr macro_drivers
      }
    }
  }
}
puts "swapped $macro_drivers SRAM clock-pin drivers for sg13g2_dlygate4sd3_1"
write_db $::env(DAMAGED_ODB)
TCL
DAMAGED_ODB="$work/damaged.odb" openroad -exit -no_init -no_splash "$work/damage.tcl" >"$work/damage.log" 2>&1 \
  || { cat "$work/damage.log"; echo "check_clocks_bad: could not make the damaged copy"; exit 1; }
grep '^swapped' "$work/damage.log"

# BOTH RUNS
openroad -exit -no_init -no_splash -threads 4 "$root/scripts/check_clocks.tcl" >"$work/good.log" 2>&1
good_status=$?
ODB="$work/damaged.odb" openroad -exit -no_init -no_splash -threads 4 "$root/scripts/check_clocks.tcl" >"$work/bad.log" 2>&1
bad_status=$?
good_failed=$(sed -n 's/^[0-9]* passed, \([0-9]*\) failed$/\1/p' "$work/good.log")
bad_failed=$(sed -n 's/^[0-9]* passed, \([0-9]*\) failed$/\1/p' "$work/bad.log")
grep -E 'FAIL' "$work/bad.log"
echo "original: exit $good_status, ${good_failed:-no} failed; damaged copy: exit $bad_status, ${bad_failed:-no} failed"

if ! grep -q 'SRAM clock-pin slew .* FAIL' "$work/bad.log"; then
  echo "check_clocks_bad: FAIL, the check did not catch the weak SRAM clock-pin drivers"
  exit 1
fi
if [ "$bad_status" -ne 0 ] && [ -n "$bad_failed" ] && [ -n "$good_failed" ] && [ "$bad_failed" -gt "$good_failed" ]; then
  echo "check_clocks_bad: PASS, the check fails on the damaged copy"
  exit 0
fi
echo "check_clocks_bad: FAIL, the check did not catch the damaged clock buffer"
exit 1
