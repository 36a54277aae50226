#!/usr/bin/env python3
# ============================================================================
# check_metal_gaps.py -- whole-die check of the metal gaps of a GDS
# ============================================================================
#
# usage: check_metal_gaps.py GDS [--top omr] [--report FILE] [--max-places N]
#
# Sign-off's drc check runs the kit's KLayout deck on a sample of 10 um
# windows of a large die, and that deck leaves out gaps at short edges: on
# M1 to M3 it judges a gap by edge length only for polygons whose edges are
# all of one length class, and on M8 and M9 only for polygons with no long
# edge. This check reads the whole die, M1 to M9 and V4 to V8, and holds
# it to these rules of the ASAP7 design rule manual (tables 3.12.1, 3.14.1,
# 3.15.1, 3.16.1, 3.17.1 and 3.18.1):
#
#   gaps     M1 to M3: facing edges apart by at least 18 nm when both are
#            over 36 nm long (S.1), 25 nm when one is 36 nm or shorter and
#            the other longer (S.2), 27 nm when both are 24 to 36 nm (S.3),
#            31 nm when both are under 24 nm (S.4) or one is under 24 nm
#            and the other 24 to 36 nm (S.5)
#   extent   M4 to M7: no piece shorter than 44 nm along its routing
#            direction (rule W.5, at the figure of the kit's deck, which is
#            above the manual's); M8, M9: no piece under 40 nm wide (W.1)
#   inside   V4 to V8: each cut inside the metal below and above (AUX.1)
#   tips     M4 to M7: two line ends, the edges across the routing
#            direction, at least 40 nm apart, corner to corner included
#            (S.2 to S.4)
#   short    M8, M9: an edge under 80 nm at least 43 nm from any edge
#            (S.2), 46 nm from another such edge (S.3), and 60 nm from any
#            edge if it is 60 to 80 nm long (S.4)
#
# On M1 to M3 the gaps are measured between facing edges (projection), as
# the manual gives corner-to-corner gaps a rule of their own (S.6, which
# the kit's deck checks); elsewhere they are Euclidean, corners included.
#
# For each layer the report gives the smallest gap found at short edges or
# line ends, and each place where a rule fails. The script exits 1 if any
# rule fails, and 2 if the GDS, its top cell or a layer cannot be read.
#
# Layer numbers are the flow's ASAP7 stream map (M1 19, M2 20, M3 30,
# M4 40, V4 45 ... M9 90).

import argparse
import sys

import klayout.db as db

