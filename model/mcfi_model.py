from dataclasses import dataclass

import numpy as np


SAMPLE_MAX = 1023
WINDOW_SLOTS = 12
VECTOR_SLOTS = 3
VECTOR_SLOT_SIZE = 64

# QUAD WORD FIELDS
QUAD_FIELDS = ("y00", "y01", "y10", "y11", "cb", "cr")
FIELD_BITS = 10
FIELD_MASK = (1 << FIELD_BITS) - 1
MARKER_SHIFT = 60
LINE_START = 1 << 0
FRAME_START = 1 << 1

# VECTOR WORD FIELDS
MV_MASK = 0x3FF
COST_MASK = 0xFF
VECTOR_DATA_MASK = (1 << 28) - 1


@dataclass(frozen=True)
class Geometry:
    secq: int   # section width in quads
    qrows: int  # frame height in quad rows

    def __post_init__(self):
        if not (8 <= self.secq <= 240 and self.secq % 4 == 0):
            raise ValueError(f"SECQ {self.secq} is not 8..240 in steps of 4")
        if not (12 <= self.qrows <= 1080 and self.qrows % 12 == 0):
            raise ValueError(f"QROWS {self.qrows} is not 12..1080 in steps of 12")

    @property
    def width(self):
        return 8 * self.secq

    @property
    def block_rows(self):
        return self.qrows // 4

    @property
    def block_columns(self):
        return 2 * self.secq

    @property
    def section_blocks(self):
        return self.secq // 4


@dataclass(frozen=True)
class Settings:
    phase: int
    thr_mis: int = 64
    thr_cost: int = 255

    def __post_init__(self):
        if not 0 <= self.phase <= 64:
            raise ValueError(f"PHASE {self.phase} is not 0..64")
        if not 0 <= self.thr_mis <= 1023:
            raise ValueError(f"THR_MIS {self.thr_mis} is not 10 bits")
        if not 0 <= self.thr_cost <= 255:
            raise ValueError(f"THR_COST {self.thr_cost} is not 8 bits")


