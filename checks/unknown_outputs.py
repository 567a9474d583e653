#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

BENCH_TOP = "unknown_outputs_bench"
CONTROL = r"valid|ready|credit|row_done|^stat_|pslverr|^scan_out|^pix_clk_out"

# Each output follows the first rule whose pattern matches its name. A domain names the clock at
# whose rising edge its outputs are sampled, and the fewest samples that count as a check.
LEVELS = {
    "section": {
        "top": "mcfi_section",
        "stimulus": "checks/unknown_section.svh",
        "domains": {"pix": ("clk", 1500)},
        "rules": [
            ("^quad_data$", "data", "pix", "quad_valid"),
            (CONTROL, "control", "pix", None),
        ],
    },
    "top": {
        "top": "mcfi_top",
        "stimulus": "checks/unknown_top.svh",
        "domains": {"pix": ("pix_clk_out[2]", 500), "apb": ("pclk", 200)},
        "rules": [
            ("^sec_data$", "data", "pix", "sec_valid"),
            ("^apb_prdata$", "data", "apb", "apb_psel && apb_penable && apb_pready && !apb_pwrite"),
            ("^apb_|^pix_clk_out|^scan_out", "control", "apb", None),
            (CONTROL, "control", "pix", None),
        ],
    },
}


class CheckError(Exception):
    pass


def read_ports(path, top):
    try:
        with open(path) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read the port list {path}: {error}")
    if top not in modules:
        raise CheckError(f"{path} has no module {top}")
    ports = []
    for name, port in modules[top]["ports"].items():
        if port["direction"] not in ("input", "output"):
            raise CheckError(f"port {name} is {port['direction']}, which the bench does not drive")
        if port.get("upto") or port.get("offset"):
            raise CheckError(f"port {name} is not numbered from 0 downward")
        ports.append((name, port["direction"], len(port["bits"])))
    return ports


def rule_for(level, name):
    for pattern, kind, domain, qualifier in level["rules"]:
        if re.search(pattern, name):
            return kind, domain, qualifier
    raise CheckError(f"output {name} matches no rule, so it is neither control nor data")


def declaration(kind, name, width):
    return f"  {kind} {'[' + str(width - 1) + ':0] ' if width > 1 else ''}{name};"


