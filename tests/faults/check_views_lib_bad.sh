#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
views=${VIEWS_DIR:?VIEWS_DIR is not set}
work=$(mktemp -d "${TMPDIR:-/tmp}/check_views_lib_bad.XXXXXX")
trap 'rm -rf "$work"' EXIT
status=0

# run_check NAME EXPECTED: the read-back on the copy in $work/NAME must fail
# with EXPECTED in its log, or pass when EXPECTED is empty.
run_check() {
  local name=$1 expected=$2 result
  (cd "$root" && VIEW_STEP=check VIEWS_DIR="$work/$name" FLOW_DIR="$work/$name/flow" \
    openroad -no_init -exit flow/prescot_dsf/views.tcl) > "$work/$name.log" 2>&1
  result=$?
  grep '^views: \(FAIL\|PASS\)' "$work/$name.log" | sed 's/^/    /'
  if [ -z "$expected" ] && [ $result -eq 0 ]; then
    echo "check_views_lib_bad: the intact models pass the read-back"
  elif [ -n "$expected" ] && [ $result -ne 0 ] && grep -qF "$expected" "$work/$name.log"; then
    echo "check_views_lib_bad: PASS, the read-back fails on $name"
  else
    echo "check_views_lib_bad: FAIL, the read-back did not give the expected result on $name (exit $result)"
    status=1
  fi
}

# damage NAME PYTHON: copy the views to $work/NAME and edit the models there
damage() {
  local name=$1 script=$2
  mkdir -p "$work/$name"
  cp "$views"/prescot_dsf.lef "$views"/prescot_dsf_{slow,typ,fast}.lib "$work/$name/"
  if ! python3 - "$work/$name" <<< "$script"; then
    echo "check_views_lib_bad: FAIL, the fault $name could not be placed"
    status=1
  fi
}

PIN='
import re, sys
def pin(text, name):
    match = re.search(r"\n    pin\(\"" + re.escape(name) + r"\"\) \{.*?\n    \}\n", text, re.S)
    if not match:
        sys.exit("no pin " + name)
    return match
def models(directory):
    return {corner: open(f"{directory}/prescot_dsf_{corner}.lib").read() for corner in ("slow", "typ", "fast")}
def save(directory, texts):
    for corner, text in texts.items():
        open(f"{directory}/prescot_dsf_{corner}.lib", "w").write(text)
'

# INTACT COPY
damage intact "$PIN"
run_check intact ""

# SLOW AND FAST SWAPPED
# The clock-to-output arc of axil_rdata[0] is exchanged between the slow and
# fast models.
damage swapped "$PIN
texts = models(sys.argv[1])
slow, fast = pin(texts['slow'], 'axil_rdata[0]'), pin(texts['fast'], 'axil_rdata[0]')
texts['slow'] = texts['slow'][:slow.start()] + fast.group(0) + texts['slow'][slow.end():]
texts['fast'] = texts['fast'][:fast.start()] + slow.group(0) + texts['fast'][fast.end():]
save(sys.argv[1], texts)
"
run_check swapped "clock-to-output arc of axil_rdata[0] is not ordered fast < typ < slow"

# INPUT ARCS OF SLOW AND FAST SWAPPED
# The setup and hold arcs of map_valid are exchanged between the slow and fast
# models. Each arc still runs one way over the corners, and the setup and hold
# window shrinks from fast to slow.
damage window "$PIN
texts = models(sys.argv[1])
slow, fast = pin(texts['slow'], 'map_valid'), pin(texts['fast'], 'map_valid')
texts['slow'] = texts['slow'][:slow.start()] + fast.group(0) + texts['slow'][slow.end():]
texts['fast'] = texts['fast'][:fast.start()] + slow.group(0) + texts['fast'][fast.end():]
save(sys.argv[1], texts)
"
run_check window "setup and hold window of map_valid is not ordered fast < typ < slow"

# TYPICAL INPUT ARCS FROM THE SLOW MODEL
# The typical model gets the slow model's arcs of fwd_valid, as a typical view
# written with the slow delays loaded would have them.
damage typical "$PIN
texts = models(sys.argv[1])
slow, typ = pin(texts['slow'], 'fwd_valid'), pin(texts['typ'], 'fwd_valid')
texts['typ'] = texts['typ'][:typ.start()] + slow.group(0) + texts['typ'][typ.end():]
save(sys.argv[1], texts)
"
run_check typical "setup arc of fwd_valid does not run one way from fast over typ to slow"

# ARC REMOVED FROM A SAMPLED PORT
# The typical model loses the setup and hold arcs of ts1_credit[0].
damage sampled "$PIN
texts = models(sys.argv[1])
match = pin(texts['typ'], 'ts1_credit[0]')
bare = re.sub(r'\n      timing\(\) \{.*?\n      \}', '', match.group(0), flags=re.S)
texts['typ'] = texts['typ'][:match.start()] + bare + texts['typ'][match.end():]
save(sys.argv[1], texts)
"
run_check sampled "no rising setup arc from clk_core to ts1_credit[0] in the typ model"

# ARC REMOVED FROM ANOTHER PORT
# Every model loses the arcs of map_data[5], which no sample covers.
damage other "$PIN
texts = models(sys.argv[1])
for corner in texts:
    match = pin(texts[corner], 'map_data[5]')
    bare = re.sub(r'\n      timing\(\) \{.*?\n      \}', '', match.group(0), flags=re.S)
    texts[corner] = texts[corner][:match.start()] + bare + texts[corner][match.end():]
save(sys.argv[1], texts)
"
run_check other "signal ports lost their arcs in the slow model: map_data[5]"

# CLOCK INSERTION REMOVED
# The fast model loses the clock tree paths of clk_core.
damage insertion "$PIN
texts = models(sys.argv[1])
match = pin(texts['fast'], 'clk_core')
bare = re.sub(r'\n      timing\(\) \{.*?\n      \}', '', match.group(0), flags=re.S)
if bare == match.group(0):
    sys.exit('clk_core has no timing group')
texts['fast'] = texts['fast'][:match.start()] + bare + texts['fast'][match.end():]
save(sys.argv[1], texts)
"
run_check insertion "no max clock tree path on clk_core in the fast model"

exit $status
