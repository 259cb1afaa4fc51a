# klayout -zz -r flow/lib/stream.py -rd top=NAME -rd def_file=DEF -rd out_file=GDS
#   -rd lef_files="..." -rd gds_files="..."
# streams a routed DEF with the cells' and blocks' layouts merged in; the
# register files have no layout and stay empty cells
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)  # noqa: F821, set by -rd
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()  # noqa: F821
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_index = layout.cell(top).cell_index()  # noqa: F821
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():  # noqa: F821
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))  # noqa: F821

errors = 0
empty_allowed = re.compile(r"fakeregfile_")
for cell in result.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:  # noqa: F821
        print(f"stream: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)
result.write(out_file)  # noqa: F821
print(f"stream: wrote {out_file}")  # noqa: F821
