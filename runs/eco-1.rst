ECO-1: unused APB addresses answer with an error, on release 1.0's routed top
===========================================================================

Release 1.0 completes an APB access to a word address that no register uses with ``apb_pslverr`` 0.
Release 1.1 answers it with 1 (*Chamois-MCFI ports and registers*, Write rules). The change was made
as an ECO on release 1.0's routed top, rebuilt by ``make top-final`` to its recorded layout (routed
DEF MD5 d47dcd4e40d2c79574e805471f80ea38). The released RTL, flow scripts and testbench are
untouched. ``eco/rtl.patch`` and ``eco/tb.patch`` are applied by ``make eco-sources`` to a copy in
``build/eco/src``, and ``make eco-final`` runs ``flow/eco/apb_unused_error.tcl`` on the routed
database, then extraction, timing, the GDS merge and the pictures.

The change
----------

The error register ``u_apb_regs.apb_pslverr`` takes its next state in the setup phase of each
access. Its D pin now takes ``old OR (unused AND psel AND NOT decided AND pclk reset released)``.
The used word addresses are 0 to 4, 8 to 10 and 12, so a word is unused when any of address bits
11 to 6 is set, or when bits 5 to 2 read 5 to 7, 11 or 13 to 15. The script finds every point by
query: the register by name, its D net, the inverted output of ``u_apb_regs.decided``, the pclk
reset at ``u_pclk_reset_sync.u_bypass``, and the input buffer on each of ``apb_psel`` and
``apb_paddr[11:2]``, whose output nets the new gates read so that the ports' loads stay as they were.

.. list-table::
   :header-rows: 1

   * - cell
     - type
     - place (um)
     - function
   * - ``apb_eco_decode_low_pair``
     - OA21x2
     - 570.672, 504.900
     - bit 4 and (bit 3 or bit 2)
   * - ``apb_eco_decode_low_word``
     - AO31x2
     - 570.672, 504.630
     - bits 5, 3 and 2, or the above
   * - ``apb_eco_decode_high_bits``
     - OR4x1
     - 570.294, 504.630
     - any of bits 9 to 6
   * - ``apb_eco_decode_unused_word``
     - OR4x2
     - 570.672, 504.360
     - bit 11, bit 10, or either of the above
   * - ``apb_eco_error_access``
     - AND3x1
     - 577.152, 289.440
     - unused word, psel, not decided
   * - ``apb_eco_error_next``
     - AO21x1
     - 576.828, 290.790
     - the above with the reset released, or the old next state

The address input buffers sit by the APB pins on the north edge, 215 um from the register file.
The first layout put all six gates by the register, and eleven address and select nets then ran the
215 um down (2.2 mm of new wire). The decode now sits by the buffers and only its result travels
south (0.43 mm of new wire on the changed nets). That result wire gave 343 ps of slew at SS at the
AND3's input, over the 320 ps limit, in the first figure run, so its driver is an OR4x2.

Placement and routing
---------------------

Fill within 4 um of the address buffers' mean place and of the error register was lifted, every
other cell was held fixed while the six gates were legalized, and the fill that the gates do not
cover was put back under its own name. 27 fill cells gave way to the gates and 4 new fill cells
close the gaps. The nets on the new gates and the register's old next-state net lost their wires,
and the router drew them again: 0 router violations, 0 antenna violations.

Rerouted nets, 20 in all, each part of the change:

- the six new nets ``apb_eco_net_*``;
- ``_07688_``, the register's old next state, which now ends at the AO21 instead of the D pin;
- ``_02733_`` (``decided`` inverted), ``_03443_`` (the pclk reset), ``net12`` (``apb_psel`` after its
  buffer) and ``net1`` to ``net10`` (``apb_paddr[10]``, ``[11]``, ``[2]`` to ``[9]`` after their
  buffers), each with a new load.

No other net's wires changed (the routed DEFs compared net by net). A first layout, which put the
decode by the register, also moved short jogs of ``apb_paddr[9]``, ``scan_in[25]`` and ``scan_out[0]``
next to the APB pins, where the long address wires then left the buffers.

