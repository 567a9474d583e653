Section-signoff-5: the partition rebuilt on a new machine and signed off again
===============================================================================

The build folder was lost with the machine, so the partition was built again from the committed
files (``make section-views``, flow of b50ffc4) and the whole ``signoff run`` of ``mcfi_section``
repeated with ``--record`` and six threads, beside another run, in 23 minutes. The flow gave the same
layout at four and at eight threads: the routed DEF's MD5 sum began 8b7fb480 both times. The run
ended SIGNOFF PASS, and ``runs/signoff.csv`` did not change: its 15 recorded figures came out as
recorded before.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 120 s
   PASS  crossings    2 of 2 items passed, 234 s
   PASS  electrical   13 of 13 items passed, 265 s
   PASS  slack        36 of 36 items passed, 267 s
   PASS  lvs          7 of 7 items passed, 277 s
   PASS  power        3 of 3 items passed, 727 s
   PASS  ir           2 of 2 items passed, 943 s
   PASS  faults       5 of 5 items passed, 116 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=2732.3 wire_length_um=2.1293e+05 power_mw=127.9 period_ns=0.842
            setup_slack_ns=0.029128 hold_slack_ns=0.005471 ...
   SIGNOFF PASS mcfi_section: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

Worst paths: setup at SS +29.1 ps, win_valid to a window entry's clock gate enable; hold at FF
+5.5 ps, win_data[45] into a window entry. Drop 0.272% on VDD and 0.315% on VSS (limit 0.5%), port
skew 12.2 ps against 42.1.

The own checks on the routed netlist (6_final.v): scan shift through all four chains (960 and
3 x 961 flops, 544,243 fill and tap instances left out of the simulation), SLVT share 5.5%, and
four-state outputs after reset, all passing.
