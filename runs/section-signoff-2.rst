Section-signoff-2: whole sign-off of the fixed partition
========================================================

The second whole sign-off of ``mcfi_section`` ran on the layout that the fixes of section-signoff-1
give (hold margin of 20 ps, 16,695 placed cells, 52.6% utilization), with six threads and
``--record``, in about 11 minutes. Every check passed or had nothing to judge.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 26 s
           note: constant outputs that are listed: 4
           note: unread inputs that are listed: 9
   PASS  slack        36 of 36 items passed, 116 s
   PASS  ir           2 of 2 items passed, 414 s
   PASS  drc          3 of 3 items passed, 574 s
           note: 37902 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  faults       5 of 5 items passed, 52 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mcfi_section: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF (ps)
     - +29.1 / +130.0 / +188.2
   * - hold slack, SS / TT / FF (ps)
     - +19.0 / +12.2 / +5.5
   * - clock skew, port skew (ps)
     - 25.7, 12.2
   * - clock slew at TT (ps)
     - 32.6
   * - IR drop
     - 0.315% (2.21 mV)
   * - power (mW)
     - 127.9
   * - wire length (um)
     - 212,928
   * - router and DRC violations
     - 0 and 0

The run wrote the partition's figures to ``runs/signoff.csv``, so its record check compared
nothing. The next whole run compares against them.

The own checks passed on the placed netlist as well: the floorplan check (683 items), the scan
shift through all four chains (960 and 3 x 961 flops), the SLVT share (5.9%), the four-state check
after reset, and the equivalence of the placed netlist with the RTL.

What sign-off leaves out is listed in section-signoff-1. Flat timing across both levels was not run
here. Hold at FF keeps 5.5 ps, about what a block lost in flat timing before, so the top's flat run
may still show hold misses inside the partition.
