ECO-DRC-1: DRC windows over the ECO's cells and wires
=====================================================

Sign-off's DRC deck checks the top on 1,041 of its 5,202 windows (102 x 51 windows of
9.969 x 9.969 um) in each draw. We asked which windows hold the six cells of ECO-1 and the 399 wire
segments of its 20 rerouted nets, and which draws checked them. The boxes are in
``runs/eco-drc/``, written from the ECO's routed DEF by ``make eco-drc-boxes``. The draws are the
ECO layout's own default draw, from release-1.1's run of ``mcfi_top_eco``, and the three draws of
release 1.0's top (its default draw in release-1.0, seeds 2 and 3 in drc-seeds-1), which sample the
same die and grid but not the ECO's shapes.

.. code-block:: text

   $PYTHON_EXE checks/drc_windows.py --def build/eco/6_final.def --windows-of -j 3 \
       --boxes runs/eco-drc/cells.txt --boxes runs/eco-drc/wires.txt OUT_FOLDERS

The script places each window file on the grid and counts a file whose shapes do not pin down one
window as possibly checked only. On the top, 162 to 165 files of each draw hold nothing but one tap
cell from the L's inner edge. They come from windows off the L and are all ambiguous. Every other
file fitted exactly one window, and no shape reached more than 0.602 um past its window.

New cells
---------

==========================  ======  ==========  ===========  =======  =======
cell                        window  ECO layout  release 1.0  seed 2   seed 3
==========================  ======  ==========  ===========  =======  =======
apb_eco_decode_high_bits    57,50   checked     checked      checked  checked
apb_eco_decode_low_pair     57,50   checked     checked      checked  checked
apb_eco_decode_low_word     57,50   checked     checked      checked  checked
apb_eco_decode_unused_word  57,50   checked     checked      checked  checked
apb_eco_error_access        57,29   checked     checked      checked  checked
apb_eco_error_next          57,29   checked     checked      checked  checked
==========================  ======  ==========  ===========  =======  =======

In the ECO layout's draw, 878 of the 1,041 files fitted one window and 163 were lone tap cells. The
drc group passed with no marker judged (748,645 markers in the 20 stock rules). Beside the mapping,
we found the outlines of all six new cells, on the cell boundary layer at their exact places, in
window files of this draw (``window162.gds`` for the four decode cells, ``window89.gds`` for the two
gates by the register file, and ``window5.gds`` for the AND3 as well).

Both windows that hold new cells, 57,50 by the APB pins and 57,29 by the register file, were checked
in the ECO layout's own draw, with no marker judged, and also in each of release 1.0's draws. The
default draw favours windows with logic cells, which is why the same windows come up so often.

Rerouted wires
--------------

The 399 segments touch 32 windows (57,27 to 57,50, and 58,27, 58,28 and 58,44 to 58,49).

==================================  =================  ==================
draw                                windows checked    share of 32
==================================  =================  ==================
ECO layout, default (release-1.1)   11                 34%
release 1.0, default                11                 34%
release 1.0, seed 2                 15                 47%
release 1.0, seed 3                 10                 31%
the three draws of release 1.0      21                 66%
==================================  =================  ==================

No ambiguous file could be any of these 32 windows, so the shares of windows possibly checked are
the same. In the ECO layout's draw, 340 of the 405 cell and wire boxes lie wholly in checked
windows.

Only the ECO layout's draw looked at the rerouted wires as they now are. The draws of release 1.0
checked the same places with the old wires, so they say where the deck has looked before, not that
the new wires are clean. Windows are named column,row from the lower left corner and count as checked
over their own box only. We did not run further seeds on the ECO layout, since both cell windows
were already checked.
