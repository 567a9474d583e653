# deliberate test bug: ties SI of one scan flop low in a copy of a placed netlist, which cuts its chain in two
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

flops = list(re.finditer(r"^ SDFH\w+ (\S+)\s+\((.*?)\);", text, re.MULTILINE | re.DOTALL))
if len(flops) < 2:
    sys.exit(f"no scan flops in {source}")
flop = flops[len(flops) // 3]
pins, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", flop.group(2))
if count != 1:
    sys.exit(f"{flop.group(1)} has no SI pin")

with open(target, "w") as handle:
    handle.write(text[:flop.start(2)] + pins + text[flop.end(2):])
print(f"SI of {flop.group(1)} tied low in {target}")
