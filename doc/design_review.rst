==========================
Chamois-MCFI design review
==========================

The plan was reviewed before design work by readers who had only the
requirements and the plan. The first round found DR-1 to DR-9. The second round,
on the plan as revised by those fixes, found R2-1 to R2-6. Each finding is a
failing case worked through the plan, not a run. The fixes are part of
*Chamois-MCFI design specification* and *Chamois-MCFI ports and registers*.

No covering test exists yet, so all entries in the last column is planned. The
top testbench runs are named as they will appear in the testbench.

====  ==========================  ========  ==========================  ==============================
id    failing case                severity  fix                         covered by
====  ==========================  ========  ==========================  ==============================
DR-1  Each macro held two window  high      A lane reads its four       top testbench runs vmotion10
      rows. At phase 1/4 with               banks once per (quad,       (+10 lines, phase 1/4) and
      +10 lines of motion, every            vector) on cycles 0, 4, 8   vmotion16 (+16 lines, phase
      lane-1 read of output row             and 12 of the slot, and     1/2) at 2 pixels per cycle
      1 hit the macro being                 the writer owns the other
      written, so writes got no             12.
      cycle and rows took 4800
      to 5760 cycles (1.33 to
      1.6 pixels per cycle).
DR-2  Only the conflict buffer    high      Source row ``w`` is         top testbench run nostall
      held writes back. A source            written after output row    against the reference model,
      at one beat per cycle                 ``w-6`` has started and     partition testbench
      overwrote row 0 at cycle              block row ``b`` after row
      23,040 while output rows 3            ``4*(b-2)+2``, enforced in
      to 5 still read it, and               each partition.
      the vector window failed
      alike near cycle 1,440.
DR-3  Section 0 read window       high      Taps are clamped to the     top testbench run edges
      columns 0 to 7 (frame                 frame and the window in     (sections 0 and 7, first and
      columns -16 to -1) and row            one clamp. A neighbour      last rows, vectors out of the
      0 read slots still holding            outside the frame is        frame), four-state reset
      the previous frame.                   replaced by the own         simulation
      Partition 0's neighbour               block's vector.
      vector at block column -1
      did not exist.
DR-4  Disabling the PLL to        high      The pclk registers are the  top testbench runs relock and
      change the divider reset              master copy, the pix side   pllctrl (writes before the PLL
      the pix side's copies to              asks for a full copy after  is enabled), run resets
      defaults for good. A                  each release of its         (pix_rst_n alone in mid-frame)
      second configuration write            reset, and no APB access
      before lock waited forever            waits.
      on an unanswered crossing.
DR-5  Refusing all writes while   medium    The refclk side loads the   top testbench run pllctrl
      enabled also refused the              divider only while its      (presetn alone and ref_rst_n
      disable. After presetn                enable is 0 and raises      alone, then divider writes,
      alone a divider write                 enable a cycle later. A     and a combined write),
      reached the running PLL.              disable is always           assertion in the PLL model
      One write changed enable              accepted, and enable is 0   that the divider never changes
      and divider on the same               in test mode.               while enabled
      refclk edge, and shift
      toggled enable.
DR-6  A one-cycle lock glitch     medium    Each pix reset request is   top testbench run resets
      reset the top three cycles            stretched by 32 cycles,     (one-cycle lock loss, each
      before the partitions.                and the top and partitions  reset alone and together at
      Credits returned meanwhile            leave reset in one cycle    its minimum length in
      overfilled the counters               through pipelines of equal  mid-traffic and from a random
      and a quad was lost. Port             depth. Ports close before   start, an access in the first
      flops still completed a               the logic enters reset      cycle after each release, an
      transfer on the first edge            (R2-5).                     assertion that no handshake
      of reset.                                                         completes in reset)
DR-7  A tree rooted beside the    high      An unbranched pre-trunk     sign-off clocks check of
      PLL put the vector                    runs to the middle of the   port-register skew at SS and
      registers about 250 um and            spine, and branches of      FF
      the section registers                 matched wire length start
      about 1,190 um down the               there.
      tree. Wire scales about
      0.72 and buffers 0.58 from
      SS to FF, so the east end
      came 60 ps early at FF or
      105 ps late at SS, against
      42 ps.
DR-8  Eight 16.72 um macro        medium    10 um channels, and pairs   floorplan check in CI
      columns and four 12 um                of columns abut on their
      channels are 181.8 um,                pinless edges (173.8 um).
      wider than the 178 um
      partition.
DR-9  The SRAMs alone draw 0.92   medium    0.5% in the partition and   sign-off ir at both levels,
      W/mm2 in a partition, so              1.5% at the top. The PLL    own script on the PLL pins
      an even split of the IR               counts as 8.4 mW, M9
      limit put the margin where            straps land on its M8
      it was not needed. The                pins, and the top is fed
      PLL's 12 mA had no place              at stated points of the
      in the IR run.                        chip grid.
R2-1  pix_clk never left the      high      ``pix_clk_out[2:0]``,       sign-off clocks check with the
      block, so the fetch                   taken after the test mux    forwarded clocks included
      engine, the estimator and             for the south, notch and
      the panel had no clock for            west neighbours. Their
      their synchronous                     latency against the port
      interfaces.                           registers is specified at
                                            SS and FF and is part of
                                            the clock tree and its
                                            skew check.
R2-2  With a late estimator an    high      Row ``q`` starts only when  top testbench run latemv
      output row could start                all partitions hold block
      before its vectors had                rows up to ``min(q div 4 +
      arrived and read the                  1, last)``.
      slot's previous block row.
R2-3  After a reset, pixels       high      2-bit frame numbers on      top testbench run resync (pix
      could pair with the next              both streams. Both are      reset in mid-frame, streams
      frame's vectors for good,             discarded until they are    one frame apart)
      because neither stream                at the start of the same
      said which frame it                   frame, and each
      carried.                              resynchronization is
                                            counted.
R2-4  The top's IR run had no     medium    Each partition instance     sign-off ir at the top, and a
      load for the eight                    counts with its own         check that its reported total
      partitions, so the drop on            sign-off run's power in     includes all eight partitions
      M8 and M9 was understated.            the top's IR analysis,
                                            including its 36.5 mW of
                                            SRAM.
R2-5  Gating ready and valid      medium    Reset requests              top testbench run resets, with
      with the asynchronously               synchronized to pix_clk     assertions on the port flops,
      asserted reset changed                close the port flops at a   and sign-off timing of the
      them at any time, also at             clock edge, one cycle       ports
      the neighbours' clock                 before the logic behind
      edge.                                 them enters reset. The
                                            minimum reset length
                                            includes this.
R2-6  A divider write soon after  medium    A divider change is         top testbench run pllctrl (a
      an enable write was                   refused while               divider write in each cycle
      accepted, because the                 PLL_CTRL.enable is 1, a     after an enable write)
      refclk side did not report            transfer is pending or the
      enabled yet, and then                 refclk side reports
      never reached the PLL.                enabled.
====  ==========================  ========  ==========================  ==============================

The first round also found these sound: the bank mapping (each luma and 4:2:0
chroma footprint hits the four banks once, also across the wrap from slot 11 to
0), the window capacity, the divider, the rate, the 30-cycle latency, section
alignment, the pin counts on all edges, the spine and channel track counts,
the I/O register slack, the bank read at SS and the SLVT limit.
