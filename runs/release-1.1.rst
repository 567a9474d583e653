Release-1.1: the ECO layout signed off with the release bars
============================================================

Release 1.1 is commit 9b39d07. It adds ECO-1 (unused APB addresses answer with ``apb_pslverr`` 1) to
release 1.0's routed top and changes nothing else in the design. Its ECO layout (routed DEF MD5
d3931b4adf4d60fe6be23fbc8554c494) keeps the decode's result wire off a scan input's wire, and
replaces the first layout of the same change (commit fee94a1, routed DEF MD5 d9f22a25...), which had
raised the shift mode's hold at FF from +7.2 to +14.3 ps (ECO-1).

We cloned the repository at 9b39d07 into an empty folder and ran the steps of ``make signoff`` from
there: ``make section-views``, ``make top-final`` and ``make eco-final``, then ``signoff run`` with
``--release`` on ``mcfi_section``, ``mcfi_top_eco`` and ``mcfi_top``, then every own check on the
ECO layout with ``make eco-checks``, then ``make handoff``, ``make handoff-check`` and ``make handoff-compare``. The
layouts came out as recorded: routed DEF MD5 8b7fb48017a16b60bb8d0d49374428af for the partition,
d47dcd4e40d2c79574e805471f80ea38 for release 1.0's top and d3931b4adf4d60fe6be23fbc8554c494 for the
ECO's, the same as in the working checkout.

``mcfi_top`` (release 1.0's top) was started beside the partition's run and two runs of the ECO
configuration, and the machine ran out of memory 25 minutes in, which ended it (exit 137). It was run
again on 2026-12-25 on the same clone, unchanged (``git status`` clean at 9b39d07, the same routed
DEFs), as the only top-level run on the machine, beside partition DRC draws of three cores each:
``signoff run signoff/mcfi_top.toml -j 6 --release`` gave SIGNOFF PASS with 30 checks passed in 143
minutes, with release 1.0's figures (its figures line: setup_slack_ns=0.025133,
hold_slack_ns=0.007248, wire_length_um=6.1503e+05). The first partition run started before ``make
top-final`` had written the partition's GDS and failed its drc and lvs groups on the missing file,
as in the first release-1.1 attempt. It was stopped and run again once the GDS was there. The ECO's first ``--release`` run at three cores was stopped for
time and run again at nine.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1266 s
   PASS  ir           2 of 2 items passed, 1550 s
   PASS  drc          3 of 3 items passed, 3394 s
           note: the deck ran on 83 of the die's 414 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3423 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mcfi_section: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

   PASS  equiv        6 of 6 items passed, 169 s
   PASS  rtl          6 of 6 items passed, 169 s
   PASS  coverage     3 of 3 items passed, 280 s
   PASS  frozen       6 of 6 items passed, 402 s
   PASS  mutants      2 of 2 items passed, 509 s
   PASS  electrical   13 of 13 items passed, 3428 s
   PASS  slack        39 of 39 items passed, 3431 s
   PASS  ir           2 of 2 items passed, 5351 s
   PASS  drc          3 of 3 items passed, 5837 s
           note: the deck ran on 1041 of the die's 5202 windows; --seed draws others
   PASS  routing      6 of 6 items passed, 6087 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       6 of 6 items passed, 222 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mcfi_top_eco: 31 passed; not applicable: lock, antenna, rebuilt

   PASS  equiv        6 of 6 items passed, 174 s
   PASS  mutants      2 of 2 items passed, 957 s
   PASS  slack        39 of 39 items passed, 4745 s
   PASS  ir           2 of 2 items passed, 6509 s
   PASS  routing      6 of 6 items passed, 6952 s
   PASS  drc          3 of 3 items passed, 8506 s
           note: the deck ran on 1041 of the die's 5202 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       7 of 7 items passed, 57 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mcfi_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The ECO's record check compared this run's figures with the rows that the first layout's figure
runs had left in ``runs/signoff.csv``, and passed, since every figure but the shift mode's hold lies
within a tenth of a picosecond or a few hundredths of a percent of them, and that hold within the
check's bound. A whole run with ``--record`` (``signoff run signoff/mcfi_top_eco.toml -j 10 --record``
in the working checkout of a523acc, on the same layouts) then gave SIGNOFF PASS with 31 checks
passed, lock included, and wrote the ECO's rows: the shift mode's hold from 0.014268 to 0.007254 ns
and the wire from 615,456 to 615,455 um, the rest unchanged. The lock check has nothing to compare in a clone. ``signoff lock`` in the working
checkout gave LOCK PASS.

The earlier release-1.1 runs, on the clean checkout of cec0996 with the first ECO layout, gave for the
same top:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 4456 s
   PASS  ir           2 of 2 items passed, 5321 s
   PASS  routing      6 of 6 items passed, 6174 s
   PASS  drc          3 of 3 items passed, 8329 s
           note: the deck ran on 1041 of the die's 5202 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       7 of 7 items passed, 80 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mcfi_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

