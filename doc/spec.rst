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
each slot belong to the window writer.

Cycle 0 below is the first bank read of a quad. The cycles are the planned
schedule, and the RTL may move a stage as long as the latency limit holds.

========  ==========================  ============================================  ==========================
stage     unit                        work                                          cycles of one quad
========  ==========================  ============================================  ==========================
H1, H2    hypothesis generator        vector read, scaling, clamp, tile address,    two cycles ahead of each F
                                      fractions, OBMC weights
F         fetch lane                  four bank reads, macro select, tile register  0, 4, 8, 12
S         fetch lane                  taps of one pixel taken from the held tile    1 to 16
B1, B2    fetch lane                  bilinear, horizontal then vertical            2 to 18
W1, W2    weighting and accumulation  weight times prediction, sum over the four    4 to 20
                                      vectors, mismatch term
O1 to O3  side selection and blend    occlusion decision, blend by phase or select  18 to 23
                                      one side
Q         output                      quad assembly and port register               24
========  ==========================  ============================================  ==========================

The quad is at the partition port in cycle 25. The limit from the first fetch
of a quad to its output at the partition port is 30 cycles with ``quad_ready``
held at 1, so the schedule leaves 5 cycles of margin. The weighting stage keeps one
accumulator per pixel of the quad and per lane.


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

The results ``sx`` and ``sy`` are in quarter pixels. ``phi = 0`` reproduces the
previous frame at its own position and ``phi = 64`` the next.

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

Each normalized result lies within 0 to 1023, so no saturation is needed. The output quad carries pixel ``(a, b)`` in field
``Y{b}{a}`` and 0 in its marker bits.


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
have its row parity.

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

The clamp keeps the tile inside rows ``rowLo`` to ``rowHi`` and columns
``colLo`` to ``colHi``. ``sy >= 8*(rowLo - y)`` gives ``ty >= rowLo``, and
``sy <= 8*(rowHi - y) - 1`` gives ``ty + 1 <= rowHi``. The columns follow in
the same way.

* Output quad row ``q`` reads window rows ``q-5`` to ``q+5``, limited to its
  frame. That is 11 of the 12 slots, and the twelfth is free for the writer.
* Vertically the reach is from 10 lines up (``sy = -40``) to 9.75 lines down
  (``sy = 39``). The lowest tap row is then tile row 3.
* Horizontally the reach is bounded by the 512-pixel window. A quad at a
  section edge reaches 16 pixels outward on the left and 15.75 on the right,
  and quads inside the section reach further across it.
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

Memory schedule
---------------

A lane reads its four banks on cycles 0, 4, 8 and 12 of the 16-cycle slot. The
window writer writes only in the other 12 cycles, so writes do not delay reads.
A beat carries both frames' quads and writes one word in each window in one
cycle. The vector window is read in 4 cycles of each slot (one per vector of the
quad) and written in the other 12.

Rows are numbered absolutely for the rules below, counting from the last pix
reset and continuing across frames. Rows before the first count as started.

Rules
-----

* Writes of source row ``w`` may begin only once output row ``w-6`` has started.
* Vector block row ``b`` may be written only once output row ``4*(b-2)+2`` has
  started.
* Output row ``q`` may start only when all partitions hold source rows up to
  ``min(q+5, last row of its frame)`` and vector block rows up to
  ``min(q div 4 + 1, last block row of the frame)``, and all are ready for a
  new row.
* All eight partitions start each output row in the same cycle.

A partition declares row ``q`` started when its first quad slot begins, which is
after all bank and vector reads of earlier rows have been made. It does not
declare it earlier, because the writes that the start releases overwrite rows
that row ``q-1`` still reads.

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
reads of row ``w-7`` has been made, which is when row ``w-6`` starts.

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
``16*SECQ`` cycles, while a source row is ``8*SECQ`` beats. The writer takes a
beat in 12 of 16 cycles, so even when the stream is held to that pace a source
row arrives in about ``10.7*SECQ`` cycles. Row ``q+6`` may begin when row ``q``
starts and is complete before row ``q+1`` needs it. The same holds at a frame
edge, where the first six rows of the next frame are written during the last
six rows of the current one. With 8 credits, the credit loop from the
distributor to a partition's buffer and back limits the source to 8 beats per
loop, so that loop must stay well below 16 cycles. The estimator sends
``2*SECQ`` vectors per block row, against ``64*SECQ`` cycles for the four quad
rows of an output block row, so the vector credits set no limit.

Row start queue
---------------

A partition keeps a queue of one row start, so the top can send the next row's
start while the current row runs and consecutive rows follow each other with no
idle quad slot. The top sends ``ctl_row_start`` for row ``q`` only when the
conditions above hold, ``stat_ready`` is 1 in all eight partitions, and the
previous start has had time to clear ``stat_ready`` through the pipeline stages
that bring it back.


Top logic
=========

