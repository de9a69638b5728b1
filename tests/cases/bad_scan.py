#!/usr/bin/env python3
# Bad scan case

import sys
from pathlib import Path

folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)

flop = "SDFHx1_ASAP7_75t_R"
components = []
nets = {}
pin_nets = {}
pins = ["clk", "scan_en"] + [f"scan_in[{bit}]" for bit in range(6)] + [f"scan_out[{bit}]" for bit in range(6)]


def connect(net, pin):
    nets.setdefault(net, []).append(pin)
    if pin[0] == "PIN":
        pin_nets[pin[1]] = net


def add_flop(name, chain_net):
    index = len(components)
    components.append((name, flop, 1080 + 54 * 20 * (index % 80), 2160 + 270 * 4 * (index // 80)))
    connect("clk", (name, "CLK"))
    connect(chain_net, (name, "SI"))
    connect(f"{name}_qn", (name, "QN"))
    return f"{name}_qn"


def add_chain(bit, names, end_bit):
    net = f"scan_in[{bit}]"
    connect(net, ("PIN", net))
    for name in names:
        net = add_flop(name, net)
    connect(net, ("PIN", f"scan_out[{end_bit}]"))


# Chain 0 is one flop over the limit
add_chain(0, [f"u_long.q[{index}]" for index in range(1501)], 0)

# Chains 1 and 2 end at each other's scan_out
add_chain(1, [f"u_one.q[{index}]" for index in range(3)], 2)
add_chain(2, [f"u_two.q[{index}]" for index in range(3)], 1)

# Chain 3 passes a reset synchronizer's flop
add_chain(3, ["u_three.q[0]", "u_core_reset.stage_1", "u_three.q[1]"], 3)

# Chain 4 is reported one flop longer than it is
add_chain(4, [f"u_four.q[{index}]" for index in range(3)], 4)

# Leave chain 5 out, with its scan_out tied low, and hold one flop's SI on its own QN
components.append(("u_tie", "TIELOx1_ASAP7_75t_R", 54000, 54000))
connect("tie_low", ("u_tie", "L"))
connect("tie_low", ("PIN", "scan_out[5]"))
connect("scan_in[5]", ("PIN", "scan_in[5]"))
add_flop("u_lonely.q", "u_lonely.q_qn")

# Tie one flop's SE low and give every other flop scan_en
for name, master, _, _ in components:
    if master == flop:
        connect("tie_low" if name == "u_four.q[1]" else "scan_en", (name, "SE"))
connect("scan_en", ("PIN", "scan_en"))
connect("clk", ("PIN", "clk"))


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# Write the layout
lines = [
    "VERSION 5.8 ;",
    'DIVIDERCHAR "/" ;',
    'BUSBITCHARS "[]" ;',
    "DESIGN hje_slice ;",
    "UNITS DISTANCE MICRONS 1000 ;",
    "DIEAREA ( 0 0 ) ( 97200 64800 ) ;",
    f"COMPONENTS {len(components)} ;",
]
for name, master, x, y in components:
    lines.append(f"    - {escaped(name)} {master} + PLACED ( {x} {y} ) N ;")
lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
for number, pin in enumerate(pins):
    direction = "OUTPUT" if pin.startswith("scan_out") else "INPUT"
    lines += [
        f"    - {pin} + NET {escaped(pin_nets[pin])} + DIRECTION {direction} + USE SIGNAL",
        "      + PORT",
        "        + LAYER M4 ( 0 -12 ) ( 200 12 )",
        f"        + PLACED ( 0 {2160 + 432 * number} ) N ;",
    ]
lines += ["END PINS", f"NETS {len(nets)} ;"]
for net, members in nets.items():
    text = " ".join(f"( PIN {pin} )" if inst == "PIN" else f"( {escaped(inst)} {pin} )" for inst, pin in members)
    lines.append(f"    - {escaped(net)} {text} ;")
lines += ["END NETS", "END DESIGN"]
(folder / "bad_scan.def").write_text("\n".join(lines) + "\n")

# Write the chain report as the stitch stage would, but with chain 4 one flop too long
rows = [
    (0, 1501, "yes", "u_long.q[0]", "u_long.q[1500]"),
    (1, 3, "yes", "u_one.q[0]", "u_one.q[2]"),
    (2, 3, "yes", "u_two.q[0]", "u_two.q[2]"),
    (3, 3, "yes", "u_three.q[0]", "u_three.q[1]"),
    (4, 4, "no", "u_four.q[0]", "u_four.q[2]"),
]
report = ["Scan chains of hje_slice, bad case", "", "chain  length  inverting  wire_um  first  last"]
report += [f"{bit} {length} {inverting} 0 {escaped(first)} {escaped(last)}" for bit, length, inverting, first, last in rows]
(folder / "scan_chains.rpt").write_text("\n".join(report) + "\n")
print(f"bad scan case: {len(components)} instances in {folder / 'bad_scan.def'}")
