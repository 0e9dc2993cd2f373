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
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_128x64.lef",
        "fakeram_256x64.lef",
    )
]
options.lefdef_config.read_lef_with_def = False

# Route ends within half a wire width of the point before them
# The router ends some wires with a point a few nanometres past the one before it and an extension
# of 0, "( 70680 * ) ( 70677 * 0 )". The database, like the DEF standard, extends each segment by
# half the wire's width at its own ends, so the metal reaches 6 nm past that last point; KLayout
# joins such a short end into the path before it and ends the metal at the point (run r18: 11 wires
# of the database missing from the GDS). The DEF that KLayout reads gives such an end point the
# extension that the database's metal has, and nothing else changes.


def half_widths(tech_lef, units):
    """Half the default width of each routing layer, in DEF units."""
    widths = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["WIDTH"] and layer and layer not in widths:
                widths[layer] = round(float(words[1]) * units / 2)
            elif words[:1] == ["END"]:
                layer = None
    return widths


def point(tokens, i, last):
    """Parses '( x y [ext] )' at tokens[i]; returns (x, y, ext, next index), or None."""
    j = tokens.index(")", i)
    values = tokens[i + 1:j]
    if len(values) not in (2, 3):
        return None
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    ext = int(values[2]) if len(values) == 3 else None
    return x, y, ext, j + 1


def extend_chain(tokens, start, end, widths, counts):
    """Gives each short end of a chain the extension that the database's metal has."""
    layer = tokens[start - 1]
    items = []
    last = (None, None)
    i = start
    while i < end:
        token = tokens[i]
        if token == "(":
            parsed = point(tokens, i, last)
            if parsed is None:
                counts["unread"] += 1
                return
            x, y, ext, following = parsed
            items.append(("point", i, x, y, ext, layer))
            last = (x, y)
            i = following
        elif token == "TAPER":
            i += 1
        elif re.fullmatch(r"VIA(\d)(\d)", token):
            lower, upper = "M" + token[3], "M" + token[4]
            layer = upper if layer == lower else lower
            items.append(("via", i))
            i += 1
        else:
            counts["unread"] += 1
            return
    for k, item in enumerate(items):
        if item[0] != "point" or item[4] is None:
            continue
        # the point before it on the same wire, and the wire goes on beyond that point
        if k >= 2 and items[k - 1][0] == "point":
            inner = items[k - 1]
            ends_layer = k == len(items) - 1 or items[k + 1][0] == "via"
        elif k == 0 and len(items) >= 3 and items[1][0] == "point":
            inner = items[1]
            ends_layer = True
        else:
            continue
        _, first, x, y, ext, item_layer = item
        if x != inner[2] and y != inner[3]:
            continue
        reach = widths.get(item_layer)
        if reach is None:
            counts["unread"] += 1
            continue
        distance = abs(x - inner[2]) + abs(y - inner[3])
        if distance + ext >= reach:
            continue
        if not ends_layer:
            counts["inner"] += 1
            continue
        tokens[first + 3] = str(reach - distance)
        counts["extended"] += 1


def extended_def(path, tech_lef):
    """Returns the DEF text with each short route end given the database's extension."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths = half_widths(tech_lef, units)
    head, nets_start, rest = text.partition("\nNETS ")
    nets, nets_end, tail = rest.partition("\nEND NETS")
    tokens = nets.split()
    counts = {"extended": 0, "inner": 0, "unread": 0}
    chain_start = None
    for i, token in enumerate(tokens):
        if token in ("ROUTED", "FIXED", "COVER", "NEW", ";", "+"):
            if chain_start is not None:
                extend_chain(tokens, chain_start, i, widths, counts)
                chain_start = None
            if token in ("ROUTED", "FIXED", "COVER", "NEW"):
                chain_start = i + 2
    print(f"stream: {counts['extended']} short route ends given the database's extension")
    if counts["inner"] or counts["unread"]:
        print(f"stream: ERROR {counts['inner']} short ends inside a wire and {counts['unread']} route "
              "statements not read")
        sys.exit(1)
    return head + nets_start + " ".join(tokens).replace(" ; ", " ;\n") + nets_end + tail


streamed_def = os.path.splitext(gds_file)[0] + "_stream.def"  # noqa: F821 (set by -rd)
with open(streamed_def, "w") as handle:
    handle.write(extended_def(def_file, os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")))  # noqa: F821

layout = pya.Layout()
layout.read(streamed_def, options)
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
