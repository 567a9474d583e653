#!/usr/bin/env python3
import argparse
import json
import re
import sys

from netlist import NetlistError, flatten, plain, read_modules

OUTPUT_PORT = re.compile(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


class ListError(Exception):
    pass


def macro_outputs(paths):
    """Output pins of each SRAM model, by module name."""
    found = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise ListError(f"cannot read SRAM model {path}: {error.strerror}")
        names = MODULE.findall(text)
        if len(names) != 1:
            raise ListError(f"SRAM model {path} holds {len(names)} modules, one expected")
        found[names[0]] = OUTPUT_PORT.findall(text)
        if not found[names[0]]:
            raise ListError(f"SRAM model {path} has no output")
    return found


def combinational(models):
    """Kit cells without a register or latch in their model, with their output pins."""
    cells = {}
    for cell, model in models.items():
        if any(gate["type"].startswith(("$_DFF", "$_DLATCH", "$_SR")) for gate in model["cells"].values()):
            continue
        cells[cell] = [pin for pin, port in model["ports"].items() if port["direction"] == "output"]
    return cells


def sram_readers(cells, assigns, models, macro_pins, flop_cells, data_pin="D"):
    """Names of the flops whose data pin is reached from an SRAM output through logic alone, each with
    the SRAM cells reached."""
    gates = combinational(models)
    loads = {}
    for number, (cell, _, pins) in enumerate(cells):
        for pin, bits in pins.items():
            for bit in bits:
                loads.setdefault(bit, []).append((number, pin))
    aliases = {}
    for target, source in assigns:
        aliases.setdefault(source, []).append(target)

    # Forward from every SRAM output through combinational cells; a register, latch, clock gate or
    # macro stops the cone.
    reached = {}
    pending = []
    for cell, _, pins in cells:
        for pin in macro_pins.get(cell, []):
            for bit in pins.get(pin, []):
                pending.append((bit, cell))
    while pending:
        net, source = pending.pop()
        if source in reached.setdefault(net, set()):
            continue
        reached[net].add(source)
        for alias in aliases.get(net, []):
            pending.append((alias, source))
        for number, pin in loads.get(net, []):
            cell, _, pins = cells[number]
            if cell in gates:
                for output in gates[cell]:
                    for bit in pins.get(output, []):
                        pending.append((bit, source))

    readers = {}
    for cell, name, pins in cells:
        if cell in flop_cells:
            sources = set()
            for bit in pins.get(data_pin, []):
                sources |= reached.get(bit, set())
            if sources:
                readers[name] = sorted(sources)
    return readers


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", plain(name))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models-json", required=True)
    parser.add_argument("--macro-model", action="append", required=True)
    parser.add_argument("--flop-prefix", default="SDFH")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        try:
            with open(arguments.models_json) as handle:
                models = json.load(handle)["modules"]
        except (OSError, ValueError, KeyError) as error:
            raise ListError(f"cannot read cell models {arguments.models_json}: {error}")
        macro_pins = macro_outputs(arguments.macro_model)
        cells, assigns = flatten(read_modules([arguments.netlist]), arguments.top)
        flop_cells = {cell for cell, _, _ in cells if cell.startswith(arguments.flop_prefix)}
        if not flop_cells:
            raise ListError(f"{arguments.top} holds no cell named {arguments.flop_prefix}*")
        macros = sum(1 for cell, _, _ in cells if cell in macro_pins)
        if not macros:
            raise ListError(f"{arguments.top} holds no SRAM macro")
        readers = sram_readers(cells, assigns, models, macro_pins, flop_cells)
        if not readers:
            raise ListError(f"no flop of {arguments.top} takes SRAM read data")
    except (ListError, NetlistError) as error:
        print(f"FAIL SRAM read flops: {error}")
        return 1

    counts = {}
    with open(arguments.out, "w") as handle:
        for name in sorted(readers, key=natural):
            handle.write(f"{plain(name)} {' '.join(readers[name])}\n")
            key = " ".join(readers[name])
            counts[key] = counts.get(key, 0) + 1
    flops = sum(1 for cell, _, _ in cells if cell in flop_cells)
    print(f"SRAM read flops of {arguments.top}: {len(readers)} of {flops} scan flops take SRAM read data "
          f"from {macros} macros")
    for key, count in sorted(counts.items()):
        print(f"  {count} behind {key}")
    print(f"list in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
