#!/usr/bin/env python3
# deliberate test bug: the PLL's VDD pins sag to 1.5% below the 0.7 V supply in the drop tables of FOLDER
import sys
from pathlib import Path

SAG_VOLTS = 0.6895

# TABLE
table = Path(sys.argv[1]) / "VDD.voltage.csv"
lines = table.read_text().splitlines(keepends=True)
changed = 0
for index, line in enumerate(lines):
    fields = line.rstrip("\n").split(",")
    if fields[0] == "u_pll" and fields[1] == "VDD":
        fields[-1] = f"{SAG_VOLTS:.6f}"
        lines[index] = ",".join(fields) + "\n"
        changed += 1
if not changed:
    sys.exit(f"pll ir sag: no VDD row of u_pll in {table}")
table.write_text("".join(lines))
print(f"pll ir sag: {changed} VDD rows of u_pll set to {SAG_VOLTS} V in {table}")
