================================
Chamois-MCFI ports and registers
================================

``mcfi_top`` takes a source stream of paired quads from the frame fetch engine
and a vector stream from the motion estimator, and returns the interpolated
frame as eight section streams to the panel pipeline. All three streams run on
pix_clk, which the top forwards to the three neighbours. The top is configured
over APB on pclk, and its PLL control runs on refclk. The partition
``mcfi_section`` is specified at its ports in `Partition ports`_, because the
partition testbench drives it alone.

The inside of the design (pipeline, arithmetic, memories and the derivation of
the flow-control rules) is in *Chamois-MCFI design specification*.


Ports
=====

Every pix_clk port is launched and sampled on the rising edge. An input budget
is the latest arrival at the pin after the clock edge, and an output budget is
the time that the receiver needs after the pin before the next edge. For the
three streams both count from the rising edge at the interface's own
``pix_clk_out`` pin (see `Forwarded clocks`_), and for APB from the mean
arrival of pclk at the port registers. Both minimum delays are 0.

=======================  ===  ======  ============  =====  ==========
port                     dir  width   clock         edge   budget
=======================  ===  ======  ============  =====  ==========
src_valid, src_data      in   1, 128  pix_clk       south  in 460 ps
src_ready                out  1       pix_clk       south  out 420 ps
mv_valid, mv_data        in   1, 32   pix_clk       notch  in 300 ps
mv_ready                 out  1       pix_clk       notch  out 300 ps
sec_valid, sec_data      out  8, 512  pix_clk       west   out 380 ps
sec_ready                in   8       pix_clk       west   in 380 ps
pix_clk_out              out  3       pix_clk       all    see below
pclk                     in   1       5 ns          north
presetn                  in   1       asynchronous  north
apb_psel, apb_penable    in   1       pclk          north  in 2.0 ns
apb_pwrite               in   1       pclk          north  in 2.0 ns
apb_paddr                in   12      pclk          north  in 2.0 ns
apb_pwdata               in   32      pclk          north  in 2.0 ns
apb_prdata               out  32      pclk          north  out 2.0 ns
apb_pready, apb_pslverr  out  1       pclk          north  out 2.0 ns
refclk                   in   1       37.037 ns     south
ref_rst_n, pix_rst_n     in   1       asynchronous  south
test_clk                 in   1       10 ns         north
test_mode, scan_en       in   1       test_clk      north  in 4 ns
scan_in                  in   36      test_clk      north  in 4 ns
scan_out                 out  36      test_clk      north  out 4 ns
=======================  ===  ======  ============  =====  ==========

The vector ports are on the notch's south edge. The scan and test budgets apply
in shift mode. ``pix_clk_out`` has one bit on the edge of each neighbour.

Forwarded clocks
----------------

``pix_clk_out[0]`` clocks the fetch engine (south), ``pix_clk_out[1]`` the
estimator (notch) and ``pix_clk_out[2]`` the panel (west). Each is taken after
the test mux, so it carries test_clk in test mode. The neighbour launches its
inputs to the block and captures the block's outputs on the edge at its pin,
so the budgets above count from that edge, and the block's timing includes the
offset between the pin and its port registers.

=========  ==================  ============================  ==============================
interface  clock               inputs, after the edge        outputs, before the next edge
=========  ==================  ============================  ==============================
source     ``pix_clk_out[0]``  src_valid, src_data: 460 ps   src_ready: 420 ps
vectors    ``pix_clk_out[1]``  mv_valid, mv_data: 300 ps     mv_ready: 300 ps
sections   ``pix_clk_out[2]``  sec_ready: 380 ps             sec_valid, sec_data: 380 ps
=========  ==================  ============================  ==============================

Inputs may change from 0 ps after the edge, and outputs hold until 0 ps after
the next one.

The neighbour's clock insertion delay behind the pin is part of its share, and
the neighbour covers it in its hold timing too.

Each pin's rising edge also lies within 42 ps (5% of the period) of the mean
clock arrival at the port registers of its interface at SS, TT and FF. This
window is a latency rule for the neighbours' clock planning, measured with
nominal arrivals and no OCV derates.

