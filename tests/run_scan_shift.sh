#!/bin/bash
# Usage: tests/run_scan_shift.sh NETLIST [CHAINS]
# On the routed netlist (make check-scan runs the same):
#   NETLIST=build/prescot_dsf/final/prescot_dsf.v
#   tests/run_scan_shift.sh $NETLIST
# The runner compiles a copy of the kit's cell models in which every flop and latch
# output (Q, Q_N) has a 0.1 ns delay. With the kit's zero-delay models, Icarus lets a
# flop's new Q reach the next flop before the clock has crossed the zero-delay tree
# buffers, so every chain behind a clock tree shifts wrong bits.
# Seen to fail on three copies of a stitched netlist: the SCD pin of one flop in the
# middle of chain 3 tied to 1'b0 (the trace ends there), the SCE pin of one flop of
# chain 5 tied to 1'b0 (the trace passes, the pattern comes out wrong) and the SCD
# connections of a flop in chain 2 and one in chain 6 exchanged (each chain ends at
# the other's scan_out). The first kind of copy of a routed netlist is made with
#   awk -v tie="1'b0" '/^ *sg13g2_sdf/ { count++ } count == 3600 && /\.SCD\(/ && !done \
#     { sub(/\.SCD\([^)]*\)/, ".SCD(" tie ")"); done = 1 } 1' $NETLIST > cut.v
#   tests/run_scan_shift.sh cut.v
# and must report a broken chain and exit with status 1.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)

finish() {
  echo "$1 passed, $2 failed"
  rm -rf "${work:-}"
  [ "$2" -eq 0 ] && [ "$1" -gt 0 ]
  exit $?
}

# TOOLS AND FILES
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 NETLIST [CHAINS]"
  finish 0 1
fi
netlist=$1
chains=${2:-8}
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
mapfile -t macros < <(cd "$root" && python3 -c '
import json
for name in json.load(open("design.json"))["macros"]:
    print("'"$srams"'/" + name + ".v")')
sources=("$netlist" "${macros[@]}" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
         "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$root/tests/scan_shift_tb.sv")
if [ ${#macros[@]} -eq 0 ]; then
  echo "FAIL no macro files found"
  finish 0 1
fi
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file"
    finish 0 1
  fi
done
work=$(mktemp -d "${TMPDIR:-/tmp}/scan_shift.XXXXXX")

# CHAIN TRACE
# Each chain is followed from scan_in[i] through SCD and Q of the scan flops, the D
# and Q of lockup latches, buffers, inverters and assigns, up to scan_out. Exactly one
# chain element must hang on every step.
python3 - "$netlist" "$chains" > "$work/trace.txt" << 'EOF'
import re
import sys
from collections import defaultdict

netlist_path, chain_count = sys.argv[1], int(sys.argv[2])
text = open(netlist_path).read()
text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', text, flags=re.S)


# An escaped name ends at white space, and a bit select may follow it: the
# ECO's new registers drive bits of escaped buses.
def net_name(token):
    token = token.strip()
    if token.startswith('\\'):
        name, _, rest = token.partition(' ')
        rest = re.sub(r'\s+', '', rest)
        return f'{name} {rest}' if rest.startswith('[') else name
    return re.sub(r'\s+', '', token)


SCAN_FLOP = re.compile(r'sg13g2_sdf\w*$')
LATCH = re.compile(r'sg13g2_dl\w*$')
BUFFER = re.compile(r'sg13g2_(buf_\d+|dlygate\w*)$')
INVERTER = re.compile(r'sg13g2_inv_\d+$')

loads = defaultdict(list)
scan_flops = set()
module_count = 0
for statement in re.split(r';', text):
    statement = statement.strip()
    if not statement:
        continue
    head = statement.split(None, 1)[0]
    if head == 'module':
        module_count += 1
        continue
    if head in ('input', 'output', 'inout', 'wire', 'reg', 'endmodule', 'supply0', 'supply1'):
        continue
    if head == 'assign':
        match = re.match(r'assign\s+(.+?)\s*=\s*(.+)$', statement, flags=re.S)
        if match:
            loads[net_name(match.group(2))].append(('assign', net_name(match.group(1)), 0))
        continue
    match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, flags=re.S)
    if not match:
        continue
    cell, instance, body = match.groups()
    pins = {pin: net_name(net) for pin, net in re.findall(r'\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)', body)}
    if SCAN_FLOP.match(cell):
        scan_flops.add(instance)
        if 'SCD' in pins:
            for output, inversion in (('Q', 0), ('Q_N', 1)):
                if output in pins:
                    loads[pins['SCD']].append(('flop', instance, pins[output], inversion))
    elif LATCH.match(cell) and 'D' in pins:
        for output, inversion in (('Q', 0), ('Q_N', 1)):
            if output in pins:
                loads[pins['D']].append(('latch', instance, pins[output], inversion))
    elif BUFFER.match(cell) and 'A' in pins and 'X' in pins:
        loads[pins['A']].append(('assign', pins['X'], 0))
    elif INVERTER.match(cell) and 'A' in pins and 'Y' in pins:
        loads[pins['A']].append(('assign', pins['Y'], 1))

if module_count != 1:
    print(f'ERROR the netlist holds {module_count} modules, a flat netlist of one is expected')


def next_elements(net):
    # Collect the chain elements behind a net, through buffers, inverters and assigns.
    found = []
    reached = set()
    pending = [(net, 0)]
    while pending:
        current, parity = pending.pop()
        if current in reached:
            continue
        reached.add(current)
        port = re.fullmatch(r'scan_out\[(\d+)\]', current)
        if port:
            found.append(('port', int(port.group(1)), None, parity))
        for load in loads.get(current, []):
            if load[0] == 'assign':
                pending.append((load[1], parity ^ load[2]))
            else:
                found.append((load[0], load[1], load[2], parity ^ load[3]))
    return found


chained = set()
for chain in range(chain_count):
    net = f'scan_in[{chain}]'
    length = 0
    latches = 0
    parity = 0
    first = last = None
    problem = None
    visited = set()
    while True:
        elements = next_elements(net)
        if len(elements) != 1:
            where = f'after {last}' if last else f'at {net}'
            kind = 'ends' if not elements else 'forks into ' + ', '.join(str(element[1]) for element in elements[:4])
            problem = f'{kind} {where}, {length} flops traced'
            break
        kind, name, output, inversion = elements[0]
        parity ^= inversion
        if kind == 'port':
            if name != chain:
                problem = f'reaches scan_out[{name}] after {length} flops'
            break
        if name in visited:
            problem = f'loops back to {name}'
            break
        visited.add(name)
        if kind == 'flop':
            length += 1
            first = first or name
            last = name
            if name in chained:
                problem = f'shares {name} with another chain'
                break
            chained.add(name)
        else:
            latches += 1
        net = output
    if problem is None and length == 0:
        problem = 'holds no scan flop'
    if problem:
        print(f'BROKEN {chain} {problem}')
    else:
        print(f'CHAIN {chain} {length} {latches} {parity} {first} {last}')
print(f'FLOPS {len(scan_flops)} {len(chained)}')
EOF
trace_status=$?
passed=0
failed=0
plusargs=("+chains=$chains")
grep "^ERROR" "$work/trace.txt"
while read -r tag chain length latches parity first last; do
  case "$tag" in
    CHAIN)
      echo "chain $chain: $length scan flops, $latches lockup latches, from $first to $last"
      plusargs+=("+length$chain=$length" "+invert$chain=$parity")
      ;;
    BROKEN)
      echo "FAIL chain $chain: $(grep "^BROKEN $chain " "$work/trace.txt" | cut -d' ' -f3-)"
      failed=$((failed + 1))
      ;;
    FLOPS)
      echo "$length of $chain scan flops are in the chains"
      ;;
  esac
