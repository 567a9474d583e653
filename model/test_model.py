import subprocess
import sys
import time
from pathlib import Path

import numpy as np
import pytest

import mcfi_model as model


CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
SMALL = model.Geometry(8, 12)


def random_frame(rng, geometry, low=0, high=1024):
    return model.Frame(rng.randint(low, high, size=(2 * geometry.qrows, 2 * geometry.width)),
                       rng.randint(low, high, size=(geometry.qrows, geometry.width)),
                       rng.randint(low, high, size=(geometry.qrows, geometry.width)))


def random_field(rng, geometry, limit=512):
    shape = (geometry.block_rows, geometry.block_columns)
    return model.VectorField(rng.randint(-limit, limit, size=shape), rng.randint(-limit, limit, size=shape),
                             rng.randint(0, 256, size=shape))


def ramp_frames(geometry):
    line = np.arange(2 * geometry.qrows)[:, None]
    column = np.arange(2 * geometry.width)[None, :]
    row = np.arange(geometry.qrows)[:, None]
    quad = np.arange(geometry.width)[None, :]
    prev = model.Frame((column * column + 7 * line) % 1024, (5 * quad + 3 * row * row) % 1024,
                       np.full((geometry.qrows, geometry.width), 300))
    next_ = model.Frame((column * column + 9 * line + 100) % 1024, (7 * quad + 2 * row * row + 40) % 1024,
                        np.full((geometry.qrows, geometry.width), 300))
    return prev, next_


def edge_shifted(frame):
    """The frame as a zero vector sees it: the last quad column and row are read a quarter pixel early."""
    luma = frame.luma.copy()
    cb, cr = frame.cb.copy(), frame.cr.copy()
    lines, columns = luma.shape
    source = frame.luma
    for line in range(lines):
        for column in range(columns):
            shift_x = column >= columns - 2
            shift_y = line >= lines - 2
            if not (shift_x or shift_y):
                continue
            fx, fy = (3 if shift_x else 0), (3 if shift_y else 0)
            left = column - 1 if shift_x else column
            top = line - 1 if shift_y else line
            h0 = source[top, left] * (4 - fx) + source[top, left + 1] * fx
            h1 = source[top + 1, left] * (4 - fx) + source[top + 1, left + 1] * fx
            luma[line, column] = (h0 * (4 - fy) + h1 * fy + 8) >> 4
    for plane, result in ((frame.cb, cb), (frame.cr, cr)):
        rows, quads = plane.shape
        for row in range(rows):
            for quad in range(quads):
                shift_x = quad == quads - 1
                shift_y = row == rows - 1
                if not (shift_x or shift_y):
                    continue
                fx, fy = (7 if shift_x else 0), (7 if shift_y else 0)
                left = quad - 1 if shift_x else quad
                top = row - 1 if shift_y else row
                h0 = plane[top, left] * (8 - fx) + plane[top, left + 1] * fx
                h1 = plane[top + 1, left] * (8 - fx) + plane[top + 1, left + 1] * fx
                result[row, quad] = (h0 * (8 - fy) + h1 * fy + 32) >> 6
    return model.Frame(luma, cb, cr)


