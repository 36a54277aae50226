# =============================================================================
# test_model.py -- hand-worked checks of the reference model
# =============================================================================

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
import omr_model as omr  # noqa: E402

DEFAULT = omr.Config.from_registers(omr.REGISTER_DEFAULTS)
UNORDERED = ((300, 40, 3), (20, 250, 20), (100, 150, 10), (600, 0, 0))


# =============================================================================
# Registers
# =============================================================================

def test_register_fields():
    assert DEFAULT.block_rows == 270
    assert DEFAULT.breakpoints == ((16, 255, 16), (112, 159, 8), (240, 95, 4), (496, 31, 1))
    noisy = omr.Config.from_registers((0xFFFF0005, 0x1FF, 0x310, 0x10FFFC10, 0, 0, 0))
    assert (noisy.block_rows, noisy.edge_gain, noisy.match_gain) == (5, 0xFF, 0x10)
    assert noisy.breakpoints[0] == (0x010, 0xFF, 0x10)


def test_occlusion_off_field():
    assert not DEFAULT.occlusion_off
    assert omr.Config.from_registers((5, 32, 0x2FF, 0, 0, 0, 0)).occlusion_off is False
    field = omr.Config.from_registers((5, 32, 0xFFFFFF10, 0, 0, 0, 0))
    assert (field.match_gain, field.occlusion_off) == (0x10, True)
    assert field.registers()[2] == 0x110
    assert omr.Config.from_registers(field.registers()) == field


# =============================================================================
# Edge strength
# =============================================================================

def test_sobel_step_and_replication():
    plane = np.zeros((16, 128), dtype=np.int64)
    plane[:, 64:] = 1000
    gx, gy = omr.sobel(plane)
    assert gx[5, 63] == 4000 and gx[5, 64] == 4000 and gx[5, 62] == 0
    assert not gy.any()

    plane = np.zeros((16, 128), dtype=np.int64)
    plane[1:, :] = 1000
    gx, gy = omr.sobel(plane)
    assert gy[0, 0] == 4000 and gy[1, 127] == 4000 and gy[2, 50] == 0
    assert omr.edge_strength(-3, 4) == 7


@pytest.mark.parametrize("strength, gain, factor", [
    (0, 32, 16), (319, 32, 25), (320, 32, 26), (100, 32, 19),
    (1000, 255, 63), (8184, 32, 63), (8184, 0, 16),
])
def test_edge_factor(strength, gain, factor):
    assert omr.edge_factor(strength, gain) == factor


# =============================================================================
# Taps
# =============================================================================

def test_tap_offsets():
    assert omr.tap_offsets(4) == [-1, 0, 1, 2]
    assert omr.tap_offsets(3) == [-1, 0, 1]
    assert omr.tap_offsets(5) == [-2, -1, 0, 1, 2]


@pytest.mark.parametrize("px, py, oj, ok, weight", [
    (3, 3, 0, 0, 255), (0, 0, 0, 0, 243), (7, 7, -1, -1, 123),
    (0, 3, 1, 0, 189), (0, 0, 2, 2, 0),
])
def test_spatial_weight(px, py, oj, ok, weight):
    assert omr.spatial_weight(px, py, oj, ok) == weight


# =============================================================================
# Range weight
# =============================================================================

def test_distances():
    assert omr.colour_distance((100, 200, 300), (110, 190, 300)) == 20
    assert omr.scaled_distance(20, 16) == 20
    assert omr.scaled_distance(20, 63) == 78
    assert omr.scaled_distance(1023, 16) == 1023
    assert omr.scaled_distance(1024, 16) == 1023
    assert omr.scaled_distance(3069, 63) == 1023


@pytest.mark.parametrize("scaled, weight", [
    (0, 255), (15, 255), (16, 255), (17, 254), (111, 160), (112, 159), (113, 159),
    (114, 158), (240, 95), (496, 31), (990, 1), (1000, 0), (1023, 0),
])
def test_range_weight_defaults(scaled, weight):
    assert omr.range_weight(scaled, DEFAULT.breakpoints) == weight


@pytest.mark.parametrize("scaled, segment, weight", [
    (10, -1, 255), (20, 1, 250), (99, 1, 152), (300, 2, 25), (350, 2, 0), (700, 3, 0),
])
def test_range_weight_unordered(scaled, segment, weight):
    assert omr.breakpoint_segment(scaled, UNORDERED) == segment
    assert omr.range_weight(scaled, UNORDERED) == weight


# =============================================================================
# Normalization
# =============================================================================

@pytest.mark.parametrize("sums, total, scores", [
    ((65025, 0, 0, 0), 65025, (255, 0, 0, 0)),
    ((1, 2, 0, 0), 3, (85, 170, 0, 0)),
    ((0, 0, 0, 1), 1, (0, 0, 0, 256)),
    ((0, 0, 0, 0), 0, (0, 0, 0, 0)),
    ((20 * 65025, 0, 0, 0), 20 * 65025, (206, 0, 0, 0)),
])
def test_normalize(sums, total, scores):
    assert tuple(omr.normalize(np.array(sums), total)) == scores


# =============================================================================
# Match error
# =============================================================================

@pytest.mark.parametrize("vector, limit, halves", [
    (127, 31, (31, 31)), (-128, 31, (-31, -31)), (3, 31, (1, 2)), (-3, 31, (-2, -1)),
    (31, 12, (12, 12)), (-32, 12, (-12, -12)), (1, 12, (0, 1)), (-1, 12, (-1, 0)),
])
def test_half_vectors(vector, limit, halves):
    assert tuple(int(h) for h in omr.half_vectors(vector, limit)) == halves


