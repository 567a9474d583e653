ECO-2: capture legs and hold cells on release 1.1's routed top
==============================================================

Release 1.2 times the scan capture cycle, which *Capture-1* found failing hold by up to 1.14 ns on
release 1.1 because the pclk and refclk trees clock far ahead of the pix tree in test mode. The fix
is an ECO on release 1.1's routed top, which ``make eco-final`` rebuilds to its recorded layout
(routed DEF MD5 d3931b4adf4d60fe6be23fbc8554c494). There is no RTL change. ``make capture-final``
runs three scripted stages on that database, ``flow/eco/capture_legs.tcl``, ``capture_room.tcl`` and
``capture_hold.tcl``, with the settings in ``flow/capture.mk``, then extraction, the GDS merge and
the pictures. Every object is found by query: the muxes by name, each mux's old test clock and
test_mode nets from its pins, the tapped trunk stages by name, and the nets and pins of the hold
cells from the timer's paths. The layout's routed DEF has MD5 e61360089ba0788766bce5f5b818e7f5.

The legs
--------

Each of the pclk and refclk muxes now takes its test clock from a tap of the pix trunk through a leg
of the trunk's own stage: a BUFx16f with the trunk's wire rule (double spacing, M6 and M7) about one
trunk stage's wire (135 um) from the next. The first cell of each leg is an AND2x6 of the tap and the
mux's test_mode net, so in functional mode the mux's test input stays at 0, as it was. A first
layout used a buffer there. The mux then saw pix_clk toggle on its test input, and the timer took
the AO22's arcs for both states of that input, which moved the worst pclk and refclk setup slacks
by 1.1 and 1.3 ps at SS. With the gate both are back within 0.2 ps.

.. list-table::
   :header-rows: 1

   * - cell
     - type
     - place (um)
     - wire driven (um)
   * - ``capture_leg_pclk_0``
     - AND2x6, on ``clock_trunk_3_out``
     - 615.978, 244.890
     - 146.7
   * - ``capture_leg_pclk_1``
     - BUFx16f
     - 599.994, 375.030
     - 141.2 (to the pclk mux)
   * - ``capture_leg_refclk_0``
     - AND2x6, on ``clock_trunk_1_out``
     - 958.014, 176.040
     - 137.6
   * - ``capture_leg_refclk_1`` to ``_4``
     - BUFx16f
     - 1000.0 and 955.0, from 79.9 to 168.0
     - 134.1, 129.0, 122.9, 118.9 (the last to the refclk mux)

The refclk leg runs up and down the placement region east of the lower row, whose group each of its
cells joins. The legs' wires are kept off the scan input net of release 1.1's worst shift hold path,
as in ECO-1, and off each mux's output and the first two levels of its functional tree: on the first
layout the pclk leg ran beside the tree's root wire and added 7 ps to its next buffer, which moved
the APB figures by 2 ps. Eleven nets were routed again: the seven leg nets, the two tapped trunk
nets, which gain a sink, the two test_mode nets, which gain the gates, and the muxes' old test clock
nets (``test_clk_port805``, ``net10180``), which lose one. Pictures:
``runs/pictures/mcfi_top_capture_pclk.png`` and ``mcfi_top_capture_refclk.png``.

Trees after the legs
--------------------

Test clock arrival at the registers (ps, midway between early and late), from the flow's extraction
of the final layout, at the top level (``checks/flat_timing.tcl`` with the partition views):

.. list-table::
   :header-rows: 1

   * - corner
     - pix (2629)
     - pclk (203)
     - refclk (18)
     - pclk - pix, refclk - pix (means)
     - before (*Capture-1*)
   * - SS
     - 1534.2 to 1575.7, mean 1554.2
     - 1571.9 to 1621.9, mean 1583.2
     - 1531.9 to 1541.6, mean 1533.3
     - +29.0, -20.9
     - -1097.4, -341.3
   * - TT
     - 1112.6 to 1152.6, mean 1131.2
     - 1132.2 to 1180.9, mean 1137.0
     - 1103.4 to 1112.5, mean 1104.6
     - +5.8, -26.6
     - -796.4, -279.1
   * - FF
     - 871.4 to 913.2, mean 891.7
     - 878.7 to 932.5, mean 883.7
     - 860.4 to 868.8, mean 861.5
     - -8.0, -30.2
     - -626.6, -242.5

