Release-2.0: the repaired RTL laid out at both levels
=====================================================

Release 2.0 repairs five faults of release 1.1's RTL (D-1 to D-5 in *Chamois-MCFI design review*) and
lays out both levels again from that RTL with the flow of release 1.0, since the partition changes.
Release 1.1's APB decode, which its ECO added as a patch, is now part of the RTL itself. The ECO and
capture scripts of releases 1.1 and 1.2 stay in the tree and run at commit 3419249.

Faults and tests
----------------

Each new bench run was written from the specification and the failing cases, and failed on release
1.1's RTL (commit 80868cf) before the repair:

.. code-block:: text

   partition +case=phase_change +part=0   quad 95 (frame 0 row 11 column 7): expected 0941c29ce6f9ae70,
                                          got 0945c29de749b274 (parts 1, 3 and 7 fail the same way)
   top +test=pll_presetn                  write of 00280001 to 020 gave apb_pslverr 0, expected 1
   top +test=config_reset                 section 0 frame 1 quad row 0 column 0: got 0935c48260183a06,
                                          expected 08e1d782e1481e0d
   top +test=handshake_presetn            enable write at pclk edge 3 after presetn rose gave
                                          apb_pslverr 0, expected 1

Sign-off allows 12 bench runs a level, so the top's bench now takes a list of tests in one run, each
from its own power-up: ``+test=resets,pll_presetn`` and ``+test=transfers,handshake_presetn,test_mode``.
On release 1.1's RTL these two runs fail in their first test, whose checks of the first PLL_CTRL write
after ``presetn`` follow the repaired rule. The partition's phase_change run took part 0 in place of the
basic case's run there.

D-5 has no bench test: its fault lies in the spread of one asynchronous event over many flops, which a
simulation without delays cannot show. Two checks stand in. The reset crossing entry of the top now
names the synchronizers' first stages, and sign-off's crossing check with it fails on release 1.1's
placed netlist, whose second stages are cleared by the pins too:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 20 s
           fail unlisted/func: 4 crossings with no [[crossing]] entry: pix_rst_n (asynchronous) to
           u_reset_gen.u_pin_sync.second_stage (pix_clk), presetn (asynchronous) to
           u_pclk_reset_sync.second_stage (pclk), ref_rst_n (asynchronous) to
           u_refclk_reset_sync.second_stage (refclk) and 1 more

Sign-off's crossing search stops at a synchronizer's flops and does not judge reset-domain crossings,
so that entry passed on release 1.1's netlist as long as it listed the second stages too. The fault
itself, one asynchronously cleared flop feeding many flops, is caught by ``make check-reset-top``
(``checks/reset_reach.py``), which traces every register with a driven set or clear pin through logic
to the registers and ports it reaches. On release 1.1's placed netlist:

.. code-block:: text

   u_pclk_reset_sync.second_stage$_DFF_PN0_ reaches 107: u_apb_regs.apb_prdata[0]$_SDFFE_PP0P_, ...
   u_refclk_reset_sync.second_stage$_DFF_PN0_ reaches 14: u_pll_ctrl.ack$_SDFF_PP0_, ...
   u_reset_gen.u_lock_sync.second_stage$_DFF_PP0_ reaches 20: u_reset_gen.count[0]$_SDFFE_PP0P_, ...
   u_reset_gen.u_pin_sync.second_stage$_DFF_PN0_ reaches 20: u_reset_gen.count[0]$_SDFFE_PP0P_, ...
   FAIL reset reach: 4 asynchronously set or cleared registers reach more than one register or port

