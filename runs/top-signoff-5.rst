Top-signoff-5: whole sign-off of the new grid, failing only on a fault entry
============================================================================

The fifth whole ``signoff run`` of ``mcfi_top`` ran with ``--record`` and twelve threads on the
layout of b50ffc4: the grid of top-ir-2 (5d4f9eb) and the scan enable repair of b50ffc4, built again
from the committed files on a new machine, after the partition's own run (section-signoff-5, SIGNOFF
PASS). It took 107 minutes and ended SIGNOFF FAIL with 29 groups passed.

.. code-block:: text

   PASS  grid         7 of 7 items passed, 2744 s
   PASS  lvs          7 of 7 items passed, 3439 s
   PASS  electrical   13 of 13 items passed, 3815 s
   PASS  slack        39 of 39 items passed, 3818 s
   PASS  drc          3 of 3 items passed, 5092 s
   PASS  exceptions   3 of 3 items passed, 5216 s
   PASS  ir           2 of 2 items passed, 5908 s
   PASS  routing      6 of 6 items passed, 6295 s
   PASS  levels       1 of 1 items passed, 0 s
   ERROR faults       5 of 6 items passed, 85 s
           error pll_pin_sag: the command fails without the fault: make: *** [checks/checks.mk:196:
           check-pll-ir] Error 1
   figures: ... cell_area_um2=2447.8 wire_length_um=6.13e+05 power_mw=1039.6 period_ns=5
            setup_slack_ns=0.01321 hold_slack_ns=0.011519 ...
   SIGNOFF FAIL mcfi_top (not signed off): 29 passed; failed: faults; not applicable: frozen,
   antenna, rebuilt, record

Electrical passes: the second design repair with scan_en's case lifted (b50ffc4) cured the 33 slew
misses on the scan enable tree that an earlier try of this run had shown (336 ps against 320 at SS,
in both modes); sign-off's electrical group alone passed on the new layout before this run.

Diagnosis of the one failure: the fault pll_pin_sag ran the PLL pin check on tables in a build folder
that only the fault's own build step writes. On the clean copy that folder did not exist, so the
check stopped on a missing input ("pll ir: FAIL missing input: build/checks/faults/pll_ir/
VDD.voltage.csv"), and sign-off rightly counted the fault as not shown. The entry was the same in
top-signoff-4, whose record put its error there down to the PLL's real drop; with tables only in a
folder of the fault's own, it could not pass on a clean copy either way. The PLL pin
check itself passes on this run's tables: 0.887% on VDD and 0.118% on VSS (limit 1%).

Fix (0446584): the check's clean input is now a committed excerpt of this run's drop tables, and the
fault lowers the PLL's VDD pin to 1.5% in the copy; the faults group alone then passed 6 of 6. The
layout did not change, and the whole run was repeated as top-signoff-6.

Own checks on this layout and this run's outputs: flat timing over both levels passes in both modes
(func SS setup +13.9 ps, func FF hold +11.7 ps, shift SS hold +40.8 ps, shift FF hold +14.4 ps),
port-register skew and the forwarded clock pins pass at SS, TT and FF, scan shift passes through all
36 chains of the routed netlists, and the keep-out, floorplan, SLVT share and four-state checks pass.