pix_clk_out stops or runs outside its constraint while the PLL is disabled or
locking. The neighbours then stop with the top, and no transfer completes
without a pix_clk edge.


Streams
=======

Handshake
---------

A transfer takes place at a rising pix_clk edge at which valid and ready are
both 1. The top drives all readies and valids from flops. It places no rule on
how the fetch engine and the estimator drive valid, and an item that is
withdrawn before a transfer is not seen. Once the top asserts ``sec_valid[k]``,
it holds it with its quad until the transfer, except that a pix reset drops it.
No port accepts or offers a transfer while the logic behind it is in reset (see
`pix_rst_n alone`_).

Quad word
---------

A quad word is a 2x2 pixel group at quad column ``x`` and quad row ``y``
(pixels ``2x`` and ``2x+1`` of lines ``2y`` and ``2y+1``). Samples are 10-bit
unsigned.

=======  =============================================
bits     field
=======  =============================================
[9:0]    Y00, luma of pixel 2x, line 2y
[19:10]  Y01, luma of pixel 2x+1, line 2y
[29:20]  Y10, luma of pixel 2x, line 2y+1
[39:30]  Y11, luma of pixel 2x+1, line 2y+1
[49:40]  Cb, one 4:2:0 sample for the quad
[59:50]  Cr
[63:60]  markers on the source stream, 0 on the output
=======  =============================================

Source stream
-------------

A beat carries the previous-frame quad in ``src_data[63:0]`` and the next-frame
quad of the same position in ``src_data[127:64]``. Beats are in raster order of
quads over the whole frame width, ``8*SECQ`` quads per quad row, with quad rows
from top to bottom. The markers are in the previous-frame half.

=========  =================================================================================
bits       marker
=========  =================================================================================
[60]       line start, 1 on the first beat of each quad row
[61]       frame start, 1 on the first beat of a frame (line start is 1 there too)
[63:62]    frame number modulo 4 of the output frame that this pair of source frames makes,
           constant over a frame
[127:124]  ignored
=========  =================================================================================

Vector stream
-------------

One vector word per 8x8 block, in raster order of blocks over the frame,
``2*SECQ`` blocks per block row and ``QROWS/4`` block rows.

=======  ==================================================================================
bits     field
=======  ==================================================================================
[9:0]    mv_x, two's complement, quarter pixels, motion from the previous to the next frame
[19:10]  mv_y, the same, vertical, positive down
[27:20]  cost, unsigned match cost
[29:28]  frame number modulo 4, with the same meaning as on the source stream
[30]     reserved, ignored
[31]     frame start, 1 on the first vector of a frame
=======  ==================================================================================

Section streams
---------------

``sec_data[64k+63:64k]`` is the quad word of section ``k``, and the top drives
its marker bits [63:60] 0. Section ``k`` covers frame quad columns ``k*SECQ``
to ``k*SECQ + SECQ - 1`` and sends them in raster order, row 0 first and left
to right within the section. The output carries no frame marker.

The sections stay aligned. All eight ``sec_valid`` bits rise in the same cycle,
with the quads of the same row and the same column within each section. Each bit
falls after that section's transfer, and the next quads are presented only after all
eight have been taken. A panel whose readies differ therefore sees the sections
wait for the slowest, and no quad is lost or reordered. A ready held at 0 on any
section stops all eight and, through the pipeline, the start of new rows.

With all ``sec_ready`` bits at 1 and both inputs keeping up, each section presents
one quad every 16 cycles, which is 2 pixels per cycle over the eight. When the
readies return after a stall, the quads buffered during it go at once. One gap
follows while launches refill the pipeline. It lasts at most 44 cycles from the
last buffered quad to the next: the wait for the next launch slot, 1 to 16 cycles
after the first buffered quad leaves the partition, plus the 41 cycles from a
launch to the port (9 to the first bank read, the quad latency of 28, and 4
through the top), less the 13 cycles that the buffered quads take from the
partition to the port. Each section then presents one quad every 16 cycles again.

Frame alignment
---------------

