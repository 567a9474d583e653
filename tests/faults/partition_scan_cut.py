# deliberate test bug: ties one scan input of a partition low in a copy of the top's placed netlist, which cuts its chain off the top's scan input
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

partitions = list(re.finditer(r"^ mcfi_section (\S+)\s+\((.*?)\);", text, re.MULTILINE | re.DOTALL))
if not partitions:
    sys.exit(f"no partition instances in {source}")
partition = partitions[len(partitions) // 2]
scan_in = re.search(r"\.scan_in\(\{(.*?)\}\)", partition.group(2), re.DOTALL)
if not scan_in:
    sys.exit(f"{partition.group(1)} has no scan_in bus")
bits = scan_in.group(1).split(",")
cut = bits[1].strip()
bits[1] = bits[1].replace(cut, "1'b0")

start = partition.start(2) + scan_in.start(1)
end = partition.start(2) + scan_in.end(1)
with open(target, "w") as handle:
    handle.write(text[:start] + ",".join(bits) + text[end:])
print(f"{cut} of {partition.group(1)} tied low in {target}")