@dataclass
class Frame:
    luma: np.ndarray  # 2*QROWS lines by 16*SECQ pixels
    cb: np.ndarray    # QROWS by 8*SECQ, one sample per quad
    cr: np.ndarray

    @classmethod
    def blank(cls, geometry, luma=0, cb=512, cr=512):
        shape = (geometry.qrows, geometry.width)
        return cls(np.full((2 * shape[0], 2 * shape[1]), luma, dtype=np.int64),
                   np.full(shape, cb, dtype=np.int64),
                   np.full(shape, cr, dtype=np.int64))

    def geometry(self):
        return Geometry(self.cb.shape[1] // 8, self.cb.shape[0])


@dataclass
class VectorField:
    mv_x: np.ndarray  # QROWS/4 by 2*SECQ, quarter pixels
    mv_y: np.ndarray
    cost: np.ndarray

    @classmethod
    def uniform(cls, geometry, mv_x=0, mv_y=0, cost=0):
        shape = (geometry.block_rows, geometry.block_columns)
        return cls(np.full(shape, mv_x, dtype=np.int64),
                   np.full(shape, mv_y, dtype=np.int64),
                   np.full(shape, cost, dtype=np.int64))


def quad_grid(geometry):
    """Quad row y and frame quad column x of every output quad."""
    return np.mgrid[0:geometry.qrows, 0:geometry.width]


# QUAD PACKING

def pack_quads(frame, markers=None):
    luma = frame.luma.astype(np.uint64)
    fields = (luma[0::2, 0::2], luma[0::2, 1::2], luma[1::2, 0::2], luma[1::2, 1::2],
              frame.cb.astype(np.uint64), frame.cr.astype(np.uint64))
    words = np.zeros(frame.cb.shape, dtype=np.uint64)
    for index, field in enumerate(fields):
        words |= field << np.uint64(FIELD_BITS * index)
    if markers is not None:
        words |= markers.astype(np.uint64) << np.uint64(MARKER_SHIFT)
    return words


def unpack_quads(words):
    words = np.asarray(words, dtype=np.uint64)
    fields = [((words >> np.uint64(FIELD_BITS * index)) & np.uint64(FIELD_MASK)).astype(np.int64)
              for index in range(len(QUAD_FIELDS))]
    qrows, width = words.shape
    luma = np.empty((2 * qrows, 2 * width), dtype=np.int64)
    luma[0::2, 0::2], luma[0::2, 1::2], luma[1::2, 0::2], luma[1::2, 1::2] = fields[:4]
    return Frame(luma, fields[4], fields[5])


def quad_markers(words):
    return (np.asarray(words, dtype=np.uint64) >> np.uint64(MARKER_SHIFT)).astype(np.int64)


# SOURCE STREAM

def source_beats(prev, next_, frame_number):
    """Beats of one output frame in stream order, as low and high 64-bit halves."""
    geometry = prev.geometry()
    markers = np.full((geometry.qrows, geometry.width), (frame_number & 3) << 2, dtype=np.int64)
    markers[:, 0] |= LINE_START
    markers[0, 0] |= FRAME_START
    low = pack_quads(prev, markers).ravel()
    high = pack_quads(next_).ravel()
    return low, high


# VECTOR STREAM

def vector_words(field, frame_number):
    words = (field.mv_x & MV_MASK) | ((field.mv_y & MV_MASK) << 10) | ((field.cost & COST_MASK) << 20)
    words = words.ravel() | ((frame_number & 3) << 28)
    words[0] |= 1 << 31
    return words.astype(np.uint32)


def signed_field(word, shift, bits=10):
    value = (word >> shift) & ((1 << bits) - 1)
    return value - ((value >> (bits - 1)) << bits)


def decode_vectors(words, geometry):
    words = np.asarray(words, dtype=np.int64).reshape(geometry.block_rows, geometry.block_columns)
    return VectorField(signed_field(words, 0), signed_field(words, 10), (words >> 20) & COST_MASK)


# DISTRIBUTION TO PARTITIONS

@dataclass
class WindowRoute:
    beat: np.ndarray    # index into the source stream
    column: np.ndarray  # window column c
    slot: np.ndarray    # window row slot s
    last: np.ndarray    # last beat of the row for this partition


@dataclass
class VectorRoute:
    vector: np.ndarray   # index into the vector stream
    address: np.ndarray  # vector SRAM address
    last: np.ndarray     # last vector of the block row for this partition


def window_routes(geometry, beat_count):
    """Beats that each partition takes, in stream order; rows continue across frames."""
    beat = np.arange(beat_count)
    row, column_in_frame = np.divmod(beat, geometry.width)
    routes = []
    for section in range(8):
        first = section * geometry.secq - 8
        final = section * geometry.secq + geometry.secq + 7
        taken = (column_in_frame >= first) & (column_in_frame <= final)
        last_column = min(geometry.width - 1, final)
        routes.append(WindowRoute(beat[taken],
                                  column_in_frame[taken] - first,
                                  row[taken] % WINDOW_SLOTS,
                                  column_in_frame[taken] == last_column))
    return routes


def vector_routes(geometry, vector_count):
    vector = np.arange(vector_count)
    block_row, block_column = np.divmod(vector, geometry.block_columns)
    routes = []
    for section in range(8):
        window_column = block_column - section * geometry.section_blocks + 2
        taken = (window_column >= 0) & (window_column <= geometry.section_blocks + 3)
        last_column = min(geometry.block_columns - 1,
                          section * geometry.section_blocks + geometry.section_blocks + 1)
        address = (block_row[taken] % VECTOR_SLOTS) * VECTOR_SLOT_SIZE + window_column[taken]
        routes.append(VectorRoute(vector[taken], address, block_column[taken] == last_column))
    return routes


# OBMC NEIGHBOURS AND WEIGHTS

def neighbour_blocks(geometry):
    """Block column and row of V0..V3 for every quad, out-of-frame neighbours already replaced by V0."""
    y, x = quad_grid(geometry)
    own_x, own_y = x // 4, y // 4
    step_x = np.where(x % 4 >= 2, 1, -1)
    step_y = np.where(y % 4 >= 2, 1, -1)
    blocks = [(own_x, own_y), (own_x + step_x, own_y), (own_x, own_y + step_y),
              (own_x + step_x, own_y + step_y)]
    replaced = []
    for block_x, block_y in blocks:
        inside = ((block_x >= 0) & (block_x < geometry.block_columns)
                  & (block_y >= 0) & (block_y < geometry.block_rows))
        replaced.append((np.where(inside, block_x, own_x), np.where(inside, block_y, own_y)))
    return replaced


def obmc_weights(u, v):
    """Luma weights w0..w3 in 1/256 of a pixel at block position (u, v), 0..7 each."""
    hw = 16 - np.abs(2 * np.asarray(u) - 7)
    vw = 16 - np.abs(2 * np.asarray(v) - 7)
    return hw * vw, (16 - hw) * vw, hw * (16 - vw), (16 - hw) * (16 - vw)


def pixel_weights(geometry):
    """weights[k][b][a] over the quad grid for output pixel (a, b) of each quad."""
    y, x = quad_grid(geometry)
    weights = [[[None, None], [None, None]] for _ in range(4)]
    for b in (0, 1):
        for a in (0, 1):
            for k, weight in enumerate(obmc_weights(2 * (x % 4) + a, 2 * (y % 4) + b)):
                weights[k][b][a] = weight
    return weights


def chroma_weights(weights):
    return [sum(weights[k][b][a] for b in (0, 1) for a in (0, 1)) for k in range(4)]


# SCALING AND CLAMP

def scale_vector(value, lane, phase):
    factor = -phase if lane == 0 else 64 - phase
    return (factor * value + 32) >> 6


def reach_limits(geometry):
    """Allowed tile quad columns and rows (inclusive) for every output quad."""
    y, x = quad_grid(geometry)
    section = x // geometry.secq
    column_low = np.maximum(0, section * geometry.secq - 8)
    column_high = np.minimum(geometry.width - 1, section * geometry.secq + geometry.secq + 7)
    row_low = np.maximum(0, y - 5)
    row_high = np.minimum(geometry.qrows - 1, y + 5)
    return column_low, column_high, row_low, row_high


@dataclass
class Hypothesis:
    sx: np.ndarray        # scaled and clamped, quarter pixels
    sy: np.ndarray
    origin_x: np.ndarray  # tile origin quad (tx, ty)
    origin_y: np.ndarray


def hypotheses(geometry, phase, field):
    """hypotheses[lane][k] for lane 0 (previous) and 1 (next) and vectors V0..V3."""
    y, x = quad_grid(geometry)
    column_low, column_high, row_low, row_high = reach_limits(geometry)
    result = [[], []]
    for block_x, block_y in neighbour_blocks(geometry):
        mv_x = field.mv_x[block_y, block_x]
        mv_y = field.mv_y[block_y, block_x]
        for lane in (0, 1):
            sx = scale_vector(mv_x, lane, phase)
            sy = scale_vector(mv_y, lane, phase)
            sx = np.clip(sx, 8 * (column_low - x), 8 * (column_high - x) - 1)
            sy = np.clip(sy, 8 * (row_low - y), 8 * (row_high - y) - 1)
            result[lane].append(Hypothesis(sx, sy, x + (sx >> 3), y + (sy >> 3)))
    return result


# BILINEAR PREDICTION

def predict(frame, hypothesis):
    """Luma predictions [b][a] and the Cb and Cr predictions of every quad."""
    sx, sy = hypothesis.sx, hypothesis.sy
    tx, ty = hypothesis.origin_x, hypothesis.origin_y
    lx, ly = (sx >> 2) & 1, (sy >> 2) & 1
    fx, fy = sx & 3, sy & 3

    luma = [[None, None], [None, None]]
    for b in (0, 1):
        for a in (0, 1):
            line = 2 * ty + ly + b
            column = 2 * tx + lx + a
            tap_a = frame.luma[line, column]
            tap_b = frame.luma[line, column + 1]
            tap_c = frame.luma[line + 1, column]
            tap_d = frame.luma[line + 1, column + 1]
            h0 = tap_a * (4 - fx) + tap_b * fx
            h1 = tap_c * (4 - fx) + tap_d * fx
            luma[b][a] = (h0 * (4 - fy) + h1 * fy + 8) >> 4

    cfx, cfy = sx & 7, sy & 7
    chroma = []
    for plane in (frame.cb, frame.cr):
        h0 = plane[ty, tx] * (8 - cfx) + plane[ty, tx + 1] * cfx
        h1 = plane[ty + 1, tx] * (8 - cfx) + plane[ty + 1, tx + 1] * cfx
        chroma.append((h0 * (8 - cfy) + h1 * cfy + 32) >> 6)
    return luma, chroma


# INTERPOLATION

@dataclass
class Interpolation:
    frame: Frame
    occluded: np.ndarray  # per output luma pixel
    mismatch: np.ndarray  # M per output luma pixel


def interpolate_detail(settings, prev, next_, field):
    geometry = prev.geometry()
    phase = settings.phase
    lanes = hypotheses(geometry, phase, field)
    predictions = [[predict(frame, hypothesis) for hypothesis in lanes[lane]]
                   for lane, frame in enumerate((prev, next_))]
    weights = pixel_weights(geometry)
    y, x = quad_grid(geometry)
    own_cost = field.cost[y // 4, x // 4]

    # LUMA
    lines, columns = 2 * geometry.qrows, 2 * geometry.width
    luma = np.empty((lines, columns), dtype=np.int64)
    occluded = np.empty((lines, columns), dtype=bool)
    mismatch = np.empty((lines, columns), dtype=np.int64)
    for b in (0, 1):
        for a in (0, 1):
            lane_sums = [sum(weights[k][b][a] * predictions[lane][k][0][b][a] for k in range(4))
                         for lane in (0, 1)]
            p0, p1 = [(total + 128) >> 8 for total in lane_sums]
            difference = sum(weights[k][b][a]
                             * np.abs(predictions[0][k][0][b][a] - predictions[1][k][0][b][a])
                             for k in range(4))
            pixel_mismatch = (difference + 128) >> 8
            pixel_occluded = (pixel_mismatch > settings.thr_mis) | (own_cost > settings.thr_cost)
            luma[b::2, a::2] = select_or_blend(pixel_occluded, p0, p1, phase)
            occluded[b::2, a::2] = pixel_occluded
            mismatch[b::2, a::2] = pixel_mismatch

    # CHROMA
    quad_occluded = occluded[0::2, 0::2] | occluded[0::2, 1::2] | occluded[1::2, 0::2] | occluded[1::2, 1::2]
    quad_weights = chroma_weights(weights)
    chroma = []
    for plane in (0, 1):
        c0, c1 = [(sum(quad_weights[k] * predictions[lane][k][1][plane] for k in range(4)) + 512) >> 10
                  for lane in (0, 1)]
        chroma.append(select_or_blend(quad_occluded, c0, c1, phase))

    return Interpolation(Frame(luma, chroma[0], chroma[1]), occluded, mismatch)


def select_or_blend(occluded, value_prev, value_next, phase):
    near = value_prev if phase <= 32 else value_next
    blend = ((64 - phase) * value_prev + phase * value_next + 32) >> 6
    return np.where(occluded, near, blend)


def interpolate(settings, prev, next_, field):
    return interpolate_detail(settings, prev, next_, field).frame


# SECTION OUTPUT

def section_words(frame, section):
    geometry = frame.geometry()
    words = pack_quads(frame)
    return words[:, section * geometry.secq:(section + 1) * geometry.secq].ravel()