done < "$work/trace.txt"
if [ $trace_status -ne 0 ] || ! grep -q "^FLOPS" "$work/trace.txt" || grep -q "^ERROR" "$work/trace.txt"; then
  echo "FAIL the chain trace did not complete"
  finish "$passed" $((failed + 1))
fi

# CELL MODELS WITH A Q DELAY
# Clock gates keep their zero delay, since a delay there would skew the gated clocks.
python3 - "$cells/sg13g2_stdcell.v" "$work/sg13g2_stdcell.v" > "$work/models.txt" << 'EOF'
import re
import sys

text = open(sys.argv[1]).read()
delayed = 0
for module in re.findall(r'^module\s.*?^endmodule', text, flags=re.S | re.M):
    if not re.search(r'ihp_(dff|latch)\w*\s*\(\s*int_fwire_IQ\b', module):
        continue
    changed, count = re.subn(r'\bbuf\s*\(\s*(Q|Q_N)\s*,', r'buf #(0.1) (\1,', module)
    if count == 0:
        print(f'ERROR no Q output found in {module.split()[1]}')
    text = text.replace(module, changed)
    delayed += 1
open(sys.argv[2], 'w').write(text)
print(f'DELAYED {delayed}')
EOF
if [ $? -ne 0 ] || grep -q "^ERROR" "$work/models.txt" || ! grep -q "^DELAYED [1-9]" "$work/models.txt"; then
  cat "$work/models.txt"
  echo "FAIL the cell models with a Q delay could not be written"
  finish "$passed" $((failed + 1))
fi
for index in "${!sources[@]}"; do
  if [ "${sources[$index]}" = "$cells/sg13g2_stdcell.v" ]; then
    sources[$index]=$work/sg13g2_stdcell.v
  fi
done
echo "$(cut -d' ' -f2 "$work/models.txt") flop and latch models with a 0.1 ns Q delay"

# BUILD
# Icarus prints a "sorry" for each conditional path in the kit's specify blocks.
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$work/scan_shift.vvp" "${sources[@]}" > "$work/build.log" 2>&1
build_status=$?
grep -v "ifnone with an edge-sensitive path" "$work/build.log" | head -40
if [ $build_status -ne 0 ]; then
  echo "FAIL Icarus could not build the simulation"
  finish "$passed" $((failed + 1))
fi

# SIMULATION
timeout 1800 vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" > "$work/sim.log" 2>&1
sim_status=$?
grep "^ERROR" "$work/sim.log" | head -40
grep "^PASS\|^FAIL" "$work/sim.log"
passed=$((passed + $(grep -c "^PASS" "$work/sim.log")))
failed=$((failed + $(grep -c "^FAIL" "$work/sim.log")))
if ! grep -q "^SCAN SHIFT END" "$work/sim.log"; then
  echo "FAIL simulation did not reach its end (vvp status $sim_status)"
  tail -5 "$work/sim.log"
  failed=$((failed + 1))
fi
finish "$passed" "$failed"