The top places beats and vectors by counting them against the frame's
geometry. A line-start or frame-start bit that differs from the position given
by the count, or a frame number that differs from the frame's, is a marker
error, counted in ``ERRORS`` (source in [7:0], vectors in [15:8]), and the item
is used where the count puts it. The partitions therefore see only whole
frames. An item counts one marker error, however many of its markers are wrong.
The error is counted when the item is taken, also where the frame-number
comparison below then discards the item's frame.

At the point where the count expects a frame start, an item without one is
discarded with the items after it up to the next frame start, and one marker
error is counted. After a pix reset, and when run is set while no frame is in
progress, each stream is discarded until it presents a frame start, without
counting.

When both streams have reached a frame start, their frame numbers are compared.
With ``d = (vector number - source number) mod 4``:

* With ``d = 0`` the frame begins, with the configuration that the pix side
  holds at that moment.
* With ``d = 1`` or ``2`` the source is behind and is discarded to its next
  frame start.
* With ``d = 3`` the vectors are behind and are discarded to their next frame
  start.

Each such discard counts one resynchronization in ``ERRORS[23:16]``, and the
comparison repeats at the next frame starts. A stream that reaches its frame
start first waits there with its ready at 0, so the order in which the two
arrive is free. In steady state each stream reaches the next frame start several
output rows before its first row is needed, so the wait costs nothing.

The comparison assumes that the vectors are at most one frame behind the source
and the source at most two frames behind the vectors. Within that range pixels
never pair with vectors of another frame, also after a reset. After a pix reset
the output restarts at row 0 of a new frame, and a frame cut by the reset is not
completed.

Flow control at the ports
-------------------------

``src_ready`` and ``mv_ready`` follow from the top's credit counters for each
partition and from the write rules of *Chamois-MCFI design specification*,
section Flow control. As seen at the ports:

* A source that never stalls runs ahead until it is six quad rows ahead of the
  output, and ``src_ready`` then falls until the next output row starts. No beat
  is lost, and with a fixed geometry the output does not wait.
* An estimator that never stalls runs ahead by up to two block rows.
* A late estimator delays the output. Output row ``q`` starts only when all
  partitions hold vector block rows up to ``min(q div 4 + 1, last block row)``.
  The source fills the windows meanwhile and is then held by ``src_ready``.
* While run is 0 both streams are taken and dropped (ready 1) and no row
  starts.


Registers
=========

The APB interface follows AMBA APB with ``apb_pready`` and ``apb_pslverr``.
Registers are 32 bits wide, and ``apb_paddr[1:0]`` is ignored. Every access is
decided in its setup phase, and ``apb_pready`` is 1 in its access phase, so no
access waits, whatever the state of pix_clk or refclk. The one exception is an
access that starts during the pclk reset (see `First access after a reset`_).
``apb_prdata`` changes only at the edge that decides an access and holds its
value between accesses.
Reserved bits read 0 and are ignored on write.

=====  ==========  ======  ==========  =====================================================
addr   name        access  reset       fields
=====  ==========  ======  ==========  =====================================================
0x000  ID          RO      0x4D434649  identification ("MCFI")
0x004  CTRL        RW      0x00000000  [0] run
0x008  GEOM        RW      0x043800F0  [7:0] SECQ (240), [26:16] QROWS (1080)
0x00C  PHASE       RW      0x00000020  [6:0] phi (32)
0x010  THRESH      RW      0x00FF0040  [9:0] THR_MIS (64), [23:16] THR_COST (255)
0x020  PLL_CTRL    RW      0x002C0000  [0] enable (0), [26:16] divider (44)
0x024  PLL_STATUS  RO      0x00000000  [0] lock, synchronized, [1] enabled as reported by
                                       the refclk side, [2] PLL_CTRL transfer pending
0x028  STATUS      RO      0x00000000  [0] pix side running (out of reset and a
                                       configuration received since), [1] configuration
                                       transfer pending, 1 while a transfer is queued, in
                                       flight or not yet acknowledged, while the handshake
                                       settles after ``presetn`` (see `presetn alone`_),
                                       and while the PLL is locked and the pix side waits
                                       for its full copy (from the first pix_clk edge of a
                                       pix reset until the copy has arrived), 0 otherwise
