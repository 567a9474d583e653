# Chamois-MCFI

Chamois-MCFI is the motion-compensated frame interpolator of a 4K TV frame-rate converter. It builds
each output frame at a programmed phase between a previous and a next source frame from the motion
estimator's 8x8-block vectors, and delivers 4K240 10-bit 4:2:0 video as eight 480-pixel sections at
2 pixels per cycle of a 1.188 GHz pixel clock. The top level `mcfi_top` holds eight identical hardened
partitions `mcfi_section` (25 SRAMs each), the stripe and vector distributors, line timing, APB
registers and the display PLL `disp_pll`, on an L-shaped die in ASAP7.

![Top level after routing: eight partitions, the spine between the rows, the PLL at the south-east corner, the notch kept empty](runs/pictures/mcfi_top_routed.png)

The design is **not signed off**. The partition passes sign-off. The top is routed to GDS with no
router or DRC violation, and its last whole sign-off run (top-signoff-2, commit 0087e65) failed on
setup at SS, the PLL pin drop, and two items of that run's set-up (see `signoff/pending`).

## Targets and results

Figures come from the runs named in the last column; each run's record is in `runs/`.
Slack is at SS (0.63 V, 100 C) with 5% OCV, unless a corner is named. SRAM timing, power and IR rest
on the SRAMs' typical-only views and are estimates.

| target | specification | measured | run (commit) |
|---|---|---|---|
| throughput | 2 pixels per cycle | 2.000 pixels per cycle | top-signoff-2 bench (0087e65) |
| quad latency, first fetch to partition port | at most 30 cycles | 28 cycles, asserted in every partition run | partition testbench (24bde82) |
| partition setup at 842 ps | slack >= 0 | +29.1 ps | section-signoff-3 (d986a73) |
| partition hold, SS / FF | slack >= 0 | +19.0 / +5.5 ps | section-signoff-3 (d986a73) |
| partition static IR drop | 0.5% (share of 2%) | 0.315% | section-signoff-3 (d986a73) |
| partition utilization | 52% | 52.6% | section-signoff-3 (d986a73) |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS | section-signoff-3 (d986a73) |
| top setup, func | slack >= 0 | -66.9 ps at SS (48 endpoints), +135.2 ps at FF | top-signoff-2 (0087e65) |
| top hold, func and shift | slack >= 0 | +25.0 ps at SS, +10.0 ps at FF | top-signoff-2 (0087e65) |
| top routing and DRC | no violation | 0 router violations, 0 DRC markers judged | top-signoff-2 (0087e65) |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, ir, levels, faults | top-signoff-2 (0087e65) |
| port-register skew | within 42 ps of the mean | 17.8 / 17.6 / 15.8 ps at SS / TT / FF | own check, top-route-2 (fd8ef9a) |
| top static IR drop | 1.5% | 3.10% at the PLL, partitions' power not counted | top-signoff-2 (0087e65) |
| PLL pin drop | 1% | 3.10% VDD, 2.31% VSS | own check on top-signoff-2 |
| flat timing across both levels | slack >= 0 | func SS -47.1 / hold -53.4 ps | own check on top-signoff-1 |
| coverage, lines and branches | 90% | top 99.7%, partition 100% | top-signoff-2, section-signoff-3 |
| mutants | locked bars | top 30/30 and 20/20, partition passing | top-signoff-2, CI |
| outline | L-shape, 2:1 bounding box | 1016.82 x 508.41 um, notch 40% by 50% | floorplan check (CI) |
| channels between partitions | at most 12 um | 11.95 um | floorplan check (CI) |
| PLL keep-out, notch | no cells, no foreign wires on M1-M7 | none (15 PLL nets cross the ring) | own check, top-route-2 |
| SLVT share | at most 32% of cells | partition 5.5%, top 20.7%, overall 7.3% | own check on the routed netlists |
| cells | 26,000 per partition, 14,000 top (estimates) | 16,695 per partition, 19,537 top routed | section-signoff-3, top-signoff-2 |

## What is closed and what is open

Closed:
- Specification, interface and review documents (`doc/`), bit-exact reference model (`model/`).
- RTL of both levels, frozen at b35800e with one later change (4b3e0e1, the reset synchronizers'
  test bypass, from the crossings report); both testbenches with twelve runs each, coverage and
  mutants at both levels, all in CI.
- The partition through routing, GDS and views, with SIGNOFF PASS.
- The top through scan (36 chains, lockup latches), the pix_clk pre-trunk and branches, routing,
  fill, extraction and GDS; structure, crossings, gatesim, placement, grid, routing, DRC, LVS,
  clocks and electrical pass.
- Own checks: floorplan and chain tracing, routed keep-out and notch, scan shift through all 36
  chains, four-state outputs after reset, SLVT share, port-register skew, PLL pin drop, flat timing,
  equivalence of the placed partition; each has a fault that makes it fail.

Open (each row in `signoff/pending`):
- Top setup at SS: the clock latency of about 780 ps that the src inputs, the broadcasts to the
  partitions and the forwarded clocks do not share costs them the 5% derate; flat timing shows the
  same paths.
- The PLL pin drop and the top's IR run with the partitions' power counted.
- The top's next whole run must see the partition's own run in its build folder (levels, power).

## Building and testing

The test command is `bash .ci/run`, which CI runs on a clean checkout. It checks that the tools are
installed, builds the partition to its routed views, and runs `make ci`: the model tests, a rebuild of
the test cases, sign-off's lock, design and bench checks at both levels, both flows through placement,
the mutants of both levels, the equivalence check of the placed partition, early sign-off of both
levels, and the own checks. A clean checkout passed it in 10 minutes.

Other targets:
- `make section-views`: the partition from RTL to routed database, GDS and timing views.
- `make top-place`: the top's synthesis, floorplan and placement on the partition's views.
- `make top-final`: the top from RTL to GDS on the partition's views (about five minutes).
- `make signoff`: both levels to GDS, both whole sign-off runs and every own check.
- `signoff run signoff/mcfi_section.toml`: the partition's whole sign-off run (about 11 minutes);
  the top's takes about an hour.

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
