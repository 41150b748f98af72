"""Layout of kvb in GDS, from the routed DEF and the kit's cell layouts."""

import argparse
import pathlib
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--platform", required=True, help="the kit's platform folder")
parser.add_argument("--out", required=True, help="GDS to write")
parser.add_argument("--top", default="kvb")
parser.add_argument("--allow-empty", default="fake", help="name prefix of macros that have no layout")
args = parser.parse_args()
platform = pathlib.Path(args.platform)

# The platform's technology gives the DEF layer map and the database unit.
# Its LEF paths are relative, so the LEFs are named here in full.
technology = db.Technology()
technology.load(str(platform / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
# Without the cells' LEFs the reader places unknown placeholders and loses
# the mirror of every flipped row.
lefdef.lef_files = [str(platform / "lef" / "asap7_tech_1x_201209.lef")] + [
    str(path) for path in sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
] + [str(platform / "lef" / f"{name}.lef") for name in ("fakeram7_64x256", "fakeregfile_64x64", "fakeram7_256x32")]
lefdef.read_lef_with_def = False
lefdef.paths_relative_to_cwd = True

# Cells stay empty placeholders for the GDS below, and the routing
# obstructions over the reserved tracks stay out of the layout
lefdef.macro_resolution_mode = 2
lefdef.produce_blockages = False
lefdef.produce_obstructions = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_cell_outlines = False
lefdef.create_other_layers = False
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")
placed = {layout.cell(index).name for index in top.each_child_cell()}
print(f"gds: {args.def_file} read, {top.child_instances()} instances of {len(placed)} cells, database unit {layout.dbu} um")

# Cell layouts, merged into the placeholders of the same name
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for gds in sorted((platform / "gds").glob("asap7sc7p5t_28_*_220121a.gds")):
    library = db.Layout()
    library.read(str(gds))
    if abs(library.dbu - layout.dbu) > 1e-12:
        sys.exit(f"gds: {gds} has a database unit of {library.dbu} um, the layout {layout.dbu} um")
    layout.read(str(gds), merge)
    print(f"gds: {gds.name} merged")

# Library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.name != args.top:
        layout.prune_cell(cell.cell_index(), -1)

# Every placed cell but the macros must now have a layout
empty = sorted(name for name in placed if layout.cell(name).is_empty() and not name.startswith("VIA"))
missing = [name for name in empty if not name.startswith(args.allow_empty)]
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells: {', '.join(missing[:10])}")
print(f"gds: macros without layout, left empty: {', '.join(empty) or 'none'}")

layers = sorted((info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes()))
labels = sum(1 for index in layout.layer_indexes() for _ in top.shapes(index).each(db.Shapes.STexts))
print(f"gds: layers {' '.join(f'{layer}/{datatype}' for layer, datatype in layers)}")
print(f"gds: {labels} labels in {args.top}")

layout.write(args.out)
print(f"gds: {args.out} written")
