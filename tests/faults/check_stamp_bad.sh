#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d "${TMPDIR:-/tmp}/check_stamp_bad.XXXXXX")
trap 'rm -rf "$work"' EXIT

# FAULTY STAMP STAGE
# The copy stamps word 3 as soon as it arrives instead of waiting until the port
# has taken word 2, so the stamp is taken at the staging input with the staged
# words still ahead of it.
mkdir -p "$work/rtl"
(cd "$root" && python3 -c '
import json, shutil
for name in json.load(open("'"${DESIGN_FILE:-design.json}"'"))["files"]:
    shutil.copy(name, "'"$work"'/rtl/")') || { echo "check_stamp_bad: FAIL, the RTL could not be copied"; exit 1; }
sed -i 's/assign fire = hold \&\& !stamping \&\& stage_rd_ptr == stage_wr_ptr;/assign fire = hold \&\& !stamping;/' \
  "$work/rtl/dsf_mgmt_stamp.sv"
if cmp -s "$root/rtl/dsf_mgmt_stamp.sv" "$work/rtl/dsf_mgmt_stamp.sv"; then
  echo "check_stamp_bad: FAIL, the fault could not be placed in dsf_mgmt_stamp.sv"
  exit 1
fi

# EXPECTED RESULT
bash "$root/tests/run_stamp_latency.sh" "$work/rtl" > "$work/run.log" 2>&1
status=$?
sed 's/^/    /' "$work/run.log"
if [ $status -ne 0 ] && grep -q "clk_core cycles after its stamp" "$work/run.log"; then
  echo "check_stamp_bad: PASS, the stamp latency check fails on a stamp taken at the staging input"
  exit 0
fi
echo "check_stamp_bad: FAIL, the check did not flag the faulty stamp stage (exit $status)"
exit 1
