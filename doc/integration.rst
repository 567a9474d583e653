=============================
Chamois-MCFI chip integration
=============================

``mcfi_top`` is a hardened L-shaped block that fills the chip floorplan around
the motion estimator's notch. It holds eight hardened ``mcfi_section``
partitions, their 200 SRAM macros and the display PLL ``disp_pll``. It talks to
three synchronous neighbours on pix_clk (the frame fetch engine, the estimator
and the panel pipeline) and to the SoC over APB. Its ports and registers are
specified in *Chamois-MCFI ports and registers*.

Figures below name the run that measured them. The runs are recorded in
``runs/``, and the README gives the commit of each.


Releases
========

Release 2.1 is a new layout of the top that times the scan capture cycle (see
Clocks and modes). Its RTL, pins, pin order and outline are release 2.0's, and
so is the partition with every view of it; the top's views are new, and the
hand-off now holds the capture SDC of both levels.

Release 2.0 was a new layout of both levels from a repaired RTL. Its changes
at the ports and registers, each specified in *Chamois-MCFI ports and
registers*, are these:

* After ``presetn`` the block does not know which divider the PLL holds, so a
  PLL_CTRL write with enable 1 is refused with ``apb_pslverr`` until the PLL has
  been seen stopped with nothing pending. A write with enable 0 is accepted.
* After its reset, each handshake between the clock domains waits 32 of its
  sender's cycles before its first transfer. ``PLL_STATUS[2]`` and ``STATUS[1]``
  read 1 for the first 32 pclk cycles after ``presetn``, so bring-up starts by
  reading PLL_STATUS until bit 2 is 0 (below).
* A reset is taken at the first edge of its clock after the pin falls, and the
  stream ports close on the second pix_clk edge, all on one edge.
* After a pix reset the ports reopen only with a configuration copy started
  after the reset ended, so the first frame uses every value written before.
* Every quad of a frame is computed with that frame's PHASE, also the last quad
  of a frame that the next frame follows at once.

Release 2.0 also keeps release 1.1's APB rule, under which an access to a word
address that no register uses completes with ``apb_pslverr`` 1. Its pins, pin
order and outline are those of release 1.1, so the chip's floorplan needs no
change. Release 1.0 is the first signed-off layout and release 1.1 an ECO of it.
Release 1.2, an ECO of release 1.1 that timed the scan capture cycle, was not
released, and release 2.0 did not time that cycle.

Views
=====

``make handoff`` gathers every view into ``build/handoff/`` from the routed
layouts (``make signoff`` or ``make top-final`` builds them), without running
the layout again. ``build/handoff/MANIFEST.txt`` lists each file with its size,
checksum, the stage that made it and the commit of the checkout.

================  ================================================================
folder            content
================  ================================================================
``mcfi_top``      GDS with the eight partitions merged, LEF, Liberty at SS
                  (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C), routed
                  netlist with the partitions as instances, SPEF, and the SDC of
                  the func, shift and capture modes
``mcfi_section``  the same set for the partition, and its port budgets
``disp_pll``      the PLL's LEF, Liberty at the three corners and simulation model
================  ================================================================

Each Liberty is written in a session with its corner alone, from the routed
database and its parasitics, and from the functional SDC without
``set_driving_cell``, so the chip adds its own drivers. The SRAMs in the GDS
are the kit's abstract macros and the PLL is a black box, so both appear as
references without layout. The PLL's views are written by this project from
the analog team's figures. The kit has one RC set, so one SPEF serves all
corners.

pix_clk starts inside the block at the PLL, so the timing model cannot carry
it from a port. The model's stream arcs are therefore related to the
forwarded pins, which it declares as clock pins: setup and hold of each stream
input and the clock-to-output of each stream output against the rising edge at
its ``pix_clk_out`` pin, taken from the routed top at that corner with its
derates and common-path credit. The chip must define a clock on each
``pix_clk_out`` pin of the instance (a generated clock of its own pix_clk, or a
clock of the same period), or these arcs time nothing. The APB arcs are
related to pclk as usual. ``make handoff-compare`` sets a sample of the models'
arcs against the routed timing, and *Views-1* in ``runs/`` records the result.


Outline and notch
=================

The bounding box is 1016.82 x 508.41 um with its origin at the south-west
corner. The notch is the north-east rectangle from x = 610.092 um and
y = 254.07 um to the corners of the box, 40% of the width by half the height.
It belongs to the estimator, and the block places no cell, wire, pin or supply
metal in it. Signals use M1 to M7, and the block's power grid uses M8 and M9.

