Views-1: hand-off views against the routed timing
=================================================

The hand-off carries a Liberty model of ``mcfi_top`` at SS, TT and FF, written by
``write_timing_model`` from the routed top with the partitions and the PLL as their own models, and
the partition's models from its own flow. The model writer left every stream port without arcs,
because pix_clk starts inside the block and reaches the neighbours only through the forwarded pins
``pix_clk_out[0]`` to ``[2]``. We added those arcs to the top's models and then compared both levels'
models with the routed timing.

The views and the comparison were made at commit ddbb3c1, with uncommitted changes to documents
only, from the layouts whose routed DEF files have the MD5 sums 1fc7aeb5d2ef14612b13168b51912de0
(top) and 8b7fb48017a16b60bb8d0d49374428af (partition), which identify them because the build
records no commit.

Stream arcs in the top's model
------------------------------

After ``write_timing_model``, the same session sets every stream port's budget to zero against its
forwarded clock, removes the clock uncertainty, and reads each arc from the port's slack while it
sweeps the input transition or the output load. The model is then rewritten with the new groups.

.. list-table::
   :header-rows: 1

   * - arc
     - Liberty group, related pin ``pix_clk_out[k]``
     - value at each table point
   * - input setup
     - ``setup_rising``, rise and fall over the input transition (0 to 320 ps)
     - period - setup slack
   * - input hold
     - ``hold_rising``, same table
     - -hold slack
   * - output, latest
     - ``rising_edge``, delay and transition over the total load (pin capacitance + 0 to 80 fF)
     - (period - setup slack) / 1.05
   * - output, earliest
     - ``rising_edge`` with ``sdf_cond : "1'b1"``, same tables
     - hold slack / 0.95

The two output groups follow the model writer's own APB groups, where the group with the
``sdf_cond`` holds the early times. The writer divides its delay arcs by the SDC's derates, because
the chip multiplies every cell arc by its own. At SS, ``apb_pready`` arrives 878.9 ps after pclk at
no load in the top's session, and its model arc is 837.9 ps (x 1.05 = 879.8). Its setup values are
written as timed (``apb_penable`` 110.21 ps in both). We treat the stream outputs the same way.

We checked the conversion by hand on ``src_data[0]`` at SS. The port's path gives 194.85 ps of data
delay, 54.71 ps of library setup, the pin's edge at 808.84 ps, the register's clock at 749.57 ps and
66.86 ps of common-path credit, which makes 241.97 ps, the model's first table value.

.. code-block:: text

   model ss: setup 23.2 ps, hold -5.7 ps inside the block
   model ss: stream arcs on 169 inputs and 490 outputs, 33 ports without a path
   model tt: setup 139.8 ps, hold 3.1 ps inside the block
   model tt: stream arcs on 169 inputs and 490 outputs, 33 ports without a path
   model ff: setup 192.1 ps, hold 7.4 ps inside the block
   model ff: stream arcs on 169 inputs and 490 outputs, 33 ports without a path

The 33 ports have no path and get no arcs, as the writer does for unused APB bits. They are
``mv_data[30]`` and bits 60 to 63 of each section's 64 ``sec_data`` bits, which the partition's own
model drives from no timing group (``quad_data[60]`` to ``[63]``). The forwarded pins keep
``clock : true``.

The SS session reports hold at -5.7 ps inside the block because it has no driving cell on the
inputs, so the src inputs switch faster than with the specification's BUFx4 driver. We checked this
in a scratch session with the same setup. The worst hold path runs from ``src_data[114]`` through
its input buffer to ``u_stripe_dist.u_port.port_data[114]``. With ``BUFx4_ASAP7_75t_L`` on every
input, as the functional SDC sets it, the port's slew goes from 0 to 37.7 ps, the data arrive 21.9 ps
later and the same path holds by 16.4 ps. The worst hold of that session is then 15.3 ps
(``src_data[77]``).

The timer reads these arcs. A small chip (``build/checks/views/chip``) places the SS model with two
flops of the neighbour clocked from ``u_top/pix_clk_out[0]``, one driving ``src_data[0]`` and one
capturing ``src_ready``, with ``create_clock`` on the pin and 5% derates. Both ``sta`` 3.1.0 and the
layout tool's timer report the same paths:

.. code-block:: text

   Endpoint: u_top (rising edge-triggered flip-flop clocked by pix_fetch)
      0.71    0.00    0.00  842.00 ^ u_top/pix_clk_out[0] (mcfi_top)
                    -269.92  572.08   library setup time
                             463.59   slack (MET)
                    -158.25 -158.25   library hold time
                             255.19   slack (MET)
     16.15   81.82  304.40  304.40 ^ u_top/src_ready (mcfi_top)
                             501.71   slack (MET)

