# Chamois-MCFI

Chamois-MCFI is the motion-compensated frame interpolator of a 4K TV frame-rate converter. It builds
each output frame at a programmed phase between a previous and a next source frame from the motion
estimator's 8x8-block vectors, and delivers 4K240 10-bit 4:2:0 video as eight 480-pixel sections at
2 pixels per cycle of a 1.188 GHz pixel clock. The top level `mcfi_top` holds eight identical hardened
partitions `mcfi_section` (25 SRAMs each), the stripe and vector distributors, line timing, APB
registers and the display PLL `disp_pll`, on an L-shaped die in ASAP7.

![Top level after routing: eight partitions, the spine between the rows, the PLL at the south-east corner, the notch kept empty](runs/pictures/mcfi_top_routed.png)

**Release 1.1 is commit 9b39d07.** It changes one rule of the APB interface: an access to a word
address that no register uses now completes with `apb_pslverr` 1, where release 1.0 completes it with
0 (*Chamois-MCFI ports and registers*, Write rules). The change was made as an ECO of six gates on
release 1.0's routed top (`runs/eco-1.rst`): `make top-final` still rebuilds release 1.0's layout
exactly, the RTL and testbench changes are patches in `eco/` applied to a copy, and the ECO has its
own sign-off configuration, `signoff/mcfi_top_eco.toml`, with a frozen table against release 1.0's
routed layout. A clean checkout of 9b39d07 gave **SIGNOFF PASS with `--release` for `mcfi_section`,
`mcfi_top_eco` (release 1.1's layout) and `mcfi_top` (release 1.0's top)**, and every own check and
the hand-off passed on the ECO layout (`runs/release-1.1.rst`). A whole run of `mcfi_top_eco` with
`--record` in the working checkout of a523acc (SIGNOFF PASS, 31 passed) wrote the ECO's rows of
`runs/signoff.csv`. Release 1.1 is the current release; its hand-off is built as below.

A first ECO layout of the same change (commit fee94a1) routed the decode's result over a scan
input's wire and raised the shift mode's hold at FF from +7.2 to +14.3 ps. The ECO now keeps its new
wires off that net, and every pix_clk and test figure is within 0.01 ps of release 1.0's.

**Release 1.2 is in progress and not yet signed off.** It adds timing of the scan capture cycle
(`test_mode` 1, `scan_en` 0, one `test_clk` pulse through all three clock muxes), which releases 1.0
and 1.1 do not have: on release 1.1's layout the pclk tree clocks 1.1 ns and the refclk tree 0.34 ns
ahead of the pix tree at SS in that cycle, and 258 crossing and port paths miss hold by up to 1.14 ns
(`runs/capture-1.rst`). Release 1.2 is a second ECO, with no RTL change, on release 1.1's routed top
(`runs/eco-2.rst`, `make capture-final`): each of the pclk and refclk muxes takes its test clock from
a gated tap of the pix trunk through a leg of the trunk's own stages (7 cells), which brings the trees
within 31 ps of each other at SS, TT and FF, and 765 delay cells close capture hold on the crossings
and ports where functional setup has room. Its figures below come from the layout that the scripts of
73404e3 and later build (routed DEF MD5 e6136008...), timed flat and by the runs named in each row. Every functional figure stays within 0.2 ps of release
1.1. Capture hold still fails on the 128 `src_data` port registers, `src_valid` and 4 `sec_ready`
registers (-101 ps at SS), which no padding can close without moving the functional setup figure. It
is listed in `signoff/pending`, and so a release run of 1.2 cannot pass until it is fixed. The capture
constraints of both levels, the partition's capture sign-off and the hand-off's capture SDC are in
place; the top's whole sign-off and the DRC draws of the new cells' windows are not yet run.

