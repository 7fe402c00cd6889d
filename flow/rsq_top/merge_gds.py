import klayout.db as db

# routed DEF with the kit's layer map; cells and the partition stay empty until their layouts are read
technology = db.Technology()
technology.load(layers)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
# only the LEF files named, since the reader also takes every LEF in the DEF's folder and a build folder given as
# an absolute path then brings the partition's abstract in twice
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(def_path, options)
design = layout.top_cell()

# the partition's own GDS first, then the kit's cells
# A cell that an earlier file has already filled is skipped, so the standard cells that the partition's GDS
# carries are not drawn twice.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in [partition_gds] + cells.split():
    layout.read(path, merge)

for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        cell.prune_cell()

# cells without a layout, other than the macros that sign-off reads as black boxes, stop the merge
empty = set()
for index in design.called_cells():
    cell = layout.cell(index)
    if cell.is_empty():
        empty.add(cell.name)
print(f"cells without a layout: {', '.join(sorted(empty)) or 'none'}")
missing = sorted(empty - set(allow_empty.split()))
if missing:
    raise SystemExit(f"no layout for {', '.join(missing)}")

layout.write(gds_path)
print(f"wrote {gds_path}: {len(design.called_cells())} cells under {design.name}")