The setup of 269.92 ps is the table at the 88.03 ps slew of the neighbour's flop, and 304.40 ps is
the late ``src_ready`` arc at 16.15 fF times 1.05. ``sta`` warns once for each group
(``Warning 1212: ... timing group from output port.``, 1,318 in each model) and still builds the arcs.
The layout tool's timer gives no such warning. A generated clock on the pin from a master at a chip
port times the same, with a warning that the master has no path to the pin. Without a clock on the
pin, every report says ``No paths found``, so the chip must define one there.

Comparison with the routed timing
---------------------------------

``make handoff-compare`` runs one session for each level and corner (64 s for all four). The top's
models are compared with both levels timed flat, which means the top's routed netlist and SPEF and
the partition's routed netlist with its SPEF under each of the eight instances. The partition's
models are compared with its own routed netlist and SPEF. The top's SPEF is the flow's extraction in
the open layout tool with the platform's via resistances, the one its models were written from, and
the partition's comes from its own flow. Each session reads the functional SDC without driving
cells, sets the compared ports' budgets to zero against the clock itself, removes the uncertainty
and leaves the outputs unloaded, so every slack gives the model's first table point. Delay arcs are
compared after the parent's derate (x 1.05 late, x 0.95 early). Each row takes the edge that binds.

.. table:: Top level, model against both levels flat

   =======================  ======  ============  ===========  ===============
   arc                      corner  Liberty (ps)  routed (ps)  difference (ps)
   =======================  ======  ============  ===========  ===============
   src_data[0] setup        SS             242.0        242.0              0.0
   src_data[0] hold         SS            -135.7       -135.7              0.0
   src_data[127] setup      SS             251.8        251.8              0.0
   src_data[127] hold       SS            -131.5       -131.5              0.0
   src_valid setup          SS             168.6        168.6              0.0
   src_valid hold           SS             -58.1        -58.1              0.0
   src_ready delay max      SS             303.4        303.4              0.0
   src_ready delay min      SS             223.4        223.4              0.0
   mv_data[0] setup         SS             126.5        126.5              0.0
   mv_data[0] hold          SS             -58.8        -58.8              0.0
   mv_valid setup           SS             386.8        386.8              0.0
   mv_valid hold            SS            -255.5       -255.5              0.0
   mv_ready delay max       SS             429.7        429.7              0.0
   mv_ready delay min       SS             322.7        322.7              0.0
   sec_ready[0] setup       SS             237.9        237.9              0.0
   sec_ready[0] hold        SS            -143.8       -143.7              0.0
   sec_data[0] delay max    SS             229.6        229.6              0.0
   sec_data[0] delay min    SS             164.5        164.5              0.0
   sec_data[300] delay max  SS             244.8        244.8              0.0
   sec_data[300] delay min  SS             175.5        175.5              0.0
   sec_valid[0] delay max   SS             285.6        285.6              0.0
   sec_valid[0] delay min   SS             215.2        215.2              0.0
   apb_pwdata[0] setup      SS             125.4        125.4              0.0
   apb_pwdata[0] hold       SS             222.0        222.0              0.0
   apb_prdata[0] delay max  SS             821.7        820.7              1.0
   apb_prdata[0] delay min  SS             698.1        698.2             -0.1
   apb_pready delay max     SS             879.8        878.9              0.9
   apb_pready delay min     SS             681.0        681.1             -0.1
   src_data[0] setup        FF             129.7        129.7              0.0
   src_data[0] hold         FF             -65.2        -65.2              0.0
   src_data[127] setup      FF             132.4        132.4              0.0
   src_data[127] hold       FF             -71.3        -71.3              0.0
   src_valid setup          FF              98.7         98.7              0.0
   src_valid hold           FF             -32.8        -32.8              0.0
   src_ready delay max      FF             160.6        160.6              0.0
   src_ready delay min      FF             113.9        113.9              0.0
   mv_data[0] setup         FF              68.1         68.1              0.0
   mv_data[0] hold          FF             -27.6        -27.5              0.0
   mv_valid setup           FF             222.0        222.0              0.0
   mv_valid hold            FF            -153.7       -153.7              0.0
   mv_ready delay max       FF             225.2        225.2              0.0
   mv_ready delay min       FF             165.5        165.5              0.0
   sec_ready[0] setup       FF             127.2        127.2              0.0
   sec_ready[0] hold        FF             -78.9        -78.9              0.0
   sec_data[0] delay max    FF             106.5        106.5              0.0
   sec_data[0] delay min    FF              73.9         73.9              0.0
   sec_data[300] delay max  FF             129.3        129.3              0.0
   sec_data[300] delay min  FF              92.7         92.7              0.0
   sec_valid[0] delay max   FF             135.7        135.7              0.0
   sec_valid[0] delay min   FF             101.1        101.1              0.0
   apb_pwdata[0] setup      FF              26.1         26.1              0.0
   apb_pwdata[0] hold       FF             143.6        143.6              0.0
   apb_prdata[0] delay max  FF             447.1        446.5              0.6
   apb_prdata[0] delay min  FF             392.2        392.2              0.0
   apb_pready delay max     FF             486.9        486.2              0.6
   apb_pready delay min     FF             386.8        386.8              0.0
   =======================  ======  ============  ===========  ===============

