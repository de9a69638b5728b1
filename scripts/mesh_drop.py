#!/usr/bin/env python3
"""Static drop on the engine's M8 and M9 mesh

Solves the mesh of each supply net as a resistor grid with a node at every crossing of an M8 and an
M9 strap. Each partition instance draws its power evenly over the mesh nodes above its outline, the
engine's own logic over the rest of the core, and the feed points of the bumps hold their nodes at
the supply.
"""

import argparse
import json
import re
import sys

import numpy


def read_def(path):
    """Give the DEF's units, die, stripes of each net by layer, and placed instances by master."""
    with open(path) as f:
        text = f.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not special:
        sys.exit(f"mesh_drop: {path} has no SPECIALNETS section")
    stripes = {}
    for block in re.split(r"\n\s*- ", special.group(1)):
        words = block.split()
        if not words:
            continue
        for layer, width, ax, ay, bx, by in re.findall(
                r"(?:ROUTED|NEW) (M8|M9) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
            bx = ax if bx == "*" else bx
            by = ay if by == "*" else by
            stripes.setdefault(words[0], []).append(
                (layer, int(width) / scale, int(ax) / scale, int(ay) / scale, int(bx) / scale, int(by) / scale))
    instances = {}
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        instances.setdefault(master, []).append((name, int(x) / scale, int(y) / scale))
    return die, stripes, instances


def read_sources(path, net):
    """Give the feed points of a net from the bump file."""
    with open(path) as f:
        text = f.read()
    block = re.search(rf"sources\.{net} = \[(.*?)\n\]", text, re.S)
    if not block:
        sys.exit(f"mesh_drop: {path} has no feed points for {net}")
    return [(float(x), float(y)) for x, y in re.findall(r'\["M9", ([-0-9.]+), ([-0-9.]+)\]', block.group(1))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--block", nargs=4, action="append", default=[], metavar=("MASTER", "WIDTH", "HEIGHT", "REPORT"),
                        help="a hardened block, its outline in um and the report of its own sign-off run")
    parser.add_argument("--report", required=True, help="the engine's sign-off report, for its whole power")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--ohms-square", type=float, default=0.401, help="M8 and M9 sheet resistance")
    parser.add_argument("--limit-pct", type=float, default=2.0)
    args = parser.parse_args()

    die, stripes, instances = read_def(args.def_file)

    # Take each level's power from its sign-off report
    def power_of(report):
        try:
            with open(report) as f:
                return float(json.load(f)["figures"]["power_mw"])
        except (OSError, KeyError, ValueError) as error:
            sys.exit(f"mesh_drop: no power figure in {report}: {error}")
    blocks = [(master, float(width), float(height), power_of(report)) for master, width, height, report in args.block]
    own_mw = power_of(args.report) - sum(milliwatts * len(instances.get(master, []))
                                         for master, _, _, milliwatts in blocks)
    print(f"mesh_drop: engine {power_of(args.report):.1f} mW, " +
          ", ".join(f"{master} {milliwatts:.1f} mW" for master, _, _, milliwatts in blocks) +
          f", the engine's own cells and memory {own_mw:.1f} mW")
    failures = 0
    for net in ("VDD", "VSS"):
        # Collect the full-length straps of the mesh
        horizontal = sorted({(round(ay, 3), width) for layer, width, ax, ay, bx, by in stripes.get(net, [])
                             if layer == "M8" and ay == by and width >= 1.0})
        vertical = sorted({(round(ax, 3), width) for layer, width, ax, ay, bx, by in stripes.get(net, [])
                           if layer == "M9" and ax == bx and width >= 1.0})
        if not horizontal or not vertical:
            sys.exit(f"mesh_drop: {net} has no M8 or no M9 straps in {args.def_file}")
        ys = [y for y, _ in horizontal]
        xs = [x for x, _ in vertical]
        rows, columns = len(ys), len(xs)
        count = rows * columns
        print(f"mesh_drop: {net}: {columns} M9 straps by {rows} M8 straps, {count} nodes")

        # Build the conductance matrix
        conductance = numpy.zeros((count, count))

        def join(a, b, siemens):
            conductance[a, a] += siemens
            conductance[b, b] += siemens
            conductance[a, b] -= siemens
            conductance[b, a] -= siemens

        for column, (x, width) in enumerate(vertical):
            for row in range(rows - 1):
                length = ys[row + 1] - ys[row]
                join(column * rows + row, column * rows + row + 1, width / (args.ohms_square * length))
        for row, (y, width) in enumerate(horizontal):
            for column in range(columns - 1):
                length = xs[column + 1] - xs[column]
                join(column * rows + row, (column + 1) * rows + row, width / (args.ohms_square * length))

        # Spread the loads
        load = numpy.zeros(count)
        block_nodes = numpy.zeros(count, dtype=bool)
        for master, width, height, milliwatts in blocks:
            placed = instances.get(master, [])
            if not placed:
                sys.exit(f"mesh_drop: no instance of {master} in {args.def_file}")
            for name, x0, y0 in placed:
                nodes = [column * rows + row for column, x in enumerate(xs) for row, y in enumerate(ys)
                         if x0 <= x <= x0 + width and y0 <= y <= y0 + height]
                if not nodes:
                    sys.exit(f"mesh_drop: no mesh node over {name}")
                for node in nodes:
                    load[node] += milliwatts / 1000 / args.volts / len(nodes)
                    block_nodes[node] = True
        own = [node for node in range(count) if not block_nodes[node]]
        for node in own:
            load[node] += own_mw / 1000 / args.volts / len(own)

        # Hold the fed nodes at the supply
        fed = set()
        for x, y in read_sources(args.bumps, net):
            column = min(range(columns), key=lambda index: abs(xs[index] - x))
            row = min(range(rows), key=lambda index: abs(ys[index] - y))
            if abs(xs[column] - x) > vertical[column][1]:
                sys.exit(f"mesh_drop: the {net} feed point ({x}, {y}) is on no M9 strap")
            fed.add(column * rows + row)
        free = [node for node in range(count) if node not in fed]
        drop = numpy.zeros(count)
        drop[free] = numpy.linalg.solve(conductance[numpy.ix_(free, free)], load[free])

        # Report the worst node
        worst = int(numpy.argmax(drop))
        percent = drop[worst] / args.volts * 100
        verdict = "PASS" if percent <= args.limit_pct else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} mesh_drop_{net}: {drop[worst] * 1000:.2f} mV ({percent:.2f}%) at "
              f"({xs[worst // rows]:.2f}, {ys[worst % rows]:.2f}), {len(fed)} fed nodes, "
              f"{load.sum() * 1000:.1f} mA, limit {args.limit_pct}%")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
