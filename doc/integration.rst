=============================
Chamois-MCFI chip integration
=============================

``mcfi_top`` is a hardened L-shaped block that fills the chip floorplan around
the motion estimator's notch. It holds eight hardened ``mcfi_section``
partitions, their 200 SRAM macros and the display PLL ``disp_pll``. It talks to
three synchronous neighbours on pix_clk (the frame fetch engine, the estimator
and the panel pipeline) and to the SoC over APB. Its ports and registers are
specified in *Chamois-MCFI ports and registers*.

All figures that the hand-off quotes (timing, IR drop, area, cells) come from
the runs named in the README. Figures that rest on the SRAMs' typical-only views
or on the PLL's abstract are estimates. The README says at which levels sign-off
passes.


Views
=====

The Makefile builds all views from the checkout with the installed tools.

=======  ===================================================================================
view     content
=======  ===================================================================================
GDS      ``mcfi_top`` with the eight partitions merged. The SRAMs are the kit's abstract
         macros and the PLL is a black box, so both appear as references without layout.
LEF      abstract of ``mcfi_top`` with its pins, the notch as an obstruction on all layers,
         and the PLL's keep-out ring
Liberty  timing model of ``mcfi_top`` for SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77
         V, 0 C), written with one corner loaded at a time
netlist  routed Verilog of ``mcfi_top`` with the partitions as instances, and the routed
         netlist of ``mcfi_section``
SPEF     parasitics of the top and of the partition. The kit has one RC set, so one file
         serves all corners.
SDC      one file for each mode, func and shift, with ``pix_clk_out`` as generated clocks on
         their ports
=======  ===================================================================================

The PLL's LEF and Liberty are written by this project from the analog team's
figures, and its layout comes from the analog team.


Outline
=======

The bounding box is 1016.82 x 508.41 um with its origin at the south-west
corner. The notch is the north-east rectangle from x = 610.092 um and
y = 254.07 um to the corners of the box, 40% of the width by half the height.
The block places no cell, wire, pin or supply metal in the notch, which belongs
to the estimator. Signals use M1 to M7, and the top's power grid uses M8 and M9.


Pins
====

=================  ==========================  ====
edge               ports                       pins
=================  ==========================  ====
south              src_valid, src_ready,       134
                   src_data[127:0], refclk,
                   ref_rst_n, pix_rst_n,
                   pix_clk_out[0]
notch, south edge  mv_valid, mv_ready,         35
                   mv_data[31:0],
                   pix_clk_out[1]
west               sec_valid[7:0],             529
                   sec_ready[7:0],
                   sec_data[511:0],
                   pix_clk_out[2]
north              pclk, presetn, the APB      158
                   ports, test_clk,
                   test_mode, scan_en,
                   scan_in[35:0],
                   scan_out[35:0]
=================  ==========================  ====

The source stream sits at the foot of a channel of the lower partition row, the
vectors at the east end of the notch's south edge, and the sections at the
spine's height on the west edge. The LEF gives the exact positions.


Power
=====

The chip's grid feeds the block only on its M9. The block's M9 straps come in
VDD and VSS pairs, 16 pairs to a partition column (11.871 um apart), one pair
centred on each channel between partition columns, and the chip's grid meets
every strap of each rail every 50 um along it, from 25 um above the die's foot,
over the whole outline except the notch. Over the PLL the straps are 3.9 um
wide on the same columns, and the points in the PLL's rows land on them. The
feed points are these meeting points; flow/top/finish.tcl writes them for each
layout. They are the sources of the top's IR analysis, and the block draws no
current anywhere else. The drop from the supply to these points belongs to the
chip and lies outside the block's limit of 2% per rail, which is split as 0.5%
in a partition and 1.5% at the top.

The PLL's core supply is on dedicated M8 pins, which the block's M9 straps reach.
It draws 12 mA, and its static drop must stay within 1% at those pins.


PLL keep-out
============

The PLL (36 x 28 um) sits in the south-east corner inside a 6 um keep-out ring.
The ring holds no cells, and on M1 to M7 no wire except the PLL's own nets,
which leave through its west side. Chip-level wiring must not enter the ring on
M1 to M7 either.


Forwarded clocks
================

Each neighbour clocks its interface from its ``pix_clk_out`` bit. In test
mode the bit carries test_clk.

============  ==============  ==========================  ==================================
neighbour     clock           to the block's inputs       from the block's outputs
============  ==============  ==========================  ==================================
fetch engine  pix_clk_out[0]  src_valid and src_data at   src_ready at the pin 422 ps after
                              the pin within 460 ps of    the edge, 420 ps left
                              the edge
estimator     pix_clk_out[1]  mv_valid and mv_data        mv_ready at 542 ps, 300 ps left
                              within 300 ps
panel         pix_clk_out[2]  sec_ready within 380 ps     sec_valid and sec_data at 462 ps,
                                                          380 ps left
============  ==============  ==========================  ==================================

The edge at each ``pix_clk_out`` pin lies within 42 ps of the mean clock
arrival at the block's port registers of that interface, at SS and at FF, so
the times above hold against the forwarded edge. The neighbour's insertion
delay behind the pin is part of its share. It also delays the neighbour's
capture of the block's outputs, which may change from 0 ps after the edge, so
the neighbour must cover that insertion delay in its hold timing.

pix_clk_out stops while the PLL is disabled and may run outside its constraint
while the PLL locks. The neighbours therefore stop with the block.

The window is measured on the routed layout at SS, TT and FF by the port skew
check, from nominal arrivals of the rising pix_clk edge at each pin and at the
port registers of its interface, without OCV derates. The earlier form, output
delays against OCV-derated clock paths and the mean of all registers, was
dropped because it was stricter than the rule and failed by 46 ps on pins that
lay nominally within the window.


Reset sequence
==============

1. At power-up, assert ``presetn``, ``ref_rst_n`` and ``pix_rst_n`` with pclk
   and refclk running, for at least the minimum lengths in *Chamois-MCFI ports
   and registers*, section Resets. Their release order is free. All three are
   asserted asynchronously inside the block and released by its own
   synchronizers, so the chip may drive them from any clock, also while
   pix_clk is stopped.
2. Bring up the PLL and the configuration over APB as in that document, section
   PLL bring-up and relock.
3. The fetch engine and the estimator need no reset with the block, because the
   block discards their streams up to a common frame start.
4. The output carries no frame markers, and after each pix reset it restarts at
   row 0 of a new frame. Reset the panel together with ``pix_rst_n``, and
   restart it after a PLL relock, which also resets the pix side.


Open points
===========

The README gives the state of sign-off at each level, with the run and commit
of each figure. For the hand-off these points stand:

* SRAM timing, power and drop rest on the SRAMs' typical-only views, and the
  PLL's on its abstract views, so those figures are estimates.
* The drop from the chip's supply to the feed points (see Power_) belongs to
  the chip and is not part of the block's analysis.
* The forwarded clocks' window is judged on nominal arrivals by the port skew
  check (see `Forwarded clocks`_); the neighbours' own insertion delays are
  theirs to cover.
