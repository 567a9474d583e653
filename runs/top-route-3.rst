Top-route-3: clock trunk, broadcast placement and an ECO on the routed top
==========================================================================

top-signoff-2 missed setup at SS by 66.9 ps. The paths were the window and vector broadcasts into the
partitions, the source inputs and the forwarded clocks. We read the worst paths of each group on the
routed layout with its extracted parasitics and found four causes:

- The vector pipe's last register sat at x = 895 um, next to its input, and drove all eight partitions
  through 11 buffers (620 ps). The placer sees the same wire length anywhere inside the net's box.
- The clock reached the top's registers after about 780 ps. The 5% derates on the part of that
  latency which launch and capture do not share cost the source inputs and broadcasts 60 to 70 ps.
- Each placement repair added buffers to pix_rst_n and none removed them. By the last stage the net
  crossed 230 um through 32 buffers (940 ps against its 842 ps bound in sign-off).
- Repairs before routing worked from estimates that put the long broadcast wires up to 80 ps off the
  extracted figures, in both directions.

Fixes (commit 15c4075): a BUFx16f pre-trunk in 140 um hops with BUFx24 branches, registers that feed
only partition pins moved to the middle of their pins' box after global placement (82 registers), the
reset inputs' buffer chains removed before the tree stage's repair, and a new stage 5_1_eco. It
repairs setup with a 20 ps margin on the routed database's extracted parasitics and puts one buffer
before each register input within 15 ps of hold at FF. The router then draws the touched nets again.
The forwarded clocks' window is now judged as latency by the port skew check (commit 0420391).

Sign-off's slack, clocks and electrical groups ran on this layout, built in a trial folder with an ECO
hold margin of 12 ps:

.. code-block:: text

   FAIL  slack        39 of 40 items passed, 802 s
           fail pending/*: nothing fails under the pending row mcfi_top:slack: remove the row
   PASS  electrical   13 of 13 items passed, 802 s
   PASS  clocks       13 of 13 items passed, 977 s
   figures: period_ns=5 setup_slack_ns=0.020124 hold_slack_ns=0.002547

=====================  =============  ============
figure                 top-signoff-2  top-route-3
=====================  =============  ============
setup WNS, SS (ps)     -66.9          +20.1
hold WNS, FF (ps)      +10.0          +2.5
worst setup path       src_valid      src_data[85]
pix_rst_n (ps)         not kept       +124.1
slew over the limit    0 pins         0 pins
cells                  19,537         18,822 (build/top)
=====================  =============  ============

The layout flow's own extraction read hold at FF 10 ps better than sign-off did, so the ECO's hold
margin was raised to 15 ps, which gives the layout in build/top (FF hold +15.1 ps in the flow's
figures). The ECO stage ends with three router markers between two untouched nets (_02447_ and
net908). The route stage's database shows the same three when it is read back and routed again without
change, so they are left to sign-off's DRC.

Flat timing (own check) on this layout still fails. With both levels flat, the mean clock arrival over
all registers is set by the partitions' flops, which the tree aims 60 ps after the top's own registers
(section_lead), so that the broadcasts gain time. The source inputs then miss setup by 31.4 ps at SS, and
sec_valid misses hold by 2.9 ps at FF. Shift mode passes at both corners.
