"""Hand-off view check"""

import argparse
import re
import sys
from pathlib import Path

SDC_COMMANDS = {
    "set_units", "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_propagated_clock", "set_clock_latency", "set_clock_transition", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_load", "set_driving_cell", "set_input_transition",
    "set_case_analysis", "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
    "set_timing_derate", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_disable_timing", "group_path", "set_clock_gating_check", "set_sense",
}
SDC_GETTERS = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins", "list"}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Check the hand-off views of one level")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gds")
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty in the GDS (regex)")
    parser.add_argument("--lef")
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE")
    parser.add_argument("--project-sdc", help="the level's own constraints, whose commands the written ones must keep")
    parser.add_argument("--case", action="append", default=[], metavar="MODE:PORT=VALUE,...",
                        help="case analysis that a mode's constraints must set")
    return parser.parse_args()


def pairs(items):
    return [item.split("=", 1) for item in items]


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


class Check:
    def __init__(self):
        self.failed = 0
        self.count = 0

    def run(self, item, function, *arguments):
        self.count += 1
        try:
            figures = function(*arguments)
            print(f"PASS {item}: {figures}")
        except Exception as error:
            self.failed += 1
            print(f"FAIL {item}: {error}")


def require(condition, message):
    if not condition:
        raise ValueError(message)


def compare_ports(found, ports, what):
    missing = sorted(ports - found)
    extra = sorted(found - ports)
    require(not missing and not extra,
            f"{what} differs from the netlist: {len(missing)} missing (such as {missing[:3]}), "
            f"{len(extra)} extra (such as {extra[:3]})")