0x030  ERRORS      RO      0x00000000  [7:0] source marker errors, [15:8] vector marker
                                       errors, [23:16] frame resynchronizations
=====  ==========  ======  ==========  =====================================================

The reset values of PLL_STATUS and STATUS are those read once all three resets
have been low at one time and the handshakes have settled. The frame width is
``8*SECQ`` quads (``16*SECQ`` pixels) and the height ``2*QROWS`` lines. phi is
in 1/64 steps, where 0 gives the previous frame and 64 the next.
The ERRORS counters saturate at 255, are cleared by a pix reset, and are copied
to pclk continuously. A read returns the last copy.

Write rules
-----------

* In GEOM, SECQ must be 8 to 240 and a multiple of 4, and QROWS 12 to 1080 and
  a multiple of 12. A write with an illegal value in either field gets
  ``apb_pslverr`` and changes nothing.
* A PHASE write over 64 gets ``apb_pslverr`` and changes nothing.
* PLL_CTRL writes follow `PLL control`_.
* A write to a read-only register (ID, PLL_STATUS, STATUS or ERRORS) is
  ignored with ``apb_pslverr`` 0.
* An access to a word address that no register uses, a read or a write
  anywhere in the 4 KB window, completes with ``apb_pslverr`` 1 in its access
  phase. The read returns 0 and the write changes nothing. Release 1.0 answers
  such an access with ``apb_pslverr`` 0. The error is decided with the access,
  so an access that starts during the pclk reset gets it in the cycle after
  its wait state (see `First access after a reset`_).

Configuration transfer
----------------------

The pclk registers are the master copy. A transfer carries the whole
configuration (CTRL, GEOM, PHASE and THRESH) to the pix side by a four-phase
request and acknowledge with held data. A transfer starts at each accepted
write to one of these four registers, and when the pix side asks for a full
copy, which it does after each release of its reset. A write that arrives while
a transfer is pending updates the register, and one more transfer follows when
the pending one completes, so the pix side always ends with the last written
values. ``STATUS[1]`` is 1 until then.

The pix side applies a received configuration when its next frame begins.
Setting run while no frame is in progress takes effect at once and starts the
frame alignment. Clearing it lets the frame in progress complete, after which
both streams are taken and dropped. If run is set again before that frame has
completed, the frame completes and the next frames follow as usual.

PLL control
-----------

Let a PLL_CTRL write carry enable ``E`` and divider ``D``, and let the register
hold ``R.E`` and ``R.D``. The divider is held when ``R.E`` is 1,
``PLL_STATUS[2]`` is 1 or ``PLL_STATUS[1]`` is 1.

The refclk side keeps its enable and divider through ``presetn`` alone, so after
``presetn`` the pclk side does not know which divider the PLL holds. The divider
counts as unknown from then until the pclk side sees ``PLL_STATUS[1]`` and
``PLL_STATUS[2]`` both 0 in one cycle. A write changes the divider when
``D != R.D``, or when ``E = 1`` while the divider is unknown.

==========================================  ==========================  =======
write                                       outcome                     pslverr
==========================================  ==========================  =======
divider not changed                         accepted, ``R.E`` takes     0
                                            ``E``
divider changed, divider free               accepted, ``R.E`` takes     0
                                            ``E`` and ``R.D`` takes
                                            ``D``
divider changed, divider held, ``E = 0``    ``R.E`` takes 0 and the     1
                                            divider is dropped
divider changed, divider held, ``E = 1``    refused, nothing changes    1
==========================================  ==========================  =======

A write with enable 0 is thus always accepted for its enable bit. Each write
except a refused one starts a transfer of ``{R.E, R.D}`` to the refclk side,
queued like a configuration transfer if one is pending.
``PLL_STATUS[2]`` is 1 from the write until the last transfer has completed its
handshake, and while the handshake settles after ``presetn`` (see
`presetn alone`_).

On a transfer, the refclk side looks at its enable flop:

* If it is 0, the refclk side loads the divider, and if the transfer's enable is
  1 it raises enable one refclk cycle after the load. The PLL therefore does not see divider
  and enable change on the same edge.
