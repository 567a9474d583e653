#!/usr/bin/env python3
import argparse
import glob
import json
import math
import os
import re
import sys
from multiprocessing import Pool

import klayout.db as kdb
import numpy

WINDOW_UM = 10.0
MARGIN_UM = 0.6
TOLERANCE_UM = 0.005
STRAY_UM = 2.0
OUTLINE_LAYER = (235, 0)
NOTE = re.compile(r"ran on (\d+) of the die's (\d+) windows")
COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
FILL_MASTER = re.compile(r"FILL|TAPCELL|DECAP", re.IGNORECASE)
MACRO_MASTER = re.compile(r"^fakeram")


class WindowError(Exception):
    pass


# DIE AND GRID
def read_die(path):
    units = None
    text = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"] or text is not None:
                text = (text or "") + line
                if ";" in line:
                    break
    if units is None or text is None:
        raise WindowError(f"{path}: no UNITS or DIEAREA statement")
    numbers = [float(value) / units for value in re.findall(r"-?\d+(?:\.\d+)?", text)]
    points = list(zip(numbers[0::2], numbers[1::2]))
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return units, points


# PLACED CELLS
def count_cells(path, grid, units):
    logic = {}
    filler = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = COMPONENT.match(line)
                if not found:
                    continue
                master, x, y = found.group(1), float(found.group(2)) / units, float(found.group(3)) / units
                if MACRO_MASTER.search(master):
                    continue
                column = min(grid.columns - 1, max(0, int((x - grid.x0) // grid.pitch_x)))
                row = min(grid.rows - 1, max(0, int((y - grid.y0) // grid.pitch_y)))
                counts = filler if FILL_MASTER.search(master) else logic
                counts[(column, row)] = counts.get((column, row), 0) + 1
    return logic, filler


class Grid:
    def __init__(self, die, window_um):
        xs = [x for x, _ in die]
        ys = [y for _, y in die]
        self.x0, self.y0 = min(xs), min(ys)
        width, height = max(xs) - self.x0, max(ys) - self.y0
        # The deck cuts the die into equal tiles of at most 10 um (9.888 x 9.708 um on the
        # partition), not into 10 um squares from the corner.
        self.columns = math.ceil(width / window_um - 1e-9)
        self.rows = math.ceil(height / window_um - 1e-9)
        self.pitch_x = width / self.columns
        self.pitch_y = height / self.rows
        self.points = die
        self.outside = set()
        if len(die) != 4:
            shape = kdb.Region(kdb.DPolygon([kdb.DPoint(x, y) for x, y in die]).to_itype(0.001))
            self.outside = {(column, row) for column in range(self.columns) for row in range(self.rows)
                            if (shape & kdb.Region(kdb.DBox(*self.box((column, row))).to_itype(0.001))).is_empty()}

    def box(self, tile):
        column, row = tile
        return (self.x0 + column * self.pitch_x, self.y0 + row * self.pitch_y,
                self.x0 + (column + 1) * self.pitch_x, self.y0 + (row + 1) * self.pitch_y)

    def tiles_in(self, box):
        x0, y0, x1, y1 = box
        first_column = max(0, math.floor((x0 - self.x0) / self.pitch_x))
        last_column = min(self.columns - 1, math.ceil((x1 - self.x0) / self.pitch_x) - 1)
        first_row = max(0, math.floor((y0 - self.y0) / self.pitch_y))
        last_row = min(self.rows - 1, math.ceil((y1 - self.y0) / self.pitch_y) - 1)
        return [(column, row) for column in range(first_column, max(first_column, last_column) + 1)
                for row in range(first_row, max(first_row, last_row) + 1)]


def name(tile):
    return f"{tile[0]},{tile[1]}"


# WINDOW CONTENT
def shape_boxes(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise WindowError(f"{path}: unreadable: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise WindowError(f"{path}: {len(tops)} top cells")
    boxes = []
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if (info.layer, info.datatype) == OUTLINE_LAYER:
            continue
        shapes = tops[0].begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            boxes.append((box.left, box.bottom, box.right, box.top))
            shapes.next()
    return numpy.array(boxes, dtype=float).reshape(-1, 4) * layout.dbu


def fits_stray(boxes):
    if not len(boxes):
        return True
    return (boxes[:, 2].max() - boxes[:, 0].min() <= STRAY_UM
            and boxes[:, 3].max() - boxes[:, 1].min() <= STRAY_UM)


def place(path, grid, margin):
    # A window file fits every tile whose box, grown by the margin, meets each of its shapes.
    # Some files also hold one whole tap cell from outside their window, in a row near its
    # middle, so the shapes that miss a tile may still lie together within STRAY_UM. A file
    # that holds no more than such a cell (on the top, windows off the L) fits every tile
    # outside the die too. Long straps and rails meet many tiles; all of them are kept.
    boxes = shape_boxes(path)
    reach = margin + TOLERANCE_UM
    x0, y0, x1, y1 = boxes.T
    columns = []
    for column in range(grid.columns):
        left = grid.x0 + column * grid.pitch_x - reach
        right = left + grid.pitch_x + 2 * reach
        missed = (x1 < left) | (x0 > right)
        if fits_stray(boxes[missed]):
            columns.append((column, missed))
    rows = []
    for row in range(grid.rows):
        bottom = grid.y0 + row * grid.pitch_y - reach
        top = bottom + grid.pitch_y + 2 * reach
        missed = (y1 < bottom) | (y0 > top)
        if fits_stray(boxes[missed]):
            rows.append((row, missed))

    tiles = []
    stray = 0
    seen = None
    for column, missed_x in columns:
        for row, missed_y in rows:
            missed = missed_x | missed_y
            if missed.all() or not fits_stray(boxes[missed]):
                continue
            tiles.append((column, row))
            stray = int(missed.sum())
            kept = boxes[~missed]
            left, bottom, right, top = grid.box((column, row))
            seen = max(left - kept[:, 2].min(), kept[:, 0].max() - right,
                       bottom - kept[:, 3].min(), kept[:, 1].max() - top)
    if fits_stray(boxes):
        tiles = sorted(set(tiles) | grid.outside)
    return {"file": os.path.basename(path), "shapes": len(boxes), "tiles": tiles, "stray": stray,
            "sure": len(tiles) == 1, "reach": seen if len(tiles) == 1 else None}


# DRAWS
def window_files(folder):
    drc = os.path.join(folder, "drc")
    if os.path.isdir(drc):
        folder = drc
    files = glob.glob(os.path.join(folder, "window*.gds*"))
    files = [path for path in files if re.fullmatch(r"window\d+\.gds(\.gz)?", os.path.basename(path))]
    return folder, sorted(files, key=lambda path: int(re.search(r"\d+", os.path.basename(path)).group()))


def numbering(label, files):
    numbers = [int(re.search(r"\d+", os.path.basename(path)).group()) for path in files]
    problems = []
    doubled = sorted({number for number in numbers if numbers.count(number) > 1})
    if doubled:
        problems.append(f"{label}: window files stored twice (plain and gzipped): "
                        + " ".join(f"window{number}" for number in doubled))
    missing = sorted(set(range(max(numbers) + 1)) - set(numbers))
    if missing:
        problems.append(f"{label}: window files missing from the numbering 0 to {max(numbers)}: "
                        + " ".join(f"window{number}.gds" for number in missing))
    return problems


def finished_run(folder):
    for path in (os.path.join(folder, "report.json"), os.path.join(os.path.dirname(folder), "report.json")):
        if os.path.isfile(path):
            return path
    return None


def read_note(folder):
    for path in (os.path.join(folder, "report.json"), os.path.join(os.path.dirname(folder), "report.json")):
        if os.path.isfile(path):
            with open(path) as handle:
                found = NOTE.search(handle.read())
            if not found:
                raise WindowError(f"{path}: no note of the windows that the deck ran on")
            return path, int(found.group(1)), int(found.group(2))
    raise WindowError(f"{folder}: no report.json beside the window files")


def resolve(windows):
    # An ambiguous file loses the tiles that files of the same draw surely hold, but stays
    # ambiguous even if one tile is left: that would rest on the draw's windows being distinct.
    taken = {window["tiles"][0] for window in windows if window["sure"]}
    for window in windows:
        if not window["sure"]:
            left = [tile for tile in window["tiles"] if tile not in taken]
            if not left:
                window["taken"] = window["tiles"]
            window["eliminated"] = len(window["tiles"]) - len(left)
            window["tiles"] = left


def judge(label, windows, note, grid):
    problems = []
    for window in windows:
        if window.get("taken"):
            problems.append(f"{label}: {window['file']} fits only windows that other files hold: "
                            f"{' '.join(name(tile) for tile in window['taken'])}")
        elif not window["tiles"]:
            problems.append(f"{label}: {window['file']} ({window['shapes']} shapes) fits no tile of the grid")
    owners = {}
    for window in windows:
        if window["sure"]:
            owners.setdefault(window["tiles"][0], []).append(window["file"])
    for tile, files in sorted(owners.items()):
        if len(files) > 1:
            problems.append(f"{label}: {len(files)} files map to window {name(tile)}: {', '.join(files)}")
    if note is None:
        return problems
    path, checked, total = note
    if checked != len(windows):
        problems.append(f"{label}: {len(windows)} window files, but {path} says the deck ran on {checked}")
    if total != grid.columns * grid.rows:
        problems.append(f"{label}: {path} counts {total} windows on the die, the grid has "
                        f"{grid.columns} x {grid.rows}")
    return problems


# PLACEMENT CACHE
class Cache:
    # Entries are keyed by the file's path, size and time, and by the grid and margin, so a
    # folder that a new run emptied and wrote again is read afresh.
    def __init__(self, path):
        self.path = path
        self.entries = {}
        if path and os.path.isfile(path):
            with open(path) as handle:
                self.entries = json.load(handle)

    def key(self, path, grid, margin):
        status = os.stat(path)
        return (f"{os.path.realpath(path)}|{status.st_size}|{status.st_mtime_ns}|{margin:g}|"
                f"{grid.x0:.4f},{grid.y0:.4f},{grid.pitch_x:.4f},{grid.pitch_y:.4f}")

    def get(self, key):
        entry = self.entries.get(key)
        if entry is None:
            return None
        entry = dict(entry)
        entry["tiles"] = [tuple(tile) for tile in entry["tiles"]]
        return entry

    def put(self, key, window):
        self.entries[key] = window

    def save(self):
        # Merge with what other runs of the script saved meanwhile
        if not self.path:
            return
        entries = {}
        if os.path.isfile(self.path):
            with open(self.path) as handle:
                entries = json.load(handle)
        entries.update(self.entries)
        temporary = f"{self.path}.{os.getpid()}"
        with open(temporary, "w") as handle:
            json.dump(entries, handle)
        os.replace(temporary, self.path)


def map_files(files, grid, margin, pool, cache):
    keys = [cache.key(path, grid, margin) for path in files]
    windows = [cache.get(key) for key in keys]
    todo = [index for index, window in enumerate(windows) if window is None]
    jobs = [(files[index], grid, margin) for index in todo]
    found = pool.starmap(place, jobs) if pool else [place(*job) for job in jobs]
    for index, window in zip(todo, found):
        cache.put(keys[index], window)
        windows[index] = dict(window)
    return windows


def cover(targets, previews):
    # Greedy, with ties going to the preview given first
    left = set(targets)
    picked = []
    while left:
        label, tiles = max(previews, key=lambda preview: len(left & preview[1]))
        gain = len(left & tiles)
        if not gain:
            break
        picked.append((label, tiles, gain))
        left -= tiles

    # Later picks can hold every window that an earlier one added, so drop such picks,
    # smallest gain first.
    wanted = set(targets) - left
    for label, _, _ in sorted(picked, key=lambda pick: pick[2]):
        rest = [tiles for other, tiles, _ in picked if other != label]
        if wanted <= set().union(*rest):
            picked = [pick for pick in picked if pick[0] != label]

    chosen = []
    seen = set()
    for label, tiles, _ in picked:
        gained = (tiles & wanted) - seen
        chosen.append((label, sorted(gained)))
        seen |= gained
    return chosen, sorted(left)


# BOXES TO LOOK UP
def parse_box(text, size):
    try:
        values = [float(value) for value in re.split(r"[,\s]+", text.strip())]
    except ValueError:
        raise argparse.ArgumentTypeError(f"not {size} numbers: {text}")
    if len(values) != size:
        raise argparse.ArgumentTypeError(f"not {size} numbers: {text}")
    return values


def read_boxes(path):
    items = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = re.split(r"[,\s]+", line.split("#")[0].strip())
            if words == [""]:
                continue
            label = None
            if len(words) == 5:
                label, words = words[0], words[1:]
            try:
                x0, y0, x1, y1 = map(float, words)
            except ValueError:
                raise WindowError(f"{path}:{number}: expected [NAME] X0 Y0 X1 Y1, got: {line.strip()}")
            items.append((label or f"{path}:{number}", (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    return items


def main():
    parser = argparse.ArgumentParser(
        description="Maps the window files of sampled DRC runs to the die's windows and sums the coverage.")
    parser.add_argument("folders", nargs="*", help="--out folders of drc runs (or their drc/ folders)")
    parser.add_argument("--preview", nargs="+", action="extend", default=[], metavar="FOLDER",
                        help="--out folders of runs stopped before the deck: mapped, never counted as checked")
    parser.add_argument("--expect", type=int, help="number of window files that each preview must hold")
    parser.add_argument("--cover", action="store_true",
                        help="choose previews whose draws together hold the windows never checked (greedy)")
    parser.add_argument("--cache", metavar="FILE", help="keep each window file's placement in this file")
    parser.add_argument("--def", dest="def_file", required=True, help="layout whose DIEAREA gives the die")
    parser.add_argument("--window", type=float, default=WINDOW_UM, help="largest window side, um")
    parser.add_argument("--margin", type=float, default=MARGIN_UM,
                        help="how far past its window the deck keeps shapes, um")
    parser.add_argument("--point", action="append", default=[], type=lambda text: parse_box(text, 2),
                        metavar="X,Y", help="report the draws that checked the window holding this point")
    parser.add_argument("--box", action="append", default=[], type=lambda text: parse_box(text, 4),
                        metavar="X0,Y0,X1,Y1", help="report the draws that checked the windows under this box")
    parser.add_argument("--boxes", action="append", default=[], metavar="FILE",
                        help="file of boxes, one a line: [NAME] X0 Y0 X1 Y1 in um")
    parser.add_argument("--windows-of", action="store_true",
                        help="print the windows under each file of boxes and the share that the draws checked")
    parser.add_argument("--contents", action="store_true",
                        help="sort the windows never checked by the cells placed in them (DEF origins)")
    parser.add_argument("-j", "--jobs", type=int, default=1, help="processes reading window files")
    parser.add_argument("-v", "--verbose", action="store_true", help="print every window file's mapping")
    args = parser.parse_args()
    if not args.folders and not args.preview:
        parser.error("give the folders of drc runs, of previews (--preview), or both")
    if args.preview and args.expect is None:
        parser.error("--preview needs --expect N: a stopped run has no report.json to count its windows")
    if args.cover and not args.preview:
        parser.error("--cover chooses among previews (--preview)")

    try:
        units, die = read_die(args.def_file)
        grid = Grid(die, args.window)
        items = [("command line", f"point {x:g},{y:g}", (x, y, x, y)) for x, y in args.point]
        items += [("command line", f"box {x0:g},{y0:g},{x1:g},{y1:g}", (x0, y0, x1, y1))
                  for x0, y0, x1, y1 in args.box]
        for path in args.boxes:
            items += [(path, label, box) for label, box in read_boxes(path)]
        cache = Cache(args.cache)
    except (OSError, ValueError, WindowError) as error:
        print(f"drc_windows: {error}", file=sys.stderr)
        return 1
    print(f"die {grid.columns * grid.pitch_x:.3f} x {grid.rows * grid.pitch_y:.3f} um: "
          f"{grid.columns} x {grid.rows} = {grid.columns * grid.rows} windows of "
          f"{grid.pitch_x:.3f} x {grid.pitch_y:.3f} um")

    # MAP EACH DRAW AND PREVIEW
    problems = []
    draws = []
    previews = []
    pool = Pool(args.jobs) if args.jobs > 1 else None
    for folder, preview in [(folder, False) for folder in args.folders] + [(folder, True) for folder in args.preview]:
        label = os.path.basename(os.path.normpath(folder))
        if label == "drc":
            label = os.path.basename(os.path.dirname(os.path.normpath(folder)))
        try:
            drc, files = window_files(folder)
            if not files:
                raise WindowError(f"{label}: no window files in {drc}")
            if preview:
                note = None
                report = finished_run(drc)
                if report:
                    raise WindowError(f"{label}: {report} exists, so this run was not stopped before the "
                                      f"deck; give it as a draw, not with --preview")
            else:
                note = read_note(drc)
            windows = map_files(files, grid, args.margin, pool, cache)
        except WindowError as error:
            problems.append(str(error))
            print(error)
            continue
        resolve(windows)
        found = numbering(label, files) + judge(label, windows, note, grid)
        if preview and len(files) != args.expect:
            found.append(f"{label}: {len(files)} window files in a preview, {args.expect} expected")
        problems += found
        placed = sorted(window["tiles"][0] for window in windows if window["sure"])
        open_windows = [window for window in windows if not window["sure"]]
        reaches = [window["reach"] for window in windows if window["reach"] is not None]
        strays = sum(1 for window in windows if window["stray"])
        if preview:
            count = f"preview, {len(windows)} window files ({args.expect} expected), nothing checked"
        else:
            count = f"{len(windows)} window files ({note[1]} of {note[2]} in the report)"
        print(f"{label}: {count}, {len(placed)} mapped, {len(open_windows)} ambiguous, "
              f"{strays} with a stray cell, shapes reach {max(reaches, default=0):.3f} um past their window")
        print(f"  windows: {' '.join(name(tile) for tile in placed)}")
        for window in windows:
            inside = [tile for tile in window["tiles"] if tile not in grid.outside]
            tiles = " or ".join(name(tile) for tile in inside) or "none"
            if len(inside) < len(window["tiles"]):
                tiles += f" (and {len(window['tiles']) - len(inside)} windows outside the die)"
            how = f", {window['eliminated']} held by other files dropped" if window.get("eliminated") else ""
            if args.verbose or not window["sure"]:
                print(f"  {window['file']}: {'' if window['sure'] else 'ambiguous, '}{tiles}{how}, "
                      f"{window['shapes']} shapes, {window['stray']} outside")
        for problem in found:
            print(f"  {problem}")
        (previews if preview else draws).append((label, windows))
    cache.save()
    if problems:
        plural = "s" if len(problems) > 1 else ""
        print(f"drc_windows: failed, {len(problems)} problem{plural}; no coverage given", file=sys.stderr)
        for problem in problems:
            print(f"  {problem}", file=sys.stderr)
        return 1

    # COVERAGE
    checked = {}
    maybe = {}
    for label, windows in draws:
        for window in windows:
            target = checked if window["sure"] else maybe
            for tile in window["tiles"]:
                if label not in target.get(tile, []):
                    target.setdefault(tile, []).append(label)
    every = [(column, row) for row in range(grid.rows) for column in range(grid.columns)]
    outside = grid.outside
    never = [tile for tile in every if tile not in checked and tile not in outside]
    print(f"checked at least once: {len(checked)} of {len(every)} windows in {len(draws)} draws"
          + (f" (the {len(previews)} previews checked nothing and are not counted)" if previews else ""))
    if outside:
        print(f"outside the die's outline: {len(outside)} windows, not counted below")
    print(f"never checked: {len(never)}" + (": " + " ".join(name(tile) for tile in never) if never else ""))
    possible = [tile for tile in never if tile in maybe]
    if possible:
        print(f"  {len(possible)} of them may have been checked by an ambiguous file: "
              + " ".join(name(tile) for tile in possible))
    kinds = {}
    if args.contents:
        logic, filler = count_cells(args.def_file, grid, units)
        kinds = {tile: "logic" if tile in logic else "filler" if tile in filler else "empty" for tile in every}
    if args.contents and never:
        with_logic = [tile for tile in never if tile in logic]
        fill_only = [tile for tile in never if tile not in logic and tile in filler]
        print(f"  by placed cells: {len(with_logic)} with logic cells, {len(fill_only)} with only fill, "
              f"decap or tap cells, {len(never) - len(with_logic) - len(fill_only)} with none")
        if with_logic:
            print("  logic cells: " + " ".join(f"{name(tile)} ({logic[tile]})" for tile in with_logic))

    # WINDOWS NEVER CHECKED IN THE PREVIEWS
    drawn = [(label, {window["tiles"][0] for window in windows if window["sure"]}) for label, windows in previews]
    if previews:
        times = {tile: sum(1 for _, tiles in drawn if tile in tiles) for tile in never}
        seen = [tile for tile in never if times[tile]]
        print(f"previews: {len(previews)}, stopped before the deck; they checked nothing")
        print(f"  never checked but drawn by a preview: {len(seen)} of {len(never)}")
        spread = {}
        for tile in never:
            spread[times[tile]] = spread.get(times[tile], 0) + 1
        print("  previews drawing each: " + ", ".join(f"{count} windows in {number}"
                                                       for number, count in sorted(spread.items())))
        for kind, text in (("logic", "with logic cells"), ("filler", "with only fill, decap or tap cells"),
                           ("empty", "with no placed cell")) if kinds else ():
            group = [tile for tile in every if kinds[tile] == kind and tile not in outside]
            late = [tile for tile in never if kinds[tile] == kind]
            if not group:
                continue
            rate = sum(1 for tile in group for _, tiles in drawn if tile in tiles) / len(group) / len(previews)
            print(f"  {text}: {len(group)} on the die, drawn in {100 * rate:.1f}% of the previews; "
                  f"{sum(1 for tile in late if times[tile])} of the {len(late)} never checked drawn")
        unseen = [tile for tile in never if not times[tile]]
        if unseen:
            print(f"  drawn by no preview: {len(unseen)}: " + " ".join(name(tile) for tile in unseen))
        if args.verbose:
            print("  previews drawing each never checked: "
                  + " ".join(f"{name(tile)} ({times[tile]})" for tile in never))

    # SEEDS TO RUN
    if args.cover:
        chosen, left = cover(never, drawn)
        print(f"cover: {len(chosen)} previews draw {len(never) - len(left)} of the {len(never)} windows never checked")
        for label, gained in chosen:
            print(f"  {label}: {len(gained)} new: {' '.join(name(tile) for tile in gained)}")
        if left:
            print(f"  in no preview: {len(left)}: {' '.join(name(tile) for tile in left)}")

    # LOOK-UPS
    def draws_of(tile):
        sure = checked.get(tile, [])
        possible = [label for label in maybe.get(tile, []) if label not in sure]
        return f"{', '.join(sure) or 'none'}" + (f"; possibly {', '.join(possible)}" if possible else "")

    uncovered = 0
    groups = {}
    for group, label, box in items:
        tiles = [tile for tile in grid.tiles_in(box) if tile not in outside]
        x0, y0, x1, y1 = box
        if (x1 < grid.x0 or y1 < grid.y0 or x0 > grid.x0 + grid.columns * grid.pitch_x
                or y0 > grid.y0 + grid.rows * grid.pitch_y or not tiles):
            print(f"{label}: outside the die")
            uncovered += 1
            continue
        groups.setdefault(group, set()).update(tiles)
        missing = [tile for tile in tiles if tile not in checked]
        uncovered += bool(missing)
        state = "never checked" if len(missing) == len(tiles) else "partly checked" if missing else "checked"
        if any(tile in maybe for tile in missing):
            state += " (possibly more)"
        print(f"{label}: {state}")
        for tile in tiles:
            left, bottom, right, top = grid.box(tile)
            print(f"  window {name(tile)} ({left:.3f},{bottom:.3f} to {right:.3f},{top:.3f}): {draws_of(tile)}")
    if items:
        print(f"{len(items) - uncovered} of {len(items)} looked-up items fully checked")

    # WINDOWS OF EACH FILE OF BOXES
    for group, tiles in groups.items() if args.windows_of else ():
        tiles = sorted(tiles)
        print(f"{group}: {len(tiles)} windows: {' '.join(name(tile) for tile in tiles)}")
        for label in [label for label, _ in draws] + ["together"]:
            def held(table, tile):
                return tile in table and (label == "together" or label in table[tile])
            sure = sum(1 for tile in tiles if held(checked, tile))
            possible = sum(1 for tile in tiles if not held(checked, tile) and held(maybe, tile))
            print(f"  {label}: surely {sure} of {len(tiles)} ({100 * sure / len(tiles):.1f}%), "
                  f"possibly {possible} more ({100 * (sure + possible) / len(tiles):.1f}% at most)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
