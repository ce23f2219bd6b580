#!/usr/bin/env bash
# the scan shift check must fail a netlist with one chain broken, and a run
# that changes the scan enable with the clocks running
# usage: scripts/scan_shift_bad.sh [NETLIST [OUT_DIR [CHAIN_REPORT]]]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow=$root/build/flow
netlist=${1:-$flow/results/ihp-sg13g2/archerfish/base/6_final.v}
out=${2:-$root/build/scan/bad}
report=${3:-$flow/reports/ihp-sg13g2/archerfish/base/scan_chains.txt}
chain=3
position=460

for file in "$netlist" "$report"; do
  if [ ! -f "$file" ]; then
    echo "SCAN BAD FAIL: $file not found"
    exit 1
  fi
done
mkdir -p "$out"

# Register 460 of chain 3, counted from 0 at scan in, takes its scan data from
# register 458, so register 459 drops out and the chain is one clock short.
python3 - "$netlist" "$report" "$out/broken.v" $chain $position <<'EOF' || { echo "SCAN BAD FAIL: no broken netlist"; exit 1; }
import re
import sys

netlist, report, broken = sys.argv[1:4]
chain, position = int(sys.argv[4]), int(sys.argv[5])

members, current = [], None
for line in open(report):
    match = re.match(r'chain (\d+):', line)
    if match:
        current = int(match.group(1))
    elif line.startswith('  ') and current == chain:
        members.append(line.strip().replace('\\', ''))
target, source = members[position], members[position - 2]

text = open(netlist).read()

def statement(name):
    plain = re.escape(name)
    match = re.search(r'^\s*sg13g2_\w+\s+(?:\\' + plain + r' |' + plain + r')\s*\(.*?\);', text, re.M | re.S)
    if match is None:
        sys.exit(f'{name} not in {netlist}')
    return match

q = re.search(r'\.Q\(\s*(\\\S+ |[^\s()]+)\s*\)', statement(source).group(0)).group(1)
old = statement(target)
new = re.sub(r'\.SCD\(\s*(\\\S+ |[^\s()]+)\s*\)', lambda match: f'.SCD({q})', old.group(0))
if new == old.group(0):
    sys.exit(f'{target} has no scan data pin')
open(broken, 'w').write(text[:old.start()] + new + text[old.end():])
print(f'broken netlist: {target} takes its scan data from {source} ({q.strip()})')
EOF

"$root/scripts/scan_shift.sh" "$out/broken.v" "$out/run" "$report" > "$out/scan_shift.log" 2>&1
status=$?
grep -E '^(TRACE|SCAN)' "$out/scan_shift.log"

# the check must fail on the broken chain and on no other
failed=$(grep -oE '^SCAN chain [0-9]+ FAIL' "$out/scan_shift.log" | awk '{print $3}' | tr '\n' ' ')
passed=$(grep -cE '^SCAN chain [0-9]+ PASS' "$out/scan_shift.log")
if [ $status -ne 0 ] && [ "$failed" = "$chain " ] && [ "$passed" -eq 7 ]; then
  echo "SCAN BAD PASS: the check failed chain $chain of the broken netlist and passed the other seven"
else
  echo "SCAN BAD FAIL: status $status, failed chains: ${failed:-none}, passed: $passed"
  exit 1
fi

# The intact netlist with the scan enable changed 5 ns after a rising edge,
# the clocks running: the protocol assertion must fail, and only it.
SCAN_PLUSARGS=+enable_with_clocks "$root/scripts/scan_shift.sh" "$netlist" "$out/enable" "$report" > "$out/scan_enable.log" 2>&1
status=$?
grep -E '^SCAN' "$out/scan_enable.log" | grep -v '^SCAN ENABLE:' 
grep -m 2 '^SCAN ENABLE:' "$out/scan_enable.log"
passed=$(grep -cE '^SCAN chain [0-9]+ PASS' "$out/scan_enable.log")
if [ $status -ne 0 ] && grep -q '^SCAN ENABLE FAIL' "$out/scan_enable.log" && [ "$passed" -eq 8 ]; then
  echo "SCAN BAD PASS: the check failed the scan enable changed with the clocks running"
else
  echo "SCAN BAD FAIL: status $status with the scan enable changed with the clocks running, chains passed: $passed"
  exit 1
fi
