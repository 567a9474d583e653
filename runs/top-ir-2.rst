Top-ir-2: a grid that meets the drop limits
===========================================

Top-signoff-4 read 12.2% (VDD) and 9.7% (VSS) of static drop against 1.5%, worst at the partitions'
M6 supply pins, and 3.10% at the PLL's pins against 1%. This run found the cause and changed the grid.

Cause
-----

The drop analysis loads each pin rectangle of a hardened block at the rectangle's middle. The
partition's abstract wrote each M6 pin strap (0.288 um wide, across the whole partition) as one
rectangle, so each strap's current, some 4.5 mA, entered at one point. The stack to the nearest M9
strap kept M7 at the minimum width and so had about three cuts a level (about 8 ohm), and the
current ran along the thin M6 to it.

Trials
------

A drop solver run by hand in the open tool, with sign-off's layer and via resistances, its feed
points and the partitions' 127.9 mW each, reproduced top-signoff-4's 12.21% / 9.72% exactly. On the
routed top of 15c4075, regridded in place, VDD only:

=================================================================  ===========  ====================
change, each row adding to the one above unless stated             drop         worst at
=================================================================  ===========  ====================
partition pins in pieces, one to each M5 strap (grid as before)    3.58%        partitions' middles
and 0.544 um M7 straps over the partitions, 5.4 um a net           3.10%        PLL pins, 21.7 mV
and 16 M9 pairs a column                                           2.51%        PLL pins, 17.6 mV
as the row before, fed at every strap, PLL straps 2.6 um           1.33%        PLL pins, 9.3 mV
=================================================================  ===========  ====================

In a routed database the new stacks in the spine could not pass the clock trunk, so these figures
overstate the spine; the grid was then built into the flow, ahead of routing.

Flow
----

Commit 5d4f9eb: the partition's abstract writes each M6 pin strap in 64 pieces, one to each M5
strap of its net; over the partitions, 0.544 um M7 straps every 5.4 um a net reach M9 through the
M8 pairs; 16 M9 pairs a partition column, centred on the channels, fed at every strap every 50 um
(688 VDD points); 3.9 um M9 straps over the PLL on the same columns. The flow's result: setup
+19.9 ps at SS and hold +9.9 ps at FF; the router's own check leaves no marker between nets.

Sign-off on that layout (``--only power,ir,grid,routing`` and ``--only
exceptions,slack,constrained,sdc``, configuration of 5d4f9eb with the old pending rows):

.. code-block:: text

   PASS  grid         7 of 7 items passed, 614 s
   PASS  power        4 of 4 items passed, 944 s
   FAIL  ir           2 of 3 items passed, 1861 s
           fail pending/*: nothing fails under the pending row mcfi_top:ir: remove the row
   FAIL  routing      6 of 7 items passed, 2241 s
           fail pending/*: nothing fails under the pending row mcfi_top:routing: remove the row
   figures: wire_length_um=6.1298e+05 power_mw=1039.6
   PASS  slack        39 of 39 items passed, 934 s
   PASS  constrained  19 of 19 items passed, 1160 s
   PASS  exceptions   3 of 3 items passed, 1161 s
   PASS  sdc          22 of 22 items passed, 1161 s

The drop is 8.35 mV (1.19%) on VDD at clock_root in the spine and 8.21 mV (1.17%) on VSS, both in
the clock trunk's cells at the spine's middle; the partitions are no longer the worst. The PLL pin
check on this run: 0.887% VDD, 0.118% VSS.

The exceptions group passes because the forwarded clocks' false path left the sign-off SDC for a
layout-only file (6fcb808): a plain sta session on top-signoff-4's netlist and parasitics found no
path into pix_clk_out without it, while the layout's timer times one (333 ps short at SS).
