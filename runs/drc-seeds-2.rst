Drc-seeds-2: DRC window coverage of the partition
=================================================

Sign-off's DRC deck checks the partition on 83 of its 414 windows in each draw. We ran the drc
group of ``mcfi_section`` alone on the layout of section-signoff-5 (routed DEF MD5
8b7fb48017a16b60bb8d0d49374428af, ``build/section/6_final.gds`` with SHA-256 95db9d07ee497016...)
without a seed and with seeds 1 to 7, two runs side by side at two threads each:

.. code-block:: text

   signoff run signoff/mcfi_section.toml --only drc -j 2 --out build/signoff-drc/section-default
   signoff run signoff/mcfi_section.toml --only drc --seed N -j 2 --out build/signoff-drc/section-seedN

Every draw passed, with no marker judged, in 28 to 32 minutes of deck time on a shared machine.
A run with ``--seed 0``, stopped once its window files were written, drew the same 83 windows in the
same order and with the same file sizes as the run without a seed, so the default draw is seed 0 and
is counted once.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1837 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
           note: the deck ran on 83 of the die's 414 windows; --seed draws others
           note: 37902 markers lie in 11 rules that stock blocks break too, and are not judged

Mapping the windows
-------------------

A run leaves one GDS file for each window it checked, which does not name its window, so we place
the files with ``checks/drc_windows.py``:

.. code-block:: text

   $PYTHON_EXE checks/drc_windows.py --def build/section/6_final.def -j 4 --contents \
       build/signoff-drc/section-default build/signoff-drc/section-seed{1,2,3,4,5,6,7}

The windows are not 10 um squares from the die's corner. The deck cuts the die into
ceil(W / 10 um) x ceil(H / 10 um) equal windows, which on the partition (177.984 x 223.290 um) gives
18 x 23 windows of 9.888 x 9.708 um. The top's count of 5,202 windows (102 x 51 on 1016.82 x
508.41 um) agrees with the same rule. A window file holds every shape that touches its window grown
by 0.6 um, with cells and rails that cross that edge kept whole. Between 33 and 42 files of each draw
also hold one whole tap cell (31 shapes) from outside the window, in a row near its middle.

The script places a file on every window whose box, grown by 0.6 um, meets each of its shapes, where
the shapes that miss may lie together within 2 x 2 um (the tap cell). It fails when a folder holds no
window files, when a file fits no window, when two files of one draw fit the same window, and when
the number of files or the die's window count disagrees with the note in ``report.json``. An empty
folder, and a copy of ``window5.gds`` saved as ``window83.gds`` beside the real files, both ended with
exit code 1:

.. code-block:: text

   bad-empty: no window files in build/signoff-drc/bad-empty
   bad-copy: 2 files map to window 6,6: window5.gds, window83.gds
   bad-copy: 84 window files, but build/signoff-drc/bad-copy/report.json says the deck ran on 83

All 664 files fitted exactly one window. No shape reached more than 0.600 um past its window, and in
each draw some reached exactly that far. The 83 windows of each draw were distinct and matched the
note. A file whose shapes all fit
within 2 um, or that holds no shapes, would fit several windows. The script then lists it as
ambiguous, drops the windows that other files of the same draw hold, and counts whatever is left as
not checked. None of these files was ambiguous, including the windows over the SRAMs, which hold only
the metal above the black boxes (about 500 to 2,200 shapes). The 0.6 um margin and the tap cell were
read off these runs. If a later deck keeps more, a file will fit no window and the script will fail
instead of guessing (``--margin`` sets another value).

On the L-shaped top (``mcfi_top``) many files fit more than one window: those that hold only a
stray tap cell, which come from windows off the L, and those whose shapes are long straps or rails.
The script lists such a file as ambiguous, with every window its shapes allow (all windows off the
die for a lone tap cell) less those that other files of the draw surely hold, and counts these
windows as possibly checked, never as checked, even when only one is left (``runs/eco-drc-1.rst``).

Results
-------

=======  ===============  ===========  ===================  ==============  =============  ======
seed     windows checked  new windows  cumulative coverage  markers judged  stock markers  result
=======  ===============  ===========  ===================  ==============  =============  ======
default  83               83           83 of 414            0               37,902         PASS
1        83               42           125 of 414           0               37,426         PASS
2        83               27           152 of 414           0               37,493         PASS
3        83               13           165 of 414           0               38,044         PASS
4        83               13           178 of 414           0               39,049         PASS
5        83               11           189 of 414           0               38,012         PASS
6        83               5            194 of 414           0               38,074         PASS
7        83               3            197 of 414           0               38,543         PASS
=======  ===============  ===========  ===================  ==============  =============  ======

After eight draws 197 of the 414 windows have been checked at least once, and no draw found a
marker outside the stock rules.

Not checked
-----------

The draws are not uniform. Counted by the cells placed in each window (DEF origins), a window with
logic cells came up in 42% of the draws, a window with only fill, decap or tap cells in 4%, and a
window with no placed cell (over the SRAMs) in 3%. At that rate the remaining windows would need
about 190 more draws, near two days of this machine at four threads, so we stopped after seed 7,
when a draw added 3 new windows. The 217 windows never checked are:

.. code-block:: text

   never checked: 217
     by placed cells: 29 with logic cells, 59 with only fill, decap or tap cells, 129 with none
     logic cells: 7,9 (18) 10,9 (25) 10,10 (21) 1,13 (2) 3,13 (28) 13,13 (16) 15,13 (40) 1,14 (46)
       5,14 (5) 13,15 (23) 12,17 (16) 13,17 (8) 14,17 (10) 1,19 (1) 2,19 (1) 3,19 (1) 5,19 (2)
       11,19 (2) 15,19 (2) 16,19 (7) 3,20 (6) 4,20 (4) 9,20 (29) 13,20 (1) 11,21 (1) 1,22 (35)
       11,22 (18) 12,22 (49) 16,22 (30)

Windows are named column,row from the lower left corner. The 29 windows with logic cells hold 447
logic cells in all, at most 49 in one window. The full list is printed by the command above. We did
not check how the deck judges markers in the 0.6 um margin of a window, so a window counts as
checked over its own box only.
