=================================
Chamois-MCFI design specification
=================================

Chamois-MCFI is the motion-compensated frame interpolator of a 4K TV frame-rate
converter. It builds each output frame at a programmed phase between a previous
and a next source frame, using the 8x8-block vectors of the motion estimator.
The top level ``mcfi_top`` holds eight identical hardened partitions
``mcfi_section``, one per 480-pixel vertical section of the output, 200 SRAM
macros and the display PLL ``disp_pll``. The target is ASAP7 at 1.188 GHz.

What is seen at the ports and registers is specified in *Chamois-MCFI ports and
registers*.


Rate
====

Each output pixel is the blend of eight bilinear predictions. Four overlapped
block vectors (the pixel's own block and the three neighbours nearest to it) are
each scaled toward both source frames. A partition has two fetch lanes, lane 0
on the previous frame and lane 1 on the next, and each lane makes one prediction
per cycle. A partition therefore finishes a pixel in 4 cycles and a quad in
16 cycles (the quad slot), and the eight partitions together give
2 pixels per cycle.

At 1.188 GHz this is 2.376 Gpixel/s. The 4K240 rate counted with blanking is the
same figure::

    4400 x 2250 x 240 = 2.376e9 pixel/s = 2 x 1.188e9

The active frame of 3840 x 2160 pixels takes 1080 quad rows of 240 quad slots,
4,147,200 cycles of the 4,950,000 available per frame. The remaining 16% is
blanking, which the design may spend waiting on its inputs.

The lane count is the package constant ``LANES``. One lane alternates the two
frames and halves the rate to 4K120, so we build only ``LANES = 2``.


Partition pipeline
==================

The four vectors of a quad are the same for its four pixels, because a quad
never straddles a block quadrant. They are read from the vector window once per
quad. For one vector, the bilinear taps of all four pixels of a quad lie in one
tile of 2x2 quads (see `Bank mapping`_), so a lane reads its four banks once
per (quad, vector) on cycles 0, 4, 8 and 12 of the slot, holds that tile, and
computes the four pixels from it in the next four cycles. The other 12 cycles of
each slot belong to the window writer, and a beat writes one word in each
window in one cycle. The vector window is read in 4 cycles of each slot, one
per vector, and written in the other 12.

Cycle 0 below is the first bank read of a quad in the RTL, ``k`` the vector
and ``n`` the pixel (both 0 to 3).

======  ==========================  ============================================  ==============
stage   unit                        work                                          cycles
======  ==========================  ============================================  ==============
L       sequencer                   launch of the slot, quad position and row     -9
                                    parameters registered
V       vector window               SRAM read of vector ``k``                     ``4k - 7``
H1, H2  hypothesis generator        scaling, partial products then sum and        ``4k - 5``,
                                    rounding shift                                ``4k - 4``
H3      hypothesis generator        clamp to frame and window                     ``4k - 3``
H4      hypothesis generator        tile origin in the window, fractions          ``4k - 2``
H5      hypothesis generator        bank words and macro selects into the bank    ``4k - 1``
                                    input registers
F       window banks                bank read of the tile, four banks per lane    ``4k``
M       fetch lane                  macro select into the tile register           ``4k + 1``
S       fetch lane                  taps of pixel ``n`` (chroma Cb, then Cr)      2 to 17
B1, B2  fetch lane                  bilinear, horizontal then vertical            3 to 19
W1      weighting and accumulation  weight times prediction                       5 to 20
W2      weighting and accumulation  sum over the four vectors, the mismatch one   6 to 22
                                    cycle later
O1      side selection and blend    both sides, their difference, nearer side     19 to 24
O2      side selection and blend    phase product, occlusion decision             20 to 25
O3      side selection and blend    blend or nearer side into the quad register   21 to 26
Q       output                      quad pushed to the output buffer              27
======  ==========================  ============================================  ==============

With ``quad_ready`` at 1 the quad is at the partition port in cycle 28
(``QUAD_LATENCY`` in ``rtl/mcfi_pkg.sv``), 2 cycles inside the limit of 30 from
its first fetch. The assertion ``a_quad_latency`` in
``rtl/section/mcfi_section.sv`` checks this in every partition testbench run.
The weighting keeps rotating sums, one per pixel and lane for luma, one per
chroma sample and lane, and one per pixel for the mismatch.

The output buffer holds four quads (the port register and a queue of three). A
slot is launched only when the buffer has room for every quad in flight, so the
fixed schedule never stops, and a ``quad_ready`` held at 0 only stops launches.


Arithmetic
==========

This section is the normative definition of the output. The reference model
implements exactly these formulas, and the RTL must match it bit for bit. All
values are integers. ``>>`` is an arithmetic right shift and ``div`` a floor
division, both rounding toward minus infinity, and ``mod`` is the
non-negative remainder. ``phi`` is PHASE (0 to 64).

An output quad sits at frame quad column ``x`` and quad row ``y`` in section
``p``. Its pixels are ``(a, b)`` with column ``a`` and row ``b``, each 0 or 1.
Field names are those of the quad and vector words in *Chamois-MCFI ports and
registers*, section Streams.

Vectors
-------

::

    bx = x div 4                  by = y div 4
    dx = +1 if x mod 4 >= 2 else -1
    dy = +1 if y mod 4 >= 2 else -1

    V0 = block (bx,      by)
    V1 = block (bx + dx, by)
    V2 = block (bx,      by + dy)
    V3 = block (bx + dx, by + dy)

A neighbour block outside the frame (column below 0 or at least ``2*SECQ``, row
below 0 or at least ``QROWS/4``) is replaced by the whole word of V0, that is
mv_x, mv_y and cost.

Scaling
-------

For vector ``k``, lane ``L`` and each component ``mv`` (mv_x or mv_y)::

    kL = -phi         lane 0, previous frame
    kL = 64 - phi     lane 1, next frame
    s  = (kL * mv + 32) >> 6

The results ``sx`` and ``sy`` are in quarter pixels.

Clamp
-----

One clamp limits the scaled vector to the frame and to the window::

    colLo = max(0, p*SECQ - 8)
    colHi = min(8*SECQ - 1, p*SECQ + SECQ + 7)
    rowLo = max(0, y - 5)
    rowHi = min(QROWS - 1, y + 5)

    sx = min(max(sx, 8*(colLo - x)), 8*(colHi - x) - 1)
    sy = min(max(sy, 8*(rowLo - y)), 8*(rowHi - y) - 1)

Tile and bilinear prediction
----------------------------

::

    tx = x + (sx >> 3)            ty = y + (sy >> 3)
    lx = (sx >> 2) & 1            ly = (sy >> 2) & 1
    fx = sx & 3                   fy = sy & 3

The tile is the 2x2 quads ``tx .. tx+1`` by ``ty .. ty+1``, which is 4x4 luma
pixels. ``T(i, j)`` is tile pixel column ``i`` and row ``j`` (0 to 3), taken
from quad ``(tx + i div 2, ty + j div 2)``. Luma of output pixel ``(a, b)``::

    A  = T(lx+a, ly+b)            B  = T(lx+a+1, ly+b)
    C  = T(lx+a, ly+b+1)          D  = T(lx+a+1, ly+b+1)
    h0 = A*(4-fx) + B*fx
    h1 = C*(4-fx) + D*fx
    P  = (h0*(4-fy) + h1*fy + 8) >> 4

Chroma, the same for Cb and Cr, with ``S(i, j)`` the sample of tile quad
``(tx+i, ty+j)``::

    cfx = sx & 7                  cfy = sy & 7
    h0  = S(0,0)*(8-cfx) + S(1,0)*cfx
    h1  = S(0,1)*(8-cfx) + S(1,1)*cfx
    Pc  = (h0*(8-cfy) + h1*cfy + 32) >> 6

OBMC weights
------------

::

    u  = 2*(x mod 4) + a          v  = 2*(y mod 4) + b
    hw = 16 - |2u - 7|            vw = 16 - |2v - 7|
    w0 = hw * vw
    w1 = (16 - hw) * vw
    w2 = hw * (16 - vw)
    w3 = (16 - hw) * (16 - vw)

The own-block weights ``hw`` and ``vw`` run from 9 to 15 sixteenths, and
``w0 + w1 + w2 + w3 = 256``. The chroma weight ``Wk`` of vector ``k`` is the sum
of ``wk`` over the four pixels of the quad, and the four ``Wk`` sum to 1024.

Accumulation
------------

For lane ``L``, with ``P[L,k]`` and ``Pc[L,k]`` the predictions from vector
``k``::

    PL = (w0*P[L,0] + w1*P[L,1] + w2*P[L,2] + w3*P[L,3] + 128) >> 8
    CL = (W0*Pc[L,0] + W1*Pc[L,1] + W2*Pc[L,2] + W3*Pc[L,3] + 512) >> 10
    M  = (w0*|P[0,0] - P[1,0]| + w1*|P[0,1] - P[1,1]|
          + w2*|P[0,2] - P[1,2]| + w3*|P[0,3] - P[1,3]| + 128) >> 8

``M`` is the luma mismatch of the pixel.

Side selection and blend
------------------------

Per pixel::

    occluded = (M > THR_MIS) or (cost of V0 > THR_COST)
    near     = P0 if phi <= 32 else P1
    out      = near if occluded else ((64 - phi)*P0 + phi*P1 + 32) >> 6

The quad's chroma is occluded if any of its four pixels is. It is then the
nearer side's ``CL``, and otherwise ``((64 - phi)*C0 + phi*C1 + 32) >> 6``. The
cost of V0 is the own block's cost even where a neighbour was replaced.

Each normalized result lies within 0 to 1023, so no saturation is needed. The
output quad carries pixel ``(a, b)`` in field ``Y{b}{a}`` and 0 in its marker
bits.

Phase 0 and 64
--------------

At ``phi = 0`` the output reproduces the previous frame exactly, and at
``phi = 64`` the next, except in the last quad column and the last quad row of
the frame. A tile is two quads wide and high, so the clamp keeps its origin one
quad inside the frame. The upper bound ``8*(colHi - x) - 1`` is -1 at the last
column (and the row bound at the last row). The scaled vector of 0 is clamped
to -1 quarter pixel there, and those pixels are read a quarter pixel to the
left or up. This is the specified output, which the reference model and the
cases phase0 and phase64 follow.


Memories
========

=====================  ===============  =============  =============================================
memory                 macro            per partition  organisation
=====================  ===============  =============  =============================================
previous-frame window  fakeram_256x64   12             four banks by quad row and column parity,
                                                       three macros per bank
next-frame window      fakeram_256x64   12             the same, at the same addresses
vector window          fakeram7_256x32  1              three block rows of 64 vectors
=====================  ===============  =============  =============================================

The eight partitions hold 192 window macros and 8 vector macros, and the top has
none. All macros are single-port.

Window
------

A window holds 12 quad rows by 256 quad columns, which is 24 lines by 512
pixels (the 480-pixel section plus 16 pixels of overlap on each side). Window
column ``c`` (0 to 255) of partition ``p`` holds frame quad column
``p*SECQ - 8 + c``, and only ``c <= SECQ + 15`` is used. Window row slot ``s``
holds quad row ``y`` with ``s = y mod 12``. QROWS is a multiple of 12, so the
slot sequence continues across frames.

A window quad is stored at::

    bank  = 2*s[0] + c[0]
    macro = s[3:2]              (0 to 2 within the bank)
    word  = {s[1], c[7:1]}      (8 bits)

Each macro of a bank thus holds the quad rows of one 8-line block-row slot that
have its row parity. The window keeps the six sample fields of each quad
(bits [59:0]), and bits [63:60] of every word are written 0, because the
partition never reads the source markers.

Bank mapping
------------

For one vector, the tile origin ``(tx, ty)`` depends on ``sx`` and ``sy``
alone, so it is common to the four pixels of a quad. The luma taps of pixel
``(a, b)`` are tile columns ``lx+a`` and ``lx+a+1`` of rows ``ly+b`` and
``ly+b+1``, so the whole quad uses columns ``lx`` to ``lx+2`` and rows ``ly`` to
``ly+2``. That is a 3x3 pixel area inside the 4x4 tile. The 4:2:0 chroma taps are
the samples of the tile's four quads. Both footprints therefore lie in the quads
``(tx, ty)``, ``(tx+1, ty)``, ``(tx, ty+1)`` and ``(tx+1, ty+1)``.

Adjacent frame columns map to adjacent window columns, because ``c`` does not wrap
(``c <= SECQ + 15 <= 255``), so they differ in ``c[0]``. Adjacent quad rows map
to slots that differ in ``s[0]``, also from slot 11 to slot 0 because 12 is
even. The four quads of a tile therefore fall in the four banks, one in each,
and one read cycle fetches the whole tile.

Window reach
------------

The clamp keeps the tile inside rows ``rowLo`` to ``rowHi``, because
``sy >= 8*(rowLo - y)`` gives ``ty >= rowLo`` and ``sy <= 8*(rowHi - y) - 1``
gives ``ty + 1 <= rowHi``, and inside columns ``colLo`` to ``colHi`` alike.

* Output quad row ``q`` reads window rows ``q-5`` to ``q+5``, limited to its
  frame. That is 11 of the 12 slots, and the twelfth is free for the writer.
* Vertically the reach is from 10 lines up (``sy = -40``) to 9.75 lines down
  (``sy = 39``). The lowest tap row is then tile row 3.
* Horizontally the 512-pixel window bounds the reach, 16 pixels outward of the
  section on the left and 15.75 on the right.
* No read lands on a column or row outside the frame, so no read sees a
  location that no beat of the frame has written.

Vector window
-------------

The vector window of partition ``p`` holds block columns
``B = p*(SECQ/4) - 2 + j`` for ``j`` from 0 to ``SECQ/4 + 3``, and block rows
in ``vslot = (block row) mod 3``. A vector is stored at ``vslot*64 + j`` as
``{4'b0, cost, mv_y, mv_x}``. The block rows per frame (``QROWS/4``) are a
multiple of 3, so ``vslot`` also continues across frames. The quads of the
section use columns ``j = 1`` to ``SECQ/4 + 2``. The outermost column on each
side is written and not read.


Flow control
============

Rules
-----

Rows are numbered absolutely for the rules below, counting from the last pix
reset and continuing across frames. Rows before the first count as started.

* Writes of source row ``w`` may begin only once output row ``w-6`` has started.
* Vector block row ``b`` may be written only once output row ``4*(b-2)+2`` has
  started.
* Output row ``q`` may start only when all partitions hold source rows up to
  ``min(q+5, last row of its frame)`` and vector block rows up to
  ``min(q div 4 + 1, last block row of the frame)``, and all are ready for a
  new row.
* All eight partitions start each output row in the same cycle.

A partition declares row ``q`` started on the first bank read of its first
quad, which is after all bank and vector reads of earlier rows have been made.
It does not declare it earlier, because the writes that the start releases
overwrite rows that row ``q-1`` still reads.

Each partition enforces both write rules itself. Its window writer does not take
a beat of row ``w`` out of the write buffer (and returns no credit for it) until
output row ``w-6`` has started, and its vector writer holds block row ``b`` in
the same way. It counts rows written and rows started from its reset, so the
write ports carry no row numbers. The top's ``src_ready`` and ``mv_ready``
follow from the credit counters, which it holds for each partition (8 beats and
4 vectors).

Derivation
----------

Source row ``w`` goes to slot ``w mod 12``, which held row ``w-12``. The last
output row that reads row ``w-12`` is ``w-7``, so the write may begin once all
reads of row ``w-7`` have been made, which is when row ``w-6`` starts.

Block row ``b`` goes to ``vslot = b mod 3``, which held block row ``b-3``.
Output rows read their own block row and the neighbour row on the side of their
half, so block row ``b-3`` is read by its four quad rows, by the lower half
of block row ``b-4`` and by the upper half of block row ``b-2``. The last of
these is quad row ``4*(b-2)+1``, so the write may begin when row ``4*(b-2)+2``
starts.

The rules cannot lock. Row ``q`` waits for source rows up to ``q+5``, whose
writes wait only for row ``q-1``. It waits for block rows up to ``q div 4 + 1``,
whose writes wait for row ``4*(q div 4 - 1) + 2``, which is at most ``q-2``.

With a source at one beat per cycle, rows never wait. An output row takes
``16*SECQ`` cycles, and a source row of ``8*SECQ`` beats arrives in about
``10.7*SECQ`` cycles even at the writer's pace of 12 beats in 16 cycles. Row
``q+6`` may begin when row ``q`` starts and is complete before row ``q+1``
needs it, also across a frame edge where SECQ does not grow. After a change to
a larger SECQ, the first row of the new frame waits for its source rows once,
and the rate then returns (a frame with SECQ 20 after one with SECQ 8 starts
about 450 cycles late). The 8 credits limit the source to 8 beats per credit
loop, so that loop must stay well below 16 cycles. The estimator sends
``2*SECQ`` vectors per block row against ``64*SECQ`` cycles, so the vector
credits set no limit.

Row start queue
---------------

A partition keeps a queue of one row start, so the top can send the next row's
start while the current row runs. ``stat_ready`` is 1 while the queue is empty.
The queued row moves up when the running row launches its last quad, or at once
when no row runs, and its first quad takes the slot after that last quad, so
rows follow each other with no idle slot. The top sends ``ctl_row_start`` for
row ``q`` only when the conditions above hold, ``stat_ready`` is 1 in all eight
partitions, and the previous start has had time to clear ``stat_ready`` through
the pipeline stages that bring it back (``ROW_START_GAP``, 4 cycles).


Top logic
=========

* **Stripe distributor.** Registers the source stream at the south edge and
  sends each beat along the spine with a valid for each partition whose window
  holds it. That is one or two partitions when SECQ is 16 or more, and up to
  three when SECQ is 8 or 12.
* **Vector distributor.** Registers the vector stream at the notch's south edge
  and sends each vector to the partitions with ``0 <= j <= SECQ/4 + 3``. That
  is also up to three partitions when SECQ is below 16, and both distributors
  handle three.
* **Line and phase timing.** Aligns the two streams on frame numbers, takes the
  configuration at each frame start, and starts each output row in all eight
  partitions in one cycle.
* **Section collection.** Pipelines the eight section outputs to the west edge
  with equal depth and keeps them aligned (see *Chamois-MCFI ports and
  registers*, section Section streams). Only the 60 sample bits of each quad
  travel, and the top drives bits [63:60] of every section 0.
* **Control.** The APB registers on pclk (the master copy of the
  configuration), the PLL control on refclk, the reset control, and the test
  clock muxes at the PLL output and the pclk and refclk roots.

All paths from the distributors to the partitions, and from the partitions to
the section ports, have the same number of pipeline stages for all eight
instances. Extra stages cannot even out distances across the L, because the
panel takes all eight sections aligned.

SRAMs, clock gates, clock muxes and synchronizers are instantiated through
wrappers.


Clocks and modes
================

========  ============================================  =========  =================================
clock     source                                        period     clocks
========  ============================================  =========  =================================
pix_clk   PLL ``clk_out`` (source latency 90 ps),       0.842 ns   datapath, distributors, row
          test_clk in test mode                                    timing, partitions,
                                                                   ``pix_clk_out``
pclk      port, north                                   5 ns       APB registers
refclk    port, south                                   37.037 ns  PLL reference and PLL control
test_clk  port, north                                   10 ns      all scan flops in shift and
                                                                   capture mode
========  ============================================  =========  =================================

pix_clk, pclk and refclk are mutually asynchronous. The PLL multiplies refclk by
the divider, and the reset value of 44 gives 27 MHz x 44 = 1.188 GHz. In the
partition the clock port is ``clk``, and its constraints name the clock pix_clk
in func and test_clk in shift and capture, so flat timing sees one set of clock
names.

Configuration crosses from pclk to pix_clk and to refclk by a four-phase request
and acknowledge with held data. The ERRORS counters return the same way, and
the running flag, the refclk side's enable and lock enter pclk through two-flop
synchronizers. Lock enters pix_clk as a reset (see Resets_).

After its reset, the sending side of each of the three handshakes
(configuration, PLL control and status) starts no transfer for its first
32 clock cycles (``HANDSHAKE_SETTLE``) and counts as pending meanwhile. The
receiver may still hold the old request in its synchronizer, and capture and
acknowledge it up to about two of its own cycles plus the acknowledge's
synchronizer later, where a new request would take that acknowledge for its
own. 32 pclk cycles (160 ns) cover this at the slowest receiver clock, refclk
at 27 MHz.

=======  =========  ===========  ===================================================
mode     test_mode  scan_en      clocking
=======  =========  ===========  ===================================================
func     0          0            pix_clk from the PLL, pclk and refclk from their ports
shift    1          1            test_clk on all scan flops through the clock muxes
capture  1          0 at the     one test_clk pulse of the 10 ns cycle on all three
                    capture      trees, PLL disabled and lock masked, reset
                    edge         synchronizers bypassed, pclk and refclk held at 0
=======  =========  ===========  ===================================================

Clock gates are ICG cells with SE on ``scan_en``. Each partition has four scan
chains and the top four, 36 in all, with a lockup latch where a chain passes
between clock trees.

In capture mode each scan flop takes its functional D on one ``test_clk``
pulse between a load and an unload, which gives stuck-at patterns at 100 MHz.
The three trees then carry one clock, and every path between them is timed for
setup and hold at SS, TT and FF with the 5% derates and the uncertainty of
shift, with no exception between trees. ``scan_en`` is a timed input in this
mode, so its fall before the capture edge and its rise before the next shift
edge are checked at every SE and clock gate SE pin. The scan ports and the
functional ports have 4 ns of the cycle in and out, counted from the mean
register arrival, because on the chip the neighbours' scan flops drive and
capture the functional ports in this cycle.

The layout balances the three trees in this mode. test_clk reaches the pix mux
through a trunk of its own, and the pclk and refclk muxes take their test clock
from legs on taps of the pix trunk. Each leg starts with a gate that passes the
tap only while ``test_mode`` is 1, so in functional mode the muxes' test inputs
stay at 0. The legs are trimmed with delay buffers against the pix tree, and
delay cells in front of register inputs cover what the derates of the uncommon
clock paths leave, each only where the functional setup slack keeps its margin.
At-speed capture is out of scope, because it needs the PLL and an
on-chip clock controller, which this block does not have.


Resets
======

Each domain has a reset port (``pix_rst_n``, ``presetn``, ``ref_rst_n``),
specified at the ports in *Chamois-MCFI ports and registers*, section Resets.
Flops behind the reset synchronizers use a synchronous reset, because ASAP7 scan
flops have no asynchronous reset.

Every reset synchronizer (``presetn`` on pclk, ``ref_rst_n`` on refclk,
``pix_rst_n`` and the PLL's lock on pix_clk) clears its first stage at once when
its input falls. The first stage changes at any time, so it feeds a single flop,
the decision flop, which takes the reset at the first clock edge after the fall
(or the second, if the fall comes too close before the first). That flop alone drives the domain's reset and the closing of its ports, so every
flop of the domain sees the reset on the same edge. The domain leaves reset on
the second clock edge after the input rises.

In the pix domain either the pin or lock low is a reset request. Lock needs the
asynchronous clear because the PLL stops pix_clk while it is unlocked, and a
sampling synchronizer could miss the loss. Any low on lock, even a short glitch,
gives the full stretched reset.

The stream ports' flops (``sec_valid``, ``src_ready``, ``mv_ready`` and the port
logic) close on the second pix_clk edge after ``pix_rst_n`` or lock falls, and
the internal reset is set at the same edge. It is held for ``RST_STRETCH = 32``
cycles after the request ends and reaches the top's pix logic and the eight
partitions' ``rst_n`` through pipelines of equal depth (``RST_STAGES = 2``).
All of them enter reset two cycles after the ports closed and leave it in the
same cycle, and the ports reopen only after that. The stretch exceeds the reset
pipeline plus the credit return path, so a credit or row-done pulse in flight
reaches the top while the top is still in reset.

In test mode the synchronizers are bypassed and follow their pins, and the lock
term is masked, so that the disabled PLL does not hold the pix logic in reset.

Each crossing keeps its held data in a register without reset that changes only
when a new transfer starts. A reset of either side in the middle of a transfer
therefore leaves the receiver with its old copy or the complete new one, and
not a mix of the two.


Floorplan
=========

Die
---

The die is an L in a 1016.82 x 508.41 um bounding box (2:1). The height holds
the two partition rows, the spine and the margins (2 x 223.29 + 50 + 6 + 6 um,
rounded down to the row grid), and the width is twice the height. The motion
estimator's notch takes 40% of the width by half the height at the north-east,
so nothing lies at x > 610.092 um and y > 254.07 um (0.6 and 0.5 of the box on
the site and row grid). Coordinates start at the south-west corner. Nothing is
placed in the notch, neither cells nor wires, pins or supply metal. Where a tool
keeps the die as a rectangle, the notch is a full blockage and the top's
abstract describes the L.

===========  =======================================================================================
item         place
===========  =======================================================================================
lower row    five partitions in N at x = 9.936, 199.872, 389.808, 579.744 and 769.68 um, y = 5.94
             to 229.23 um
spine        full width above the lower row, y = 229.23 to 278.91 um west of the notch and y =
             229.23 to 254.07 um under it
upper row    three partitions in FS at x = 9.936, 199.872 and 389.808 um, y = 278.91 to 502.2 um
east column  x = 947.664 to 1016.82 um under the notch, with the PLL at the south-east corner, PLL
             control, the clock root and the vector input
===========  =======================================================================================

The partitions of a row step by their width plus 12 um, rounded down to the
0.144 um macro grid, so the channels are 11.952 um and stay within the 12 um
limit for a plain channel. Both rows turn their interface edge to the spine,
the lower row by its north edge and the upper row, flipped, by its south edge.
The upper row ends at x = 567.792 um, west of the notch. The margins are
9.936 um on the west, 5.94 um at the south and 6.21 um at the north.

Partition
---------

The outline is 177.984 x 223.29 um. The window field sets the width, and the
area at 52% utilization (cells with taps plus macros over the core) the height::

    cells after synthesis                   2,045 um2
    scan flops, 3,843 x 0.073 um2 more        280 um2
    taps                                       85 um2
    macros, 24 x 702.24 + 351.12 um2       17,205 um2
    total                                  19,615 um2, at 52% a core of 37,720 um2

We take 811 rows (218.97 um) of 173.772 um, 38,051 um2, to leave about 1% for
the buffers of placement, and eight rows and 39 sites around the core. The
routed partition of commit 1381ebf reaches 52.4% with 2,661 um2 of cells.

The 24 window macros stand in eight columns of three on the side away from the
interface, one column a bank. The macros' pins are on their west edges on M4.
Stacked macros stand 96 nm apart, because abutted the lowest ``rd_out`` pin of
the upper macro lies 48 nm from the obstruction of the one below, where M4 needs
72 nm. A column is therefore 126.19 um high. Columns face each other in pairs
across 10 um channels, so one column of each pair is mirrored, and the pairs
abut on their pinless edges. Each channel holds the macro select and the first
register of its two banks. The width is::

    8 x 16.72 + 4 x 10 = 173.76 um, in a core of 3,218 sites (173.772 um)

Lane 0 takes the four western columns and lane 1 the four eastern. The lane
logic, the hypothesis generator, the vector SRAM, the window writer and the
output stage lie in the 95 um between the macro field and the interface edge.

All 322 partition pins are on the interface edge, one per 0.55 um of its length.
The clock pin is at the middle of that edge, so both orientations put it on the
trunk side.

PLL
---

The PLL is 36 x 28 um with its pins on its west side. With its 6 um keep-out
ring it takes 48 x 40 um in the south-east corner, inside the 69 um east column.
The ring holds no cells, and on M1 to M7 no wire except the PLL's own nets,
which leave through the ring's west side.


Clock plan
==========

The PLL's clock leaves the test mux beside the PLL as one unbranched pre-trunk
to the middle of the spine (x about 500 um). The tree starts there, with
branches of matched wire length of about 500 um west to the section registers
and east to the vector registers and the eastern partitions, and shorter ones
padded to match. We match delay by wire length rather than buffer count,
because wire delay scales by about 0.72 from SS to FF and buffer delay by about
0.58. The port registers of the three pix_clk interfaces must stay within 5% of
the period (42 ps) of their mean at SS and at FF.

Each ``pix_clk_out[k]`` is taken after the test mux from the branch that clocks
the port registers of its interface, and is held to the same 42 ps around their
mean at SS and at FF. The stream ports are timed from the edge at that pin, so
the offset between the pin and the registers is part of every port path.

In release 2.1's layout every port register lies within 37.9 ps of the mean of
all port registers at SS, 30.6 ps at TT and 31.8 ps at FF, and each forwarded
pin within 16.6 ps, 4.4 ps and 4.6 ps of its interface's registers (port skew
check, *Release-2.1*).
The tree aims the source port registers 18 ps ahead of the others, and sign-off
holds every port register within 42 ps of the mean of all of them.

The SRAM inputs need 50 ps of hold at all corners. The macros are clocked ahead
of the flops that drive them, instead of padding thousands of pins with hold
buffers. In the routed partition of commit 1381ebf they have their own tree,
about 40 ps ahead at SS and 18 ps at FF. Paths between the top and the
partitions are registered on both sides of the partition edge, so that OCV on
the long uncommon clock path across the L takes little of the cycle.


Power plan
==========

The partition grid uses M1 and M2 rails and M5 and M6 straps, reaches the
macros' M4 pins from M5, and has its supply pins on M6. The pins are symmetric
about the partition's horizontal mid-line, so N and FS land on the same top
straps. The partition's abstract writes each M6 pin strap as one piece to each
M5 strap of its net that feeds it, so that the top's IR analysis draws the
partition's current along the strap as its grid does. The top grid is M8 and M9,
joined by via stacks to the top's cell rails; over the partitions, M7 straps of
the widest width that M7 allows cross every M6 pin and carry its current up
through M8 to M9. M9 straps, widened over the PLL, land on the PLL's M8 pins. The top is fed
only at the points where the chip's M9 grid meets it (see *Chamois-MCFI chip
integration*, section Power), and those points are the sources of its IR
analysis.

