#!/usr/bin/env python3
# Base layer comparison cases
#
# Writes a base layout and one changed copy a case into a folder. Changes on
# metal and via layers alone must pass scripts/base_layers_xor.py; a change
# on Activ, GatPoly or Cont, a moved cell or a new cell must fail it.

import os
import sys

import klayout.db as db

TOP = "eco_case"
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)


def box(layout, cell, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def build(change):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    gate = layout.create_cell("case_gate")
    box(layout, gate, ACTIV, 0.0, 0.5, 1.5, 1.5)
    box(layout, gate, GATPOLY, 0.6, 0.2, 0.8, 1.8)
    box(layout, gate, CONT, 0.2, 0.9, 0.36, 1.06)
    box(layout, gate, METAL1, 0.1, 0.8, 0.5, 1.2)
    places = [(0.0, 0.0), (2.0, 0.0), (4.0, 0.0)]
    if change == "moved":
        places[1] = (2.48, 0.0)
    if change == "added":
        places.append((6.0, 0.0))
    for x, y in places:
        top.insert(db.DCellInstArray(gate.cell_index(), db.DTrans(db.DVector(x, y))))
    box(layout, top, METAL2, 0.0, 1.0, 5.0, 1.2)
    if change == "metal":
        box(layout, top, METAL2, 0.0, 2.0, 5.0, 2.2)
        box(layout, top, VIA1, 0.2, 1.0, 0.39, 1.19)
        box(layout, top, METAL1, 6.0, 0.0, 6.5, 2.0)
    if change == "activ":
        box(layout, gate, ACTIV, 1.5, 0.5, 1.7, 1.5)
    if change == "poly":
        box(layout, top, GATPOLY, 8.0, 0.0, 8.2, 2.0)
    if change == "contact":
        box(layout, gate, CONT, 1.0, 0.9, 1.16, 1.06)
    return layout


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for change in ("base", "same", "metal", "activ", "poly", "contact", "moved", "added"):
        build(change).write(os.path.join(folder, f"{change}.gds"))
        print(f"base_layers_cases: wrote {change}.gds")


if __name__ == "__main__":
    main()
