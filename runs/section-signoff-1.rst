Section-signoff-1: first whole sign-off of the partition
========================================================

The first whole sign-off of ``mcfi_section`` ran on the routed partition of e2a8a74 (15,803 placed
cells, 52.4% utilization, 0 router violations) with six threads, and took about 11 minutes. It
failed on four checks: structure, slack, faults and record. The other 25 passed, IR drop among them.

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 24 s
           fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": quad_data[60], ...
           fail unread_input: 9 unread inputs not listed under [[allow]] what = "unread_input": test_mode, win_data[124], ...
   FAIL  slack        34 of 36 items passed, 156 s
           fail hold/func/FF: -0.002587 ns (at least 0), win_data[121] to u_window_writer.g_entry[2].stored[117]$_DFF_P_/D; 8 of 9414 endpoints miss, by 0.008353 ns in all
   ERROR faults       0 of 5 items passed, 25 s
           error window_macro_out_of_column: the command fails without the fault: FAIL section: the check could not run: [Errno 2] No such file or directory: 'build/section/5_detail_place.def'
           error placed_netlist_gate_swapped: the command prints 'equivalence check failed' without the fault too
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mcfi_section (not signed off): 25 passed; failed: structure, slack, faults, record; not applicable: frozen, antenna, rebuilt, levels, goals

Hold at FF
----------

All eight misses were window beat bits (``win_data``) into the entry registers of the window
writer. Their input delay counts from the mean clock arrival, and the entry registers sit about
24 ps later on the tree, so the port buffer alone carries the path::

   0.4256 v input external delay
   0.4471 v input136/Y (BUFx4_ASAP7_75t_R)
   0.4571 v u_window_writer.g_entry[2].stored[117]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   0.4597   data required time
   -0.0026  slack (VIOLATED)

The flow repaired hold at SS and FF with a 10 ps margin after the clock tree and again at global
route. Legalization and the second global route left 4.7 ps at FF, the flow's own extraction read
-0.1 ps and sign-off -2.6 ps. TT, which the flow does not repair, had only 1.0 ps.

We raised ``HOLD_SLACK_MARGIN`` in ``flow/section.mk`` from 10 to 20 ps for both repairs. It adds
892 cells (16,695 placed, 52.6% utilization), and the flow's final report reads +7.5 ps
at FF. A margin of 20 ps at global route alone gave the same cell count, so one margin serves both
stages, and 25 ps took another 1,075 cells. Setup stayed at +29 ps.

Structure
---------

The four constant outputs are the marker bits ``quad_data[63:60]``, which the stream format
sets to zero on the output. Eight of the unread inputs are the marker bits of the two window quads
(``win_data[63:60]`` and ``win_data[127:124]``), which only the top reads. The last is
``test_mode``, since the partition has no clock or reset mux and its clock gates take ``scan_en``.
All three groups are by design and are now listed under ``[[allow]]`` in
``signoff/mcfi_section.toml`` with these reasons.

Faults
------

None of the five faults of the own checks could be planted, for four reasons:

- A copy of a project of over 3 GB holds no built file of over 1 MB unless a fault names it, so the
  placed netlist and DEF were missing for the scan, SLVT and floorplan faults. Each fault now lists
  what it reads under ``needs``.
- The content stamps of ``flow/section.mk`` hashed absolute paths, so in a copy every stage looked
  changed and make ran the flow again from synthesis. The stamps now hash paths relative to the
  checkout, and a copy with its build runs no stage.
- make echoes the recipe of the equivalence target, which contains the fault's text ``equivalence
  check failed``, also on a pass. The fault now runs ``make -s``.
- The unreset-counter fault ran the four-state check on ``build/checks/faults/rtl``, which held the
  damaged copy of an earlier planting, so it failed on the clean copy too. Its build now copies the
  damaged file over the copy's RTL, and the command is the plain check.

Record
------

``runs/signoff.csv`` had no row for the partition. The second whole run was made with ``--record``
and wrote its 15 figures.

Rerun
-----

``--only timing,structure,faults`` on the new layout passed all ten checks, with hold at +5.5 ps (FF),
+12.2 ps (TT) and +19.0 ps (SS) and all five faults caught. The whole run that followed passed
(see section-signoff-2):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 116 s
   PASS  ir           2 of 2 items passed, 414 s
           note: static, with ideal supplies: VDD over its 40 pin shapes on M6; VSS over its 41 pin shapes on M6
   PASS  faults       5 of 5 items passed, 52 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mcfi_section: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

.. list-table::
   :header-rows: 1

   * - figure
     - section-signoff-1
     - section-signoff-2
   * - setup slack, SS (ps)
     - +29.4
     - +29.1
   * - hold slack, SS / TT / FF (ps)
     - +4.1 / +1.0 / -2.6
     - +19.0 / +12.2 / +5.5
   * - placed cells
     - 15,803
     - 16,695
   * - cell area (um2)
     - 2,660.9
     - 2,732.3
   * - utilization
     - 52.4%
     - 52.6%
   * - IR drop
     - 0.316% (2.22 mV)
     - 0.315% (2.21 mV)
   * - power (mW)
     - 127.8
     - 127.9
   * - DRC markers judged / stock
     - 0 / 37,925
     - 0 / 37,902
   * - verdict
     - FAIL
     - PASS

Not checked
-----------

- IR drop is fed over all M6 pin shapes of each net, as sign-off does for a block. It needed no
  change to the grid, at 0.32% against the partition's 0.5%. The SRAM power (120 mW of the 128) is
  what their Liberty and the locked figures state, so power and IR drop are estimates.
- Paths through the SRAMs are estimates, since their timing views are typical only.
- DRC ran on 83 of the die's 414 windows, and rules that stock blocks break are not judged. LVS
  traces metal and vias to the pins without device extraction, and the SRAMs are black boxes.
- One compare point of the rtl check (``g_lane[1].u_lane.chroma[7]``) rests on random cycles.
- Hold at FF leaves 5.5 ps, about what flat timing loses inside a block at the top, so the top's
  flat run can still find hold misses in the partition.