The static IR limit of 2% per rail is split between the levels, since their
drops add. The partition's drop is small because its M6 pins are close to all
cells, while the top's M8 and M9 carry the current of all eight partitions over
hundreds of microns. The split is 0.5% in a partition and 1.5% at the top.

The SRAM load sets the partition's density::

    24 x 1.5 mW + 1 x 0.5 mW = 36.5 mW per partition
    36.5 mW / (0.178 mm x 0.223 mm) = 0.92 W/mm2

In the top's IR analysis each partition instance counts with the power of its
own sign-off run, which includes its 36.5 mW of SRAM. The PLL counts as
12 mA at 0.7 V (8.4 mW), so its Liberty carries no power. The drop at the PLL's
M8 pins must stay within 1%.


Budgets
=======

=======================  ============================================  ==============================
budget                   value                                         checked by
=======================  ============================================  ==============================
period, uncertainty      0.842 ns, 25 ps setup (12 ps PLL jitter       sign-off timing
                         included), 8 ps hold
corners                  setup at SS 0.63 V 100 C with 5% OCV, hold    sign-off timing
                         at SS and FF
port budgets of the top  as in *Chamois-MCFI ports and registers*,     sign-off timing, flat
                         section Ports, from the forwarded clock pins  timing
partition ports          registered on both sides, one set of budgets  partition sign-off, flat
                         for all eight placements                      timing
