# Chamois-MCFI

Chamois-MCFI is the motion-compensated frame interpolator of a 4K TV frame-rate converter. It builds
each output frame at a programmed phase between a previous and a next source frame from the motion
estimator's 8x8-block vectors, and delivers 4K240 10-bit 4:2:0 video as eight 480-pixel sections at
2 pixels per cycle of a 1.188 GHz pixel clock. The top level `mcfi_top` holds eight identical hardened
partitions `mcfi_section` (25 SRAMs each), the stripe and vector distributors, line timing, APB
registers and the display PLL `disp_pll`, on an L-shaped die in ASAP7.

![Top level after routing: eight partitions, the spine between the rows, the PLL at the south-east corner, the notch kept empty](runs/pictures/mcfi_top_routed.png)

**Release 2.1 gives SIGNOFF PASS at both levels, the top's scan capture cycle included.** It lays
out the top again from release 2.0's RTL with the capture clocking built into the top flow: test_clk
takes a trunk of its own to the pix clock mux, the pclk and refclk muxes take their test clock from
legs on taps of the pix trunk, a stage trims the legs in capture mode, and a stage on the routed top
puts delay cells in front of the register inputs that still come near capture hold, where the
functional setup slack has room (run record `runs/release-2.1.rst`). The RTL, the pins and the
partition with every view of it are release 2.0's.

Release 2.0 repaired five faults of release 1.1's RTL that runs at the top's ports showed (D-1 to D-5
in `doc/design_review.rst`, `runs/release-2.0.rst`), and kept release 1.1's APB rule, under which an
unused word address answers with `apb_pslverr` 1. *Chamois-MCFI ports and registers* states the
changes that the repairs made at the ports and registers:
- every quad of a frame is computed with that frame's PHASE, also the last quad of a frame that the
  next frame follows at once;
- after `presetn` a PLL_CTRL write with enable 1 is refused until the PLL has been seen stopped with
  nothing pending, so the PLL never keeps a divider other than the register's;
- after its reset each clock-crossing handshake waits 32 of its sender's cycles before its first
  transfer, and PLL bring-up starts by reading PLL_STATUS until bit 2 is 0;
- after a pix reset the stream ports reopen only with a configuration copy that was started after the
  reset ended;
- each reset is taken by one decision flop at the first edge of its clock, and the stream ports close
  on the second pix_clk edge, all on one edge.

Release 2.0's layout had no capture clocking, so its top stayed SIGNOFF OPEN on capture hold (-1101 ps
at SS). In release 2.1 the partition's whole run gave SIGNOFF PASS (29 passed) and the top's SIGNOFF
PASS (30 passed), both with `--record` (`runs/signoff.csv`), and the partition also with `--release`
(SIGNOFF PASS, 30 passed); `signoff/pending` is empty, and every own check passes on the release layouts, the flat timing check's three capture
cases and the capture check among them. The figures below come from the layouts that commit 747d3c4
builds, in the whole sign-off runs of that commit (routed DEF MD5 e14c67d4... for the partition, as in
release 2.0, and 18caf687... for the top, the same from a second build folder). Later commits change
only documents, run records and pictures.

