Top-signoff-2: whole sign-off after the fixes of top-signoff-1
==============================================================

The second whole ``signoff run`` of ``mcfi_top`` ran with ``--record`` on the layout that commit
0087e65 builds, with seven threads, in 56 minutes. It ended SIGNOFF FAIL with 26 groups passed and
four failed.

.. code-block:: text

   FAIL  slack        38 of 39 items passed
           fail setup/func/SS: -0.066937 ns, src_valid to u_stripe_dist.u_port.port_valid; 48 of 7568 endpoints miss
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.0957 % (at most 1.5), 21.7 mV at u_pll (992.82, 22)
           fail drop/VSS: 2.3127 % (at most 1.5), 16.2 mV at u_pll (992.82, 17.6)
   FAIL  levels       0 of 1 items passed
           fail mcfi_section: no run of its own has judged this GDS
   ERROR faults       4 of 5 items passed
           error pll_pin_sag: the command fails without the fault
   N/A   record       17 figures were written to runs/signoff.csv, not compared

Every failure of top-signoff-1 in structure, crossings, gatesim, placement, electrical, DRC and LVS
is gone, and shift mode now meets hold (+25.0 ps at SS, +10.0 ps at FF). DRC judged no marker.

What failed and why:

- slack: the same clock-latency cause as in top-route-1. The misses move between layouts with small
  changes (this one: the vector broadcast to the partitions -82.6 ps, src_valid -53 ps, the forwarded
  clocks -46 ps, SS alone with the SPEF), which shows that the broadcast paths have no margin.
- ir and levels: the run was made in a second checkout whose build folder held the partition's
  views but not the partition's own sign-off run, so sign-off counted no power for the partitions
  (16.4 mW in all) and could not see that their GDS was judged. The drop it found is at the PLL's
  pins: 3.10% on VDD with 8.4 mW, so the PLL is fed poorly whatever the partitions draw.
- faults: the PLL pin check fails on the clean layout, so its fault cannot be told apart.

Not run on this layout: flat timing (it ran on top-signoff-1's layout), the port-register skew check.
