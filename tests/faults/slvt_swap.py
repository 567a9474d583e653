# deliberate test bug: swaps every second RVT cell of a copy of a netlist to its SLVT twin, which lifts SLVT past the limit
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

cells = list(re.finditer(r"^ (?!TAPCELL)(\w+)_ASAP7_75t_R ", text, re.MULTILINE))
if len(cells) < 2:
    sys.exit(f"no RVT cells in {source}")

pieces = []
start = 0
for cell in cells[1::2]:
    pieces.append(text[start:cell.start()])
    pieces.append(f" {cell.group(1)}_ASAP7_75t_SL ")
    start = cell.end()
pieces.append(text[start:])

with open(target, "w") as handle:
    handle.write("".join(pieces))
print(f"{len(cells) // 2} of {len(cells)} RVT cells swapped to SLVT in {target}")
