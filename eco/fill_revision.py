import os
import time
import xml.etree.ElementTree as ElementTree

import pya

start = time.time()

# layer numbers by the kit's names
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
numbers = {}
for properties in ElementTree.parse(os.path.join(kit, "tech", "sg13g2.lyp")).getroot().iter("properties"):
    name, source = properties.findtext("name"), properties.findtext("source")
    if name and source and "/" in source:
        numbers[name] = tuple(int(part) for part in source.split("@")[0].split("/"))


def fail(message):
    raise RuntimeError(f"FILL_REVISION: FAIL {message}")


def load(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    cell = layout.cell(topcell)
    if cell is None:
        fail(f"no cell {topcell} in {path}")
    return layout, cell


# Density fill sits flat in the top cell, so only the top cell's own shapes are fill.
def fill_shapes(layout, cell, name):
    index = layout.find_layer(*numbers[name])
    if index is None:
        return pya.Region()
    region = pya.Region(cell.shapes(index))
    region.merged_semantics = False
    return region


def mm2(region):
    return f"{region.area() * dbu * dbu / 1e6:.3f} mm2"


for name in ["input", "base", "topcell", "output"]:
    if name not in globals():
        fail(f"no -rd {name}=... given")
revision_path, base_path = input, base
revision, revision_top = load(revision_path)
base_layout, base_top = load(base_path)
dbu = revision.dbu
if base_layout.dbu != dbu:
    fail(f"database units differ ({dbu} and {base_layout.dbu} um)")
if base_top.bbox() != revision_top.bbox():
    fail(f"outlines differ ({revision_top.bbox()} and {base_top.bbox()})")
print(f"read {revision_path} and {base_path}, {time.time() - start:.0f} s")

# fill layers
# The revision keeps its own fill on Metal1 to Metal5. Every other fill layer found in the top cell of either
# file is base layer fill, which is taken from the base. The fill script always draws Activ, GatPoly and the
# five metals, so a missing one means that a file is not a filled GDS.
metal_fill = [f"Metal{index}.filler" for index in range(1, 6)]
inputs = [(revision_path, revision, revision_top), (base_path, base_layout, base_top)]
base_fill = ["Activ.filler", "GatPoly.filler"]
for name in sorted(name for name in numbers if name.endswith(".filler")):
    if name in metal_fill or name in base_fill:
        continue
    if any(not fill_shapes(layout, cell, name).is_empty() for path, layout, cell in inputs):
        base_fill.append(name)
missing = [f"{name} in {path}" for name in base_fill + metal_fill for path, layout, cell in inputs
           if fill_shapes(layout, cell, name).is_empty()]
if missing:
    fail(f"no fill shapes: {', '.join(missing)}")

# base layer fill before replacement
# Base layer fill depends only on the base layers and the seal ring, which a metal-only revision keeps, so the
# revision's own run must draw exactly the base's shapes. Any difference means that the two files do not
# share their base layers, and the revision stops there.
differing = 0
for name in base_fill:
    drawn = fill_shapes(revision, revision_top, name)
    kept = fill_shapes(base_layout, base_top, name)
    drawn_only = drawn.not_in(kept)
    kept_only = kept.not_in(drawn)
    differing += drawn_only.count() + kept_only.count()
    print(f"{name} {'/'.join(map(str, numbers[name]))}: drawn {drawn.count()} shapes {mm2(drawn)}, "
          f"base {kept.count()} shapes {mm2(kept)}, {drawn_only.count()} drawn only, {kept_only.count()} base only")
print(f"{differing} base layer fill shapes differ before replacement")
if differing:
    fail(f"{differing} base layer fill shapes differ between {revision_path} and {base_path}")

# replacement
for name in base_fill:
    target = revision_top.shapes(revision.layer(*numbers[name]))
    target.clear()
    target.insert(base_top.shapes(base_layout.find_layer(*numbers[name])))
    print(f"{name} replaced by the base's {target.size()} shapes")

for name in metal_fill:
    region = fill_shapes(revision, revision_top, name)
    print(f"{name} {'/'.join(map(str, numbers[name]))}: kept {region.count()} shapes {mm2(region)}")

revision.write(output)
print(f"wrote {output}, {time.time() - start:.0f} s")