* If it is 1, the refclk side takes only an enable of 0 and keeps its divider.

The PLL's divider can thus change only while its enable is 0, also after a lone
``presetn`` or ``ref_rst_n``. In test mode the enable to the PLL is 0.

pix_clk is refclk times the divider. Timing is signed off at the reset divider
of 44 (1.188 GHz), and a larger divider runs pix_clk above its constraint.


Resets
======

=========  ================  ==========================  ===================================
reset      minimum length    entry and release           in reset
=========  ================  ==========================  ===================================
pix_rst_n  4 pix_clk cycles  like PLL lock, taken at     stream ports closed, pix logic and
                             the first pix_clk edge      all partitions reset
                             after the fall, released
                             on the second edge after
                             the rise, then stretched
                             by 32 cycles
presetn    2 pclk cycles     taken at the first pclk     ``apb_pready`` 0, APB registers at
                             edge after the fall,        reset values
                             released on the second
                             edge after the rise
ref_rst_n  2 refclk cycles   taken at the first refclk   PLL enable 0, divider 44
                             edge after the fall,
                             released on the second
                             edge after the rise
=========  ================  ==========================  ===================================

pix_rst_n alone
---------------

The pin and the PLL lock each enter pix_clk through a synchronizer, and either
one low is a reset request. The stream ports' flops (``src_ready``,
``mv_ready``, all ``sec_valid`` bits and the port logic) close on the second
pix_clk edge after the pin or lock falls, or on the third if the fall comes too
close before the first. The internal reset reaches the top's
pix logic and all eight partitions two cycles later, in the same cycle for all,
so no port can complete a transfer while the logic behind it is in reset. It is
held until 32 cycles after the request ends.

* A beat or vector taken before the ports closed, and a quad presented but not
  taken, are dropped.
* The credits, row counters, frame alignment, the pix side's configuration copy
  and ``ERRORS`` are cleared. The window contents are not, but each row is
  written again before it is read.
* The APB registers, the refclk side and the PLL are not affected.
* After the internal reset ends, the pix side asks for a full configuration
  copy. The stream ports reopen when it has arrived (``STATUS[0]`` then
  rises), and the streams are aligned as in `Frame alignment`_.
* The full copy is the first one whose request the pix side sees rise after it
  has seen the request line low out of reset. The pclk side starts it after the
  pix side's reset has ended, so the first frame uses every value written before
  the release. A copy started earlier (one under way during the reset, or
  queued while pix_clk was stopped) is taken when the pix side leaves reset, but
  it does not reopen the ports.

Any low at the pin is a request, also while pix_clk is stopped, because the
synchronizer's first stage clears without a clock. The minimum of 4 cycles
gives its flops a clean reset pulse, and the internal reset does not depend on
the pin's length beyond that. It lasts the request plus 32 cycles, which covers
the reset pipeline and the credit return path, so all pix logic is in reset at
once and credits in flight are dropped. The configuration handshake needs no
length, because its data is held and the pix side asks for a new copy after
release.

A lock loss acts like the pin. The PLL stops pix_clk while it is unlocked, so
lock must clear the synchronizer's first stage without a clock. When the PLL
stops the clock at once, the request is taken on the first pix_clk edge after
the clock returns and the ports close on the second, so a transfer on either of
those edges, or on the last edges before the stop, is taken and then lost with
the reset. Any low on lock, even a short glitch, gives the full stretched reset.
The request ends on the second pix_clk edge after lock returns. In test mode the
lock term is masked.

presetn alone
-------------

The APB registers return to their reset values and ``apb_pready`` is 0. The pix
side and the refclk side keep running on their copies.

* The pix side keeps its configuration until the next accepted write to CTRL,
  GEOM, PHASE or THRESH. That write sends the whole configuration, including the
  reset values of registers not written since, so all four must be written
  again, CTRL last.
* PLL_CTRL reads its reset value (enable 0, divider 44) while the refclk side
  may still run the PLL with another divider, which ``PLL_STATUS[1]`` shows.
  Until the pclk side has seen the PLL stopped with nothing pending, a write
  with enable 1 counts as a divider change (see `PLL control`_), so it is
  refused while the PLL is enabled or a transfer is pending. A write with
  enable 0 is accepted and stops the PLL.
