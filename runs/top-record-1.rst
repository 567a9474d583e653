Top-record-1: the top's figures recorded, one hold miss in shift mode
=====================================================================

A release run compares its figures with ``runs/signoff.csv`` and cannot write it, so the figures
of the rebuilt top were recorded first, by the groups that give them: ``signoff run
signoff/mcfi_top.toml --only size,placement,power,slack,sdc,constrained,exceptions,clocks,
electrical,corners,parasitics --record`` with seven threads, on the layout of ab55d1b (routed DEF
md5 58a06e4e...). It took 41 minutes.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1857 s
   FAIL  slack        38 of 39 items passed, 1859 s
           fail hold/shift/FF: -0.002281 ns (at least 0), scan_in[35] to
           u_status_cross.u_send.u_held_reg.data_out[10]$_DFF_P_/SI; 1 of 4746 endpoints miss
   PASS  power        4 of 4 items passed, 2067 s
   PASS  placement    4 of 4 items passed, 2080 s
   PASS  clocks       13 of 13 items passed, 2477 s
   figures: synth_cells=7610 cell_area_um2=2429.2 power_mw=1039.5 setup_slack_ns=0.025133
            hold_slack_ns=-0.002281 timed_endpoints=12893 exceptions=31 ...

The clocks group passed, so the source port registers now lie within 42 ps of the mean of all port
registers (top-timing-7's layout had failed it at 44.1 ps before ab55d1b moved them 10 ps later),
and pix_rst_n met its bound.

The scan ports count from the register that ``at_mean_arrival`` picks. The shift repair, which
works before routing on estimates and with three corners loaded, showed scan_in[35] over 40 ps of
hold, because the reference register that it picks on that mix of corners is not the one that
sign-off picks at FF alone. Fix (1def581): a stage after the ECO extracts the ECO layout, loads FF
alone with the shift constraints, and puts delay buffers in front of each scan input's first
register until it has the ECO's 15 ps of hold margin. It added one buffer.

=====================================  ======================  ======================
figure (ps)                            ab55d1b (this run)      1def581 (one corner)
=====================================  ======================  ======================
shift hold at FF, scan_in[35]          -2.3                    +7.3
shift hold at SS, scan inputs          +30.0                   +48.8
cells                                  19,619                  19,620
=====================================  ======================  ======================

The right-hand column comes from the flow's extraction of the final layout, which equals sign-off's
(top-extraction-1), timed in the layout tool with one corner a session. The release run (release-1.0) judges that layout.

These figures are the record that the release run compares with. They belong to the layout before
the extra buffer, and the record check allows 2% of each figure (2% of the period for a slack).