The LEF gives ``SIZE`` as the bounding box and draws the L as a polygon on the
``OVERLAP`` layer. Its obstructions cover the L alone on M1 to M9, with a
pocket of 72 nm around each signal pin, so the chip can place the estimator in
the notch and route over it. The kit's technology LEF has the ``OVERLAP``
layer commented out, and a tool that reads the block without it takes the
whole bounding box, which closes the notch again. The chip's technology LEF
must therefore define ``OVERLAP``. ``make handoff-check`` compares the LEF with
the routed DEF (outline, 858 pins and their shapes, no obstruction in the
notch) and places a cell in the notch, where it must be legal, and in the L,
where it must not.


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
spine's height on the west edge. Signal pins are on M4 and M5, and the LEF
gives their exact positions.


Clocks and modes
================

=============  =================  =================================================
clock          period             source
=============  =================  =================================================
pix_clk        842 ps (1.188      the PLL's ``clk_out``, 90 ps of source latency
               GHz)
pclk           5 ns               port ``pclk``
refclk         37.037 ns          port ``refclk``, the PLL's reference
test_clk       10 ns              port ``test_clk``, shift and capture modes
=============  =================  =================================================

The three functional clocks are asynchronous to each other, and every crossing
between them is a handshake with held data. In functional mode ``test_mode``,
``scan_en``, ``scan_in`` and ``test_clk`` are tied low. With ``test_mode`` at 1,
test_clk replaces pix_clk, pclk and refclk through the block's clock muxes, the
PLL's enable is 0, and the 36 scan chains shift on test_clk while ``scan_en``
is 1 (4 ns in and out of the 10 ns period). ``pix_clk_out`` then carries
test_clk. The SDC of each mode states this as case analysis.

The capture cycle of a scan test (``test_mode`` 1, ``scan_en`` 0, one test_clk
pulse) is timed from release 2.1. test_clk reaches the pix mux through a trunk
of its own, and the pclk and refclk muxes take it from legs on taps of the pix
trunk, so the three trees carry one edge, and delay cells in front of register
inputs cover what the derates leave. In release-2.1's sign-off, capture hold
is +13.9 ps at SS, +15.4 ps at TT and +7.2 ps at FF, and every crossing between
the trees meets it; flat timing of both levels puts the mean test clock arrival
of the pclk tree within 34 ps of the pix tree's at every corner, and that of the
refclk tree about 58 ps ahead. Patterns need no mask for the crossings between
the trees.

Each partition holds 508 flops that take SRAM read data at the capture edge,
4,064 in the block: 480 bits of the window banks' tile registers (60 of each
64-bit word are read) and 28 of the 32 bits behind the vector SRAM. The SRAMs take every test_clk pulse, and during the
load their enables and addresses come from toggling scan flops, so the word
that these flops capture depends on the array's contents. Pattern generation
must treat the SRAM outputs as unknown sources (or use RAM-sequential
patterns), and mask these flops in the unload. ``make capture-sram-readers``
lists them by name from the routed partition netlist.


Forwarded clocks
================

Each neighbour clocks its interface from its ``pix_clk_out`` bit, and the
block's port timing counts from the rising edge at that pin. A neighbour's
inputs to the block may arrive as late as the budget after its edge, and the
block's outputs are valid the budget before the next edge. Both hold from 0 ps
after the edge at the pin.

============  ==============  ==================  ==================  ========================
neighbour     clock           block inputs        block outputs       worst slack at the block
============  ==============  ==================  ==================  ========================
fetch engine  pix_clk_out[0]  src_valid,          src_ready, 420 ps   setup +48.1 ps,
                              src_data, 460 ps    before the edge     hold +76.3 ps
                              after the edge
estimator     pix_clk_out[1]  mv_valid, mv_data,  mv_ready, 300 ps    setup +33.7 ps,
                              300 ps                                  hold +74.5 ps
panel         pix_clk_out[2]  sec_ready, 380 ps   sec_valid,          setup +27.3 ps,
                                                  sec_data, 380 ps    hold +54.8 ps
============  ==============  ==================  ==================  ========================

The slack is the worst of the interface's inputs and outputs in flat timing of
both levels in release-2.1, setup at SS and hold at FF. The source inputs'
hold grew from release 2.0's +15.1 ps with the capture hold cells in front of
their registers.

The neighbour's insertion delay behind the pin is part of its share, and it
covers that delay in its hold timing as well. The edge at each pin also lies
within 42 ps of the mean clock arrival at the port registers of its interface
at SS, TT and FF (16.6 ps at worst, ``pix_clk_out[0]`` at SS, in the port skew
check of release-2.1), which is the window that the neighbours plan their own
trees against.

pix_clk_out stops while the PLL is disabled and may run outside its constraint
while the PLL locks. The neighbours therefore stop with the block.


Reset sequence
==============

=========  ================  ===================================================
reset      minimum length    effect
=========  ================  ===================================================
pix_rst_n  4 pix_clk cycles  stream ports closed, pix logic and partitions reset
presetn    2 pclk cycles     ``apb_pready`` 0, APB registers at reset values
ref_rst_n  2 refclk cycles   PLL enable 0, divider 44
=========  ================  ===================================================