def write_bench(path, level, ports, stimulus):
    widths = {name: width for name, _, width in ports}
    lines = ["`timescale 1ps / 1ps", f"module {BENCH_TOP};", "", "  // PORTS"]
    for name, direction, width in ports:
        lines.append(declaration("logic" if direction == "input" else "wire", name, width))
    lines += ["", f"  {level['top']} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for name, _, _ in ports))
    lines += ["  );", "", "  // CHECK WINDOWS"]
    for domain in level["domains"]:
        lines.append(f"  bit check_{domain} = 1'b0;")

    # MONITORS
    summaries = []
    for name, direction, width in ports:
        if direction != "output":
            continue
        kind, domain, qualifier = rule_for(level, name)
        clock = level["domains"][domain][0]
        lines += ["", f"  int unsigned samples_{name};", f"  int unsigned unknown_{name};",
                  f"  longint first_{name} = -1;"]
        if kind == "control":
            lines += [
                f"  always @(posedge {clock}) if (check_{domain}) begin",
                f"    samples_{name}++;",
                f"    if ($isunknown({name})) begin",
                f"      unknown_{name}++;",
                f"      if (first_{name} < 0) first_{name} = $time;",
                f"      if (unknown_{name} <= 4) $display(\"unknown outputs: %0t ps {name} = %b\", $time, {name});",
                "    end",
                "  end",
            ]
            summaries.append(f"    $display(\"unknown outputs: control {name} samples %0d unknown %0d first %0d\", "
                             f"samples_{name}, unknown_{name}, first_{name});")
            continue
        if qualifier in widths:
            lanes = widths[qualifier]
            if width % lanes:
                raise CheckError(f"{name} of {width} bits does not split into the {lanes} bits of {qualifier}")
            slices = [(f"{qualifier}[{lane}]" if lanes > 1 else qualifier,
                       f"{name}[{lane * (width // lanes)} +: {width // lanes}]") for lane in range(lanes)]
        else:
            slices = [(f"({qualifier})", name)]
        lines.append(f"  always @(posedge {clock}) if (check_{domain}) begin")
        for condition, part in slices:
            lines += [
                f"    if ({condition} === 1'b1) begin",
                f"      samples_{name}++;",
                f"      if ($isunknown({part})) begin",
                f"        unknown_{name}++;",
                f"        if (first_{name} < 0) first_{name} = $time;",
                f"        if (unknown_{name} <= 4) $display(\"unknown outputs: %0t ps {part} = %h while valid\", "
                f"$time, {part});",
                "      end",
                "    end",
            ]
        lines.append("  end")
        summaries.append(f"    $display(\"unknown outputs: data {name} samples %0d unknown %0d first %0d\", "
                         f"samples_{name}, unknown_{name}, first_{name});")

    # END OF RUN
    lines += ["", "  task automatic finish_check();"]
    lines += summaries
    lines += [
        "    $display(\"unknown outputs: end at %0t ps\", $time);",
        "    $finish;",
        "  endtask",
        "",
        "  task automatic stop_check(input string reason);",
        "    $display(\"unknown outputs: stopped at %0t ps: %s\", $time, reason);",
        "    $finish;",
        "  endtask",
        "",
        f"  `include \"{stimulus}\"",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def prepare(arguments):
    level = LEVELS[arguments.level]
    if not os.path.isfile(level["stimulus"]):
        raise CheckError(f"missing stimulus {level['stimulus']}")
    for source in [*arguments.source, *arguments.model]:
        if not os.path.isfile(source):
            raise CheckError(f"missing source {source}")
    os.makedirs(arguments.out, exist_ok=True)
    for stale in ("simulation.log", "status"):
        if os.path.exists(os.path.join(arguments.out, stale)):
            os.remove(os.path.join(arguments.out, stale))
    ports = read_ports(arguments.ports, level["top"])
    bench = os.path.join(arguments.out, "bench.sv")
    write_bench(bench, level, ports, level["stimulus"])
    files = []
    for path in [*arguments.source, *arguments.model, bench]:
        if path not in files:
            files.append(path)
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    outputs = sum(1 for _, direction, _ in ports if direction == "output")
    print(f"unknown outputs: {arguments.level} bench for {level['top']} with {outputs} outputs watched")
    return 0


def judge(arguments):
    level = LEVELS[arguments.level]
    log = os.path.join(arguments.out, "simulation.log")
    try:
        with open(log) as handle:
            text = handle.read()
    except OSError:
        raise CheckError(f"no simulation log {log}")
    stopped = re.search(r"^unknown outputs: stopped at (\d+) ps: (.*)$", text, re.MULTILINE)
    if stopped:
        raise CheckError(f"the bench stopped at {stopped.group(1)} ps: {stopped.group(2)}")
    end = re.search(r"^unknown outputs: end at (\d+) ps$", text, re.MULTILINE)
    if not end:
        raise CheckError(f"the simulation did not reach the end of the bench, see {log}")
    ports = read_ports(arguments.ports, level["top"])
    found = {match.group(2): (match.group(1), int(match.group(3)), int(match.group(4)), int(match.group(5)))
             for match in re.finditer(r"^unknown outputs: (control|data) (\w+) samples (\d+) unknown (\d+) "
                                      r"first (-?\d+)$", text, re.MULTILINE)}
    failures = []
    for name, direction, width in ports:
        if direction != "output":
            continue
        kind, domain, _ = rule_for(level, name)
        if name not in found:
            failures.append(f"{name}: no summary in {log}")
            continue
        _, samples, unknown, first = found[name]
        print(f"{kind:8} {name:14} {width:4} bits  {samples:6} samples  {unknown:4} unknown")
        if unknown:
            failures.append(f"{name}: {unknown} unknown samples, first at {first} ps")
        elif kind == "control" and samples < level["domains"][domain][1]:
            failures.append(f"{name}: only {samples} samples, {level['domains'][domain][1]} wanted")
    status_path = os.path.join(arguments.out, "status")
    try:
        with open(status_path) as handle:
            status = int(handle.read())
    except (OSError, ValueError):
        raise CheckError(f"no exit status of the simulation in {status_path}")
    if status:
        failures.append(f"the simulation ended with status {status}, an error or a failed assertion, see {log}")
    for line in re.findall(r"^unknown outputs: traffic: .*$", text, re.MULTILINE):
        print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    checked = sum(1 for _, direction, _ in ports if direction == "output") + 1
    print(f"unknown outputs: {arguments.level}, run ended at {int(end.group(1)) / 1000:.1f} ns")
    print(f"unknown outputs: {checked - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare")
    first.add_argument("--source", action="append", default=[])
    first.add_argument("--model", action="append", default=[])
    last = steps.add_parser("judge")
    for step in (first, last):
        step.add_argument("--level", choices=sorted(LEVELS), required=True)
        step.add_argument("--ports", required=True)
        step.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.step == "prepare":
            return prepare(arguments)
        return judge(arguments)
    except CheckError as error:
        print(f"FAIL unknown outputs: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
