import json
import os
import re
import time
import xml.etree.ElementTree as ElementTree

import pya

start = time.time()
threads = int(globals().get("threads", 2))
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
decks = os.path.join(kit, "tech", "drc", "rule_decks")

# rule values as the main and density decks read them
rules = json.load(open(os.path.join(decks, "sg13g2_tech_default.json")))["drc_rules"]
rules.update(json.load(open(os.path.join(kit, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")))["drc_rules"])

# The extra deck writes its fill limits into the rule texts alone, so they are read from there.
extra_deck = open(os.path.join(decks, "sg13g2_maximal.drc")).read()
extra = {name: float(value) for name, value in re.findall(r'output\("(\w+\.\w+)", "[^"]*= ([\d.]+)"\)', extra_deck)}
offgrid_deck = open(os.path.join(decks, "geometry", "3_1_offgrid.drc")).read()
grid_nm = int(re.search(r"GRID = (\d+)\.nm", offgrid_deck)[1])

# layer numbers by the kit's names
numbers = {}
for properties in ElementTree.parse(os.path.join(kit, "tech", "sg13g2.lyp")).getroot().iter("properties"):
    name, source = properties.findtext("name"), properties.findtext("source")
    if name and source and "/" in source:
        numbers[name] = tuple(int(part) for part in source.split("@")[0].split("/"))

layout = pya.Layout()
layout.read(input)
top = layout.cell(topcell)
dbu = layout.dbu
grid = round(grid_nm / 1000 / dbu)


def um(value):
    return round(value / dbu)


def layer(name):
    return layout.layer(*numbers[name])


def shapes(name, search=None):
    if search is None:
        region = pya.Region(top.begin_shapes_rec(layer(name)))
    else:
        region = pya.Region(pya.RecursiveShapeIterator(layout, top, layer(name), search, False))
    region.merged_semantics = False
    return region


# Pieces of exactly the minimum width go too, so that no new edge falls off the grid.
def opened(region, width):
    half = um(width) // 2
    return region.sized(-half).sized(half)


# Opening leaves a piece whose corners meet across a narrow waist, which the Euclidean checks flag, so such
# pieces are dropped.
def cleaned(region, width, space):
    errors = region.width_check(um(width)).polygons(1) + region.space_check(um(space)).polygons(1)
    return region.not_interacting(errors)


def mm2(region):
    return f"{region.area() * dbu * dbu / 1e6:.3f} mm2"


# fill area: inside the seal ring, Seal.b away from it
seal = shapes("EdgeSeal.drawing")
if seal.is_empty():
    area = pya.Region(top.bbox())
else:
    area = seal.merged().holes()
area = area.sized(-um(rules["Seal_b"]))
box = area.bbox()
left = box.left + -box.left % grid
bottom = box.bottom + -box.bottom % grid
print(f"fill area {mm2(area)}")

# cell outlines
# The seal ring is an instance too, and its outline is the whole die.
seal_layer = layer("EdgeSeal.drawing")
seal_cells = {index for index in top.each_child_cell() if not layout.cell(index).bbox(seal_layer).empty()}
outlines = pya.Region()
for instance in top.each_inst():
    if instance.cell_index not in seal_cells:
        outlines.insert(instance.bbox())
outlines.merge()
print(f"{outlines.count()} merged cell outlines, {time.time() - start:.0f} s")

# front-end keep-outs
# Fill stays out of every cell and half a fill space beyond, so that fill on both sides of a thin cell is a
# full space apart. Cell shapes next to the open area keep their own rule distances.
open_area = area - outlines
search = open_area.sized(um(max(rules["AFil_i"], rules["GFil_d"], rules["GFil_e"], extra["GFil.f"])))
activ_rules = [("Activ.drawing", rules["AFil_c1"]), ("Cont.drawing", rules["AFil_c"]),
               ("GatPoly.drawing", rules["AFil_c"]), ("NWell.drawing", rules["AFil_d"]),
               ("nBuLay.drawing", rules["AFil_d"]), ("TRANS.drawing", rules["AFil_e"]),
               ("PWell.block", extra["AFil.i"]), ("Activ.filler", extra["AFil.b"]), ("Activ.nofill", 0)]
poly_rules = [("Activ.drawing", rules["GFil_d"]), ("GatPoly.drawing", rules["GFil_d"]),
              ("Cont.drawing", rules["GFil_d"]), ("pSD.drawing", rules["GFil_d"]), ("nSD.block", rules["GFil_d"]),
              ("SalBlock.drawing", rules["GFil_d"]), ("NWell.drawing", rules["GFil_e"]),
              ("nBuLay.drawing", rules["GFil_e"]), ("TRANS.drawing", extra["GFil.f"]),
              ("GatPoly.filler", extra["GFil.c"]), ("GatPoly.nofill", 0)]
blocked = outlines.sized(um(max(extra["GFil.c"], extra["AFil.b"]) / 2))
activ_keep_out = pya.Region()
for name, space in activ_rules:
    activ_keep_out += shapes(name, search).sized(um(space))
poly_keep_out = pya.Region()
for name, space in poly_rules:
    poly_keep_out += shapes(name, search).sized(um(space))
activ_free = area - blocked - activ_keep_out
poly_free = area - blocked - poly_keep_out

# activ and gatpoly fill
# GatPoly columns of the widest allowed fill, with the Activ fill inside them by the end cap of GFil.j, as
# in the kit's own dummy gates.
column_width = um(extra["GFil.a"])
columns = pya.Region()
for x in range(left, box.right - column_width + 1, column_width + um(extra["GFil.c"])):
    columns.insert(pya.Box(x, box.bottom, x + column_width, box.top))
poly_fill = cleaned(opened(columns & poly_free, extra["GFil.b"]), extra["GFil.b"], extra["GFil.c"])
activ_fill = opened(poly_fill.sized(-um(extra["GFil.j"])) & activ_free, extra["AFil.a1"])
activ_fill = cleaned(activ_fill, extra["AFil.a1"], extra["AFil.b"])
top.shapes(layer("Activ.filler")).insert(activ_fill)
top.shapes(layer("GatPoly.filler")).insert(poly_fill)
print(f"Activ fill {mm2(activ_fill)}, GatPoly fill {mm2(poly_fill)}, {time.time() - start:.0f} s")

# metal fill
# Fill is the free space inside squares of the largest fill size, less pieces under the minimum width or
# area and pieces beside slanted metal, whose corners would fall off the grid. Where nothing else is drawn,
# the squares cover the middle of the global density range. The work runs in tiles whose edges lie in the
# gaps between the squares. Bond pads get no fill under them, as in the kit's Magic fill rules.
square = um(rules["MFil_a2"])
coverage = (rules["Mn_j"] + rules["Mn_k"]) / 2
pitch = max(round(square / coverage ** 0.5 / grid) * grid, square + um(max(rules["MFil_space"], rules["MFil_b"])))
squares = pya.Region()
for x in range(left, box.right - square + 1, pitch):
    for y in range(bottom, box.top - square + 1, pitch):
        squares.insert(pya.Box(x, y, x + square, y + square))
squares = squares.inside(area)
pads = shapes("dfpad.drawing").sized(um(rules["MFil_c"])) + shapes("NoMetFiller.drawing")
for index, metal in enumerate(["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"], 1):
    metal_blocked = pads + shapes("TRANS.drawing").sized(um(max(rules["MFil_d"], extra[f"M{index}Fil.d"])))
    metal_blocked += shapes(f"{metal}.nofill") + shapes(f"{metal}.slit")
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.scale_to_dbu = False
    processor.threads = threads
    processor.frame = box.to_dtype(dbu)
    processor.tile_origin((left - (pitch - square) // 2) * dbu, (bottom - (pitch - square) // 2) * dbu)
    processor.tile_size(pitch * 25 * dbu, pitch * 25 * dbu)
    processor.tile_border(10, 10)
    processor.input("drawn", layout, top.cell_index(), layer(f"{metal}.drawing"))
    processor.input("pins", layout, top.cell_index(), layer(f"{metal}.pin"))
    processor.input("filler", layout, top.cell_index(), layer(f"{metal}.filler"))
    processor.input("blocked", metal_blocked)
    processor.input("squares", squares)
    processor.var("metal_space", um(rules["MFil_c"]))
    processor.var("fill_space", um(max(rules["MFil_b"], extra[f"M{index}Fil.b"])))
    processor.var("min_width", um(extra[f"M{index}Fil.a1"]))
    processor.var("min_area", round(rules["MFil_a"] / dbu / dbu))
    fill = pya.Region()
    processor.output("fill", fill)
    processor.queue("""
        var keep_out = (drawn + pins).sized(metal_space) + filler.sized(fill_space) + blocked;
        var free = squares.inside(_tile) - keep_out;
        var pieces = free.sized(-min_width / 2).sized(min_width / 2) & free;
        pieces = pieces.with_area(min_area, nil, false).rectilinear();
        var errors = pieces.width_check(min_width).polygons(1) + pieces.space_check(fill_space).polygons(1);
        _output(fill, pieces.not_interacting(errors), false)
    """)
    processor.execute(f"{metal} fill")
    top.shapes(layer(f"{metal}.filler")).insert(fill)
    print(f"{metal} fill {mm2(fill)}, {time.time() - start:.0f} s")

layout.write(output)
print(f"wrote {output}, {time.time() - start:.0f} s")
