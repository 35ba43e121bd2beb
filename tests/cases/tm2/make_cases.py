import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../scripts"))
from check_tm2 import kit_layers  # noqa: E402

# two TopMetal2 lines 10 um wide running side by side for 60 um, at a given gap
CASES = {"tm2_close": 4.0, "tm2_clear": 6.0}
WIDTH = 10.0
LENGTH = 60.0


def write_case(path, name, gap):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    layer = layout.layer(*kit_layers()["TopMetal2.drawing"])
    cell.shapes(layer).insert(db.DBox(0.0, 0.0, LENGTH, WIDTH))
    cell.shapes(layer).insert(db.DBox(0.0, WIDTH + gap, LENGTH, 2 * WIDTH + gap))
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        print("usage: make_cases.py OUTPUT_FOLDER")
        return 1
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for name, gap in CASES.items():
        path = os.path.join(folder, name + ".gds")
        write_case(path, name, gap)
        print(f"{path}: gap {gap:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
