Capture-1: capture mode timed on release 1.1's layout, and the plan of the second ECO
====================================================================================

Releases 1.0 and 1.1 are signed off in func and shift. The capture cycle of a stuck-at pattern
(``test_mode`` 1, ``scan_en`` 0, one ``test_clk`` pulse through all three clock muxes) was not timed.
We timed it on release 1.1's layout as it stands (commit 9b39d07, routed DEF MD5
d3931b4adf4d60fe6be23fbc8554c494), with ``constraints/mcfi_top.capture.sdc`` and the parasitics that
sign-off extracted from that layout (its record run, ``build/signoff/mcfi_top_eco``). The script is
``checks/flat_timing.tcl`` with its tree report ``checks/test_trees.tcl``, run two ways:

- top: the partitions as their timing views, as the top's sign-off reads them
  (``make check-flat-timing FLAT_CASES="capture-SS capture-TT capture-FF" FLAT_VIEWS=1
  FLAT_TOP_RUN=build/signoff/mcfi_top_eco``);
- flat: both levels' netlists and parasitics (the same without ``FLAT_VIEWS``, with the partition's
  sign-off run of release 1.1).

Before
------

Test clock arrival at the registers' clock pins (ps, midway between early and late). A register
belongs to the tree of the last mux on its clock path. "section" is the partitions' own registers
(flat); at the top level the eight partition clock pins arrive at 1363 to 1442 ps at SS.

.. list-table::
   :header-rows: 1

   * - corner
     - pix (2629 top registers)
     - section (30944 registers, flat)
     - pclk (203)
     - refclk (18)
   * - SS
     - 1575.5 to 1617.5, mean 1596.0
     - 1520.6 to 1659.4, mean 1610.1
     - 486.9 to 536.1, mean 498.6
     - 1253.4 to 1263.1, mean 1254.7
   * - TT
     - 1138.9 to 1179.0, mean 1157.6
     - 1098.9 to 1213.7, mean 1167.6
     - 356.5 to 404.5, mean 361.2
     - 877.3 to 886.4, mean 878.5
   * - FF
     - 890.2 to 932.0, mean 910.4
     - 860.7 to 961.6, mean 918.0
     - 278.8 to 332.1, mean 283.8
     - 666.8 to 675.2, mean 667.9

The pclk tree clocks 1097 ps (SS), 796 ps (TT) and 627 ps (FF) ahead of the pix tree, and the refclk
tree 341, 279 and 243 ps ahead. Setup has 1208 ps or more at every corner. Hold fails, with the same
figures at the top level and flat:

.. list-table::
   :header-rows: 1

   * - launch > capture
     - endpoints
     - worst hold SS
     - TT
     - FF
     - worst endpoint
   * - pclk > pix
     - 47
     - -1139.9
     - -830.5
     - -658.4
     - ``u_config_cross.u_receive.u_data_reg.data_out[28]``
   * - pclk > refclk
     - 14
     - -767.4
     - -533.5
     - -402.1
     - ``u_pll_ctrl.u_request_sync.first_stage``
   * - pclk > output port
     - 34
     - -1066.5
     - -782.4
     - -619.7
     - ``apb_prdata[29]``
   * - input port > pix
     - 163 to 165
     - -140.7
     - -114.5
     - -99.4
     - ``u_vector_dist.u_port.port_data[20]``

pix > pclk and refclk > pclk pass (1031.9 and 745.3 ps of hold at SS), since their capture ends are
the early ones. So in capture every configuration word, request and PLL control bit that crosses
from pclk takes the new value, and the tester's expected response would be wrong.

Diagnosis
---------

In test mode ``test_clk`` runs from its north pin through eleven BUFx2 slew buffers around the notch
to the south-east corner (878 ps at SS), where the pix mux and the refclk mux stand side by side. The
pix tree then takes the trunk west along the spine and returns to the registers (664 ps after its
mux). The refclk tree leaves the same corner for the registers of the PLL control at the middle of
the spine (323 ps after its mux). The pclk mux stands by the test_clk pin on the north edge, so its
tree starts 810 ps earlier than the other two and takes 371 ps to the APB registers.

The skew does not scale alike between corners. The part of the pix tree after the trunk's fourth
stage is mostly wire and takes 452, 361 and 308 ps at SS, TT and FF (1.47 from SS to FF), while the
pclk tree after its mux is ten levels of small buffers, 431, 321 and 257 ps (1.67). A leg of cells
alone, matched at one corner, misses at the others by tens of ps.

The input port failures are not skew. A port's 0 ns minimum delay counts from a register near the
mean arrival, whose clock path is derated early by 5% over 1.5 ns, while the capturing register's is
derated late, with no common path credit between the two. A port wired to a flop with 30 to 60 ps of
path then misses hold by about 100 ps at SS.

Plan
----

Each of the pclk and refclk muxes gets its own test leg: a gate on a tap of the pix trunk, which
passes the tap only in test mode, then buffers of the trunk's own kind (BUFx16f) placed about one
trunk stage's wire apart (about 135 um) up to the mux's test input. The leg thus carries the trunk's
mix of cell and wire, and its delay scales with the pix tree. The stage to tap and the number of
stages were chosen from the figures above:

- pclk: the mux needs its test clock at 1165, 837 and 653 ps (SS, TT, FF). The end of the trunk's
  fourth stage (x = 616 um, 265 um below the mux) arrives about 70 to 90 ps earlier at every corner,
  which two trunk stages cover, with about +30 ps left at SS and -10 ps at FF.
- refclk: the mux needs 1219, 867 and 670 ps. The trunk's second stage leaves the south-east corner
  127 um from the mux at 1001, 678 and 498 ps, 218, 189 and 172 ps early (1.27 from SS to FF), which
  five trunk stages cover (about 225, 185 and 165 ps) in the free column east of the lower row.

What remains then lies within the derates of the uncommon clock paths (about 45 ps at SS) and the
ports' reference derate. It is closed by delay cells in front of the register inputs that come within
10 ps of hold at any corner, but only where the pin's functional setup slack at SS is at least 250 ps
and stays above its clock's worst slack at every corner after the padding, so that no functional
figure moves. A port or crossing without that room stays as it is and is listed.

Ceiling on added cells
----------------------

The ceiling counts, for every register input that misses capture hold by more than -10 ps at any
corner on the layout with the legs alone (``6_1_legs`` of the stage, same extraction), the cells
that its deficit needs at each corner, a hold buffer HB4xp67 (70, 45 and 30 ps at SS, TT and FF)
while more than one is missing and then BUFx2 (30, 18 and 11 ps), and takes the larger count of the
corners. Pins without functional room are counted too.

.. list-table::
   :header-rows: 1

   * - start of the worst path
     - endpoints
     - cells
   * - ``src_data``, ``src_valid``
     - 129
     - 395
   * - ``mv_data``
     - 28
     - 135
   * - ``sec_ready``
     - 8
     - 24
   * - APB inputs, ``presetn``, ``scan_en``
     - 54
     - 73
   * - registers (crossings between trees)
     - 80
     - 191
   * - total
     - 299
     - 818

With the 7 leg cells the ceiling is 825 added cells, the goal ``cells_added`` of
``signoff/mcfi_top_capture.toml``. The count was made with a buffer as each leg's tap cell. The gate
that replaced it (see *ECO-2*) moves the trees by a few ps, and the same count on that layout's legs
gives 307 endpoints and 819 cells, so the ceiling stands. Note that the hold stage had been tried twice
in scratch folders before this count was made, with buffer taps, and had added 323 and 375 hold
cells.
