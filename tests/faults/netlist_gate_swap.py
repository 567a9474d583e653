# deliberate test bug: turns the first two-input AND of a copy of a netlist into an OR
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

match = re.search(r"^ AND2x2_ASAP7_75t_(\w+) ", text, re.MULTILINE)
if not match:
    sys.exit(f"no AND2x2 cell in {source}")
swapped = text[:match.start()] + f" OR2x2_ASAP7_75t_{match.group(1)} " + text[match.end():]
with open(target, "w") as handle:
    handle.write(swapped)
