#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time

from netlist import NetlistError, flatten, plain, read_modules

HALF_PERIOD_NS = 5
BENCH_TOP = "scan_shift_bench"


class CheckError(Exception):
    pass


# CELL FUNCTIONS FROM THE GENERATED MODELS
def evaluate(model, values):
    """Settles the gates of a model for the given port and register bits; returns every bit."""
    known = dict(values)
    known["0"], known["1"] = 0, 1
    gates = [gate for gate in model["cells"].values() if not gate["type"].startswith(("$_DFF", "$_DLATCH"))]
    for _ in range(len(gates) + 1):
        changed = False
        for gate in gates:
            pins = gate["connections"]
            inputs = {pin: known.get(bits[0]) for pin, bits in pins.items() if pin != "Y"}
            if None in inputs.values():
                continue
            kind = gate["type"]
            a, b = inputs.get("A"), inputs.get("B")
            if kind == "$_NOT_":
                result = 1 - a
            elif kind == "$_BUF_":
                result = a
            elif kind == "$_AND_":
                result = a & b
            elif kind == "$_OR_":
                result = a | b
            elif kind == "$_XOR_":
                result = a ^ b
            elif kind == "$_XNOR_":
                result = 1 - (a ^ b)
            elif kind == "$_NAND_":
                result = 1 - (a & b)
            elif kind == "$_NOR_":
                result = 1 - (a | b)
            elif kind == "$_ANDNOT_":
                result = a & (1 - b)
            elif kind == "$_ORNOT_":
                result = a | (1 - b)
            elif kind == "$_MUX_":
                result = inputs["B"] if inputs["S"] else a
            else:
                raise CheckError(f"gate type {kind} in a cell model is not known")
            output = pins["Y"][0]
            if known.get(output) != result:
                known[output] = result
                changed = True
        if not changed:
            return known
    raise CheckError("a cell model does not settle")


def latch_stage(model, inputs, outputs, registers):
    """A cell of one plain latch, enabled straight from a pin, as (data, output, inverts); otherwise None."""
    if len(registers) != 1 or registers[0]["type"] not in ("$_DLATCH_P_", "$_DLATCH_N_"):
        return None
    ports = model["ports"]
    latch = registers[0]["connections"]
    enable_bit, state, next_state = latch["E"][0], latch["Q"][0], latch["D"][0]
    enables = [pin for pin in inputs if ports[pin]["bits"][0] == enable_bit]
    data = [pin for pin in inputs if pin not in enables]
    if len(enables) != 1 or len(data) != 1:
        return None
    data_bit = ports[data[0]]["bits"][0]
    captured = [evaluate(model, {data_bit: value, enable_bit: 0, state: 0}).get(next_state) for value in (0, 1)]
    if captured not in ([0, 1], [1, 0]):
        return None
    for pin in outputs:
        bit = ports[pin]["bits"][0]
        responses = [evaluate(model, {state: value, data_bit: 0, enable_bit: 0}).get(bit) for value in (0, 1)]
        if responses in ([0, 1], [1, 0]):
            return data[0], pin, (captured == [1, 0]) != (responses == [1, 0])
    return None


