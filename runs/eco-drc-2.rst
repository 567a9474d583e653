ECO-DRC-2: DRC windows over the ECO's cells and wires, release 1.1 layout
=========================================================================

Sign-off's DRC deck checks the top on 1,041 of its 5,202 windows (102 x 51 windows of
9.969 x 9.969 um) in each draw. This record repeats ECO-DRC-1 for the ECO layout of release 1.1
(routed DEF MD5 d3931b4adf4d60fe6be23fbc8554c494), whose decode result now runs on M7 at
x = 577.23 um. The boxes of the six new cells and of the 405 wire segments of the 20 rerouted nets
are in ``runs/eco-drc/``, written from that layout by ``make eco-drc-boxes``. The draw is the
layout's own default draw, from release-1.1's ``--release`` run of ``mcfi_top_eco`` on the clean
checkout of 9b39d07, which passed its drc group with no marker judged (748,643 markers in the 20
stock rules).

.. code-block:: text

   $PYTHON_EXE checks/drc_windows.py --def build/eco/6_final.def --windows-of -j 3 \
       --boxes runs/eco-drc/cells.txt --boxes runs/eco-drc/wires.txt RUN_FOLDER

   mcfi_top_eco: 1041 window files (1041 of 5202 in the report), 878 mapped, 163 ambiguous,
       555 with a stray cell, shapes reach 0.602 um past their window
   339 of 411 looked-up items fully checked
   runs/eco-drc/cells.txt: 2 windows: 57,29 57,50
     mcfi_top_eco: surely 2 of 2 (100.0%), possibly 0 more (100.0% at most)
   runs/eco-drc/wires.txt: 32 windows: 57,27 to 57,50, 58,27 58,28 58,44 to 58,49
     mcfi_top_eco: surely 11 of 32 (34.4%), possibly 0 more (34.4% at most)

As in ECO-DRC-1, the 163 ambiguous files each hold one tap cell from the L's inner edge and come
from windows off the L; none of them could be one of the 32 windows above.

Both windows that hold new cells, 57,50 by the APB pins and 57,29 by the register file, were
checked in this draw, so no further seed was run. Of the 32 windows that the rerouted wires touch,
the draw checked 11 (57,27 to 57,30, 57,32, 57,35, 57,40, 57,50, 58,27, 58,28 and 58,45). Of the
411 boxes, 339 lie wholly in checked windows and 7 partly.

Not checked: the other 21 windows along the rerouted wires, among them 16 windows that the result
wire crosses on M7 between y = 309 and 498 um. The router reported no violation on any of them.
