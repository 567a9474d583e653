#!/usr/bin/env python3
import re
import sys


def instance_span(text, pattern):
    match = re.search(r"^\s*\w+\s+\\?(" + pattern + r"\S*)\s*\(", text, re.MULTILINE)
    if not match:
        sys.exit(f"reset spread fault: no instance matches {pattern}")
    end = text.index(";", match.end())
    return match.start(), end


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()

    start, end = instance_span(text, r"u_reset_gen\.u_pin_sync\.first_stage")
    output = re.search(r"\.QN?\(([^)]+)\)", text[start:end])
    if not output:
        sys.exit("reset spread fault: the pix pin's first stage has no output pin")
    net = output.group(1).strip()

    start, end = instance_span(text, r"u_pclk_reset_sync\.decision")
    cell = text[start:end]
    changed, count = re.subn(r"\.D\([^)]+\)", f".D({net})", cell)
    if count != 1:
        sys.exit("reset spread fault: the pclk decision flop has no single D pin")
    with open(target, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    print(f"reset spread fault: the pclk decision flop now samples {net}")


if __name__ == "__main__":
    main()