1. At power-up, assert ``presetn``, ``ref_rst_n`` and ``pix_rst_n`` with pclk
   and refclk running, for at least the lengths above. Their release order is
   free. Each reset clears the first stage of its own synchronizer without a
   clock and is taken at the next edge of its clock, so the chip may drive
   them from any clock, also while pix_clk is stopped.
2. Read PLL_STATUS until bit 2 is 0, which takes 32 pclk cycles after
   ``presetn``. Then write PLL_CTRL with enable 1 and the divider (44 for
   1.188 GHz from 27 MHz), and read PLL_STATUS until lock is 1. The pix side leaves reset at least 32
   cycles after lock and takes a full copy of the configuration.
3. GEOM, PHASE and THRESH may be written at any time. Write CTRL with run 1
   last.
4. The fetch engine and the estimator need no reset with the block, because the
   block discards their streams up to a common frame start.
5. The output carries no frame markers, and after each pix reset it restarts at
   row 0 of a new frame. Reset the panel together with ``pix_rst_n``, and
   restart it after a PLL relock, which also resets the pix side.

*Chamois-MCFI ports and registers*, sections Resets and PLL bring-up and
relock, gives the first access after each reset and the relock sequence.


Power
=====

The chip's grid feeds the block only on its M9. The block's M9 straps come in
VDD and VSS pairs, 16 pairs to a partition column (11.871 um apart), one pair
centred on each channel between partition columns, and the chip's grid must
meet every strap of each rail every 50 um along it, from 25 um above the die's
foot, over the whole outline except the notch. Over the PLL the straps are
3.9 um wide on the same columns. These meeting points are the feed points, and
``flow/top/finish.tcl`` writes them for each layout into
``build/top/power_sources.toml``. They are the sources of the block's IR
analysis. The drop from the chip's supply to the feed points belongs to the
chip.

The static drop limit of 2% per rail is split between the levels:

==============  =======  ===============================  ======================
level           share    measured VDD / VSS               run
==============  =======  ===============================  ======================
partition       0.5%     0.285% / 0.257%                  release-2.1
top             1.5%     1.020% (7.14 mV) / 1.130%        release-2.1
                         (7.91 mV)
==============  =======  ===============================  ======================

The block draws 1,038 mW in the workload, the eight partitions included
(release-2.1).


PLL
===

The PLL (36 x 28 um) sits in the south-east corner inside a 6 um keep-out ring.
The ring holds no cells, and on M1 to M7 no wire except the PLL's own nets,
which leave through its west side. Chip-level wiring must not enter the ring on
M1 to M7 either. The PLL's core supply is on its own M8 pins, which the block's
M9 straps reach. It draws 12 mA, and its static drop at those pins must stay
within 1% (0.888% on VDD and 0.118% on VSS in release-2.1).

The enable and the 11 divider bits are sampled on refclk with 150 ps of setup
and 60 ps of hold, and the divider may only change while the PLL is disabled.
The block enforces this: a divider write while the PLL is enabled, or while an
enable write is pending, gets ``apb_pslverr`` and changes nothing, and after
``presetn`` every write with enable 1 counts as a divider write until the PLL
has been seen stopped. Lock is
asynchronous and enters through a synchronizer on each clock that reads it.


Partition budgets
=================

Every port of ``mcfi_section`` is registered on both sides of the partition
edge, and one set of budgets holds in all eight placements, N and FS alike.
They count from the mean clock arrival at the partition's registers, and
*Partition port budgets*, which the hand-off carries, derives them. Of the
817 ps that the cycle leaves after the setup uncertainty, the top's wire along
the spine gets 330 ps, and the partition keeps 65 ps of margin beyond its own
worst input path. The partition's sign-off and the flat timing of both levels
hold these budgets (flat timing in release-2.1: setup +22.2 ps at SS and hold
+12.4 ps at FF in func mode).


Known weaknesses
================

* The SRAMs have typical-only timing and power views, derated by 10% at SS and
  FF, so the bank read slack, the SRAM power and the drop they cause are
  estimates.
* The PLL is an abstract written from the analog team's figures, so its timing,
  power and pin positions stand until its own views arrive.
* The stream arcs of the top's Liberty were compared with the routed timing at
  their first table point only, and at SS and FF, not at TT (*Views-1*).
* Sign-off's DRC deck checks a sample of windows that favours windows with
  logic cells: 1,041 of the top's 5,202 and 83 of the partition's 414 in each
  draw, without a marker in two draws of each level on its release 2.1 layout
  (*Release-2.1*). Earlier releases' layouts had further draws (every
  partition window at least once, *Drc-seeds-4*). The SRAMs are black boxes
  there.
* In capture the refclk tree lies about 58 ps ahead of the pix tree at every
  corner (flat timing, release-2.1), where the layout's trim aimed within
  16 ps; its crossings meet hold with the hold cells.
* The drop from the chip's supply to the feed points is not part of the block's
  analysis.
