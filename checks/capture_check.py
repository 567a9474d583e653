#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import sys
import time

from netlist import NetlistError, flatten, plain, read_modules
from scan_shift import (PINLESS_INSTANCE, CheckError, block_report, classify, compare_reports, hold,
                        physical_free_copies, trace_chains, verilog_modules)
from sram_read_flops import ListError, macro_outputs, sram_readers

# BENCH SETTINGS
NETLIST_BENCH = "capture_netlist_bench"
TIMED_BENCH = "capture_timed_bench"
RTL_BENCH = "capture_rtl_bench"
HALF_PERIOD_NS = 5
SETTLE_NS = 20
GROUP = 64  # flops a row of the state files

# The register of the synthesis tool's flop models, which the timed bench loads.
STATE = "IQ"

# SRAM MODEL STATE
# The bench writes these variables of the SRAM models by hierarchical assignment. The read register is
# what the flops sample at the capture edge; the array is loaded too, so that a capture-cycle write or
# a later read meets the same contents in both simulations.
MACRO_OUTPUT = "rd_out"
MACRO_ARRAY = "memory"
MACRO_WORDS = 256


# CHAIN POSITIONS
def stage_parities(cells, assigns, chains, repeaters, scan_flops, latches, scan_in_pin, scan_in_bits, scan_out_bits):
    """For every flop of every chain, the parity from the chain's scan input to the flop's output, and the
    parity of the whole chain. Lockup latches add to the parity but not to the positions."""
    loads = {}
    for number, (_, _, pins) in enumerate(cells):
        for pin, bits in pins.items():
            for bit in bits:
                loads.setdefault(bit, []).append((number, pin))
    aliases = {}
    for target, source in assigns:
        aliases.setdefault(source, []).append(target)
    numbers = {name: number for number, (_, name, _) in enumerate(cells)}

    def parity(start, target_number, target_pin, target_net=None):
        seen = set()
        pending = [(start, False)]
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if target_net is not None and net == target_net:
                return inverted
            for alias in aliases.get(net, []):
                pending.append((alias, inverted))
            for number, pin in loads.get(net, []):
                if number == target_number and pin == target_pin:
                    return inverted
                cell, _, pins = cells[number]
                if cell in repeaters and pin == repeaters[cell][0]:
                    output = pins.get(repeaters[cell][1], [])
                    if output:
                        pending.append((output[0], inverted != repeaters[cell][2]))
        raise CheckError(f"no path of buffers and inverters from {start} to "
                         f"{target_net or plain(cells[target_number][1]) + '/' + target_pin}")

    flops = []
    totals = {}
    for chain in chains:
        net = scan_in_bits[chain["index"]]
        inverted = False
        position = 0
        for name in chain["order"]:
            number = numbers[name]
            cell, _, pins = cells[number]
            if cell in latches:
                data_pin, output_pin, inverts = latches[cell]
                inverted ^= parity(net, number, data_pin) ^ inverts
            else:
                output_pin, inverts = scan_flops[cell]
                inverted ^= parity(net, number, scan_in_pin) ^ inverts
                flops.append({"name": name, "chain": chain["index"], "position": position,
                              "length": chain["length"], "in": inverted, "pin": output_pin})
                position += 1
            net = pins[output_pin][0]
        total = inverted ^ parity(net, None, None, scan_out_bits[chain["index"]])
        if total != chain["inverted"]:
            raise CheckError(f"chain {chain['index']}: parity {int(total)} by stage, {int(chain['inverted'])} traced")
        totals[chain["index"]] = total
    for flop in flops:
        flop["out"] = totals[flop["chain"]] ^ flop["in"]
    return flops


# CLOCK TREES
def clock_roots(cells, flops, repeaters, clock_gates, roots):
    """The clock mux that each flop's clock comes from, through buffers, inverters and clock gates."""
    drivers = {}
    for number, (cell, _, pins) in enumerate(cells):
        if cell in repeaters:
            drivers[pins.get(repeaters[cell][1], [None])[0]] = (number, repeaters[cell][0])
        elif cell in clock_gates:
            drivers[pins.get("GCLK", [None])[0]] = (number, "CLK")
    root_nets = {}
    for name in roots:
        found = [pins.get("Y", [None])[0] for _, cell_name, pins in cells if plain(cell_name) == name]
        if len(found) != 1:
            raise CheckError(f"clock mux {name} is not in the netlist")
        root_nets[found[0]] = name.split(".")[0]
    numbers = {name: number for number, (_, name, _) in enumerate(cells)}
    for flop in flops:
        net = cells[numbers[flop["name"]]][2].get("CLK", [None])[0]
        for _ in range(200):
            if net in root_nets or net not in drivers:
                break
            number, pin = drivers[net]
            net = cells[number][2].get(pin, [None])[0]
        flop["tree"] = root_nets.get(net, "other")


# NAMES
def netlist_reference(name, pin=None):
    """A hierarchical reference into the netlist below dut, with escaped names closed by a space."""
    parts = []
    for part in name.split("/"):
        parts.append(part + " " if part.startswith("\\") else part)
    reference = "dut." + ".".join(parts)
    return f"{reference}.{pin}" if pin else reference