.. table:: Partition, model against its own layout

   ======================  ======  ============  ===========  ===============
   arc                     corner  Liberty (ps)  routed (ps)  difference (ps)
   ======================  ======  ============  ===========  ===============
   win_valid setup         SS             120.8        120.7              0.0
   win_valid hold          SS             133.4        133.4              0.0
   win_data[0] setup       SS               1.8          1.8              0.0
   win_data[0] hold        SS             129.5        129.5              0.0
   vec_valid setup         SS              64.4         64.4              0.0
   vec_valid hold          SS             130.2        130.3              0.0
   vec_data[0] setup       SS             -37.8        -37.8              0.0
   vec_data[0] hold        SS             129.4        129.4              0.0
   ctl_row_start setup     SS              -9.0         -9.0              0.0
   ctl_row_start hold      SS             122.0        122.0              0.0
   ctl_thr_cost[0] setup   SS             -32.4        -32.4              0.0
   ctl_thr_cost[0] hold    SS             110.3        110.3              0.0
   quad_ready setup        SS             108.8        108.8              0.0
   quad_ready hold         SS             130.4        130.4              0.0
   quad_valid delay max    SS             396.7        396.3              0.4
   quad_valid delay min    SS             334.9        334.9              0.0
   quad_data[0] delay max  SS             364.7        364.3              0.4
   quad_data[0] delay min  SS             302.0        302.0              0.0
   stat_ready delay max    SS             365.8        365.4              0.4
   stat_ready delay min    SS             314.3        314.2              0.0
   win_credit delay max    SS             358.6        358.3              0.3
   win_credit delay min    SS             301.6        301.6              0.0
   win_valid setup         FF              49.8         49.8              0.0
   win_valid hold          FF              90.1         90.1              0.0
   win_data[0] setup       FF             -15.8        -15.8              0.0
   win_data[0] hold        FF              94.3         94.4              0.0
   vec_valid setup         FF              16.0         16.0              0.0
   vec_valid hold          FF              91.5         91.5              0.0
   vec_data[0] setup       FF             -40.5        -40.5              0.0
   vec_data[0] hold        FF              90.0         90.0              0.0
   ctl_row_start setup     FF             -27.7        -27.7              0.0
   ctl_row_start hold      FF              90.3         90.3              0.0
   ctl_thr_cost[0] setup   FF             -41.1        -41.1              0.0
   ctl_thr_cost[0] hold    FF              87.7         87.7              0.0
   quad_ready setup        FF              39.6         39.6              0.0
   quad_ready hold         FF              88.7         88.7              0.0
   quad_valid delay max    FF             218.4        218.2              0.2
   quad_valid delay min    FF             186.2        186.2              0.0
   quad_data[0] delay max  FF             202.8        202.7              0.2
   quad_data[0] delay min  FF             171.8        171.8              0.0
   stat_ready delay max    FF             203.5        203.3              0.2
   stat_ready delay min    FF             175.9        175.9              0.0
   win_credit delay max    FF             201.6        201.4              0.2
   win_credit delay min    FF             172.5        172.5              0.0
   ======================  ======  ============  ===========  ===============

Every checked arc agrees within 1.0 ps. The writer's late delays come out 0.6 to 1.0 ps above the
routed times at the top (``apb_prdata[0]`` and ``apb_pready``) and 0.2 to 0.4 ps at the partition,
and everything else agrees within 0.1 ps. The compared paths run between the ports and registers of
the top level (``u_stripe_dist``, ``u_vector_dist``, ``u_section_collect``, ``u_apb_regs`` and the
pclk reset synchronizer), so none enters a partition, and the flat run times the same cells and
parasitics there as the top's own session. The flat comparison therefore says nothing about the
partition's models, which is why they were compared against their own layout.

The routed values come from the same slack conversion as the stream arcs. For those arcs the
comparison confirms the levels and the rewritten model (tables, pins, groups and derates), and the
conversion itself rests on the hand check and the chip above. With the top's models as
``write_timing_model`` leaves them, ``handoff-compare`` fails with 22 of 28 arcs missing at each
corner.

Not compared
------------

- The TT models, and any table point but the first (zero input slew, no load beyond the pin's own
  net). The slopes of the tables are unchecked.
- Sign-off's extraction and timer. One SPEF of the flow serves every corner here.
- The shift mode, the resets, ``lock`` and the clock pins' own arcs (minimum period, pulse width,
  clock tree paths).
- The stream ports without a path. Their absence from the model was not checked against the RTL.
- A chip's use of the model beyond the small chip above, whose clock on ``pix_clk_out[0]`` has no
  latency from the block.