Release 1.0 is commit 3d81d80 (`runs/release-1.0.rst`). To rebuild either release from a checkout of
9b39d07 or later: `make section-views`, then `make top-final` for release 1.0's top (routed DEF MD5
d47dcd4e...), then `make eco-final` for release 1.1's (routed DEF MD5 d3931b4a...).
`make capture-final` then builds release 1.2's layout from release 1.1's (routed DEF MD5 e6136008...).
`make handoff` builds release 1.2's views, `make handoff HANDOFF_TOP_BUILD=$PWD/build/eco HANDOFF_RELEASE=1.1
HANDOFF_BUILD=$PWD/build/handoff-1.1` release 1.1's, and
`make handoff HANDOFF_TOP_BUILD=$PWD/build/top HANDOFF_RELEASE=1.0 HANDOFF_BUILD=$PWD/build/handoff-1.0` release 1.0's.

## Targets and results

Every figure comes from release-1.1 on the clean checkout of 9b39d07 unless its row names another run:
the ECO layout of the top (routed DEF MD5 d3931b4a...) and the partition (8b7fb480...), whose layouts
and figures equal release-1.0's except where the ECO rows say. Slack is at SS (0.63 V, 100 C) with
5% OCV unless a corner is named; hold is at FF (0.77 V, 0 C). SRAM timing, power and IR rest on the
SRAMs' typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 2 pixels per cycle | 2.000 pixels per cycle in the workload | release-1.1 |
| quad latency, first fetch to partition port | at most 30 cycles | 28 cycles, asserted in every partition bench run | release-1.1 (bench) |
| partition setup at 842 ps | slack >= 0 | +29.1 ps | release-1.1 |
| partition hold, FF | slack >= 0 | +5.5 ps | release-1.1 |
| partition static IR drop | 0.5% (share of 2%) | 0.272% VDD, 0.315% VSS | release-1.1 |
| partition utilization, die area | 52%, at most 40,000 um2 | 51.9%, 39,742 um2 | release-1.1 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` | release-1.1 |
| partition DRC | no marker | 0 markers judged; all 414 windows checked at least once in 61 draws of the deck | release-1.1, drc-seeds-4 |
| unused APB word addresses | `apb_pslverr` 1, read 0, no write | checked at every address one bit from a register, the window's edges and top, after a reset | release-1.1 (bench of the ECO) |
| ECO: cells moved, removed, added | 0, 0 (fill aside), at most 60 | 0, 0, 6 (27 fill cells gave way) | eco-1, release-1.1 (goals) |
| ECO: ports, pins, outline, clock tree, placement | unchanged | unchanged (frozen check) | release-1.1 |
| ECO: equivalence with the patched RTL | proved | equiv and rtl PASS | release-1.1 |
| ECO: pix_clk and shift timing | within 1 ps of release 1.0 | func setup +25.1, func hold +14.7, shift hold +7.254 ps (release 1.0: +7.248); sign-off figures within 0.01 ps; flat +23.2 / +14.4 / +7.3 ps, equal to the tenth | release-1.1, eco-1 |
| top setup, func and shift | slack >= 0 | +25.1 ps at SS (func) | release-1.1 |
| top hold, func and shift | slack >= 0 | +14.7 ps func, +7.3 ps shift, at FF | release-1.1 |
| stream ports from the forwarded clocks, flat | slack >= 0 | setup at SS: src +62.6, mv +67.8, sec +59.1 ps; hold at FF: src +14.7, mv +15.0, sec +55.7 ps | release-1.1 (flat timing) |
| flat timing across both levels | slack >= 0 | func SS setup +23.2 ps, func FF hold +14.4 ps, shift SS hold +36.0 ps, shift FF hold +7.3 ps | release-1.1 (flat timing) |
| top routing and DRC | no violation | 0 router violations; 0 DRC markers in 1,041 of 5,202 windows of the ECO layout, among them both windows that hold new cells and 11 of the 32 that its rerouted wires touch | release-1.1, eco-drc-2 |
| top electrical (slew, capacitance) | Liberty and SDC limits | no pin over | release-1.1 |
| top static IR drop | 1.5% | 0.96% VDD (6.72 mV), 1.25% VSS (8.72 mV) at 1,039.5 mW | release-1.1 |
| PLL pin drop | 1% | 0.887% VDD, 0.118% VSS | release-1.1 (own check) |
| top die area | at most 520,000 um2 | 516,961 um2 | release-1.1 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` on 9b39d07, the ECO's top and release 1.0's top | release-1.1 |
| port-register skew | within 42 ps of the mean | 23.9 ps at worst (mv, FF) | release-1.1 (clocks, own check) |
| forwarded clock pins | within 42 ps of their interface's port registers | 25.0 ps at worst (pix_clk_out[0], SS) | release-1.1 (own check) |
| coverage, lines and branches | 90% | top 99.7% and 99.7%, partition 100% and 100% | release-1.1 |
| mutants caught, all and control | 85% and 70% | top 30/30 and 20/20, partition 30/30 and 18/20 | release-1.1 |
| outline | L-shape, 2:1 bounding box | 1016.82 x 508.41 um, notch 40% by 50% | release-1.1 (floorplan check) |
| channels between partitions | at most 12 um | within the limit | release-1.1 (floorplan check) |
| PLL keep-out, notch | no cells, no foreign wires on M1-M7 | none (15 PLL nets cross the ring) | release-1.1 (own check) |
| SLVT share | at most 32% of cells | partition 5.5%, top 17.8%, overall 7.1% | release-1.1 (own check) |
| cells | 26,000 per partition, 14,000 top (estimates) | 16,695 per partition, 19,626 top, 153,186 in all | release-1.1 |
| capture mode, test trees (release 1.2, not yet released) | one clock on all three trees, no exception between them | pclk - pix +29.0 / +5.8 / -8.0 ps and refclk - pix -20.9 / -26.6 / -30.2 ps at SS / TT / FF (release 1.1: -1097 and -341 ps at SS) | eco-2 |
| capture setup and hold, flat, between trees (release 1.2) | slack >= 0 at SS, TT, FF | setup +1205.0 ps at SS; hold +10.4 ps at FF at worst (release 1.1: -1139.9 ps at SS) | eco-2 (flat timing) |
| capture hold from the input ports (release 1.2) | slack >= 0 | -101.0 ps at SS on 129 source port paths and 4 sec_ready paths, open (`signoff/pending`) | eco-2 (flat timing) |
| release 1.2 ECO cells | at most 825 added, 0 moved, 0 removed (fill aside) | 772 added (7 leg cells, 765 BUFx2), 0 moved, 0 removed | eco-2 |
| release 1.2 functional timing | within 1 ps of release 1.1 | flat +23.2 ps setup at SS, +14.4 ps hold at FF, as release 1.1; top +24.8 / +14.7 ps (flow) | eco-2 |
| release 1.2 shift timing | slack >= 0 | hold +14.4 ps at FF flat (release 1.1: +7.3) | eco-2 (flat timing) |
| capture check (release 1.2) | next state equal to the RTL's in every flop | 6 patterns without delays, 32 with the layout's delays at SS and 32 at FF, 33,586 flops each; release 1.1 fails 28 of 32 timed | eco-2 |
| top sign-off of release 1.2, every group but DRC and the bench's | SIGNOFF PASS | func setup +25.1 ps at SS and hold +14.7 ps at FF, as release 1.1; shift hold +16.0 ps at FF; capture hold -101.6 ps at SS on 129 source port paths (open); equiv, rtl, frozen, crossings, electrical, clocks, sdc, routing, lvs, power, ir pass | top-capture-2 |
| partition sign-off with the capture mode | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass (capture slack 54 of 54), the scan_en port's missing buffer open | section-record-2 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | 24 files from the ECO layout, abstract check PASS, models within 1.0 ps of the routed timing | release-1.1 |

## What is closed and what is open

Closed:
- Specification, interface, review and chip integration documents (`doc/`), bit-exact reference
  model (`model/`).
- RTL of both levels, frozen at release 1.0; both testbenches with twelve runs each, coverage and
  mutants at both levels, all in CI.
- Both levels through routing, GDS, extraction and views, with SIGNOFF PASS under `--release`
  (release-1.0, and again in release-1.1). The top's stream ports are
  timed from the forwarded clocks `pix_clk_out[0]` to `[2]` at every corner, in sign-off and in flat
  timing.
- Release 1.1's ECO (`runs/eco-1.rst`): the interface change, the RTL and testbench patches in `eco/`,
  the scripted ECO on release 1.0's routed database (`flow/eco/`), six cells added and no cell
  moved or removed, 20 nets rerouted, all of them nets of the change, and the new wires kept off
  the scan input net that they first ran over, so that no pix_clk or test figure moved by more than
  0.01 ps; equivalence of the ECO's
  netlist with the resynthesized patched RTL and with the patched RTL; the patched bench, its
  mutants and coverage; the ECO's configuration in CI (lock, design, bench, mutants); SIGNOFF PASS
  with `--release` for all three configurations on the clean checkout of 9b39d07 and every own check
  on the ECO layout (release-1.1).
- DRC of the partition on every one of its 414 windows, in 61 draws of sign-off's deck, with no
  marker (drc-seeds-4).
- The shift mode's false path to the scan flops' D pins has an equivalence proof: every scan flop
  type of the routed netlists loads SI with scan enable tied high (12 of 12 types), and the same
  proof fails with scan enable tied low (`make check-scan-cells`, `make fault-scan-cells`).
- Own checks on the release layouts: floorplan and chain tracing, routed keep-out and notch, scan
  shift through all 36 chains, four-state outputs after reset, SLVT share, port-register skew with
  the forwarded clock pins, PLL pin drop, flat timing of both levels in both modes at SS and FF, and
  the scan cell proof; the equivalence of the placed partition in CI. Each has a fault that makes it
  fail, and the ECO's configuration plants those faults in the ECO layout.
- Hand-off (`make handoff`): GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both
  levels, the PLL's views and the partition budgets, with a manifest, from release 1.1's layout. The
  top's LEF keeps the notch free, and `make handoff-check` places a cell in the notch and in the L
  to show it. `make handoff-compare` sets the models' arcs against the routed timing.

- Release 1.2's capture work (`runs/capture-1.rst`, `runs/eco-2.rst`): the capture mode in the
  specification, the constraints of both levels and the partition's budgets; the measurement of release
  1.1 in capture; the legs and delay cells as a scripted ECO on release 1.1's routed top, with no RTL
  change, no cell moved and every functional figure kept; flat timing with capture at SS, TT and FF and
  each tree's arrival range; the capture check on the final netlists with and without delays, which
  fails on release 1.1 and on an inverted clock mux select; the list of flops that take SRAM read data
  in capture (`make capture-sram-readers`); the partition's sign-off with the capture mode; the review's
  findings C-1 to C-4 (`doc/design_review.rst`); the hand-off of release 1.2's layout with the
  capture SDC of both levels (26 files; `make handoff-check` passed and `make handoff-compare` found
  every sampled arc within 1.0 ps of the routed timing, in the working checkout of 93fb7a1).

Open and known weaknesses:
- Release 1.2 is not released. Capture hold fails on the 128 `src_data` port registers, `src_valid`
  and 4 `sec_ready` registers, by up to 101 ps at SS: the ports' 0 ns minimum delay counts from a
  register whose 1.5 ns test clock path takes the early derate, and a delay chain that closes it would
  take their functional setup slack below what keeps the functional figure. It is listed in
  `signoff/pending` with the flat check's capture cases, so a release run cannot pass. The top's whole
  sign-off run, its record run and DRC draws over the 19 windows that hold the new cells are not yet
  made; the partition's `scan_en` port meets one SE pin without a buffer, which only the capture mode
  shows, and is listed as open too.
- Release 1.0 holds no spare cells, so the ECO changes every layer. A metal-only ECO would need
  spare gates placed before routing (`runs/eco-1.rst`).
- Two control mutants of the partition (102 and 103) survive its bench. After release-1.0 they were
  run against port traces, random start states and injected resets, and no output differed, so no
  test was added (argued in `runs/release-1.0.rst`, not proved).
- Sign-off's DRC deck checks a sample of windows, which favours windows with logic cells. At the
  top, each draw checks 1,041 of 5,202 windows; the ECO layout's draw checked both windows that hold
  its new cells and 11 of the 32 windows that its rerouted wires touch (eco-drc-2), and the rest of
  the top was not drawn seed by seed. The partition has now had every one of its 414 windows checked
  at least once, in 61 draws, with no marker (drc-seeds-4); the SRAMs themselves are black boxes.
- The SRAMs have typical-only timing views and the PLL abstract views written here from the analog
  team's figures, so paths into them, their power and the drop are estimates.
- The stream arcs of the top's Liberty were compared with the routed timing at their first table
  point, at SS and FF, not at TT (views-1).
- The top's LEF needs the `OVERLAP` layer in the chip's technology LEF; the kit's has it commented
  out, and a tool that reads the block without it takes the whole bounding box.
- The drop from the chip's supply to the block's feed points is the chip's, and not analysed here.
- The layout tool's timer gives constant nets almost no slew, so the scan enable tree is repaired in
  the ECO stage of the flow with its case analysis lifted; other case-constant nets are left to
  sign-off's electrical check, which passes.

## Building and testing

The test command is `bash .ci/run`, which CI runs on a clean checkout. It checks that the tools are
installed, builds the partition to its routed views, and runs `make ci`: the model tests, a rebuild of
the test cases, sign-off's lock, design and bench checks of the partition, the top and the ECO (on
the patched copy), the lock and design checks of release 1.2's configuration, both flows through
placement, the mutants of the partition and of the patched top, the
equivalence check of the placed partition, the scan cell proof, early sign-off of both levels (the top with release 1.2's configuration, all three modes), and
the own checks. A clean checkout of 93fb7a1 passed it with an empty HOME in 16 minutes; later commits change only the README and run records.

Other targets:
- `make section-views`: the partition from RTL to routed database, GDS and timing views.
- `make top-place`: the top's synthesis, floorplan and placement on the partition's views.
- `make top-final`: the top from RTL to GDS on the partition's views, which is release 1.0's top.
- `make eco-sources`, `make eco-final`: the patched copy of the RTL and testbench, and release 1.1's
  ECO on release 1.0's routed top, with extraction, GDS and pictures; `make eco-slack` compares
  the two layouts' slack by clock, `make eco-checks` runs the own checks on the ECO layout.
- `make capture-final`: release 1.2's ECO on release 1.1's routed top (legs, functional room, delay
  cells), with extraction, GDS and pictures; `make capture-padded` reports the functional path through
  every padded pin at each corner; `make capture-checks` runs the own checks on its layout, among them
  `make check-capture`.
- `make signoff`: both levels to GDS and both ECOs, then the partition's and release 1.2's whole
  sign-off runs and every own check on release 1.2's layout; `make signoff-previous` signs off
  releases 1.0 and 1.1 on the same layouts with their own checks. `SIGNOFF_FLAGS=--release` passes
  `--release` to the runs, and the top runs one at a time with `SIGNOFF_THREADS` (6). The layout comes
  out the same at four, seven, eight, ten, eleven and twelve threads (the routed DEFs of both levels
  compared).
- `make handoff`, `make handoff-check`, `make handoff-compare`: the hand-off views, the abstract's
  check, and the models against the routed timing.
- `signoff run signoff/mcfi_section.toml`: the partition's whole sign-off run (about 25 minutes);
  each of the top's takes about one and a half to two hours on a shared machine, most of it in the
  DRC deck.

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
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records, layout pictures, recorded sign-off figures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
