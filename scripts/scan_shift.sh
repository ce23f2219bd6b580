#!/usr/bin/env bash
# scan shift through every chain of a gate-level netlist (Icarus)
# usage: [SCAN_PLUSARGS=...] scripts/scan_shift.sh [NETLIST [OUT_DIR [CHAIN_REPORT]]]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow=$root/build/flow
netlist=${1:-$flow/results/ihp-sg13g2/archerfish/base/6_final.v}
out=${2:-$root/build/scan/final}
report=${3:-$flow/reports/ihp-sg13g2/archerfish/base/scan_chains.txt}
limit=${SCAN_TIMEOUT:-600}
start=$(date +%s)

for file in "$netlist" "$report"; do
  if [ ! -f "$file" ]; then
    echo "SCAN FAIL: $file not found"
    exit 1
  fi
done
mkdir -p "$out"
rm -f "$out"/sim.vvp "$out"/run.log "$out"/shifts.txt "$out"/netlist.v

# chains traced in the netlist against the stitch report
python3 - "$netlist" "$report" "$out" > "$out/trace.log" <<'EOF'
import re
import sys

netlist, report, out = sys.argv[1:4]
chains = 8

def fail(text):
    print(f'SCAN FAIL: {text}')
    sys.exit(2)

def plain(name):
    return name.lstrip('\\').rstrip()

def is_buffer(cell):
    return re.match(r'sg13g2_(buf|dlygate)\w*$', cell) is not None

def is_register(cell):
    return re.match(r'sg13g2_s?df\w+$', cell) is not None

# cells of the flat netlist
text = open(netlist).read()
instance = re.compile(r'^(\s*)(sg13g2_\w+|RM_\w+|bondpad_\w+)(\s+)(\\\S+|\w+)(\s*)\((.*?)\);', re.M | re.S)
connection = re.compile(r'\.(\w+)\(\s*(\\\S+|[^\s(){},]+)?\s*\)')
cells = {}
for match in instance.finditer(text):
    cell, name, body = match.group(2), match.group(4), match.group(6)
    cells[name] = (cell, {pin.group(1): pin.group(2) for pin in connection.finditer(body) if pin.group(2)})

driver = {}
for name, (cell, pins) in cells.items():
    for pin, net in pins.items():
        if pin in ('Q', 'Q_N', 'X', 'Y', 'p2c', 'L_HI', 'L_LO', 'GCLK'):
            driver[net] = name

pads = {}
for name in cells:
    match = re.match(r'g_pad_host_ad\[(\d+)\]\.u_pad$', plain(name))
    if match:
        pads[int(match.group(1))] = name
if sorted(pads) != list(range(16)):
    fail(f'{netlist} has no host_ad pads of archerfish_chip')

# stitch report
expected = {}
for line in open(report):
    match = re.match(r'chain (\d+): (\d+) registers, (\d+) lockup latches', line)
    if match:
        chain = int(match.group(1))
        expected[chain] = {'length': int(match.group(2)), 'lockups': int(match.group(3)), 'members': []}
    elif line.startswith('  ') and expected:
        expected[chain]['members'].append(line.strip().replace('\\', ''))
if sorted(expected) != list(range(chains)):
    fail(f'{report} does not list chains 0 to {chains - 1}')

# clock net behind buffers and inverters, and whether it arrives inverted
def clock_root(name):
    net = cells[name][1].get('CLK')
    inverted = False
    while net in driver:
        cell, pins = cells[driver[net]]
        if re.match(r'sg13g2_inv_\d+$', cell):
            inverted = not inverted
        elif not is_buffer(cell):
            break
        net = pins.get('A')
    return plain(net or 'none'), inverted

# from scan out back to scan in
def trace(chain):
    net = cells[pads[8 + chain]][1].get('c2p')
    while True:
        name = driver.get(net)
        if name is None:
            return [], [], f'scan out net {net} has no driver'
        cell, pins = cells[name]
        if 'SCD' in pins:
            break
        if cell.startswith('sg13g2_mux2'):
            net = pins.get('A1')
        elif is_buffer(cell):
            net = pins.get('A')
        else:
            return [], [], f'scan out passes {cell} {plain(name)}'
    members, lockups, seen = [], [], set()
    while True:
        if name in seen:
            return members, lockups, f'loop at {plain(name)}'
        seen.add(name)
        members.append(name)
        net = cells[name][1].get('SCD')
        while True:
            source = driver.get(net)
            if source is None:
                return members, lockups, f'scan data of {plain(name)} ({net}) has no driver'
            cell, pins = cells[source]
            if is_buffer(cell):
                net = pins.get('A')
            elif cell == 'sg13g2_dllrq_1':
                lockups.append((len(members), plain(source), plain(pins.get('GATE_N', 'none'))))
                net = pins.get('D')
            else:
                break
        if source == pads[chain]:
            return members, lockups, None
        if 'SCD' not in pins:
            return members, lockups, f'scan data of {plain(name)} comes from {cell} {plain(source)}'
        name = source