LOW = {"M1": 19, "M2": 20, "M3": 30}
METALS = {"M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
VIAS = {"V4": (45, "M4", "M5"), "V5": (55, "M5", "M6"), "V6": (65, "M6", "M7"),
        "V7": (75, "M7", "M8"), "V8": (85, "M8", "M9")}
# Routing direction of the track layers: a line end runs across it
ROUTED = {"M4": "horizontal", "M5": "vertical", "M6": "horizontal", "M7": "vertical"}
# M1 to M3, nm: length classes and the gaps between them
LOW_LONG_NM = 36          # an edge over this is long
LOW_TINY_NM = 24          # an edge under this is tiny
LOW_GAPS_NM = {"S.1": 18, "S.2": 25, "S.3": 27, "S.4": 31, "S.5": 31}
EXTENT_NM = 44
TIP_NM = 40
WIDE_MIN_NM = 40
SHORT_NM = 80
SHORT_SIDE_NM = 43
SHORT_SHORT_NM = 46
MID_EDGE_NM = (60, 80)
MID_EDGE_GAP_NM = 60
MEASURE_NM = 200
LOW_MEASURE_NM = 40


def parse_args():
    p = argparse.ArgumentParser(description=__doc__)
    p.add_argument("gds")
    p.add_argument("--top", default="omr")
    p.add_argument("--report", help="file for the report (also printed)")
    p.add_argument("--max-places", type=int, default=10)
    return p.parse_args()


def is_line_end(edge, angle):
    """True for an edge across the routing direction"""
    return edge.dy() == 0 if angle == 0 else edge.dx() == 0


class Checker:
    def __init__(self, layout, top):
        self.layout = layout
        self.top = top
        self.um = layout.dbu
        self.failures = {}      # (rule, layer) -> [(x, y, gap_nm or None)]
        self.smallest = {}      # layer -> (gap_nm or None, what)

    def nm(self, value):
        """nm to database units"""
        return int(round(value * 1e-3 / self.layout.dbu))

    def gap_nm(self, pair):
        return pair.distance() * self.um * 1e3

    def region(self, number):
        index = self.layout.find_layer(number, 0)
        if index is None:
            return None
        reg = db.Region(self.top.begin_shapes_rec(index))
        reg.merge()
        return reg

    def record(self, rule, layer, items):
        places = []
        for item in items.each():
            center = item.bbox().center()
            gap = self.gap_nm(item) if isinstance(item, db.EdgePair) else None
            places.append((center.x * self.um, center.y * self.um, gap))
        if places:
            self.failures[(rule, layer)] = places

    def low_checks(self, reg):
        """The gap rules of M1 to M3, as edge pairs by rule"""
        edges = reg.edges()
        cut = self.nm(LOW_LONG_NM) + 1
        tiny = edges.with_length(0, self.nm(LOW_TINY_NM), False)
        mid = edges.with_length(self.nm(LOW_TINY_NM), cut, False)
        short = edges.with_length(0, cut, False)
        long_ = edges.with_length(cut, None, False)
        gap = {rule: self.nm(value) for rule, value in LOW_GAPS_NM.items()}
        proj = db.Metrics.Projection
        return {
            "S.1": long_.space_check(gap["S.1"], False, proj),
            "S.2": short.separation_check(long_, gap["S.2"], False, proj),
            "S.3": mid.space_check(gap["S.3"], False, proj),
            "S.4": tiny.space_check(gap["S.4"], False, proj),
            "S.5": tiny.separation_check(mid, gap["S.5"], False, proj),
        }, short.separation_check(edges, self.nm(LOW_MEASURE_NM), False, proj)

    def run_low(self, name, number):
        reg = self.region(number)
        if reg is None or reg.is_empty():
            return f"layer {name} ({number}/0) is empty or missing"
        found, probe = self.low_checks(reg)
        for rule, pairs in found.items():
            self.record(rule, name, pairs)
        gaps = [self.gap_nm(pair) for pair in probe.each()]
        self.smallest[name] = (min(gaps) if gaps else None, "edges of 36 nm or less", LOW_MEASURE_NM)
        return None

    def run_upper(self, metal):
        for name, reg in metal.items():
            edges = reg.edges()
            if name in ROUTED:
                angle = 0 if ROUTED[name] == "vertical" else 90
                ends = edges.with_angle(angle, False)
                # a piece's extent along its routing direction is measured
                # between its two line ends
                along = reg.width_check(self.nm(EXTENT_NM), False, db.Metrics.Projection)
                short_pieces = db.EdgePairs()
                for pair in along.each():
                    if is_line_end(pair.first, angle):
                        short_pieces.insert(pair)
                self.record("extent", name, short_pieces)
                self.record("tips", name, ends.space_check(self.nm(TIP_NM), False, db.Metrics.Euclidian))
                probe = ends.space_check(self.nm(MEASURE_NM), False, db.Metrics.Euclidian)
                what = "line ends"
            else:
                self.record("extent", name, reg.width_check(self.nm(WIDE_MIN_NM), False, db.Metrics.Euclidian))
                short = edges.with_length(0, self.nm(SHORT_NM), False)
                mid = edges.with_length(self.nm(MID_EDGE_NM[0]), self.nm(MID_EDGE_NM[1]), False)
                euclid = db.Metrics.Euclidian
                self.record("short", name, short.separation_check(edges, self.nm(SHORT_SIDE_NM), False, euclid))
                self.record("short", name + " both", short.space_check(self.nm(SHORT_SHORT_NM), False, euclid))
                self.record("short", name + " 60-80",
                            mid.separation_check(edges, self.nm(MID_EDGE_GAP_NM), False, euclid))
                probe = short.separation_check(edges, self.nm(MEASURE_NM), False, euclid)
                what = "edges under 80 nm"
            gaps = [self.gap_nm(pair) for pair in probe.each()]
            self.smallest[name] = (min(gaps) if gaps else None, what, MEASURE_NM)


def main():
    args = parse_args()
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as err:  # an unreadable file is a failure, never a pass
        print(f"check_metal_gaps: ERROR, cannot read {args.gds}: {err}")
        return 2
    top = layout.cell(args.top)
    if top is None:
        print(f"check_metal_gaps: ERROR, no top cell {args.top} in {args.gds}")
        return 2
    check = Checker(layout, top)

    for name, number in LOW.items():
        error = check.run_low(name, number)
        if error:
            print(f"check_metal_gaps: ERROR, {error}")
            return 2

    metal = {}
    for name, number in METALS.items():
        reg = check.region(number)
        if reg is None or reg.is_empty():
            print(f"check_metal_gaps: ERROR, layer {name} ({number}/0) is empty or missing")
            return 2
        metal[name] = reg
    check.run_upper(metal)

    for name, (number, below, above) in VIAS.items():
        cuts = check.region(number)
        if cuts is None:
            print(f"check_metal_gaps: ERROR, via layer {name} ({number}/0) is missing")
            return 2
        outside = (cuts - metal[below]) + (cuts - metal[above])
        outside.merge()
        check.record("inside", name, outside)

    um = check.um
    lines = [f"check_metal_gaps: {args.gds}, top cell {args.top}, whole die "
             f"{top.bbox().width() * um:.3f} x {top.bbox().height() * um:.3f} um"]
    for name, (gap, what, within) in check.smallest.items():
        if gap is None:
            lines.append(f"check_metal_gaps: {name} smallest gap at {what}: none within {within} nm")
        else:
            lines.append(f"check_metal_gaps: {name} smallest gap at {what}: {gap:.1f} nm")
    total = 0
    for (rule, layer), places in sorted(check.failures.items(), key=lambda item: (item[0][1], item[0][0])):
        total += len(places)
        gaps = sorted({round(gap, 1) for _, _, gap in places if gap is not None})
        spread = f", gaps {gaps[0]} to {gaps[-1]} nm" if gaps else ""
        lines.append(f"check_metal_gaps: FAIL {rule} {layer}: {len(places)} places{spread}")
        for x, y, gap in places[:args.max_places]:
            lines.append(f"  at ({x:.3f}, {y:.3f}) um" + (f", {gap:.1f} nm" if gap is not None else ""))
    lines.append(f"check_metal_gaps: {'FAIL' if total else 'PASS'}, {total} places fail")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as out:
            out.write(text + "\n")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
