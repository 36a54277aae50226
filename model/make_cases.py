#!/usr/bin/env python3
# =============================================================================
# make_cases.py -- generates the testbench case folders
# =============================================================================

import argparse
import sys
import textwrap
import time
from pathlib import Path

import numpy as np

import omr_model as omr

ROOT = Path(__file__).resolve().parents[1]

# =============================================================================
# Configurations
# =============================================================================

DEFAULT_POINTS = ((16, 255, 16), (112, 159, 8), (240, 95, 4), (496, 31, 1))
STEEP_POINTS = ((8, 240, 24), (64, 120, 12), (160, 60, 6), (320, 20, 2))

# BREAKPOINT1 lies above BREAKPOINT2, so its segment can never apply
UNORDERED_POINTS = ((20, 250, 20), (400, 60, 2), (150, 120, 4), (800, 0, 0))

# POS 0 leaves no distance below every POS, and POS 1023 gives full weight to
# distances that saturate
EDGE_POINTS = ((0, 255, 8), (50, 200, 32), (200, 100, 255), (1023, 255, 0))


def config(block_rows, edge_gain, match_gain, points, occlusion_off=False):
    return omr.Config(block_rows, edge_gain, match_gain, points, occlusion_off)


PLAIN_40 = config(5, 32, 16, DEFAULT_POINTS)
PLAIN_48 = config(6, 32, 16, DEFAULT_POINTS)

# Frames of two block rows for the COMMIT races, in pairs of a race frame and
# the frame after it. Each pair takes the set that the other one lacks, and
# the two sets differ in OCCLUSION_OFF alone.
RACE_PAIRS = 13
RACE_CLEAR = config(2, 32, 16, DEFAULT_POINTS)
RACE_SET = config(2, 32, 16, DEFAULT_POINTS, occlusion_off=True)
RACE_FRAMES = [4 + pair % 2 for pair in range(RACE_PAIRS) for _ in range(2)]

# =============================================================================
# Cases
# =============================================================================

# Each case lists its configurations, the configuration index of every frame,
# the first frame of every segment and the kind of vectors it carries.
CASES = [
    dict(name="workload", seed=101, configs=[PLAIN_40, PLAIN_48],
         frames=[0, 1, 0], segments=[0], vectors="mixed",
         text="Three frames of 40, 48 and 40 lines whose configurations differ only in BLOCK_ROWS."),
    dict(name="stalls", seed=102, configs=[config(5, 48, 20, STEEP_POINTS)],
         frames=[0, 0], segments=[0], vectors="mixed",
         text="Two frames of 40 lines for random valid gaps on all four streams."),
    dict(name="heights", seed=103, configs=[config(6, 40, 16, DEFAULT_POINTS), config(5, 40, 32, DEFAULT_POINTS)],
         frames=[0, 1, 0, 1], segments=[0], vectors="tall",
         text="Four frames of 48, 40, 48 and 40 lines back to back. The top and bottom "
              "block rows carry vectors that reach 12 lines up and down."),
    dict(name="config", seed=104,
         configs=[config(5, 32, 16, DEFAULT_POINTS, occlusion_off=True), config(6, 64, 24, STEEP_POINTS),
                  config(5, 16, 8, UNORDERED_POINTS, occlusion_off=True), config(6, 255, 64, EDGE_POINTS),
                  RACE_SET, RACE_CLEAR],
         frames=[0, 1, 2, 2, 3] + RACE_FRAMES, segments=[0, 5], vectors="mixed",
         text="Segment 0 has five frames with configurations A, B, C, C and D (40, 48, 40, 40 and "
              "48 lines). C has its breakpoints out of order, and A and C set OCCLUSION_OFF. "
              f"Segment 1 has {2 * RACE_PAIRS} frames of 16 lines in pairs for the COMMIT races, "
              "with configurations 4 and 5, which differ in OCCLUSION_OFF alone."),
    dict(name="vectors", seed=105, configs=[config(5, 32, 32, DEFAULT_POINTS)],
         frames=[0, 0], segments=[0], vectors="extremes",
         text="Two frames of 40 lines with vectors at their coded extremes, always so in the "
              "edge block columns and the top and bottom block rows."),
    dict(name="late_labels", seed=106, configs=[config(5, 24, 16, DEFAULT_POINTS)],
         frames=[0, 0], segments=[0], vectors="mixed",
         text="Two frames of 40 lines for a label stream that sends each block row late."),
    dict(name="gaps", seed=107, configs=[config(5, 32, 12, STEEP_POINTS)],
         frames=[0, 0], segments=[0], vectors="mixed",
         text="Two frames of 40 lines for short and long guide gaps."),
    dict(name="resets", seed=108, configs=[config(5, 32, 16, DEFAULT_POINTS, occlusion_off=True)],
         frames=[0, 0, 0, 0], segments=[0, 1, 3], vectors="mixed",
         text="Three segments of one, two and one frame of 40 lines. All use the one committed "
              "configuration, which sets OCCLUSION_OFF."),
    dict(name="commands", seed=109,
         configs=[config(5, 32, 16, DEFAULT_POINTS), config(6, 64, 24, STEEP_POINTS, occlusion_off=True),
                  config(5, 200, 100, EDGE_POINTS)],
         frames=[0, 1, 1, 1], segments=[0, 3], vectors="mixed",
         text="Segment 0 has frames with configurations A, B and B, segment 1 one frame with B, "
              "the set committed before the core reset. B sets OCCLUSION_OFF. Configuration 2 "
              "is used by no frame. It is the set written without COMMIT ahead of the core reset."),
    dict(name="flush", seed=110, configs=[PLAIN_40],
         frames=[0, 0, 0, 0], segments=[0], vectors="mixed",
         text="Four frames of 40 lines, so that three frame boundaries can meet a FLUSH."),
    dict(name="markers", seed=111, configs=[PLAIN_40],
         frames=[0, 0, 0], segments=[0], vectors="mixed", markers=True,
         text="Three frames of 40 lines with misplaced markers on every stream."),
    dict(name="restart", seed=112, configs=[PLAIN_40],
         frames=[0, 0, 0, 0], segments=[0, 2], vectors="mixed",
         text="Two segments of two frames of 40 lines each, all with one configuration."),
]

