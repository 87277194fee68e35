#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d "${TMPDIR:-/tmp}/check_divider_bad.XXXXXX")
trap 'rm -rf "$work"' EXIT

# DAMAGED COPY
# clk_half leaves reset high, so its first rise comes one clk_core edge late.
cp "$root"/rtl/*.sv "$work"/
sed -i 's/half_state = 1'"'"'b0;/half_state = 1'"'"'b1;/' "$work/dsf_clock_reset.sv"
if cmp -s "$root/rtl/dsf_clock_reset.sv" "$work/dsf_clock_reset.sv"; then
  echo "check_divider_bad: the damage matched nothing in dsf_clock_reset.sv"
  exit 1
fi

# RUN
if RTL_DIR="$work" bash "$root/tests/run_divider_first_rise.sh"; then
  echo "check_divider_bad: the first-rise test passed a divider that rises late"
  exit 1
fi
echo "check_divider_bad: the first-rise test failed on the damaged divider, as it must"
