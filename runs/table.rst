Runs
====

One row for each layout run that decided something. Slack is setup at SS with 5% OCV and 25 ps
uncertainty, ideal clocks before the clock tree. Area is standard cells without taps. Each run has its
own record in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - inputs
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells / area (um2)
   * - section-p1
     - working tree before 9864b3f
     - partition
     - detailed placement, no setup repair
     - -185.5
     - -5,736
     - not run
     - not run
     - not run
     - not kept
   * - section-p2
     - 9864b3f
     - partition
     - detailed placement with setup repair
     - +13.2
     - 0
     - not run
     - not run
     - not run
     - 13,625 / 2,453
   * - section-signoff-1
     - e2a8a74
     - partition
     - routed, whole sign-off: FAIL (structure, slack, faults, record)
     - +29.4
     - 0
     - -2.6 (FF)
     - 0
     - 0
     - 15,803 / 2,661
   * - section-signoff-2
     - e2a8a74 with the fixes of section-signoff-1
     - partition
     - routed, whole sign-off: PASS
     - +29.1
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 16,695 / 2,732
