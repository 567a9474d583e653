# Chamois-MCFI

Chamois-MCFI is the motion-compensated frame interpolator of a 4K TV frame-rate converter. It builds
each output frame at a programmed phase between a previous and a next source frame from the motion
estimator's 8x8-block vectors, and delivers 4K240 10-bit 4:2:0 video as eight 480-pixel sections at
2 pixels per cycle of a 1.188 GHz pixel clock. The top level `mcfi_top` holds eight identical hardened
partitions `mcfi_section` (25 SRAMs each), the stripe and vector distributors, line timing, APB
registers and the display PLL `disp_pll`, on an L-shaped die in ASAP7.

![Top level after routing: eight partitions, the spine between the rows, the PLL at the south-east corner, the notch kept empty](runs/pictures/mcfi_top_routed.png)

**Release 2.0 is a new layout of both levels from a repaired RTL, and its capture cycle is not
signed off.** It repairs five faults of release 1.1's RTL that runs at the top's ports showed (D-1 to
D-5 in `doc/design_review.rst`, run record `runs/release-2.0.rst`), and it keeps release 1.1's APB rule,
under which an unused word address answers with `apb_pslverr` 1. *Chamois-MCFI ports and registers*
states the changes that the repairs make at the ports and registers:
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

The partition gives SIGNOFF PASS. The top passes every group but three items of its capture mode,
which the locked limits ask for and this layout does not clock for: in capture the pclk and refclk
trees clock 1.07 ns and 0.57 ns ahead of the pix tree at SS, so capture hold fails by up to 1.10 ns.
Those items stand in `signoff/pending`, so the top's run ends in SIGNOFF OPEN and a `--release` run
cannot pass. Every own check passes on the release layouts. The partition's whole run gave SIGNOFF PASS (29 passed) and the top's SIGNOFF OPEN (28 passed, open only on the listed capture items), both with `--record` (`runs/signoff.csv`). The figures below come
from the layouts that commit 9386b2a builds, in the whole sign-off runs of that commit (routed DEF MD5
e14c67d4... for the partition and e4765be8... for the top, the same from a clean clone).

Earlier releases: release 1.0 is commit 3d81d80 (`runs/release-1.0.rst`), and release 1.1, an ECO of
release 1.0's routed top, is commit 9b39d07 (`runs/release-1.1.rst`). Release 1.2, an ECO of release
1.1 that times the capture cycle, was laid out but not released (`runs/eco-2.rst`). The ECOs' patches,
scripts and configurations stay in the tree and are no longer built: `eco/`, `flow/eco/`,
`flow/eco.mk`, `flow/capture.mk`, `signoff/mcfi_top_eco.toml`, `signoff/mcfi_top_capture.toml` and
`designs/mcfi_top_eco.json` run at commit 3419249, where `make eco-final` builds release 1.1 on release
1.0's routed top and `make capture-final` builds release 1.2 on release 1.1's.

## Targets and results

Every figure comes from release-2.0, the whole sign-off runs of both levels on commit 9386b2a
(`runs/release-2.0.rst`), unless its row names another run. Slack is at SS (0.63 V, 100 C) with 5% OCV
unless a corner is named; hold is at FF (0.77 V, 0 C). SRAM timing, power and IR rest on the SRAMs'
typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 2 pixels per cycle | 2.000 pixels per cycle in the workload | release-2.0 |
| quad latency, first fetch to partition port | at most 30 cycles | 28 cycles by the pipeline; every partition bench run asserts at most 62 cycles from a row start (two slots of wait, then 30) and measured 41 to 52 | release-2.0 (bench) |
| partition setup at 842 ps | slack >= 0 | +38.6 ps | release-2.0 |
| partition hold | slack >= 0 | +11.3 ps | release-2.0 |
| partition static IR drop | 0.5% (share of 2%) | 0.285% VDD, 0.257% VSS | release-2.0 |
| partition utilization, die area | 52%, at most 40,000 um2 | 52.6%, 39,742 um2 | release-2.0 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, the capture mode included | release-2.0 |
| partition DRC | no marker | 0 markers judged in 83 of its 414 windows (one draw) | release-2.0 |
| top setup, func and shift | slack >= 0 | +28.6 ps at SS (func) | release-2.0 |
| top hold, func and shift | slack >= 0 | +14.8 ps func, +18.0 ps shift, at FF | release-2.0 |
| top capture hold | slack >= 0 | -1101 ps at SS on 227 endpoints, and APB outputs -846 ps, open (`signoff/pending`) | release-2.0 |
| stream ports from the forwarded clocks, flat | slack >= 0 | setup at SS: src +44.1, mv +100.8, sec +73.3 ps; hold at FF: src +15.1, mv +14.8, sec +31.2 ps | release-2.0 (flat timing) |
| flat timing across both levels | slack >= 0 | func SS setup +26.2 ps, func FF hold +12.3 ps, shift SS hold +28.2 ps, shift FF hold +16.1 ps | release-2.0 (flat timing) |
| reset assertion | one register decides each domain's reset | each of the 4 asynchronously cleared first stages feeds its decision flop alone (release 1.1: 14 to 107 registers) | release-2.0 (own check) |
| top routing and DRC | no violation | 0 router violations; 0 DRC markers judged in 1,041 of 5,202 windows (one draw) | release-2.0 |
| top electrical (slew, capacitance, port buffers) | Liberty and SDC limits | no pin over, every port behind a buffer | release-2.0 |
| top static IR drop | 1.5% | 1.06% VDD (7.40 mV), 1.09% VSS (7.66 mV) at 1,038 mW | release-2.0 |
| PLL pin drop | 1% | 0.888% VDD, 0.118% VSS | release-2.0 (own check) |
| top die area | at most 520,000 um2 | 516,961 um2 | release-2.0 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 groups pass, and slack and clocks are open only on the three capture items in `signoff/pending` | release-2.0 |
| port-register skew | within 42 ps of the mean | 32.0 ps at worst (src, SS) | release-2.0 (clocks, own check) |
| forwarded clock pins | within 42 ps of their interface's port registers | 19.1 ps at worst (pix_clk_out[0], SS) | release-2.0 (own check) |
| coverage, lines and branches | 90% | top 99.8% and 99.7%, partition 100% and 100% | release-2.0 |
| mutants caught, all and control | 85% and 70% | top 30/30 and 20/20, partition 30/30 and 19/20 | release-2.0 |
| outline | L-shape, 2:1 bounding box | 1016.82 x 508.41 um, notch 40% by 50% | release-2.0 (floorplan check) |
| channels between partitions | at most 12 um | within the limit | release-2.0 (floorplan check) |
| PLL keep-out, notch | no cells, no foreign wires on M1-M7 | none (15 PLL nets cross the ring) | release-2.0 (own check) |
| SLVT share | at most 32% of cells | partition 5.7%, top 23.0%, overall 7.9% | release-2.0 (own check) |
| cells | 26,000 per partition, 14,000 top (estimates) | 16,704 per partition, 18,750 top, 152,382 in all | release-2.0 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | 24 files from release 2.0's layouts on a clean clone of 9386b2a; abstract check PASS, sampled model arcs within 1.0 ps of the routed timing | release-2.0 |

