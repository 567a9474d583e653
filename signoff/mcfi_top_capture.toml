include = ["signoff/mcfi_top.limits.toml", "signoff/mcfi_top.sources.toml", "signoff/mcfi_top.common.toml"]
design = "designs/mcfi_top_eco.json"
patience = 3

# Release 1.2: release 1.1's layout with the capture legs and hold cells, made by 'make capture-final'. The RTL
# is release 1.1's patched copy, made by 'make eco-sources'. A trial layout in another build folder is judged
# with -D capture_build=FOLDER.
[vars]
eco_build = "build/eco"
capture_build = "build/capture"

[files]
synth = "$eco_build/synth-top/synth/mcfi_top.v"
def = "$capture_build/6_final.def"
gds = "$capture_build/6_final.gds"

[[mode]]
name = "capture"
sdc = ["constraints/mcfi_top.capture.sdc"]

# FROZEN
# Release 1.1's routed layout, as 'make eco-final' rebuilds it.
[frozen]
start = "build/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# GOALS OF THE ECO
# Fill is not counted among the cells. The ceiling on added cells is derived in runs/capture-1.rst.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 825