port-register skew       within 42 ps (5%) of the mean at SS and FF,   sign-off clocks check, own
                         ``pix_clk_out`` included                      script at SS, TT and FF
bank read                one cycle at SS, the SRAMs' typical view      sign-off timing
                         derated by 10%
static IR drop           0.5% in a partition plus 1.5% at the top      sign-off ir at each level
PLL supply pins          at most 1% drop at 12 mA                      own script on the top's IR
                                                                       report
SLVT                     at most 32% of cells at each level and        own script
                         overall, LVT free
floorplan                52% partition utilization, channels at most   floorplan check in CI
                         12 um
throughput               2 pixels per cycle in the workload            top testbench workload run,
                                                                       2.000 measured
quad latency             at most 30 cycles from first fetch to         ``a_quad_latency`` (28) in
                         partition port                                every partition testbench run
=======================  ============================================  ==============================

The timing of the bank read rests on the SRAMs' typical-only view, so its slack
is an estimate.


Cell count
==========

The specification's estimates of 26,000 cells per partition and 14,000 at the
top were corrected by measurement. The design was neither padded nor cut, and
the partition outline was derived from the measured area (see Floorplan_).

==============  ================  ===============  =======  =========  ======
level           after synthesis   in the layout    macros   instances  commit
==============  ================  ===============  =======  =========  ======
mcfi_section    12,172            16,695 routed    25       8          fe4a712
mcfi_top logic  7,610             19,620 routed    1 (PLL)  1          1def581
total                             153,180 routed   201
==============  ================  ===============  =======  =========  ======

The total is ``8 x 16,695 + 19,620``, about 153,200 routed cells against
222,000 in the estimate. The top's count doubles from synthesis to routing,
mostly by the clock tree, the port buffers and the repair of the long paths to
the partitions.


RTL freeze
==========

The RTL is frozen at commit b35800e. A later change to ``rtl/`` needs a reason
from a report, a review finding or a failing test, and its commit message names
that reason. One such change followed: 4b3e0e1 builds the reset synchronizers'
test bypass from kit cells, for a finding of sign-off's crossings report.
