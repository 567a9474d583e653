# deliberate test bug: drops the reset of the window writer's buffer count in a copy of the RTL, so win_credit stays unknown
import shutil
import sys

source, target = sys.argv[1], sys.argv[2]
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target)

path = f"{target}/section/mcfi_section_window_writer.sv"
with open(path) as handle:
    lines = handle.readlines()
kept = [line for line in lines if line.strip() != "count <= 4'd0;"]
if len(kept) != len(lines) - 1:
    sys.exit(f"no single reset of count in {path}")

with open(path, "w") as handle:
    handle.writelines(kept)
print(f"reset of count dropped in {path}")