def classify(models, scan_in_pin, scan_enable_pin):
    """Buffers and inverters as (input, output, inverts), scan flops as (output, inverts) and latches as
    (data, output, inverts)."""
    repeaters = {}
    scan_flops = {}
    latches = {}
    other_registers = {}
    for cell, model in models.items():
        ports = model["ports"]
        inputs = [pin for pin, port in ports.items() if port["direction"] == "input"]
        outputs = [pin for pin, port in ports.items() if port["direction"] == "output"]
        registers = [gate for gate in model["cells"].values() if gate["type"].startswith(("$_DFF", "$_DLATCH"))]
        if not registers:
            if len(inputs) == 1 and len(outputs) == 1:
                source = ports[inputs[0]]["bits"][0]
                target = ports[outputs[0]]["bits"][0]
                responses = [evaluate(model, {source: value})[target] for value in (0, 1)]
                if responses in ([0, 1], [1, 0]):
                    repeaters[cell] = (inputs[0], outputs[0], responses == [1, 0])
            continue
        if scan_in_pin not in inputs or scan_enable_pin not in inputs:
            latch = latch_stage(model, inputs, outputs, registers)
            if latch:
                latches[cell] = latch
            other_registers[cell] = None
            continue
        if len(registers) != 1 or registers[0]["type"] != "$_DFF_P_":
            other_registers[cell] = "is a scan cell but no single rising-edge register"
            continue
        register = registers[0]["connections"]
        state, next_state = register["Q"][0], register["D"][0]
        scan_bit = ports[scan_in_pin]["bits"][0]
        enable_bit = ports[scan_enable_pin]["bits"][0]
        others = [ports[pin]["bits"][0] for pin in inputs if pin not in (scan_in_pin, scan_enable_pin)]
        captured = set()
        for rest in (0, 1):
            for value in (0, 1):
                values = {bit: rest for bit in others}
                values.update({scan_bit: value, enable_bit: 1, state: 0})
                captured.add((value, evaluate(model, values)[next_state]))
        if captured not in ({(0, 0), (1, 1)}, {(0, 1), (1, 0)}):
            raise CheckError(f"scan cell {cell} does not capture {scan_in_pin} in shift")
        capture_inverts = (0, 1) in captured
        for pin in outputs:
            bit = ports[pin]["bits"][0]
            responses = [evaluate(model, {state: value, **{b: 0 for b in others}})[bit] for value in (0, 1)]
            if responses in ([0, 1], [1, 0]):
                scan_flops[cell] = (pin, capture_inverts != (responses == [1, 0]))
                break
        else:
            raise CheckError(f"scan cell {cell} has no output that follows its register")
    return repeaters, scan_flops, latches, other_registers


def verilog_modules(paths):
    names = set()
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read model {path}: {error.strerror}")
        names.update(re.findall(r"^\s*module\s+\\?([A-Za-z_][\w$]*)", text, re.MULTILINE))
    return names


# CHAIN TRACING
def bit_name(port, index):
    return f"{port}[{index}]"


def declared_indices(module, port):
    return [int(bit.rsplit("[", 1)[1][:-1]) if "[" in bit else 0 for bit in module.port_bits(port)]


def trace_chains(cells, assigns, module, scan_in, scan_out, repeaters, scan_flops, latches, scan_in_pin):
    loads = {}
    for number, (cell, _, pins) in enumerate(cells):
        for pin, bits in pins.items():
            for bit in bits:
                loads.setdefault(bit, []).append((number, pin))
    aliases = {}
    for target, source in assigns:
        aliases.setdefault(source, []).append(target)

    outputs = {bit: index for index, bit in module.indexed_bits(scan_out)}

    def next_stops(start):
        """Scan inputs, latch inputs and scan outputs reachable from a net through buffers and inverters."""
        stops = []
        seen = set()
        pending = [(start, False)]
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                stops.append(("port", outputs[net], inverted))
            for target in aliases.get(net, []):
                pending.append((target, inverted))
            for number, pin in loads.get(net, []):
                cell, _, pins = cells[number]
                if cell in repeaters and pin == repeaters[cell][0]:
                    output = pins.get(repeaters[cell][1], [])
                    if output:
                        pending.append((output[0], inverted != repeaters[cell][2]))
                elif cell in scan_flops and pin == scan_in_pin:
                    stops.append(("flop", number, inverted))
                elif cell in latches and pin == latches[cell][0]:
                    stops.append(("latch", number, inverted))
        return stops

    chains = []
    on_chain = set()
    input_bits = module.indexed_bits(scan_in)
    if [index for index, _ in input_bits] != sorted(outputs.values()):
        raise CheckError(f"scan inputs {scan_in} and outputs {scan_out} differ in their bits")
    for index, bit in input_bits:
        flops = []
        chain_latches = []
        order = []
        inverted = False
        net = bit
        where = bit
        while True:
            stops = next_stops(net)
            if not stops:
                raise CheckError(f"chain {index} breaks after {where}: nothing scan reads its output")
            if len(stops) > 1:
                names = ", ".join(describe(stop, cells, scan_out) for stop in stops[:4])
                raise CheckError(f"chain {index} forks after {where} into {names}")
            kind, target, through = stops[0]
            inverted = inverted != through
            if kind == "port":
                if target != index:
                    raise CheckError(f"chain {index} ends at {bit_name(scan_out, target)}")
                break
            if target in on_chain:
                raise CheckError(f"chain {index} meets {kind} {plain(cells[target][1])} a second time")
            on_chain.add(target)
            cell, name, pins = cells[target]
            # A lockup latch hands the bit on within the cycle and adds nothing to the expected length. The
            # simulation has no delays, so it catches a latch that never opens but not the hold margin it gives.
            if kind == "latch":
                _, output_pin, stage_inverts = latches[cell]
                chain_latches.append(name)
                where = f"lockup latch {plain(name)}"
            else:
                output_pin, stage_inverts = scan_flops[cell]
                flops.append(name)
                where = f"flop {plain(name)}"
            inverted = inverted != stage_inverts
            order.append(name)
            output = pins.get(output_pin, [])
            if not output:
                raise CheckError(f"chain {index} breaks at {where}: its {output_pin} is open")
            net = output[0]
        if not flops:
            raise CheckError(f"chain {index} holds no flop")
        chains.append({"index": index, "length": len(flops), "inverted": inverted, "flops": flops,
                       "latches": chain_latches, "order": order})

    scan_count = sum(1 for cell, _, _ in cells if cell in scan_flops)
    if scan_count != sum(chain["length"] for chain in chains):
        stray = [name for number, (cell, name, _) in enumerate(cells) if cell in scan_flops and number not in on_chain]
        raise CheckError(f"{len(stray)} scan flops are on no chain, first {plain(stray[0])}")
    return chains


