#!/usr/bin/env python3
# cells removed by the ECO's sweep, from its edit log, as entries of the
# [frozen] except list of signoff/archerfish_eco1.toml
import re
import sys

names = []
for line in open(sys.argv[1]):
    match = re.match(r"eco1: dead \S+ (\S+) at", line)
    if match:
        names.append(match.group(1).replace("\\", ""))
if not names:
    sys.exit("frozen_except: no removed cell in the log")
for start in range(0, len(names), 6):
    print("  " + " ".join(f'"{name}",' for name in names[start:start + 6]))