* **Stripe distributor.** Registers the source stream at the south edge and
  sends each beat along the spine with a valid for each partition whose window
  holds it. That is one or two partitions when SECQ is 16 or more, and up to
  three when SECQ is 8 or 12.
* **Vector distributor.** Registers the vector stream at the notch's south edge
  and sends each vector to the partitions with ``0 <= j <= SECQ/4 + 3``.
* **Line and phase timing.** Aligns the two streams on frame numbers, takes the
  configuration at each frame start, and starts each output row in all eight
  partitions in one cycle.
* **Section collection.** Pipelines the eight section outputs to the west edge
  with equal depth and keeps them aligned (see *Chamois-MCFI ports and
  registers*, section Section streams).
* **APB registers** on pclk, the master copy of the configuration.
* **PLL control** on refclk, which drives the PLL's enable and divider.
* **Reset control** with the synchronizers, the stretch counter and the reset
  pipelines.
* **Clock muxes** for test mode at the PLL output and at the pclk and refclk
  roots.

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
test_clk  port, north                                   10 ns      all scan flops in shift mode
========  ============================================  =========  =================================

pix_clk, pclk and refclk are mutually asynchronous. The PLL multiplies refclk by
the divider, and the reset value of 44 gives 27 MHz x 44 = 1.188 GHz. In the
partition the clock port is ``clk``, and its constraints name the clock pix_clk
in func and test_clk in shift, so flat timing sees one set of clock names.

Configuration crosses from pclk to pix_clk and to refclk by a four-phase request
and acknowledge with held data. Status returns the same way, and lock enters
pclk and pix_clk through two-flop synchronizers.

=====  =========  =======  ======================================================
mode   test_mode  scan_en  clocking
=====  =========  =======  ======================================================
func   0          0        pix_clk from the PLL, pclk and refclk from their ports
shift  1          1        test_clk on all scan flops through the clock muxes
=====  =========  =======  ======================================================

Clock gates are ICG cells with SE on ``scan_en``. Each partition has four scan
chains and the top four, 36 in all, with a lockup latch where a chain passes
between clock trees.


Resets
======

Each domain has a reset port (``pix_rst_n``, ``presetn``,
``ref_rst_n``). Flops behind the reset synchronizers use a synchronous reset,
because ASAP7 scan flops have no asynchronous reset. The behaviour of
each reset at the ports, with its minimum length, is specified in *Chamois-MCFI
ports and registers*, section Resets.

In the pix domain the pin and the PLL lock each pass a two-flop synchronizer,
and either one low is a reset request. On a request the port flops close at the
next pix_clk edge. The internal reset asserts one cycle later and is held for
``RST_STRETCH = 32`` cycles after the request ends. It reaches the top's pix
logic and the eight partitions' ``rst_n`` through pipelines of equal depth, so
all of them leave reset in the same cycle, and the ports reopen only after that.
The stretch must exceed the reset pipeline plus the credit return path. A credit
or row-done pulse that is in flight when the reset begins then reaches the top
while the top is still in reset, and cannot leave a counter off by one.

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

The die is an L in a 1012 x 506 um bounding box (2:1). The motion estimator's
notch takes 40% of the width by half the height at the north-east, so nothing
lies at x > 607.2 um and y > 253 um (0.6 x 1012 and 0.5 x 506). Coordinates
start at the south-west corner. Nothing is placed in the notch, neither cells
nor wires, pins or supply metal. Where a tool keeps the die as a rectangle, the
notch is a full blockage and the top's abstract describes the L.

===========  =======================================================================================
item         place
===========  =======================================================================================
lower row    five partitions in N at x = 10, 200, 390, 580 and 770 um, y = 6 to 228 um
spine        full width above the lower row, y = 228 to 278 um west of the notch and y = 228 to 253
             um under it
upper row    three partitions in FS at x = 10, 200 and 390 um, y = 278 to 500 um
east column  x = 948 to 1012 um under the notch, with the PLL at the south-east corner, PLL control,
             the clock root and the vector input
===========  =======================================================================================

The channels between partitions of a row are 12 um, the limit for a plain
channel. Both rows turn their interface edge to the spine, the lower row by its
north edge and the upper row, flipped, by its south edge. The upper row ends at
x = 568 um, west of the notch. The margins are 10 um on the west and 6 um at the
south and north.

Partition
---------

The partition outline of 178 x 222 um is an estimate, and we re-derive it from
the first synthesized area. At 52% utilization (standard cells with taps plus macros over
the core) it holds 20,550 um2. The macros take 17,205 um2 (24 windows of
16.72 x 42 um and one vector macro of 8.36 x 42 um). That leaves about
3,340 um2 for cells and taps, about 0.13 um2 per cell at the estimated 26,000
cells.

