#!/usr/bin/env python3
# Pin comparison of revision B0 against A0

import argparse
import re
import sys
import textwrap
import time
from pathlib import Path

STATEMENT = re.compile(r"-\s+(\S+)\s+\+\s+NET\s+(.*)", re.S)
SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class Unreadable(Exception):
    pass


def read_pins(path):
    """Give the die and the signal pins of a DEF, each with its layer, centre and edge."""
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    units = die = None
    statements = []
    inside = ended = False
    current = ""
    with handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise Unreadable(f"{path}: the die area is not one rectangle")
                    die = numbers
                elif words[:1] == ["PINS"]:
                    inside = True
                continue
            if words[:2] == ["END", "PINS"]:
                ended = True
                break
            current += line
            if line.rstrip().endswith(";"):
                statements.append(current)
                current = ""
    if units is None or die is None:
        raise Unreadable(f"{path}: no units or die area before the pins")
    if not statements:
        raise Unreadable(f"{path}: no pins")
    if not ended:
        raise Unreadable(f"{path}: the pins end before END PINS")

    x0, y0, x1, y1 = die
    width, height = (x1 - x0) / units, (y1 - y0) / units
    pins = {}
    for statement in statements:
        match = STATEMENT.match(statement.strip())
        if match is None:
            raise Unreadable(f"{path}: unread pin statement {statement.strip()[:60]}")
        name, rest = match.groups()
        if re.search(r"\+\s+(SPECIAL|USE\s+(POWER|GROUND))\b", rest):
            continue
        shapes = SHAPE.findall(rest)
        places = PLACE.findall(rest)
        if len(shapes) != 1 or len(places) != 1:
            raise Unreadable(f"{path}: pin {name} has {len(shapes)} shapes and {len(places)} places, not one of each")
        layer, left, bottom, right, top = shapes[0]
        x, y, orientation = places[0]
        if orientation != "N":
            raise Unreadable(f"{path}: pin {name} is placed {orientation}, and only N is read")
        centre_x = (int(x) + (int(left) + int(right)) / 2 - x0) / units
        centre_y = (int(y) + (int(bottom) + int(top)) / 2 - y0) / units
        distances = {"west": centre_x, "east": width - centre_x, "south": centre_y, "north": height - centre_y}
        edge = min(distances, key=distances.get)
        pins[name.replace("\\", "")] = {"layer": layer, "x": centre_x, "y": centre_y, "edge": edge}
    return {"width": width, "height": height, "pins": pins}


def same(first, second):
    return abs(first - second) < 0.0005


def along(pin):
    return pin["y"] if pin["edge"] in ("east", "west") else pin["x"]


def judge(a0, b0):
    """Give the breaks of the rule for each pin, by name."""
    breaks = {}
    for name in sorted(set(a0["pins"]) | set(b0["pins"])):
        old, new = a0["pins"].get(name), b0["pins"].get(name)
        faults = []
        if old is None:
            faults.append("not in A0")
        elif new is None:
            faults.append("not in B0")
        else:
            if "west" in (old["edge"], new["edge"]):
                faults.append("on the west edge")
            if old["edge"] != new["edge"]:
                faults.append(f"moved from the {old['edge']} edge to the {new['edge']} edge")
            if old["layer"] != new["layer"]:
                faults.append(f"layer {old['layer']} became {new['layer']}")
            if new["edge"] in ("north", "south") and not same(old["x"], new["x"]):
                faults.append(f"x {old['x']:.3f} became {new['x']:.3f} um")
            if not same(old["y"], new["y"]):
                faults.append(f"y {old['y']:.3f} became {new['y']:.3f} um")
        if faults:
            breaks[name] = faults

    # Compare the order of the east pins from south to north
    def east_order(layout):
        names = [name for name, pin in layout["pins"].items() if pin["edge"] == "east"]
        return sorted(names, key=lambda name: (layout["pins"][name]["y"], name))

    old_order, new_order = east_order(a0), east_order(b0)
    for place, (old, new) in enumerate(zip(old_order, new_order)):
        if old != new:
            breaks.setdefault(new, []).append(f"east pin {place + 1} from the south, where A0 has {old}")
    return breaks


