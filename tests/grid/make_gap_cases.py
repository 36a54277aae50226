#!/usr/bin/env python3
# ============================================================================
# make_gap_cases.py -- small GDS cases for scripts/check_metal_gaps.py
# ============================================================================
#
# usage: make_gap_cases.py OUTDIR
# Writes clean.gds, a grid piece that keeps every rule of the check, and
# one GDS for each fault, named after the rule that must report it:
#   extent_inside.gds  an M7 piece 16 nm tall on an M8 strap, with V7 cuts
#                      as tall as the via array the grid generator gives it
#   tips_same.gds      two M5 wires on one track, ends 30 nm apart
#   tips_corner.gds    two M4 wires on adjacent tracks, ends 31 nm apart
#                      corner to corner, with no parallel run
#   short.gds          a 40 nm wide M8 piece whose end stands 42 nm from a
#                      strap's side
#   short_both.gds     two 40 nm wide M9 pieces, ends 44 nm apart
#   low_tip_side.gds   an M3 pad 90 x 34 nm whose 34 nm end stands 21 nm
#                      from the side of an M3 wire
#   low_tiny.gds       two M2 pieces 18 nm wide, ends 28 nm apart
#   in_cell.gds        the M3 gap of low_tip_side drawn inside a cell
#                      instance, as in a standard cell
# Units are nm, with the flow's 1 nm database unit.

import os
import sys

import klayout.db as db

LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "V4": 45, "M5": 50, "V5": 55, "M6": 60, "V6": 65, "M7": 70,
          "V7": 75, "M8": 80, "V8": 85, "M9": 90}


def base(layout, top):
    """One clean crossing of every layer, far from the faults"""
    put = lambda name, x0, y0, x1, y1: top.shapes(layout.layer(LAYERS[name], 0)).insert(db.Box(x0, y0, x1, y1))
    put("M1", 10000, 9500, 10018, 10500)
    put("M2", 9000, 9800, 12000, 9818)
    put("M3", 10500, 9000, 10518, 11000)
    put("M4", 10000, 10000, 12000, 10024)
    put("M5", 11000, 9000, 11024, 11000)
    put("V4", 11000, 10000, 11024, 10024)
    put("M6", 10000, 10500, 12000, 10532)
    put("V5", 11000, 10500, 11024, 10532)
    put("M7", 11500, 9000, 11532, 11000)
    put("V6", 11500, 10500, 11532, 10532)
    put("M8", 10000, 10800, 12000, 11000)
    put("V7", 11500, 10850, 11532, 10882)
    put("M9", 11700, 9000, 11900, 11200)
    put("V8", 11720, 10820, 11840, 10940)
    return put


def write(outdir, name, faults):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("omr")
    put = base(layout, top)
    faults(put)
    layout.write(os.path.join(outdir, name))


def main():
    outdir = sys.argv[1]
    os.makedirs(outdir, exist_ok=True)
    write(outdir, "clean.gds", lambda put: None)

    def extent_inside(put):
        put("M8", 0, 0, 2000, 2000)
        put("M7", 200, 936, 744, 952)
        for x in (211, 367, 523, 679):
            put("V7", x, 928, x + 32, 960)
    write(outdir, "extent_inside.gds", extent_inside)

    def tips_same(put):
        put("M5", 3000, 0, 3024, 1000)
        put("M5", 3000, 1030, 3024, 2000)
    write(outdir, "tips_same.gds", tips_same)

    def tips_corner(put):
        put("M4", 0, 3000, 1000, 3024)
        put("M4", 1020, 3048, 2000, 3072)
    write(outdir, "tips_corner.gds", tips_corner)

    def short(put):
        put("M8", 0, 5000, 2000, 7000)
        put("M8", 500, 7042, 540, 7500)
    write(outdir, "short.gds", short)

    def short_both(put):
        put("M9", 5000, 0, 5040, 500)
        put("M9", 5000, 544, 5040, 1000)
    write(outdir, "short_both.gds", short_both)

    write(outdir, "low_tip_side.gds", tip_side)

    def low_tiny(put):
        put("M2", 0, 0, 500, 18)
        put("M2", 528, 0, 1000, 18)
    write(outdir, "low_tiny.gds", low_tiny)

    # the same gap inside a cell placed in the top cell
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("omr")
    base(layout, top)
    cell = layout.create_cell("KITCELL_ASAP7_75t_R")
    tip_side(lambda name, x0, y0, x1, y1: cell.shapes(layout.layer(LAYERS[name], 0)).insert(db.Box(x0, y0, x1, y1)))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(2000, 2000))))
    layout.write(os.path.join(outdir, "in_cell.gds"))


def tip_side(put):
    put("M3", 300, 0, 318, 1000)
    put("M3", 339, 483, 429, 517)


if __name__ == "__main__":
    main()
