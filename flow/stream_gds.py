import re
import pya

# Arguments by -rd: tech (.lyt), lefs and cells (space-separated), def_file, gds_file.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lef_files = lefs.split()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# LEF macros come in as abstracts. Each is emptied and takes the drawn cell of the same name,
# so that the cells stay instances. A macro with no drawing stays an empty black box.
macros = set()
for lef in lef_files:
    with open(lef) as text:
        macros.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.M))

drawn = pya.Layout()
for gds in cells.split():
    drawn.read(gds)

empty = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in macros:
        continue
    cell.clear()
    if drawn.has_cell(cell.name):
        cell.copy_tree(drawn.cell(cell.name))
    else:
        empty.append(cell.name)

layout.write(gds_file)
print(f"streamed {top.name} with {len(macros)} LEF macros; without a drawing: {', '.join(sorted(empty)) or 'none'}")