Sign-off figures
----------------

The partition's and release 1.0's top's figures equal release-1.0's. The ECO's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (release-1.0)
     - ECO (release-1.1)
   * - setup slack, func SS / TT / FF (ps)
     - +25.1 / +146.8 / +193.4
     - +25.1 / +146.8 / +193.4
   * - hold slack, func SS / TT / FF (ps)
     - +29.3 / +20.2 / +14.7
     - +29.3 / +20.2 / +14.7
   * - hold slack, shift SS / TT / FF (ps)
     - +35.9 / +23.5 / +7.248
     - +35.9 / +23.5 / +7.254 (first layout +14.268)
   * - static drop VDD / VSS, limit
     - 0.960% / 1.245%, 1.5%
     - 0.960% / 1.245% (8.72 mV), 1.5%
   * - power in the workload (TT)
     - 1,039.5 mW
     - 1,039.5 mW
   * - DRC windows checked, markers judged
     - 1,041 of 5,202, 0
     - 1,041 of 5,202, 0
   * - coverage, lines / branches
     - 99.7% / 99.7%
     - 99.7% (789 of 791) / 99.7% (326 of 327)
   * - mutants caught, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - cells added, removed, moved; nets rerouted
     - 
     - 6, 0, 0; 20
   * - placed cells, wire
     - 19,620, 615,028 um
     - 19,626, 615,456 um

The partition's run took 57 minutes and the ECO's 106, partly side by side with other runs on one machine.

Own checks
----------

Every own check passed on the ECO layout (``make eco-checks`` on the clone, after the ECO's run). Release
1.0's top passed them all in the earlier release-1.1 runs.

.. code-block:: text

   section: 683 passed, 0 failed
   top: 2644512 passed, 0 failed
   routed keep-out: PASS
   scan shift: 36 passed, 0 failed
   unknown outputs: 10 passed, 0 failed
   overall                  153186   21134  121200   10852     7.1  6975307
   port skew ss PASS
   port skew tt PASS
   port skew ff PASS
   flat timing func SS: setup 23.2 ps, hold 29.4 ps
   flat timing func FF: setup 193.4 ps, hold 14.4 ps
   flat timing shift SS: setup 3669.5 ps, hold 36.0 ps
   flat timing shift FF: setup 4198.5 ps, hold 7.3 ps
   pll ir: VDD 1 pin points of u_pll, worst 0.693788 V at M1 992.820 22.000, drop 0.887% (limit 1.0%) PASS
   pll ir: VSS 1 pin points of u_pll, worst 0.000824 V at M1 992.820 17.600, drop 0.118% (limit 1.0%) PASS
   scan cells proved 12 of 12 with SE tied to 1

The floorplan check reads the final DEF on the ECO layout, fill included, where release 1.0's reads
the placed DEF (28,027 items there). The stream interfaces' flat timing from the forwarded pins is
that of release 1.0 to the tenth of a picosecond (setup at SS src +62.6, mv +67.8, sec +59.1 ps;
hold at FF src +14.7, mv +15.0, sec +55.7 ps). The port registers and forwarded pins lie within 42 ps
of their interface's mean as before (worst 23.9 ps, mv at FF; the forwarded pins within 25.0 ps,
pix_clk_out[0] at SS). The shift mode's hold at FF is +7.3 ps flat, as in release 1.0, where the
first ECO layout gave +14.4 ps.

Hand-off
--------

``make handoff`` gathered 24 files from the ECO layout with the unchanged partition and PLL views.
The manifest begins:

.. code-block:: text

   # Hand-off of mcfi_top and mcfi_section, release 1.1
   top layout build/eco, sign-off run build/signoff/mcfi_top_eco
   commit 9b39d07

``make handoff-check`` passed (858 pins, the outline's six points, notch legal, L illegal), and
``make handoff-compare`` gave the models' arcs within 1.0 ps of the routed timing (the largest,
``apb_prdata[0]`` delay max at SS). The arcs that the ECO changes:

.. code-block:: text

   arc                          corner    liberty     routed difference
   apb_paddr[11] setup          ss          229.5      229.4        0.2
   apb_psel setup               ss          282.2      282.2        0.0
   apb_pslverr delay max        ss          774.8      774.1        0.7
   apb_paddr[11] hold           ff          142.3      142.3        0.0
   apb_psel hold                ff          181.8      181.8       -0.0
   apb_pslverr delay min        ff          378.9      378.9        0.0

What was not checked, or stays open
-----------------------------------

- DRC is a sample. Each top run checked 1,041 of 5,202 windows and the partition's 83 of 414. The
  ECO layout's draw checked both windows with new cells and 11 of the 32 along its rerouted wires
  (ECO-DRC-2). Later partition draws on the same layout checked every one of its 414 windows at
  least once, in 61 draws, with no marker (drc-seeds-4).
- Mutants 102 and 103 of the partition still survive, as in release-1.0.
- SRAM and PLL views are typical-only or abstract, so paths, power and drop into them are estimates.
