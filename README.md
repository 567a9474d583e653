# Chamois-MCFI

Chamois-MCFI is the motion-compensated frame interpolator of a 4K TV frame-rate converter. It builds
each output frame at a programmed phase between a previous and a next source frame from the motion
estimator's 8x8-block vectors, and delivers 4K240 10-bit 4:2:0 video as eight 480-pixel sections at
2 pixels per cycle of a 1.188 GHz pixel clock. The top level `mcfi_top` holds eight identical hardened
partitions `mcfi_section` (25 SRAMs each), the stripe and vector distributors, line timing, APB
registers and the display PLL `disp_pll`, on an L-shaped die in ASAP7.

![Top level after routing: eight partitions, the spine between the rows, the PLL at the south-east corner, the notch kept empty](runs/pictures/mcfi_top_routed.png)

Both levels are **signed off**: the partition passes sign-off (section-signoff-5) and so does the top
(top-signoff-6, SIGNOFF PASS, on the layout of commit b50ffc4 with the sign-off configuration of
0446584), in both modes, func and shift, at SS, TT and FF. `signoff/pending` is empty. What the
figures rest on, and the known weaknesses, are listed under what is open below.

## Targets and results

Figures come from the runs named in the last column; each run's record is in `runs/`. The top's
figures are from the layout of commit b50ffc4 (built again from 37de98b with four threads, the flow
gave the same routed DEF) and the partition's from its layout of fe4a712, built again at b50ffc4.
Slack is at SS (0.63 V, 100 C) with 5% OCV, unless a corner is named. SRAM timing, power and IR rest
on the SRAMs' typical-only views and are estimates.

| target | specification | measured | run (commit) |
|---|---|---|---|
| throughput | 2 pixels per cycle | 2.000 pixels per cycle | top-signoff-6 bench |
| quad latency, first fetch to partition port | at most 30 cycles | 28 cycles, asserted in every partition run | partition testbench (24bde82) |
| partition setup at 842 ps | slack >= 0 | +29.1 ps | section-signoff-5 (b50ffc4) |
| partition hold, FF | slack >= 0 | +5.5 ps | section-signoff-5 (b50ffc4) |
| partition static IR drop | 0.5% (share of 2%) | 0.272% VDD, 0.315% VSS | section-signoff-5 (b50ffc4) |
| partition utilization | 52% | 52.6% | section-signoff-5 (b50ffc4) |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS | section-signoff-5 (b50ffc4) |
| top setup, func and shift | slack >= 0 | +13.2 ps at SS | top-signoff-6 (layout of b50ffc4) |
| top hold, func and shift | slack >= 0 | +11.5 ps | top-signoff-6 (layout of b50ffc4) |
| top routing and DRC | no violation | 0 DRC markers, 0 router markers | top-signoff-6 (layout of b50ffc4) |
| top electrical (slew, capacitance) | Liberty and SDC limits | no pin over | top-signoff-6 (layout of b50ffc4) |
| top static IR drop | 1.5% | 1.19% VDD (8.35 mV), 1.17% VSS (8.21 mV), 1,039.6 mW | top-signoff-6 (layout of b50ffc4) |
| PLL pin drop | 1% | 0.887% VDD, 0.118% VSS | own check on top-signoff-6 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS | top-signoff-6 (layout of b50ffc4, configuration of 0446584) |
| port-register skew | within 42 ps of the mean | 26.8 ps at worst (src, FF) | own check on build/top (b50ffc4) |
| forwarded clock pins | within 42 ps of their interface's port registers | 19.9 ps at worst (pix_clk_out[0], FF) | own check on build/top (b50ffc4) |
| flat timing across both levels | slack >= 0 | func SS setup +13.9 ps, func FF hold +11.7 ps, shift SS hold +40.8 ps, shift FF hold +14.4 ps | own check on top-signoff-5 (b50ffc4) |
| coverage, lines and branches | 90% | top 99.7% lines, 99.7% branches, partition 100% | top-signoff-6, section-signoff-5 |
| mutants | locked bars | passing at both levels | top-signoff-6, section-signoff-5, CI |
| outline | L-shape, 2:1 bounding box | 1016.82 x 508.41 um, notch 40% by 50% | floorplan check (CI) |
| channels between partitions | at most 12 um | 11.95 um | floorplan check (CI) |
| PLL keep-out, notch | no cells, no foreign wires on M1-M7 | none (15 PLL nets cross the ring) | own check on build/top (b50ffc4) |
| SLVT share | at most 32% of cells | partition 5.5%, top 17.8%, overall 7.1% | own check on the routed netlists (b50ffc4) |
| cells | 26,000 per partition, 14,000 top (estimates) | 16,695 per partition, 19,513 top, 153,073 in all, routed | section-signoff-5, top-signoff-6 |

