import argparse
import filecmp
import sys
import tempfile
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import mcfi_model as model


CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


@dataclass
class Case:
    name: str
    note: str
    secq: int
    qrows: int
    phase: int
    frames: int
    first_frame_number: int
    seed: int
    background_motion: tuple  # whole pixels per source frame (dx, dy)
    object_motion: tuple = None  # None for a scene without a moving object
    thr_mis: int = 64
    thr_cost: int = 255
    vectors: str = "true"  # true, threshold, extreme or random
    noise: int = 2  # largest vector noise, quarter pixels
    steady_vertical: bool = False  # no noise on mv_y
    frame_settings: tuple = None  # (PHASE, THR_MIS, THR_COST) of each frame, None for one setting throughout

    def settings(self, index):
        if self.frame_settings is None:
            return model.Settings(self.phase, self.thr_mis, self.thr_cost)
        return model.Settings(*self.frame_settings[index])


CASES = [
    Case("basic", "small motion of an object against a panning background at phase 20",
         secq=8, qrows=12, phase=20, frames=2, first_frame_number=0, seed=101,
         background_motion=(1, -1), object_motion=(3, 2)),
    Case("vmotion10", "steady vertical motion of +10 lines at phase 16 with horizontal vector noise",
         secq=8, qrows=24, phase=16, frames=2, first_frame_number=3, seed=102,
         background_motion=(0, 10), noise=1, steady_vertical=True),
    Case("vmotion16", "steady vertical motion of +16 lines at phase 32 with horizontal vector noise",
         secq=8, qrows=24, phase=32, frames=2, first_frame_number=2, seed=103,
         background_motion=(0, 16), noise=1, steady_vertical=True),
    Case("edges", "vectors far out of the frame in every direction, so the clamps bind at sections 0 and 7 "
         "and at the first and last rows, at phase 40",
         secq=8, qrows=12, phase=40, frames=2, first_frame_number=1, seed=104,
         background_motion=(2, 1), object_motion=(-3, 0), vectors="extreme"),
    Case("occlusion", "fast object against a background moving the other way, THR_MIS 8 and THR_COST 150, "
         "at phase 24",
         secq=8, qrows=12, phase=24, frames=2, first_frame_number=3, seed=105,
         background_motion=(-4, 0), object_motion=(10, 2), thr_mis=8, thr_cost=150),
    Case("occlusion_late", "the occlusion scene at phase 48, where the next frame is the nearer side",
         secq=8, qrows=12, phase=48, frames=2, first_frame_number=0, seed=105,
         background_motion=(-4, 0), object_motion=(10, 2), thr_mis=8, thr_cost=150),
    Case("phase0", "random vectors at phase 0, where the output is the previous frame but for the last quad column and row",
         secq=8, qrows=12, phase=0, frames=2, first_frame_number=2, seed=106,
         background_motion=(2, 1), object_motion=(-2, -1), vectors="random"),
    Case("phase64", "random vectors at phase 64, where the output is the next frame but for the last quad column and row",
         secq=8, qrows=12, phase=64, frames=2, first_frame_number=1, seed=107,
         background_motion=(2, 1), object_motion=(-2, -1), vectors="random"),
    Case("costs", "true vectors whose costs all lie within 8 of THR_COST 150, with THR_MIS 12, so that both "
         "thresholds decide the output, at phase 36",
         secq=8, qrows=12, phase=36, frames=2, first_frame_number=2, seed=110,
         background_motion=(2, -1), object_motion=(-5, 3), thr_mis=12, thr_cost=150, vectors="threshold", noise=3),
    Case("workload", "sustained rate with a panning and tilting background (+8 lines a frame) and a moving "
         "object over three frames at phase 28",
         secq=32, qrows=24, phase=28, frames=3, first_frame_number=3, seed=108,
         background_motion=(3, 8), object_motion=(-6, -3)),
    Case("phase_change", "random vectors with a PHASE of 16, 48, 4 and 60 in its four frames, THR_MIS 1023 in the "
         "first three and THR_MIS 12 with THR_COST 150 in the last",
         secq=8, qrows=12, phase=16, frames=4, first_frame_number=1, seed=111, thr_mis=1023,
         background_motion=(2, -1), object_motion=(-3, 2), vectors="random",
         frame_settings=((16, 1023, 255), (48, 1023, 255), (4, 1023, 255), (60, 12, 150))),
]