Earlier releases: release 1.0 is commit 3d81d80 (`runs/release-1.0.rst`), release 1.1, an ECO of
release 1.0's routed top, is commit 9b39d07 (`runs/release-1.1.rst`), and release 2.0 is commit
b346a15 (`runs/release-2.0.rst`). Release 1.2, an ECO of release 1.1 that timed the capture cycle, was
laid out but not released (`runs/eco-2.rst`). The ECOs' patches, scripts and configurations stay in the
tree and are no longer built: `eco/`, `flow/eco/`, `flow/eco.mk`, `flow/capture.mk`,
`signoff/mcfi_top_eco.toml`, `signoff/mcfi_top_capture.toml` and `designs/mcfi_top_eco.json` run at
commit 3419249, where `make eco-final` builds release 1.1 on release 1.0's routed top and `make
capture-final` builds release 1.2 on release 1.1's. Release 1.2's room and hold scripts have since moved
into the top flow (`flow/top/capture_room.tcl`, `flow/top/capture_hold.tcl`).

## Targets and results

Every figure comes from release-2.1, the whole sign-off runs of both levels on commit 747d3c4
(`runs/release-2.1.rst`), unless its row names another run. The partition's layout is release 2.0's, and
its run of 747d3c4 gave the same figures as release 2.0's. Slack is at SS (0.63 V, 100 C) with 5% OCV
unless a corner is named; hold is at FF (0.77 V, 0 C). SRAM timing, power and IR rest on the SRAMs'
typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 2 pixels per cycle | 2.000 pixels per cycle in the workload | release-2.1 |
| quad latency, first fetch to partition port | at most 30 cycles | 28 cycles by the pipeline; every partition bench run asserts at most 62 cycles from a row start (two slots of wait, then 30) and measured 41 to 52 | release-2.0 (bench) |
| partition setup at 842 ps | slack >= 0 | +38.6 ps | release-2.1 |
| partition hold | slack >= 0 | +11.3 ps | release-2.1 |
| partition static IR drop | 0.5% (share of 2%) | 0.285% VDD, 0.257% VSS | release-2.1 |
| partition utilization, die area | 52%, at most 40,000 um2 | 52.6%, 39,742 um2 | release-2.1 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, the capture mode included | release-2.1 |
| partition DRC | no marker | 0 markers judged in 83 of its 414 windows, in each of two draws (release 2.0's draw and seed 2) | release-2.1 (drc, seed 2) |
| top setup, func, shift and capture | slack >= 0 | +26.4 ps at SS (func) | release-2.1 |
| top hold, func and shift | slack >= 0 | +14.9 ps func, +15.8 ps shift, at FF | release-2.1 |
| top capture hold | slack >= 0 | +13.9 ps at SS, +15.4 ps at TT, +7.2 ps at FF; every crossing between the trees met | release-2.1 |
| capture trees, flat | one clock on all three trees | mean test clock arrival of the pclk tree within 34 ps of the pix tree's at every corner, the refclk tree's about 58 ps ahead | release-2.1 (flat timing) |
| stream ports from the forwarded clocks, flat | slack >= 0 | setup at SS: src +48.1, mv +33.7, sec +27.3 ps; hold at FF: src +76.3, mv +74.5, sec +54.8 ps | release-2.1 (flat timing) |
| flat timing across both levels | slack >= 0 | func SS setup +22.2 ps, func FF hold +12.4 ps, shift SS hold +32.2 ps, shift FF hold +15.9 ps, capture hold +13.3, +15.7 and +7.3 ps at SS, TT and FF | release-2.1 (flat timing) |
| capture function with the layout's delays | every flop as the RTL | 6 patterns through the chains without delays and 32 with the SS delays, 38 of 38 equal | release-2.1 (capture check) |
| reset assertion | one register decides each domain's reset | each of the 4 asynchronously cleared first stages feeds its decision flop alone (release 1.1: 14 to 107 registers) | release-2.1 (own check) |
| top routing and DRC | no violation | 0 router violations; 0 DRC markers judged in 1,041 of 5,202 windows, in each of two draws (the record run's and seed 2) | release-2.1 |
| top electrical (slew, capacitance, port buffers) | Liberty and SDC limits | no pin over, every port behind a buffer | release-2.1 |
| top static IR drop | 1.5% | 1.02% VDD (7.14 mV), 1.13% VSS (7.91 mV) at 1,038 mW | release-2.1 |
| PLL pin drop | 1% | 0.888% VDD, 0.118% VSS | release-2.1 (own check) |
| top die area | at most 520,000 um2 | 516,961 um2 | release-2.1 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 groups, the capture mode included | release-2.1 |
| port-register skew | within 42 ps of the mean | 38.8 ps at worst (mv, SS, sign-off); 37.9 ps in the own check | release-2.1 (clocks, own check) |
| forwarded clock pins | within 42 ps of their interface's port registers | 16.6 ps at worst (pix_clk_out[0], SS) | release-2.1 (own check) |
| coverage, lines and branches | 90% | top 99.8% and 99.7%, partition 100% and 100% | release-2.1 |
| mutants caught, all and control | 85% and 70% | top 30/30 and 20/20, partition 30/30 and 18/20 (control mutants 102 and 106 survive) | release-2.1 |
| outline | L-shape, 2:1 bounding box | 1016.82 x 508.41 um, notch 40% by 50% | release-2.1 (floorplan check) |
| channels between partitions | at most 12 um | within the limit | release-2.1 (floorplan check) |
| PLL keep-out, notch | no cells, no foreign wires on M1-M7 | none (15 PLL nets cross the ring) | release-2.1 (own check) |
| SLVT share | at most 32% of cells | partition 5.7%, top 26.2%, overall 8.4% | release-2.1 (own check) |
| cells | 26,000 per partition, 14,000 top (estimates) | 16,704 per partition, 20,322 top (1,505 of them capture hold cells), 153,954 in all | release-2.1 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | 26 files, the capture SDC of both levels among them; abstract check PASS, sampled model arcs within 1.1 ps of the routed timing | release-2.1 |

## What is closed and what is open

Closed:
- Specification, interface, review and chip integration documents (`doc/`), bit-exact reference
  model (`model/`).
- RTL of both levels with the repairs of D-1 to D-5 and release 1.1's APB rule; both testbenches with
  twelve runs each, among them the runs that fail on release 1.1's RTL (`+case=phase_change` on the
  partition, `pll_presetn`, `config_reset` and `handshake_presetn` at the top); coverage and mutants at
  both levels, all in CI.
- Both levels through routing, GDS, extraction and views, both at SIGNOFF PASS with the capture mode.
  The top flow builds the capture clocking itself: a test_clk trunk, legs from the pix trunk to the
  pclk and refclk muxes, a trim of the legs in capture mode, and capture hold cells on the routed top.
  The top's stream ports are timed from the forwarded clocks `pix_clk_out[0]` to `[2]` at every corner,
  in sign-off and in flat timing.
- The reset crossing entry names the synchronizers' first stages alone, and `make check-reset-top`
  shows that each asynchronously cleared register feeds one decision flop; both fail on release 1.1's
  netlist, and the check fails on its fault too.
- The shift mode's false path to the scan flops' D pins has an equivalence proof: every scan flop type
  of the routed netlists loads SI with scan enable tied high, and the same proof fails with scan enable
  tied low (`make check-scan-cells`, `make fault-scan-cells`).
- Own checks on the release layouts, all passing: floorplan and chain tracing, routed keep-out and notch,
  scan shift through all 36 chains, four-state outputs after reset, SLVT share, port-register skew with
  the forwarded clock pins, PLL pin drop, flat timing of both levels in func and shift at SS and FF and in
  capture at SS, TT and FF, the capture check (one capture pulse on random scan states, without delays
  and with the layout's SS delays, against the RTL), reset reach, and the scan cell proof; the
  equivalence of the placed partition in CI. Each has a fault that makes it fail. The capture check
  fails on release 2.0's layout in 24 of its 32 timed patterns.
- Hand-off (`make handoff`): GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC (func, shift and
  capture) of both levels, the PLL's views and the partition budgets, with a manifest.

Open and known weaknesses:
- No `--release` run has been made on release 2.1's top (about two hours); the partition's passed.
- Each level's DRC had two draws of sign-off's deck on its layout (1,041 of the top's 5,202 windows, 83
  of the partition's 414, each time), without a marker; how far the two draws overlap was not counted,
  so part of each die has not been checked. The SRAMs are black boxes there.
- Two control mutants of the partition survive its bench in release 2.1's run (18 of 20 caught): 102, a
  stuck reset term of the vector store's landing register, as in earlier releases, and 106, a stuck
  reset term of its reading flag, which CI's run of the same commit set aside and release 2.0's run
  did not report as surviving. No test has been added for either.
- In capture the refclk tree lies about 58 ps ahead of the pix tree at every corner in flat timing,
  where the trim stage's placement estimate aimed within 16 ps; its crossings meet hold. The capture
  hold stage planned 15 ps of margin and sign-off found 7.2 ps at FF.
- The layout holds no spare cells, so an ECO would change every layer.
- The SRAMs have typical-only timing views and the PLL abstract views written here from the analog
  team's figures, so paths into them, their power and the drop are estimates.
- The top's LEF needs the `OVERLAP` layer in the chip's technology LEF; the kit's has it commented
  out, and a tool that reads the block without it takes the whole bounding box.
- The drop from the chip's supply to the block's feed points is the chip's, and not analysed here.
- The layout tool's timer gives constant nets almost no slew, so the scan enable tree is repaired in
  the ECO stage of the flow with its case analysis lifted; other case-constant nets are left to
  sign-off's electrical check, which passes.
- Sign-off's crossing check does not judge reset-domain crossings, so the spread of a reset over many
  flops rests on the own reset reach check.
- The routed top was built twice from one checkout with the same result; no clean clone has built it
  to the end in this release (CI's clean clone builds both levels through placement).

## Building and testing

The test command is `bash .ci/run`, which CI runs on a clean checkout. It checks that the tools are
installed, builds the partition to its routed views, and runs `make ci`: the model tests, a rebuild of
the test cases, sign-off's lock, design and bench checks of both levels, both flows through placement,
the mutants of both levels, the equivalence check of the placed partition, the scan cell proof, early
sign-off of both levels (the top with all three modes), and the own checks on the placed netlists, the
reset reach check and its fault among them. A clean checkout of 747d3c4 passed it with an empty HOME in 39 minutes, beside the top's whole sign-off run on the same machine (16 minutes alone in earlier releases); later commits change only documents, run records and pictures.

Other targets:
- `make section-views`: the partition from RTL to routed database, GDS and timing views.
- `make top-place`: the top's synthesis, floorplan and placement on the partition's views.
- `make top-final`: the top from RTL to GDS on the partition's views.
- `make signoff`: both levels to GDS, then the sign-off command on each (the top with
  `SIGNOFF_THREADS`, 6) and every own check on the final layouts. `SIGNOFF_FLAGS=--release` passes
  `--release` to the runs.
- `make handoff`, `make handoff-check`, `make handoff-compare`: the hand-off views, the abstract's
  check, and the models against the routed timing.
- `make capture-sram-readers`: the partition's flops that take SRAM read data in a capture cycle.
- `signoff run signoff/mcfi_section.toml`: the partition's whole sign-off run (about 15 minutes); the
  top's takes about 115 minutes, most of it in the bench, the DRC deck and the timing groups.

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
| `flow/` | layout and hand-off scripts by level and stage, driven by make |
| `views/` | the PLL's LEF and Liberty, with their generator |
| `checks/`, `tests/faults/` | own checks and the faults that show each one failing |
| `eco/` | the RTL and testbench patches of release 1.1's ECO (commit 3419249) |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records, layout pictures, recorded sign-off figures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
