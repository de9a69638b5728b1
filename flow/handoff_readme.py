"""Hand-off file list"""

import argparse
import re
import sys
from decimal import ROUND_HALF_UP, Decimal
from pathlib import Path

KINDS = [
    (r"\.gds", "layout, with the cells' GDS merged in"),
    (r"\.lef", "abstract: size, pins, and every used layer blocked but for the pins"),
    (r"_(slow|typical|fast)\.lib", "timing model at the {0} corner"),
    (r"\.v", "routed netlist"),
    (r"_(slow|typical|fast)\.spef", "parasitics for the {0} corner"),
    (r"_(func|shift|capture)\.sdc", "constraints of {0} mode"),
]

parser = argparse.ArgumentParser(description="List the hand-off files")
parser.add_argument("--folder", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("--level", action="append", required=True, metavar="LEVEL=CELL")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

lines = [
    "Coriander-HJE hand-off views",
    "",
    f"Written by make handoff at commit {arguments.commit}, from the routed databases in build/LEVEL/.",
    "The Liberty and SDC files give times in ps and loads in fF. Each SPEF file states its own units.",
    "Each mode's constraints were read back alone on the routed netlist and its parasitics. At the slow",
    "corner they gave the same slack as the level's own constraints (figures below, in ps). The level's",
    "own constraints count the port delays from the register nearest the mean clock arrival at each",
    "corner, and these files keep the slow corner's register, so the fast corner's figures differ a little.",
]

# List every level's files
for item in arguments.level:
    level, cell = item.split("=", 1)
    folder = Path(arguments.folder) / level
    lines += ["", f"{level} ({cell})"]
    files = sorted(folder.iterdir()) if folder.is_dir() else []
    if not files:
        sys.exit(f"{folder} holds no file")
    for path in files:
        kind = None
        for pattern, text in KINDS:
            match = re.fullmatch(re.escape(cell) + pattern, path.name)
            if match:
                kind = text.format(*match.groups())
        if kind is None:
            sys.exit(f"{path} is no hand-off view")
        lines.append(f"  {path.name:<28} {path.stat().st_size:>12,} bytes  {kind}")

    # Add the slack that each mode's constraints gave, alone and as the level's own
    for mode in ("func", "shift", "capture"):
        figures = {}
        for session in ("alone_slow", "project_fast", "alone_fast"):
            summary = Path(arguments.folder).parent / level / "handoff" / f"{mode}_{session}.txt"
            found = dict(re.findall(r"^(setup|hold) worst slack: (\S+) ps$", summary.read_text(), re.M))
            if set(found) != {"setup", "hold"}:
                sys.exit(f"{summary} gives no worst slack")
            figures[session] = {side: Decimal(value).quantize(Decimal("0.01"), ROUND_HALF_UP)
                                for side, value in found.items()}
        lines.append(f"  {mode} mode, setup and hold worst slack: {figures['alone_slow']['setup']} and "
                     f"{figures['alone_slow']['hold']} at the slow corner, "
                     f"{figures['alone_fast']['setup']} and {figures['alone_fast']['hold']} at the fast corner "
                     f"({figures['project_fast']['setup']} and {figures['project_fast']['hold']} "
                     f"with the level's own)")

if any(item.endswith("=hje_engine") for item in arguments.level):
    lines += [
        "",
        "The engine's netlist and GDS hold hje_slice and hje_dispatch as blocks, whose own files stand in",
        "their folders. Its timing models relate every input to clk, and give s_axil_aclk as a plain arc",
        "from clk, so the divided clock (axil_clk, edges 1 2 5 of clk in func mode) is defined only in the",
        "constraints. The models also keep setup and hold checks from rst_n and s_axil_aresetn, which the",
        "constraints replace with a maximum delay to the reset synchronizers.",
    ]

Path(arguments.out).write_text("\n".join(lines) + "\n")
