#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

from defread import footprint, kit_lefs, read_def, read_lef_sizes

TOLERANCE = 0.01
UTILIZATION_TARGET = 52.0
UTILIZATION_BAND = 2.0
CHANNEL_MAX = 12.0
MACRO_CHANNEL = 10.0
KEEP_OUT = 6.0
CHAINS_SECTION = 4
CHAINS_TOP_OWN = 4
SECTIONS = 8

MIRRORED = {"FN", "S"}
UPRIGHT = {"N", "FS"}
PASS_THROUGH = {"A": "Y", "D": "Q"}
SCAN_FLOP = re.compile(r"^SDF")
BUFFER_CELL = re.compile(r"^(BUF|INV|HB|CKINV|DLL)")
# The kit has no scan flop with an asynchronous reset, so the reset synchronizers stay outside the chains.
RESET_SYNC_FLOP = re.compile(r"^DFFASRHQN")
RESET_SYNC_NAME = re.compile(r"(reset_sync|u_reset_gen)\.")


class Report:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
        return condition

    def close(self, level):
        for message in self.failures:
            print(f"FAIL {level}: {message}")
        print(f"{level}: {self.passes} passed, {len(self.failures)} failed")
        return 1 if self.failures else 0


def die_box(design):
    xs = [x for x, _ in design.die]
    ys = [y for _, y in design.die]
    return min(xs), min(ys), max(xs), max(ys)


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def locked_layer(limits_path):
    with open(limits_path, "rb") as stream:
        return tomllib.load(stream)["routing"]["top_layer"]


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"unknown layer name {name}")
    return int(match.group(1))


def pin_edge(pin, box):
    x0, y0, x1, y1 = box
    distances = {"west": abs(pin.x - x0), "east": abs(pin.x - x1), "south": abs(pin.y - y0), "north": abs(pin.y - y1)}
    return min(distances, key=distances.get), distances


# SCAN CHAINS
def trace_chains(design, scan_ins, scan_outs):
    sinks = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            sinks.setdefault(net, []).append((instance, pin))
    output_net = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            output_net[(instance, pin)] = net
    port_net = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net
    chains = {}
    for start in scan_ins:
        net = port_net.get(start)
        members = []
        end = None
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            frontier = [net]
            following = None
            while frontier and following is None and end is None:
                current = frontier.pop(0)
                ends = [pin for instance, pin in design.nets.get(current, []) if instance == "PIN" and pin in scan_outs]
                if ends:
                    end = ends[0]
                    break
                for instance, pin in sinks.get(current, []):
                    master = design.components[instance].master if instance in design.components else ""
                    if pin == "SI" and SCAN_FLOP.match(master):
                        members.append(instance)
                        following = output_net.get((instance, "QN")) or output_net.get((instance, "Q"))
                        break
                    if BUFFER_CELL.match(master) and pin in PASS_THROUGH:
                        buffered = output_net.get((instance, PASS_THROUGH[pin]))
                        if buffered is not None and buffered not in seen:
                            seen.add(buffered)
                            frontier.append(buffered)
            if end is not None:
                break
            net = following
        chains[start] = (members, end)
    return chains