* A transfer in flight leaves the receiver with its old copy or the complete new
  one. The pclk side counts each of its two handshakes (configuration and
  PLL_CTRL) as pending for 32 pclk cycles after the release and then until the
  old acknowledge is low again, and starts no new transfer before that.
  ``PLL_STATUS[2]`` and ``STATUS[1]`` therefore read 1 for at least those
  32 cycles. Writes made meanwhile queue as usual.
* ``STATUS[0]`` and the ERRORS copy read 0 until they are refreshed from the pix
  side. With pix_clk at 1.188 GHz, a read decided at the fifth pclk edge after
  the pin rises, or later, returns them. If pix_clk is stopped, ERRORS reads 0
  until the pix side runs again.

The pclk logic enters reset at the first pclk edge after the pin falls and
leaves it on the second edge after the pin rises, which clears all registers.
The minimum of 2 cycles gives the synchronizer flops a clean reset pulse. The
handshakes need no length, because their data is held and a new transfer waits
for the 32 cycles and for the old acknowledge to fall.

ref_rst_n alone
---------------

The refclk side sets enable 0 and divider 44. The PLL stops, lock falls, and a
pix reset follows. The APB registers are not affected, so PLL_CTRL may still
read enable 1. Writing PLL_CTRL with enable 1 and the same divider restarts the
PLL. A PLL_CTRL transfer pending during the reset completes after its release,
with its held data. The minimum of 2 refclk cycles has the same reason as for
presetn.

Resets together
---------------

Any overlap of the three resets, meaning all three low at one time, released in
any order, ends in the state after power-up, in which STATUS reads 0. PLL_CTRL
holds enable 0 and divider 44, the PLL is off, and the pix side stays in reset
until lock. Lock needs a PLL_CTRL write with enable 1 once ``PLL_STATUS[2]`` has
fallen after the release of ``presetn`` (see `PLL bring-up and relock`_). A
write made while the refclk side is still in reset stays pending and completes
after ``ref_rst_n`` is released. A pix side that leaves reset while ``presetn``
is low receives its copy after ``presetn`` is released.

Resets that follow one another without all three being low at one time can
leave a configuration transfer pending. One started while pix_clk runs and not
acknowledged before the PLL stops stays pending until pix_clk returns, so STATUS
can then read 2 (bit 1 set, not running).

First access after a reset
--------------------------

* **presetn.** The pclk logic leaves reset on the second rising pclk edge after
  the pin rises, and ``apb_pready`` is 0 until then. An access whose setup
  phase is in the cycle after that edge completes without wait and sees the
  reset values. An access whose setup phase falls while the reset is still held
  is decided in its first access cycle after the release and completes one
  cycle later, so it sees one wait state. It is then performed by the normal
  rules against the reset values.
* **ref_rst_n.** A PLL_CTRL write in the first pclk cycle after the release is
  handled by the rules of `PLL control`_. Its transfer completes once the refclk
  side has left reset, two refclk edges after the pin rises.
* **pix_rst_n.** A beat or vector offered in the first cycle in which its ready
  is 1 again is taken. A frame start offered then begins the alignment and is
  not lost.


PLL bring-up and relock
=======================

Bring-up after reset:

1. Read PLL_STATUS until bit 2 is 0. Until then a PLL_CTRL write with enable 1
   is refused, also at power-up (see `presetn alone`_).
2. Write PLL_CTRL with enable 1 and the divider (44 for 1.188 GHz from 27 MHz).
   The refclk side loads the divider and raises enable one refclk cycle later.
3. Read PLL_STATUS until lock (bit 0) is 1.
4. The pix side leaves reset at least 32 cycles after it sees lock, receives
   its copy of the configuration, and ``STATUS[0]`` rises.
5. GEOM, PHASE and THRESH may be written at any time, even before the PLL runs.
   Write CTRL with run 1 last.

Relock with another divider:

