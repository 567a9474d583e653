# deliberate test bug: removes one hold buffer on a path between flops of two test clock trees in a copy of the top's netlist, so that the capturing flop sees the launching flop's new value sooner
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--hold-name", default=r"(^|_)hold_?\d+$", help="pattern of the hold buffers' instance names")
parser.add_argument("--root", action="append", default=[])
arguments = parser.parse_args()
roots = arguments.root or ["u_pix_clock_mux.u_mux", "u_pclk_mux.u_mux", "u_refclk_mux.u_mux"]
with open(arguments.source) as handle:
    text = handle.read()

# INSTANCES WITH PINS
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
REGISTERS = ("SDFH", "DFF", "DLL", "DHL", "ICG")
instances = {}
drivers = {}
loads = {}
for match in re.finditer(r"^ (\w+) (\\?\S+)\s+\(([^;]*?)\);", text, re.MULTILINE):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
    if not pins:
        continue
    name = match.group(2).lstrip("\\")
    instances[name] = (match.group(1), pins, match)
    for pin, net in pins.items():
        if pin in OUTPUTS:
            drivers[net] = name
        else:
            loads.setdefault(net, []).append((name, pin))


def flop(name):
    return instances[name][0].startswith(("SDFH", "DFF"))


def logic(name):
    cell = instances[name][0]
    return not cell.startswith(REGISTERS) and cell[0].isupper()


# CLOCK TREES
# A clock pin reaches its tree's mux through buffers, inverters and clock gates.
root_nets = {}
for root in roots:
    if root not in instances:
        sys.exit(f"no clock mux {root} in {arguments.source}")
    root_nets[instances[root][1]["Y"]] = root


def tree(name):
    net = instances[name][1].get("CLK")
    for _ in range(200):
        if net in root_nets:
            return root_nets[net]
        driver = drivers.get(net)
        if driver is None:
            return None
        cell, pins, _ = instances[driver]
        net = pins.get("CLK") if cell.startswith("ICG") else pins.get("A")
    return None


# CONES
# The launching flops behind a hold buffer and the capturing flops after it, through logic alone.
def launching(net):
    found, seen, pending = set(), set(), [net]
    while pending:
        net = pending.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        driver = drivers[net]
        if flop(driver):
            found.add(driver)
        elif logic(driver):
            pending += [source for pin, source in instances[driver][1].items() if pin not in OUTPUTS]
    return found


def capturing(net):
    found, seen, pending = set(), set(), [net]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            if flop(name) and pin == "D":
                found.add(name)
            elif logic(name):
                pending += [output for pin, output in instances[name][1].items() if pin in OUTPUTS]
    return found


# CROSSINGS WITH HOLD BUFFERS
candidates = []
for name in sorted(instances):
    cell, pins, _ = instances[name]
    if not re.search(arguments.hold_name, name) or "A" not in pins or "Y" not in pins:
        continue
    launch_trees = {tree(launch): launch for launch in launching(pins["A"])}
    for capture in sorted(capturing(pins["Y"])):
        other = [launch for launch_tree, launch in launch_trees.items() if launch_tree and launch_tree != tree(capture)]
        if other and tree(capture):
            candidates.append((name, other[0], capture))
            break
if not candidates:
    sys.exit(f"no hold buffer on a path between two test clock trees in {arguments.source}")
buffer, launch, capture = candidates[0]

# BYPASS
# The buffer goes, and its loads take its input net.
_, pins, match = instances[buffer]
output, feed = pins["Y"], pins["A"]
text = text[:match.start()] + text[match.end():].lstrip("\n")
text, count = re.subn(rf"\(\s*{re.escape(output)}\s*\)", f"({feed})", text)
with open(arguments.target, "w") as handle:
    handle.write(text)
print(f"hold buffer {buffer} removed between {launch} ({tree(launch)}) and {capture} ({tree(capture)}), "
      f"{count} loads moved to {feed}, {len(candidates)} such buffers in all, in {arguments.target}")
