# ============================================================================
# def_to_gds.py: final DEF merged with the cell layouts into GDS
# ============================================================================
# Run by klayout -zz -r with -rd design (the DEF), out, tech, lefs and gds.
import sys

import pya

technology = pya.Technology()
technology.load(tech)  # noqa: F821 (set by -rd)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()  # noqa: F821
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)  # noqa: F821
top = layout.top_cell()

# Cell views replace the LEF abstracts of the same name. The SRAM macros
# have no layout in the kit and stay as their abstracts.
replaced = 0
for path in gds.split():  # noqa: F821
    library = pya.Layout()
    library.read(path)
    for library_cell in library.each_cell():
        cell = layout.cell(library_cell.name)
        if cell is None or cell.cell_index() == top.cell_index():
            continue
        cell.clear()
        cell.copy_tree(library_cell)
        replaced += 1

missing = [
    layout.cell(index).name
    for index in top.each_child_cell()
    if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("fake")
]
if missing:
    sys.exit(f"cells without a layout: {missing[:10]}")

layout.write(out)  # noqa: F821
print(f"{out}: {replaced} cell layouts merged")  # noqa: F821
