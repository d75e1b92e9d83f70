import os
import re
import sys

import klayout.db as db

# inputs: design_name, in_def, tech_file, cell_files, block_files, allow_empty, out_file
technology = db.Technology()
technology.load(tech_file)
layout = db.Layout()
layout.read(in_def, technology.load_layout_options)
top = layout.cell(design_name)

# the DEF's macro cells are abstracts: empty them, keeping its vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# the cell libraries hold disjoint cells
for path in cell_files.split():
    layout.read(path)

# A partition's GDS carries the cells it uses once more. Read as they stand, they would be added
# to the library's cells and every shape would be drawn twice, so the partition's copies are
# renamed, and its own top cell takes the place of the abstract.
renaming = db.LoadLayoutOptions()
renaming.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.RenameCell
errors = []
for path in block_files.split():
    name = os.path.splitext(os.path.basename(path))[0]
    known = {cell.cell_index() for cell in layout.each_cell()}
    layout.read(path, renaming)
    abstract = layout.cell(name)
    if abstract is None:
        errors.append(f"{name} is not placed in {design_name}")
        continue
    if not abstract.is_empty():
        continue
    copies = [cell for cell in layout.each_cell()
              if cell.cell_index() not in known and re.fullmatch(re.escape(name) + r"\$\d+", cell.name)]
    if len(copies) != 1:
        errors.append(f"{path} brings {len(copies)} cells named {name}")
        continue
    for instance in list(top.each_inst()):
        if instance.cell_index == abstract.cell_index():
            instance.cell_index = copies[0].cell_index()
    print(f"gds: {name} from {path} as {copies[0].name}")

# only the design's own tree is written
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design_name).copy_tree(top)
allowed = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != design_name and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is placed nowhere")
if errors:
    for error in errors:
        print(f"gds: error: {error}")
    sys.exit(1)

result.write(out_file)
print(f"gds: wrote {out_file}, {result.cells()} cells")