def describe(stop, cells, scan_out):
    kind, target, _ = stop
    if kind == "port":
        return bit_name(scan_out, target)
    return plain(cells[target][1])


def read_report(path):
    """Chains of a scan report by scan input, each the names of its flops and lockup latches in order."""
    chains = {}
    counts = {}
    latches = set()
    summary = None
    current = None
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "chain":
                    match = re.fullmatch(r"\S+\[(\d+)\]", fields[1]) if len(fields) in (3, 4) else None
                    if not match or (len(fields) == 4 and not fields[3].isdigit()):
                        raise CheckError(f"{path}:{number}: unparsed chain line")
                    current = chains.setdefault(int(match.group(1)), [])
                    if len(fields) == 4:
                        counts[int(match.group(1))] = int(fields[3])
                elif fields[:2] == ["lockup", "latches"]:
                    summary = set(fields[2:])
                    current = None
                elif current is not None and len(fields) == 1:
                    current.append(fields[0].replace("\\", ""))
                elif current is not None and fields[1:] == ["(lockup", "latch)"]:
                    current.append(fields[0].replace("\\", ""))
                    latches.add(current[-1])
                else:
                    raise CheckError(f"{path}:{number}: unparsed line")
    except OSError as error:
        raise CheckError(f"cannot read scan report {path}: {error.strerror}")
    for index, count in counts.items():
        listed = sum(1 for name in chains[index] if name not in latches)
        if listed != count:
            raise CheckError(f"{path}: chain {index} lists {listed} flops, its heading says {count}")
    if summary is not None and summary != latches:
        raise CheckError(f"{path}: the lockup latches of the chains differ from its closing list")
    return chains


def first_difference(traced, listed):
    return next((step for step, pair in enumerate(zip(traced, listed)) if pair[0] != pair[1]),
                min(len(traced), len(listed)))


