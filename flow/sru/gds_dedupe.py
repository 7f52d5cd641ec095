# Merged GDS of the top, with the cells that it shares with the tile sorted
# out. The merge reads the tile's GDS into a layout that already holds the
# standard cells and the vias under the same names, and adds the second
# copy's shapes to the first. Where both copies were the same, the cell is
# put back to one. Where they differ (the grids' vias from M4 to M5 are drawn
# with other M4 enclosures at the two levels), the top keeps its own and the
# tile gets its copy under a name of its own.
# Run as: klayout -zz -rd gds=MERGED -rd tile=TILE_GDS -r gds_dedupe.py
# (MERGED is rewritten).
import collections

import pya


def contents(layout, cell):
    found = collections.Counter()
    for layer in layout.layer_indexes():
        info = str(layout.get_info(layer))
        for shape in cell.shapes(layer).each():
            found[(info, str(shape))] += 1
    return found


merged = pya.Layout()
merged.read(gds)
block = pya.Layout()
block.read(tile)
top_names = {cell.name for cell in block.top_cells()}

def insert_shapes(layout, target, source_layout, source):
    for layer in source_layout.layer_indexes():
        shapes = source.shapes(layer)
        if not shapes.is_empty():
            target.shapes(layout.layer(source_layout.get_info(layer))).insert(shapes)


restored = 0
renamed = {}
for source in block.each_cell():
    if source.name in top_names:
        continue
    target = merged.cell(source.name)
    if target is None:
        continue
    single = contents(block, source)
    now = contents(merged, target)
    if now == single:
        continue
    if now == single + single:
        target.clear_shapes()
        insert_shapes(merged, target, block, source)
        restored += 1
        continue
    if any(now[key] < count for key, count in single.items()):
        raise RuntimeError(f'gds dedupe: {source.name} of the tile is not within the merged cell')

    # Take the tile's shapes back out of the top's cell, one for each
    left = collections.Counter(single)
    for layer in merged.layer_indexes():
        info = str(merged.get_info(layer))
        shapes = target.shapes(layer)
        doubles = []
        for shape in shapes.each():
            key = (info, str(shape))
            if left[key] > 0:
                left[key] -= 1
                doubles.append(shape)
        for shape in doubles:
            shapes.erase(shape)
    copy = merged.create_cell(f'{source.name}_sru_tile')
    insert_shapes(merged, copy, block, source)
    renamed[target.cell_index()] = copy.cell_index()

# The tile's own cells point at their copies
for name in top_names:
    holder = merged.cell(name)
    for instance in holder.each_inst():
        if instance.cell_index in renamed:
            instance.cell_index = renamed[instance.cell_index]

merged.write(gds)
print(f'gds dedupe: {restored} cells shared with the tile put back to one copy, '
      f'{len(renamed)} given to the tile under a name of its own')
