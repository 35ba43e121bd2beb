import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def kit_names():
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name, source = properties.findtext("name"), properties.findtext("source")
        if name and source and "/" in source:
            names[tuple(int(part) for part in source.split("@")[0].split("/"))] = name
    return names


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SystemExit(f"GDS_LAYERS: FAIL cannot read {path}: {error}")
    return layout


# Shapes are counted per cell and multiplied by the number of placements of that cell under the top,
# which is exact and avoids walking millions of flat shapes in Python.
def placements(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[index] * instance.size()
    return counts


def flat_counts(layout, top):
    counts = placements(layout, top)
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        total = sum(layout.cell(cell).shapes(index).size() * number for cell, number in counts.items())
        if total:
            shapes[(info.layer, info.datatype)] = total
    return shapes


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.areas = [0, 0, 0]

    def put(self, ix, iy, tile, value, dbu, clip):
        for position, area in enumerate(value):
            self.areas[position] += area


def table_lines(rows, header, rst):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    right = [False, False] + [True] * (len(header) - 3) + [False]

    def line(row):
        cells = [str(cell).rjust(width) if align else str(cell).ljust(width)
                 for cell, width, align in zip(row, widths, right)]
        return "  ".join(cells).rstrip()

    rule = "  ".join("=" * width for width in widths)
    if rst:
        return [rule, line(header), rule] + [line(row) for row in rows] + [rule]
    return [line(header), "  ".join("-" * width for width in widths)] + [line(row) for row in rows]


def main():
    parser = argparse.ArgumentParser(description="layer by layer XOR of two GDS files, flattened from the top cell")
    parser.add_argument("first", metavar="A.gds")
    parser.add_argument("second", metavar="B.gds")
    parser.add_argument("--top", help="top cell (default: the single top cell of A)")
    parser.add_argument("--expect-only", metavar="LAYER,...",
                        help="fail if a layer outside this list differs; a name without a purpose (Metal1) "
                             "stands for every purpose of that layer, and layer/datatype numbers are accepted")
    parser.add_argument("--out", help="also write the table to this file, as reStructuredText if it ends in .rst")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    parser.add_argument("--flat", action="store_true", help="XOR every layer, also those equal cell by cell")
    args = parser.parse_args()
    start = time.time()

    names = kit_names()
    masks = {name.split(".")[0] for name in names.values()}
    expected = None
    if args.expect_only is not None:
        expected = {entry.strip() for entry in args.expect_only.split(",") if entry.strip()}
        unknown = sorted(entry for entry in expected
                         if entry not in masks and entry not in names.values() and "/" not in entry)
        if unknown:
            raise SystemExit(f"GDS_LAYERS: FAIL --expect-only names no kit layer: {', '.join(unknown)}")

    first, second = read(args.first), read(args.second)
    if first.dbu != second.dbu:
        raise SystemExit(f"GDS_LAYERS: FAIL database units differ ({first.dbu} and {second.dbu} um)")
    if args.top:
        top_name = args.top
    else:
        top_names = [cell.name for cell in first.top_cells()]
        if len(top_names) != 1:
            raise SystemExit(f"GDS_LAYERS: FAIL {args.first} has top cells {top_names}, name one with --top")
        top_name = top_names[0]
    tops = []
    for path, layout in [(args.first, first), (args.second, second)]:
        cell = layout.cell(top_name)
        if cell is None:
            raise SystemExit(f"GDS_LAYERS: FAIL no cell {top_name} in {path}")
        tops.append(cell)
    print(f"read {args.first} and {args.second}, top cell {top_name}, {time.time() - start:.0f} s")

    # layers with shapes under the top in either file
    counts = [flat_counts(first, tops[0]), flat_counts(second, tops[1])]
    numbers = sorted(set(counts[0]) | set(counts[1]))

    # cell by cell comparison
    # A layer whose shapes are equal in every cell, in a hierarchy whose cells and placements are equal,
    # is equal when flattened too, so it needs no XOR. Differences of any other kind send every layer to the XOR.
    diff = db.LayoutDiff()
    found = {"layer": None, "layers": set(), "structure": False}

    def begin_layer(info, index_a, index_b):
        found["layer"] = (info.layer, info.datatype)

    def shapes_differ(*arguments):
        found["layers"].add(found["layer"])

    def structure_differs(*arguments):
        found["structure"] = True

    diff.on_begin_layer(begin_layer)
    for event in [diff.on_begin_polygon_differences, diff.on_begin_box_differences, diff.on_begin_path_differences,
                  diff.on_begin_text_differences, diff.on_begin_edge_differences, diff.on_begin_edge_pair_differences]:
        event(shapes_differ)
    for event in [diff.on_begin_inst_differences, diff.on_cell_in_a_only, diff.on_cell_in_b_only,
                  diff.on_layer_in_a_only, diff.on_layer_in_b_only]:
        event(structure_differs)
    diff.compare(tops[0], tops[1], db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons |
                 db.LayoutDiff.NoProperties)
    if args.flat or found["structure"]:
        xor = set(numbers)
    else:
        xor = {number for number in numbers if number in found["layers"]
               or first.find_layer(*number) is None or second.find_layer(*number) is None}
    print(f"cell by cell: {len(numbers) - len(xor)} of {len(numbers)} layers equal"
          f"{', cells or placements differ' if found['structure'] else ''}, {time.time() - start:.0f} s")

    # XOR by tiles
    # Shapes that touch a tile come in whole and are merged there, and each area is clipped to the tile, so
    # the sums over all tiles are exact.
    processor = db.TilingProcessor()
    processor.dbu = first.dbu
    processor.scale_to_dbu = False
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    processor.frame = (tops[0].bbox() + tops[1].bbox()).to_dtype(first.dbu)
    sums = {}
    for position, (layer, datatype) in enumerate(numbers):
        sides = [("a", first, tops[0]), ("b", second, tops[1])]
        for side, layout, cell in sides if (layer, datatype) in xor else sides[:1]:
            index = layout.find_layer(layer, datatype)
            if index is None:
                processor.input(f"{side}{position}", db.Region())
            else:
                processor.input(f"{side}{position}", layout, cell.cell_index(), index)
        sums[(layer, datatype)] = AreaSum()
        processor.output(f"sum{position}", sums[(layer, datatype)])
        if (layer, datatype) in xor:
            processor.queue(f"var box = _tile.bbox; var a = a{position}.merged; var b = b{position}.merged; "
                            f"_output(sum{position}, [a.area(box), b.area(box), (a ^ b).area(box)])")
        else:
            processor.queue(f"var box = _tile.bbox; var area = a{position}.area(box); "
                            f"_output(sum{position}, [area, area, 0])")
    processor.execute("layer XOR")
    elapsed = time.time() - start

    # table
    header = ["layer", "number", "shapes A", "shapes B", "area A (um2)", "area B (um2)", "XOR (um2)", "result"]
    rows = []
    differing = []
    square = first.dbu * first.dbu
    for layer, datatype in numbers:
        name = names.get((layer, datatype), "-")
        area_a, area_b, area_xor = sums[(layer, datatype)].areas
        shapes_a, shapes_b = counts[0].get((layer, datatype), 0), counts[1].get((layer, datatype), 0)
        if area_xor:
            result = "differs"
            differing.append((name, f"{layer}/{datatype}"))
        elif shapes_a != shapes_b:
            result = "same geometry"
        else:
            result = "same"
        rows.append([name, f"{layer}/{datatype}", shapes_a, shapes_b, f"{area_a * square:.3f}",
                     f"{area_b * square:.3f}", f"{area_xor * square:.3f}", result])

    # Every purpose of a kit layer goes to that layer's mask, and a layer outside the kit is named by its
    # numbers.
    changed = []
    for name, number in differing:
        mask = name.split(".")[0] if name != "-" else number
        if mask not in changed:
            changed.append(mask)
    summary = f"masks that differ: {', '.join(changed) if changed else 'none'}"
    lines = table_lines(rows, header, False)
    print("\n".join(lines))
    print(f"{len(numbers)} layers compared, {len(xor)} by XOR, in {elapsed:.0f} s with {args.threads} threads")
    print(summary)
    if args.out:
        lines = table_lines(rows, header, args.out.endswith(".rst"))
        with open(args.out, "w") as output:
            output.write("\n".join(lines + ["", summary]) + "\n")

    if expected is not None:
        outside = [name if name != "-" else number for name, number in differing
                   if name not in expected and name.split(".")[0] not in expected and number not in expected]
        if outside:
            print(f"GDS_LAYERS: FAIL layers outside --expect-only differ: {', '.join(outside)}")
            return 1
        print("GDS_LAYERS: PASS only expected layers differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