def compare_reports(chains, report, blocks):
    """Holds the traced chains to the order that the scan stages reported. Cells of a block instance
    are held to the block's report, segment by segment, and the level's own cells to its report."""
    own = read_report(report) if report else None
    block_reports = {path: read_report(path) for _, path in blocks}
    used = set()
    own_chains = set()
    for chain in chains:
        index = chain["index"]
        own_cells = []
        segments = []
        previous = None
        for name in chain["order"]:
            block = next(((prefix, path) for prefix, path in blocks if name.startswith(prefix)), None)
            if block is None:
                own_cells.append(plain(name))
            elif block == previous:
                segments[-1][2].append(plain(name[len(block[0]):]))
            else:
                segments.append((block[0], block[1], [plain(name[len(block[0]):])]))
            previous = block

        if own is not None and own_cells:
            listed = own.get(index)
            if listed is None:
                raise CheckError(f"chain {index} is missing from {report}")
            if own_cells != listed:
                raise CheckError(f"chain {index} differs from {report} at position {first_difference(own_cells, listed)}")
            own_chains.add(index)

        for prefix, path, names in segments:
            instance = plain(prefix[:-1])
            match = next((number for number, listed in block_reports[path].items() if listed[:1] == names[:1]), None)
            if match is None:
                raise CheckError(f"chain {index} enters {instance} at {names[0]}, which starts no chain of {path}")
            listed = block_reports[path][match]
            if names != listed:
                raise CheckError(f"chain {index} differs from chain {match} of {path} in {instance} "
                                 f"at position {first_difference(names, listed)}")
            used.add((prefix, match))

    if own is not None and set(own) != own_chains:
        raise CheckError(f"{report} lists {len(own)} chains, the netlist has {len(own_chains)}")
    for prefix, path in blocks:
        for number in block_reports[path]:
            if (prefix, number) not in used:
                raise CheckError(f"chain {number} of {path} in {plain(prefix[:-1])} lies on no chain")


# PATTERN
def pattern(index, length):
    """0011 repeated, shifted by the chain's index, then its complement."""
    half = length // 2
    first = [((step + index) >> 1) & 1 for step in range(half)]
    return first + [1 - bit for bit in first]


