# GDS of a routed level: the DEF's wires and pins with the cells' and the
# hardened blocks' own GDS in place of their abstracts
import os
import re
import sys

import pya

# The reader takes relative LEF paths from the DEF's folder, so every path is
# made absolute
design_def = os.path.abspath(DEF)
lefs = [os.path.abspath(path) for path in LEFS.split()]
libraries = [os.path.abspath(path) for path in GDS.split()]
blocks = [os.path.abspath(path) for path in BLOCKS.split()]
allow_empty = re.compile(ALLOW_EMPTY)
layer_map = LAYER_MAP
out = OUT

technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()

# The abstracts of the LEF macros go; each is filled from its GDS below
macros = set()
for path in lefs:
    with open(path) as handle:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()

missing = []
sources = []

# Blocks: the top cell of each GDS becomes the cell of that name, and the
# cells it uses are shared with the top's where their names agree
for path in blocks:
    source = pya.Layout()
    source.read(path)
    sources.append(source)
    if abs(source.dbu - layout.dbu) > 1e-12:
        source.transform(pya.ICplxTrans(source.dbu / layout.dbu))
        source.dbu = layout.dbu
    block = source.top_cell()
    target = layout.cell(block.name)
    if target is None or target.cell_index() == top.cell_index():
        sys.exit(f"gds: the design has no block {block.name} for {path}")
    target.clear()
    for index in source.layer_indexes():
        target.shapes(layout.layer(source.get_info(index))).insert(block.shapes(index))
    mapping = {}
    for child in block.each_child_cell():
        name = source.cell(child).name
        existing = layout.cell(name)
        if existing is None:
            existing = layout.create_cell(name)
            missing.append((existing, source, child))
        mapping[child] = existing.cell_index()
    for instance in block.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = mapping[instance.cell_index]
        target.insert(array)
    print(f"gds: {block.name} from {path}")

# Cell libraries fill the cells that are still empty, and a cell that only a
# block uses and no library has comes from the block's GDS
for path in libraries:
    layout.read(path)
for cell, source, child in missing:
    if cell.is_empty():
        cell.copy_tree(source.cell(child))

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not allow_empty.match(cell.name)]
if empty:
    sys.exit(f"gds: no layout for {len(empty)} cells, such as {' '.join(sorted(empty)[:5])}")
left_empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
if left_empty:
    print(f"gds: left empty as allowed: {' '.join(left_empty)}")

layout.write(out)
print(f"gds: {top.name} written to {out}")