1. Write PLL_CTRL with enable 0 and the current divider. The PLL stops and lock
   falls. The pix side enters reset, at the latest when pix_clk runs again.
2. Read PLL_STATUS until bits 1 and 2 are 0.
3. Write PLL_CTRL with enable 1 and the new divider.
4. Read PLL_STATUS until lock is 1. The pix side restarts with a full copy of
   the configuration, so nothing has to be written again, and the output resumes
   at the next frame start common to both streams.

A write that changes the divider while the divider is held gets
``apb_pslverr`` (see `PLL control`_), so a divider never silently fails to reach
the PLL. Between the PLL stopping and the ports closing, a transfer on the last
pix_clk edges before the stop or the first two after the relock can be lost
(see `pix_rst_n alone`_). The frame alignment after the reset recovers from it.


Requests that meet
==================

======================================  ====================================================
requests                                outcome
======================================  ====================================================
window read and write, one macro        never in the same cycle, because reads own cycles 0,
                                        4, 8 and 12 of each 16-cycle slot and writes the
                                        other 12
window write, row still to be read      the write of source row ``w`` waits until output row
                                        ``w-6`` has started, when no read of the overwritten
                                        row remains
vector read and vector write            reads own 4 cycles of each slot, and block row ``b``
                                        is written only after output row ``4*(b-2)+2`` has
                                        started
configuration writes, transfer pending  both are taken, and the pix side ends with the last
                                        values
PLL_CTRL write, enabled or pending      as in `PLL control`_
configuration write and copy request    both are served, in either order, and the pix side
                                        ends with the last values
APB access, pix_clk in reset or off     no wait. Writes update the registers and leave
                                        ``STATUS[1]`` at 1. Reads return the registers,
                                        ``STATUS[0]`` 0 and the last ERRORS copy
APB access, refclk side in reset        no wait. PLL_CTRL transfers stay pending and
                                        ``PLL_STATUS[1]`` reads 0
APB access started in the pclk reset    decided in its first access cycle after the
                                        release, completes one cycle later
section readies that differ             the sections wait for the slowest and stay aligned
source that never stalls                held by ``src_ready`` six rows ahead of the output,
                                        no beat lost
late estimator                          rows wait for their vectors, and the source is held
                                        when the windows are full
streams after a pix reset               discarded to frame starts and matched by frame
                                        number
one stream at a frame start             the first waits at its frame start
pix reset while a quad is presented     ``sec_valid`` falls without a transfer and the quad
                                        is dropped
configuration write in mid-frame        applies from the next frame start
presetn during a transfer               the receiver keeps its old copy or takes the
                                        complete new one
======================================  ====================================================

Test mode
=========

With ``test_mode`` at 1, test_clk replaces pix_clk, pclk and refclk, and
``pix_clk_out`` carries it. The reset synchronizers follow their pins, the lock
term of the pix reset is masked, and the PLL's enable is 0. ``scan_en`` at 1
shifts the chains and drives SE of all clock gates. ``scan_in[4k+3:4k]`` and
``scan_out[4k+3:4k]`` are the chains of partition ``k``, and bits [35:32] those of
the top. Shift runs at 100 MHz.


Partition ports
===============

All ports of ``mcfi_section`` are on the edge that faces the spine, and all are
synchronous to ``clk``.

==================  ===  =====  ============================================================
port                dir  width  meaning
==================  ===  =====  ============================================================
clk                 in   1      pix_clk (test_clk in shift)
rst_n               in   1      synchronous reset, active low
win_valid           in   1      a window beat
win_data            in   128    [63:0] previous-frame quad, [127:64] next-frame quad,
                                markers [63:60] and [127:124] not used