Wire on the changed nets grew from 250 um to 679 um, of which 221 um is the decode's result and 157
um the new branch of ``apb_psel`` down to the AND3.

.. image:: pictures/mcfi_top_eco_decode.png
   :width: 45%

.. image:: pictures/mcfi_top_eco_error.png
   :width: 45%

The decode by the APB pins (left, at the die's north edge, with the notch's corner at lower left) and
the two gates by the register file (right), selected, with 3 um around them.

Release 1.0 holds no spare cells, so this ECO changes every layer from the cells up. A metal-only
version would need six gates of these types, or about twelve two-input spares, already placed
within reach of the APB buffers and the register file, with their inputs tied, before release 1.0
was routed. The change would then touch only metal and vias, and ``base_layers`` could join the
frozen table.

Frozen check and goals
----------------------

The ECO's configuration, ``signoff/mcfi_top_eco.toml``, includes the same locked limits, feed points,
modes, macros, allowances and crossings as ``mcfi_top`` and points its design and bench at the
patched copy. Its ``[frozen]`` table keeps ports, pins, pin order, outline, clock tree and
placement against release 1.0's routed DEF (the sign-off tools read an older database schema than
the layout tool writes, so the DEF stands for the database). Fill is not counted among the frozen
check's cells, so the 27 fill cells that gave way need no ``except`` entry. From the figure run
(``signoff run signoff/mcfi_top_eco.toml --only ...,frozen,equiv,rtl,...,goals --record -j 6``):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 468 s
           pass ports: 0 changes      pass pins: 0 changes         pass pin_order: 0 changes
           pass outline: 0 changes    pass clock_tree: 0 changes   pass placement: 0 changes
   PASS  equiv        6 of 6 items passed, 111 s
   PASS  rtl          6 of 6 items passed, 159 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: cells_added=6 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=20

==============  ======  ==========
figure          goal    ECO-1
==============  ======  ==========
cells_moved     0       0
cells_removed   0       0
cells_added     <= 60   6
cells_resized   none    0
nets_rerouted   none    20
==============  ======  ==========

The 27 fill cells that gave way and the 4 that close the gaps are not counted.

``equiv`` proves the ECO's final netlist register by register against a fresh synthesis of the
patched RTL (``make eco-synth``), and ``rtl`` against the patched RTL itself, both in functional
mode with scan held off.

Timing before and after
-----------------------

Sign-off's figures, release-1.0 against the ECO's figure run (ps):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO-1
   * - func setup SS / TT / FF
     - +25.1 / +146.8 / +193.4
     - +25.1 / +146.8 / +193.4
   * - func hold SS / TT / FF
     - +29.3 / +20.2 / +14.7
     - +29.3 / +20.2 / +14.7
   * - shift hold SS / TT / FF
     - +35.9 / +23.5 / +7.2
     - +35.9 / +23.5 / +14.3

The flow's own extraction gives the same for each path group in the functional mode (``make
eco-slack``): pix_clk and refclk unchanged at every corner, and pclk's setup at SS from +1869.2 to
+1832.0 ps, its worst path now ending at the error register through the new gates, with hold at TT
from +35.9 to +35.8 ps. The worst hold path through the new gates has +42.8 ps at FF.

One figure moved that should not have. The shift mode's hold at FF, from ``scan_in[35]`` to the SI
pin of ``u_status_cross.u_send.u_held_reg.data_out[10]``, rose from +7.2 to +14.3 ps. The path is
the same and no wire of it changed, but the decode's result wire runs over 94 um of its net
``net816`` (M5 at x = 571.07 um, between y = 286 and 380 um), whose load rose from 7.29 to
9.74 fF. The slack is larger, and the path still meets hold, but the target was to move no pix_clk
or test figure by more than 1 ps. Keeping the result wire off that track would take a routing
blockage or a guide for it, which we did not try in this release.
