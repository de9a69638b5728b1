#!/usr/bin/env python3
# Pin table of a routed DEF

import argparse
import csv
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x),
    "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}

EDGE_NAMES = {"W": "west", "E": "east", "S": "south", "N": "north"}


def lane(k):
    return (f"m_axis lane {k}", [("m_axis_tdata", 64 * k, 64 * k + 63), ("m_axis_tkeep", 8 * k, 8 * k + 7)])


def whole(*names):
    return [(name, None, None) for name in names]


GROUPS = (
    [
        ("s_axis_tdata", whole("s_axis_tdata")),
        ("s_axis_tkeep", whole("s_axis_tkeep")),
        ("s_axis_tlast, tvalid, tready", whole("s_axis_tlast", "s_axis_tvalid", "s_axis_tready")),
    ]
    + [lane(k) for k in range(8)]
    + [
        ("m_axis_tlast, tvalid, tready", whole("m_axis_tlast", "m_axis_tvalid", "m_axis_tready")),
        ("clk", whole("clk")),
        ("s_axil_aclk", whole("s_axil_aclk")),
        ("rst_n", whole("rst_n")),
        ("s_axil_aresetn", whole("s_axil_aresetn")),
        ("test_mode", whole("test_mode")),
        ("scan_en", whole("scan_en")),
        ("scan_in", whole("scan_in")),
        ("scan_out", whole("scan_out")),
        ("AXI4-Lite channels and irq", whole("s_axil_*", "irq")),
    ]
)


def split_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def matches(name, rules):
    base, bit = split_name(name)
    for pattern, low, high in rules:
        if pattern.endswith("*"):
            hit = base.startswith(pattern[:-1])
        else:
            hit = base == pattern
        if hit and (low is None or (bit is not None and low <= bit <= high)):
            return True
    return False


def read_pins(path):
    die = None
    pins = []
    current = None
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                head = re.match(r"\s*- (\S+) \+ NET (\S+)", line)
                if head:
                    current = {"name": head.group(1), "net": head.group(2), "shapes": [], "at": None}
                    direction = re.search(r"DIRECTION (\w+)", line)
                    use = re.search(r"USE (\w+)", line)
                    current["direction"] = direction.group(1) if direction else ""
                    current["use"] = use.group(1) if use else "SIGNAL"
                    pins.append(current)
                    continue
                shape = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if shape:
                    current["shapes"].append((shape.group(1), *[int(n) for n in shape.groups()[1:]]))
                place = re.search(r"(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if place:
                    current["at"] = (int(place.group(1)), int(place.group(2)), place.group(3))
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return die, scale, pins


def place_shapes(pin):
    x, y, orientation = pin["at"]
    turn = ORIENTATIONS[orientation]
    boxes = []
    for layer, x0, y0, x1, y1 in pin["shapes"]:
        ax, ay = turn(x0, y0)
        bx, by = turn(x1, y1)
        boxes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return boxes


def edge_of(box, die):
    _, x0, y0, x1, y1 = box
    gaps = {"W": x0 - die[0], "E": die[2] - x1, "S": y0 - die[1], "N": die[3] - y1}
    return min(gaps, key=gaps.get)


def signal_rows(pins, die, scale):
    rows = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND") or pin["at"] is None:
            continue
        box = place_shapes(pin)[0]
        edge = edge_of(box, die)
        x = (box[1] + box[3]) / 2
        y = (box[2] + box[4]) / 2
        offset = x - die[0] if edge in "NS" else y - die[1]
        rows.append({
            "name": pin["name"],
            "direction": pin["direction"].lower(),
            "edge": EDGE_NAMES[edge],
            "layer": box[0],
            "x_um": x / scale,
            "y_um": y / scale,
            "offset_um": offset / scale,
        })
    return rows


def group_rows(rows):
    taken = set()
    table = []
    for label, rules in GROUPS:
        members = [row for row in rows if row["name"] not in taken and matches(row["name"], rules)]
        taken.update(row["name"] for row in members)
        table.extend(summarize(label, members))
    leftovers = {}
    for row in rows:
        if row["name"] not in taken:
            leftovers.setdefault(split_name(row["name"])[0], []).append(row)
    for base, members in sorted(leftovers.items()):
        table.extend(summarize(base, members))
    return table


def summarize(label, members):
    split = {}
    for row in members:
        split.setdefault((row["edge"], row["layer"]), []).append(row["offset_um"])
    return [(label, edge, layer, min(offsets), max(offsets), len(offsets))
            for (edge, layer), offsets in sorted(split.items())]


def strap_rows(pins, scale):
    table = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = {}
        for layer, x0, y0, x1, y1 in place_shapes(pin):
            by_layer.setdefault(layer, []).append((x0, y0, x1, y1))
        for layer, boxes in sorted(by_layer.items()):
            vertical = all(y1 - y0 > x1 - x0 for x0, y0, x1, y1 in boxes)
            centers = sorted(((x0 + x1) if vertical else (y0 + y1)) / 2 for x0, y0, x1, y1 in boxes)
            widths = {((x1 - x0) if vertical else (y1 - y0)) for x0, y0, x1, y1 in boxes}
            pitches = {b - a for a, b in zip(centers, centers[1:])}
            table.append((pin["net"], layer, "vertical" if vertical else "horizontal", len(boxes),
                          "/".join(f"{w / scale:g}" for w in sorted(widths)),
                          "/".join(f"{p / scale:g}" for p in sorted(pitches)) or "-",
                          centers[0] / scale, centers[-1] / scale))
    return table


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Pin groups and supply straps of a routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--csv", help="write every signal pin to this file")
    args = parser.parse_args()

    # Read the die and the pins
    print(f"reading {args.def_file}", file=sys.stderr)
    die, scale, pins = read_pins(args.def_file)
    rows = signal_rows(pins, die, scale)
    width = (die[2] - die[0]) / scale
    height = (die[3] - die[1]) / scale
    print(f"die {width:g} x {height:g} um, {len(rows)} signal pins, "
          f"{len(pins) - len(rows)} supply pins", file=sys.stderr)

    # Write the full list
    if args.csv:
        with open(args.csv, "w", newline="") as out:
            writer = csv.DictWriter(out, fieldnames=list(rows[0]))
            writer.writeheader()
            for row in sorted(rows, key=lambda r: (r["edge"], r["offset_um"])):
                writer.writerow({key: f"{value:.3f}" if isinstance(value, float) else value
                                 for key, value in row.items()})
        print(f"wrote {len(rows)} pins to {args.csv}", file=sys.stderr)

    # Print the groups and the straps
    groups = [(label, edge, layer, f"{first:.3f}", f"{last:.3f}", f"{count:,}")
              for label, edge, layer, first, last, count in group_rows(rows)]
    print(list_table(f"Pin groups, die {width:g} x {height:g} um",
                     ["group", "edge", "layer", "first (um)", "last (um)", "pins"], groups))
    straps = [(net, layer, direction, count, width_um, pitch, f"{first:.3f}", f"{last:.3f}")
              for net, layer, direction, count, width_um, pitch, first, last in strap_rows(pins, scale)]
    print(list_table("Supply pins", ["net", "layer", "direction", "straps", "width (um)", "pitch (um)",
                                     "first center (um)", "last center (um)"], straps))
    print(f"{len(groups)} pin groups, {len(straps)} supply layers", file=sys.stderr)


if __name__ == "__main__":
    main()
