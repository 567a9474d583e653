==========================
Chamois-MCFI design review
==========================

The plan was reviewed before design work by readers who had only the
requirements and the plan. The first round found DR-1 to DR-9. The second round,
on the plan as revised by those fixes, found R2-1 to R2-6. Each of these
findings is a failing case worked through the plan, not a run, and their fixes
are part of *Chamois-MCFI design specification* and *Chamois-MCFI ports and
registers*. B-1 to B-4 are faults found while building the design, each by the
run or check named with it. R-1 to R-4 were found in a review of the first
signed-off layouts (top-signoff-6) and fixed before release 1.0.

The last column names what covers each case now. Top testbench runs
(``tb/mcfi_top_tb.sv``) and partition testbench runs (``tb/mcfi_section_tb.sv``)
are named by their arguments, as listed in ``designs/mcfi_top.json`` and
``designs/mcfi_section.json``. Every run compares each output quad with the
reference model's case. An entry marked planned has no covering run yet.

====  ============================  ========  ===============================  ====================================
id    failing case                  severity  fix                              covered by
====  ============================  ========  ===============================  ====================================
DR-1  Each macro held two window    high      A lane reads its four banks      top ``+test=motion +case=vmotion10``
      rows. At phase 1/4 with +10             once per (quad, vector) on       (+10 lines, phase 16) and
      lines of motion, every                  cycles 0, 4, 8 and 12 of the     ``+test=motion +case=vmotion16``
      lane-1 read of output row 1             slot, and the writer owns the    (+16 lines, phase 32), 2.000 pixels
      hit the macro being written,            other 12.                        per cycle each. Partition
      so writes got no cycle and                                               ``+case=vmotion10 +part=4
      rows took 4800 to 5760                                                   +test=rate`` and ``+case=vmotion16
      cycles (1.33 to 1.6 pixels                                               +part=3 +test=rate``, one quad per
      per cycle).                                                              16 cycles.
DR-2  Only the conflict buffer      high      Source row ``w`` is written      top ``+test=workload
      held writes back. A source              after output row ``w-6`` has     +case=workload`` (source and
      at one beat per cycle                   started and block row ``b``      estimator never stall, every quad
      overwrote row 0 at cycle                after row ``4*(b-2)+2``,         against the reference model, 2.000
      23,040 while output rows 3              enforced in each partition.      pixels per cycle). The write-rule
      to 5 still read it, and the                                              checks of all twelve partition runs.
      vector window failed alike
      near cycle 1,440.
DR-3  Section 0 read window         high      Taps are clamped to the frame    top ``+test=stalls +case=edges
      columns 0 to 7 (frame                   and the window in one clamp. A   +seed=1``. Partition ``+case=edges
      columns -16 to -1) and row 0            neighbour outside the frame is   +part=0`` and ``+case=edges +part=7
      read slots still holding the            replaced by the own block's      +test=backpressure +seed=7``.
      previous frame. Partition               vector.                          Four-state check of both levels
      0's neighbour vector at                                                  (``make check-unknown-section
      block column -1 did not                                                  check-unknown-top``).
      exist.
DR-4  Disabling the PLL to change   high      The pclk registers are the       top ``+test=pll +case=phase0
      the divider reset the pix               master copy, the pix side asks   +seed=4`` (configuration written
      side's copies to defaults               for a full copy after each       twice before the PLL runs, relock on
      for good. A second                      release of its reset, and no     another divider and back, pix_rst_n
      configuration write before              APB access waits.                alone in mid-frame) and
      lock waited forever on an                                                ``+test=resets +case=basic
      unanswered crossing.                                                     +seed=6``.
DR-5  Refusing all writes while     medium    The refclk side loads the        top ``+test=pll_control
      enabled also refused the                divider only while its enable    +case=phase64 +seed=5`` (combined
      disable. After presetn alone            is 0 and raises enable a cycle   write, presetn alone and ref_rst_n
      a divider write reached the             later. A disable is always       alone followed by divider writes)
      running PLL. One write                  accepted, and enable is 0 in     and ``+test=test_mode +case=basic
      changed enable and divider              test mode.                       +seed=9``. Assertion in the PLL
      on the same refclk edge, and                                             model ``tb/models/disp_pll.sv`` that
      shift toggled enable.                                                    the divider never changes while
                                                                               enabled.