On release 2.0 each first stage reaches its decision flop alone, and ``make fault-reset-top`` (a copy
whose pclk decision flop samples the pix pin's first stage) fails as it should.

Layout
------

``make section-views`` and ``make top-final`` from the new RTL. Two faults of the top flow showed in
its first sign-off (top-signoff-7 before the fix):

- ``electrical`` port_buffers: ``apb_paddr[4]`` met logic without a buffer. Setup repair at placement
  had removed its port buffer, because the decode that the RTL now holds loads that port. The data
  inputs' port buffers are now kept from the placement stage on.
- ``hold/shift/FF`` -7.0 ps at ``scan_in[33]``, where the flow's scan input stage saw +19.7 ps. The stage
  read the SDC before the extracted wires, so ``at_mean_arrival`` picked another reference register
  (870.7 ps against sign-off's 852.6 ps at FF). It now reads the wires first and reproduces sign-off's
  -6.7 ps, and it added 12 delay buffers where it had added one.

The partition flow now moves scan flops off the ``scan_en`` port net behind the nearest port buffer, so
the port drives buffers alone. That closes the partition's ``electrical`` port_buffers item in capture
mode, which release 1.2 listed as open. The top ECO stage's congestion test now stops only on an edge
whose usage exceeds its capacity. Its first run stopped on one edge over the adjusted capacity with
free tracks, and the routed result has no router violation.

A clean clone of 9386b2a built both layouts with three threads (``make layouts``) and gave the same
routed DEFs as the working checkout at eight: partition e14c67d492cbaa308b75c391b01596f4, top
e4765be89f81e4f482d10ac4339ae256.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - partition setup / hold (sign-off, SS / FF)
     - +29.1 / +5.5 ps
     - +38.6 / +11.3 ps
   * - top func setup / hold (sign-off)
     - +25.1 / +14.7 ps
     - +28.6 / +14.8 ps
   * - top shift hold at FF (sign-off)
     - +7.3 ps
     - +18.0 ps
   * - flat func setup SS / hold FF
     - +23.2 / +14.4 ps
     - +26.2 / +12.3 ps
   * - flat stream ports, setup at SS (src / mv / sec)
     - +62.6 / +67.8 / +59.1 ps
     - +44.1 / +100.8 / +73.3 ps
   * - flat stream ports, hold at FF (src / mv / sec)
     - +14.7 / +15.0 / +55.7 ps
     - +15.1 / +14.8 / +31.2 ps
   * - port register skew, worst (limit 42 ps)
     - 23.9 ps
     - 32.0 ps (src, SS)
   * - cells, partition / top
     - 16,695 / 19,626
     - 16,704 / 18,750
   * - SLVT share, partition / top / overall
     - 5.5 / 17.8 / 7.1%
     - 5.7 / 23.0 / 7.9%

Capture mode
------------

The locked limits time a capture mode at the top, and release 2.0 has no capture clocking, so the top's
configuration times it and its misses stand in ``signoff/pending``. In capture the pclk tree clocks
1070 ps and the refclk tree 567 ps ahead of the pix tree at SS (flat timing: pix mean 1516.8 ps, pclk
447.3 ps, refclk 949.4 ps), which is release 1.1's picture:

.. code-block:: text

   fail hold/capture/SS: -1.1009 ns, u_config_cross.u_send.u_held_reg.data_out[43] to
        u_config_cross.u_receive.u_data_reg.data_out[43]/D; 227 of 10522 endpoints miss
   fail output_hold/capture/SS: -0.84618 ns, u_apb_regs.apb_prdata[29] to apb_prdata[29];
        34 of 560 endpoints miss
   fail port_skew/capture/SS/test_clk: 0.99328 ns (at most 0.5); 216 of 2869 port registers over

Sign-off
--------

Both whole runs ran with ``--record`` in the working checkout of 9386b2a, side by side (the partition
with four threads, the top with seven), beside CI on a clean clone and the hand-off on another. The
partition's took 12 minutes and the top's 107, of them 31 in its rtl group and 45 in the bench's
group and the DRC deck.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 302 s
   PASS  slack        54 of 54 items passed, 267 s
   PASS  ir           2 of 2 items passed, 529 s
   PASS  drc          3 of 3 items passed, 730 s
   PASS  mutants      2 of 2 items passed, 730 s
   SIGNOFF PASS mcfi_section: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   PASS  rtl          6 of 6 items passed, 1895 s
   PASS  bench        17 of 17 items passed, 2794 s
   PASS  coverage     3 of 3 items passed, 2896 s
   PASS  mutants      2 of 2 items passed, 3399 s
   PASS  crossings    11 of 11 items passed, 4132 s
   PASS  electrical   19 of 19 items passed, 4806 s
   OPEN  clocks       15 of 18 items passed, 5138 s
   PASS  power        4 of 4 items passed, 5316 s
   PASS  drc          3 of 3 items passed, 5419 s
           note: the deck ran on 1041 of the die's 5202 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 6042 s
   PASS  routing      6 of 6 items passed, 6310 s
   PASS  faults       8 of 8 items passed, 60 s
   SIGNOFF OPEN mcfi_top (not signed off): 28 passed; open: slack, clocks; not applicable: frozen,
   antenna, rebuilt, record

The top's slack group passes func and shift at every corner (func setup +28.6 ps at SS, func hold
+14.8 ps and shift hold +18.0 ps at FF) and is open only on capture hold. Its IR drop is 1.06% on VDD
and 1.09% on VSS at 1,038 mW; the partition's 0.285% and 0.257% at 127.7 mW. Coverage is 99.8% of
lines and 99.7% of branches at the top (the default arm of the stream port's mode case is never
reached) and 100% at the partition. The top's mutants were caught 30 of 30 and 20 of 20, the
partition's 30 of 30 and 19 of 20 (control mutant 102, a stuck reset term of the vector store's landing
register, survives as in earlier releases).

Every own check passed on the release layouts: floorplan, routed keep-out, scan shift of the partition
and of all 36 chains at the top, four-state outputs at both levels (the top's bench now waits for
PLL_STATUS bit 2 before it enables the PLL), SLVT share, reset reach, port skew, the scan cell proof,
flat timing in func and shift at SS and FF, and the PLL pin drop (0.888% VDD, 0.118% VSS). Flat timing
of the capture cases fails, as the top's capture slack does.

The hand-off ran on the clean clone: ``make handoff`` (24 files, MANIFEST at 9386b2a with a clean tree),
``make handoff-check`` (abstract and notch PASS) and ``make handoff-compare`` (every sampled arc within
1.0 ps of the routed timing, the APB outputs' 0.5 to 1.0 ps the largest).

What was not run or not closed
------------------------------

- The capture cycle at the top, as above. The partition's capture mode passes.
- The DRC deck ran once on each level, on its sample of windows (1,041 of the top's 5,202 and 83 of the
  partition's 414), without a marker. No seed draws were made on release 2.0's layouts.
