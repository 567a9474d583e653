Top-signoff-3: whole sign-off on the layout of 15c4075
======================================================

The third whole ``signoff run`` of ``mcfi_top`` ran on the layout that commit 15c4075 builds in
build/top, with ten threads, in about an hour. It ended SIGNOFF FAIL with 25 groups passed.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1709 s
   OPEN  exceptions   2 of 3 items passed, 2766 s
           fail paths: 1 of 32 exceptions match no path in any mode: set_false_path at constraints/mcfi_top.func.sdc:109
   OPEN  ir           0 of 2 items passed, 3122 s
           fail drop/VDD: 3.0956 % (at most 1.5), 21.7 mV at u_pll (992.82, 22)
   FAIL  routing      5 of 7 items passed, 3610 s
           fail rules/Lef58EolKeepOut/M2: 3 in .../routing/violations.txt: _02447_ and net908 at 431.478 276.246 um, ...
   OPEN  levels       0 of 1 items passed, 0 s
           fail mcfi_section: no run of its own has judged this GDS
   OPEN  faults       4 of 6 items passed, 31 s
           error forwarded_clock_late: the command fails without the fault
           error pll_pin_sag: the command fails without the fault
   FAIL  record       17 of 19 items passed, 0 s
   figures: ... power_mw=16.38 period_ns=5 setup_slack_ns=0.020124 hold_slack_ns=0.005155

Setup and hold now pass in both modes at every corner (setup +20.1 ps at SS, hold +5.2 ps), as do
DRC, LVS, clocks, electrical, crossings, gatesim and the power grid's structure.

What failed and why:

- levels and ir: the partition's GDS in build/section had been written again after its last sign-off
  run, so sign-off saw no run of the partition's own for it and again counted no power for the
  partitions (16.4 mW in all). The partition's run was repeated (section-signoff-4, SIGNOFF PASS).
  The PLL pin drop is unchanged at 3.10%.
- routing: the router's end-of-line rule on M2 between two nets that the ECO did not touch. The
  route stage counts no violation in memory, but its database shows the same three markers when it is
  read back and routed again without change. The DRC deck judged no marker there.
- exceptions: the false path to the forwarded clock pins (commit 0420391) covers only the timer's
  clock-as-data paths, which sign-off does not count. It stands in signoff/pending as a tool row.
- faults: the forwarded clock fault wrote its copy to a separate folder, so the check failed on the
  clean copy too (fixed in 4a98fe4). pll_pin_sag cannot be told apart while the clean layout fails.
- record: cell area and the count of exceptions moved with the new flow; the next run records them.

Not run on this layout: flat timing (it ran on the trial layout of top-route-3).
