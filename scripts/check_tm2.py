import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# kit rule TM2.bR
WIDE_LINE = 5.0
MIN_SPACING = 5.0
PARALLEL_RUN = 50.0
NEAREST_SEARCH = 20.0


def kit_layers():
    """Layer and datatype of each named layer in the kit's KLayout layer properties."""
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    layers = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            layers[name] = (int(layer), int(datatype))
    return layers


def top_cell(layout, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise SystemExit(f"TM2_SPACING: FAIL no cell {name} in the GDS")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"TM2_SPACING: FAIL {len(tops)} top cells, name one with --top")
    return tops[0]


def flat_region(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    region = db.Region(cell.begin_shapes_rec(index))
    region.merge()
    return region


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, if the GDS holds more than one")
    args = parser.parse_args()

    layers = kit_layers()
    if "TopMetal2.drawing" not in layers or "IND.drawing" not in layers:
        print("TM2_SPACING: FAIL TopMetal2 or IND not found in the kit's layer properties")
        return 1
    if not os.path.isfile(args.gds):
        print(f"TM2_SPACING: FAIL no GDS at {args.gds}")
        return 1

    layout = db.Layout()
    layout.read(args.gds)
    cell = top_cell(layout, args.top)
    um = round(1.0 / layout.dbu)

    # The kit leaves inductor areas out of the rule.
    metal = flat_region(layout, cell, layers["TopMetal2.drawing"])
    metal -= flat_region(layout, cell, layers["IND.drawing"])
    if metal.is_empty():
        print(f"TM2_SPACING: FAIL no TopMetal2 shapes in {cell.name}")
        return 1

    # lines wider than the limit, found as the kit's deck does: shrink by half the width and grow back
    half = round(WIDE_LINE / 2 * um)
    wide = metal.sized(-half).sized(half)

    run = round(PARALLEL_RUN * um) + 1

    # Shielding stays off: every wide part lies exactly on an edge of the metal itself, and with shielding
    # that coincident edge hides each neighbour from the check.
    def pairs(distance):
        return metal.separation_check(wide, round(distance * um), shielded=False, min_projection=run)

    violations = pairs(MIN_SPACING)
    nearest = violations if violations.count() else pairs(NEAREST_SEARCH)
    spacings = [pair.distance() / um for pair in nearest.each()]

    # each gap between two wide lines is found from both sides, so the gaps are counted as merged markers
    markers = violations.polygons()
    markers.merge()

    print(f"{cell.name}: TopMetal2 {metal.count()} merged shapes, {wide.count()} parts wider than {WIDE_LINE:g} um")
    for marker in list(markers.each())[:20]:
        box = marker.bbox()
        print(f"  gap from ({box.left / um:.2f}, {box.bottom / um:.2f}) to ({box.right / um:.2f}, {box.top / um:.2f})")
    worst = f"worst {min(spacings):.3f} um" if spacings else f"no wide line within {NEAREST_SEARCH:g} um of a neighbour"
    passed = violations.count() == 0
    print(f"TM2_SPACING: {'PASS' if passed else 'FAIL'} {markers.count()} violations, {worst} "
          f"(TM2.bR: {MIN_SPACING:g} um beside lines wider than {WIDE_LINE:g} um over runs above {PARALLEL_RUN:g} um)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
