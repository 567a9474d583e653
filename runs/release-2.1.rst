Release-2.1: the capture cycle clocked by the top flow
======================================================

Release 2.1 lays out the top again from release 2.0's RTL so that the scan capture cycle is timed. The
RTL, the pins and the partition with all its views are release 2.0's.

What release 2.0 lost
---------------------

Release 1.2 timed the capture cycle with an ECO of release 1.1's routed top (*ECO-2*): legs of trunk
stages from taps of the pix trunk to the pclk and refclk clock muxes, and delay cells in front of the
register inputs that still missed hold. Release 2.0 was laid out by the main flow from the repaired RTL,
and commit 325eb53 took every ECO include out of the build, the capture ECO with the others, although
the repairs did not ask for that. Release 2.0's whole sign-off of 9386b2a then gave capture hold of
-1101 ps at SS on 227 endpoints, APB output hold of -846 ps and the pclk port registers 993 ps from the
mean (*Release-2.0*, Capture mode). The same commit took the three capture cases out of the flat timing
check's default and ``check-capture`` out of the own checks of ``make signoff``, and removed the pending
row of the flat capture cases, while both failed.

The flow
--------

The capture clocking is now part of the top flow (``flow/top.mk``):

- Clock tree stage (``flow/top/test_clock.tcl``, sourced by ``cts.tcl``): test_clk, which synthesis and
  placement left on one net from its port buffer on the north edge to all three muxes (repair had strung
  eleven small buffers on it, and the edge reached the pix mux's output 0.82 ns after the port at SS in
  release 2.0's sign-off), takes a trunk of seven
  hops of 121 um of the pix trunk's BUFx16f down the channel east of the upper row, along the spine and
  down the east column to the pix mux. The pclk mux, which stood by its port 260 um above its registers,
  moves beside the trunk at 600, 250 um, and takes its test clock from an AND2x6 on the output net of
  ``clock_trunk_3``, gated by its own test_mode net, so that in functional mode its test input stays at
  0. The refclk mux takes its test clock from a gate on ``clock_trunk_1``'s net and five BUFx16f about a
  trunk hop apart, in the column east of the lower row, as in *ECO-2* with one stage more. The new nets
  take the trunk's wire rule, and their cells are kept from repair.
- Trim stage ``3_1_test_trim`` (``flow/top/test_trim.tcl``): in capture mode, delay buffers beside each
  mux while each brings the tree's mean test clock arrival nearer the pix tree's at the corner where
  they lie farthest apart. From the placement estimate:

  .. code-block:: text

     before u_pclk_mux.u_mux registers 216, offsets from the pix tree SS -78.7 TT -78.2 FF -77.1 ps
     after u_pclk_mux.u_mux 6 trim buffers, offsets from the pix tree SS +17.4 TT -5.9 FF -18.1 ps
     before u_refclk_mux.u_mux registers 18, offsets from the pix tree SS +7.7 TT -7.0 FF -15.3 ps
     after u_refclk_mux.u_mux 0 trim buffers, offsets from the pix tree SS +7.7 TT -7.0 FF -15.3 ps
     pix registers 2636, mean test clock arrival ss 1072.6 ps

  The pix registers' mean test clock arrival at SS is 1073 ps, against about 1.52 ns in release 2.0 and
  1.55 ns in release 1.2, since test_clk no longer crosses the die through small buffers.
- Capture hold stage ``5_3_capture_hold`` on the routed top, after the scan input stage
  (``flow/top/capture_room.tcl`` and ``capture_hold.tcl``, moved from ``flow/eco``): the functional setup
  slack through every input pin, one corner a session, then chains of delay cells in front of the
  register inputs that come within the margin of capture hold, at a pin whose functional slack keeps
  30 ps and stays above its clock's worst slack at SS after the chain. Its settings are in
  ``flow/top/settings.tcl``.

Pictures of the routed top: ``runs/pictures/mcfi_top_routed.png``, the test clock's trunk, legs and trims
(``mcfi_top_test_clock.png``) and the capture hold cells (``mcfi_top_capture_hold.png``), each from
``make top-final``.

Runs
----

All on the partition of release 2.0 (routed DEF MD5 e14c67d4...), each a whole top flow.

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - capture hold cells
     - capture hold in the flow's timing, SS / TT / FF (ps)
   * - top-t1
     - db8202f: BUFx2 (LVT) chains, margin 10 ps
     - 1,003 on 323 pins; 31 ends without room
     - -71.1 / -65.6 / -61.0 (30 ``src_data`` registers, ``sec_ready[3]``)
   * - exp-1
     - SLVT BUFx2 chains, margin 10 ps
     - 1,357 on 270 pins; none refused
     - +10.7 / +12.3 / +2.8
   * - exp-2
     - SLVT, margin 20 ps
     - 1,667 on 415 pins; 15 refused
     - -60.6 / -56.2 / -55.4
   * - release-2.1
     - 747d3c4: SLVT, margin 15 ps, else a chain that only closes the miss
     - 1,505 on 279 pins; none refused
     - +15.0 / +15.7 / +10.3

top-t1 met capture hold on every crossing between the trees. Its sign-off run (``--only`` the layout and
timing groups, 12 passed) failed slack on capture hold alone, on the same 31 ends (-72.9 ps at SS,
-67.7 ps at TT, -64.2 ps at FF), and on the pending rows of the APB output hold and the port skew in
capture, which no longer failed and were removed. Flat timing on its parasitics: func setup +22.2 ps at
SS, func hold +12.4 ps at FF, shift hold +32.2 ps at SS and +15.9 ps at FF, capture hold -72.8, -67.7
and -64.1 ps on the ports, with the worst crossing between trees at +9.6 ps (pclk to pix at FF).

The ``src_data`` port registers miss by the derates: their 0 ns minimum input delay counts from a
register about 1.07 ns down the test tree with the early derate, against the capturing register's late
derate, with no common path credit. Their chains had to cover about 70 ps at FF, where a BUFx2 is
fastest, within about 200 ps of functional setup slack at SS. On top-t1's padded pins a BUFx2 (LVT) in a
chain cost a median of 23.0 ps of functional setup at SS (17.2 to 32.0, on 322 pins; the plan had
assumed 33) and gave a median of 10.9 ps of capture hold at FF (9.2 to 15.1; the plan had 12). The
kit's tables give the SLVT BUFx2 the least ratio of greatest SS delay to least FF delay of the kit's
buffers and hold buffers (1.73, against 1.85 for LVT and 2.04 for RVT), so exp-1 used it, and every
chain fitted. exp-1's FF figure was 2.8 ps after routing, within what the sign-off extraction may
differ by. exp-2 aimed 20 ps, and 15 chains no longer fitted, so those paths went unpadded. The release
layout aims 15 ps and, where that chain fits nowhere, takes the shorter chain that only closes the miss.

Its top has 20,322 cells (release 2.0: 18,750), 26.2% of them SLVT, and the flow's own timing gives
func setup +26.2 ps at SS (the PLL lock input's path, as in release 2.0) and func hold +15.0 ps at FF.
The routed DEF has MD5 18caf687cd8ac80deab5f7c7eb692273, the same from a second build folder.

The capture check
-----------------

``make check-capture`` failed on release 2.0's netlist in its zero-delay run too, and not for timing: in
the repaired reset synchronizers a scan flop (the decision flop) reads the first stage, which has an
asynchronous clear and is outside scan, and the check's RTL bench left those first stages at 0 where the
netlist's had taken every shift edge. The RTL bench now gives them one edge with the pattern's inputs
before it loads the scan state. On release 2.0's netlist and parasitics (its record run) the check then
passes the zero-delay run and fails the timed run in 24 of 32 patterns, on synchronizer first stages of
the crossings that take pclk data (``u_status_cross.u_send.u_ack_sync.first_stage`` in 15). On top-t1 it
passed 38 of 38, and with a clock mux's selects swapped (the fault of the top's configuration) it fails.

Sign-off
--------

Both whole runs ran with ``--record`` in the working checkout of 747d3c4, one after the other: the
partition's with eight threads (12 minutes), then the top's with seven (about 115 minutes), beside CI on a
clean clone, the hand-off and the own checks.

.. code-block:: text

   SIGNOFF PASS mcfi_section: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   PASS  rtl          6 of 6 items passed, 1854 s
   PASS  bench        17 of 17 items passed, 2797 s
   PASS  mutants      2 of 2 items passed, 2980 s
   PASS  crossings    11 of 11 items passed, 2998 s
   PASS  electrical   19 of 19 items passed, 5820 s
   PASS  slack        63 of 63 items passed, 5820 s
   PASS  drc          3 of 3 items passed, 6100 s
           note: the deck ran on 1041 of the die's 5202 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 6159 s
   PASS  clocks       18 of 18 items passed, 6446 s
   PASS  routing      6 of 6 items passed, 6781 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       9 of 9 items passed, 93 s
   SIGNOFF PASS mcfi_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The top's slack, from its report:

.. code-block:: text

   setup/func/SS      +26.4 ps  u_vector_dist.u_vector_pipe...stage[0][96] to u_section_5/vec_data[24]
   hold/func/FF       +14.9 ps
   hold/shift/FF      +15.8 ps
   hold/capture/SS    +13.9 ps  apb_pwdata[26] to u_apb_regs.master_config[35]/D
   hold/capture/TT    +15.4 ps  u_status_cross.u_send.request to u_status_cross.u_receive.u_request_sync.first_stage/D
   hold/capture/FF     +7.2 ps  src_data[41] to u_stripe_dist.u_port.port_data[41]/D
   output_hold/capture/FF  +64.8 ps  apb_prdata[29]
   port_skew/func/SS/pix_clk      38.8 ps (at most 42.1), u_vector_dist.u_port.port_data[25]
   port_skew/capture/SS/test_clk  57.8 ps (at most 500), u_refclk_reset_sync.decision

IR drop is 1.02% on VDD and 1.13% on VSS at 1,038 mW (release 2.0: 1.06% and 1.09%). Coverage is
99.75% of lines and 99.70% of branches, the mutants were caught 30 of 30 and 20 of 20, and the DRC
deck found no marker in its 1,041 windows. The partition's run caught 30 of 30 and 18 of 20 of its
mutants: control mutant 102 survived, as in earlier releases, and so did 106 (a stuck reset term of
the vector store's reading flag), which CI's run of the same commit set aside; release 2.0's run
reported 102 alone as surviving. The new fault of the capture check (a clock mux's selects
swapped) failed the check as it should.

The partition then passed a run with ``--release`` too (``SIGNOFF PASS mcfi_section: 30 passed``,
its record compared 17 of 17), in the working checkout of ee97633, whose changes since 747d3c4 are
documents alone. No ``--release`` run of the top was made.

Flat timing of both levels on the sign-off parasitics (``make check-flat-timing``, every case):

.. code-block:: text

   func SS: setup 22.2 ps        func FF: hold 12.4 ps
   shift SS: hold 32.2 ps        shift FF: hold 15.9 ps
   capture SS: hold 13.3 ps      capture TT: hold 15.7 ps      capture FF: hold 7.3 ps
   capture FF, worst hold between trees: pclk > pix 14.8 ps, pix > pclk 17.4 ps,
                                         refclk > pclk 23.4 ps, pclk > refclk 48.6 ps
   capture, mean test clock arrival (SS / TT / FF): pix 1006.7 / 804.5 / 686.5 ps,
            pclk 1003.7 / 781.6 / 653.0 ps, refclk 949.3 / 746.0 / 627.6 ps,
            partitions 1023.3 / 816.8 / 696.1 ps

The pclk tree lies within 34 ps of the pix tree at every corner. The refclk tree lies about 58 ps ahead
at every corner, where the trim stage's placement estimate had put it within 16 ps: its 18 registers
sit on the spine, most of them near x = 670 um, far from the mux in the east column, and the estimate
of that tree was short. Its crossings meet hold
(refclk to pclk +23.4 ps at FF, with the hold cells of the stage), so it was left as it is.

The stream ports from the forwarded clocks, flat: setup at SS src +48.1 ps, mv +33.7 ps (``mv_ready``),
sec +27.3 ps (``sec_data[139]``); hold at FF src +76.3 ps, mv +74.5 ps, sec +54.8 ps. Release 2.0 had
src +44.1, mv +100.8 and sec +73.3 ps of setup; the sec output and ``mv_ready`` now bind.

Own checks on the release layouts, all passed: floorplan, routed keep-out, scan shift of the partition
and of the 36 chains, four-state outputs at both levels, SLVT share (top 26.2% of its cells), reset
reach, port skew (worst port register 37.9 ps from the mean, mv at SS; worst forwarded pin 16.6 ps,
``pix_clk_out[0]`` at SS), the scan cell proof, PLL pin drop (0.888% VDD, 0.118% VSS), flat timing as
above, and the capture check (6 patterns shifted through the chains without delays and 32 with the
layout's SS delays, 38 of 38).

Hand-off (``make handoff``, ``handoff-check``, ``handoff-compare``) in the working checkout of 747d3c4
with the documents of this release still uncommitted, as its MANIFEST says: 26 files (the capture SDC
of both levels now among them), abstract check PASS, every sampled model arc within 1.1 ps of the routed
timing (``apb_pready`` at SS).

What was not run or not closed
------------------------------

- The DRC deck ran twice on each level, each time on a sample: the top in the record run and with
  ``--seed 2`` (1,041 of 5,202 windows each), the partition in release 2.0's run and with ``--seed 2``
  (83 of 414 each), all without a marker. How far the draws overlap was not counted.
- The routed top was built twice from the same checkout (two build folders) with the same DEF; no
  clean clone built it to the end. CI's clean clone built both levels through placement.
- The refclk tree lies about 58 ps ahead of the pix tree in capture (above); its crossings meet hold.
- The trim stage and the hold stage's plan use the layout tool's estimates; the margin that the hold
  stage keeps (15 ps planned) came out at 7.2 ps in sign-off at FF.
- The partition's control mutants 102 and 106 survive its bench; no test was added for either.
