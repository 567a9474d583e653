Release-1.0: both levels signed off with the release bars
=========================================================

Release 1.0 is commit 3d81d80. We cloned it into an empty folder and ran the steps of ``make signoff``
from there with ``--release`` on both sign-off runs: ``make section-views`` (12 threads), ``make
top-final`` (11 threads), ``signoff run signoff/mcfi_section.toml -j 3 --release`` beside ``signoff run
signoff/mcfi_top.toml -j 11 --release``, then every target of ``SIGNOFF_CHECKS`` on the routed netlists.
The two sign-off runs went side by side, where the make target runs them one after the other; the
commands and inputs are otherwise those of the target. The layouts came out identical to those that
top-record-1 and views-1 judged on the same commits: routed DEF MD5 d47dcd4e40d2c79574e805471f80ea38
for the top and 8b7fb48017a16b60bb8d0d49374428af for the partition.

Both runs ended with SIGNOFF PASS and ``release`` true in their reports. The partition's run took 29
minutes and the top's 142, slowed for its last hour by two DRC runs with other seeds on the same
machine.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 492 s
   PASS  ir           2 of 2 items passed, 923 s
   PASS  drc          3 of 3 items passed, 1673 s
           note: the deck ran on 83 of the die's 414 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1688 s
           note: survivor 102 (control): rtl/section/mcfi_section_vector_store.sv:96: ...rst_n stuck at 1
           note: survivor 103 (control): rtl/section/mcfi_section_hypothesis.sv:81: ...busy_next stuck at 1
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mcfi_section: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

   PASS  slack        39 of 39 items passed, 2281 s
   PASS  ir           2 of 2 items passed, 3343 s
   PASS  clocks       13 of 13 items passed, 3474 s
   PASS  lvs          7 of 7 items passed, 5102 s
   PASS  routing      6 of 6 items passed, 6255 s
   PASS  drc          3 of 3 items passed, 8447 s
           note: the deck ran on 1041 of the die's 5202 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       7 of 7 items passed, 55 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mcfi_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The lock check has nothing to compare in a clone, which carries the locked limits only as the
project's copy. ``signoff lock`` in the working checkout, on the same limits, gave LOCK PASS. The record
checks compared the figures with ``runs/signoff.csv`` (section-signoff-5 for the partition,
top-record-1 for the top) and passed.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack, func SS / TT / FF (ps)
     - +29.1 / +130.0 / +188.2
     - +25.1 / +146.8 / +193.4
   * - hold slack, func SS / TT / FF (ps)
     - +19.0 / +12.2 / +5.5
     - +29.3 / +20.2 / +14.7
   * - hold slack, shift SS / TT / FF (ps)
     - +19.0 / +12.2 / +5.5
     - +35.9 / +23.5 / +7.2
   * - worst setup path at SS
     - win_valid to a window writer clock gate's enable
     - u_frame_sync's frame configuration to u_line_timing.rows_left[8]
   * - worst hold path at FF
     - win_data[123] to a window writer entry
     - func: src_data[74] into its port register; shift: scan_in[35] to its first flop
   * - static drop VDD / VSS, limit
     - 0.272% / 0.315%, 0.5%
     - 0.960% (6.72 mV) / 1.245% (8.72 mV), 1.5%
   * - power in the workload (TT)
     - 127.9 mW
     - 1,039.5 mW with the eight partitions
   * - DRC windows checked, markers judged
     - 83 of 414, 0
     - 1,041 of 5,202, 0
   * - router violations, opens, shorts
     - 0, 0, 0
     - 0, 0, 0
   * - coverage, lines / branches
     - 100% / 100%
     - 99.7% / 99.7%
   * - mutants caught, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 20 of 20
   * - die area, goal
     - 39,742 um2, at most 40,000
     - 516,961 um2, at most 520,000
   * - placed cells
     - 16,695
     - 19,620 (153,180 with the partitions)

Own checks
----------

Every target of ``SIGNOFF_CHECKS`` passed on the same layouts and on the sign-off runs' outputs:

.. code-block:: text

   section: utilization 51.9% of a 38051 um2 core
   section: 683 passed, 0 failed
   top: 28027 passed, 0 failed
   routed keep-out: 20558 nets, 428880 wire pieces read; 15 nets of u_pll, 15 of their pieces over its ring
   routed keep-out: PASS
   scan shift: 36 chains, 33586 flops, 8 flops outside scan, 2891 cycles, 15 s
   scan shift: 36 passed, 0 failed
   unknown outputs: 10 passed, 0 failed
   overall                  153180   21134  121194   10852     7.1  6975330
   pix_clk_out[0]  src               780.4   755.4      -25.0    PASS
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

The flat timing of the stream interfaces, from the forwarded pins, setup at SS and hold at FF:

===========  ===============  ==================  ===============  ==================
interface    inputs, setup    inputs, hold        outputs, setup   outputs, hold
===========  ===============  ==================  ===============  ==================
src          +62.6 ps         +14.7 ps            +89.1 ps         +106.0 ps
mv           +67.8 ps         +15.0 ps            +139.5 ps        +139.9 ps
sec          +164.1 ps        +63.9 ps            +59.1 ps         +55.7 ps
===========  ===============  ==================  ===============  ==================

Each interface's port registers lie within 21.2, 22.3 and 23.9 ps of their mean at SS, TT and FF, and
the forwarded pins within 25.0 ps of their interface's registers (``pix_clk_out[0]`` at SS), against
42 ps. These are the same figures as on the identical layout in the working checkout.

What was not checked, or stays open
-----------------------------------

* The partition's bench leaves two control mutants alive. Both were studied after this run on the
  mutated build that sign-off left, with the bench's twelve runs, a comparison of every output port in
  each cycle at three random start states, and 864 runs with an injected reset at 32 offsets. No
  output differed, so no test was added. Mutant 102 (the vector store's reset of ``landing`` lost)
  only lets the vector register capture the interrupted read while reset is held, and every later use
  of that register follows a fresh read. Mutant 103 (the vector read enabled while the next slot is
  idle) adds reads on cycles that never carry a write, into a register that the next busy slot
  reloads first. This is an argument from the RTL and from those runs, not a proof. A four-state run of
  the existing bench does catch 103, because the SRAM model discards its whole array on a read with an
  unknown address, which the extra reads make before the first launch.
* The DRC deck checked a sample of windows at both levels. Two more draws of the top, with seeds 2 and 3,
  also passed (drc-seeds-1).
* The SRAMs' timing and power views are typical-only, and the PLL is an abstract, so paths into them,
  their power and the drop they cause are estimates (from the runs' notes).
* LVS traced metal and vias to the cells' pins; the kit has no device-level deck, and the partitions
  are traced to their pins at the top.
* Power comes from a run without cell delays, so glitch power is left out.
