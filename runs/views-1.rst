Views-1: hand-off views against the routed timing
=================================================

The hand-off carries a Liberty model of ``mcfi_top`` at SS, TT and FF, written by
``write_timing_model`` from the routed top with the partitions and the PLL as their own models, and
the partition's models from its own flow. The model writer left every stream port without arcs,
because pix_clk starts inside the block and reaches the neighbours only through the forwarded pins
``pix_clk_out[0]`` to ``[2]``. We added those arcs to the top's models and then compared both levels'
models with the routed timing.

The views and the comparison were made at commit ab55d1b, whose work tree held uncommitted changes
to documents only, from the layouts whose routed DEF files have the MD5 sums
58a06e4e48b07836f0f031525f25a194 (top) and 8b7fb48017a16b60bb8d0d49374428af (partition), which
identify them because the build records no commit. ``make handoff`` and ``make handoff-compare`` were
repeated on the release layout (commit 1def581, top d47dcd4e40d2c79574e805471f80ea38, one delay
buffer more on a scan input), and the four comparison tables and the model log lines came out the
same.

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
the chip multiplies every cell arc by its own. At SS, ``apb_pready`` arrives 898.5 ps after pclk at
no load in the top's session, and its model arc is 856.4 ps (x 1.05 = 899.2). Its setup values are
written as timed (``apb_penable`` 105.01 ps in both). We treat the stream outputs the same way.

We checked the conversion by hand on ``src_data[0]`` at SS. The port's path gives 219.59 ps of data
delay, 35.64 ps of library setup, the pin's edge at 798.68 ps, the register's clock at 736.36 ps and
66.13 ps of common-path credit, which makes 251.42 ps. The model's first table value is 251.43 ps,
the same within the report's rounding.

.. code-block:: text

   model ss: setup 24.9 ps, hold 11.8 ps inside the block
   model ss: stream arcs on 169 inputs and 490 outputs, 33 ports without a path
   model tt: setup 163.8 ps, hold 10.4 ps inside the block
   model tt: stream arcs on 169 inputs and 490 outputs, 33 ports without a path
   model ff: setup 204.6 ps, hold 8.0 ps inside the block
   model ff: stream arcs on 169 inputs and 490 outputs, 33 ports without a path

The 33 ports have no path and get no arcs, as the writer does for unused APB bits. They are
``mv_data[30]`` and bits 60 to 63 of each section's 64 ``sec_data`` bits, which the partition's own
model drives from no timing group (``quad_data[60]`` to ``[63]``). The forwarded pins keep
``clock : true``.

The SS session has no driving cell on the inputs, so the src inputs switch faster than with the
specification's BUFx4 driver, and its hold of 11.8 ps inside the block is the tighter figure. We
checked this in a scratch session with the same setup. The worst hold path runs from
``src_data[114]`` through its input buffer to ``u_stripe_dist.u_port.port_data[114]``. With
``BUFx4_ASAP7_75t_L`` on every input, as the functional SDC sets it, the port's slew goes from 0 to
37.4 ps, the data arrive 17.6 ps later and the same path holds by 29.4 ps, which is still the worst
hold of that session.

The timer reads these arcs. A small chip (``build/checks/views/chip``) places the SS model with two
flops of the neighbour clocked from ``u_top/pix_clk_out[0]``, one driving ``src_data[0]`` and one
capturing ``src_ready``, with ``create_clock`` on the pin and 5% derates. Both ``sta`` 3.1.0 and the
layout tool's timer report the same paths:

.. code-block:: text

   Endpoint: u_top (rising edge-triggered flip-flop clocked by pix_fetch)
      0.71    0.00    0.00  842.00 ^ u_top/pix_clk_out[0] (mcfi_top)
                   -281.44  560.56   library setup time
                            443.25   slack (MET)
                   -174.20 -174.20   library hold time
                            278.10   slack (MET)
      9.81   57.26  286.03  286.03 ^ u_top/src_ready (mcfi_top)
                            523.68   slack (MET)

