# Chamois-MCFI

Chamois-MCFI is the motion-compensated frame interpolator of a 4K TV frame-rate converter. It builds
each output frame at a programmed phase between a previous and a next source frame from the motion
estimator's 8x8-block vectors, and delivers 4K240 10-bit 4:2:0 video as eight 480-pixel sections at
2 pixels per cycle of a 1.188 GHz pixel clock. The top level `mcfi_top` holds eight identical hardened
partitions `mcfi_section` (25 SRAMs each), the stripe and vector distributors, line timing, APB
registers and the display PLL `disp_pll`, on an L-shaped die in ASAP7.

![Top level after routing: eight partitions, the spine between the rows, the PLL at the south-east corner, the notch kept empty](runs/pictures/mcfi_top_routed.png)

The design is **not signed off**. The partition passes sign-off (section-signoff-4). The top is routed
to GDS and now meets setup and hold in both modes at every corner in sign-off; its last whole run
(top-signoff-4, layout of commit 15c4075) still fails on the static IR drop, three router markers on M2
and the forwarded clocks' false path, which sign-off cannot match (see `signoff/pending`).

## Targets and results

Figures come from the runs named in the last column; each run's record is in `runs/`.
Slack is at SS (0.63 V, 100 C) with 5% OCV, unless a corner is named. SRAM timing, power and IR rest
on the SRAMs' typical-only views and are estimates.

| target | specification | measured | run (commit) |
|---|---|---|---|
| throughput | 2 pixels per cycle | 2.000 pixels per cycle | top-signoff-4 bench |
| quad latency, first fetch to partition port | at most 30 cycles | 28 cycles, asserted in every partition run | partition testbench (24bde82) |
| partition setup at 842 ps | slack >= 0 | +29.1 ps | section-signoff-4 (layout of fe4a712) |
| partition hold, FF | slack >= 0 | +5.5 ps | section-signoff-4 (layout of fe4a712) |
| partition static IR drop | 0.5% (share of 2%) | 0.315% | section-signoff-3 (d986a73) |
| partition utilization | 52% | 52.6% | section-signoff-3 (d986a73) |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS | section-signoff-4 (layout of fe4a712) |
| top setup, func and shift | slack >= 0 | +20.1 ps at SS | top-signoff-4 (15c4075) |
| top hold, func and shift | slack >= 0 | +5.2 ps (FF) | top-signoff-4 (15c4075) |
| top routing and DRC | no violation | DRC deck 0 markers; router rule 3 markers on M2 | top-signoff-4 (15c4075) |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: routing, levels (a stale pending row); open: ir, exceptions, faults | top-signoff-4 (15c4075) |
| port-register skew | within 42 ps of the mean | 23.6 ps at worst (src, FF) | own check on build/top (15c4075) |
| forwarded clock pins | within 42 ps of their interface's port registers | 17.6 ps at worst (pix_clk_out[0], FF) | own check on build/top (15c4075) |
| top static IR drop | 1.5% | 12.2% VDD, 9.7% VSS at the partitions' pins (1,039.5 mW) | top-signoff-4 (15c4075) |
| PLL pin drop | 1% | 3.10% VDD, 2.31% VSS | own check on top-signoff-4 |
| flat timing across both levels | slack >= 0 | func SS setup -31.4 ps, FF hold -2.9 ps; shift passes | own check on top-signoff-4 |
| coverage, lines and branches | 90% | top 99.7%, partition 100% | top-signoff-4, section-signoff-4 |
| mutants | locked bars | passing at both levels | top-signoff-4, section-signoff-4, CI |
| outline | L-shape, 2:1 bounding box | 1016.82 x 508.41 um, notch 40% by 50% | floorplan check (CI) |
| channels between partitions | at most 12 um | 11.95 um | floorplan check (CI) |
| PLL keep-out, notch | no cells, no foreign wires on M1-M7 | none (15 PLL nets cross the ring) | own check on build/top (15c4075) |
| SLVT share | at most 32% of cells | partition 5.9%, top 12.3%, overall 6.6% | own check on the placed netlists |
| cells | 26,000 per partition, 14,000 top (estimates) | 16,695 per partition, 18,822 top routed | section-signoff-4, top-route-3 |

## What is closed and what is open

Closed:
- Specification, interface and review documents (`doc/`), bit-exact reference model (`model/`).
- RTL of both levels, frozen at b35800e with one later change (4b3e0e1, the reset synchronizers'
  test bypass, from the crossings report); both testbenches with twelve runs each, coverage and
  mutants at both levels, all in CI.
- The partition through routing, GDS and views, with SIGNOFF PASS.
- The top through scan (36 chains, lockup latches), the pix_clk pre-trunk and branches, routing, an
  ECO on the routed database, fill, extraction and GDS. Setup, hold, clocks, electrical, structure,
  crossings, gatesim, placement, grid, DRC and LVS pass in sign-off.
- Own checks: floorplan and chain tracing, routed keep-out and notch, scan shift through all 36
  chains, four-state outputs after reset, SLVT share, port-register skew with the forwarded clock
  pins, PLL pin drop, flat timing, equivalence of the placed partition; each has a fault that makes it
  fail.

Open (each row in `signoff/pending`):
- Static IR drop of the top (12.2%) and at the PLL's pins (3.10%). A trial with three times the M9
  straps brought the PLL's pins to 0.62% but left the top at about 4.6% once the partitions' power is
  counted, limited by the stacks onto the partitions' M6 pin stripes (runs/top-ir-1.rst).
- Three router markers (end-of-line rule on M2) between two nets that the ECO does not touch.
- The false path to the forwarded clock pins, which sign-off counts as matching no path; the pins'
  window is judged by the port skew check instead.
- Flat timing: the mean clock arrival over both levels lies about 60 ps after the top's registers,
  which costs the source inputs 31.4 ps of setup in flat timing.

## Building and testing

The test command is `bash .ci/run`, which CI runs on a clean checkout. It checks that the tools are
installed, builds the partition to its routed views, and runs `make ci`: the model tests, a rebuild of
the test cases, sign-off's lock, design and bench checks at both levels, both flows through placement,
the mutants of both levels, the equivalence check of the placed partition, early sign-off of both
levels, and the own checks. A clean checkout of 574cb79 passed it in 10 minutes with an empty HOME.

Other targets:
- `make section-views`: the partition from RTL to routed database, GDS and timing views.
- `make top-place`: the top's synthesis, floorplan and placement on the partition's views.
- `make top-final`: the top from RTL to GDS on the partition's views (about three minutes).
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