# Netlist
def read_netlist(path, cell):
    inputs, outputs, instances = set(), set(), 0
    inside = ended = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+\S+\s*\(")
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = re.match(rf"^module\s+{re.escape(cell)}\s*\(", line) is not None
                continue
            if line.startswith("endmodule"):
                ended = True
                break
            match = declaration.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                (inputs if direction == "input" else outputs).update(expand(name, msb, lsb))
                continue
            match = instance.match(line)
            if match and match.group(1) not in ("wire", "assign", "reg"):
                instances += 1
    require(inside, f"no module {cell}")
    require(ended, f"module {cell} has no endmodule")
    require(inputs and outputs, "no input or output port")
    require(instances > 0, "no instance")
    return inputs, outputs, instances


def check_netlist(netlist):
    inputs, outputs, instances = netlist
    return f"{len(inputs)} inputs, {len(outputs)} outputs, {instances} instances"


# GDS
def check_gds(path, cell, allow_empty):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = [top.name for top in layout.top_cells()]
    require(tops == [cell], f"top cells are {tops}, not {cell} alone")
    box = layout.top_cell().dbbox()
    require(box.width() > 0 and box.height() > 0, "the top cell is empty")
    empty = [child.name for child in layout.each_cell()
             if child.is_empty() and not (allow_empty and re.fullmatch(allow_empty, child.name))]
    require(not empty, f"{len(empty)} cells without shapes, such as {empty[:3]}")
    return f"{box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells"



# LEF abstract
def check_lef(path, cell, ports):
    text = Path(path).read_text()
    require(text.strip(), "empty file")
    match = re.search(rf"^MACRO {re.escape(cell)}$(.*?)^END {re.escape(cell)}$", text, re.M | re.S)
    require(match, f"no complete MACRO {cell}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    require(size and float(size.group(1)) > 0 and float(size.group(2)) > 0, "no size")
    pins = set()
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)$(.*?)^\s*END\s+\1$", body, re.M | re.S):
        if not re.search(r"USE\s+(POWER|GROUND)", pin):
            require("PORT" in pin, f"pin {name} has no shape")
            pins.add(name)
    compare_ports(pins, ports, "the signal pins")
    return f"{size.group(1)} x {size.group(2)} um, {len(pins)} signal pins with shapes"


# Liberty models
def read_lib(path, cell):
    text = Path(path).read_text()
    require(text.strip(), "empty file")
    require(re.search(r'time_unit\s*:\s*"1ps"', text), "time unit is not 1ps")
    require(re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)", text, re.I), "load unit is not 1fF")
    start = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(cell)}"?\s*\)', text, re.M)
    require(start, f"no cell {cell}")
    require(text.rstrip().endswith("}"), "the file ends before the library closes")
    body = text[start.end():]
    pins = set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)', body, re.M))
    arcs = len(re.findall(r"^\s*timing\s*\(\s*\)", body, re.M))
    require(arcs > 0, "no timing arc")
    delays = [float(value) for table in re.findall(r"cell_rise\s*\(\w*\)\s*\{\s*values\s*\(([^;]*)\)\s*;", body)
              for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", table)]
    require(delays, "no cell_rise table")
    return pins, arcs, sum(delays) / len(delays)


def check_lib(lib, ports):
    pins, arcs, mean = lib
    compare_ports(pins, ports, "the pins")
    return f"{len(pins)} pins, {arcs} timing groups, mean cell_rise {mean:.1f} ps"


def check_corner_order(libs):
    means = {corner: lib[2] for corner, lib in libs.items()}
    order = [corner for corner in ("slow", "typical", "fast") if corner in means]
    require(len(order) > 1, "fewer than two corners")
    for earlier, later in zip(order, order[1:]):
        require(means[earlier] > means[later],
                f"mean cell_rise at {earlier} ({means[earlier]:.1f} ps) is not above {later} ({means[later]:.1f} ps)")
    return ", ".join(f"{corner} {means[corner]:.1f} ps" for corner in order)


# Parasitics
def check_spef(path, cell, ports):
    require(Path(path).stat().st_size > 0, "empty file")
    header, found, nets, section = {}, set(), 0, None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                nets += 1
                section = None
                continue
            if nets:
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "ports" and line.strip():
                found.add(line.split()[0].replace("\\", ""))
                continue
            match = re.match(r'^\*(DESIGN|T_UNIT|C_UNIT|R_UNIT)\s+(.*)$', line)
            if match:
                header[match.group(1)] = match.group(2).strip().strip('"')
    require(header.get("DESIGN") == cell, f"design is {header.get('DESIGN')}, not {cell}")
    for unit in ("T_UNIT", "C_UNIT", "R_UNIT"):
        require(unit in header, f"no {unit}")
    require(nets > 0, "no net")
    compare_ports(found, ports, "the ports")
    return f"{nets} nets, units {header['T_UNIT']}, {header['C_UNIT']}, {header['R_UNIT']}"


# Mode constraints
def sdc_commands(path):
    commands, pending = [], ""
    for line in Path(path).read_text().splitlines():
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        pending += line.rstrip()
        if pending.endswith("\\"):
            pending = pending[:-1] + " "
            continue
        commands.append(pending.strip())
        pending = ""
    require(not pending, "the file ends inside a command")
    return commands


def outside_braces(command):
    text, depth = [], 0
    for character in command:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            text.append(character)
    require(depth == 0, f"unbalanced braces in: {command[:80]}")
    return "".join(text)


def check_plain(command):
    name = command.split()[0]
    require(name in SDC_COMMANDS, f"{name} is no plain SDC command: {command[:80]}")
    bare = outside_braces(command)
    require("$" not in bare and ";" not in bare, f"a variable or a second command in: {command[:80]}")
    for getter in re.findall(r"\[\s*(\S+)", bare):
        require(getter in SDC_GETTERS, f"{getter} is no object query: {command[:80]}")


def ports_of(command):
    return re.findall(r"\[get_ports\s+\{([^}]*)\}\]", command)


def check_sdc(path, ports, project_commands, cases):
    inputs, outputs = ports
    commands = sdc_commands(path)
    require(commands, "no command")
    for command in commands:
        check_plain(command)
    require(commands[0] == "set_units -time ps -capacitance fF", f"first command is not set_units in ps and fF: {commands[0]}")
    used = {command.split()[0] for command in commands}
    missing = sorted(project_commands - used)
    require(not missing, f"the level's constraints use {', '.join(missing)}, which the file lacks")

    # Clocks, their uncertainty and propagation
    clocks, sources = set(), set()
    for command in commands:
        match = re.match(r"create(?:_generated)?_clock\s+-name\s+(\S+)", command)
        if match:
            clocks.add(match.group(1))
            sources.update(re.findall(r"\[get_ports \{([^}]*)\}\]$", command))
    require(clocks, "no clock")
    uncertain = set()
    for command in commands:
        match = re.match(r"set_clock_uncertainty\s+-(setup|hold)\s+\S+\s+(?:\[get_clocks\s+)?\{?([^\s{}\[\]]+)", command)
        if match:
            uncertain.add((match.group(2), match.group(1)))
    for clock in clocks:
        for side in ("setup", "hold"):
            require((clock, side) in uncertain, f"clock {clock} has no {side} uncertainty")
        require(f"set_propagated_clock [get_clocks {{{clock}}}]" in commands, f"clock {clock} is not propagated")

    # Case analysis of the mode
    held = {}
    for command in commands:
        match = re.match(r"set_case_analysis\s+(\S+)\s+\[get_ports \{([^}]*)\}\]$", command)
        if match:
            held[match.group(2)] = match.group(1)
    for port, value in cases.items():
        if port in inputs:
            require(held.get(port) == value, f"{port} is held at {held.get(port)}, not {value}")

    # Delays, loads and drives of every port
    covered = {}
    for command in commands:
        name = command.split()[0]
        if name in ("set_input_delay", "set_output_delay"):
            for side in ("min", "max"):
                if f"-{side}" in command.split():
                    for port in ports_of(command):
                        covered.setdefault((name, side), set()).add(port)
        elif name in ("set_load", "set_driving_cell"):
            for port in ports_of(command):
                covered.setdefault((name, ""), set()).add(port)
    needs = {
        ("set_input_delay", "min"): inputs - sources, ("set_input_delay", "max"): inputs - sources,
        ("set_output_delay", "min"): outputs - sources, ("set_output_delay", "max"): outputs - sources,
        ("set_load", ""): outputs, ("set_driving_cell", ""): inputs,
    }
    for (name, side), wanted in needs.items():
        lacking = sorted(wanted - covered.get((name, side), set()))
        require(not lacking, f"{len(lacking)} ports lack {name} {'-' + side if side else ''}, such as {lacking[:3]}")
    held_text = ", ".join(f"{port} {value}" for port, value in sorted(held.items())) or "none"
    return f"{len(commands)} commands, clocks {' '.join(sorted(clocks))}, case analysis {held_text}"


def main():
    arguments = parse_arguments()
    cell = arguments.cell
    check = Check()
    print(f"Checking the hand-off views of {cell}")

    try:
        netlist = read_netlist(arguments.netlist, cell)
    except Exception as error:
        print(f"FAIL netlist: {error}")
        print(f"Hand-off check of {cell}: the netlist can't be read, so nothing else is checked")
        return 1
    inputs, outputs, _ = netlist
    ports = inputs | outputs
    check.run("netlist", check_netlist, netlist)

    if arguments.gds:
        check.run("gds", check_gds, arguments.gds, cell, arguments.allow_empty)
    if arguments.lef:
        check.run("lef", check_lef, arguments.lef, cell, ports)

    libs = {}
    for corner, path in pairs(arguments.lib):
        def read_and_check(path=path, corner=corner):
            libs[corner] = read_lib(path, cell)
            return check_lib(libs[corner], ports)
        check.run(f"lib {corner}", read_and_check)
    if arguments.lib:
        check.run("corner order", check_corner_order, libs)

    for corner, path in pairs(arguments.spef):
        check.run(f"spef {corner}", check_spef, path, cell, ports)

    project_commands = set()
    if arguments.project_sdc:
        for line in Path(arguments.project_sdc).read_text().splitlines():
            words = line.split()
            if words and words[0] in SDC_COMMANDS:
                project_commands.add(words[0])
    cases = {}
    for item in arguments.case:
        mode, settings = item.split(":", 1)
        cases[mode] = dict(setting.split("=", 1) for setting in settings.split(",") if setting)
    for mode, path in pairs(arguments.sdc):
        check.run(f"sdc {mode}", check_sdc, path, (inputs, outputs), project_commands, cases.get(mode, {}))

    print(f"Hand-off check of {cell}: {check.count} items, {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