def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M", time.gmtime(Path(path).stat().st_mtime))


def write_table(args, a0, b0, breaks):
    """Write the reStructuredText record of every pin."""
    rows = []
    order = {"south": 0, "north": 1, "east": 2, "west": 3}
    names = sorted(set(a0["pins"]) | set(b0["pins"]),
                   key=lambda name: (order[(a0["pins"].get(name) or b0["pins"][name])["edge"]],
                                     along(a0["pins"].get(name) or b0["pins"][name]), name))
    for name in names:
        old, new = a0["pins"].get(name), b0["pins"].get(name)
        pin = old or new
        cells = [name, pin["edge"], pin["layer"]]
        for layout in (old, new):
            cells += [f"{layout['x']:.3f}", f"{layout['y']:.3f}"] if layout else ["", ""]
        cells.append("; ".join(breaks[name]) if name in breaks else "kept")
        rows.append(cells)
    header = ["pin", "edge", "layer", "A0 x", "A0 y", "B0 x", "B0 y", "rule"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    counts = {}
    for name, pin in b0["pins"].items():
        counts[pin["edge"]] = counts.get(pin["edge"], 0) + 1
    edges = ", ".join(f"{counts[edge]} {edge}" for edge in ("south", "north", "east", "west") if edge in counts)
    kept = len(names) - len(breaks)
    paragraphs = [
        f"This record compares the routed layouts {args.a0} (A0, written {stamp(args.a0)} UTC) and "
        f"{args.b0} (B0, written {stamp(args.b0)} UTC), as read at commit {args.run}. The A0 die is "
        f"{a0['width']:.3f} x {a0['height']:.3f} um and the B0 die {b0['width']:.3f} x {b0['height']:.3f} um.",
        "Coordinates are the centres of the pin shapes in um, x from the west edge and y from the south "
        "edge. A north or south pin keeps the rule where B0 has it on the same edge and layer at the "
        "same x and y. An east pin keeps it where B0 has it on the east edge and the same layer at the "
        "same y, and the east pins stand in the same order from south to north. Neither layout may "
        "have a pin on the west edge.",
        f"B0 has {len(b0['pins'])} signal pins ({edges}). {kept} of {len(names)} pins keep the rule.",
    ]
    text = [
        f".. Written by make {args.target} with scripts/compare_pins.py; do not edit.",
        "",
        "Pins of revision B0 against A0",
        "==============================",
        "",
    ]
    for paragraph in paragraphs:
        text += [textwrap.fill(paragraph, 100), ""]
    text += [
        rule,
        line(header),
        rule,
    ]
    text += [line(row) for row in rows]
    text += [rule, ""]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of B0's routed layout with A0's.")
    parser.add_argument("a0", help="A0's routed DEF")
    parser.add_argument("b0", help="B0's routed DEF")
    parser.add_argument("--out", required=True, help="reStructuredText record to write")
    parser.add_argument("--run", required=True, help="commit that names the run")
    parser.add_argument("--target", default="pins-b0", help="make target named in the record")
    args = parser.parse_args()

    try:
        print(f"reading {args.a0}")
        a0 = read_pins(args.a0)
        print(f"reading {args.b0}")
        b0 = read_pins(args.b0)
    except Unreadable as error:
        print(f"FAIL unreadable: {error}")
        return 2
    print(f"A0: {len(a0['pins'])} signal pins, die {a0['width']:.3f} x {a0['height']:.3f} um")
    print(f"B0: {len(b0['pins'])} signal pins, die {b0['width']:.3f} x {b0['height']:.3f} um")

    breaks = judge(a0, b0)
    write_table(args, a0, b0, breaks)
    print(f"wrote {args.out}")
    for name, faults in breaks.items():
        print(f"FAIL {name}: {'; '.join(faults)}")
    total = len(set(a0["pins"]) | set(b0["pins"]))
    print(f"pins: {total - len(breaks)} kept, {len(breaks)} broken")
    return 1 if breaks else 0


if __name__ == "__main__":
    sys.exit(main())
