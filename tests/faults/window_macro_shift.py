# deliberate test bug: moves the first window SRAM of a copy of a placed DEF 5 um east, out of its column
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

match = re.search(r"(- \S+ fakeram_256x64 \+ \w+ \( )(\d+) (\d+)", text)
if not match:
    sys.exit(f"no window SRAM in {source}")
moved = text[:match.start(2)] + str(int(match.group(2)) + 5000) + text[match.end(2):]
with open(target, "w") as handle:
    handle.write(moved)
