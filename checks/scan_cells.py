#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.MULTILINE)
PIN = re.compile(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)\"?\s*;")
FLOP = re.compile(r"\bff\s*\([^)]*\)\s*\{")
CLOCKED_ON = re.compile(r"\bclocked_on\s*:\s*\"([^\"]*)\"\s*;")
BRACE = re.compile(r"\"[^\"]*\"|[{}]")

# The reference and every wrapper describe a rising-edge scan flop with these pins.
INPUTS = {"CLK", "D", "SE", "SI"}
OUTPUTS = {"QN"}
TOP = "scan_cell"

REFERENCE = f"""// Scan flop in shift mode: the register loads SI at every rising edge of CLK.
module {TOP} (input CLK, input D, input SI, output QN);
  logic state;

  always_ff @(posedge CLK) state <= SI;

  assign QN = ~state;
endmodule
"""

WRAPPER = """module {top} (CLK, D, SI, QN);
  input CLK;
  input D;
  input SI;
  output QN;

  {cell} flop (.CLK(CLK), .D(D), .SE(1'b{scan_enable}), .SI(SI), .QN(QN));
endmodule
"""


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def masters(path):
    """Instance count of every master named in a netlist."""
    counts = Counter()
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match:
                counts[match.group(1)] += 1
    return counts


def group_end(text, start):
    """Position just past the brace that closes the group whose opening brace ends before start."""
    depth = 1
    for match in BRACE.finditer(text, start):
        token = match.group()
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 0:
                return match.end()
    raise ValueError("unbalanced braces")


def cell_groups(path, wanted):
    """Text of every cell of a Liberty file whose name is in wanted."""
    text = read_text(path)
    groups = {}
    for match in CELL.finditer(text):
        if match.group(1) in wanted:
            groups[match.group(1)] = text[match.end():group_end(text, match.end())]
    return groups


def interface(group):
    """Pin directions, and the clock of the flop group or None."""
    pins = {}
    for match in PIN.finditer(group):
        body = group[match.end():group_end(group, match.end())]
        direction = DIRECTION.search(body)
        pins[match.group(1)] = direction.group(1) if direction else "unknown"
    flop = FLOP.search(group)
    clock = None
    if flop:
        clocked_on = CLOCKED_ON.search(group[flop.end():group_end(group, flop.end())])
        clock = clocked_on.group(1).strip() if clocked_on else ""
    return pins, clock


def main():
    parser = argparse.ArgumentParser(description="wrappers of the scan flop types of routed netlists")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file of the corner to prove at")
    parser.add_argument("--scan-enable", choices=("0", "1"), required=True, help="value tied to every SE pin")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in arguments.netlist + arguments.lib:
        if not os.path.isfile(path):
            sys.exit(f"missing input: {path}")

    # MASTERS OF THE NETLISTS
    instances = Counter()
    for path in arguments.netlist:
        instances.update(masters(path))

    # SCAN FLOPS OF THE LIBRARIES
    # A scan flop is a cell with a flop group and an SE pin. Any such cell that the reference does not
    # describe stops the check, so that no instance of the netlists is left unproved.
    found = {}
    problems = []
    for path in arguments.lib:
        for name, group in cell_groups(path, set(instances) - set(found)).items():
            pins, clock = interface(group)
            if clock is None or "SE" not in pins:
                continue
            found[name] = os.path.abspath(path)
            inputs = {pin for pin, direction in pins.items() if direction == "input"}
            outputs = {pin for pin, direction in pins.items() if direction == "output"}
            if inputs != INPUTS or outputs != OUTPUTS or len(pins) != len(INPUTS | OUTPUTS):
                problems.append(f"{name}: pins {sorted(pins)} are not those of the reference")
            if clock != "CLK":
                problems.append(f"{name}: clocked on '{clock}', the reference on the rising edge of CLK")

    if not found:
        sys.exit("scan cells: no scan flop type found in " + " ".join(arguments.netlist))
    for problem in problems:
        print(f"scan cells: {problem}")
    if problems:
        sys.exit(1)

    # WRAPPERS AND REFERENCE
    os.makedirs(os.path.join(arguments.out, "in"), exist_ok=True)
    with open(os.path.join(arguments.out, "reference.sv"), "w") as handle:
        handle.write(REFERENCE)
    for name in found:
        with open(os.path.join(arguments.out, "in", f"{name}.v"), "w") as handle:
            handle.write(WRAPPER.format(top=TOP, cell=name, scan_enable=arguments.scan_enable))
    with open(os.path.join(arguments.out, "cells.txt"), "w") as handle:
        for name in sorted(found):
            handle.write(f"{name} {found[name]}\n")

    print(f"scan cells: {len(found)} scan flop types in {len(arguments.netlist)} netlists, SE tied to {arguments.scan_enable}")
    for name in sorted(found):
        print(f"  {name:<22} {instances[name]:>6} instances  {os.path.basename(found[name])}")


if __name__ == "__main__":
    main()