def rtl_reference(name):
    """The RTL variable and bit of a netlist flop. Synthesis names a register by its RTL scopes joined by
    dots, the register, the element of an unpacked array, the bit of the packed value (counted over
    the whole packed value) and a suffix of its own after a dollar sign."""
    path = re.sub(r"\$_\w+$", "", ".".join(plain(part) for part in name.split("/")))
    scopes = path.split(".")
    match = re.fullmatch(r"(\w+(?:\[\d+\])*)\[(\d+)\]", scopes[-1])
    if match:
        return "dut." + ".".join(scopes[:-1] + [match.group(1)]), int(match.group(2))
    if re.fullmatch(r"\w+", scopes[-1]):
        return "dut." + path, None
    raise CheckError(f"flop {plain(name)} has a name that maps to no RTL variable")


def rtl_macro_reference(name):
    return "dut." + ".".join(plain(part) for part in name.split("/"))


# PATTERNS
def random_bits(generator, count):
    return [generator.getrandbits(1) for _ in range(count)]


def make_patterns(seeds, flops, inputs, macros):
    patterns = []
    for seed in seeds:
        generator = random.Random(seed)
        fed = random_bits(generator, len(flops))
        values = {name: generator.getrandbits(width) for name, width in inputs}
        macro_data = []
        for _, _, width in macros:
            mask = (1 << width) - 1
            macro_data.append([generator.getrandbits(64) & mask for _ in range(MACRO_WORDS + 1)])
        patterns.append({"fed": fed, "inputs": values, "macros": macro_data})
    return patterns


# BENCHES
# A netlist bit names an element of an unpacked array of single bits, or a bit of a packed value
# counted from its right-hand end; the macros choose by the declaration that the simulator sees.
PUT = ("`define CAPTURE_OFFSET(v, i) (($increment(v) == 1) ? (i) - $right(v) : $right(v) - (i))\n"
       "`define CAPTURE_FLAT(v) ($bits(v))'({>>{v}})\n"
       "`define CAPTURE_PUT(v, i, b) if ($unpacked_dimensions(v) != 0) v[i] = b; "
       "else {>>{v}} = `CAPTURE_FLAT(v) & ~(($bits(v))'(1) << `CAPTURE_OFFSET(v, i)) "
       "| (($bits(v))'(b) << `CAPTURE_OFFSET(v, i))\n"
       "`define CAPTURE_GET(v, i) 1'(($unpacked_dimensions(v) != 0) ? (($bits(v[i]) == 1) ? v[i] : 1'bx) "
       ": ((`CAPTURE_OFFSET(v, i) >= 0 && `CAPTURE_OFFSET(v, i) < $bits(v)) "
       "? (`CAPTURE_FLAT(v) >> `CAPTURE_OFFSET(v, i)) : 1'bx))\n"
       "`define CAPTURE_ONE(v) 1'(($bits(v) == 1) ? v : 1'bx)\n")


def port_declarations(module):
    lines = []
    connections = []
    for name in module.port_order:
        direction, vector = module.ports[name]
        width = f"[{vector[0]}:{vector[1]}] " if vector else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {width}{name};")
        connections.append(f"    .{name}({name})")
    return lines, connections


def macro_loads(macros, reference):
    lines = ["  task load_macros;", "    integer word;", "    begin"]
    for index, (name, _, _) in enumerate(macros):
        base = index * (MACRO_WORDS + 1)
        target = reference(name)
        lines.append(f"      {target}.{MACRO_OUTPUT} = macro_data[{base}];")
        lines.append(f"      for (word = 0; word < {MACRO_WORDS}; word = word + 1) "
                     f"{target}.{MACRO_ARRAY}[word] = macro_data[{base + 1} + word];")
    lines += ["    end", "  endtask"]
    return lines


def grouped_writes(task, handle, expressions):
    lines = [f"  task {task};", "    begin"]
    for start in range(0, len(expressions), GROUP):
        group = expressions[start:start + GROUP]
        lines.append(f"      $fwrite({handle}, \"{'%b' * len(group)}\\n\",")
        lines.append("        " + ",\n        ".join(group) + ");")
    lines += ["    end", "  endtask"]
    return lines


def input_assignments(inputs, row, indent):
    return f"{' ' * indent}{{{', '.join(name for name, _ in inputs)}}} = {row};"