good = True
stitched = set()
shifts = []
summary = open(f'{out}/chains.txt', 'w')
for chain in range(chains):
    members, lockups, error = trace(chain)
    members.reverse()
    stitched.update(members)
    names = [plain(name) for name in members]
    reference = expected[chain]
    problems = [error] if error else []
    if len(names) != reference['length']:
        problems.append(f'{len(names)} registers, {reference["length"]} in the report')
    elif names != reference['members']:
        first = next(i for i in range(len(names)) if names[i] != reference['members'][i])
        problems.append(f'register {first} is {names[first]}, {reference["members"][first]} in the report')
    if len(lockups) != reference['lockups']:
        problems.append(f'{len(lockups)} lockup latches, {reference["lockups"]} in the report')

    # Scan in changes before the falling edge, so a run of falling-edge
    # registers takes its first bit in the cycle it was driven, and every run
    # shortens the shift by one clock.
    domains = []
    for name in members:
        root, inverted = clock_root(name)
        if domains and domains[-1][0] == (root, inverted):
            domains[-1][1] += 1
        else:
            domains.append([(root, inverted), 1])
    falling_runs = sum(1 for (root, inverted), count in domains if inverted)
    shifts.append(reference['length'] - falling_runs)

    order = ', '.join(f'{root}{" falling" if inverted else ""} ({count})' for (root, inverted), count in domains)
    places = ', '.join(f'{name} on {clock} after register {len(names) - position}'
                       for position, name, clock in sorted(lockups, reverse=True))
    print(f'chain {chain}: {len(names)} registers, {shifts[-1]} shift clocks, {len(lockups)} lockup latches', file=summary)
    print(f'  domains: {order}', file=summary)
    if places:
        print(f'  lockups: {places}', file=summary)
    if names:
        print(f'  {names[0]} to {names[-1]}', file=summary)
    if problems:
        good = False
        print(f'TRACE chain {chain} FAIL: ' + '; '.join(problems))
    else:
        print(f'TRACE chain {chain} PASS: {len(names)} registers, {len(lockups)} lockup latches, '
              f'in the order of the report')
summary.close()

unstitched = [plain(name) for name, (cell, pins) in cells.items() if 'SCD' in pins and name not in stitched]
if unstitched:
    good = False
    print(f'TRACE FAIL: scan registers on no chain: {len(unstitched)}, {unstitched[0]} among them')

with open(f'{out}/shifts.txt', 'w') as file:
    print(' '.join(f'+shift{chain}={shifts[chain]} +registers{chain}={expected[chain]["length"]}'
                   for chain in range(chains)), file=file)

# simulation copy
# Every register output passes a 100 ps delay: with zero-delay cells a bit
# launched by one register would reach the next within the same edge whenever
# the clock tree puts the two on different delta cycles.
launches = []

def rewrite(match):
    indent, cell, space, name, gap, body = match.groups()
    if is_register(cell):
        def delay(pin):
            if not pin.group(2) or pin.group(1) not in ('Q', 'Q_N'):
                return pin.group(0)
            launches.append(pin.group(2))
            return f'.{pin.group(1)}(scan_sim_q{len(launches)})'
        body = connection.sub(delay, body)
    return f'{indent}{cell}{space}{name}{gap}({body});'

copy = instance.sub(rewrite, text)
first = re.search(r'^\s*wire\s', copy, re.M).start()
end = copy.rindex('endmodule')
declarations = ''.join(f' wire scan_sim_q{index};\n' for index in range(1, len(launches) + 1))
assignments = ''.join(f' assign #0.1 {net} = scan_sim_q{index};\n' for index, net in enumerate(launches, 1))
with open(f'{out}/netlist.v', 'w') as file:
    file.write('`timescale 1ns/1ps\n' + copy[:first] + declarations + copy[first:end] + assignments + copy[end:])
print(f'note: {len(launches)} register outputs delayed by 100 ps in the simulation copy')

sys.exit(0 if good else 1)
EOF
trace=$?
cat "$out/trace.log"
if [ $trace -gt 1 ] || [ ! -f "$out/shifts.txt" ]; then
  echo "SCAN FAIL: netlist trace did not finish"
  exit 1
fi

# compile
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
if ! iverilog -g2012 -o "$out/sim.vvp" -s scan_shift_tb \
  "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v \
  "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  "$kit"/sg13g2_io/verilog/sg13g2_io.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  "$out/netlist.v" "$root/scripts/scan_shift_tb.sv" > "$out/compile.log" 2>&1; then
  grep -iv sorry "$out/compile.log" | head -20
  echo "SCAN FAIL: compile"
  exit 1
fi

# shift
# SCAN_PLUSARGS adds testbench options (scripts/scan_shift_bad.sh)
timeout "$limit" vvp -n "$out/sim.vvp" $(cat "$out/shifts.txt") ${SCAN_PLUSARGS:-} > "$out/run.log" 2>&1
sim=$?
grep '^SCAN' "$out/run.log"
if [ $sim -eq 124 ]; then
  echo "SCAN FAIL: simulation stopped after $limit s"
elif [ $sim -ne 0 ]; then
  tail -5 "$out/run.log"
  echo "SCAN FAIL: simulation ended with status $sim"
elif ! grep -qE '^SCAN (PASS|FAIL):' "$out/run.log"; then
  tail -5 "$out/run.log"
  echo "SCAN FAIL: simulation ended without a verdict"
elif [ $trace -ne 0 ]; then
  echo "SCAN FAIL: the netlist does not hold the chains of the report"
fi
echo "scan shift took $(( $(date +%s) - start )) s"

[ $trace -eq 0 ] && [ $sim -eq 0 ] && grep -q '^SCAN PASS' "$out/run.log"
