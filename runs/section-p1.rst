section-p1 and section-p2: first placement of the partition
===========================================================

The first placement of ``mcfi_section`` (12,172 cells after synthesis, 24 window SRAMs and the vector
SRAM on the designed floorplan) ran global placement, port buffering, ``repair_design`` and
legalization only. Setup at SS missed by 185.5 ps with a TNS of -5,736 ps. The worst path started at
``rst_n`` and fanned out to the enables of the window banks, and the next ones were the adder chains of
the fetch lanes, which synthesis had sized against its own estimate of the wires.

We added ``repair_timing -setup`` after ``repair_design`` in the detailed placement stage. It rebuilt
about 68 logic cones and buffered the reset fan-out. The rebuilt netlist is still proved equivalent to
the RTL by the equivalence job in CI.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - placed cells
     - utilization
   * - section-p1
     - -185.5
     - -5,736
     - not kept
     - not kept
   * - section-p2
     - +13.2
     - 0
     - 13,625
     - 51.9%

The worst path of section-p2 is the chroma vertical interpolation of lane 0, from
``chroma_fraction_y[0]`` to ``chroma[9]``, a chain of eleven full adders::

    g_lane[0].u_lane.chroma_fraction_y[0]/CLK (SDFHx2_ASAP7_75t_SL)     300.00
    g_lane[0].u_lane.chroma[9]/D (SDFHx2_ASAP7_75t_R)                  1063.07
    library setup time                                                  -40.69
    slack (MET)                                                          13.25

This path has little margin for the clock tree and routed wires, so it is the first candidate for a
split stage if the routed partition misses. Not run at this stage: hold, global routing, IR drop.
The partition's own estimate of IR drop, made outside sign-off at a 10% toggle rate, was 0.65% against
its 0.5% budget; sign-off's ir check has not run yet.
