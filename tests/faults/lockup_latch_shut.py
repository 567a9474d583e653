# deliberate test bug: ties the clock of the first lockup latch high in a copy of the top's placed netlist, so the latch never opens and its chain stops shifting
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

latch = re.search(r"^ DLL\w+ (scan_lockup_\d+)\s+\((.*?)\);", text, re.MULTILINE | re.DOTALL)
if not latch:
    sys.exit(f"no lockup latch in {source}")
pins, count = re.subn(r"\.CLK\([^)]*\)", ".CLK(1'b1)", latch.group(2))
if count != 1:
    sys.exit(f"{latch.group(1)} has no CLK pin")

with open(target, "w") as handle:
    handle.write(text[:latch.start(2)] + pins + text[latch.end(2):])
print(f"CLK of {latch.group(1)} tied high in {target}")
