#!/usr/bin/env python3
# Broken scan chain for the shift simulation's bad case

import re
import sys
from pathlib import Path

netlist, report, chain, output = sys.argv[1:]

# Find the last flop of the chain in the chain report
last = None
for line in Path(report).read_text().splitlines():
    fields = line.split()
    if len(fields) == 6 and fields[0] == chain and fields[2] in ("yes", "no"):
        last = fields[5].replace("\\", "")
if last is None:
    sys.exit(f"{report} has no chain {chain}")

# Hold its SI on its own QN, so that the chain ends in a flop that only inverts itself
text = Path(netlist).read_text()
name = re.escape(last if re.fullmatch(r"\w+", last) else f"\\{last} ")
instance = re.search(rf"^\s*SDF\w+\s+{name}\s*\((.*?)\);", text, re.S | re.M)
if instance is None:
    sys.exit(f"{netlist} has no scan flop {last}")
ports = instance.group(1)
output_net = re.search(r"\.QN\(([^()]*)\)", ports)
if output_net is None:
    sys.exit(f"{last} has no QN net in {netlist}")
broken = re.sub(r"\.SI\([^()]*\)", f".SI({output_net.group(1)})", ports, count=1)
text = text[:instance.start(1)] + broken + text[instance.end(1):]
Path(output).write_text(text)
print(f"broken chain {chain}: SI of {last} held on its own QN ({output_net.group(1)})")
