#!/usr/bin/env python3
import argparse
import re
import sys

KEEP_OUT_UM = 6.0
RING_LAYERS = {f"M{index}" for index in range(1, 8)}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


class CheckError(Exception):
    pass


# DEF READING
def statements(path):
    """Yields the DEF's statements, each ended by a semicolon, with the section it lies in."""
    section = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not text:
                head = stripped.split()
                if head and head[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "VIAS") and stripped.endswith(";"):
                    section = head[0]
                    continue
                if head and head[0] == "END" and len(head) > 1:
                    section = None
                    continue
            text.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(text)
                text = []


def segments(statement):
    """Layer and box of each wire piece of a net statement: paths, patches and via points."""
    for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+", statement)[1:]:
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        body = part[len(layer):]
        body = re.split(r"\s\+\s", body)[0]
        points = []
        last = None
        for match in POINT.finditer(body):
            x, y = match.group(1), match.group(2)
            if last is None and ("*" in (x, y)):
                raise CheckError(f"a wire starts with '*': {statement[:80]}")
            x = last[0] if x == "*" else float(x)
            y = last[1] if y == "*" else float(y)
            last = (x, y)
            points.append(last)
        if "RECT" in body:
            rect = re.search(r"RECT\s*\(\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*\)", body)
            if not rect or not points:
                raise CheckError(f"a patch was not understood: {body[:80]}")
            x, y = points[0]
            dx0, dy0, dx1, dy1 = map(float, rect.groups())
            yield layer, (x + dx0, y + dy0, x + dx1, y + dy1)
            continue
        if len(points) == 1:
            yield layer, (points[0][0], points[0][1], points[0][0], points[0][1])
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            yield layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def inside(box, area, margin):
    return box[2] > area[0] + margin and box[0] < area[2] - margin and box[3] > area[1] + margin and box[1] < area[3] - margin


# NOTCH AND RING
def geometry(units, die, pll, size):
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(die) != 6:
        raise CheckError(f"the die has {len(die)} corners, not the six of an L")
    corner = [(x, y) for x, y in die if x not in (xs[0], xs[-1]) and y not in (ys[0], ys[-1])]
    if len(corner) != 1:
        raise CheckError("the notch's inner corner was not found")
    notch = (corner[0][0] / units, corner[0][1] / units, xs[-1] / units, ys[-1] / units)
    x, y = pll[0] / units, pll[1] / units
    ring = (x - KEEP_OUT_UM, y - KEEP_OUT_UM, x + size[0] + KEEP_OUT_UM, y + size[1] + KEEP_OUT_UM)
    return notch, ring


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pll-instance", default="u_pll")
    parser.add_argument("--pll-size", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()

    failures = []
    try:
        units = None
        die = None
        pll = None
        nets = 0
        wires = 0
        ring_pieces = 0
        own_nets = 0
        areas = None
        for section, statement in statements(args.def_file):
            if section is None and statement.startswith("UNITS DISTANCE MICRONS"):
                units = float(statement.split()[3])
            elif section is None and statement.startswith("DIEAREA"):
                die = [(float(x), float(y)) for x, y in POINT.findall(statement)]
            elif section == "COMPONENTS" and statement.startswith(f"- {args.pll_instance} "):
                match = re.search(r"\+\s*(?:FIXED|PLACED|FIRM)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", statement)
                if not match or match.group(3) != "N":
                    raise CheckError(f"{args.pll_instance} is not placed in orientation N")
                pll = (float(match.group(1)), float(match.group(2)))
            elif section in ("NETS", "SPECIALNETS") and statement.startswith("- "):
                if units is None or die is None or pll is None:
                    raise CheckError("nets come before the units, the die area or the PLL's place")
                if areas is None:
                    areas = geometry(units, die, pll, args.pll_size)
                notch, ring = areas
                name = statement.split()[1]
                own = f"( {args.pll_instance} " in statement
                own_nets += own and section == "NETS"
                nets += 1
                for layer, box in segments(statement):
                    wires += 1
                    scaled = tuple(value / units for value in box)
                    if inside(scaled, notch, 0.001):
                        failures.append(f"{name} has a wire on {layer} in the notch at {scaled[0]:.3f} {scaled[1]:.3f}")
                    if layer in RING_LAYERS and inside(scaled, ring, 0.001):
                        ring_pieces += own
                        if not own:
                            failures.append(f"{name} has a wire on {layer} over the PLL's ring at "
                                            f"{scaled[0]:.3f} {scaled[1]:.3f}")
                continue
        if pll is None:
            raise CheckError(f"no component {args.pll_instance}")
        if nets == 0 or wires == 0:
            raise CheckError("no routed nets were read")
        if own_nets == 0:
            raise CheckError(f"no net reaches {args.pll_instance}")
    except (CheckError, OSError, ValueError) as error:
        print(f"routed keep-out: FAIL {error}")
        return 1

    print(f"routed keep-out: {nets} nets, {wires} wire pieces read; {own_nets} nets of {args.pll_instance}, "
          f"{ring_pieces} of their pieces over its ring")
    for failure in failures[:20]:
        print(f"routed keep-out: {failure}")
    if len(failures) > 20:
        print(f"routed keep-out: and {len(failures) - 20} more")
    print(f"routed keep-out: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