The 24 window macros stand in eight columns of three on the side away from the
interface, one column a bank, 126 um high. The macros' pins are on their west
edges on M4. Columns face each other in pairs across 10 um channels, so one
column of each pair is mirrored, and the pairs abut on their pinless edges. Each
channel holds the macro select and the first register of its two banks. The
width is::

    8 x 16.72 + 4 x 10 = 173.8 um of 178 um

Lane 0 takes the four western columns and lane 1 the four eastern. The lane
logic, the hypothesis generator, the vector SRAM, the window writer and the
output stage lie in the 96 um between the macro field and the interface edge.

All 322 partition pins are on the interface edge, one per 0.55 um of its length.
The clock pin is at the middle of that edge, so both orientations put it on the
trunk side.

The top's pins and their edges are listed in *Chamois-MCFI chip integration*,
section Pins.

PLL
---

The PLL is 36 x 28 um with its pins on its west side. With its 6 um keep-out
ring it takes 48 x 40 um in the south-east corner, inside the 64 um east column.
The ring holds no cells, and on M1 to M7 no wire except the PLL's own nets,
which leave through the ring's west side.


Clock plan
==========

The PLL's clock leaves the test mux beside the PLL as one unbranched pre-trunk
to the middle of the spine (x about 500 um). The tree starts there, with
branches of matched wire length of about 500 um west to the section registers
and east to the vector registers and the eastern partitions, and shorter ones
padded to match toward the source registers and the other partitions.

We match delay by wire length rather than buffer count. The wire delay scales
by about 0.72 from SS to FF and the buffer delay by about 0.58, so a tree that
balances buffers against wire at one corner skews at the other. The port
registers of the three pix_clk interfaces must stay within 5% of the period
(42 ps) of their mean at SS and at FF.

Each ``pix_clk_out[k]`` is taken after the test mux from the branch that clocks
the port registers of its interface, and is held to the same 42 ps around their
mean at SS and at FF. The measured latencies to the port registers and to each
``pix_clk_out`` pin at SS and FF will be entered here after the first clock
tree.

The SRAM inputs need 50 ps of hold at all corners. The macros are clocked about
40 ps ahead of the flops that drive them, instead of padding thousands of pins
with hold buffers. Paths between the top and the partitions are kept short
(registered on both sides of the partition edge) so that OCV on the long
uncommon clock path across the L does not take a large share of the cycle.


Power plan
==========

The partition grid uses M1 and M2 rails and M5 and M6 straps, reaches the
macros' M4 pins from M5, and has its supply pins on M6. The pins are symmetric
about the partition's horizontal mid-line, so N and FS land on the same top
straps. The top grid is M8 and M9, joined by via stacks to the partition pins
and to the top's cell rails. M9 straps land on the PLL's M8 pins. The top is fed
only at the points where the chip's M9 grid meets it (see *Chamois-MCFI chip
integration*, section Power), and those points are the sources of its IR
analysis.

The static IR limit of 2% per rail is split between the levels, since their
drops add. The partition's drop is small because its M6 pins are close to all
cells, while the top's M8 and M9 carry the current of all eight partitions over
hundreds of microns. The split is 0.5% in a partition and 1.5% at the top.

The SRAM load sets the partition's density::

    24 x 1.5 mW + 1 x 0.5 mW = 36.5 mW per partition
    36.5 mW / (0.178 mm x 0.222 mm) = 0.92 W/mm2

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
port budgets of the top  as in *Chamois-MCFI ports and registers*,     sign-off timing
                         section Ports
partition ports          registered on both sides, one set of budgets  partition sign-off, flat
                         for all eight placements                      timing
port-register skew       within 42 ps (5%) of the mean at SS and FF,   sign-off clocks check
                         ``pix_clk_out`` included
bank read                one cycle at SS, the SRAMs' typical view      sign-off timing
                         derated by 10%
static IR drop           0.5% in a partition plus 1.5% at the top      sign-off ir at each level
PLL supply pins          at most 1% drop at 12 mA                      own script on the top's IR
                                                                       report
SRAM power for IR        1.5 mW per 256x64, 0.5 mW per 256x32          locked limits
SLVT                     at most 32% of cells at each level and        own script
                         overall, LVT free
partition utilization    52%                                           floorplan check in CI
channels                 at most 12 um                                 floorplan check in CI
throughput               2 pixels per cycle in the workload            top testbench run workload
quad latency             at most 30 cycles from first fetch to         partition testbench
                         partition port
=======================  ============================================  ==============================

The timing of the bank read rests on the SRAMs' typical-only view, so its slack
is an estimate.


Cell estimate
=============

==============  ================  =======  =========
level           cells (estimate)  macros   instances
==============  ================  =======  =========
mcfi_section    26,000            25       8
mcfi_top logic  14,000            1 (PLL)  1
total           222,000           201
==============  ================  =======  =========

These are estimates. The first synthesis count will be entered here. If it is
far from them, the estimate and the partition outline are corrected, and the
design is neither padded nor cut.
