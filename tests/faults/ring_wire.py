# deliberate test bug: gives the first routed net that does not reach the PLL a piece of M3 inside the PLL's keep-out ring
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    lines = handle.readlines()

# PLL PLACE
place = next(re.search(r"\(\s*(\d+)\s+(\d+)\s*\)", line) for line in lines if line.lstrip().startswith("- u_pll disp_pll "))
x, y = int(place.group(1)), int(place.group(2))

# FIRST FOREIGN NET
in_nets = False
for index, line in enumerate(lines):
    if line.startswith("NETS "):
        in_nets = True
    elif in_nets and line.lstrip().startswith("- "):
        start = index
    elif in_nets and "+ ROUTED" in line:
        statement = "".join(lines[start:index])
        if "( u_pll " not in statement:
            lines.insert(index + 1, f"      NEW M3 ( {x - 3000} {y + 1000} ) ( * {y + 3000} )\n")
            name = lines[start].split()[1]
            break
else:
    sys.exit("ring wire: no routed net found")

with open(target, "w") as handle:
    handle.writelines(lines)
print(f"ring wire: {name} given a piece of M3 at {(x - 3000) / 1000:.3f} um, 3 um west of the PLL")
