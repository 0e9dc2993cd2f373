# GDS of the timer slice: the final DEF with the platform's cell layouts merged in.
#
# Run by KLayout: klayout -zz -rd platform_dir=DIR -rd def_file=DEF -rd gds_file=GDS -r stream.py
# Cells that match GDS_ALLOW_EMPTY (the SRAM abstracts) may stay without layout.

import os
import re
import sys

import pya

platform = platform_dir  # noqa: F821 (set by -rd)
layouts = [
    os.path.join(platform, "gds", "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(platform, "gds", "asap7sc7p5t_28_R_220121a.gds"),
    os.path.join(platform, "gds", "asap7sc7p5t_28_SL_220121a.gds"),
]

# The platform's technology names its LEF files relative to the place where the flow keeps its
# DEF, so the reader gets absolute paths here. Without the technology LEF the router's vias would
# be lost with no more than a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_128x64.lef",
        "fakeram_256x64.lef",
    )
]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821 (set by -rd)
top = layout.top_cell()
print(f"stream: read {def_file} with top cell {top.name}")  # noqa: F821

# Cell views from LEF are emptied, so that the cells' own layouts take their place. Vias that the
# DEF or the technology defines keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in layouts:
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)

errors = 0
allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
for cell in result.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"stream: {cell.name} has no layout and stays empty")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1
    if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
        print(f"stream: ERROR {cell.name} is not placed under {top.name}")
        errors += 1

if errors:
    sys.exit(1)
result.write(gds_file)  # noqa: F821 (set by -rd)
print(f"stream: wrote {gds_file} with {result.cells()} cells")  # noqa: F821