def write_netlist_bench(path, module, top, arguments, flops, macros, inputs, plan, out):
    declarations, connections = port_declarations(module)
    input_width = sum(width for _, width in inputs)
    scan_range = module.ports[arguments.scan_in][1] or (0, 0)
    shift = plan["shift_cycles"]
    count = plan["shifted_patterns"]
    clock, enable = arguments.clock, arguments.scan_enable
    lines = ["`timescale 1ns / 1ps", f"module {NETLIST_BENCH};", *declarations,
             f"  reg [{scan_range[0]}:{scan_range[1]}] stimulus [0:{(count + 1) * shift - 1}];",
             f"  reg [{input_width - 1}:0] input_data [0:{plan['patterns'] - 1}];",
             f"  reg [63:0] macro_data [0:{len(macros) * (MACRO_WORDS + 1) - 1}];",
             "  integer trace;", "  integer state;", "  integer pattern;", "  integer cycle;", "",
             f"  {top} dut (", ",\n".join(connections), "  );", ""]
    lines += macro_loads(macros, netlist_reference)
    lines.append("")
    lines += grouped_writes("dump_state", "state", [netlist_reference(flop["name"], flop["pin"]) for flop in flops])
    lines += ["", "  // SHIFT, CAPTURE, SHIFT", "  initial begin",
              f"    $readmemb(\"{out}/stimulus.txt\", stimulus);",
              f"    $readmemb(\"{out}/inputs.txt\", input_data);",
              f"    trace = $fopen(\"{out}/netlist_trace.txt\", \"w\");",
              f"    state = $fopen(\"{out}/netlist_state.txt\", \"w\");",
              f"    {clock} = 1'b0;", f"    {enable} = 1'b1;"]
    for name, value in arguments.holds:
        lines.append(f"    {name} = {value};")
    lines += [f"    {arguments.scan_in} = 0;", input_assignments(inputs, "input_data[0]", 4),
              f"    for (pattern = 0; pattern <= {count}; pattern = pattern + 1) begin",
              f"      if (pattern < {count}) begin",
              input_assignments(inputs, "input_data[pattern]", 8),
              "      end",
              f"      for (cycle = 0; cycle < {shift}; cycle = cycle + 1) begin",
              "        #1;",
              f"        if (pattern > 0) $fdisplay(trace, \"%b\", {arguments.scan_out});",
              f"        {arguments.scan_in} = stimulus[pattern * {shift} + cycle];",
              f"        #{HALF_PERIOD_NS - 1} {clock} = 1'b1;",
              f"        #{HALF_PERIOD_NS} {clock} = 1'b0;",
              "      end",
              f"      if (pattern < {count}) begin",
              "        #1;",
              f"        {enable} = 1'b0;",
              f"        $readmemh($sformatf(\"{out}/macros_%0d.txt\", pattern), macro_data);",
              "        load_macros;",
              "        dump_state;",
              f"        #{HALF_PERIOD_NS - 1} {clock} = 1'b1;",
              f"        #{HALF_PERIOD_NS} {clock} = 1'b0;",
              f"        {enable} = 1'b1;",
              "      end",
              "    end",
              "    $fclose(trace);", "    $fclose(state);",
              f"    $display(\"capture netlist: {count} patterns done\");",
              "    $finish;", "  end", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# A shift with the layout's delays ran at about 0.6 s a cycle, some twenty minutes a pattern, so the
# timed bench loads each flop directly and simulates only the last shift edge and the capture edge. The
# zero-delay bench shifts the same patterns in and out through the chains.
def write_timed_bench(path, module, top, arguments, flops, macros, inputs, plan, out):
    declarations, connections = port_declarations(module)
    input_width = sum(width for _, width in inputs)
    scan_range = module.ports[arguments.scan_in][1] or (0, 0)
    count = plan["timed_patterns"]
    clock, enable = arguments.clock, arguments.scan_enable
    deposits = [f"      {netlist_reference(flop['name'], STATE)} = before_state[{number}];"
                for number, flop in enumerate(flops)]
    lines = ["`timescale 1ns / 1ps", f"module {TIMED_BENCH};", *declarations,
             f"  reg [{scan_range[0]}:{scan_range[1]}] last_scan_in [0:{count - 1}];",
             f"  reg before_state [0:{len(flops) - 1}];",
             f"  reg [{input_width - 1}:0] input_data [0:{plan['patterns'] - 1}];",
             f"  reg [63:0] macro_data [0:{len(macros) * (MACRO_WORDS + 1) - 1}];",
             "  integer state;", "  integer pattern;", "",
             f"  {top} dut (", ",\n".join(connections), "  );", ""]
    lines += macro_loads(macros, netlist_reference)
    lines += ["", "  task load_before_last_shift;", "    begin", *deposits, "    end", "  endtask", ""]
    lines += grouped_writes("dump_state", "state", [netlist_reference(flop["name"], flop["pin"]) for flop in flops])
    lines += ["", "  // LAST SHIFT EDGE AND CAPTURE WITH DELAYS",
              "  // Every flop is loaded with what it holds before the last shift edge, and the logic settles for",
              f"  // {SETTLE_NS} ns. The last shift edge and the capture edge then run at the test clock's period.",
              "  initial begin",
              f"    $readmemb(\"{out}/last_scan_in.txt\", last_scan_in);",
              f"    $readmemb(\"{out}/inputs.txt\", input_data);",
              f"    state = $fopen(\"{out}/timed_state.txt\", \"w\");",
              f"    {clock} = 1'b0;", f"    {enable} = 1'b1;"]
    for name, value in arguments.holds:
        lines.append(f"    {name} = {value};")
    lines += [f"    {arguments.scan_in} = 0;",
              f"    for (pattern = 0; pattern < {count}; pattern = pattern + 1) begin",
              input_assignments(inputs, "input_data[pattern]", 6),
              f"      $readmemb($sformatf(\"{out}/before_%0d.txt\", pattern), before_state);",
              "      #1;",
              "      load_before_last_shift;",
              f"      {arguments.scan_in} = last_scan_in[pattern];",
              f"      #{SETTLE_NS} {clock} = 1'b1;",
              f"      #{HALF_PERIOD_NS} {clock} = 1'b0;",
              "      #1;",
              f"      {enable} = 1'b0;",
              f"      $readmemh($sformatf(\"{out}/macros_%0d.txt\", pattern), macro_data);",
              "      load_macros;",
              "      dump_state;",
              f"      #{HALF_PERIOD_NS - 1} {clock} = 1'b1;",
              f"      #{HALF_PERIOD_NS} {clock} = 1'b0;",
              "      #1;",
              "      dump_state;",
              f"      {enable} = 1'b1;",
              "    end",
              "    $fclose(state);",
              f"    $display(\"capture timed: {count} patterns done\");",
              "    $finish;", "  end", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_rtl_bench(path, module, top, arguments, flops, macros, inputs, plan, out):
    declarations, connections = port_declarations(module)
    input_width = sum(width for _, width in inputs)
    count = plan["patterns"]
    clock = arguments.clock

    # One task and one function for each RTL variable, which the flops' rows call with their bit.
    variables = {}
    for flop in flops:
        variable, index = flop["rtl"]
        number, indexed = variables.setdefault(variable, (len(variables), index is not None))
        if indexed != (index is not None):
            raise CheckError(f"RTL variable {variable} is named both with and without a bit")
    accessors = []
    for variable, (number, indexed) in variables.items():
        if indexed:
            accessors += [f"  task automatic put_{number}(input integer i, input logic b);",
                          f"    `CAPTURE_PUT({variable}, i, b);", "  endtask",
                          f"  function automatic logic get_{number}(input integer i);",
                          f"    return `CAPTURE_GET({variable}, i);", "  endfunction"]
        else:
            accessors += [f"  task automatic put_{number}(input integer i, input logic b);",
                          f"    {variable} = b;", "  endtask",
                          f"  function automatic logic get_{number}(input integer i);",
                          f"    return `CAPTURE_ONE({variable});", "  endfunction"]
    loads = []
    reads = []
    for number, flop in enumerate(flops):
        variable, index = flop["rtl"]
        bit = -1 if index is None else index
        loads.append(f"      put_{variables[variable][0]}({bit}, start_state[{number}]);")
        reads.append(f"get_{variables[variable][0]}({bit})")

    lines = ["`timescale 1ns / 1ps", PUT, f"module {RTL_BENCH};", *declarations,
             f"  reg start_state [0:{len(flops) - 1}];",
             f"  reg [{input_width - 1}:0] input_data [0:{plan['patterns'] - 1}];",
             f"  reg [63:0] macro_data [0:{len(macros) * (MACRO_WORDS + 1) - 1}];",
             "  integer state;", "  integer pattern;", "",
             f"  {top} dut (", ",\n".join(connections), "  );", "", *accessors, ""]
    lines += macro_loads(macros, rtl_macro_reference)
    lines += ["", "  task load_state;", "    begin", *loads, "    end", "  endtask", ""]
    lines += ["  task count_bits;", "    integer bits;", "    integer handle;", "    begin", "      bits = 0;"]
    lines += [f"      bits = bits + $bits({variable});" for variable in variables]
    lines += [f"      handle = $fopen(\"{out}/rtl_bits.txt\", \"w\");", "      $fdisplay(handle, \"%0d\", bits);",
              "      $fclose(handle);", "    end", "  endtask", ""]
    lines += grouped_writes("dump_state", "state", reads)
    lines += ["", "  // ONE CAPTURE A PATTERN",
              "  // The chains' random contents break the design's own assertions, which say nothing here.",
              "  initial begin",
              "    $assertoff;",
              "    count_bits;",
              f"    $readmemb(\"{out}/inputs.txt\", input_data);",
              f"    state = $fopen(\"{out}/rtl_state.txt\", \"w\");",
              f"    {clock} = 1'b0;", f"    {arguments.scan_enable} = 1'b0;"]
    for name, value in arguments.holds:
        lines.append(f"    {name} = {value};")
    lines += [f"    {arguments.scan_in} = 0;",
              f"    for (pattern = 0; pattern < {count}; pattern = pattern + 1) begin",
              input_assignments(inputs, "input_data[pattern]", 6),
              "      // The registers outside scan, the reset synchronizers' first stages, take every shift edge",
              "      // with the pattern's inputs, as in the netlist. One edge before the scan state is loaded",
              "      // gives them what they then hold.",
              f"      #{HALF_PERIOD_NS} {clock} = 1'b1;",
              f"      #{HALF_PERIOD_NS} {clock} = 1'b0;",
              f"      $readmemb($sformatf(\"{out}/start_%0d.txt\", pattern), start_state);",
              f"      $readmemh($sformatf(\"{out}/macros_%0d.txt\", pattern), macro_data);",
              "      load_state;",
              "      load_macros;",
              f"      #{HALF_PERIOD_NS} {clock} = 1'b1;",
              f"      #{HALF_PERIOD_NS} {clock} = 1'b0;",
              "      dump_state;",
              "    end",
              "    $fclose(state);",
              f"    $display(\"capture rtl: {count} patterns done\");",
              "    $finish;", "  end", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# PREPARE
def prepare(arguments):
    started = time.time()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    for stale in ("netlist_trace.txt", "netlist_state.txt", "timed_state.txt", "rtl_state.txt", "rtl_bits.txt"):
        if os.path.exists(os.path.join(out, stale)):
            os.remove(os.path.join(out, stale))
    try:
        with open(arguments.models_json) as handle:
            models = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read cell models {arguments.models_json}: {error}")
    repeaters, scan_flops, latches, other_registers = classify(models, arguments.scan_in_pin,
                                                               arguments.scan_enable_pin)
    known = set(models) | verilog_modules(arguments.extra_model)
    clock_gates = verilog_modules(arguments.clock_gate_model)
    macro_pins = macro_outputs(arguments.macro_model)
    for path in arguments.macro_model:
        with open(path) as handle:
            text = handle.read()
        for variable in (MACRO_OUTPUT, MACRO_ARRAY):
            if not re.search(rf"\b{variable}\b", text):
                raise CheckError(f"SRAM model {path} has no variable {variable} to load")

    # NETLISTS WITHOUT FILL AND TAP CELLS
    # The routed netlists hold millions of pinless physical cells, which the copies leave out before
    # they are parsed.
    physical = set()
    for path in arguments.netlist:
        try:
            with open(path) as handle:
                for line in handle:
                    match = PINLESS_INSTANCE.match(line)
                    if match and match.group(1) not in known:
                        physical.add(match.group(1))
        except OSError as error:
            raise CheckError(f"cannot read netlist {path}: {error.strerror}")
    copies, left_out = physical_free_copies(arguments.netlist, physical, out)
    physical_path = os.path.join(out, "physical_cells.v")
    with open(physical_path, "w") as handle:
        for cell in sorted(physical):
            handle.write(f"module {cell};\nendmodule\n")

    modules = read_modules(copies)
    module = modules.get(arguments.top)
    if module is None:
        raise CheckError(f"top module {arguments.top} is not in the netlist")
    for port in (arguments.clock, arguments.scan_in, arguments.scan_out, arguments.scan_enable,
                 *[name for name, _ in arguments.holds]):
        if port not in module.ports:
            raise CheckError(f"{arguments.top} has no port {port}")
    cells, assigns = flatten(modules, arguments.top)
    for cell, name, pins in cells:
        if cell not in known and pins:
            raise CheckError(f"no simulation model for cell {cell} ({plain(name)})")
    blocks = []
    for block, report in arguments.block_reports:
        names = [name for cell, name, _, _ in module.instances if cell == block]
        if not names:
            raise CheckError(f"{arguments.top} holds no instance of {block}")
        blocks += [(f"{name}/", report) for name in names]

    # FLOP MODELS
    # The timed bench writes the state register of each scan flop's model, which must drive the output
    # that the chain reads.
    try:
        with open(arguments.models) as handle:
            model_text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read cell models {arguments.models}: {error.strerror}")
    for cell in sorted({cell for cell, _, _ in cells if cell in scan_flops}):
        body = re.search(rf"^module {cell}\b(.*?)^endmodule", model_text, re.MULTILINE | re.DOTALL)
        pin = scan_flops[cell][0]
        if not body or not re.search(rf"\breg {STATE};", body.group(1)) \
                or not re.search(rf"\bassign {pin} = {STATE};", body.group(1)):
            raise CheckError(f"the model of {cell} has no register {STATE} that drives {pin}")

    # CHAINS
    chains = trace_chains(cells, assigns, module, arguments.scan_in, arguments.scan_out, repeaters, scan_flops,
                          latches, arguments.scan_in_pin)
    compare_reports(chains, arguments.report, blocks)
    scan_in_bits = dict(module.indexed_bits(arguments.scan_in))
    scan_out_bits = dict(module.indexed_bits(arguments.scan_out))
    flops = stage_parities(cells, assigns, chains, repeaters, scan_flops, latches, arguments.scan_in_pin,
                           scan_in_bits, scan_out_bits)
    clock_roots(cells, flops, repeaters, clock_gates, arguments.clock_root)
    readers = sram_readers(cells, assigns, models, macro_pins, set(scan_flops))
    for flop in flops:
        flop["rtl"] = rtl_reference(flop["name"])
        flop["sram"] = flop["name"] in readers
        flop["level"] = flop["name"].split("/")[0] if "/" in flop["name"] else arguments.top
    unscanned = sum(1 for cell, name, _ in cells if cell in other_registers and cell not in latches)

    # PATTERNS
    # The flop nearest scan out leaves first, so after the shift the bit fed in cycle c lies in the flop at
    # position shift - 1 - c. Cycles before a short chain's first bit feed 0.
    macros = [(name, cell, len(pins.get(macro_pins[cell][0], []))) for cell, name, pins in cells if cell in macro_pins]
    inputs = []
    fixed = {arguments.clock, arguments.scan_in, arguments.scan_enable, *[name for name, _ in arguments.holds]}
    for name in module.port_order:
        direction, vector = module.ports[name]
        if direction == "input" and name not in fixed:
            inputs.append((name, abs(vector[0] - vector[1]) + 1 if vector else 1))
    seeds = [arguments.seed + number for number in range(max(arguments.patterns, arguments.timed_patterns))]
    patterns = make_patterns(seeds, flops, inputs, macros)
    shift = max(chain["length"] for chain in chains)
    scan_order = [index for index, _ in sorted(module.indexed_bits(arguments.scan_in), reverse=True)]
    by_chain = {}
    for number, flop in enumerate(flops):
        by_chain.setdefault(flop["chain"], {})[flop["position"]] = number
    with open(os.path.join(out, "stimulus.txt"), "w") as handle:
        for pattern in patterns[:arguments.patterns] + [None]:
            for cycle in range(shift):
                row = []
                for index in scan_order:
                    number = by_chain.get(index, {}).get(shift - 1 - cycle)
                    row.append(str(pattern["fed"][number]) if pattern and number is not None else "0")
                handle.write("".join(row) + "\n")
    # The timed bench starts one edge before the end of the shift: each flop holds what the next one down
    # the chain takes at the last edge, and scan in holds the bits of the first flops.
    with open(os.path.join(out, "last_scan_in.txt"), "w") as handle:
        for pattern in patterns[:arguments.timed_patterns]:
            handle.write("".join(str(pattern["fed"][by_chain[index][0]]) if index in by_chain else "0"
                                 for index in scan_order) + "\n")
    for number, pattern in enumerate(patterns[:arguments.timed_patterns]):
        with open(os.path.join(out, f"before_{number}.txt"), "w") as handle:
            for flop in flops:
                following = by_chain[flop["chain"]].get(flop["position"] + 1)
                value = pattern["fed"][following] ^ flop["in"] if following is not None else 0
                handle.write(f"{value}\n")
    with open(os.path.join(out, "inputs.txt"), "w") as handle:
        for pattern in patterns:
            handle.write("".join(format(pattern["inputs"][name], f"0{width}b") for name, width in inputs) + "\n")
    for number, pattern in enumerate(patterns):
        with open(os.path.join(out, f"macros_{number}.txt"), "w") as handle:
            for contents in pattern["macros"]:
                handle.write("\n".join(format(word, "016x") for word in contents) + "\n")
        # Same polarity: each flop's D takes the RTL register's next value, and its QN holds the complement.
        with open(os.path.join(out, f"start_{number}.txt"), "w") as handle:
            for flop, fed in zip(flops, pattern["fed"]):
                handle.write(f"{1 - (fed ^ flop['in'])}\n")

    # BENCHES AND FILE LISTS
    plan = {"top": arguments.top, "patterns": len(patterns), "shifted_patterns": arguments.patterns,
            "timed_patterns": arguments.timed_patterns, "seeds": seeds, "shift_cycles": shift,
            "scan_width": len(scan_order), "scan_order": scan_order,
            "unscanned_registers": unscanned, "macros": len(macros),
            "chains": [{"index": chain["index"], "length": chain["length"], "latches": len(chain["latches"]),
                        "inverted": chain["inverted"]} for chain in chains],
            "flops": [{key: flop[key] for key in ("name", "chain", "position", "length", "in", "out", "tree",
                                                    "sram", "level")} for flop in flops],
            "fed": ["".join(str(bit) for bit in pattern["fed"]) for pattern in patterns], "started": started}
    write_netlist_bench(os.path.join(out, "netlist_bench.v"), module, arguments.top, arguments, flops, macros,
                        inputs, plan, out)
    write_timed_bench(os.path.join(out, "timed_bench.v"), module, arguments.top, arguments, flops, macros,
                      inputs, plan, out)
    write_rtl_bench(os.path.join(out, "rtl_bench.sv"), module, arguments.top, arguments, flops, macros,
                    inputs, plan, out)
    with open(os.path.join(out, "netlist.f"), "w") as handle:
        for path in [os.path.join(out, "netlist_bench.v"), *copies, arguments.models,
                     *arguments.extra_model, physical_path]:
            handle.write(os.path.abspath(path) + "\n")
    with open(os.path.join(out, "timed.f"), "w") as handle:
        for path in [os.path.join(out, "timed_bench.v"), *copies, arguments.models,
                     *arguments.extra_model, physical_path]:
            handle.write(os.path.abspath(path) + "\n")
    with open(os.path.join(out, "rtl.f"), "w") as handle:
        # The top's and the partition's source lists share the package and the common modules.
        sources = list(dict.fromkeys(os.path.abspath(path) for path in arguments.rtl))
        for path in [*sources, arguments.models, *arguments.rtl_model, os.path.join(out, "rtl_bench.sv")]:
            handle.write(os.path.abspath(path) + "\n")
    with open(os.path.join(out, "plan.json"), "w") as handle:
        json.dump(plan, handle)
    sram = sum(1 for flop in flops if flop["sram"])
    print(f"capture: {len(chains)} chains, {len(flops)} flops ({sram} take SRAM read data), {len(macros)} SRAM "
          f"macros, {len(inputs)} functional inputs held; {left_out} pinless physical cells left out")
    print(f"capture: {arguments.patterns} patterns shifted through the chains in {shift} cycles each, "
          f"{arguments.timed_patterns} patterns for the timed edges; pattern n has seed {arguments.seed} + n "
          f"({', '.join(str(seed) for seed in seeds)})")
    return 0


# JUDGEMENT
METHODS = {
    "zero": "zero delay. The netlist shifts in, captures and shifts out without delays, and every flop samples "
            "its D before any flop's output moves (the flop models update without blocking), so clock tree depth "
            "and skew play no part. This run checks the capture function; it leaves out skew between the pix, "
            "pclk and refclk trees and every setup and hold.",
    "timed": "layout delays, SDF of {corner} from the sign-off parasitics at its late values. Each flop is "
             "loaded with its state one edge before the end of the shift, the last shift edge and the capture "
             "edge run with delays at the test clock's period, and the captured state is read from the flops. "
             "The shifts before and after are left to the zero-delay run. Only the {corner} late delays are "
             "simulated, so the run finds races at these delays but no hold margin, which is left to timing, "
             "and timing check violations are reported by the simulator, not turned into unknowns.",
}


def read_rows(path, count, width, what):
    try:
        with open(path) as handle:
            rows = [line.strip() for line in handle]
    except OSError:
        raise CheckError(f"the {what} simulation wrote no {os.path.basename(path)}")
    if len(rows) != count:
        raise CheckError(f"{path} has {len(rows)} rows, {count} were expected")
    for number, row in enumerate(rows, 1):
        if (width is not None and len(row) != width) or not row or set(row) - set("01xzXZ"):
            raise CheckError(f"{path}:{number}: unparsed line")
    return [row.lower().replace("z", "x") for row in rows]


def state_rows(path, dumps, count, what):
    """Flop states of each dump, written in rows of GROUP flops."""
    per_dump = -(-count // GROUP)
    rows = read_rows(path, dumps * per_dump, None, what)
    states = []
    for dump in range(dumps):
        text = "".join(rows[dump * per_dump:(dump + 1) * per_dump])
        if len(text) != count:
            raise CheckError(f"{path}: dump {dump} holds {len(text)} flops, {count} were expected")
        states.append(text)
    return states


def shifted_out(plan, rows):
    """Each flop's output after the capture, from the samples of scan out behind it."""
    columns = {index: column for column, index in enumerate(plan["scan_order"])}
    states = []
    for flop in plan["flops"]:
        sample = rows[flop["length"] - 1 - flop["position"]][columns[flop["chain"]]]
        states.append(sample if sample == "x" else str(int(sample) ^ flop["out"]))
    return "".join(states)


def compare(plan, method, pattern, shifted_in, captured, rtl):
    """Prints the verdict of one pattern; returns the flops that differ from the RTL, and whether the
    pattern failed."""
    flops = plan["flops"]
    loaded_wrong = [number for number, flop in enumerate(flops)
                    if shifted_in[number] != str(int(plan["fed"][pattern][number]) ^ flop["in"])]
    unknown = [number for number in range(len(flops)) if "x" in (captured[number], rtl[number])]
    # Same polarity: a flop's QN holds the complement of its RTL register, so equal bits differ.
    differ = [number for number in range(len(flops))
              if "x" not in (captured[number], rtl[number]) and captured[number] == rtl[number]]
    line = f"{method} pattern {pattern} (seed {plan['seeds'][pattern]})"
    if loaded_wrong:
        print(f"FAIL {line}: {len(loaded_wrong)} of {len(flops)} flops do not hold the state shifted in, "
              f"first {plain(flops[loaded_wrong[0]]['name'])}")
    if unknown:
        number = unknown[0]
        print(f"FAIL {line}: {len(unknown)} of {len(flops)} flops unknown, first {plain(flops[number]['name'])} "
              f"(netlist {captured[number]}, RTL {rtl[number]})")
    if differ:
        print(f"FAIL {line}: {len(differ)} of {len(flops)} flops differ from the RTL after the capture, "
              f"{summary(flops, differ)}")
    if not (loaded_wrong or unknown or differ):
        print(f"{line}: {len(flops)} flops equal to the RTL after the capture")
    return differ, bool(loaded_wrong or unknown or differ)


def summary(flops, numbers):
    groups = {}
    for number in numbers:
        flop = flops[number]
        level = "partitions" if flop["level"].startswith("u_section") else "top"
        key = f"{flop['tree']} tree in the {level}"
        groups[key] = groups.get(key, 0) + 1
    sram = sum(1 for number in numbers if flops[number]["sram"])
    text = ", ".join(f"{count} on the {key}" for key, count in sorted(groups.items()))
    return f"{text}; {sram} of them behind SRAM read data"


def words(text, width=110):
    """A long statement as lines of the check's output."""
    lines = [""]
    for word in text.split():
        if lines[-1] and len(lines[-1]) + len(word) + 11 > width:
            lines.append("")
        lines[-1] = f"{lines[-1]} {word}".strip()
    return "\n".join(f"capture: {line}" for line in lines)


def judge(arguments):
    out = os.path.abspath(arguments.out)
    try:
        with open(os.path.join(out, "plan.json")) as handle:
            plan = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"no plan in {out}: {error}")
    flops = plan["flops"]
    shift = plan["shift_cycles"]
    rtl = state_rows(os.path.join(out, "rtl_state.txt"), plan["patterns"], len(flops), "RTL")
    try:
        with open(os.path.join(out, "rtl_bits.txt")) as handle:
            rtl_bits = int(handle.read().strip())
    except (OSError, ValueError):
        raise CheckError("the RTL simulation wrote no count of its register bits")

    if not arguments.method:
        raise CheckError("no method to judge")
    passed = failed = 0
    for method in arguments.method:
        if method == "zero":
            count = plan["shifted_patterns"]
            trace = read_rows(os.path.join(out, "netlist_trace.txt"), count * shift, plan["scan_width"], "netlist")
            shifted_in = state_rows(os.path.join(out, "netlist_state.txt"), count, len(flops), "netlist")
            captured = [shifted_out(plan, trace[pattern * shift:(pattern + 1) * shift]) for pattern in range(count)]
        else:
            count = plan["timed_patterns"]
            dumps = state_rows(os.path.join(out, "timed_state.txt"), 2 * count, len(flops), "timed netlist")
            shifted_in, captured = dumps[0::2], dumps[1::2]
        print(words(f"{method} method, {METHODS[method].format(corner=arguments.corner)}"))
        differing = {}
        results = []
        for pattern in range(count):
            differ, fault = compare(plan, method, pattern, shifted_in[pattern], captured[pattern], rtl[pattern])
            results.append(fault)
            for number in differ:
                differing[number] = differing.get(number, 0) + 1
        ranked = sorted(differing.items(), key=lambda item: (-item[1], plain(flops[item[0]]["name"])))
        for number, patterns in ranked[:arguments.show]:
            flop = flops[number]
            print(f"  {plain(flop['name'])} ({flop['tree']} tree{', SRAM read data' if flop['sram'] else ''}) "
                  f"differs in {patterns} of {count} patterns")
        if len(ranked) > arguments.show:
            print(f"  and {len(ranked) - arguments.show} more flops")
        failed += sum(results)
        passed += len(results) - sum(results)
        print(f"capture {method}: {'FAIL' if any(results) else 'PASS'}")

    elapsed = time.time() - plan["started"]
    sram = sum(1 for flop in flops if flop["sram"])
    print(f"capture: {len(flops)} flops ({sram} behind SRAM read data), {plan['macros']} SRAM "
          f"macros loaded by backdoor, {plan['unscanned_registers']} registers outside scan not compared, "
          f"{elapsed:.0f} s")
    print(f"capture: the RTL variables of the scan flops hold {rtl_bits} bits, {rtl_bits - len(flops)} of them "
          f"without a flop in the netlist; every RTL register starts at 0 before the flops' states are loaded")
    print(f"capture: {passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare")
    first.add_argument("--netlist", action="append", required=True)
    first.add_argument("--top", required=True)
    first.add_argument("--models", required=True)
    first.add_argument("--models-json", required=True)
    first.add_argument("--extra-model", action="append", default=[])
    first.add_argument("--clock-gate-model", action="append", default=[])
    first.add_argument("--macro-model", action="append", default=[])
    first.add_argument("--rtl", action="append", required=True)
    first.add_argument("--rtl-model", action="append", default=[])
    first.add_argument("--clock", required=True)
    first.add_argument("--clock-root", action="append", required=True)
    first.add_argument("--scan-enable", default="scan_en")
    first.add_argument("--hold", dest="holds", action="append", type=hold, default=[])
    first.add_argument("--scan-in", default="scan_in")
    first.add_argument("--scan-out", default="scan_out")
    first.add_argument("--scan-in-pin", default="SI")
    first.add_argument("--scan-enable-pin", default="SE")
    first.add_argument("--report", required=True)
    first.add_argument("--block-report", dest="block_reports", action="append", type=block_report, default=[])
    first.add_argument("--patterns", type=int, default=6)
    first.add_argument("--timed-patterns", type=int, default=32)
    first.add_argument("--seed", type=int, default=1)
    first.add_argument("--out", required=True)
    last = steps.add_parser("judge")
    last.add_argument("--out", required=True)
    last.add_argument("--method", action="append", choices=sorted(METHODS), default=[])
    last.add_argument("--corner", default="")
    last.add_argument("--show", type=int, default=12)
    arguments = parser.parse_args()
    try:
        if arguments.step == "prepare":
            return prepare(arguments)
        return judge(arguments)
    except (CheckError, ListError, NetlistError) as error:
        print(f"FAIL capture: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
