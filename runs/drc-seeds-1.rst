Drc-seeds-1: two more draws of the top's DRC windows
====================================================

Sign-off's DRC deck checks a sample of the top's windows, 1,041 of 5,202 in release-1.0. We ran the
drc group alone on the release layout of 3d81d80 (routed DEF MD5 d47dcd4e40d2c79574e805471f80ea38)
with two other seeds, each with its own output folder: ``signoff run signoff/mcfi_top.toml --only drc
--seed 2 -j 4`` and ``--seed 3 -j 11``. Both passed.

.. code-block:: text

   seed 2:
   PASS  drc          3 of 3 items passed, 9223 s
           note: the deck ran on 1041 of the die's 5202 windows; --seed draws others
           note: 755446 markers lie in 20 rules that stock blocks break too, and are not judged
   seed 3:
   PASS  drc          3 of 3 items passed, 4224 s
           note: the deck ran on 1041 of the die's 5202 windows; --seed draws others
           note: 753643 markers lie in 20 rules that stock blocks break too, and are not judged

=====================  ==================  ===============  ================
run                    windows checked     markers judged   result
=====================  ==================  ===============  ================
release-1.0 (default)  1,041 of 5,202      0                PASS
seed 2                 1,041 of 5,202      0                PASS
seed 3                 1,041 of 5,202      0                PASS
=====================  ==================  ===============  ================

Not checked: we did not work out how far the three draws overlap, so the share of the die that they
cover together is not known; it is at most 3,123 of 5,202 windows. The partition's deck ran on its
default draw only (83 of 414 windows in release-1.0).
