#!/bin/bash
# Usage: tests/faults/check_scan_bad.sh NETLIST
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:?usage: $0 NETLIST}
work=$(mktemp -d "${TMPDIR:-/tmp}/scan_bad.XXXXXX")

# DAMAGED COPIES
# broken: the first scan flop of the file takes its scan input from a constant.
# fork: the second takes the scan input of the first, so one net feeds two.
python3 - "$netlist" "$work" << 'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
pins = list(re.finditer(r'\.SCD\(\s*((?:\\\S+\s)?[^()]*?)\s*\)', text))
if len(pins) < 2:
    sys.exit('check_scan_bad: fewer than two scan inputs in the netlist')
first, second = pins[0], pins[1]
broken = text[:first.start()] + ".SCD(1'b0)" + text[first.end():]
fork = text[:second.start()] + '.SCD(%s )' % first.group(1) + text[second.end():]
open(sys.argv[2] + '/broken.v', 'w').write(broken)
open(sys.argv[2] + '/fork.v', 'w').write(fork)
PYTHON
[ $? -eq 0 ] || exit 1

status=0
for kind in broken fork; do
  if bash "$root/tests/run_scan_shift.sh" "$work/$kind.v" > "$work/$kind.log" 2>&1; then
    echo "check_scan_bad: the scan check passed the $kind copy"
    status=1
  else
    echo "check_scan_bad: the scan check failed the $kind copy, as it must: $(grep -m1 '^FAIL' "$work/$kind.log")"
  fi
done
rm -rf "$work"
exit $status
