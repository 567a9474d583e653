Runs
====

One row for each layout run that decided something. Slack is setup at SS with 5% OCV and 25 ps
uncertainty, ideal clocks before the clock tree, propagated clocks after it. Area is standard cells
without taps. Each run has its own record in this folder.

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
   * - section-signoff-3
     - d986a73, partition layout unchanged since fe4a712
     - partition
     - routed, whole sign-off: PASS, record within 2%
     - +29.1
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 16,695 / 2,732
   * - top-place-1
     - 46253ea
     - top
     - detailed placement with setup repair
     - +22.5
     - 0
     - not run
     - not run
     - not run
     - 13,349 / not kept
   * - top-route-1
     - fd8ef9a, abstracts before cccdb96
     - top
     - detailed route, not converged
     - -90.8 (global route)
     - -2,830 (global route)
     - -1.5 (SS, global route)
     - 0
     - 6,252 router violations
     - 19,514 / 2,471
   * - top-route-2
     - fd8ef9a with cccdb96
     - top
     - routed, extracted, GDS
     - -39.9 (SS alone)
     - -236.5 (SS alone)
     - -59.0 (SS alone, forwarded clocks)
     - 0
     - 0 router violations
     - 18,199 / 2,519
   * - top-signoff-1
     - top-route-2, configuration of 7a6dec2
     - top
     - routed, whole sign-off: FAIL (11 groups)
     - -35.4
     - -231.2
     - +9.6 (FF, func), -917 (SS, shift)
     - 0
     - 10,645 markers (M7.W.2, V6.S)
     - 18,199 / 2,519
   * - top-signoff-2
     - 0087e65
     - top
     - routed, whole sign-off: FAIL (slack, ir, levels, faults)
     - -66.9
     - -680.8
     - +10.0 (FF)
     - 0
     - 0
     - 19,537 / 2,448
   * - top-route-3
     - 15c4075, ECO hold margin 12 ps
     - top
     - routed, sign-off slack, clocks and electrical: pass
     - +20.1
     - 0
     - +2.5 (FF)
     - 0
     - 3 router markers on untouched nets
     - 18,822 / 2,397 (hold margin 15 ps)
   * - top-signoff-3
     - 15c4075
     - top
     - routed, whole sign-off: FAIL (routing, record; open ir, exceptions, levels, faults)
     - +20.1
     - 0
     - +5.2 (FF)
     - 0
     - 0 DRC markers, 3 router markers
     - 18,822 / 2,397
   * - top-signoff-4
     - 15c4075, configuration of 574cb79
     - top
     - routed, whole sign-off: FAIL (routing, levels row; open ir, exceptions, faults)
     - +20.1
     - 0
     - +5.2 (FF)
     - 0
     - 0 DRC markers, 3 router markers
     - 18,822 / 2,397
   * - section-signoff-4
     - 15c4075, partition layout unchanged since fe4a712, GDS written again
     - partition
     - routed, whole sign-off: PASS, record within its bounds
     - +29.1
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 16,695 / 2,732
   * - top-ir-2
     - layout of 5d4f9eb (new grid), sign-off configuration of 5d4f9eb
     - top
     - routed, sign-off groups grid, power, ir, routing, slack, constrained, exceptions, sdc: all pass
       but for pending rows that no longer matched
     - +13.2
     - 0
     - +11.5
     - 0
     - 0 router markers between nets
     - count not kept / 2,447
   * - section-signoff-5
     - flow of b50ffc4 (partition layout unchanged since fe4a712), built again on a new machine
     - partition
     - routed, whole sign-off: PASS, record unchanged
     - +29.1
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 16,695 / 2,732
   * - top-signoff-5
     - layout of b50ffc4 (scan enable repair), configuration of b50ffc4
     - top
     - routed, whole sign-off: FAIL (faults: the PLL pin drop fault's check had no input on a clean
       copy)
     - +13.2
     - 0
     - +11.5
     - 0
     - 0 DRC markers, 0 router markers
     - 19,513 / 2,448
   * - top-signoff-6
     - layout of b50ffc4, configuration of 0446584
     - top
     - routed, whole sign-off: PASS
     - +13.2
     - 0
     - +11.5 (FF)
     - 0
     - 0 DRC markers, 0 router markers
     - 19,513 / 2,448
   * - top-timing-7
     - layout of 7b1e801 (stream ports from the forwarded pins), sign-off timing groups only
     - top
     - routed, timing groups: FAIL (sdc: no uncertainty on the forwarded clocks)
     - +36.5
     - 0
     - +2.7 (shift FF)
     - 0
     - not run
     - 18,137 / not kept
   * - top-extraction-1
     - layout of ab77191, sign-off's extraction and flat timing
     - both
     - routed, flat timing: FAIL (func FF hold -3.2, the flow's extraction read clock nets light)
     - +5.8 (flat)
     - 0
     - -3.2 (flat, FF)
     - 0
     - not run
     - 19,766 / not kept
   * - top-record-1
     - layout of ab55d1b, figure groups with --record
     - top
     - routed, figure groups: FAIL (slack: hold/shift/FF -2.3 on scan_in[35])
     - +25.1
     - 0
     - -2.3 (shift FF)
     - 0
     - not run
     - 19,619 / 2,429
   * - release-1.0
     - clean checkout of 3d81d80, both levels with --release, own checks
     - both
     - signed off: SIGNOFF PASS at both levels, every own check passed
     - +25.1 (top), +29.1 (partition)
     - 0
     - +7.2 (top, shift FF), +5.5 (partition, FF)
     - 0
     - 0 markers (1,041 of 5,202 windows top, 83 of 414 partition)
     - 19,620 / 2,429; 16,695 / 2,732
   * - drc-seeds-1
     - release layout of 3d81d80, drc group with seeds 2 and 3
     - top
     - drc: PASS twice
     - not run
     - not run
     - not run
     - not run
     - 0 markers in each draw of 1,041 windows
     - 19,620 / 2,429
   * - eco-1
     - first ECO layout of the APB decode on release 1.0's routed top (fee94a1), figure groups with --record
     - top (ECO)
     - routed, figure groups: PASS (a first placement of the decode failed slew at 343 ps against 320)
     - +25.1
     - 0
     - +14.3 (shift FF)
     - 0
     - not run (0 router violations)
     - 19,626 / 2,430
   * - drc-seeds-2
     - release layout of the partition, drc group without a seed and with seeds 1 to 7
     - partition
     - drc: PASS eight times
     - not run
     - not run
     - not run
     - not run
     - 0 markers; 197 of 414 windows checked at least once
     - 16,695 / 2,732
   * - release-1.1
     - clean checkout of 9b39d07: partition, the ECO (result wire kept off net816) and release 1.0's top with --release, own checks and hand-off
     - all three
     - signed off: SIGNOFF PASS for all three, every own check passed
     - +25.1 (both tops), +29.1 (partition)
     - 0
     - +7.3 (ECO, shift FF), +7.2 (release 1.0's top), +5.5 (partition)
     - 0
     - 0 markers (1,041 of 5,202 windows each top, 83 of 414 partition)
     - 19,626 / 2,430 (ECO); 19,620 / 2,429; 16,695 / 2,732
   * - eco-drc-2
     - ECO layout of release 1.1, windows of its default draw over the new cells and rerouted wires
     - top (ECO)
     - drc: PASS
     - not run
     - not run
     - not run
     - not run
     - 0 markers; both new-cell windows and 11 of 32 wire windows checked
     - 19,626 / 2,430
   * - drc-seeds-3
     - release layout of the partition, previews of seeds 8 to 207, drc group with twelve seeds of their cover
     - partition
     - drc: PASS twelve times
     - not run
     - not run
     - not run
     - not run
     - 0 markers; 308 of 414 windows checked at least once
     - 16,695 / 2,732
   * - drc-seeds-4
     - release layout of the partition, previews of even seeds 208 to 232, drc group with 41 more seeds
     - partition
     - drc: PASS 41 times
     - not run
     - not run
     - not run
     - not run
     - 0 markers; 414 of 414 windows checked at least once in 61 draws
     - 16,695 / 2,732
   * - capture-1
     - release 1.1's layout (9b39d07) with the capture constraints, sign-off's parasitics, flat timing
     - top, flat
     - timing only
     - capture setup +1208.5 at SS
     - not kept
     - capture -1139.9 at SS, -658.4 at FF (258 endpoints at SS)
     - not run
     - not run
     - 19,626 / 2,430
   * - eco-2
     - release 1.1's routed top, ``make capture-final`` (legs, then 765 delay cells in three rounds)
     - top (ECO)
     - routed, 0 router violations
     - func +24.8 (flow), +23.2 flat
     - 0
     - func +14.7 at FF; capture -101.0 at SS on 129 source port paths, every crossing met
     - none
     - not run
     - 20,398 / not kept
   * - section-record-2
     - release layout of the partition with the capture mode, whole run with ``--record``
     - partition
     - SIGNOFF OPEN (28 passed, the listed scan_en port open)
     - +29.1
     - 0
     - +5.5 at FF
     - none
     - 0 markers in its draw
     - 16,695 / 2,732
   * - top-capture-2
     - eco-2's layout, ``mcfi_top_capture`` with every group but drc, bench, coverage, mutants, gatesim and record
     - top (ECO)
     - partial: slack fails on capture hold only, the rest run passed (frozen after its mux entries)
     - func +25.1
     - 0
     - func +14.7, shift +16.0 at FF; capture -101.6 at SS on 129 endpoints
     - none
     - not run
     - 20,398 / not kept
   * - section-2.0
     - release 2.0's RTL (e6e4df4 and later), ``make section-views``
     - partition
     - routed, 0 router violations
     - +36.5 (flow)
     - 0
     - +14.6 at FF (flow)
     - none
     - 0
     - 16,704 / 2,728
   * - top-signoff-7
     - release 2.0's first top layout (325eb53), every group but drc and those of the bench
     - top
     - partial: electrical (``apb_paddr[4]`` port buffer) and shift hold at FF (-7.0 ps) failed, then capture added
     - +22.8
     - 0
     - -7.0 shift at FF
     - none
     - not run
     - 19,252 / 2,423
   * - top-signoff-8
     - release 2.0's top with the port buffer and scan input fixes (eb22b08, 975f079), ``make top-final``, every
       sign-off group but those of the bench
     - top
     - routed, 0 router violations; partial sign-off: func and shift pass, capture hold open
     - +28.6
     - 0
     - +14.8 func at FF, +18.0 shift at FF; capture -1101 at SS
     - none
     - 0 markers in its draw
     - 18,750 / 2,389
   * - top-t1
     - release 2.1's first top layout (db8202f): test clock trunk and legs, BUFx2 (LVT) capture hold chains;
       sign-off with the layout and timing groups alone
     - top
     - routed, 0 router violations; partial sign-off: capture hold fails on 31 port registers, the rest passes
     - +26.4
     - 0
     - +12.9 func at FF; capture -72.9 at SS, -64.2 at FF
     - none
     - not run
     - 19,820 / 2,492
   * - exp-1
     - top-t1 with SLVT BUFx2 chains at a 10 ps margin, a build folder of its own
     - top
     - routed, 0 router violations; the flow's timing only
     - +26.2 (flow)
     - 0
     - capture +10.7 at SS, +2.8 at FF (flow)
     - none
     - not run
     - 20,174 / not kept
   * - exp-2
     - exp-1 at a 20 ps margin
     - top
     - routed; the flow's timing only
     - +25.9 (flow)
     - 0
     - capture -60.6 at SS on 15 unpadded port registers (flow)
     - none
     - not run
     - 20,484 / not kept
   * - top-signoff-9
     - release 2.1 (747d3c4), ``make top-final``, whole sign-off with ``--record``
     - top
     - routed, 0 router violations; SIGNOFF PASS
     - +26.4
     - 0
     - +14.9 func, +15.8 shift, +7.2 capture at FF
     - none
     - 0 markers in its draw
     - 20,322 / 2,529
   * - section-signoff-6
     - release 2.0's partition layout at 747d3c4, whole sign-off with ``--record``
     - partition
     - routed; SIGNOFF PASS
     - +38.6
     - 0
     - +11.3 at FF
     - none
     - 0 markers in its draw (release 2.0's run)
     - 16,704 / 2,728
