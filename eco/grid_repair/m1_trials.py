#!/usr/bin/env python3
# ============================================================================
# m1_trials.py -- two trial fills for the M1 gaps at the router's VIA12 pads
# ============================================================================
#
# usage: m1_trials.py GDS
#
# Run by hand, not part of the build; it takes about 15 minutes on the
# whole die. It reads M1 (19/0) of a final GDS, splits it into the VIA12
# enclosures (cell VIA_VIA12) and the rest, and finds where an enclosure
# stands out of the rest. It then counts the failures of the M1 gap rules
# of scripts/check_metal_gaps.py (S.1 to S.5) three times: as drawn; with
# each enclosure that stands out made 38 nm tall about its centre, so that
# the protrusion's sides are long edges (trial A); and with each
# protrusion widened along the M1 shape that it touches, within 40 nm
# beyond the enclosure (trial B). On release 1.4's GDS (run r26) it gave
# 15,522 failures as drawn, 144,342 for trial A and 23,049 for trial B.

import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_metal_gaps  # noqa: E402


def main():
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.cell("omr")
    check = check_metal_gaps.Checker(layout, top)
    nm = check.nm
    index = layout.find_layer(19, 0)
    rest = db.Region()
    pads = []
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        polygon = shapes.shape().polygon.transformed(shapes.trans())
        if layout.cell(shapes.cell_index()).name == "VIA_VIA12":
            pads.append(polygon.bbox())
        else:
            rest.insert(polygon)
        shapes.next()
    rest.merge()
    pad_region = db.Region(pads)
    bumps = pad_region - rest
    standing_out = pad_region.interacting(bumps)
    print(f"m1_trials: {len(pads)} VIA12 enclosures, {standing_out.count()} stand out of their pin")

    def failures(extra):
        region = rest + pad_region + extra
        region.merge()
        found, _ = check.low_checks(region)
        return {rule: pairs.count() for rule, pairs in found.items()}

    def report(name, counts):
        print(f"m1_trials: {name}: {sum(counts.values())} failures, " +
              ", ".join(f"{rule} {count}" for rule, count in counts.items()))

    report("as drawn", failures(db.Region()))
    tall = db.Region()
    for pad in standing_out.each():
        box = pad.bbox()
        middle = (box.bottom + box.top) // 2
        tall.insert(db.Box(box.left, middle - nm(19), box.right, middle + nm(19)))
    report("trial A, enclosures 38 nm tall", failures(tall))
    strips = db.Region()
    for bump in bumps.each():
        box = bump.bbox()
        touched = [p.bbox() for p in rest.interacting(db.Region(box.enlarged(1, 1))).each()]
        if not touched:
            continue
        bottom = max(min(t.bottom for t in touched), box.bottom - nm(40))
        top_edge = min(max(t.top for t in touched), box.top + nm(40))
        strips.insert(db.Box(box.left, bottom, box.right, top_edge))
    report("trial B, protrusions widened along the pin", failures(strips))


if __name__ == "__main__":
    main()
