# Chamois-MCFI

Chamois-MCFI is the motion-compensated frame interpolator of a 4K TV frame-rate converter. It builds
each output frame at a programmed phase between a previous and a next source frame from the motion
estimator's 8x8-block vectors, and delivers 4K240 10-bit 4:2:0 video as eight 480-pixel sections at
2 pixels per cycle of a 1.188 GHz pixel clock. The top level `mcfi_top` holds eight identical hardened
partitions `mcfi_section` (25 SRAMs each), the stripe and vector distributors, line timing, APB
registers and the display PLL `disp_pll`, on an L-shaped die in ASAP7.

![Top level after placement: eight partitions, the spine between the rows, the PLL at the south-east corner, the notch kept empty](runs/pictures/mcfi_top_placed.png)

The design is **not signed off**. The partition passes sign-off; the top level is placed but not yet
routed, and has passed only the function and early constraint checks.

## Targets and results

Figures come from the runs named in the last column; each run's record is in `runs/`.
Slack is at SS (0.63 V, 100 C) with 5% OCV, unless a corner is named. SRAM timing, power and IR rest
on the SRAMs' typical-only views and are estimates.

| target | specification | measured | run (commit) |
|---|---|---|---|
| throughput | 2 pixels per cycle | 2.000 pixels per cycle | top testbench, workload run (45a80f1) |
| quad latency, first fetch to partition port | at most 30 cycles | 28 cycles, asserted in every partition run | partition testbench (24bde82) |
| partition setup at 842 ps | slack >= 0 | +29.1 ps | section-signoff-2 (fe4a712) |
| partition hold, SS / FF | slack >= 0 | +19.0 / +5.5 ps | section-signoff-2 (fe4a712) |
| partition static IR drop | 0.5% (share of 2%) | 0.315% | section-signoff-2 (fe4a712) |
| partition utilization | 52% | 52.6% | section-signoff-2 (fe4a712) |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS | section-signoff-2 (fe4a712) |
| top setup after placement | within 42 ps of met | +22.5 ps | top placement (46253ea) |
| top sign-off | SIGNOFF PASS | not run; lock, design, bench and early checks pass | CI (fe4a712) |
| outline | L-shape, 2:1 bounding box | 1016.82 x 508.41 um, notch 40% by 50% | floorplan check (46253ea) |
| channels between partitions | at most 12 um | 11.95 um | floorplan check (46253ea) |
| PLL keep-out, 6 um | no cells, no foreign wires on M1-M7 | no cells in the ring; routing not built | floorplan check (46253ea) |
| SLVT share | at most 32% of cells | partition 5.9%, top 10.9% | own check (fe4a712) |
| top static IR drop, PLL pin drop | 1.5%, and 1% at the PLL pins | not run | open |
| port-register skew | within 5% of the period | not measured, top clock tree not built | open |
| flat timing across both levels | slack >= 0 | not run | open |
| cells | 26,000 per partition, 14,000 top (estimates) | 16,695 per partition, 13,349 top placed | section-signoff-2, top placement |

## What is closed and what is open

Closed:
- Specification, interface and review documents (`doc/`), bit-exact reference model (`model/`).
- RTL of both levels, the partition and top testbenches (twelve runs each), coverage 100% of the
  partition's lines and branches, and mutants at the partition level.
- The partition through routing, GDS and views, with SIGNOFF PASS.
- Own checks: floorplan and scan targets, scan shift through every partition chain, four-state
  outputs after reset at both levels, SLVT share, equivalence of the placed partition with its RTL.

Open:
- The top level's scan chains, clock tree (pre-trunk to the middle of the spine), routing, M8 power
  straps, GDS and its whole sign-off run.
- Top-level mutants: 23 of 30 caught against the 26 required; survivors need better tests.
- Flat timing across both levels, port-register skew, top IR drop and the PLL pin drop.
- The locked limits give port budgets to functional ports only in func mode and to scan ports only
  in shift mode; the top's constraints hold the other ports by case analysis or false path, each with
  its reason.

## Building and testing

The test command is `bash .ci/run`, which CI runs on a clean checkout. It checks that the tools are
installed, builds the partition to its routed views, and runs `make ci`: the model tests, a rebuild of
the test cases, sign-off's lock, design and bench checks at both levels, both flows through placement,
the equivalence check of the placed partition, early sign-off of both levels, and the own checks.

Other targets:
- `make section-views`: the partition from RTL to routed database, GDS and timing views.
- `make top-place`: the top's synthesis, floorplan and placement on the partition's views.
- `signoff run signoff/mcfi_section.toml`: the partition's whole sign-off run (about 11 minutes).

Tools needed: the `signoff` command, which is the project's sign-off; the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst` with their versions; OpenROAD and KLayout;
Verilator; Python 3.11 with numpy and pytest. The ASAP7 platform is read from `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, ports and registers, design review, chip integration notes |
| `rtl/` | SystemVerilog of both levels and the wrappers of SRAMs, clock gates, clock muxes and synchronizers |
| `tb/` | testbenches and simulation models of the SRAMs and the PLL |
| `model/`, `tests/cases/` | reference model and the cases it generates for the testbenches |
| `constraints/` | SDC by level and mode, and the partition budgets |
| `flow/` | layout scripts by level and stage, driven by make |
| `views/` | the PLL's LEF and Liberty, with their generator |
| `checks/`, `tests/faults/` | own checks and the faults that show each one failing |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records, layout pictures, recorded sign-off figures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