def transcribed_quad(settings, prev, next_, field, x, y):
    """Luma [b][a], Cb and Cr of one output quad, written pixel by pixel with Python integers."""
    secq, qrows = prev.cb.shape[1] // 8, prev.cb.shape[0]
    phi = settings.phase
    section = x // secq
    own_x, own_y = x // 4, y // 4
    step_x = 1 if x % 4 >= 2 else -1
    step_y = 1 if y % 4 >= 2 else -1

    def vector(block_x, block_y):
        if not (0 <= block_x < 2 * secq and 0 <= block_y < qrows // 4):
            block_x, block_y = own_x, own_y
        return int(field.mv_x[block_y, block_x]), int(field.mv_y[block_y, block_x])

    vectors = [vector(own_x, own_y), vector(own_x + step_x, own_y), vector(own_x, own_y + step_y),
               vector(own_x + step_x, own_y + step_y)]
    column_low = max(0, section * secq - 8)
    column_high = min(8 * secq - 1, section * secq + secq + 7)
    row_low, row_high = max(0, y - 5), min(qrows - 1, y + 5)

    luma = [[[[0, 0], [0, 0]] for _ in range(4)] for _ in range(2)]
    chroma = [[[0, 0] for _ in range(4)] for _ in range(2)]
    for lane, frame in enumerate((prev, next_)):
        factor = -phi if lane == 0 else 64 - phi
        for k, (mv_x, mv_y) in enumerate(vectors):
            sx = min(max((factor * mv_x + 32) >> 6, 8 * (column_low - x)), 8 * (column_high - x) - 1)
            sy = min(max((factor * mv_y + 32) >> 6, 8 * (row_low - y)), 8 * (row_high - y) - 1)
            tx, ty = x + (sx >> 3), y + (sy >> 3)
            lx, ly, fx, fy = (sx >> 2) & 1, (sy >> 2) & 1, sx & 3, sy & 3
            for b in (0, 1):
                for a in (0, 1):
                    def tap(i, j):
                        return int(frame.luma[2 * ty + j, 2 * tx + i])
                    h0 = tap(lx + a, ly + b) * (4 - fx) + tap(lx + a + 1, ly + b) * fx
                    h1 = tap(lx + a, ly + b + 1) * (4 - fx) + tap(lx + a + 1, ly + b + 1) * fx
                    luma[lane][k][b][a] = (h0 * (4 - fy) + h1 * fy + 8) >> 4
            cfx, cfy = sx & 7, sy & 7
            for plane_index, plane in enumerate((frame.cb, frame.cr)):
                h0 = int(plane[ty, tx]) * (8 - cfx) + int(plane[ty, tx + 1]) * cfx
                h1 = int(plane[ty + 1, tx]) * (8 - cfx) + int(plane[ty + 1, tx + 1]) * cfx
                chroma[lane][k][plane_index] = (h0 * (8 - cfy) + h1 * cfy + 32) >> 6

    def blend(occluded, value_prev, value_next):
        if occluded:
            return value_prev if phi <= 32 else value_next
        return ((64 - phi) * value_prev + phi * value_next + 32) >> 6

    own_cost = int(field.cost[own_y, own_x])
    result = [[0, 0], [0, 0]]
    quad_weights = [0, 0, 0, 0]
    any_occluded = False
    for b in (0, 1):
        for a in (0, 1):
            u, v = 2 * (x % 4) + a, 2 * (y % 4) + b
            hw, vw = 16 - abs(2 * u - 7), 16 - abs(2 * v - 7)
            weights = [hw * vw, (16 - hw) * vw, hw * (16 - vw), (16 - hw) * (16 - vw)]
            for k in range(4):
                quad_weights[k] += weights[k]
            p0 = (sum(weights[k] * luma[0][k][b][a] for k in range(4)) + 128) >> 8
            p1 = (sum(weights[k] * luma[1][k][b][a] for k in range(4)) + 128) >> 8
            mismatch = (sum(weights[k] * abs(luma[0][k][b][a] - luma[1][k][b][a]) for k in range(4)) + 128) >> 8
            occluded = mismatch > settings.thr_mis or own_cost > settings.thr_cost
            any_occluded = any_occluded or occluded
            result[b][a] = blend(occluded, p0, p1)
    planes = []
    for plane_index in (0, 1):
        c0, c1 = [(sum(quad_weights[k] * chroma[lane][k][plane_index] for k in range(4)) + 512) >> 10
                  for lane in (0, 1)]
        planes.append(blend(any_occluded, c0, c1))
    return result, planes[0], planes[1]


def output_quad(frame, x, y):
    luma = frame.luma[2 * y:2 * y + 2, 2 * x:2 * x + 2].tolist()
    return luma, int(frame.cb[y, x]), int(frame.cr[y, x])


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


# FORMATS

def test_quad_word_layout():
    frame = model.Frame(np.array([[1, 2], [3, 4]]), np.array([[5]]), np.array([[6]]))
    word = int(model.pack_quads(frame)[0, 0])
    assert word == 0x0018_0501_0030_0801
    back = model.unpack_quads(np.array([[word | (0xF << 60)]], dtype=np.uint64))
    assert back.luma.tolist() == [[1, 2], [3, 4]] and int(back.cb[0, 0]) == 5 and int(back.cr[0, 0]) == 6


def test_quad_round_trip():
    rng = np.random.RandomState(1)
    frame = random_frame(rng, SMALL)
    back = model.unpack_quads(model.pack_quads(frame))
    assert np.array_equal(back.luma, frame.luma)
    assert np.array_equal(back.cb, frame.cb) and np.array_equal(back.cr, frame.cr)


def test_vector_word_layout():
    field = model.VectorField(np.array([[-3, 0]]), np.array([[5, -512]]), np.array([[200, 1]]))
    words = model.vector_words(field, 6)
    assert int(words[0]) == 0xAC80_17FD
    assert int(words[1]) == 0x2018_0000
    geometry = model.Geometry(8, 12)
    rng = np.random.RandomState(2)
    field = random_field(rng, geometry)
    back = model.decode_vectors(model.vector_words(field, 1), geometry)
    assert np.array_equal(back.mv_x, field.mv_x) and np.array_equal(back.mv_y, field.mv_y)
    assert np.array_equal(back.cost, field.cost)


def test_source_markers():
    rng = np.random.RandomState(3)
    prev, next_ = random_frame(rng, SMALL), random_frame(rng, SMALL)
    low, high = model.source_beats(prev, next_, 7)
    markers = model.quad_markers(low).reshape(SMALL.qrows, SMALL.width)
    assert markers[0, 0] == 0b1111
    assert (markers[1:, 0] == 0b1101).all()
    assert (markers[:, 1:] == 0b1100).all()
    assert (model.quad_markers(high) == 0).all()
    low_quads = low.reshape(SMALL.qrows, SMALL.width) & np.uint64((1 << 60) - 1)
    assert np.array_equal(model.unpack_quads(low_quads).luma, prev.luma)
    assert np.array_equal(model.unpack_quads(high.reshape(SMALL.qrows, SMALL.width)).cr, next_.cr)


# DISTRIBUTION

@pytest.mark.parametrize("secq", [8, 12, 16, 240])
def test_window_routes(secq):
    geometry = model.Geometry(secq, 12)
    frames = 2
    beat_count = frames * geometry.qrows * geometry.width
    routes = model.window_routes(geometry, beat_count)
    copies = np.zeros(beat_count, dtype=int)
    for section, route in enumerate(routes):
        copies[route.beat] += 1
        row, column = np.divmod(route.beat, geometry.width)
        assert np.array_equal(route.column, column - section * secq + 8)
        assert route.column.min() == (8 if section == 0 else 0)
        assert route.column.max() == (secq + 7 if section == 7 else secq + 15)
        assert np.array_equal(route.slot, row % 12)
        per_row = secq + 8 if section in (0, 7) else secq + 16
        assert len(route.beat) == frames * geometry.qrows * per_row
        assert route.last.sum() == frames * geometry.qrows
        assert np.array_equal(np.nonzero(route.last)[0], np.arange(1, frames * geometry.qrows + 1) * per_row - 1)
        assert (np.diff(route.beat) > 0).all()
    column = np.arange(beat_count) % geometry.width
    expected = sum(((column >= p * secq - 8) & (column <= p * secq + secq + 7)).astype(int) for p in range(8))
    assert np.array_equal(copies, expected)
    assert copies.max() == (2 if secq >= 16 else 3)


@pytest.mark.parametrize("secq", [8, 12, 32, 240])
def test_vector_routes(secq):
    geometry = model.Geometry(secq, 24)
    count = 2 * geometry.block_rows * geometry.block_columns
    routes = model.vector_routes(geometry, count)
    blocks = secq // 4
    copies = np.zeros(count, dtype=int)
    for section, route in enumerate(routes):
        block_row, block_column = np.divmod(route.vector, geometry.block_columns)
        window_column = block_column - section * blocks + 2
        assert np.array_equal(route.address, (block_row % 3) * 64 + window_column)
        assert window_column.min() == (2 if section == 0 else 0)
        assert window_column.max() == (blocks + 1 if section == 7 else blocks + 3)
        assert route.address.max() <= 191 and (route.address % 64).max() <= 63
        assert route.last.sum() == 2 * geometry.block_rows
        ends = np.nonzero(route.last)[0]
        assert np.array_equal(block_row[ends], np.arange(2 * geometry.block_rows))
        for end in ends:
            assert block_column[end] == block_column[block_row == block_row[end]].max()
        copies[route.vector] += 1
    column = np.arange(count) % geometry.block_columns
    expected = sum(((column >= p * blocks - 2) & (column <= p * blocks + blocks + 1)).astype(int) for p in range(8))
    assert np.array_equal(copies, expected)
    assert copies.max() == (2 if secq >= 16 else 3)


# INTERPOLATION FACTS

def test_phase0_zero_vectors_gives_previous_frame():
    rng = np.random.RandomState(4)
    prev, next_ = random_frame(rng, SMALL), random_frame(rng, SMALL)
    output = model.interpolate(model.Settings(0), prev, next_, model.VectorField.uniform(SMALL))
    assert np.array_equal(output.luma[:-2, :-2], prev.luma[:-2, :-2])
    assert np.array_equal(output.cb[:-1, :-1], prev.cb[:-1, :-1])
    assert np.array_equal(output.cr[:-1, :-1], prev.cr[:-1, :-1])
    expected = edge_shifted(prev)
    assert np.array_equal(output.luma, expected.luma)
    assert np.array_equal(output.cb, expected.cb) and np.array_equal(output.cr, expected.cr)


def test_phase64_zero_vectors_gives_next_frame():
    rng = np.random.RandomState(5)
    prev, next_ = random_frame(rng, SMALL), random_frame(rng, SMALL)
    output = model.interpolate(model.Settings(64), prev, next_, model.VectorField.uniform(SMALL))
    assert np.array_equal(output.luma[:-2, :-2], next_.luma[:-2, :-2])
    assert np.array_equal(output.cb[:-1, :-1], next_.cb[:-1, :-1])
    expected = edge_shifted(next_)
    assert np.array_equal(output.luma, expected.luma)
    assert np.array_equal(output.cb, expected.cb) and np.array_equal(output.cr, expected.cr)


@pytest.mark.parametrize("phase", [0, 64])
def test_end_phases_ignore_vectors(phase):
    rng = np.random.RandomState(6 + phase)
    prev, next_ = random_frame(rng, SMALL), random_frame(rng, SMALL)
    still = model.interpolate(model.Settings(phase), prev, next_, model.VectorField.uniform(SMALL))
    moving = model.interpolate(model.Settings(phase, 0, 0), prev, next_, random_field(rng, SMALL))
    assert np.array_equal(moving.luma, still.luma) and np.array_equal(moving.cb, still.cb)


@pytest.mark.parametrize("phase", [0, 1, 20, 32, 33, 63, 64])
def test_uniform_frame_stays_uniform(phase):
    rng = np.random.RandomState(phase)
    geometry = model.Geometry(12, 24)
    frame = model.Frame.blank(geometry, luma=613, cb=77, cr=1023)
    for thresholds in ((64, 255), (0, 0)):
        output = model.interpolate(model.Settings(phase, *thresholds), frame, frame, random_field(rng, geometry))
        assert (output.luma == 613).all() and (output.cb == 77).all() and (output.cr == 1023).all()


def test_obmc_weight_sums():
    for x_in_block in range(4):
        for y_in_block in range(4):
            quad_total = np.zeros(4, dtype=int)
            for b in (0, 1):
                for a in (0, 1):
                    weights = model.obmc_weights(2 * x_in_block + a, 2 * y_in_block + b)
                    assert sum(weights) == 256
                    assert all(weight > 0 for weight in weights)
                    quad_total += weights
            assert quad_total.sum() == 1024
    assert [int(w) for w in model.obmc_weights(0, 0)] == [81, 63, 63, 49]
    assert [int(w) for w in model.obmc_weights(3, 4)] == [225, 15, 15, 1]
    geometry = model.Geometry(8, 12)
    weights = model.pixel_weights(geometry)
    assert (sum(model.chroma_weights(weights)) == 1024).all()


def test_hand_worked_fractional_pixel():
    # Quad (21, 5), section 2, pixel (1, 0) at line 10, column 43. Vector (13, -7) everywhere, phase 20.
    prev, next_ = ramp_frames(SMALL)
    field = model.VectorField.uniform(SMALL, 13, -7, 0)
    output = model.interpolate(model.Settings(20, 1023, 255), prev, next_, field)

    # Lane 0: sx = (-20*13 + 32) >> 6 = -228 >> 6 = -4, sy = (140 + 32) >> 6 = 2.
    # Tile origin (20, 5), lx = 1, ly = 0, fx = 0, fy = 2, taps at lines 10 and 11, columns 42 and 43.
    assert [prev.luma[10, 42], prev.luma[10, 43], prev.luma[11, 42], prev.luma[11, 43]] == [810, 895, 817, 902]
    h0, h1 = 810 * 4 + 895 * 0, 817 * 4 + 902 * 0
    p0 = (h0 * 2 + h1 * 2 + 8) >> 4
    assert p0 == 814

    # Lane 1: sx = (44*13 + 32) >> 6 = 9, sy = (-308 + 32) >> 6 = -276 >> 6 = -5.
    # Tile origin (22, 4), lx = 0, ly = 0, fx = 1, fy = 3, taps at lines 8 and 9, columns 45 and 46.
    assert [next_.luma[8, 45], next_.luma[8, 46], next_.luma[9, 45], next_.luma[9, 46]] == [149, 240, 158, 249]
    h0, h1 = 149 * 3 + 240 * 1, 158 * 3 + 249 * 1
    p1 = (h0 * 1 + h1 * 3 + 8) >> 4
    assert p1 == 179

    # All four vectors agree, so the weighted sums return p0 and p1, and the blend is (44*814 + 20*179 + 32) >> 6.
    assert output.luma[10, 43] == (44 * 814 + 20 * 179 + 32) >> 6 == 616

    # Cb of the quad: lane 0 cfx = 4, cfy = 2 from origin (20, 5), lane 1 cfx = 1, cfy = 3 from origin (22, 4).
    assert [prev.cb[5, 20], prev.cb[5, 21], prev.cb[6, 20], prev.cb[6, 21]] == [175, 180, 208, 213]
    c0 = ((175 * 4 + 180 * 4) * 6 + (208 * 4 + 213 * 4) * 2 + 32) >> 6
    assert [next_.cb[4, 22], next_.cb[4, 23], next_.cb[5, 22], next_.cb[5, 23]] == [226, 233, 244, 251]
    c1 = ((226 * 7 + 233 * 1) * 5 + (244 * 7 + 251 * 1) * 3 + 32) >> 6
    assert (c0, c1) == (186, 234)
    assert output.cb[5, 21] == (44 * 186 + 20 * 234 + 32) >> 6 == 201


def test_hand_worked_obmc_mix():
    # Quad (9, 6), pixel (0, 1) at line 13, column 18: u = 2, v = 5, so hw = vw = 13.
    # V0 = block (2, 1), V1 = (1, 1), V2 = (2, 2), V3 = (1, 2) with weights 169, 39, 39, 9.
    prev, next_ = ramp_frames(SMALL)
    field = model.VectorField.uniform(SMALL)
    field.mv_x[1, 1] = 8
    field.mv_y[2, 2] = 8
    field.mv_x[2, 1], field.mv_y[2, 1] = -16, 8

    # At phase 32 a component of 8 moves -1 pixel toward the previous frame and +1 toward the next, -16 moves +2 and -2.
    taps_prev = [prev.luma[13, 18], prev.luma[13, 17], prev.luma[12, 18], prev.luma[12, 20]]
    taps_next = [next_.luma[13, 18], next_.luma[13, 19], next_.luma[14, 18], next_.luma[14, 16]]
    assert taps_prev == [415, 380, 408, 484] and taps_next == [541, 578, 550, 482]
    p0 = (169 * 415 + 39 * 380 + 39 * 408 + 9 * 484 + 128) >> 8
    p1 = (169 * 541 + 39 * 578 + 39 * 550 + 9 * 482 + 128) >> 8
    mismatch = (169 * 126 + 39 * 198 + 39 * 142 + 9 * 2 + 128) >> 8
    assert (p0, p1, mismatch) == (411, 546, 135)

    for thr_mis, expected in ((1023, 479), (135, 479), (134, 411)):
        detail = model.interpolate_detail(model.Settings(32, thr_mis, 255), prev, next_, field)
        assert detail.mismatch[13, 18] == 135
        assert detail.frame.luma[13, 18] == expected
    assert (32 * 411 + 32 * 546 + 32) >> 6 == 479


@pytest.mark.parametrize("secq, qrows", [(8, 12), (12, 24), (240, 12)])
def test_clamp_keeps_tiles_inside(secq, qrows):
    geometry = model.Geometry(secq, qrows)
    rng = np.random.RandomState(secq + qrows)
    y, x = model.quad_grid(geometry)
    section = x // secq
    reached = {"left": False, "right": False, "top": False, "bottom": False}
    for phase in (0, 1, 13, 32, 47, 63, 64):
        field = random_field(rng, geometry)
        for lane in model.hypotheses(geometry, phase, field):
            for hypothesis in lane:
                tx, ty = hypothesis.origin_x, hypothesis.origin_y
                assert (tx >= 0).all() and (tx + 1 <= geometry.width - 1).all()
                assert (ty >= 0).all() and (ty + 1 <= qrows - 1).all()
                window_column = tx - (section * secq - 8)
                assert (window_column >= 0).all() and (window_column + 1 <= secq + 15).all()
                assert (ty >= y - 5).all() and (ty + 1 <= y + 5).all()
                reached["left"] |= bool((window_column == 0).any())
                reached["right"] |= bool((window_column + 1 == secq + 15).any())
                reached["top"] |= bool((ty == y - 5).any())
                reached["bottom"] |= bool((ty + 1 == y + 5).any())
    assert all(reached.values())


def test_scaling_rounds_and_floors():
    assert model.scale_vector(1, 1, 32) == 1       # (32 + 32) >> 6
    assert model.scale_vector(1, 0, 32) == 0       # (-32 + 32) >> 6
    assert model.scale_vector(3, 0, 32) == -1      # -64 >> 6
    assert model.scale_vector(5, 0, 20) == -2      # -68 >> 6 floors, truncation would give -1
    assert model.scale_vector(-512, 0, 64) == 512  # beyond the 10-bit vector range
    assert model.scale_vector(511, 1, 0) == 511


def test_clamp_leaves_vectors_in_reach():
    geometry = model.Geometry(8, 24)
    field = model.VectorField.uniform(geometry, -37, 29)
    lanes = model.hypotheses(geometry, 24, field)
    y, x = model.quad_grid(geometry)
    inside = (x >= 8) & (x < 56) & (y >= 6) & (y < 18)
    assert (lanes[0][0].sx[inside] == (24 * 37 + 32) >> 6).all()
    assert (lanes[0][0].sy[inside] == (-24 * 29 + 32) >> 6).all()
    assert (lanes[1][3].sx[inside] == (40 * -37 + 32) >> 6).all()
    assert (lanes[0][0].sx[inside] == 14).all() and (lanes[0][0].sy[inside] == -11).all()
    assert (lanes[1][3].sx[inside] == -23).all()


def test_out_of_frame_neighbours_take_own_vector():
    geometry = model.Geometry(8, 12)
    y, x = model.quad_grid(geometry)
    blocks = model.neighbour_blocks(geometry)
    own_x, own_y = blocks[0]
    left = x < 2
    right = x >= geometry.width - 2
    top = y < 2
    bottom = y >= geometry.qrows - 2
    for k, replaced in ((1, left | right), (2, top | bottom), (3, left | right | top | bottom)):
        block_x, block_y = blocks[k]
        assert (block_x[replaced] == own_x[replaced]).all() and (block_y[replaced] == own_y[replaced]).all()
        assert not ((block_x == own_x) & (block_y == own_y))[~replaced].any()

    rng = np.random.RandomState(7)
    prev, next_ = random_frame(rng, geometry), random_frame(rng, geometry)
    field = random_field(rng, geometry, 200)
    settings = model.Settings(28, 40, 180)
    output = model.interpolate(settings, prev, next_, field)
    edge = np.argwhere(left | right | top | bottom)
    for quad_y, quad_x in edge:
        assert output_quad(output, quad_x, quad_y) == transcribed_quad(settings, prev, next_, field, quad_x, quad_y)

    corner = model.VectorField.uniform(geometry, field.mv_x[0, 0], field.mv_y[0, 0], field.cost[0, 0])
    alone = model.interpolate(settings, prev, next_, corner)
    assert output_quad(output, 0, 0) == output_quad(alone, 0, 0)
    assert output_quad(output, 1, 1) == output_quad(alone, 1, 1)


@pytest.mark.parametrize("phase, near", [(10, "prev"), (32, "prev"), (33, "next"), (50, "next")])
def test_occlusion_takes_nearer_side(phase, near):
    rng = np.random.RandomState(phase)
    prev, next_ = random_frame(rng, SMALL), random_frame(rng, SMALL)
    settings = model.Settings(phase, 64, 255)
    output = model.interpolate(settings, prev, next_, model.VectorField.uniform(SMALL))
    nearer = prev if near == "prev" else next_

    # Zero vectors read each pixel itself, so M = |prev - next| away from the last quad column and row.
    luma = (slice(0, -2), slice(0, -2))
    occluded = np.abs(prev.luma - next_.luma)[luma] > 64
    blend = ((64 - phase) * prev.luma + phase * next_.luma + 32) >> 6
    assert occluded.any() and (~occluded).any()
    assert np.array_equal(output.luma[luma][occluded], nearer.luma[luma][occluded])
    assert np.array_equal(output.luma[luma][~occluded], blend[luma][~occluded])

    chroma = (slice(0, -1), slice(0, -1))
    pixel_occluded = np.abs(prev.luma - next_.luma) > 64
    quad_occluded = (pixel_occluded[0::2, 0::2] | pixel_occluded[0::2, 1::2]
                     | pixel_occluded[1::2, 0::2] | pixel_occluded[1::2, 1::2])[chroma]
    blend = ((64 - phase) * prev.cb + phase * next_.cb + 32) >> 6
    expected = np.where(quad_occluded, nearer.cb[chroma], blend[chroma])
    assert np.array_equal(output.cb[chroma], expected)


def test_one_occluded_pixel_switches_quad_chroma():
    prev = model.Frame.blank(SMALL, luma=500, cb=100, cr=900)
    next_ = model.Frame.blank(SMALL, luma=500, cb=300, cr=700)
    next_.luma[7, 9] = 600
    output = model.interpolate(model.Settings(16, 64, 255), prev, next_, model.VectorField.uniform(SMALL))
    assert output.luma[7, 9] == 500 and output.luma[7, 8] == 500
    assert (output.cb[3, 4], output.cr[3, 4]) == (100, 900)
    assert (output.cb[3, 5], output.cr[3, 5]) == ((48 * 100 + 16 * 300 + 32) >> 6, (48 * 900 + 16 * 700 + 32) >> 6)


def test_cost_threshold():
    rng = np.random.RandomState(8)
    prev = random_frame(rng, SMALL, high=1000)
    next_ = model.Frame(prev.luma + 3, prev.cb + 5, prev.cr)
    field = model.VectorField.uniform(SMALL, cost=100)
    field.cost[1, 2] = 101
    field.cost[1, 3] = 255
    output = model.interpolate(model.Settings(40, 64, 100), prev, next_, field)
    block = (slice(8, 16), slice(16, 24))
    assert np.array_equal(output.luma[block], next_.luma[block])
    blend = (24 * prev.luma + 40 * next_.luma + 32) >> 6
    neighbour = (slice(8, 16), slice(0, 16))
    assert np.array_equal(output.luma[neighbour], blend[neighbour])
    assert np.array_equal(output.cb[4:8, 8:12], next_.cb[4:8, 8:12])
    assert np.array_equal(output.cb[4:8, 12:16], next_.cb[4:8, 12:16])


@pytest.mark.parametrize("seed", [11, 12, 13])
def test_model_matches_transcription(seed):
    rng = np.random.RandomState(seed)
    geometry = model.Geometry(8, 12)
    prev, next_ = random_frame(rng, geometry), random_frame(rng, geometry)
    field = random_field(rng, geometry, 160 if seed != 13 else 512)
    settings = model.Settings(int(rng.randint(0, 65)), int(rng.randint(0, 200)), int(rng.randint(0, 256)))
    output = model.interpolate(settings, prev, next_, field)
    for quad_y in range(geometry.qrows):
        for quad_x in range(geometry.width):
            expected = transcribed_quad(settings, prev, next_, field, quad_x, quad_y)
            assert output_quad(output, quad_x, quad_y) == expected, (quad_x, quad_y)


def test_full_width_frame_time():
    geometry = model.Geometry(240, 12)
    rng = np.random.RandomState(9)
    prev, next_ = random_frame(rng, geometry), random_frame(rng, geometry)
    field = random_field(rng, geometry)
    start = time.monotonic()
    output = model.interpolate(model.Settings(28), prev, next_, field)
    assert time.monotonic() - start < 30
    assert output.luma.shape == (24, 3840)
    assert sum(len(model.section_words(output, section)) for section in range(8)) == 12 * 1920


# CASE FILES

def case_folders():
    return sorted(path for path in CASES_DIR.iterdir() if path.is_dir()) if CASES_DIR.is_dir() else []


def test_cases_present():
    names = {path.name for path in case_folders()}
    assert {"basic", "vmotion10", "vmotion16", "edges", "occlusion", "occlusion_late",
            "phase0", "phase64", "workload"} <= names


@pytest.mark.parametrize("folder", case_folders(), ids=lambda path: path.name)
def test_case_file_counts(folder):
    config = read_hex(folder / "cfg.hex")
    assert len(config) == 26
    secq, qrows, phase, thr_mis, thr_cost, frames, first, n_src, n_mv, n_out = config[:10]
    geometry = model.Geometry(secq, qrows)
    assert frames >= 2 and first <= 3 and phase <= 64
    assert n_src == frames * qrows * 8 * secq
    assert n_mv == frames * geometry.block_rows * geometry.block_columns
    assert n_out == frames * qrows * secq
    assert (folder / "README").read_text().startswith("Generated by model/gen_cases.py")

    widths = {"src.hex": (32, n_src), "mv.hex": (8, n_mv)}
    for section in range(8):
        widths[f"out_{section}.hex"] = (16, n_out)
        widths[f"win_{section}.hex"] = (36, config[10 + section])
        widths[f"vec_{section}.hex"] = (10, config[18 + section])
    for name, (digits, count) in widths.items():
        lines = (folder / name).read_text().splitlines()
        assert len(lines) == count, name
        assert all(len(line) == digits for line in lines), name

    vectors = read_hex(folder / "mv.hex")
    per_frame = geometry.block_rows * geometry.block_columns
    starts = [index for index, word in enumerate(vectors) if word >> 31]
    assert starts == [frame * per_frame for frame in range(frames)]
    assert [vectors[start] >> 28 & 3 for start in starts] == [(first + frame) % 4 for frame in range(frames)]
    beats = read_hex(folder / "src.hex")
    per_frame = qrows * 8 * secq
    assert [beats[frame * per_frame] >> 60 & 0xF for frame in range(frames)] == \
        [((first + frame) % 4) << 2 | 0b11 for frame in range(frames)]


def test_workload_quads_per_section():
    folder = CASES_DIR / "workload"
    config = read_hex(folder / "cfg.hex")
    assert config[:3] == [32, 24, 28] and config[5] == 3
    for section in range(8):
        assert len(read_hex(folder / f"out_{section}.hex")) == 3 * 24 * 32


def test_cases_regenerate_identically():
    generator = Path(__file__).resolve().parent / "gen_cases.py"
    result = subprocess.run([sys.executable, str(generator), "--check"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.mark.parametrize("name, half", [("phase0", 0), ("phase64", 1)])
def test_end_phase_cases_give_source_frame(name, half):
    folder = CASES_DIR / name
    config = read_hex(folder / "cfg.hex")
    secq, qrows, frames = config[0], config[1], config[5]
    width = 8 * secq
    beats = read_hex(folder / "src.hex")
    sections = [read_hex(folder / f"out_{section}.hex") for section in range(8)]
    for frame in range(frames):
        source = np.array([(beat >> (64 * half)) & ((1 << 60) - 1)
                           for beat in beats[frame * qrows * width:(frame + 1) * qrows * width]], dtype=object)
        source = source.reshape(qrows, width)
        output = np.concatenate([np.array(words[frame * qrows * secq:(frame + 1) * qrows * secq], dtype=object)
                                 .reshape(qrows, secq) for words in sections], axis=1)
        assert (output[:-1, :-1] == source[:-1, :-1]).all()
        assert (output[-1, :] != source[-1, :]).any()
