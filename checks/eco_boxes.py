import argparse
import re


# BOXES OF THE ECO
# The new cells' outlines and the wire segments of the changed nets, in um, from the routed DEF, for
# drc_windows.py --boxes.
def main():
    parser = argparse.ArgumentParser(description="Writes the boxes of an ECO's cells and rerouted wires from a routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF for the cells' sizes")
    parser.add_argument("--cells", required=True, help="prefix of the new cells' names")
    parser.add_argument("--net", action="append", default=[], help="a rerouted net; repeat")
    parser.add_argument("--cells-out", required=True)
    parser.add_argument("--wires-out", required=True)
    args = parser.parse_args()

    sizes = {}
    for lef in args.lef:
        master = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))

    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    nets_at = text.index("\nNETS ")
    components = re.finditer(r"^    - (\S+) (\S+) \+ (?:SOURCE \S+ \+ )?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             text[:nets_at], re.M)
    cells = []
    for match in components:
        name, master, x, y, orient = match.groups()
        if not name.startswith(args.cells):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        cells.append(f"{name} {x0:.3f} {y0:.3f} {x0 + width:.3f} {y0 + height:.3f}")
    if not cells:
        raise SystemExit(f"no cell named {args.cells}* in {args.def_file}")

    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    wanted = set(args.net)
    found = set()
    wires = []
    net = None
    for line in text[nets_at:].splitlines():
        words = line.strip()
        if words.startswith("END NETS"):
            break
        if words.startswith("- "):
            net = words.split()[1]
            continue
        if net not in wanted or "RECT" in words or not ("ROUTED" in words or words.startswith("NEW")):
            continue
        points = point.findall(words)
        if not points:
            continue
        x0, y0 = points[0]
        x1, y1 = points[1] if len(points) > 1 else points[0]
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        x0, y0, x1, y1 = (int(value) / units for value in (x0, y0, x1, y1))
        wires.append(f"{net} {min(x0, x1):.3f} {min(y0, y1):.3f} {max(x0, x1):.3f} {max(y0, y1):.3f}")
        found.add(net)
    missing = wanted - found
    if missing:
        raise SystemExit(f"no routed wire for {' '.join(sorted(missing))}")

    header = f"# Written by checks/eco_boxes.py (make eco-drc-boxes or make capture-drc-boxes) from {args.def_file}\n"
    with open(args.cells_out, "w") as handle:
        handle.write(header + "\n".join(cells) + "\n")
    with open(args.wires_out, "w") as handle:
        handle.write(header + "\n".join(wires) + "\n")
    print(f"eco boxes: {len(cells)} cells, {len(wires)} wire segments of {len(found)} nets")


if __name__ == "__main__":
    main()