DR-6  A one-cycle lock glitch       medium    Each pix reset request is        top ``+test=resets +case=basic
      reset the top three cycles              stretched by 32 cycles, and the  +seed=6`` (pix_rst_n of 4 cycles and
      before the partitions.                  top and partitions leave reset   of 1 cycle, presetn, ref_rst_n, all
      Credits returned meanwhile              in one cycle through pipelines   three together and a relock, in
      overfilled the counters and             of equal depth. Ports close      mid-frame with stalls, each followed
      a quad was lost. Port flops             before the logic enters reset    by an access in its first cycle) and
      still completed a transfer              (R2-5).                          ``+test=transfers +case=basic
      on the first edge of reset.                                              +seed=7``. A glitch of lock itself
                                                                               is planned, because the PLL model
                                                                               has none.
DR-7  A tree rooted beside the PLL  high      An unbranched pre-trunk runs to  sign-off clocks check: port
      put the vector registers                the middle of the spine, and     registers within 42 ps of the mean
      about 250 um and the section            branches of matched wire length  at SS, TT and FF (release-1.0), and
      registers about 1,190 um                start there.                     the port skew check of each
      down the tree. Wire scales                                               interface
      about 0.72 and buffers 0.58
      from SS to FF, so the east
      end came 60 ps early at FF
      or 105 ps late at SS,
      against 42 ps.
DR-8  Eight 16.72 um macro columns  medium    10 um channels, and pairs of     floorplan check in CI (``make
      and four 12 um channels are             columns abut on their pinless    check-floorplan``). The routed
      181.8 um, wider than the 178            edges (173.76 um).               partition is 177.984 um wide.
      um partition.
DR-9  The SRAMs alone draw 0.92     medium    0.5% in the partition and 1.5%   partition and top sign-off ir, and
      W/mm2 in a partition, so an             at the top. The PLL counts as    the PLL pin check (release-1.0)
      even split of the IR limit              8.4 mW, M9 straps land on its
      put the margin where it was             M8 pins, and the top is fed at
      not needed. The PLL's 12 mA             stated points of the chip grid.
      had no place in the IR run.
R2-1  pix_clk never left the        high      ``pix_clk_out[2:0]``, taken      every top testbench run clocks each
      block, so the fetch engine,             after the test mux for the       neighbour from its own
      the estimator and the panel             south, notch and west            ``pix_clk_out`` bit. Sign-off timing
      had no clock for their                  neighbours. Their latency        of the stream ports from the
      synchronous interfaces.                 against the port registers is    forwarded pins and the port skew
                                              specified at SS and FF and is    check (release-1.0)
                                              part of the clock tree and its
                                              skew check.
R2-2  With a late estimator an      high      Row ``q`` starts only when all   top ``+test=late +case=basic
      output row could start                  partitions hold block rows up    +seed=8`` (vectors 6,000 cycles
      before its vectors had                  to ``min(q div 4 + 1, last)``.   late)
      arrived and read the slot's
      previous block row.
R2-3  After a reset, pixels could   high      2-bit frame numbers on both      top ``+test=late +case=basic
      pair with the next frame's              streams. Both are discarded      +seed=8`` (pix_rst_n while the
      vectors for good, because               until they are at the start of   estimator is a frame ahead) and
      neither stream said which               the same frame, and each         ``+test=resets +case=basic +seed=6``
      frame it carried.                       resynchronization is counted.
R2-4  The top's IR run had no load  medium    Each partition instance counts   sign-off ir at the top with each
      for the eight partitions, so            with its own sign-off run's      partition at its own run's power
      the drop on M8 and M9 was               power in the top's IR analysis,  (release-1.0)
      understated.                            including its 36.5 mW of SRAM.
R2-5  Gating ready and valid with   medium    The reset request closes the     top ``+test=resets +case=basic
      the asynchronously asserted             port flops at a pix_clk edge,    +seed=6`` and ``+test=transfers
      reset changed them at any               as an input of their logic, two  +case=basic +seed=7``, which check
      time, also at the                       cycles before the logic behind   the stream ports closed from the
      neighbours' clock edge.                 them enters reset. The minimum   fourth pix_clk edge of each reset
                                              reset length includes this.      and while the PLL is unlocked, and
                                                                               sign-off timing of the ports
                                                                               (release-1.0)
R2-6  A divider write soon after    medium    A divider change is refused      top ``+test=pll_control
      an enable write was                     while PLL_CTRL.enable is 1, a    +case=phase64 +seed=5`` (a divider
      accepted, because the refclk            transfer is pending or the       write in each of the 20 pclk cycles
      side did not report enabled             refclk side reports enabled.     after an enable write)
      yet, and then never reached
      the PLL.
