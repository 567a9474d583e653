Drc-seeds-3: more DRC window coverage of the partition
======================================================

The partition stands eight times in the chip, and sign-off's DRC deck checks it on 83 of its 414
windows (18 x 23 windows of 9.888 x 9.708 um) in each draw. Drc-seeds-2 left 217 windows never
checked after eight draws (the default draw and seeds 1 to 7). This record adds twelve draws on the
same layout (routed DEF MD5 8b7fb48017a16b60bb8d0d49374428af, ``build/section/6_final.gds``).

Choosing the seeds
------------------

A run writes all its window files within about two and a half minutes and only then starts the
deck, so the windows that a seed draws can be seen without checking them. ``checks/drc_seed_preview.sh``
starts a drc run for each seed, stops it as soon as the deck's first command file appears, and keeps
the window files. ``checks/drc_windows.py --preview FOLDER --expect 83`` maps them and says that
nothing was checked. A stopped run checks nothing, and previews never count as coverage. A preview
folder with one window file taken away made the script fail (exit 1, 82 files where 83 were
expected, window41.gds missing from the numbering).

We previewed seeds 8 to 207. The draw favours windows with logic cells, and windows with only fill
or nothing come up rarely: after 200 previews, 215 of the 217 windows had appeared in some draw, and
5,9 and 8,9 in none. A greedy cover (``--cover``) needs 53 of the previewed seeds to reach those
215 windows, most of them for one or two windows each.

Full draws
----------

We ran the first twelve seeds of the cover in full, two at a time at three cores each:

.. code-block:: text

   signoff run signoff/mcfi_section.toml --only drc --seed N -j 3 --out build/signoff-drc/section-seedN

Each full draw drew exactly the windows that its preview had shown. Every draw passed with no marker
judged.

=======  ===============  ===========  ===================  ==============  =============  ============
seed     windows checked  new windows  cumulative coverage  markers judged  stock markers  deck minutes
=======  ===============  ===========  ===================  ==============  =============  ============
87       83               14           211 of 414           0               35,959         22.5
191      83               14           225 of 414           0               36,765         23.8
32       83               11           236 of 414           0               37,203         21.5
31       83               10           246 of 414           0               36,244         20.6
50       83               9            255 of 414           0               38,109         20.5
69       83               9            264 of 414           0               37,840         20.0
168      83               10           274 of 414           0               37,050         18.4
27       83               8            282 of 414           0               38,139         18.6
179      83               7            289 of 414           0               37,385         19.1
91       83               6            295 of 414           0               37,919         19.7
133      83               7            302 of 414           0               37,806         21.9
84       83               6            308 of 414           0               38,486         24.5
=======  ===============  ===========  ===================  ==============  =============  ============

.. code-block:: text

   $PYTHON_EXE checks/drc_windows.py --def build/section/6_final.def --contents \
       build/signoff-drc/section-default build/signoff-drc/section-seed{1..7} build/signoff-drc/section-seed{87,191,32,31,50,69,168,27,179,91,133,84}

   checked at least once: 308 of 414 windows in 20 draws
     by placed cells: 8 with logic cells, 33 with only fill, decap or tap cells, 65 with none
     logic cells: 1,14 (46) 1,19 (1) 3,19 (1) 15,19 (2) 16,19 (7) 4,20 (4) 13,20 (1) 11,21 (1)

What was not checked
--------------------

- 106 of the 414 windows were never checked. Eight of them hold 63 logic cells, 46 of them in
  window 1,14, 33 hold only fill, decap or tap cells, and 65 hold no placed cell (most lie over the
  SRAMs, whose layout is a black box here).
- The other 41 seeds of the cover, about seven hours of deck time at two draws side by side, were
  not run, and windows 5,9 and 8,9 appeared in no preview.

Drc-seeds-4 later ran the rest of this cover and two more seeds, and checked every window.
