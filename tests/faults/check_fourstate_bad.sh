#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)

# rst_n is never asserted, so the control outputs stay unknown.
if bash "$root/tests/run_fourstate.sh" +skip_rst_n; then
  echo "check_fourstate_bad: the four-state check passed a run without rst_n"
  exit 1
fi
echo "check_fourstate_bad: the four-state check failed without rst_n, as it must"
