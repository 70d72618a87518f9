#!/usr/bin/env python3
# TopMetal2 spacing test layouts

import os
import sys

import klayout.db as db

TOP = "tm2_case"
DRAWING = (134, 0)
PIN = (134, 2)
METAL5 = (67, 0)

# Lines as (x, y, width, height) in um on TopMetal2 drawing, or with a layer last
CASES = {
    # Wide lines 6 um apart, narrow lines 2 um apart
    "clean": [(0, 0, 6, 100), (12, 0, 6, 100), (40, 0, 2, 100), (44, 0, 2, 100)],
    # Two 6 um lines 4 um apart over 60 um
    "violating": [(0, 0, 6, 60), (10, 0, 6, 60)],
    # Two 6 um lines 4 um apart, offset so that they run side by side for 40 um only
    "edge": [(0, 0, 6, 100), (10, 60, 6, 100)],
    # Two lines exactly 5 um wide, 4 um apart over 60 um
    "width_5": [(0, 0, 5, 60), (9, 0, 5, 60)],
    # Crossing 6 um straps at a 40 um pitch
    "grid": [(x, 0, 6, 206) for x in (0, 40, 80, 120, 160, 200)]
            + [(0, y, 206, 6) for y in (0, 40, 80, 120, 160, 200)],
    # A 6 um line and a 2 um line 4 um apart over 60 um
    "mixed": [(0, 0, 6, 60), (10, 0, 2, 60)],
    # A 6 um strap 3 um inside a ring of 8 um lines
    "ring": [(0, 0, 200, 8), (0, 192, 200, 8), (0, 0, 8, 200), (192, 0, 8, 200), (20, 11, 160, 6)],
    # Two 6 um arms of one shape, 4 um apart over 60 um
    "notch": [(0, 0, 16, 6), (0, 6, 6, 60), (10, 6, 6, 60)],
    # A 6 um line and a 6 um pin shape 4 um apart over 60 um
    "pin": [(0, 0, 6, 60), (10, 0, 6, 60, PIN)],
    # Lines on Metal5 only
    "no_topmetal2": [(0, 0, 6, 60, METAL5)],
}


def write_case(name, lines, folder):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    for x, y, width, height, *layer in lines:
        index = layout.layer(*(layer[0] if layer else DRAWING))
        top.shapes(index).insert(db.DBox(x, y, x + width, y + height))
    path = os.path.join(folder, f"{name}.gds")
    layout.write(path)
    print(f"topmetal2_cases: wrote {path}")


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "build/topmetal2/cases"
    os.makedirs(folder, exist_ok=True)
    for name, lines in CASES.items():
        write_case(name, lines, folder)


if __name__ == "__main__":
    main()
