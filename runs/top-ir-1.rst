Top-ir-1: denser M9 straps, not taken into the flow
===================================================

The PLL's pins dropped 3.10% (VDD) and 2.31% (VSS) in top-signoff-2 and -3, with only 12 mA of their
own. A trial build changed the top grid: 24 M9 pairs to a partition column (7.914 um apart) in place
of eight, no M8 over the partitions, 2.6 um wide M9 straps over the PLL, and a feed point on every strap
in place of every second one (1,030 VDD points in place of 175).

========================================  ======================  ======================
figure                                    grid of 15c4075         trial grid
========================================  ======================  ======================
PLL pins, VDD / VSS (sign-off ir)         3.10% / 2.31%           0.62% / 0.30%
whole top, VDD / VSS (sign-off ir)        3.10% / 2.31%           0.83% / 0.92%
whole top with the partitions' power      not run                 about 4.6% / 4.2%
router markers after the ECO              3                       1 (M3, east column)
setup / hold at the flow's SS / FF (ps)   +20.9 / +15.1           +5.0 / +4.1
========================================  ======================  ======================

Both sign-off ir runs counted no power for the partitions (16.2 mW in all), because the partition's
own run did not match its GDS at the time. The figures with the partitions' power come from the
same drop solver run by hand on the trial layout, with sign-off's resistances and feed points, which
matched sign-off's figures at the PLL to 1 uV. They are estimates, not sign-off results.

The cause of the remaining drop lies at the partitions' supply pins. The solver feeds each of a
partition's 41 M6 pin stripes a net at the middle of the stripe, so about 4.5 mA enters each stripe at
one point, and the stack nearest that point carries it (about 24 mV for a stack of three cuts). The
top grid alone cannot bring that under 1.5%. Pin stripes split into pieces in the partition's
abstract (about 1.44% in the same model), or supply pins on M8, are the next steps.

The trial grid was not taken into the flow in this round, because it left hold 4 ps from zero at the
flow's FF figures and a new router marker, and the feed rule with a point on every strap changes the
interface that doc/integration.rst states to the chip.
