Handoff-1: hand-off views and the top's abstract
================================================

``make handoff`` gathered the hand-off views of the release layouts into ``build/handoff/``, and
``make handoff-check`` read the top's LEF back. Both ran in a clean checkout of
release 1.0 (commit 3d81d80) on its release layouts (routed DEF MD5 d47dcd4e40d2c79574e805471f80ea38
for the top, 8b7fb48017a16b60bb8d0d49374428af for the partition), two threads, 32 seconds together.
``make handoff-compare`` then gave the same 100 arc values as the four tables of *Views-1*.

.. code-block:: text

   # Hand-off of mcfi_top and mcfi_section
   commit 3d81d80
   file                              bytes  md5                               stage
   mcfi_top/mcfi_top.gds         305575888  ead5f40ed1d9431d67d1c3bca3e55d5d  top:6_gds
   mcfi_top/mcfi_top.lef            180023  e20ccc6b799d816913d71a478c5acd10  handoff:top_abstract
   mcfi_top/mcfi_top_ss.lib        1390192  cfa65330cfb7f70da507dcae57a84e04  handoff:top_views
   mcfi_section/mcfi_section.lef    297912  8be9c435a9a82a36eb6a024881295ea2  section:7_views
   ... 24 files: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels, the
   PLL's LEF, Liberty and model, and the partition budgets

The top's LEF gives ``SIZE 1016.82 BY 508.41`` and draws the L on ``OVERLAP`` as one polygon,
(0, 0) (0, 508.41) (610.092, 508.41) (610.092, 254.07) (1016.82, 254.07) (1016.82, 0). Its
obstructions cover the L alone on M1 to M9, with a pocket of 72 nm around each signal pin.

The check compares the LEF with the routed DEF, then reads the LEF into the layout tool with a run
time copy of the kit's technology LEF in which ``OVERLAP`` is defined, places the block at the
origin of a chip with rows and moves a BUFx2 around it:

.. code-block:: text

   abstract compare: outline polygon: ... in the LEF, the same points in the DEF: PASS
   abstract compare: pin names: 858 in the LEF, 858 in the DEF, missing [], extra []: PASS
   abstract compare: pin shapes: 1296 shapes, 0 pins differ []: PASS
   abstract compare: signal pins on the edge: by side {'north': 193, 'south': 134, 'west': 529}: PASS
   abstract compare: obstruction M5: 135 rects closing 413501.4 of the L's 413514.3 um2, 0.0 um2 in
                     the notch or outside, ... 0 signal pins nearer than 0.072 um: PASS
   abstract check: notch corner                at (610.092, 254.070): check_placement legal, expected legal: PASS
   abstract check: notch middle                at (813.456, 381.240): check_placement legal, expected legal: PASS
   abstract check: one site west of the corner at (610.038, 254.070): check_placement illegal, expected illegal: PASS
   abstract check: one row south of the corner at (610.092, 253.800): check_placement illegal, expected illegal: PASS
   abstract check: inside the L                at (305.046, 381.240): check_placement illegal, expected illegal: PASS
   abstract check: PASS

On the layout tool's own abstract (``HANDOFF_CHECK_LEF=build/handoff/work/mcfi_top.raw.lef``), which
obstructs the whole bounding box, the same target fails, so the check can see a closed notch:

.. code-block:: text

   abstract compare: outline: OVERLAP 0 shapes of 0.0 um2, DEF outline 6 points of 413514.3 um2: FAIL
   abstract compare: obstruction M1: 1 rects closing 516961.5 of the L's 413514.3 um2, 103447.2 um2 in
                     the notch or outside, ...: FAIL
   abstract check: notch corner at (610.092, 254.070): check_placement illegal, ..., expected legal: FAIL
   abstract check: FAIL (2 of 5 cases)

Not checked: the LEF in a chip-level flow other than this placement, and routing over the notch.
The kit's technology LEF has ``OVERLAP`` commented out, and a tool that reads the block without it
drops the polygon and takes the full bounding box; the integration notes ask the chip to define the
layer.
