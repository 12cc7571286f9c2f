"""Stream a routed DEF to GDS with the kit's cell and macro layouts.

Run with KLayout's Python module:
    python3 def_to_gds.py TECH.lyt OUT.gds DEF LEF [LEF ...] -- GDS [GDS ...]
"""
import sys

import klayout.db as db

METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN, DRAWING = 16, 20


def main(argv):
    if "--" not in argv or len(argv) < 6:
        sys.exit(__doc__)
    split = argv.index("--")
    tech_file, output, def_file = argv[1:4]
    lef_files, gds_files = argv[4:split], argv[split + 1:]
    if not lef_files or not gds_files:
        sys.exit("def_to_gds: LEF and GDS files are both needed")

    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"def_to_gds: {len(tops)} top cells in {def_file}")
    top = tops[0]

    # the DEF gives each cell as its LEF outline; the kit's layouts replace them
    shells = {layout.cell(index).name for index in top.called_cells()}
    shells = {name for name in shells if not name.startswith("VIA_")}
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    found = set()
    for path in gds_files:
        library = db.Layout()
        library.read(path)
        found |= {cell.name for cell in library.each_cell()}
        layout.read(path, gds_options)
    missing = sorted(name for name in shells if name not in found)
    if missing:
        sys.exit(f"def_to_gds: no layout for {len(missing)} cells, such as {missing[:5]}")

    # port shapes are pin purpose only; copied to drawing, the kit's rule decks see the metal that wires end on
    copied = 0
    for name, number in METALS.items():
        pin_layer = layout.find_layer(number, PIN)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING)
        for shape in top.shapes(pin_layer).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing_layer).insert(shape)
                copied += 1
    if copied == 0:
        sys.exit("def_to_gds: no port shapes found")

    # unused library cells go, and with them their children that nothing else uses
    for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        layout.prune_cell(index, -1)
    used = {layout.cell(index).name for index in top.called_cells()}
    lost = sorted(shells - used)
    if lost:
        sys.exit(f"def_to_gds: {len(lost)} cell masters lost from the top, such as {lost[:5]}")
    layout.write(output)
    print(f"def_to_gds: {output} with {len(shells)} cell masters and {copied} port shapes")


if __name__ == "__main__":
    main(sys.argv)
