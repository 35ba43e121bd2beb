import os
import sys
import xml.etree.ElementTree as ElementTree

import pya

# layer numbers by the kit's names
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
numbers = {}
for properties in ElementTree.parse(os.path.join(kit, "tech", "sg13g2.lyp")).getroot().iter("properties"):
    name, source = properties.findtext("name"), properties.findtext("source")
    if name and source and "/" in source:
        numbers[name] = tuple(int(part) for part in source.split("@")[0].split("/"))

layout = pya.Layout()
layout.read(gds)
problems = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [topcell]:
    print(f"HANDOFF GDS: top cells {tops}, expected {topcell}")
    sys.exit(1)
top = layout.cell(topcell)


def shapes_on(name, cell):
    index = layout.find_layer(*numbers[name])
    return index is not None and not cell.bbox(index).empty()


# The seal ring is a cell of its own whose outline is the die.
seal = [layout.cell(index) for index in top.each_child_cell() if shapes_on("EdgeSeal.drawing", layout.cell(index))]
if not seal:
    problems.append("no seal ring (EdgeSeal.drawing) in any cell below the top")
elif seal[0].bbox() != top.bbox():
    problems.append(f"seal ring {seal[0].name} spans {seal[0].bbox()}, the layout {top.bbox()}")

# density fill sits in the top cell itself
for name in ["Activ.filler", "GatPoly.filler"] + [f"Metal{index}.filler" for index in range(1, 6)]:
    index = layout.find_layer(*numbers[name])
    if index is None or top.shapes(index).is_empty():
        problems.append(f"no {name} shapes in {topcell}")

for problem in problems:
    print(f"HANDOFF GDS: {problem}")
if problems:
    sys.exit(1)
print(f"handoff gds {topcell}, seal ring {seal[0].name}, density fill on Activ, GatPoly and Metal1 to Metal5")
