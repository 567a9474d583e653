import re
import sys

import klayout.db as db


def merge(def_file, tech_file, lef_files, cell_gds, allow_empty, out_file):
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = cell_gds
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Every cell must have come with a layout, but the SRAMs, whose kit ships none.
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if not re.fullmatch(allow_empty, cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:10])}")

    # Vias of the signal nets come from the technology LEF, so a missing one shows as no cuts.
    cuts = layout.find_layer(db.LayerInfo(21, 0))
    if cuts is None or top.begin_shapes_rec(cuts).at_end():
        sys.exit("gds: the routing has no V1 cuts")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(out_file, save)
    print(f"gds: {top.name} with {layout.cells() - 1} cells written to {out_file}")


merge(def_file, tech_file, lef_files.split(), cell_gds.split(), allow_empty, out_file)  # noqa: F821
