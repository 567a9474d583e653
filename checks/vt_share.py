#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from netlist import NetlistError, read_modules

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = r"^(TAPCELL|FILLER|DECAP)"


def own_counts(module, modules, physical):
    """Standard cells by flavour, macros and physical cells of one module, without its blocks."""
    counts = Counter()
    macros = Counter()
    for cell, _, _, _ in module.instances:
        if cell in modules:
            continue
        if re.search(physical, cell):
            counts["physical"] += 1
            continue
        match = FLAVOUR.search(cell)
        if match:
            counts[FLAVOURS[match.group(1)]] += 1
        else:
            macros[cell] += 1
    return counts, macros


def copies(modules, top):
    """How often each module stands in the hierarchy below top."""
    found = Counter()

    def walk(name, factor):
        found[name] += factor
        for cell, _, _, _ in modules[name].instances:
            if cell in modules:
                walk(cell, factor)

    walk(top, 1)
    return found


def share(counts):
    total = sum(counts[flavour] for flavour in FLAVOURS.values())
    return total, 100.0 * counts["SLVT"] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block that the top instantiates")
    parser.add_argument("--max-percent", type=float, required=True)
    parser.add_argument("--physical", default=PHYSICAL, help="pattern of cells left out of the count")
    arguments = parser.parse_args()

    modules = {}
    sources = {}
    try:
        for path in [arguments.netlist, *arguments.block]:
            for name, module in read_modules([path]).items():
                if name in modules:
                    raise NetlistError(f"module {name} is defined in {sources[name]} and {path}")
                modules[name] = module
                sources[name] = path
    except NetlistError as error:
        print(f"FAIL vt share: {error}")
        return 1
    if arguments.top not in modules:
        print(f"FAIL vt share: {arguments.netlist} has no module {arguments.top}")
        return 1
    instances = copies(modules, arguments.top)
    unused = [name for name in modules if not instances[name]]
    if unused:
        print(f"FAIL vt share: {arguments.top} does not instantiate {', '.join(unused)} ({sources[unused[0]]})")
        return 1

    # COUNT
    failures = []
    overall = Counter()
    print(f"{'module':16} {'copies':>6} {'cells':>7} {'LVT':>7} {'RVT':>7} {'SLVT':>7} {'SLVT %':>7} {'left out':>8}")
    for name, count in instances.items():
        counts, macros = own_counts(modules[name], modules, arguments.physical)
        total, percent = share(counts)
        print(f"{name:16} {count:6} {total:7} {counts['LVT']:7} {counts['RVT']:7} {counts['SLVT']:7} "
              f"{percent:7.1f} {counts['physical']:8}")
        if macros:
            print(f"{'':16} macros: {', '.join(f'{macro} x{number}' for macro, number in sorted(macros.items()))}")
        if total == 0:
            failures.append(f"{name} holds no standard cell of a known flavour")
        elif percent > arguments.max_percent:
            failures.append(f"{name}: SLVT {percent:.1f}% of {total} cells, above {arguments.max_percent:g}%")
        for key, value in counts.items():
            overall[key] += value * count
    if len(instances) > 1:
        total, percent = share(overall)
        print(f"{'overall':16} {'':6} {total:7} {overall['LVT']:7} {overall['RVT']:7} {overall['SLVT']:7} "
              f"{percent:7.1f} {overall['physical']:8}")
        if percent > arguments.max_percent:
            failures.append(f"overall: SLVT {percent:.1f}% of {total} cells, above {arguments.max_percent:g}%")

    for failure in failures:
        print(f"FAIL {failure}")
    checked = len(instances) + (1 if len(instances) > 1 else 0)
    print(f"vt share: {checked - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