def check_chains(report, design, first, count, label):
    scan_ins = sorted((p.name for p in design.pins.values() if re.fullmatch(r"scan_in\[\d+\]", p.name)), key=_bit)
    scan_outs = {p.name for p in design.pins.values() if re.fullmatch(r"scan_out\[\d+\]", p.name)}
    chains = trace_chains(design, scan_ins[first:first + count], scan_outs)
    flops = {c.name for c in design.components.values() if SCAN_FLOP.match(c.master)}
    plain = [c.name for c in design.components.values() if re.match(r"^DFF", c.master)
             and not (RESET_SYNC_FLOP.match(c.master) and RESET_SYNC_NAME.search(c.name))]
    synchronizers = [c.name for c in design.components.values() if RESET_SYNC_FLOP.match(c.master)
                     and RESET_SYNC_NAME.search(c.name)]
    report.expect(not plain, f"{label}: {len(plain)} flops are not scan flops (first {plain[:1]})")
    if synchronizers:
        print(f"{label}: {len(synchronizers)} reset synchronizer flops stay outside scan")
    covered = set()
    lengths = []
    for start, (members, end) in chains.items():
        expected_end = start.replace("scan_in", "scan_out")
        report.expect(end == expected_end, f"{label}: chain from {start} ends at {end}, not {expected_end}")
        covered.update(members)
        lengths.append(len(members))
    report.expect(len(chains) == count, f"{label}: {len(chains)} chains traced, {count} expected")
    report.expect(covered == flops, f"{label}: chains hold {len(covered)} of {len(flops)} scan flops")
    if lengths and min(lengths) > 0:
        report.expect(max(lengths) - min(lengths) <= max(2, max(lengths) // 50),
                      f"{label}: chain lengths {lengths} are not balanced")
    return lengths


def _bit(name):
    match = re.search(r"\[(\d+)\]", name)
    return int(match.group(1)) if match else 0


# PARTITION
def check_section(args, report):
    design = read_def(args.def_file)
    sizes = read_lef_sizes(kit_lefs())
    box = die_box(design)
    width, height = box[2] - box[0], box[3] - box[1]
    print(f"section: die {width:.3f} x {height:.3f} um")

    window = sorted((c for c in design.components.values() if c.master == "fakeram_256x64"), key=lambda c: (c.x, c.y))
    vector = [c for c in design.components.values() if c.master == "fakeram7_256x32"]
    report.expect(len(window) == 24, f"{len(window)} window macros, 24 expected")
    report.expect(len(vector) == 1, f"{len(vector)} vector macros, 1 expected")

    columns = {}
    for component in window:
        columns.setdefault(round(component.x, 2), []).append(component)
    xs = sorted(columns)
    report.expect(len(xs) == 8 and all(len(columns[x]) == 3 for x in xs), f"window macros stand in {len(xs)} columns, 8 of three expected")
    if len(xs) == 8:
        macro_width = sizes["fakeram_256x64"][0]
        for index in range(7):
            gap = xs[index + 1] - xs[index] - macro_width
            expected = MACRO_CHANNEL if index % 2 == 0 else 0.0
            report.expect(abs(gap - expected) < TOLERANCE, f"gap after column {index} is {gap:.3f} um, {expected} expected")
        for index, x in enumerate(xs):
            orientations = {c.orient for c in columns[x]}
            wanted = MIRRORED if index % 2 == 0 else UPRIGHT
            report.expect(orientations <= wanted, f"column {index} orientation {sorted(orientations)}, pins must face its channel")
    field_top = max(footprint(c, sizes)[3] for c in window) if window else 0.0
    report.expect(field_top <= box[1] + height / 2 + 40.0, f"window field reaches {field_top:.1f} um, not on the south side")
    if vector:
        report.expect(vector[0].y >= field_top - TOLERANCE, "vector macro is not between the window field and the interface edge")

    placed = [c for c in design.components.values() if c.status not in ("PLACED", "FIXED", "FIRM", "COVER")]
    report.expect(not placed, f"{len(placed)} instances are not placed")
    unknown = sorted({c.master for c in design.components.values() if c.master not in sizes})
    report.expect(not unknown, f"masters without a LEF size: {unknown[:5]}")

    if design.rows:
        core_x0 = min(r[0] for r in design.rows)
        core_y0 = min(r[1] for r in design.rows)
        core_x1 = max(r[0] + r[2] for r in design.rows)
        core_y1 = max(r[1] for r in design.rows) + sizes.get("TAPCELL_ASAP7_75t_R", (0, 0.27))[1]
        core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
        used = 0.0
        for component in design.components.values():
            if component.master in sizes and not component.master.startswith(("FILLER", "DECAP")):
                cell_width, cell_height = sizes[component.master]
                used += cell_width * cell_height
        utilization = 100.0 * used / core_area
        print(f"section: utilization {utilization:.1f}% of a {core_area:.0f} um2 core")
        report.expect(abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_BAND,
                      f"utilization {utilization:.1f}%, {UTILIZATION_TARGET} +- {UTILIZATION_BAND} expected")
    else:
        report.expect(False, "no rows in the DEF, utilization unknown")

    signals = [p for p in design.pins.values() if p.use not in ("POWER", "GROUND")]
    top_layer = layer_number(locked_layer(args.limits))
    for pin in signals:
        edge, _ = pin_edge(pin, box)
        report.expect(edge == "north", f"pin {pin.name} is on the {edge} edge, the interface edge is north")
        if pin.layer:
            report.expect(layer_number(pin.layer) <= top_layer, f"pin {pin.name} on {pin.layer}, above the locked top layer")
    clock = [p for p in signals if p.name == "clk"]
    if report.expect(len(clock) == 1, "no clk pin"):
        middle = box[0] + width / 2
        report.expect(abs(clock[0].x - middle) <= 0.05 * width, f"clk at x = {clock[0].x:.1f} um, not at the middle of the edge")

    supplies = [p for p in design.pins.values() if p.use in ("POWER", "GROUND")]
    report.expect(bool(supplies), "no supply pins")
    middle = box[0] + width / 2
    for use in ("POWER", "GROUND"):
        centres = sorted(round((p.x + (p.rect[0] + p.rect[2]) / 2) - middle, 2) for p in supplies if p.use == use)
        mirrored = sorted(-value for value in centres)
        report.expect(centres == mirrored, f"{use} pins are not symmetric about the mid-line")
        layers = {p.layer for p in supplies if p.use == use}
        report.expect(layers == {"M6"}, f"{use} pins on {sorted(layers)}, M6 expected")

    if args.settings:
        with open(args.settings) as stream:
            settings = stream.read()
        layers = re.findall(r"MAX_ROUTING_LAYER\s*:?=\s*(M\d+)", settings)
        report.expect(bool(layers) and all(layer_number(layer) <= top_layer for layer in layers),
                      f"routing layer setting {layers} in {args.settings} exceeds {locked_layer(args.limits)}")

    if args.chains:
        lengths = check_chains(report, design, 0, CHAINS_SECTION, "section")
        print(f"section: scan chain lengths {lengths}")


# TOP
def check_top(args, report):
    design = read_def(args.def_file)
    sizes = read_lef_sizes(kit_lefs() + args.lef)
    box = die_box(design)
    width, height = box[2] - box[0], box[3] - box[1]
    print(f"top: die bounding box {width:.1f} x {height:.1f} um")
    report.expect(abs(width / height - 2.0) <= 0.02, f"bounding box ratio {width / height:.3f}, 2:1 expected")

    notch = (box[0] + 0.6 * width, box[1] + 0.5 * height, box[2], box[3])
    for component in design.components.values():
        if component.master in sizes and component.status != "UNPLACED":
            report.expect(not overlaps(footprint(component, sizes), notch), f"{component.name} lies in the notch")
    for pin in design.pins.values():
        inside = notch[0] + TOLERANCE < pin.x < notch[2] - TOLERANCE and notch[1] + TOLERANCE < pin.y < notch[3] - TOLERANCE
        report.expect(not inside, f"pin {pin.name} lies in the notch")
    strays = [p for p in design.special_points if notch[0] + TOLERANCE < p[0] < notch[2] and notch[1] + TOLERANCE < p[1] < notch[3]]
    report.expect(not strays, f"{len(strays)} supply wire points lie in the notch")
    if len(design.die) == 4:
        covered = any(kind == "PLACEMENT" and rect[0] <= notch[0] + TOLERANCE and rect[1] <= notch[1] + TOLERANCE
                      and rect[2] >= notch[2] - TOLERANCE and rect[3] >= notch[3] - TOLERANCE for kind, rect in design.blockages)
        report.expect(covered, "rectangular die without a placement blockage over the whole notch")

    sections = sorted((c for c in design.components.values() if c.master == "mcfi_section"), key=lambda c: (c.y, c.x))
    report.expect(len(sections) == SECTIONS, f"{len(sections)} partitions, {SECTIONS} expected")
    lower = [c for c in sections if c.y < box[1] + height / 2]
    upper = [c for c in sections if c.y >= box[1] + height / 2]
    report.expect(len(lower) == 5 and len(upper) == 3, f"{len(lower)} partitions below the spine and {len(upper)} above, 5 and 3 expected")
    report.expect(all(c.orient == "N" for c in lower), "lower-row partitions must be in orientation N")
    report.expect(all(c.orient == "FS" for c in upper), "upper-row partitions must be in orientation FS")
    for row in (lower, upper):
        row = sorted(row, key=lambda c: c.x)
        for left, right in zip(row, row[1:]):
            gap = footprint(right, sizes)[0] - footprint(left, sizes)[2]
            report.expect(0.0 <= gap <= CHANNEL_MAX + TOLERANCE, f"channel between {left.name} and {right.name} is {gap:.2f} um")

    plls = [c for c in design.components.values() if c.master == "disp_pll"]
    if report.expect(len(plls) == 1, f"{len(plls)} PLLs, 1 expected"):
        pll = footprint(plls[0], sizes)
        report.expect(box[2] - pll[2] <= 20.0 and pll[1] - box[1] <= 20.0, "the PLL is not at the south-east corner")
        ring = (pll[0] - KEEP_OUT, pll[1] - KEEP_OUT, pll[2] + KEEP_OUT, pll[3] + KEEP_OUT)
        intruders = [c.name for c in design.components.values()
                     if c.master in sizes and c is not plls[0] and c.status != "UNPLACED" and overlaps(footprint(c, sizes), ring)]
        report.expect(not intruders, f"{len(intruders)} cells inside the PLL keep-out ring (first {intruders[:1]})")
        routed_layers = {kind for kind, rect in design.blockages if kind != "PLACEMENT" and overlaps(rect, ring)}
        missing = [f"M{n}" for n in range(1, 8) if f"M{n}" not in routed_layers]
        report.expect(not missing, f"no routing blockage over the PLL ring on {missing}")

    sides = {
        "south": r"^(src_|refclk$|ref_rst_n$|pix_rst_n$|pix_clk_out\[0\])",
        "notch": r"^(mv_|pix_clk_out\[1\])",
        "west": r"^(sec_|pix_clk_out\[2\])",
        "north": r"^(apb_|pclk$|presetn$|test_clk$|test_mode$|scan_en$|scan_in|scan_out)",
    }
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        wanted = [side for side, pattern in sides.items() if re.match(pattern, pin.name)]
        if not report.expect(len(wanted) == 1, f"pin {pin.name} belongs to no interface edge"):
            continue
        if wanted[0] == "notch":
            ok = abs(pin.y - notch[1]) <= 1.0 and pin.x >= notch[0] - TOLERANCE
        else:
            ok = pin_edge(pin, box)[0] == wanted[0]
        report.expect(ok, f"pin {pin.name} is not on the {wanted[0]} edge")
        if pin.layer:
            report.expect(layer_number(pin.layer) <= layer_number(locked_layer(args.limits)), f"pin {pin.name} on {pin.layer}")

    if args.chains:
        lengths = check_chains(report, design, SECTIONS * CHAINS_SECTION, CHAINS_TOP_OWN, "top")
        print(f"top: own scan chain lengths {lengths}")
        for index in range(SECTIONS * CHAINS_SECTION):
            section, chain = divmod(index, CHAINS_SECTION)
            instance = next((c.name for c in design.components.values()
                             if c.master == "mcfi_section" and c.name.endswith(f"_{section}")), None)
            port_in = buffered_nets(design, [net_of_port(design, f"scan_in[{index}]")])
            report.expect(any((instance, f"scan_in[{chain}]") in design.nets[net] for net in port_in),
                          f"scan_in[{index}] does not reach scan_in[{chain}] of partition {section}")
            block_out = buffered_nets(design, [net for net, connections in design.nets.items()
                                               if (instance, f"scan_out[{chain}]") in connections])
            report.expect(any(("PIN", f"scan_out[{index}]") in design.nets[net] for net in block_out),
                          f"scan_out[{chain}] of partition {section} does not reach scan_out[{index}]")


# A net and the nets behind the buffers and inverters that it drives
def net_of_port(design, port):
    return next((net for net, connections in design.nets.items() if ("PIN", port) in connections), None)


def buffered_nets(design, nets):
    driven = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            driven[(instance, pin)] = net
    found = set()
    frontier = [net for net in nets if net is not None]
    while frontier:
        net = frontier.pop()
        if net in found:
            continue
        found.add(net)
        for instance, pin in design.nets.get(net, []):
            component = design.components.get(instance)
            if component is None or not BUFFER_CELL.match(component.master) or pin not in PASS_THROUGH:
                continue
            output = driven.get((instance, PASS_THROUGH[pin]))
            if output is not None:
                frontier.append(output)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["section", "top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings")
    parser.add_argument("--chains", action="store_true")
    args = parser.parse_args()
    report = Report()
    try:
        (check_section if args.level == "section" else check_top)(args, report)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {args.level}: the check could not run: {error}")
        return 1
    return report.close(args.level)


if __name__ == "__main__":
    sys.exit(main())
