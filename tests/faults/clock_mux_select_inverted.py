# deliberate test bug: swaps the two select pins of one test clock mux in a copy of the top's netlist, so that in test mode the mux passes its functional clock, which the tester holds low, instead of test_clk
import re
import sys

source, target = sys.argv[1], sys.argv[2]
mux = sys.argv[3] if len(sys.argv) > 3 else "u_pclk_mux.u_mux"
with open(source) as handle:
    text = handle.read()

cell = re.search(rf"^ AO22\w+ \\{re.escape(mux)} +\((.*?)\);", text, re.MULTILINE | re.DOTALL)
if not cell:
    sys.exit(f"no AO22 mux {mux} in {source}")
pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", cell.group(1)))
if "A2" not in pins or "B2" not in pins:
    sys.exit(f"{mux} has no select pins A2 and B2")
other = {"A2": "B2", "B2": "A2"}
swapped = re.sub(r"\.(A2|B2)\(([^)]*)\)", lambda pin: f".{pin.group(1)}({pins[other[pin.group(1)]]})", cell.group(1))

with open(target, "w") as handle:
    handle.write(text[:cell.start(1)] + swapped + text[cell.end(1):])
print(f"select pins A2 ({pins['A2']}) and B2 ({pins['B2']}) of {mux} swapped in {target}")
