import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="Check the board load of every mode against the range of the output pads' tables.")
parser.add_argument("--rtl", default="rtl/archerfish_chip.sv")
parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"))
parser.add_argument("sdc", nargs="*", default=[f"constraints/{mode}.sdc" for mode in ("func", "shift", "capture", "mbist")])
args = parser.parse_args()

failures = 0


def verdict(ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {text}")
    failures += not ok


# pads that drive a pin
try:
    rtl = open(args.rtl).read()
except OSError as error:
    sys.exit(f"FAIL pad_load: {error}")
pads = sorted(set(re.findall(r"\b(sg13g2_IOPad(?:Out|InOut|TriOut)\w+)\b", rtl)))
if not pads:
    sys.exit(f"FAIL pad_load: no output pad in {args.rtl}")

# load range of each pad's pad-pin tables
try:
    liberty = open(args.liberty).read()
except OSError as error:
    sys.exit(f"FAIL pad_load: {error}")
cells = {}
starts = [match for match in re.finditer(r"\n\s*cell \(\"?(\w+)\"?\)", liberty)]
for index, match in enumerate(starts):
    end = starts[index + 1].start() if index + 1 < len(starts) else len(liberty)
    cells[match.group(1)] = liberty[match.start():end]

ranges = {}
for pad in pads:
    if pad not in cells:
        verdict(False, f"{pad} is not in {args.liberty}")
        continue
    pin = re.search(r"pin \(\"?pad\"?\)", cells[pad])
    if not pin:
        verdict(False, f"{pad} has no pin pad in {args.liberty}")
        continue
    body = cells[pad][pin.start():]
    own = re.search(r"\bcapacitance : ([\d.]+)", body)
    loads = [float(value) for index in re.findall(r"cell_(?:rise|fall) \(\w+\) \{\s*index_1 \(\"[^\"]*\"\);\s*index_2 \(\"([^\"]*)\"\)", body)
             for value in index.split(",")]
    if not loads:
        verdict(False, f"{pad}: no delay table on its pad pin")
        continue
    ranges[pad] = max(loads)
    print(f"{pad}: tables up to {ranges[pad]:g} pF, pad pin {float(own.group(1)) if own else 0:g} pF of its own")

# board load of each mode
for sdc in args.sdc:
    try:
        text = open(sdc).read()
    except OSError as error:
        verdict(False, f"{sdc}: {error}")
        continue
    loads = [float(value) for value in re.findall(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]", text, re.M)]
    if len(loads) != 1:
        verdict(False, f"{sdc}: {len(loads)} board loads on all outputs, one expected")
        continue
    for pad, top in sorted(ranges.items()):
        verdict(loads[0] <= top, f"{os.path.basename(sdc)}: board load {loads[0]:g} pF at {pad}, tables up to {top:g} pF")

print(f"pad_load: {failures} failed")
sys.exit(1 if failures else 0)
