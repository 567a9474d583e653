ECO-1: unused APB addresses answer with an error, on release 1.0's routed top
===========================================================================

Release 1.0 completes an APB access to a word address that no register uses with ``apb_pslverr`` 0.
Release 1.1 answers it with 1 (*Chamois-MCFI ports and registers*, Write rules). The change was made
as an ECO on release 1.0's routed top, rebuilt by ``make top-final`` to its recorded layout (routed
DEF MD5 d47dcd4e40d2c79574e805471f80ea38). The released RTL, flow scripts and testbench are
untouched. ``eco/rtl.patch`` and ``eco/tb.patch`` are applied by ``make eco-sources`` to a copy in
``build/eco/src``, and ``make eco-final`` runs ``flow/eco/apb_unused_error.tcl`` on the routed
database, then extraction, timing, the GDS merge and the pictures. The ECO layout's routed DEF has
MD5 d3931b4adf4d60fe6be23fbc8554c494. A first layout of the same change (d9f22a25..., commit fee94a1)
moved a shift-mode hold figure by 7 ps and was replaced, as described below.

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
An early layout put all six gates by the register, and eleven address and select nets then ran the
215 um down (2.2 mm of new wire). The decode now sits by the buffers and only its result travels
south (0.43 mm of new wire on the changed nets). That result wire gave 343 ps of slew at SS at the
AND3's input, over the 320 ps limit, in the first figure run, so its driver is an OR4x2.

Placement and routing
---------------------

Fill within 4 um of the address buffers' mean place and of the error register was lifted, every
other cell was held fixed while the six gates were legalized, and the fill that the gates do not
cover was put back under its own name. 27 fill cells gave way to the gates and 4 new fill cells
close the gaps. The nets on the new gates and the register's old next-state net lost their wires,
and the router drew them again: 0 router violations, 0 antenna violations. Before that, the global
router was given no room near ``net816``, a scan input net, for the reason given below.

Rerouted nets, 20 in all, each part of the change:

- the six new nets ``apb_eco_net_*``;
- ``_07688_``, the register's old next state, which now ends at the AO21 instead of the D pin;
- ``_02733_`` (``decided`` inverted), ``_03443_`` (the pclk reset), ``net12`` (``apb_psel`` after its
  buffer) and ``net1`` to ``net10`` (``apb_paddr[10]``, ``[11]``, ``[2]`` to ``[9]`` after their
  buffers), each with a new load.

No other net's wires changed (the NETS sections of the two routed DEFs compared net by net: 14 nets
differ, 6 are new, none is gone). An early layout, which put the decode by the register, also moved
short jogs of ``apb_paddr[9]``, ``scan_in[25]`` and ``scan_out[0]`` next to the APB pins, where the
long address wires then left the buffers.

Wire on the changed nets grew from 250.5 um to 678.1 um, of which 221.4 um is the decode's result
and 157 um the new branch of ``apb_psel`` (``net12``, 49.0 um before, 206.1 um now) down to the AND3.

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

The result wire and the scan input
----------------------------------

The first layout of this ECO (commit fee94a1) routed the decode's result on M7 at x = 571.09 um,
straight over ``net816`` (M5 at x = 571.07 um, between y = 286 and 380 um). ``net816`` carries
``scan_in[35]`` from its port buffers to the hold buffers in front of
``u_status_cross.u_send.u_held_reg.data_out[10]``, the worst shift-mode hold path at FF, and the
94 um of overlap added 2.5 fF to it. The path's hold slack rose from +7.2 to +14.3 ps in sign-off,
where the figure was to stay within 1 ps.

The ECO now names ``net816`` as a quiet net (``ECO_QUIET_NETS`` in ``flow/eco.mk``). Before the
incremental global route, the script takes every straight run of a quiet net longer than 2 um and
gives the global router no room within 1.2 um of it, on its own layer and on the layers two above
and two below, which run the same way. These are six boxes: M3, M5 and M7 along the 94 um run on
M5, and M2, M4 and M6 along its 3.7 um jog on M4. Since the touched nets alone are routed, no
existing wire is affected, and the detailed router keeps to the guides. The result wire now runs on
M7 at x = 577.23 um, over the error gates' column, from y = 289.7 to 504.0 um.