## What is closed and what is open

Closed:
- Specification, interface and review documents (`doc/`), bit-exact reference model (`model/`).
- RTL of both levels, frozen at b35800e with one later change (4b3e0e1, the reset synchronizers'
  test bypass, from the crossings report); both testbenches with twelve runs each, coverage and
  mutants at both levels, all in CI.
- The partition through routing, GDS and views, with SIGNOFF PASS (section-signoff-5).
- The top through scan (36 chains, lockup latches), the pix_clk pre-trunk and branches, the power
  grid from M6 pins to the M9 feed points, routing, an ECO on the routed database, fill, extraction
  and GDS. Every sign-off group passes (top-signoff-6), setup, hold, electrical, static
  IR drop, DRC, LVS, routing and the levels check among them.
- Own checks, run on the placed and routed layouts of b50ffc4 and on the sign-off outputs: floorplan
  and chain tracing, routed keep-out and notch, scan shift through all 36 chains, four-state outputs
  after reset, SLVT share, port-register skew with the forwarded clock pins, PLL pin drop, flat
  timing; and the equivalence of the placed partition in CI. Each has a fault that makes it fail.

Open and known weaknesses:
- Nothing is pending in sign-off at either level.
- The SRAMs have typical-only timing views and the PLL abstract views written here from the analog
  team's figures, so paths into them, their power and the drop are estimates.
- The shift mode's false path to the scan flops' D pins rests on the cell's function with scan_en
  held at 1 (QN = !(SE ? SI : D)); the scan shift check flushes every chain in that mode, and no
  formal proof was run.
- Sign-off's DRC deck runs on a sample of the top's windows (1,041 of 5,202), as the command does by
  default; other windows were not checked in these runs.
- The layout tool's timer gives constant nets almost no slew, so the scan enable tree is repaired in
  the ECO with its case analysis lifted (b50ffc4); other case-constant nets are left to sign-off's
  electrical check, which passes.

## Building and testing

The test command is `bash .ci/run`, which CI runs on a clean checkout. It checks that the tools are
installed, builds the partition to its routed views, and runs `make ci`: the model tests, a rebuild of
the test cases, sign-off's lock, design and bench checks at both levels, both flows through placement,
the mutants of both levels, the equivalence check of the placed partition, early sign-off of both
levels, and the own checks. A clean checkout of 0446584 passed it in 18 minutes with an empty HOME,
beside a sign-off run.

Other targets:
- `make section-views`: the partition from RTL to routed database, GDS and timing views.
- `make top-place`: the top's synthesis, floorplan and placement on the partition's views.
- `make top-final`: the top from RTL to GDS on the partition's views (about three minutes).
- `make signoff`: both levels to GDS, both whole sign-off runs and every own check. The layout
  comes out the same at four and at eight threads (the routed DEFs of both levels compared).
- `signoff run signoff/mcfi_section.toml`: the partition's whole sign-off run (11 to 23 minutes);
  the top's takes one and a half to two hours with ten threads.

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
