"""GDS merge of a routed level"""

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the GDS of its cells")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS of the cells")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("CELL", "GDS"),
                        help="hardened block and its own GDS")
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty (regex)")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


ORIENTATIONS = {
    "N": (0, False), "W": (90, False), "S": (180, False), "E": (270, False),
    "FS": (0, True), "FW": (90, True), "FN": (180, True), "FE": (270, True),
}


def read_placements(def_file, cells):
    """Location and orientation of every instance of the named cells in a DEF"""
    units = 1000.0
    placements = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(def_file) as stream:
        for line in stream:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
                continue
            match = component.match(line)
            if match and match.group(2) in cells:
                name, cell, x, y, orientation = match.groups()
                placements[name] = (cell, int(x) / units, int(y) / units, orientation)
            if line.startswith("END COMPONENTS"):
                break
    return placements


def read_size(lef_files, cell):
    """Width and height that a macro's LEF gives"""
    for path in lef_files:
        with open(path) as stream:
            text = stream.read()
        match = re.search(rf"^MACRO {re.escape(cell)}\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text,
                          re.MULTILINE | re.DOTALL)
        if match:
            return float(match.group(1)), float(match.group(2))
    sys.exit(f"GDS merge: no SIZE for {cell} in the LEF files")


def main():
    arguments = parse_arguments()
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.instance_property_name = "name"

    # Read the routed DEF over the LEF views
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"GDS merge: no cell {arguments.top} in {arguments.def_file}")
    print(f"GDS merge: read {arguments.def_file}")

    # Empty the LEF views, and keep the vias that the DEF made
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Set the blocks' abstracts apart, so that their own GDS cannot merge into them
    abstracts = {}
    for name, _ in arguments.block:
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"GDS merge: block {name} is not placed in {arguments.def_file}")
        cell.name = f"{name}_abstract"
        abstracts[name] = cell.cell_index()

    # Fill the cells from the kit's GDS
    for path in arguments.gds:
        layout.read(path)
        print(f"GDS merge: read {path}")

    # Place each block by its DEF location and orientation, because the DEF reader puts a mirrored
    # (FS) block with no offset for its height, so it lands below its place.
    block_names = [name for name, _ in arguments.block]
    placements = read_placements(arguments.def_file, block_names)
    sizes = {name: read_size(arguments.lef, name) for name in block_names}
    for instance in top.each_inst():
        if instance.cell_index not in abstracts.values():
            continue
        name = instance.property("name")
        if name not in placements:
            sys.exit(f"GDS merge: block instance {name} is not in the DEF's components")
        cell, x, y, orientation = placements[name]
        rotation, mirror = ORIENTATIONS[orientation]
        width, height = sizes[cell]
        turned = db.DCplxTrans(1.0, rotation, mirror, 0.0, 0.0) * db.DBox(0, 0, width, height)
        expected = db.DCplxTrans(1.0, rotation, mirror, x - turned.left, y - turned.bottom)
        if not instance.dcplx_trans.to_s() == expected.to_s():
            print(f"GDS merge: {name} moved from {instance.dcplx_trans} to {expected}, as the DEF places it")
            instance.dcplx_trans = expected

    # Bring in each block whole. Cells that the layout holds already are skipped, because the
    # block's copies of the kit's cells and of the common vias are the same.
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for name, path in arguments.block:
        layout.read(path, block_options)
        block = layout.cell(name)
        if block is None or block.is_empty():
            sys.exit(f"GDS merge: {path} holds no cell {name}")
        count = 0
        for instance in list(top.each_inst()):
            if instance.cell_index == abstracts[name]:
                instance.cell_index = block.cell_index()
                count += 1
        layout.delete_cell(abstracts[name])
        print(f"GDS merge: {count} instances of {name} from {path}")

    # Keep the top's tree alone
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(arguments.top)
    merged_top.copy_tree(top)

    # Check that every cell has shapes, but those that the kit ships empty
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    faults = 0
    for cell in merged.each_cell():
        if not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"GDS merge: {cell.name} stays empty, as allowed")
        else:
            print(f"GDS merge: {cell.name} has no GDS")
            faults += 1
    if faults:
        sys.exit(f"GDS merge: {faults} cells without GDS")

    # Write no time stamps, so that a level merged again from the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(arguments.out, options)
    print(f"GDS merge: wrote {arguments.out}")


if __name__ == "__main__":
    main()