The pix tree arrives about 40 ps earlier at SS than on release 1.1 in test mode, because the test_clk
net to the pix mux lost the refclk mux's branch. Its functional path from the PLL is unchanged. The
refclk tree stays about 25 ps ahead of the pix tree at every corner, so its leg tracks the trunk
closely. The pclk tree's own part is ten levels of small buffers, which slow more than the trunk from
FF to SS, so its offset runs from -8 ps at FF to +29 ps at SS, as *Capture-1* estimated.

Hold cells
----------

What remains is within the derates of the uncommon clock paths, up to about 60 ps at SS, and, for the
input ports, the early derate of the reference register's 1.5 ns clock path. For each path that comes
within 10 ps of capture hold at some corner, the stage plans the chain of cells that covers its
deficit at every corner with the cells' least delays (early derate, faster edge) and puts the whole
chain in front of the path's last input pin whose functional setup slack keeps 30 ps and stays above
its clock's worst SS slack after the chain's greatest delays (late derate, slower edge), at every
corner. It picks the mix of hold buffers (HB4xp67) and BUFx2 that costs functional setup least, which
was BUFx2 alone on every path. A first plan by single cells a round, with the delays read at one
table point, took 112 to 124 ps at SS from a hold buffer where 70 had been assumed, and left 128
source port paths with negative functional slack in a session with the SS corner alone (the flow's
three-corner report, which mixes the corners in the forwarded clocks' latency, had not shown it).

Three rounds added 765 BUFx2 on 197 pins, in four regions: 433 by the APB registers and the
crossings in the middle of the spine, 295 by the vector port registers and the PLL control at its
east end, 24 by the section output registers at its west end, and 13 by the test pins on the north
edge (``runs/pictures/mcfi_top_capture_middle.png``, ``_east.png``, ``_west.png``, ``_north.png``).

.. list-table::

.. list-table::
   :header-rows: 1

   * - pins
     - padded
     - cells
   * - vector port registers (``mv_data``)
     - 28
     - 276
   * - configuration words into pix_clk (``u_config_cross.u_receive.u_data_reg``)
     - 45
     - 123
   * - status words into pclk (``u_status_cross.u_receive.u_data_reg``)
     - 24
     - 96
   * - APB registers from the APB inputs
     - 64
     - 166
   * - synchronizer first stages of the three handshakes
     - 8
     - 22
   * - ``scan_en`` to an SE pin (``u_apb_regs.apb_prdata[31]``)
     - 1
     - 13
   * - ``presetn`` to the pclk reset synchronizer
     - 2
     - 16
   * - section valid registers (``sec_ready``)
     - 4
     - 8
   * - input pins upstream of an endpoint, where the endpoint itself had no room
     - 21
     - 45

Not padded, since no pin on their paths had the room for a chain that closes them: the 128
``src_data`` port registers, ``src_valid``, and 4 of the 8 ``sec_ready`` registers. Their functional
setup slack at SS is 62 to 210 ps, and they need 110 ps or more of least delay at SS, which costs
about 160 ps of greatest delay. These misses stay open (see below).

The functional path through every padded pin, in a session per corner (``make capture-padded``),
keeps at least 54.0 ps of setup slack at SS, 169.7 ps at TT and 233.3 ps at FF. The padded crossings'
data now arrive within their bounds (842 ps between pclk and pix_clk, 5 ns between pclk and refclk)
with the same floor; their worst functional slack is in ``build/capture/reports/padded_ss.txt``.

Frozen figures
--------------

Against release 1.1's routed DEF: 772 cells added (7 legs, 765 hold cells), 0 moved, 0 removed but
fill (2,059 fill cells gave way to the hold cells and 79 to the legs). The ceiling of *Capture-1* is
825. Ports, pins, pin order, outline and the placement of every start cell are unchanged. The clock
tree differs by the leg cells and by the two muxes' test clock inputs, which the frozen table lists as
exceptions.

Timing, release 1.1 against release 1.2
---------------------------------------

Flat timing of both levels (``make check-flat-timing``) from the parasitics that sign-off extracted,
release 1.1's from its record run and release 1.2's from its run below:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - func setup, SS
     - +23.2 ps
     - +23.2 ps
   * - func hold, FF
     - +14.4 ps
     - +14.4 ps
   * - stream inputs' setup at SS (src, mv, sec)
     - +62.6, +67.8, +164.1 ps
     - +62.6, +67.6, +54.0 ps
   * - shift hold, SS and FF
     - +36.0, +7.3 ps
     - +35.9, +14.4 ps
   * - capture setup, SS
     - +1208.5 ps
     - +1205.0 ps
   * - capture hold between trees, FF (worst of each pair)
     - pclk > pix -658.4, pclk > refclk -402.1 ps
     - pclk > pix +10.4, pix > pclk +13.8, refclk > pclk +15.7, pclk > refclk +16.8 ps
   * - capture hold between trees, SS
     - pclk > pix -1139.9, pclk > refclk -767.4 ps
     - pclk > pix +86.1, pix > pclk +31.8, refclk > pclk +52.6, pclk > refclk +77.0 ps
   * - capture hold from the input ports, SS, TT, FF
     - -140.7, -114.5, -99.4 ps (163 to 165 endpoints)
     - -101.0, -78.7, -64.3 ps (129 to 131 endpoints, ``src_data``, ``src_valid``, ``sec_ready``)

At the top level with the partition views and the flow's extraction, the worst setup slack of each
clock at SS is pix_clk +24.9 ps, pclk +1832.0 ps and refclk +18375.2 ps on release 1.1, and +24.8,
+1832.2 and +18375.2 ps on release 1.2; hold at FF is +14.7 ps on both. The setup of the ``sec_ready``
inputs fell from 164.1 to 54.0 ps at SS because four of them were padded; it stays above the clock's
worst slack, which is what the stage keeps. The shift hold figure rose because the pclk tree no longer
clocks a microsecond ahead of the chains' lockup latches.

Sign-off
--------

``signoff run signoff/mcfi_top_capture.toml --only`` with every group but drc, bench, coverage,
mutants, gatesim and record (top-capture-2, in the working checkout with the constraints and
configuration that 1cf589f committed, -j 6): lock, design,
size, structure, equiv and rtl (the ECO's netlist against release 1.1's resynthesized patched RTL and
against that RTL), placement, crossings (11 of 11, with the capture mode's entries for the bypassed
resets and the PLL divider), power, parasitics, electrical, corners, lvs and grid passed. Slack passed
60 of 63 items:

.. code-block:: text

   fail hold/capture/SS: -0.10157 ns (at least 0), src_data[126] to u_stripe_dist.u_port.port_data[126]$_DFF_P_/D; 129 of 10454 endpoints miss
   fail hold/capture/TT: -0.078987 ns (at least 0), ... 129 of 10454 endpoints miss
   fail hold/capture/FF: -0.064418 ns (at least 0), ... 131 of 10454 endpoints miss

Its reports give the worst slack of release 1.2 as +25.1 ps setup at SS and +14.7 ps hold at FF in
func, as release 1.1's sign-off did, +16.0 ps hold at FF in shift (release 1.1: +7.254 ps), and in
capture +1578 ps setup at TT with the hold misses above. Frozen failed in that run on the two muxes,
whose test clock input changed, and passed (7 of 7) once they were listed with the legs
(``--only frozen``, top-frozen-4): cells_added 772, cells_removed 0, cells_resized 0, cells_moved 0,
nets_rerouted 981. Later groups of top-capture-2 passed too: ir (1.25% at worst, as release 1.1),
clocks, constrained, exceptions, sdc (31 of 31, with the forwarded pins as generated clocks of
test_clk in capture), macros and routing. levels is open because the partition's run is OPEN on its
listed ``scan_en`` item, and goals could not judge bench_pixels_per_cycle, since the bench was left
out of this run. The own PLL pin check on its drop tables passed (0.887% VDD, 0.118% VSS). The faults
group had not ended when this record was written.

Capture check
-------------

``make check-capture`` on the final netlists: 6 random patterns shifted through all 36 chains without
delays, and 32 with the layout's delays at SS (the flow's extraction) and 32 at FF, each with one
capture pulse, all equal to the RTL's next state in every one of 33,586 flops, with the same SRAM
contents and read data loaded by backdoor. Release 1.1's netlist fails the timed run in 28 of 32
patterns, on pix and refclk flops taking pclk data.

Not checked or open
-------------------

- Capture hold of the 128 ``src_data`` port registers, ``src_valid`` and 4 ``sec_ready`` registers,
  up to -101 ps at SS. Padding them would move the functional setup figure, so they are listed in
  ``signoff/pending`` with their figures and block a release run until a fix is found.
- DRC: the 772 new cells lie in 19 of the deck's 5,202 windows (``runs/capture-drc/cells.txt``). No
  draw of the deck has been run on this layout yet.
- The partition's ``scan_en`` port meets one SE pin without a buffer, which the partition's
  sign-off judges now that capture times ``scan_en``. The partition's layout is kept as it is, and
  the item is listed in ``signoff/pending``.