def test_match_error():
    lines = 16
    columns, rows = np.meshgrid(np.arange(192), np.arange(lines))
    prev = columns + rows
    next_ = 10 * rows
    assert omr.match_error(prev, next_, 0, 0, 0, 0) == 96
    assert omr.match_error(prev, next_, 0, 0, 2, 0) == 93
    assert omr.match_error(prev, next_, 0, 0, 0, 4) == 36
    assert omr.match_error(prev, next_, 0, 15, 0, 31) == 3 * 150 - (31 + 32 + 33 + 3 * 3)


@pytest.mark.parametrize("error, gain, value", [
    (15, 16, 0), (16, 16, 1), (100, 16, 6), (3069, 255, 255),
])
def test_penalty(error, gain, value):
    assert omr.penalty(error, gain) == value


# =============================================================================
# Decision
# =============================================================================

@pytest.mark.parametrize("scores, pen_fg, pen_bg, mask", [
    ((100, 100, 100, 100), 0, 0, 25),
    ((100, 100, 100, 100), 1, 0, 64 + 25),
    ((100, 100, 100, 100), 1, 1, 128 + 25),
    ((0, 0, 5, 5), 0, 0, 128 + 1),
    ((0, 0, 0, 0), 3, 0, 64),
    ((0, 0, 0, 0), 3, 3, 128),
    ((0, 0, 0, 128), 0, 0, 192 + 32),
    ((0, 0, 127, 0), 0, 0, 128 + 31),
    ((257, 0, 0, 0), 0, 0, 63),
])
def test_decide(scores, pen_fg, pen_bg, mask):
    assert omr.decide(scores, pen_fg, pen_bg)[2] == mask


@pytest.mark.parametrize("label, weight, mask", [
    (0, 25, 25), (1, 25, 64 + 25), (2, 31, 64 + 31), (3, 32, 64 + 32), (2, 0, 64), (3, 63, 64 + 63),
])
def test_occlusion_off_mask(label, weight, mask):
    assert omr.occlusion_off_mask(label, weight) == mask


# =============================================================================
# Whole frames
# =============================================================================

def flat_frame(block_rows, colour, means, label):
    lines = 8 * block_rows
    records = {name: np.zeros((block_rows, 16), dtype=np.int64) for name, *_ in omr.RECORD_FIELDS}
    records["mean_y"][:], records["mean_cb"][:], records["mean_cr"][:] = means
    records["label"][:] = label
    guide = np.empty((lines, 128, 3), dtype=np.int64)
    guide[:] = colour
    luma = np.full((lines, 192), 500, dtype=np.int64)
    return omr.Frame(guide, luma, luma.copy(), records)


@pytest.mark.parametrize("taps", [(4, 4), (3, 3), (4, 3), (5, 4)])
def test_uniform_frame(taps):
    config = omr.Config(5, 32, 16, DEFAULT.breakpoints)
    frame = flat_frame(5, (500, 500, 500), (500, 500, 500), 2)
    assert (omr.compute_frame(frame, config, *taps) == 128 + 63).all()


@pytest.mark.parametrize("label, mask", [(0, 63), (1, 64 + 63), (2, 64 + 63), (3, 64 + 63)])
def test_uniform_frame_occlusion_off(label, mask):
    config = omr.Config(5, 32, 16, DEFAULT.breakpoints, occlusion_off=True)
    frame = flat_frame(5, (500, 500, 500), (500, 500, 500), label)
    assert (omr.compute_frame(frame, config) == mask).all()


def test_occlusion_off_keeps_weight():
    rng = np.random.default_rng(3)
    frame = flat_frame(2, (500, 400, 300), (480, 420, 300), 0)
    frame.records["label"][:] = rng.integers(0, 4, (2, 16))
    frame.guide[:] = rng.integers(300, 700, frame.guide.shape)
    clear = omr.Config(2, 32, 16, DEFAULT.breakpoints)
    decision, detail = omr.compute_frame(frame, clear, detail=True)
    masks = omr.compute_frame(frame, omr.Config(2, 32, 16, DEFAULT.breakpoints, occlusion_off=True))
    occluded = detail["label"] >= 2
    assert occluded.any() and (~occluded).any()
    assert (masks[~occluded] == decision[~occluded]).all()
    assert (masks[occluded] == 64 + decision[occluded] % 64).all()


def test_zero_total():
    config = omr.Config(2, 32, 16, DEFAULT.breakpoints)
    frame = flat_frame(2, (1000, 1000, 1000), (0, 0, 0), 0)
    mask, detail = omr.compute_frame(frame, config, detail=True)
    assert not detail["total"].any()
    assert (mask == 0).all()

    # both penalties 18, so cover wins with a score of 0
    frame.next[:] = 600
    assert (omr.compute_frame(frame, config) == 128).all()


def test_streams_by_counting():
    rng = np.random.default_rng(1)
    config = omr.Config(2, 32, 16, DEFAULT.breakpoints)
    frame = flat_frame(2, (500, 400, 300), (480, 420, 300), 3)
    frame.prev[:] = rng.integers(0, 1024, frame.prev.shape)
    clean = omr.encode_luma(frame.prev)
    assert (omr.decode_luma(clean, 16) == frame.prev).all()

    # prefix, stray marker and missing marker change no frame
    marker = np.uint64(1) << np.uint64(60)
    second = clean.copy()
    second[0] &= ~marker
    second[100] |= marker
    words = np.concatenate([clean[5:9] & ~marker, clean, second])
    frames, end, error = omr.split_segment(words, 0, "luma_prev", [16, 16])
    assert error and end == len(words)
    assert (frames[0] == clean).all() and (frames[1] == second).all()
    assert (omr.decode_luma(frames[1], 16) == frame.prev).all()