## What is closed and what is open

Closed:
- Specification, interface, review and chip integration documents (`doc/`), bit-exact reference
  model (`model/`).
- RTL of both levels with the repairs of D-1 to D-5 and release 1.1's APB rule; both testbenches with
  twelve runs each, among them the runs that fail on release 1.1's RTL (`+case=phase_change` on the
  partition, `pll_presetn`, `config_reset` and `handshake_presetn` at the top); coverage and mutants at
  both levels, all in CI.
- Both levels through routing, GDS, extraction and views from that RTL, reproduced exactly from a clean
  clone, with the partition at SIGNOFF PASS (capture mode included) and the top passing every group
  but its capture items. The top's stream ports are timed from the forwarded clocks `pix_clk_out[0]`
  to `[2]` at every corner, in sign-off and in flat timing.
- The reset crossing entry names the synchronizers' first stages alone, and `make check-reset-top`
  shows that each asynchronously cleared register feeds one decision flop; both fail on release 1.1's
  netlist, and the check fails on its fault too.
- The partition's `scan_en` port drives buffers alone, which closes the capture item that release 1.2
  left open.
- The shift mode's false path to the scan flops' D pins has an equivalence proof: every scan flop type
  of the routed netlists loads SI with scan enable tied high, and the same proof fails with scan enable
  tied low (`make check-scan-cells`, `make fault-scan-cells`).
- Own checks on the release layouts: floorplan and chain tracing, routed keep-out and notch, scan shift
  through all 36 chains, four-state outputs after reset, SLVT share, port-register skew with the
  forwarded clock pins, PLL pin drop, flat timing of both levels in func and shift at SS and FF, reset
  reach, and the scan cell proof; the equivalence of the placed partition in CI. Each has a fault that
  makes it fail.
- Hand-off (`make handoff`): GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC (func and shift)
  of both levels, the PLL's views and the partition budgets, with a manifest.

Open and known weaknesses:
- The top's capture cycle: this layout has no capture clocking, so capture hold fails on the crossings
  from pclk and refclk and on the APB outputs, and the pclk port registers lie up to 993 ps from the
  mean in capture. The three items are listed in `signoff/pending`, so the top is not signed off.
  Release 1.2's ECO brought the trees within 31 ps of each other on release 1.1's layout, and still
  missed capture hold on the source ports.
- Each level's DRC had one draw of sign-off's deck on these layouts (1,041 of the top's 5,202 windows,
  83 of the partition's 414), without a marker. The earlier releases' further draws covered other
  layouts. The SRAMs are black boxes there.
- Release 2.0 holds no spare cells, so an ECO would change every layer.
- One control mutant of the partition survives its bench (19 of 20 caught).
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

## Building and testing

The test command is `bash .ci/run`, which CI runs on a clean checkout. It checks that the tools are
installed, builds the partition to its routed views, and runs `make ci`: the model tests, a rebuild of
the test cases, sign-off's lock, design and bench checks of both levels, both flows through placement,
the mutants of both levels, the equivalence check of the placed partition, the scan cell proof, early
sign-off of both levels (the top with all three modes), and the own checks on the placed netlists, the
reset reach check and its fault among them. A clean checkout of 9386b2a passed it with an empty HOME in 39 minutes, beside a top-level sign-off run on the same machine (16 minutes alone in earlier releases); later commits change only documents, run records and pictures.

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
  top's takes about 110 minutes, most of it in the DRC deck.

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
