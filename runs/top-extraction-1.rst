Top-extraction-1: the flow's extraction against sign-off's
==========================================================

With the forwarded clocks' uncertainty in place (ab77191), the top was built again and a partial
sign-off run was started on it (``--only`` with the timing, placement, size and power groups). We
stopped it once its extraction was written and ran flat timing on sign-off's parasitics of both
levels, since flat timing reads exactly those.

.. code-block:: text

   flat timing func SS: setup 5.8 ps, hold 9.9 ps
   flat timing func FF: setup 185.7 ps, hold -3.2 ps
   flat timing: FAIL
   -3.17  u_section_3/u_output.port_data[7]  ->  u_section_collect.g_section[3].u_data_pipe...stage[0][7]
   -0.74  u_section_2/u_output.port_data[22] ->  u_section_collect.g_section[2].u_data_pipe...stage[0][22]
   -0.31  u_section_7/u_output.port_data[28] ->  u_section_collect.g_section[7].u_data_pipe...stage[0][28]

The same path in the top's own view (partitions as timing models) gave -2.1 ps with sign-off's SPEF
and +18.1 ps with the flow's, so the top's sign-off would have failed hold at FF as well. The
difference lies in the capture clock. The stage that drives the east branch (``clock_root`` to
``clock_east_1``) took 57.5 ps at FF with the flow's parasitics and 77.5 ps with sign-off's. Its net
has the same resistance in both (5.42 and 5.46 kohm summed over its segments), but 51.6 fF of
capacitance in the flow's SPEF against 61.4 fF in sign-off's.

Over all nets of the top, sign-off's capacitance was 4% lower than the flow's at the median, but 7%
higher on the clock nets, and up to 22% on the long branches (``clock_section_west_1_out`` 24.0
against 29.3 fF, ``clock_pad_5_0_out`` 27.3 against 32.7 fF). Those nets carry the tree's double
spacing rule, and the layout tool's own extractor credits that spacing with less coupling than the
open extractor that sign-off runs. The ECO therefore repaired against clock arrivals up to 20 ps off.

Fix (ddbb3c1): the routed and the final DEF of the top are extracted by the open layout tool, with
the platform's via resistances on the cut layers, which the technology LEF leaves at zero. The ECO
and the final reports read that SPEF. On the rebuilt layout the flow's SPEF and sign-off's agree on
every net compared (8,277 nets, ratio 1.00). The ECO began at SS setup -54.0 ps and FF hold -2.8 ps
and ended at +23.2 ps and +15.0 ps.

Flat timing on sign-off's parasitics of both levels (slack in ps):

=============  ================  ==================
case           before (ab77191)  after (ddbb3c1)
=============  ================  ==================
func SS setup  +5.8              +21.1
func SS hold   +9.9              +15.3
func FF hold   -3.2              +13.1
shift SS hold  not run           +40.8
shift FF hold  not run           +14.4
=============  ================  ==================

The partition keeps the layout tool's extraction for its own views. Its sign-off passes on its own
extraction, and flat timing reads sign-off's parasitics for both levels, so the partition's views
were not rebuilt. The whole runs on the fixed layout are recorded in release-1.0.
