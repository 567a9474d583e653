#!/usr/bin/env python3
import argparse
import json
import re
import sys

from netlist import NetlistError, flatten, plain, read_modules

ASYNC_PINS = ("RESETN", "SETN")
CLOCK_PINS = ("CLK",)


class ReachError(Exception):
    pass


def cell_kinds(models):
    """Output pins of the kit's combinational cells, and the names of its sequential cells."""
    gates = {}
    registers = set()
    for cell, model in models.items():
        if any(gate["type"].startswith(("$_DFF", "$_DLATCH", "$_SR")) for gate in model["cells"].values()):
            registers.add(cell)
        else:
            gates[cell] = [pin for pin, port in model["ports"].items() if port["direction"] == "output"]
    return gates, registers


def driven_by(models, cell, pin):
    return cell in models and models[cell]["ports"].get(pin, {}).get("direction") == "output"


def constant(bits):
    return all(bit.startswith("1'b") for bit in bits)


def reach(cells, assigns, models, output_ports):
    """For every register whose set or clear pin is driven, the registers, blocks and output ports that its
    outputs reach through combinational cells alone."""
    gates, registers = cell_kinds(models)
    loads = {}
    for number, (cell, _, pins) in enumerate(cells):
        for pin, bits in pins.items():
            for bit in bits:
                loads.setdefault(bit, []).append((number, pin))
    aliases = {}
    for target, source in assigns:
        aliases.setdefault(source, []).append(target)

    sources = {}
    for number, (cell, name, pins) in enumerate(cells):
        if cell in registers and any(pin in pins and not constant(pins[pin]) for pin in ASYNC_PINS):
            outputs = [pin for pin, port in models[cell]["ports"].items() if port["direction"] == "output"]
            sources[name] = [bit for pin in outputs for bit in pins.get(pin, [])]

    found = {}
    for name, start in sources.items():
        seen = set()
        ends = set()
        pending = list(start)
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            pending.extend(aliases.get(net, []))
            if net in output_ports:
                ends.add(f"port {output_ports[net]}")
            for number, pin in loads.get(net, []):
                cell, load, pins = cells[number]
                if cell in gates:
                    for output in gates[cell]:
                        pending.extend(pins.get(output, []))
                elif pin not in CLOCK_PINS and not driven_by(models, cell, pin):
                    ends.add(load)
        found[name] = sorted(ends)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models-json", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        try:
            with open(arguments.models_json) as handle:
                models = json.load(handle)["modules"]
        except (OSError, ValueError, KeyError) as error:
            raise ReachError(f"cannot read cell models {arguments.models_json}: {error}")
        modules = read_modules([arguments.netlist])
        cells, assigns = flatten(modules, arguments.top)
        top = modules[arguments.top]
        output_ports = {}
        for port in top.port_order:
            if top.ports[port][0] == "output":
                for bit in top.port_bits(port):
                    output_ports[bit] = plain(bit)
        found = reach(cells, assigns, models, output_ports)
        if not found:
            raise ReachError(f"no register of {arguments.top} has a driven set or clear pin")
    except (ReachError, NetlistError) as error:
        print(f"FAIL reset reach: {error}")
        return 1

    spread = {name: ends for name, ends in found.items() if len(ends) > 1}
    with open(arguments.out, "w") as handle:
        for name in sorted(found):
            handle.write(f"{plain(name)} {len(found[name])} {' '.join(plain(end) for end in found[name])}\n")
    print(f"reset reach of {arguments.top}: {len(found)} registers with a set or clear pin; list in {arguments.out}")
    for name in sorted(found):
        ends = found[name]
        shown = ", ".join(plain(end) for end in ends[:4]) + (", ..." if len(ends) > 4 else "")
        print(f"  {plain(name)} reaches {len(ends)}: {shown}")
    if spread:
        print(f"FAIL reset reach: {len(spread)} asynchronously set or cleared registers reach more than one register "
              f"or port through logic, so those can take the reset on different edges")
        return 1
    print("PASS reset reach: each asynchronously set or cleared register feeds one register alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
