Drc-seeds-4: every window of the partition checked by DRC
=========================================================

The partition stands eight times in the chip, and sign-off's DRC deck checks 83 of its 414 windows
(18 x 23 windows of 9.888 x 9.708 um) in each draw. Drc-seeds-3 left 106 windows never checked after
twenty draws. This record adds 41 draws on the same layout (routed DEF MD5
8b7fb48017a16b60bb8d0d49374428af, ``build/section/6_final.gds``), after which **every one of the 414
windows has been checked at least once, in 61 draws, and no draw judged a marker**.

Each draw is the drc group alone, with its own output folder, three cores each, three to five draws
side by side:

.. code-block:: text

   signoff run signoff/mcfi_section.toml --only drc --seed N -j 3 --out build/signoff-drc/section-seedN

The draws
---------

- Fourteen seeds of drc-seeds-3's cover (129, 36, 89, 92, 110, 140, 198, 51, 98, 139, 181, 20, 21
  and 25) were run by the queue that drc-seeds-3's draws came from, which went on after that record
  was written. Two more of its seeds (29 and 47) were stopped part way and run again here.
- With these, 51 windows were still unchecked. Two of them, 5,9 and 8,9, had appeared in none of the
  200 previews of seeds 8 to 207. Previews of the even seeds 208 to 232 (``checks/drc_seed_preview.sh``,
  which stops each run before the deck and counts nothing) found 8,9 in seed 208 and 5,9 in seed 212.
  Both windows lie over SRAMs (``g_frame[0].g_bank[2].g_macro[2]`` and ``g_frame[0].g_bank[3].g_macro[2]``)
  and hold only the router's metal, about 430 shapes each.
- Counting the six seeds already started from drc-seeds-3's cover (90, 46, 205, 29, 47, 141) and
  seeds 208 and 212, an exhaustive set-cover search over the 213 previews (a one-off script, not kept
  in the repository) found 19 more seeds to be the fewest that drew the remaining windows. That made
  27 further draws, all of them run.
- Every full draw drew exactly the windows that its preview had shown.

Each draw passed with no marker judged; the stock markers are those of the rules that stock blocks
break too, which sign-off counts and does not judge. The columns come from each run's printout
(``build/signoff-drc/section-seedN.out``) and from the window script's map of its window files; a
draw's new windows are those that no earlier row and no draw of drc-seeds-2 or drc-seeds-3 had
checked.

=======  ===========  ===================  ==============  =============  ============
seed     new windows  cumulative coverage  markers judged  stock markers  deck minutes
=======  ===========  ===================  ==============  =============  ============
129      5            313 of 414           0               37,540         19.4
36       5            318 of 414           0               37,403         20.2
89       5            323 of 414           0               37,087         20.3
92       4            327 of 414           0               37,058         19.1
110      5            332 of 414           0               37,808         20.9
140      4            336 of 414           0               36,483         19.2
198      5            341 of 414           0               37,445         17.6
51       5            346 of 414           0               38,223         17.4
98       3            349 of 414           0               38,918         19.1
139      4            353 of 414           0               37,163         17.8
181      4            357 of 414           0               37,929         21.1
20       2            359 of 414           0               37,556         20.0
21       2            361 of 414           0               39,085         20.6
25       2            363 of 414           0               39,117         20.2
90       4            367 of 414           0               38,272         24.4
46       5            372 of 414           0               37,781         24.5
205      3            375 of 414           0               39,684         26.2
29       2            377 of 414           0               36,852         26.4
47       2            379 of 414           0               37,710         27.3
141      2            381 of 414           0               37,838         27.0
206      2            383 of 414           0               36,715         24.5
37       4            387 of 414           0               38,215         24.9
199      2            389 of 414           0               38,068         25.8
116      2            391 of 414           0               38,486         19.1
14       1            392 of 414           0               38,178         19.0
68       1            393 of 414           0               38,264         20.2
177      1            394 of 414           0               37,725         19.9
153      1            395 of 414           0               38,446         19.9
40       1            396 of 414           0               38,117         19.6
39       1            397 of 414           0               38,306         21.8
143      2            399 of 414           0               36,908         21.1
9        1            400 of 414           0               37,437         21.1
73       2            402 of 414           0               36,905         17.9
52       1            403 of 414           0               39,189         20.1
212      4            407 of 414           0               38,146         19.4
208      1            408 of 414           0               37,821         19.4
34       1            409 of 414           0               38,490         19.8
54       1            410 of 414           0               37,127         20.9
30       1            411 of 414           0               38,863         21.1
67       1            412 of 414           0               37,049         19.5
165      2            414 of 414           0               37,659         21.0
=======  ===========  ===================  ==============  =============  ============

The draws of 24 to 27 minutes ran beside a whole sign-off run of the top.

.. code-block:: text

   $PYTHON_EXE checks/drc_windows.py --def build/section/6_final.def --contents \
       build/signoff-drc/section-default build/signoff-drc/section-seed{1..7} ... (61 folders)

   checked at least once: 414 of 414 windows in 61 draws
   never checked: 0

``runs/drc-seeds-4-windows.txt`` holds that printout in full, with each draw's windows. The eight
windows with logic cells that drc-seeds-3 had left unchecked were checked by these draws: 1,14 (46
cells) by eleven of them, among them seeds 89, 110 and 139; 1,19 by 21 and 212; 3,19 by 199; 15,19
by 141; 16,19 and 11,21 by 51; 4,20 by 90; 13,20 by 198 and 90.

What was not checked
--------------------

- Each window was checked at least once, most windows with logic cells many times, and the windows
  over the SRAMs once or twice. The deck is the flow's KLayout deck that sign-off runs; rules that
  stock blocks break too are counted, not judged (about 37,000 to 39,700 markers a draw).
- The SRAMs are black boxes taken as their LEF pins, so nothing inside them was checked.
- These draws checked the partition's own GDS. The top's windows are drawn by its own runs (1,041 of
  5,202 each), which this record does not change.
