Top-signoff-6: SIGNOFF PASS of the top
======================================

The sixth whole ``signoff run`` of ``mcfi_top`` ran with ``--record`` and ten threads on the same
layout as top-signoff-5 (b50ffc4), with the configuration of 0446584, whose only change for sign-off
is the PLL pin drop fault's clean input. It took 112 minutes, beside a CI run on a clean checkout,
and ended SIGNOFF PASS: 30 groups passed; frozen, antenna, rebuilt and record had nothing to judge.
The partition's own run of the same session (section-signoff-5) had also passed.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 2164 s
   PASS  electrical   13 of 13 items passed, 3236 s
   PASS  slack        39 of 39 items passed, 3238 s
   PASS  ir           2 of 2 items passed, 5823 s
   PASS  drc          3 of 3 items passed, 5961 s
           note: the deck ran on 1041 of the die's 5202 windows; --seed draws others
   PASS  routing      6 of 6 items passed, 6597 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       6 of 6 items passed, 105 s
   figures: ... cell_area_um2=2447.8 wire_length_um=6.13e+05 power_mw=1039.6 period_ns=5
            setup_slack_ns=0.01321 hold_slack_ns=0.011519 ...
   SIGNOFF PASS mcfi_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF (ps)
     - +13.2 / +106.6 / +162.2; worst src_data[120] into its port register
   * - hold slack, func SS / TT / FF (ps)
     - +36.6 / +22.8 / +11.5; worst src_data[101] into its port register
   * - hold slack, shift SS / TT / FF (ps)
     - +43.7 / +30.8 / +15.1
   * - static drop, VDD / VSS
     - 1.19% (8.35 mV) / 1.17% (8.21 mV), at 1,039.6 mW with each partition at 127.9 mW
   * - PLL pin drop, VDD / VSS (own check on this run's tables)
     - 0.887% / 0.118%
   * - DRC markers judged, router violations
     - 0, 0
   * - coverage, lines / branches
     - 99.7% / 99.7%
   * - placed cells, cell area
     - 19,513, 2,447.8 um2

The run wrote the top's figures to ``runs/signoff.csv``: against top-signoff-4's, setup slack moved
from +20.1 to +13.2 ps and hold from +5.2 to +11.5 ps, cell area from 2,397 to 2,448 um2 and wire
length from 607,393 to 612,995 um, after the new grid and the scan enable repair.

What sign-off left out, from its notes: the DRC deck ran on 1,041 of the die's 5,202 windows (its
default sample); the SRAMs and the PLL are black boxes in LVS and are timed by their own views
(typical-only for the SRAMs); power comes from a run without cell delays, so glitch power is left
out; the shift mode's false path to the scan flops' D pins needs the project's own argument (the
cell's function with scan_en at 1, and the scan shift check).