# coded extremes of the vector fields
EXTREME_X = (-128, -127, -1, 1, 62, 63, 127)
EXTREME_Y = (-32, -31, -1, 1, 31)

# =============================================================================
# Frame content
# =============================================================================


def smooth_field(rng, lines, width, cell, low, high):
    """Bilinear field through random values on a grid of cell-sized squares."""
    grid = rng.integers(low, high + 1, (lines // cell + 2, width // cell + 2))
    y, x = np.mgrid[0:lines, 0:width]
    row, col = y // cell, x // cell
    fy, fx = y % cell, x % cell
    top = grid[row, col] * (cell - fx) + grid[row, col + 1] * fx
    bottom = grid[row + 1, col] * (cell - fx) + grid[row + 1, col + 1] * fx
    return (top * (cell - fy) + bottom * fy) // (cell * cell)


def add_shapes(rng, guide):
    lines, width = guide.shape[:2]
    y, x = np.mgrid[0:lines, 0:width]

    # half plane
    a, b = rng.integers(-8, 9, 2)
    inside = a * (x - width // 2) + b * (y - lines // 2) > rng.integers(-100, 100)
    guide[inside] += rng.integers(-400, 401, 3)

    # disc
    cx, cy, radius = rng.integers(0, width), rng.integers(0, lines), rng.integers(6, 20)
    inside = (x - cx) ** 2 + (y - cy) ** 2 < radius * radius
    guide[inside] += rng.integers(-500, 501, 3)

    # bar
    left, span = rng.integers(0, width - 8), rng.integers(2, 9)
    guide[:, left:left + span] += rng.integers(-300, 301, 3)

    # Put a small checkerboard of the extreme levels in one spot so that the
    # edge factor saturates at every gain.
    cx, cy = rng.integers(0, width - 6), rng.integers(0, lines - 6)
    checker = ((y[cy:cy + 6, cx:cx + 6] + x[cy:cy + 6, cx:cx + 6]) & 1) * 1023
    guide[cy:cy + 6, cx:cx + 6, 0] = checker


def make_guide(rng, lines):
    guide = np.stack([
        smooth_field(rng, lines, omr.STRIP_WIDTH, 64, 128, 896),
        smooth_field(rng, lines, omr.STRIP_WIDTH, 64, 320, 704),
        smooth_field(rng, lines, omr.STRIP_WIDTH, 64, 320, 704),
    ], axis=-1)
    add_shapes(rng, guide)
    guide += rng.integers(-4, 5, guide.shape)
    return np.clip(guide, 0, 1023)


def make_luma(rng, lines, motion):
    """Previous and next luma of a scene that moves by one global vector."""
    margin_x, margin_y = 40, 16
    scene = (smooth_field(rng, lines + 2 * margin_y, omr.LUMA_WIDTH + 2 * margin_x, 16, 32, 990)
             + smooth_field(rng, lines + 2 * margin_y, omr.LUMA_WIDTH + 2 * margin_x, 4, -60, 60))
    hx_next, hx_prev = (int(h) for h in omr.half_vectors(motion[0], 31))
    hy_next, hy_prev = (int(h) for h in omr.half_vectors(motion[1], 12))

    def view(dx, dy):
        rows = slice(margin_y + dy, margin_y + dy + lines)
        cols = slice(margin_x + dx, margin_x + dx + omr.LUMA_WIDTH)
        plane = scene[rows, cols] + rng.integers(-2, 3, (lines, omr.LUMA_WIDTH))
        return np.clip(plane, 0, 1023)

    return view(hx_prev, hy_prev), view(-hx_next, -hy_next)


def make_vectors(rng, block_rows, motion, style):
    shape = (block_rows, omr.BLOCK_COLS)
    vectors = {}
    for name, share in (("fg", 0.4), ("bg", 0.25)):
        vx = np.where(rng.random(shape) < 0.7, rng.integers(-24, 25, shape), rng.integers(-128, 128, shape))
        vy = np.where(rng.random(shape) < 0.7, rng.integers(-10, 11, shape), rng.integers(-32, 32, shape))
        follows = rng.random(shape) < share
        vx = np.where(follows, motion[0], vx)
        vy = np.where(follows, motion[1], vy)

        if style == "extremes":
            edge = np.zeros(shape, dtype=bool)
            edge[:, [0, -1]] = True
            edge[[0, -1], :] = True
            chosen = edge | (rng.random(shape) < 0.5)
            vx = np.where(chosen, rng.choice(EXTREME_X, shape), vx)
            vy = np.where(chosen, rng.choice(EXTREME_Y, shape), vy)
        elif style == "tall":
            reach = np.where(rng.random((2, omr.BLOCK_COLS)) < 0.5,
                             rng.integers(24, 32, (2, omr.BLOCK_COLS)),
                             rng.integers(-32, -23, (2, omr.BLOCK_COLS)))
            vy[[0, -1], :] = reach
        vectors[name + "_x"], vectors[name + "_y"] = vx, vy
    return vectors


def make_records(rng, guide, motion, style):
    lines = guide.shape[0]
    block_rows = lines // 8
    shape = (block_rows, omr.BLOCK_COLS)
    average = guide.reshape(block_rows, 8, omr.BLOCK_COLS, 8, 3).sum(axis=(1, 3)) // 64

    # means near the block's colour, some off, one far patch
    means = np.clip(average + rng.integers(-6, 7, average.shape), 0, 1023)
    off = rng.random(shape) < 0.12
    means[off] = rng.integers(0, 1024, (int(off.sum()), 3))
    left = rng.integers(0, omr.BLOCK_COLS - 3)
    top = 0 if rng.random() < 0.5 else block_rows - 3
    patch = (slice(top, top + 3), slice(left, left + 4))
    means[patch] = np.where(average[patch] > 511, 0, 1023)

    # labels in coarse regions with single blocks changed
    regions = rng.integers(0, 4, (block_rows // 2 + 1, omr.BLOCK_COLS // 4))
    labels = np.repeat(np.repeat(regions, 2, axis=0), 4, axis=1)[:block_rows]
    single = rng.random(shape) < 0.25
    labels = np.where(single, rng.integers(0, 4, shape), labels)

    records = make_vectors(rng, block_rows, motion, style)
    records["label"] = labels
    records["mean_y"], records["mean_cb"], records["mean_cr"] = (means[..., i] for i in range(3))
    return records


def make_frame(rng, block_rows, style):
    lines = 8 * block_rows
    motion = (int(rng.integers(-40, 41)), int(rng.integers(-16, 17)))
    guide = make_guide(rng, lines)
    prev, next_ = make_luma(rng, lines, motion)
    records = make_records(rng, guide, motion, style)
    return omr.Frame(guide, prev, next_, records)


# =============================================================================
# Streams
# =============================================================================

def build_streams(rng, case, frames):
    streams = {stream: [] for stream in omr.STREAMS}
    for frame in frames:
        streams["luma_prev"].append(omr.encode_luma(frame.prev))
        streams["luma_next"].append(omr.encode_luma(frame.next))
        streams["guide"].append(omr.encode_guide(frame.guide))
        streams["label"].append(omr.encode_records(frame.records))
    if case.get("markers"):
        misplace_markers(rng, streams)
    return {stream: np.concatenate(words) for stream, words in streams.items()}


def misplace_markers(rng, streams):
    """Prefix items, missing first-item markers and stray markers."""
    bits = {stream: np.uint64(1) << np.uint64(bit) for stream, bit in omr.MARKER_BITS.items()}

    # missing markers on the first item of frames 1 and 2
    for frame_index, stream in ((1, "luma_prev"), (1, "guide"), (2, "luma_next"), (2, "label")):
        streams[stream][frame_index][0] &= ~bits[stream]

    # stray markers at a line start, inside a line and on a frame's last item
    for frame_index, stream, item in ((0, "luma_prev", 1000), (0, "guide", 128 * 20),
                                      (0, "label", 16), (1, "luma_next", 32 * 8),
                                      (1, "luma_next", -1), (1, "label", 37),
                                      (2, "guide", -1), (2, "luma_prev", 32 * 39)):
        streams[stream][frame_index][item] |= bits[stream]

    # unmarked items ahead of frame 0, taken from later in the same stream
    for stream, count in (("luma_prev", 4), ("luma_next", 4), ("guide", 7), ("label", 2)):
        source = streams[stream][0]
        prefix = source[rng.integers(1, len(source), count)] & ~bits[stream]
        streams[stream].insert(0, prefix)


# =============================================================================
# Coverage
# =============================================================================

def coverage(details):
    label = np.concatenate([d["label"].reshape(-1) for d in details])
    weight = np.concatenate([d["weight"].reshape(-1) for d in details])
    segments = np.concatenate([d["segments"].reshape(-1) for d in details])
    range_weights = np.concatenate([d["range_weights"].reshape(-1) for d in details])
    total = np.concatenate([d["total"].reshape(-1) for d in details])
    pen_fg = np.concatenate([d["penalty_fg"].reshape(-1) for d in details])
    pen_bg = np.concatenate([d["penalty_bg"].reshape(-1) for d in details])
    factor = np.concatenate([d["factor"].reshape(-1) for d in details])
    return {
        "labels": [int((label == c).sum()) for c in range(4)],
        "weight": (int(weight.min()), int(weight.max()), len(np.unique(weight))),
        "segments": [int((segments == k).sum()) for k in (-1, 0, 1, 2, 3)],
        "w_r 255/0": (int((range_weights == 255).sum()), int((range_weights == 0).sum())),
        "T=0": int((total == 0).sum()),
        "pen fg/bg": (int((pen_fg > 0).sum()), int((pen_bg > 0).sum())),
        "f=63": int((factor == 63).sum()),
    }


def check_occlusion(case, configs, results):
    """Cover and uncover decisions where the bench needs them to see OCCLUSION_OFF.

    Every frame whose set has the field holds both, and every frame holds one
    of them in its first and its last line, where a frame meets its neighbours.
    """
    for index, (config_index, (_, detail)) in enumerate(zip(case["frames"], results)):
        label = detail["label"]
        occluded = label >= 2
        if configs[config_index].occlusion_off and not ((label == 2).any() and (label == 3).any()):
            raise RuntimeError(f"{case['name']}: frame {index} sets OCCLUSION_OFF but lacks cover or uncover")
        if not (occluded[0].any() and occluded[-1].any()):
            raise RuntimeError(f"{case['name']}: frame {index} has no cover or uncover in its first or last line")


# =============================================================================
# Case folders
# =============================================================================

def write_case(folder, case, tap_cols, tap_rows):
    rng = np.random.default_rng(case["seed"])
    configs = case["configs"]
    frames = [make_frame(rng, configs[index].block_rows, case["vectors"]) for index in case["frames"]]
    streams = build_streams(rng, case, frames)

    # masks through the model's own stream decoding
    decoded, marker_errors = omr.decode_frames(streams, configs, case["frames"], case["segments"])
    for made, found in zip(frames, decoded):
        if not all(np.array_equal(getattr(made, part), getattr(found, part)) for part in ("guide", "prev", "next")) \
                or not all(np.array_equal(made.records[name], found.records[name]) for name in made.records):
            raise RuntimeError(f"{case['name']}: streams do not decode to the generated frames")
    results = [omr.compute_frame(frame, configs[index], tap_cols, tap_rows, detail=True)
               for frame, index in zip(decoded, case["frames"])]
    masks = np.concatenate([mask.reshape(-1) for mask, _ in results])
    occlusion = any(c.occlusion_off for c in configs)
    if occlusion:
        check_occlusion(case, configs, results)

    folder.mkdir(parents=True, exist_ok=True)
    summary = [len(frames), len(streams["luma_prev"]), len(streams["guide"]), len(streams["label"]),
               len(masks), len(configs), len(case["segments"]), 0]
    omr.write_hex(folder / "summary.hex", summary, 8)
    omr.write_hex(folder / "frame_rows.hex", [configs[i].block_rows for i in case["frames"]], 8)
    omr.write_hex(folder / "frame_config.hex", case["frames"], 8)
    omr.write_hex(folder / "segment.hex", case["segments"], 8)
    omr.write_hex(folder / "configs.hex", [w for c in configs for w in c.registers()], 8)
    omr.write_hex(folder / "luma_prev.hex", streams["luma_prev"], 16)
    omr.write_hex(folder / "luma_next.hex", streams["luma_next"], 16)
    omr.write_hex(folder / "guide.hex", streams["guide"], 8)
    omr.write_hex(folder / "label.hex", streams["label"], 16)
    omr.write_hex(folder / "mask.hex", masks, 2)
    if occlusion:
        decisions = np.concatenate([detail["decision"].reshape(-1) for _, detail in results])
        omr.write_hex(folder / "decision.hex", decisions, 2)
    write_readme(folder, case, configs, streams, tap_cols, tap_rows)

    counts = coverage([detail for _, detail in results])
    if occlusion:
        counts["relabelled"] = int(sum((mask != detail["decision"]).sum() for mask, detail in results))
    return counts, marker_errors


def write_readme(folder, case, configs, streams, tap_cols, tap_rows):
    lines = [
        f"Case {case['name']}",
        "",
        "This folder is generated by model/make_cases.py and must not be edited by hand.",
        "Every case folder is regenerated, byte for byte, by this command from the",
        "repository root:",
        "",
        f"    python3 model/make_cases.py --taps {tap_cols}x{tap_rows}",
        "",
        *textwrap.wrap(case["text"], 78),
        "",
        "Frame  Lines  Configuration  Segment",
    ]
    segment = 0
    for index, config_index in enumerate(case["frames"]):
        if segment + 1 < len(case["segments"]) and index >= case["segments"][segment + 1]:
            segment += 1
        lines.append(f"{index:5d}  {configs[config_index].lines:5d}  {config_index:13d}  {segment:7d}")

    if any(c.occlusion_off for c in configs):
        lines += ["", *textwrap.wrap(
            "decision.hex holds each pixel's decision as a mask byte, before OCCLUSION_OFF sends "
            "cover and uncover as background. mask.hex holds the masks that leave the block.", 78)]

    if case.get("markers"):
        heights = [configs[i].lines for i in case["frames"]]
        lines += ["", "Every stream starts with unmarked items that precede the marker of frame 0.",
                  "The stream counts of summary.hex include them:", ""]
        for stream in omr.STREAMS:
            framed = sum(omr.items_per_frame(stream, h) for h in heights)
            lines.append(f"    {stream:10s} {len(streams[stream]) - framed} items")
    (folder / "README.txt").write_text("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench case folders.")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"), help="folder for the cases")
    parser.add_argument("--taps", default=omr.package_taps(), help="TAP_COLS x TAP_ROWS, default from rtl/omr_pkg.sv")
    parser.add_argument("--only", nargs="+", metavar="NAME", help="write these cases alone")
    args = parser.parse_args(argv)
    tap_cols, tap_rows = omr.parse_taps(args.taps)

    names = [case["name"] for case in CASES]
    unknown = sorted(set(args.only or ()) - set(names))
    if unknown:
        parser.error(f"unknown cases {', '.join(unknown)}")
    chosen = [case for case in CASES if args.only is None or case["name"] in args.only]

    start = time.perf_counter()
    out = Path(args.out)
    for case in chosen:
        folder = out / case["name"]
        counts, marker_errors = write_case(folder, case, tap_cols, tap_rows)
        size = sum(path.stat().st_size for path in folder.iterdir())
        print(f"{case['name']:12s} {size / 1e6:5.2f} MB  " + "  ".join(f"{k} {v}" for k, v in counts.items())
              + (f"  marker errors {sorted(marker_errors)}" if marker_errors else ""))
    total = sum(path.stat().st_size for path in out.rglob("*") if path.is_file())
    print(f"all cases {total / 1e6:.2f} MB in {time.perf_counter() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
