#!/usr/bin/env python3
# ============================================================================
# pad_plan.py -- which M3 pads of the supply via stacks to lengthen, and how
# ============================================================================
#
# usage: pad_plan.py GDS PLAN [--top omr]
#
# Reads the M3 layer (30/0) of the released GDS. A pad is the M3 of one of
# the supply grid's via stacks (the generated via arrays VIA_VIA23_* and
# VIA_VIA34_* at one place). A pad needs lengthening when another M3 shape
# faces one of its ends, which are 36 nm or shorter, from under 25 nm
# (ASAP7 design rule manual, table 3.12.1, M3.S.2). It is made 37 nm tall,
# so that its ends are long edges, by 3 nm at its top or at its bottom:
# toward the side with at least 35 nm of room, counted to the nearest other
# M3 shape within 13 nm of the pad's width. 35 nm keeps 32 nm after the
# change, above the 31 nm that the technology LEF's line-end keep-out asks
# ahead of a wire's end (LEF58_EOLKEEPOUT of M3), which a change of 2 nm at
# both ends broke in 59 places. A pad with room on neither side is written
# as unresolved.
#
# PLAN gets one line a pad, in um: 'grow X0 Y0 X1 Y1 NEW_Y0 NEW_Y1', or
# 'unresolved X0 Y0 X1 Y1'. It is generated at each run and not committed.

import argparse
import re
import sys

import klayout.db as db

GRID_VIA = re.compile(r"^VIA_VIA(23|34)_\d")
FACING_NM = 25
ROOM_NM = 35
GROW_NM = 3
SIDE_NM = 13


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("plan")
    parser.add_argument("--top", default="omr")
    args = parser.parse_args()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    index = layout.find_layer(30, 0)
    if top is None or index is None:
        print("pad_plan: ERROR, no top cell or no M3 layer")
        return 2
    nm = lambda value: int(round(value * 1e-3 / layout.dbu))
    um = lambda value: f"{value * layout.dbu:.3f}"

    # the merged M3 polygons that hold a grid via's M3, and the rest
    grid_vias = db.Region()
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        if GRID_VIA.match(layout.cell(shapes.cell_index()).name):
            grid_vias.insert(shapes.shape().polygon.transformed(shapes.trans()))
        shapes.next()
    everything = db.Region(top.begin_shapes_rec(index))
    everything.merge()
    pads = everything.interacting(grid_vias)
    others = everything.not_interacting(grid_vias)

    # pad ends that another shape faces from under 25 nm
    ends = pads.edges().with_angle(90, False).with_length(0, nm(36) + 1, False)
    facing = ends.separation_check(others.edges(), nm(FACING_NM), False, db.Metrics.Projection)
    needing = pads.interacting(facing.first_edges())

    lines = []
    counts = {"grow up": 0, "grow down": 0, "unresolved": 0}
    for pad in needing.each():
        box = pad.bbox()
        if not pad.is_box() or box.height() > nm(36):
            print(f"pad_plan: ERROR, the pad at {um(box.left)} {um(box.bottom)} is not a rectangle 36 nm tall or less")
            return 2
        window = db.Box(box.left - nm(SIDE_NM), box.bottom - nm(200), box.right + nm(SIDE_NM), box.top + nm(200))
        near = [p.bbox() for p in others.interacting(db.Region(window)).each()]
        span = (window.left, window.right)
        near = [b for b in near if b.right > span[0] and b.left < span[1]]
        room_up = min([b.bottom - box.top for b in near if b.bottom >= box.top] or [nm(200)])
        room_down = min([box.bottom - b.top for b in near if b.top <= box.bottom] or [nm(200)])
        place = f"{um(box.left)} {um(box.bottom)} {um(box.right)} {um(box.top)}"
        if room_up >= nm(ROOM_NM):
            lines.append(f"grow {place} {um(box.bottom)} {um(box.top + nm(GROW_NM))}")
            counts["grow up"] += 1
        elif room_down >= nm(ROOM_NM):
            lines.append(f"grow {place} {um(box.bottom - nm(GROW_NM))} {um(box.top)}")
            counts["grow down"] += 1
        else:
            lines.append(f"unresolved {place}")
            counts["unresolved"] += 1
    with open(args.plan, "w") as plan:
        plan.write("\n".join(lines) + ("\n" if lines else ""))
    print("pad_plan: " + ", ".join(f"{count} {what}" for what, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
