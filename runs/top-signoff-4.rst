Top-signoff-4: whole sign-off with the partition's own run in place
===================================================================

The fourth whole ``signoff run`` of ``mcfi_top`` ran with ``--record`` on the same layout as
top-signoff-3 (flow of 15c4075, configuration of 574cb79), after the partition's own run had been
repeated on its current GDS (section-signoff-4, SIGNOFF PASS). It took about an hour with ten threads
and ended SIGNOFF FAIL with 25 groups passed.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1445 s
   OPEN  exceptions   2 of 3 items passed, 2196 s
   OPEN  ir           0 of 2 items passed, 3164 s
           fail drop/VDD: 12.208 % (at most 1.5), 85.5 mV at u_section_7 (478.8, 390.555)
           fail drop/VSS: 9.7203 % (at most 1.5), 68 mV at u_section_2 (478.8, 117.585)
   FAIL  routing      rules/Lef58EolKeepOut/M2: 3 ... _02447_ and net908 at 431.478 276.246 um
   FAIL  levels       1 of 2 items passed
           fail pending/*: nothing fails under the pending row mcfi_top:levels: remove the row
   OPEN  faults       5 of 6 items passed, 36 s
           error pll_pin_sag: the command fails without the fault
   figures: ... power_mw=1039.5 ... setup_slack_ns=0.020124 hold_slack_ns=0.005155

With the partition's run in place, levels passes and the drop analysis counts all eight partitions
(1,039.5 mW in all). The drop is then 12.2% on VDD and 9.7% on VSS, worst at the partitions' M6
supply pins. Sign-off feeds each pin stripe's current in at its middle, and the stack of the nearest
M9 strap carries it (runs/top-ir-1.rst). The PLL's pins are unchanged at 3.10% and 2.31%
(check-pll-ir on this run), so the pll_pin_sag fault still cannot be told apart.

The forwarded clock fault now passes, and so do slack, clocks, electrical, DRC, LVS, crossings and
gatesim. The routing markers are those of top-signoff-3 and stand in signoff/pending with the IR drop
and the forwarded clocks' false path. Flat timing ran on this run's netlist and parasitics: func SS
setup -31.4 ps, func FF hold -2.9 ps, shift SS and FF pass.