B-1   An APB access whose setup     high      Such an access is decided in     found by the top testbench. Top
      phase fell in the two pclk              its first access cycle after     ``+test=pll_control +case=phase64
      cycles in which the reset               the release and completes one    +seed=5``, ``+test=resets
      synchronizer still held the             cycle later                      +case=basic +seed=6`` and
      logic after presetn rose saw            (``rtl/top/mcfi_apb_regs.sv``,   ``+test=transfers +case=basic
      ``apb_pready`` 0 for one                commit b35800e).                 +seed=7``.
      cycle and then completed
      without effect. Reads
      returned 0 and writes were
      dropped with ``apb_pslverr``
      0.
B-2   The partition's assertions    low       The assertions are disabled      four-state check of the top (``make
      fired in the four-state                 while ``rst_n`` is not 1         check-unknown-top``), and all twelve
      check, because the top's                (commit 24bde82).                partition runs
      reset pipeline to the
      partitions is unknown for
      its first edges after the
      PLL starts.
B-3   The partition ties the        medium    Only the 60 sample bits travel   early sign-off of the top in CI.
      marker bits of its quads                from each partition, and the     Every top testbench run compares all
      low, so its timing view has             top drives bits [63:60] of       64 bits of each quad.
      no arc on them, and the                 every section 0 (commit
      top's collection registers              46253ea).
      for those bits were
      unconstrained endpoints.
B-4   Abutted SRAM stacks left 16   medium    Stacked SRAMs stand 96 nm apart  router and sign-off drc of the
      M4 spacing violations after             (commit 1381ebf).                partition, no violations
      routing. The lowest
      ``rd_out`` pin of each upper
      SRAM lay 48 nm from the
      obstruction of the one
      below, where M4 needs 72 nm.
R-1   The stream ports were         high      The src, mv and sec port delays  sign-off setup/func and hold/func
      timed from the mean arrival             count from ``pix_clk_out[0]``,   at SS and FF, and flat timing,
      of pix_clk at the port                  ``[1]`` and ``[2]``, so every    both from the forwarded pins
      registers, while each                   port path carries the pin's      (release-1.0)
      neighbour launches and                  offset with OCV and
      captures on its own                     common-path credit.
      forwarded pin. The offset
      (19.9 ps at FF on
      ``pix_clk_out[0]``) was in
      no timed path, and
      src_data[120] would have
      kept -6.7 ps of its +13.2.
R-2   The shift-mode false path     medium    An equivalence proof that every  ``make check-scan-cells`` (12 of 12
      to the scan flops' D pins               scan flop type of the routed     types) in CI and in make signoff,
      rested on the cell's                    netlists loads SI with SE tied   and the sign-off fault
      function, with no proof for             high, which fails with SE tied   ``scan_cell_enable_low``
      the cell types in the                   low.
      netlists.
R-3   No make target wrote the      high      ``make handoff`` gathers GDS,    ``make handoff`` on the release
      top's LEF or Liberty, so the            LEF, Liberty at SS, TT and FF,   layouts, with its manifest
      chip could neither place nor            netlist, SPEF and SDC of both    (release-1.0)
      time the block.                         levels, the PLL's views and the
                                              partition budgets.
R-4   The planned top abstract      high      ``SIZE`` is the bounding box,    ``make handoff-check``, which
      closed the notch with an                the L is drawn on ``OVERLAP``    compares the LEF with the routed
      obstruction on all layers,              and obstructions cover the L     DEF and places a cell in the
      so the chip could not place             alone.                           notch (legal) and in the L
      the estimator there.                                                     (illegal)
====  ============================  ========  ===============================  ====================================

The first round also found these sound: the bank mapping (each luma and 4:2:0
chroma footprint hits the four banks once, also across the wrap from slot 11 to
0), the window capacity, the divider, the rate, the 30-cycle latency, section
alignment, the pin counts on all edges, the spine and channel track counts,
the I/O register slack, the bank read at SS and the SLVT limit.

Release 2.0
===========

D-1 to D-5 are faults of release 1.1's RTL, each shown by a run at the top's
ports or read from its structure. The RTL of release 2.0 repairs them, and its
layout is new at both levels (*Release-2.0*).

====  ============================  ========  ===============================  ====================================
id    failing case                  severity  fix                              covered by
====  ============================  ========  ===============================  ====================================
D-1   PHASE written while a frame   high      The scaling registers load only  partition ``+case=phase_change
      streams and the next frame              on cycle 4k-5 of the slot, when  +part=1`` (PHASE 16, 48, 4 and 60 in
      right behind it: the last               vector k and its quad's factor   back-to-back frames)
      quad of the frame took V3's             are both valid.
      fraction from a product made
      with the next quad's factor
      (section 1, quad x=15 y=11
      wrong).
D-2   After ``presetn`` alone with  high      The divider counts as unknown    top ``+test=pll_presetn +case=basic
      the PLL at divider 40, a                after a reset until the PLL is   +seed=10``
      write of enable 1 and                   seen stopped with nothing
      divider 44 was accepted, the            pending, and a write with
      register read 44 and the PLL            enable 1 counts as a divider
      kept 40.                                change meanwhile.
D-3   A PHASE written during a pix  high      The ports reopen only on a copy  top ``+test=config_reset
      reset, or while pix_clk was             whose request rose after the     +case=phase_change +seed=11``
      stopped, missed the first               pix side saw the line idle out
      frame after the reopen,                 of reset.
      which used an older copy.
D-4   A PLL_CTRL write just after   high      Each handshake sender starts no  top ``+test=handshake_presetn
      ``presetn`` alone was taken             transfer for 32 of its cycles    +case=basic +seed=12``
      as served by the old                    after its reset and counts as
      transfer's acknowledge, so              pending meanwhile.
      the PLL never locked, or
      never stopped.
D-5   ``pix_rst_n`` or lock         medium    Each reset synchronizer clears   ``make check-reset-top`` and its
      falling close to an edge:               only its first stage without a   fault (release 1.1's netlist: four
      the asynchronously asserted             clock, and one decision flop     registers reach 14 to 107 registers,
      request reached 20 port and             behind it resets the domain and  release 2.0: each reaches one), and
      reset registers, which could            closes the ports. The reset      sign-off's crossings with the named
      close on different edges.               crossing entry names the first   first stages, which fails on release
                                              stages alone.                    1.1's netlist
====  ============================  ========  ===============================  ====================================

Release 1.2
===========

The plan of release 1.2, which adds the capture mode as an ECO of release 1.1,
was reviewed before the ECO was laid out and found C-1 to C-4. Their fixes are
part of *Chamois-MCFI design specification*, section Clocks and modes, and of
the ECO (*ECO-2*), whose scripts run at commit 3419249. Release 1.2 was not
released. From release 2.1 the top flow builds the fixes of C-1 itself: the legs
with the clock tree, on a trunk of test_clk's own, and the hold cells on the
routed top (*Release-2.1*), and the capture runs named below, which cover C-1
and C-3, apply to its layout.

====  ============================  ========  ===============================  ====================================
id    failing case                  severity  fix                              covered by
====  ============================  ========  ===============================  ====================================
C-1   A delay line of cells on the  high      Each of the pclk and refclk      capture slack at SS, TT and FF in
      pclk and refclk muxes, set              muxes takes test_clk from a      the top's sign-off and in flat
      at SS, leaves the pix tree              gated tap of the pix trunk       timing (``make check-flat-timing``),
      about 260 ps late at FF,                through stages of the trunk's    the trees' arrival ranges before and
      because the pix path is half            own buffer and wire; hold cells  after (*Capture-1*, *ECO-2*), and
      wire, and one shared line               cover only the remainder, and    the functional figures against
      gives both muxes one delay              no functional figure moves.      release 1.1 (*ECO-2*)
      from different distances.
C-2   In capture the bank           medium    Both simulations of the capture  ``make check-capture`` and its fault
      registers and the flops                 check hold the same SRAM         run; the integration notes list
      behind the vector SRAM take             contents and read data, loaded   these flops for pattern generation
      read data that the last                 by backdoor.                     (``make capture-sram-readers``)
      shift pulse addressed, so
      the netlist and the RTL
      differ in those flops (508 a
      partition, 4,064 in all).
C-3   With ``scan_en`` a case       low       ``scan_en`` is a timed input in  capture slack in the partition's
      value in capture, nothing               capture at both levels, with a   and the top's sign-off, and flat
      times its fall before the               budget at the partition pin      timing in capture
      capture edge or its rise                derived from the top's enable
      before the next shift edge.             tree.
C-4   In a simulation without       low       The capture check runs with the  ``make check-capture``, whose output
      delays the shallower tree               layout's delays, or on a         names the method
      clocks first, so a crossing             netlist whose trees reach every
      into the deeper tree takes              flop in the same number of
      the new value.                          steps.
====  ============================  ========  ===============================  ====================================

The same review found these sound: the direction of the hazard, setup at 10 ns on
every crossing after padding, the lockup latches, the ``scan_en`` fall against the
clock gate latch, the reset-to-port gating within the 2 ns between the input and
output budgets, the 36 chains, the PLL enable held at 0 in test mode, and SRAM
input hold with the early macro clock.