# Too large to commit (about 4 MB), so it is written only when named with --case.
EXTRA_CASES = [
    Case("workload_full", "sustained rate over the full 3840-pixel width for two frames at phase 28",
         secq=240, qrows=12, phase=28, frames=2, first_frame_number=0, seed=109,
         background_motion=(3, 4), object_motion=(-6, -2)),
]


# SCENE TEXTURE

def smooth_noise(rng, lines, columns, step, amplitude):
    grid = rng.randint(-amplitude, amplitude + 1, size=(lines // step + 2, columns // step + 2))
    line = np.arange(lines)[:, None]
    column = np.arange(columns)[None, :]
    row0, fy = line // step, line % step
    col0, fx = column // step, column % step
    total = (grid[row0, col0] * (step - fx) * (step - fy) + grid[row0, col0 + 1] * fx * (step - fy)
             + grid[row0 + 1, col0] * (step - fx) * fy + grid[row0 + 1, col0 + 1] * fx * fy)
    return total // (step * step)


def texture(rng, lines, columns, base, slope, blob, fine):
    line = np.arange(lines)[:, None]
    column = np.arange(columns)[None, :]
    plane = base + (slope[0] * column) // columns + (slope[1] * line) // lines
    plane = plane + smooth_noise(rng, lines, columns, 24, blob) + smooth_noise(rng, lines, columns, 6, blob // 3)
    plane = plane + rng.randint(-fine, fine + 1, size=(lines, columns))
    stripes = ((column // 2 + line // 3) % 4 == 0) & (smooth_noise(rng, lines, columns, 16, 64) > 16)
    plane = plane + np.where(stripes, fine * 3, 0)
    return np.clip(plane, 0, model.SAMPLE_MAX)


def subsample(plane):
    total = plane[0::2, 0::2] + plane[0::2, 1::2] + plane[1::2, 0::2] + plane[1::2, 1::2]
    return (total + 2) >> 2


class Scene:
    """Background planes larger than the frame by the total motion, and one textured ellipse."""

    def __init__(self, case, geometry):
        rng = np.random.RandomState(case.seed)
        self.case = case
        self.lines = 2 * geometry.qrows
        self.columns = 2 * geometry.width
        span = case.frames
        dx, dy = case.background_motion
        world_lines = self.lines + span * abs(dy)
        world_columns = self.columns + span * abs(dx)
        self.offset = (span * max(dy, 0), span * max(dx, 0))
        self.background = [texture(rng, world_lines, world_columns, 420, (360, 120), 160, 24),
                           texture(rng, world_lines, world_columns, 470, (120, -60), 70, 8),
                           texture(rng, world_lines, world_columns, 560, (-90, 80), 70, 8)]

        object_lines = max(16, self.lines // 2)
        object_columns = max(40, self.columns // 8)
        line = np.arange(object_lines)[:, None] * 2 - (object_lines - 1)
        column = np.arange(object_columns)[None, :] * 2 - (object_columns - 1)
        self.mask = line * line * object_columns ** 2 + column * column * object_lines ** 2 \
            <= object_lines ** 2 * object_columns ** 2
        self.object = [texture(rng, object_lines, object_columns, 760, (-200, 150), 90, 30),
                       texture(rng, object_lines, object_columns, 300, (80, 0), 50, 6),
                       texture(rng, object_lines, object_columns, 700, (0, -80), 50, 6)]
        drift = span * case.object_motion[0] if case.object_motion else 0
        self.object_origin = ((self.lines - object_lines) // 3, (self.columns - object_columns - drift) // 2)

    def object_position(self, time_64ths):
        """Top-left corner of the object at a time in 1/64 source frames, rounded to pixels."""
        dx, dy = self.case.object_motion
        return (self.object_origin[0] + (time_64ths * dy + 32) // 64,
                self.object_origin[1] + (time_64ths * dx + 32) // 64)

    def object_cover(self, time_64ths):
        cover = np.zeros((self.lines, self.columns), dtype=bool)
        if self.case.object_motion is None:
            return cover
        top, left = self.object_position(time_64ths)
        lines, columns = self.mask.shape
        line0, line1 = max(top, 0), min(top + lines, self.lines)
        col0, col1 = max(left, 0), min(left + columns, self.columns)
        if line0 < line1 and col0 < col1:
            cover[line0:line1, col0:col1] = self.mask[line0 - top:line1 - top, col0 - left:col1 - left]
        return cover

    def source_frame(self, index):
        dx, dy = self.case.background_motion
        top = self.offset[0] - index * dy
        left = self.offset[1] - index * dx
        planes = [plane[top:top + self.lines, left:left + self.columns].copy() for plane in self.background]

        if self.case.object_motion is not None:
            cover = self.object_cover(64 * index)
            object_top, object_left = self.object_position(64 * index)
            lines, columns = np.nonzero(cover)
            for plane, patch in zip(planes, self.object):
                plane[lines, columns] = patch[lines - object_top, columns - object_left]

        return model.Frame(planes[0], subsample(planes[1]), subsample(planes[2]))


# VECTORS

def block_cover(cover):
    lines, columns = cover.shape
    return cover.reshape(lines // 8, 8, columns // 8, 8).sum(axis=(1, 3))


def true_vectors(case, scene, geometry, index, rng):
    shape = (geometry.block_rows, geometry.block_columns)
    background_x, background_y = case.background_motion
    mv_x = np.full(shape, 4 * background_x)
    mv_y = np.full(shape, 4 * background_y)
    high_cost = np.zeros(shape, dtype=bool)

    if case.object_motion is not None:
        now = 64 * index
        middle = block_cover(scene.object_cover(now + case.phase))
        before = block_cover(scene.object_cover(now))
        after = block_cover(scene.object_cover(now + 64))
        on_object = middle >= 32
        mv_x = np.where(on_object, 4 * case.object_motion[0], mv_x)
        mv_y = np.where(on_object, 4 * case.object_motion[1], mv_y)
        settled = (before == middle) & (middle == after) & ((middle == 0) | (middle == 64))
        high_cost = ~settled

    mv_x = mv_x + rng.randint(-case.noise, case.noise + 1, size=shape) * rng.randint(0, 2, size=shape)
    if not case.steady_vertical:
        mv_y = mv_y + rng.randint(-case.noise, case.noise + 1, size=shape) * rng.randint(0, 2, size=shape)
    cost = np.where(high_cost, rng.randint(160, 256, size=shape), rng.randint(4, 41, size=shape))
    return model.VectorField(np.clip(mv_x, -512, 511), np.clip(mv_y, -512, 511), cost)


def threshold_vectors(case, scene, geometry, index, rng):
    field = true_vectors(case, scene, geometry, index, rng)
    cost = case.thr_cost + rng.randint(-8, 9, size=field.cost.shape)
    return model.VectorField(field.mv_x, field.mv_y, np.clip(cost, 0, 255))


def extreme_vectors(geometry, rng):
    shape = (geometry.block_rows, geometry.block_columns)
    choices = np.array([-512, -511, -480, -300, -97, 93, 301, 479, 510, 511])
    mv_x = choices[rng.randint(0, len(choices), size=shape)]
    mv_y = choices[rng.randint(0, len(choices), size=shape)]
    return model.VectorField(mv_x, mv_y, rng.randint(0, 256, size=shape))


def random_vectors(geometry, rng):
    shape = (geometry.block_rows, geometry.block_columns)
    return model.VectorField(rng.randint(-160, 161, size=shape), rng.randint(-160, 161, size=shape),
                             rng.randint(0, 256, size=shape))


# CASE FILES

def write_hex(path, values, digits):
    path.write_text("".join(f"{int(value):0{digits}x}\n" for value in values))


def build_case(case, folder):
    geometry = model.Geometry(case.secq, case.qrows)
    scene = Scene(case, geometry)
    rng = np.random.RandomState(case.seed + 1000)
    sources = [scene.source_frame(index) for index in range(case.frames + 1)]

    low, high, vectors = [], [], []
    outputs = [[] for _ in range(8)]
    for index in range(case.frames):
        frame_number = (case.first_frame_number + index) % 4
        if case.vectors == "extreme":
            field = extreme_vectors(geometry, rng)
        elif case.vectors == "random":
            field = random_vectors(geometry, rng)
        elif case.vectors == "threshold":
            field = threshold_vectors(case, scene, geometry, index, rng)
        else:
            field = true_vectors(case, scene, geometry, index, rng)

        beats = model.source_beats(sources[index], sources[index + 1], frame_number)
        low.append(beats[0])
        high.append(beats[1])
        vectors.append(model.vector_words(field, frame_number))

        output = model.interpolate(case.settings(index), sources[index], sources[index + 1], field)
        for section in range(8):
            outputs[section].append(model.section_words(output, section))

    low = [int(value) for value in np.concatenate(low)]
    high = [int(value) for value in np.concatenate(high)]
    vectors = [int(value) for value in np.concatenate(vectors)]
    windows = model.window_routes(geometry, len(low))
    vector_routes = model.vector_routes(geometry, len(vectors))

    folder.mkdir(parents=True, exist_ok=True)
    config = [case.secq, case.qrows, case.phase, case.thr_mis, case.thr_cost, case.frames,
              case.first_frame_number, len(low), len(vectors), case.frames * case.qrows * case.secq]
    config += [len(route.beat) for route in windows]
    config += [len(route.vector) for route in vector_routes]
    write_hex(folder / "cfg.hex", config, 8)
    write_hex(folder / "src.hex", [(upper << 64) | lower for lower, upper in zip(low, high)], 32)
    write_hex(folder / "mv.hex", vectors, 8)
    if case.frame_settings is not None:
        write_hex(folder / "settings.hex", [value for entry in case.frame_settings for value in entry], 8)

    for section in range(8):
        write_hex(folder / f"out_{section}.hex", np.concatenate(outputs[section]).tolist(), 16)

        route = windows[section]
        lines = [(int(last) << 140) | (int(slot) << 136) | (int(column) << 128) | (high[beat] << 64) | low[beat]
                 for beat, column, slot, last in zip(route.beat, route.column, route.slot, route.last)]
        write_hex(folder / f"win_{section}.hex", lines, 36)

        route = vector_routes[section]
        lines = [(int(last) << 36) | (int(address) << 28) | (vectors[vector] & model.VECTOR_DATA_MASK)
                 for vector, address, last in zip(route.vector, route.address, route.last)]
        write_hex(folder / f"vec_{section}.hex", lines, 10)

    (folder / "README").write_text(f"Generated by model/gen_cases.py: {case.note}.\n")


def build_all(root, cases=CASES):
    for case in cases:
        build_case(case, root / case.name)


def differences(expected, actual):
    """Relative paths that are missing, extra or different between two case trees."""
    found = []
    expected_files = {path.relative_to(expected) for path in expected.rglob("*") if path.is_file()}
    actual_files = {path.relative_to(actual) for path in actual.rglob("*") if path.is_file()}
    for name in sorted(expected_files | actual_files):
        if name not in expected_files or name not in actual_files:
            found.append(str(name))
        elif not filecmp.cmp(expected / name, actual / name, shallow=False):
            found.append(str(name))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with the committed cases")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--case", action="append", choices=[case.name for case in CASES + EXTRA_CASES],
                        help="write only this case (repeatable)")
    arguments = parser.parse_args()

    if not arguments.check:
        names = arguments.case or [case.name for case in CASES]
        build_all(arguments.out, [case for case in CASES + EXTRA_CASES if case.name in names])
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        build_all(fresh)
        changed = differences(fresh, arguments.out)
    for name in changed:
        print(f"differs: {name}")
    print(f"{len(changed)} files differ")
    return 1 if changed else 0


if __name__ == "__main__":
    sys.exit(main())
