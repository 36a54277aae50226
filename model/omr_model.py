#!/usr/bin/env python3
# =============================================================================
# omr_model.py -- bit-exact reference model of the mask refiner
# =============================================================================

import argparse
import re
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

STRIP_WIDTH = 128
LUMA_WIDTH = 192
LUMA_MARGIN = 32
BLOCK_COLS = 16
LUMA_WORDS_PER_LINE = 32
LUMA_MARKER = 60
GUIDE_MARKER = 30
LABEL_MARKER = 60
SUM_LIMIT = (1 << 20) - 1
OCCLUSION_OFF_BIT = 8

REGISTER_DEFAULTS = (270, 32, 16, 0x10FF0010, 0x089F0070, 0x045F00F0, 0x011F01F0)

# record fields: name, low bit, width, signed
RECORD_FIELDS = (
    ("fg_x",    0,  8, True),
    ("fg_y",    8,  6, True),
    ("bg_x",    14, 8, True),
    ("bg_y",    22, 6, True),
    ("label",   28, 2, False),
    ("mean_y",  30, 10, False),
    ("mean_cb", 40, 10, False),
    ("mean_cr", 50, 10, False),
)


# =============================================================================
# Configuration and frame data
# =============================================================================

@dataclass(frozen=True)
class Config:
    block_rows: int
    edge_gain: int
    match_gain: int
    breakpoints: tuple            # (POS, LEVEL, SLOPE) for BREAKPOINT0..3
    occlusion_off: bool = False   # MATCH_GAIN bit 8, from release 1.3

    @classmethod
    def from_registers(cls, words):
        block_rows, edge_gain, match_gain, *points = (int(w) for w in words)
        breakpoints = tuple((w & 0x3FF, (w >> 16) & 0xFF, (w >> 24) & 0xFF) for w in points)
        return cls(block_rows & 0x1FF, edge_gain & 0xFF, match_gain & 0xFF, breakpoints,
                   bool(match_gain >> OCCLUSION_OFF_BIT & 1))

    def registers(self):
        points = [pos | (level << 16) | (slope << 24) for pos, level, slope in self.breakpoints]
        match_gain = self.match_gain | int(self.occlusion_off) << OCCLUSION_OFF_BIT
        return [self.block_rows, self.edge_gain, match_gain, *points]

    @property
    def lines(self):
        return 8 * self.block_rows


@dataclass
class Frame:
    guide: np.ndarray           # (H, 128, 3) Y, Cb, Cr
    prev: np.ndarray            # (H, 192) previous-frame luma
    next: np.ndarray            # (H, 192) next-frame luma
    records: dict               # field name -> (HB, 16)

    @property
    def lines(self):
        return self.guide.shape[0]


# =============================================================================
# Edge strength
# =============================================================================

def sobel(luma):
    """gx and gy of a (H, 128) guide Y plane with edge replication."""
    padded = np.pad(np.asarray(luma, dtype=np.int64), 1, mode="edge")
    lines, width = padded.shape[0] - 2, padded.shape[1] - 2

    def window(dy, dx):
        return padded[1 + dy:1 + dy + lines, 1 + dx:1 + dx + width]

    gx = np.zeros((lines, width), dtype=np.int64)
    gy = np.zeros((lines, width), dtype=np.int64)
    for d, w in ((-1, 1), (0, 2), (1, 1)):
        gx += w * (window(d, 1) - window(d, -1))
        gy += w * (window(1, d) - window(-1, d))
    return gx, gy


def edge_strength(gx, gy):
    return np.abs(gx) + np.abs(gy)


def edge_factor(strength, edge_gain):
    return np.minimum(63, 16 + ((np.asarray(strength, dtype=np.int64) * edge_gain) >> 10))


# =============================================================================
# Taps and spatial weights
# =============================================================================