The setup of 281.44 ps is the table at the 104.05 ps slew of the neighbour's flop, and 286.03 ps is
the late ``src_ready`` arc at 9.81 fF times 1.05. ``sta`` warns once for each group
(``Warning 1212: ... timing group from output port.``, 1,318 in each model) and still builds the arcs.
The layout tool's timer gives no such warning. A generated clock on the pin from a master at a chip
port times the same, with a warning that the master has no path to the pin. Without a clock on the
pin, every report says ``No paths found``, so the chip must define one there.

Comparison with the routed timing
---------------------------------

``make handoff-compare`` runs one session for each level and corner (70 s for all four). The top's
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
   src_data[0] setup        SS             251.4        251.4              0.0
   src_data[0] hold         SS            -149.5       -149.5              0.0
   src_data[127] setup      SS             173.7        173.7              0.0
   src_data[127] hold       SS             -59.0        -59.0              0.0
   src_valid setup          SS             234.1        234.1              0.0
   src_valid hold           SS            -114.4       -114.4              0.0
   src_ready delay max      SS             284.8        284.8              0.0
   src_ready delay min      SS             206.8        206.8              0.0
   mv_data[0] setup         SS             129.5        129.5              0.0
   mv_data[0] hold          SS             -61.4        -61.4              0.0
   mv_valid setup           SS             432.5        432.5              0.0
   mv_valid hold            SS            -296.9       -296.9              0.0
   mv_ready delay max       SS             347.0        347.0              0.0
   mv_ready delay min       SS             254.5        254.5              0.0
   sec_ready[0] setup       SS             208.7        208.7              0.0
   sec_ready[0] hold        SS            -121.9       -121.9              0.0
   sec_data[0] delay max    SS             193.6        193.6              0.0
   sec_data[0] delay min    SS             131.4        131.4              0.0
   sec_data[300] delay max  SS             264.5        264.5              0.0
   sec_data[300] delay min  SS             191.7        191.7              0.0
   sec_valid[0] delay max   SS             295.2        295.2              0.0
   sec_valid[0] delay min   SS             225.7        225.7              0.0
   apb_pwdata[0] setup      SS              94.6         94.6              0.0
   apb_pwdata[0] hold       SS             250.6        250.6              0.0
   apb_prdata[0] delay max  SS             803.8        802.8              1.0
   apb_prdata[0] delay min  SS             683.3        683.4             -0.1
   apb_pready delay max     SS             899.2        898.5              0.7
   apb_pready delay min     SS             696.5        696.6             -0.1
   src_data[0] setup        FF             141.2        141.2              0.0
   src_data[0] hold         FF             -82.7        -82.7              0.0
   src_data[127] setup      FF              98.5         98.5              0.0
   src_data[127] hold       FF             -38.7        -38.7              0.0
   src_valid setup          FF             129.0        129.0              0.0
   src_valid hold           FF             -66.2        -66.2              0.0
   src_ready delay max      FF             145.1        145.1              0.0
   src_ready delay min      FF             100.0        100.0              0.0
   mv_data[0] setup         FF              70.5         70.5              0.0
   mv_data[0] hold          FF             -29.7        -29.7              0.0
   mv_valid setup           FF             245.9        245.9              0.0
   mv_valid hold            FF            -175.3       -175.3              0.0
   mv_ready delay max       FF             192.1        192.1              0.0
   mv_ready delay min       FF             134.1        134.1              0.0
   sec_ready[0] setup       FF             116.4        116.4              0.0
   sec_ready[0] hold        FF             -69.3        -69.3              0.0
   sec_data[0] delay max    FF              88.2         88.2              0.0
   sec_data[0] delay min    FF              57.1         57.1              0.0
   sec_data[300] delay max  FF             138.6        138.6              0.0
   sec_data[300] delay min  FF             100.5        100.5              0.0
   sec_valid[0] delay max   FF             143.7        143.7              0.0
   sec_valid[0] delay min   FF             108.0        108.0              0.0
   apb_pwdata[0] setup      FF               5.6          5.6              0.0
   apb_pwdata[0] hold       FF             163.0        163.0              0.0
   apb_prdata[0] delay max  FF             436.9        436.4              0.5
   apb_prdata[0] delay min  FF             384.1        384.1              0.0
   apb_pready delay max     FF             495.7        495.1              0.6
   apb_pready delay min     FF             394.3        394.3              0.0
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

Every checked arc agrees within 1.0 ps. The writer's late delays come out 0.5 to 1.0 ps above the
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
