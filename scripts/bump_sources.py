#!/usr/bin/env python3
"""Bump feed points of a level's supply mesh

The chip's bumps are taken on a grid from the die's south-west corner, each rail's bumps one pitch
apart and VSS half a pitch off VDD in both directions. A bump's pad touches every top-layer strap of
its net that passes under it, so each such strap is fed at three points across the pad.
"""

import argparse
import re
import sys


def read_def(path):
    """Give the die's size in um and the top-layer stripes of VDD and VSS."""
    with open(path) as f:
        text = f.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not (units and die and special):
        sys.exit(f"bump_sources: {path} has no UNITS, DIEAREA or SPECIALNETS section")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    stripes = {}
    for block in re.split(r"\n\s*- ", special.group(1)):
        name = block.split()[0] if block.split() else ""
        for layer, width, ax, ay, bx, by in re.findall(
                r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
            bx = ax if bx == "*" else bx
            by = ay if by == "*" else by
            stripes.setdefault(name, []).append(
                (layer, int(width) / scale, int(ax) / scale, int(ay) / scale, int(bx) / scale, int(by) / scale))
    return (x1 - x0, y1 - y0), stripes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    args = parser.parse_args()

    (width, height), stripes = read_def(args.def_file)
    half_pad = args.pad / 2
    offsets = {"VDD": args.pitch / 2, "VSS": args.pitch}
    lines = [f"# Bump feed points, written by scripts/bump_sources.py (make bump-sources) from {args.def_file}",
             f"# {args.pitch:g} um bump pitch for each rail, {args.pad:g} um pads, {args.layer} straps under each pad",
             "[power]"]
    for net, offset in offsets.items():
        # Take the net's vertical straps on the top layer
        straps = [(ax, min(ay, by), max(ay, by), strap_width)
                  for layer, strap_width, ax, ay, bx, by in stripes.get(net, [])
                  if layer == args.layer and ax == bx]
        if not straps:
            sys.exit(f"bump_sources: {net} has no vertical {args.layer} strap in {args.def_file}")

        # Place the bumps whose pads lie inside the die
        points = []
        bumps = 0
        x = offset
        while x + half_pad <= width:
            y = offset
            while y + half_pad <= height:
                bumps += 1
                under = [strap for strap in straps if abs(strap[0] - x) <= half_pad + strap[3] / 2]
                if not under:
                    sys.exit(f"bump_sources: the {net} bump at ({x:g}, {y:g}) has no {args.layer} strap under its pad")
                for strap_x, low, high, _ in under:
                    for step in (-half_pad * 0.75, 0.0, half_pad * 0.75):
                        if low <= y + step <= high:
                            points.append((strap_x, y + step))
                y += args.pitch
            x += args.pitch
        print(f"bump_sources: {net}: {bumps} bumps, {len(points)} feed points on {len(straps)} straps")
        lines.append(f"sources.{net} = [")
        lines.extend(f'  ["{args.layer}", {px:.3f}, {py:.3f}],' for px, py in points)
        lines.append("]")

    with open(args.out, "w") as f:
        f.write("\n".join(lines) + "\n")
    print(f"bump_sources: wrote {args.out}")


if __name__ == "__main__":
    main()