win_col             in   8      window column ``c``
win_slot            in   4      window row slot ``s`` (0 to 11)
win_last            in   1      last beat of this row for this partition
win_credit          out  1      one pulse per beat written
win_row_done        out  1      one pulse when the beat with ``win_last`` has been written
vec_valid           in   1      a vector
vec_data            in   28     ``{cost, mv_y, mv_x}``
vec_addr            in   8      vector window address ``vslot*64 + j``
vec_last            in   1      last vector of this block row for this partition
vec_credit          out  1      one pulse per vector written
vec_row_done        out  1      one pulse when the vector with ``vec_last`` has been written
ctl_row_start       in   1      pulse, start output quad row ``ctl_row``
ctl_row             in   11     quad row within the frame (0 to QROWS-1)
ctl_index           in   3      partition index ``p``, tied at the top
ctl_secq            in   8      SECQ
ctl_qrows           in   11     QROWS
ctl_phase           in   7      phi
ctl_thr_mis         in   10     THR_MIS
ctl_thr_cost        in   8      THR_COST
stat_ready          out  1      level, 1 while the row start queue is empty
quad_valid          out  1      section output stream
quad_ready          in   1      section output stream
quad_data           out  64     section output stream, bits [63:60] 0
scan_en, test_mode  in   1      test
scan_in             in   4      scan chains
scan_out            out  4      scan chains, tied low in the RTL until the flow stitches
                                them
==================  ===  =====  ============================================================

Driver rules
------------

A driver of the partition (the top or the partition testbench) must keep these
rules. The partition does not check them.

* **Reset.** Hold ``rst_n`` low for at least 32 cycles, as the top does. While
  it is low, ``win_valid``, ``vec_valid`` and ``ctl_row_start`` are 0 and the
  outputs are ignored. After release the driver holds 8 window credits and 4
  vector credits, and no row counts as written or started.
* **Configuration.** ``ctl_secq``, ``ctl_qrows``, ``ctl_phase`` and the
  thresholds hold one frame's values from its first row start to the next
  frame's. The partition samples them only with ``ctl_row_start``.
* **Window beats.** At most 8 beats are sent and not yet credited. For source
  row ``w`` the driver sends the beats of frame quad columns
  ``p*SECQ - 8`` to ``p*SECQ + SECQ + 7`` that lie in the frame, in increasing
  column, with ``win_col = X - p*SECQ + 8``, ``win_slot = w mod 12`` and
  ``win_last`` on the last. Rows follow in order across frames, and none is
  skipped.
* **Vectors.** At most 4 vectors are sent and not yet credited. For block row
  ``b`` the driver sends block columns ``B`` with
  ``0 <= j = B - p*(SECQ/4) + 2 <= SECQ/4 + 3`` that lie in the frame, at
  ``vec_addr = (b mod 3)*64 + j``, with ``vec_last`` on the last. Block rows
  follow in order across frames, and none is skipped.
* **Row starts.** ``ctl_row_start`` is a one-cycle pulse, sent only in a cycle
  in which ``stat_ready`` is 1, and not in two consecutive cycles. Row ``q`` is
  started only when the partition has reported (by ``win_row_done`` and
  ``vec_row_done``) source rows up to ``min(q+5, last row)`` and block rows up to
  ``min(q div 4 + 1, last block row)`` of the frame. A start without them reads
  stale rows.
* **Output.** ``quad_ready`` may be held at 0 at any time, and the partition
  stalls without loss.

The partition behaves as follows:

* It holds the beats of source row ``w`` in its buffer until output row ``w-6``
  has started, and block row ``b`` until row ``4*(b-2)+2`` has started.
* ``stat_ready`` is 1 while the one-deep row start queue is empty. A start is
  taken into the queue, and ``stat_ready`` is 0 from the next cycle. The queued
  row moves up when the running row's last quad enters the pipeline, or at
  once when no row is running, and ``stat_ready`` is 1 again from the cycle
  after. Its first quad takes the slot after the running row's last, so rows
  follow each other with no idle slot.
* It sends the ``SECQ`` quads of each started row in order, left to right,
  by the arithmetic of *Chamois-MCFI design specification*, section Arithmetic.
  ``quad_valid`` stays 1 with its quad until the transfer.
* With ``quad_ready`` at 1 a quad reaches ``quad_data`` 28 cycles after its
  first bank read, within the limit of 30. The assertion ``a_quad_latency`` in
  ``rtl/section/mcfi_section.sv`` checks this in every partition testbench run.
  It is disabled, like the partition's other assertions, while ``rst_n`` is
  not 1.