The flow's own extraction and timer (``make eco-paths``, which reports the worst paths of each mode
on both layouts and the worst path through given nets) show the effect. Every net whose
capacitance changed by more than 0.1 fF is a net of the change or lies on pclk paths, apart from a
shift-mode path from ``scan_in[30]`` with 66 ps of hold at FF.

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction and timer)
     - release 1.0
     - first layout (fee94a1)
     - ECO layout
   * - ``net816`` capacitance
     - 6.845 fF
     - 9.297 fF
     - 6.845 fF
   * - hold at FF, ``scan_in[35]`` to ``data_out[10]/SI``, shift mode
     - +20.5 ps
     - +27.6 ps
     - +20.5 ps
   * - worst hold at FF, shift / func
     - +16.0 / +14.7 ps
     - +16.0 / +14.7 ps
     - +16.0 / +14.7 ps
   * - worst setup at SS, func
     - +24.9 ps
     - +24.9 ps
     - +24.9 ps
   * - result wire, its capacitance
     - 
     - 221 um, 22.3 fF
     - 221 um, 25.6 fF

The flow's timer gives the ``scan_in[35]`` path 13 ps more hold slack than sign-off does, and both
saw it rise by about 7 ps in the first layout. Of the result wire's coupling, 7.9 fF is to ``net12``
(``apb_psel`` after its buffer, a net of the change) and at most 1.6 fF to any other net.

Frozen check and goals
----------------------

The ECO's configuration, ``signoff/mcfi_top_eco.toml``, includes the same locked limits, feed points,
modes, macros, allowances and crossings as ``mcfi_top`` and points its design and bench at the
patched copy. Its ``[frozen]`` table keeps ports, pins, pin order, outline, clock tree and
placement against release 1.0's routed DEF (the sign-off tools read an older database schema than
the layout tool writes, so the DEF stands for the database). Fill is not counted among the frozen
check's cells, so the 27 fill cells that gave way need no ``except`` entry. From release-1.1's run
(``signoff run signoff/mcfi_top_eco.toml --release -j 9`` on a clean checkout of 9b39d07):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 169 s
   PASS  rtl          6 of 6 items passed, 169 s
   PASS  frozen       6 of 6 items passed, 402 s
           pass ports: 0 changes      pass pins: 0 changes         pass pin_order: 0 changes
           pass outline: 0 changes    pass clock_tree: 0 changes   pass placement: 0 changes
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

Sign-off's figures, release-1.0 against the first ECO layout's figure run and release-1.1's run of
the ECO layout (ps):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - first layout (fee94a1)
     - ECO-1 (release-1.1)
   * - func setup SS / TT / FF
     - +25.1 / +146.8 / +193.4
     - +25.1 / +146.8 / +193.4
     - +25.1 / +146.8 / +193.4
   * - func hold SS / TT / FF
     - +29.3 / +20.2 / +14.7
     - +29.3 / +20.2 / +14.7
     - +29.3 / +20.2 / +14.7
   * - shift hold SS / TT / FF
     - +35.9 / +23.5 / +7.248
     - +35.9 / +23.5 / +14.268
     - +35.9 / +23.5 / +7.254

Every pix_clk and test figure of the ECO layout lies within 0.01 ps of release 1.0's. Flat timing
across both levels (``make eco-checks``) agrees: func setup +23.2 ps at SS and hold +14.4 ps at FF,
shift hold +36.0 ps at SS and +7.3 ps at FF, as in release 1.0.

The flow's own extraction gives the same for each path group in the functional mode (``make
eco-slack``): pix_clk and refclk unchanged at every corner, and pclk's setup at SS from +1869.2 to
+1832.0 ps, its worst path now ending at the error register through the new gates. pclk's hold is
unchanged at every corner (+59.2, +35.9 and +20.9 ps). The worst hold path through the new gates
has +52.9 ps at FF. Sign-off's electrical check found no pin over its slew or capacitance limit;
the new AND3's input has the worst slew of the design at TT, 197 ps against 320.

What was not checked
--------------------

- The ECO changes every layer from the cells up, so only a metal-only version could keep
  ``base_layers`` frozen.
- The quiet-net rule keeps the new wires off one named net. Other nets near the new wires were
  judged by their paths' slack (``make eco-paths``), not kept off by rule.
- DRC is sampled by window (ECO-DRC-2).