# BENCH
def write_bench(path, module, top, clock, holds, scan_in, scan_out, cycles, stimulus_path, trace_path):
    lines = ["`timescale 1ns / 1ps", f"module {BENCH_TOP};"]
    connections = []
    for name in module.port_order:
        direction, vector = module.ports[name]
        width = f"[{vector[0]}:{vector[1]}] " if vector else ""
        if direction == "input":
            lines.append(f"  reg {width}{name};")
        else:
            lines.append(f"  wire {width}{name};")
        connections.append(f"    .{name}({name})")
    scan_range = module.ports[scan_in][1] or (0, 0)
    lines += [
        f"  reg [{scan_range[0]}:{scan_range[1]}] stimulus [0:{cycles - 1}];",
        "  integer trace;",
        "  integer cycle;",
        "",
        f"  {top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // CLOCK",
        f"  always #{HALF_PERIOD_NS} {clock} = ~{clock};",
        "",
        "  // SHIFT",
        "  initial begin",
        f"    $readmemb(\"{stimulus_path}\", stimulus);",
        f"    trace = $fopen(\"{trace_path}\", \"w\");",
        f"    {clock} = 1'b0;",
    ]
    for name in module.port_order:
        direction, _ = module.ports[name]
        if direction == "input" and name not in (clock, scan_in):
            lines.append(f"    {name} = {holds.get(name, 0)};")
    lines += [
        f"    {scan_in} = 0;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      @(negedge {clock});",
        f"      $fdisplay(trace, \"%b\", {scan_out});",
        f"      {scan_in} = stimulus[cycle];",
        "    end",
        "    $fclose(trace);",
        f"    $display(\"scan shift: {cycles} cycles done\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def prepare(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    try:
        with open(arguments.models_json) as handle:
            models = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read cell models {arguments.models_json}: {error}")
    repeaters, scan_flops, latches, other_registers = classify(models, arguments.scan_in_pin,
                                                               arguments.scan_enable_pin)
    if not scan_flops:
        raise CheckError("the cell models hold no scan flop")

    modules = read_modules(arguments.netlist)
    module = modules.get(arguments.top)
    if module is None:
        raise CheckError(f"top module {arguments.top} is not in the netlist")
    for port in (arguments.clock, arguments.scan_in, arguments.scan_out, *arguments.hold_names):
        if port not in module.ports:
            raise CheckError(f"{arguments.top} has no port {port}")
    cells, assigns = flatten(modules, arguments.top)
    blocks = []
    for block, report in arguments.block_reports:
        names = [name for cell, name, _, _ in module.instances if cell == block]
        if not names:
            raise CheckError(f"{arguments.top} holds no instance of {block}")
        blocks += [(f"{name}/", report) for name in names]

    # MODELS FOR EVERY CELL
    known = set(models) | verilog_modules(arguments.extra_model)
    physical = set()
    for cell, name, pins in cells:
        if cell in known:
            continue
        if pins:
            raise CheckError(f"no simulation model for cell {cell} ({plain(name)})")
        physical.add(cell)
    physical_path = os.path.join(arguments.out, "physical_cells.v")
    with open(physical_path, "w") as handle:
        for cell in sorted(physical):
            handle.write(f"module {cell};\nendmodule\n")

    chains = trace_chains(cells, assigns, module, arguments.scan_in, arguments.scan_out, repeaters, scan_flops,
                          latches, arguments.scan_in_pin)
    if arguments.report or blocks:
        compare_reports(chains, arguments.report, blocks)
    lockups = {name for chain in chains for name in chain["latches"]}
    unscanned_registers = 0
    for cell, name, _ in cells:
        if cell in other_registers and name not in lockups:
            if other_registers[cell]:
                raise CheckError(f"{cell} ({plain(name)}) {other_registers[cell]}")
            unscanned_registers += 1

    # STIMULUS
    # Each half of the pattern is at least as long as the longest chain, so every flop holds both
    # halves in turn. Text columns follow the declared order of the port, in the stimulus and the trace.
    longest = max(chain["length"] for chain in chains)
    pattern_length = 8 * -(-longest // 4)
    cycles = pattern_length + longest + 2
    order = declared_indices(module, arguments.scan_in)
    streams = {chain["index"]: pattern(chain["index"], pattern_length) for chain in chains}
    stimulus_path = os.path.join(arguments.out, "stimulus.txt")
    with open(stimulus_path, "w") as handle:
        for step in range(cycles):
            row = (streams[index][step] if step < pattern_length else 0 for index in order)
            handle.write("".join(str(bit) for bit in row) + "\n")
    out_order = declared_indices(module, arguments.scan_out)

    trace_path = os.path.join(arguments.out, "trace.txt")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    bench_path = os.path.join(arguments.out, "bench.v")
    holds = dict(arguments.holds)
    write_bench(bench_path, module, arguments.top, arguments.clock, holds, arguments.scan_in, arguments.scan_out,
                cycles, stimulus_path, trace_path)
    # Fill and tap cells have no pins and nothing to simulate, but a routed netlist holds millions of them:
    # the simulated copies of the netlists leave them out.
    simulated, left_out = physical_free_copies(arguments.netlist, physical, arguments.out)
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        for path in [bench_path, *simulated, arguments.models, *arguments.extra_model, physical_path]:
            handle.write(path + "\n")

    plan = {
        "top": arguments.top,
        "cycles": cycles,
        "pattern_length": pattern_length,
        "columns": {str(index): column for column, index in enumerate(out_order)},
        "cells": len(cells),
        "unscanned_registers": unscanned_registers,
        "chains": [{"index": chain["index"], "length": chain["length"], "latches": len(chain["latches"]),
                    "inverted": chain["inverted"]} for chain in chains],
        "started": time.time(),
    }
    with open(os.path.join(arguments.out, "plan.json"), "w") as handle:
        json.dump(plan, handle, indent=1)
    total = sum(chain["length"] for chain in chains)
    print(f"scan shift: {len(chains)} chains, {total} flops, {len(lockups)} lockup latches, {len(cells)} cells, "
          f"{cycles} cycles to simulate; {left_out} instances of pinless physical cells left out of the simulation")
    return 0


PINLESS_INSTANCE = re.compile(r"^\s*(\w+)\s+\S+\s*\(\s*\)\s*;\s*$")


def physical_free_copies(netlists, physical, out):
    """Copies of the netlists without the instances of the pinless cells in physical."""
    copies = []
    left_out = 0
    for index, path in enumerate(netlists):
        copy = os.path.join(out, f"netlist_{index}.v")
        with open(path) as source, open(copy, "w") as target:
            for line in source:
                match = PINLESS_INSTANCE.match(line)
                if match and match.group(1) in physical:
                    left_out += 1
                    continue
                target.write(line)
        copies.append(copy)
    return copies, left_out


# JUDGEMENT
def judge(arguments):
    try:
        with open(os.path.join(arguments.out, "plan.json")) as handle:
            plan = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"no plan in {arguments.out}: {error}")
    trace_path = os.path.join(arguments.out, "trace.txt")
    try:
        with open(trace_path) as handle:
            rows = [line.strip() for line in handle]
    except OSError:
        raise CheckError(f"the simulation wrote no trace ({trace_path})")
    width = len(plan["chains"])
    if len(rows) != plan["cycles"]:
        raise CheckError(f"trace has {len(rows)} cycles, {plan['cycles']} were planned")
    for number, row in enumerate(rows, 1):
        if len(row) != width or set(row) - set("01xzXZ"):
            raise CheckError(f"{trace_path}:{number}: unparsed line")

    failures = []
    length = plan["pattern_length"]
    for chain in plan["chains"]:
        index = chain["index"]
        column = plan["columns"][str(index)]
        seen = "".join(row[column] for row in rows).lower()
        expected = "".join(str(bit ^ chain["inverted"]) for bit in pattern(index, length))
        delay = chain["length"]
        window = seen[delay:delay + length]
        misses = sum(1 for got, wanted in zip(window, expected) if got != wanted)
        latched = f" and {chain['latches']} lockup latches" if chain["latches"] else ""
        line = f"chain {index}: {chain['length']} flops{latched}, {'inverting' if chain['inverted'] else 'not inverting'}"
        if misses == 0:
            print(f"{line}, pattern out after {delay} cycles")
            continue
        first = next(step for step, (got, wanted) in enumerate(zip(window, expected)) if got != wanted)
        found = next((shift for shift in range(len(seen) - length + 1) if seen[shift:shift + length] == expected), None)
        flipped = "".join("1" if bit == "0" else "0" for bit in expected)
        found_flipped = next((shift for shift in range(len(seen) - length + 1) if seen[shift:shift + length] == flipped), None)
        if found is not None:
            detail = f"the pattern came out after {found} cycles"
        elif found_flipped is not None:
            detail = f"the pattern came out inverted after {found_flipped} cycles"
        else:
            detail = f"{seen.count('x') + seen.count('z')} unknown samples"
        failures.append(f"{line}: {misses} of {length} samples wrong, first at shift {first}; {detail}")

    elapsed = time.time() - plan["started"]
    for failure in failures:
        print(f"FAIL {failure}")
    total = sum(chain["length"] for chain in plan["chains"])
    print(f"scan shift: {width} chains, {total} flops, {plan['unscanned_registers']} flops outside scan, "
          f"{plan['cycles']} cycles, {elapsed:.0f} s")
    print(f"scan shift: {width - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


def hold(text):
    name, _, value = text.partition("=")
    if not name or not value.isdigit():
        raise argparse.ArgumentTypeError(f"hold '{text}' is not NAME=VALUE")
    return name, int(value)


def block_report(text):
    module, _, path = text.partition("=")
    if not module or not path:
        raise argparse.ArgumentTypeError(f"block report '{text}' is not MODULE=REPORT")
    return module, path


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare")
    first.add_argument("--netlist", action="append", required=True)
    first.add_argument("--top", required=True)
    first.add_argument("--models", required=True)
    first.add_argument("--models-json", required=True)
    first.add_argument("--extra-model", action="append", default=[])
    first.add_argument("--clock", required=True)
    first.add_argument("--hold", dest="holds", action="append", type=hold, default=[])
    first.add_argument("--scan-in", default="scan_in")
    first.add_argument("--scan-out", default="scan_out")
    first.add_argument("--scan-in-pin", default="SI")
    first.add_argument("--scan-enable-pin", default="SE")
    first.add_argument("--report")
    first.add_argument("--block-report", dest="block_reports", action="append", type=block_report, default=[])
    first.add_argument("--out", required=True)
    last = steps.add_parser("judge")
    last.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.step == "prepare":
            arguments.hold_names = [name for name, _ in arguments.holds]
            return prepare(arguments)
        return judge(arguments)
    except (CheckError, NetlistError) as error:
        print(f"FAIL scan shift: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