def tap_offsets(count):
    return [j - (count - 1) // 2 for j in range(count)]


def spatial_weight(px, py, oj, ok):
    dx2 = np.abs(2 * np.asarray(px, dtype=np.int64) - 7 - 16 * oj)
    dy2 = np.abs(2 * np.asarray(py, dtype=np.int64) - 7 - 16 * ok)
    return np.maximum(0, 255 - ((dx2 * dx2 + dy2 * dy2) >> 3))


# =============================================================================
# Range weight
# =============================================================================

def colour_distance(colour, means):
    colour = np.asarray(colour, dtype=np.int64)
    means = np.asarray(means, dtype=np.int64)
    return np.abs(colour - means).sum(axis=-1)


def scaled_distance(distance, factor):
    return np.minimum(1023, (np.asarray(distance, dtype=np.int64) * factor) >> 4)


def breakpoint_segment(scaled, breakpoints):
    """Index k* of the breakpoint that applies, -1 when below every POS."""
    scaled = np.asarray(scaled, dtype=np.int64)
    segment = np.full(scaled.shape, -1, dtype=np.int64)

    # The breakpoints are scanned by index and a later hit replaces an earlier
    # one, so k* is the largest index whose POS is reached, also when the
    # positions are out of order.
    for k, (pos, _, _) in enumerate(breakpoints):
        segment = np.where(scaled >= pos, k, segment)
    return segment


def range_weight(scaled, breakpoints):
    scaled = np.asarray(scaled, dtype=np.int64)
    segment = breakpoint_segment(scaled, breakpoints)
    weight = np.full(scaled.shape, 255, dtype=np.int64)
    for k, (pos, level, slope) in enumerate(breakpoints):
        line = np.maximum(0, level - (((scaled - pos) * slope) >> 4))
        weight = np.where(segment == k, line, weight)
    return weight


# =============================================================================
# Class sums and normalization
# =============================================================================

def bit_length(value):
    value = np.asarray(value, dtype=np.int64)
    length = np.zeros(value.shape, dtype=np.int64)
    for bit in range(22):
        length += value >= (1 << bit)
    return length


def normalize(sums, total):
    """Normalized scores n_c from the class sums (4, ...) and total T."""
    sums = np.minimum(SUM_LIMIT, np.asarray(sums, dtype=np.int64))
    total = np.asarray(total, dtype=np.int64)
    zeros = 22 - bit_length(total)
    mantissa = (total << zeros) & 0x3FFFFF
    index = (mantissa >> 14) & 0x7F
    reciprocal = 32768 // (128 + index)
    scaled = ((sums << zeros) & 0x3FFFFF) >> 12
    return (scaled * reciprocal) >> 9


# =============================================================================
# Match error
# =============================================================================

def half_vectors(vector, limit):
    """(toward next, toward previous) halves of a vector component.

    The formula is followed as written. For a negative odd vector the previous
    half is then one above the next half in signed value (-3 gives -2 and -1),
    so the extra pixel lies on the previous side only in the signed sense.
    """
    vector = np.asarray(vector, dtype=np.int64)
    toward_next = np.clip(vector >> 1, -limit, limit)
    toward_prev = np.clip(vector - (vector >> 1), -limit, limit)
    return toward_next, toward_prev


def match_error(prev, next_, x, y, vx, vy):
    """ME at pixels (x, y) for vectors (vx, vy); prev and next are (H, 192)."""
    lines = prev.shape[0]
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    hx_next, hx_prev = half_vectors(vx, 31)
    hy_next, hy_prev = half_vectors(vy, 12)

    # Lines yp and yn are lines of the frame being computed (running line
    # base + yp), never lines of a neighbouring frame.
    line_prev = np.clip(y - hy_prev, 0, lines - 1)
    line_next = np.clip(y + hy_next, 0, lines - 1)
    error = np.zeros(np.broadcast(x, y, hx_next, hy_next).shape, dtype=np.int64)
    for k in (-1, 0, 1):
        column_prev = x + LUMA_MARGIN - hx_prev + k
        column_next = x + LUMA_MARGIN + hx_next + k
        error += np.abs(prev[line_prev, column_prev].astype(np.int64)
                        - next_[line_next, column_next].astype(np.int64))
    return error


def penalty(error, match_gain):
    return np.minimum(255, (np.asarray(error, dtype=np.int64) * match_gain) >> 8)


# =============================================================================
# Decision
# =============================================================================

def decide(scores, penalty_fg, penalty_bg):
    """Label, weight and mask byte from n_0..n_3 and the two penalties."""
    n = np.asarray(scores, dtype=np.int64)
    candidates = [n[0] - penalty_fg, n[1] - penalty_bg, n[2], n[3]]

    # strict compare keeps the lower label on a tie
    label = np.zeros(np.shape(candidates[0]), dtype=np.int64)
    best = np.asarray(candidates[0], dtype=np.int64)
    for c in (1, 2, 3):
        wins = candidates[c] > best
        label = np.where(wins, c, label)
        best = np.where(wins, candidates[c], best)

    weight = (np.maximum(0, best) * 63 + 128) >> 8
    return label, weight, label * 64 + weight


def occlusion_off_mask(label, weight):
    """Mask with cover and uncover sent as background, each with its weight."""
    label = np.asarray(label, dtype=np.int64)
    return np.where(label >= 2, 1, label) * 64 + weight


# =============================================================================
# Frame
# =============================================================================

def compute_frame(frame, config, tap_cols=4, tap_rows=4, detail=False):
    """Masks (H, 128) of one frame; with detail, also the intermediates."""
    lines = frame.lines
    block_rows = lines // 8
    if block_rows != config.block_rows:
        raise ValueError(f"frame has {lines} lines, configuration {config.lines}")

    y, x = np.mgrid[0:lines, 0:STRIP_WIDTH]
    bx, by, px, py = x >> 3, y >> 3, x & 7, y & 7
    guide = frame.guide.astype(np.int64)
    rec = {name: np.asarray(values, dtype=np.int64) for name, values in frame.records.items()}
    means = np.stack([rec["mean_y"], rec["mean_cb"], rec["mean_cr"]], axis=-1)

    # edge factor
    gx, gy = sobel(guide[:, :, 0])
    strength = edge_strength(gx, gy)
    factor = edge_factor(strength, config.edge_gain)

    # taps
    sums = np.zeros((4, lines, STRIP_WIDTH), dtype=np.int64)
    total = np.zeros((lines, STRIP_WIDTH), dtype=np.int64)
    segments, range_weights = [], []
    for ok in tap_offsets(tap_rows):
        for oj in tap_offsets(tap_cols):
            tap_x = np.clip(bx + oj, 0, BLOCK_COLS - 1)
            tap_y = np.clip(by + ok, 0, block_rows - 1)
            distance = colour_distance(guide, means[tap_y, tap_x])
            scaled = scaled_distance(distance, factor)
            weight_r = range_weight(scaled, config.breakpoints)
            weight_t = weight_r * spatial_weight(px, py, oj, ok)
            label = rec["label"][tap_y, tap_x]
            for c in range(4):
                sums[c] += np.where(label == c, weight_t, 0)
            total += weight_t
            if detail:
                segments.append(breakpoint_segment(scaled, config.breakpoints))
                range_weights.append(weight_r)

    scores = normalize(sums, total)

    # penalties from the own block's vectors
    error_fg = match_error(frame.prev, frame.next, x, y, rec["fg_x"][by, bx], rec["fg_y"][by, bx])
    error_bg = match_error(frame.prev, frame.next, x, y, rec["bg_x"][by, bx], rec["bg_y"][by, bx])
    penalty_fg = penalty(error_fg, config.match_gain)
    penalty_bg = penalty(error_bg, config.match_gain)

    label, weight, decision = decide(scores, penalty_fg, penalty_bg)
    mask = occlusion_off_mask(label, weight) if config.occlusion_off else decision
    if not detail:
        return mask
    return mask, {
        "strength": strength, "factor": factor, "segments": np.stack(segments),
        "range_weights": np.stack(range_weights), "sums": sums, "total": total,
        "scores": scores, "penalty_fg": penalty_fg, "penalty_bg": penalty_bg,
        "label": label, "weight": weight, "decision": decision,
    }


# =============================================================================
# Stream words
# =============================================================================

def encode_luma(plane):
    """Words of a (H, 192) luma plane, marker on the first word."""
    pixels = np.asarray(plane, dtype=np.uint64).reshape(-1, 6)
    words = np.zeros(pixels.shape[0], dtype=np.uint64)
    for i in range(6):
        words |= pixels[:, i] << np.uint64(10 * i)
    words[0] |= np.uint64(1) << np.uint64(LUMA_MARKER)
    return words


def decode_luma(words, lines):
    words = np.asarray(words, dtype=np.uint64)
    pixels = [(words >> np.uint64(10 * i)) & np.uint64(0x3FF) for i in range(6)]
    return np.stack(pixels, axis=-1).astype(np.int64).reshape(lines, LUMA_WIDTH)


def encode_guide(guide):
    colour = np.asarray(guide, dtype=np.uint64).reshape(-1, 3)
    words = colour[:, 0] | (colour[:, 1] << np.uint64(10)) | (colour[:, 2] << np.uint64(20))
    words[0] |= np.uint64(1) << np.uint64(GUIDE_MARKER)
    return words


def decode_guide(words, lines):
    words = np.asarray(words, dtype=np.uint64)
    colour = [(words >> np.uint64(shift)) & np.uint64(0x3FF) for shift in (0, 10, 20)]
    return np.stack(colour, axis=-1).astype(np.int64).reshape(lines, STRIP_WIDTH, 3)


def encode_records(records):
    shape = np.shape(records["label"])
    words = np.zeros(int(np.prod(shape)), dtype=np.uint64)
    for name, low, width, _ in RECORD_FIELDS:
        field = np.asarray(records[name], dtype=np.int64).reshape(-1) & ((1 << width) - 1)
        words |= field.astype(np.uint64) << np.uint64(low)
    words[0] |= np.uint64(1) << np.uint64(LABEL_MARKER)
    return words


def decode_records(words, block_rows):
    words = np.asarray(words, dtype=np.uint64)
    records = {}
    for name, low, width, signed in RECORD_FIELDS:
        field = ((words >> np.uint64(low)) & np.uint64((1 << width) - 1)).astype(np.int64)
        if signed:
            field = np.where(field >= 1 << (width - 1), field - (1 << width), field)
        records[name] = field.reshape(block_rows, BLOCK_COLS)
    return records


# =============================================================================
# Frame counting
# =============================================================================

STREAMS = ("luma_prev", "luma_next", "guide", "label")
MARKER_BITS = {"luma_prev": LUMA_MARKER, "luma_next": LUMA_MARKER,
               "guide": GUIDE_MARKER, "label": LABEL_MARKER}


def items_per_frame(stream, lines):
    if stream == "guide":
        return STRIP_WIDTH * lines
    if stream == "label":
        return BLOCK_COLS * (lines // 8)
    return LUMA_WORDS_PER_LINE * lines


def split_segment(words, start, stream, heights):
    """Cut one segment's frames from a stream, counting from the first marker.

    Returns the frames' words, the position after the last frame and whether a
    misplaced or missing marker was seen.
    """
    marker = np.uint64(1) << np.uint64(MARKER_BITS[stream])
    marked = (np.asarray(words, dtype=np.uint64) & marker) != 0
    position = start
    while position < len(words) and not marked[position]:
        position += 1

    frames, marker_error = [], False
    for lines in heights:
        count = items_per_frame(stream, lines)
        if position + count > len(words):
            raise ValueError(f"{stream} stream ends inside a frame")
        flags = marked[position:position + count]
        if not flags[0] or flags[1:].any():
            marker_error = True
        frames.append(words[position:position + count])
        position += count
    return frames, position, marker_error


def decode_frames(streams, configs, frame_config, segment_starts):
    """Frames of every segment, and the streams whose markers were misplaced."""
    heights = [configs[index].lines for index in frame_config]
    bounds = list(segment_starts) + [len(frame_config)]
    positions = dict.fromkeys(STREAMS, 0)
    cut = {stream: [] for stream in STREAMS}
    marker_errors = set()
    for first, last in zip(bounds[:-1], bounds[1:]):
        for stream in STREAMS:
            frames, positions[stream], error = split_segment(
                streams[stream], positions[stream], stream, heights[first:last])
            cut[stream] += frames
            if error:
                marker_errors.add(stream)

    frames = []
    for index, lines in enumerate(heights):
        frames.append(Frame(
            guide=decode_guide(cut["guide"][index], lines),
            prev=decode_luma(cut["luma_prev"][index], lines),
            next=decode_luma(cut["luma_next"][index], lines),
            records=decode_records(cut["label"][index], lines // 8)))
    return frames, marker_errors


# =============================================================================
# Case folders
# =============================================================================

def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def write_hex(path, values, digits):
    text = "".join(f"{int(value):0{digits}x}\n" for value in values)
    Path(path).write_text(text)


def load_case(folder):
    folder = Path(folder)
    register_words = read_hex(folder / "configs.hex")
    configs = [Config.from_registers(register_words[i:i + 7])
               for i in range(0, len(register_words), 7)]
    streams = {stream: np.array(read_hex(folder / f"{stream}.hex"), dtype=np.uint64)
               for stream in STREAMS}
    return {
        "configs": configs,
        "frame_config": read_hex(folder / "frame_config.hex"),
        "segments": read_hex(folder / "segment.hex"),
        "streams": streams,
    }


def compute_case(case, tap_cols=4, tap_rows=4):
    frames, _ = decode_frames(case["streams"], case["configs"], case["frame_config"],
                              case["segments"])
    masks = [compute_frame(frame, case["configs"][index], tap_cols, tap_rows)
             for frame, index in zip(frames, case["frame_config"])]
    return np.concatenate([mask.reshape(-1) for mask in masks])


# =============================================================================
# Command line
# =============================================================================

def parse_taps(text):
    cols, rows = text.lower().split("x")
    return int(cols), int(rows)


def package_taps():
    """TAP_COLS x TAP_ROWS as set in the RTL package."""
    text = (Path(__file__).resolve().parent.parent / "rtl" / "omr_pkg.sv").read_text()
    sizes = {}
    for name in ("TAP_COLS", "TAP_ROWS"):
        found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not found:
            raise SystemExit(f"error: {name} not found in rtl/omr_pkg.sv")
        sizes[name] = found.group(1)
    return f"{sizes['TAP_COLS']}x{sizes['TAP_ROWS']}"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compute the masks of a case folder.")
    parser.add_argument("case", help="case folder with the stream and configuration files")
    parser.add_argument("--taps", default=package_taps(), help="TAP_COLS x TAP_ROWS, default from rtl/omr_pkg.sv")
    parser.add_argument("--out", help="write the masks here instead of checking mask.hex")
    args = parser.parse_args(argv)

    tap_cols, tap_rows = parse_taps(args.taps)
    masks = compute_case(load_case(args.case), tap_cols, tap_rows)
    if args.out:
        write_hex(args.out, masks, 2)
        print(f"{len(masks)} masks written to {args.out}")
        return 0

    expected = np.array(read_hex(Path(args.case) / "mask.hex"), dtype=np.int64)
    if len(expected) != len(masks):
        print(f"FAIL: {len(masks)} masks computed, {len(expected)} expected")
        return 1
    wrong = np.flatnonzero(expected != masks)
    if len(wrong):
        first = wrong[0]
        print(f"FAIL: {len(wrong)} of {len(masks)} masks differ, first at {first} "
              f"(model {masks[first]:02x}, file {expected[first]:02x})")
        return 1
    print(f"PASS: {len(masks)} masks match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
