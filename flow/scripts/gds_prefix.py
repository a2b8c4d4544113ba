# ===========================================================================
# gds_prefix.py  Block GDS with its own cell names prefixed
# ===========================================================================
# klayout -zz -rd in_gds=FILE -rd out_gds=FILE -rd prefix=TEXT -rd keep="GDS ..." -r gds_prefix.py

import pya

library_cells = set()
for path in keep.split():
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())

# The block's via cells bear the names that the top's DEF gives its own,
# different vias, and merged under one name they draw both.
layout = pya.Layout()
layout.read(in_gds)
top_name = layout.top_cell().name
renamed = 0
for cell in layout.each_cell():
    # Empty macro cells are alike at every level and keep their names
    if cell.name == top_name or cell.name in library_cells or cell.name.startswith("fake"):
        continue
    layout.rename_cell(cell.cell_index(), prefix + cell.name)
    renamed += 1
layout.write(out_gds)
print(f"{renamed} cells of {top_name} renamed with prefix {prefix}")
