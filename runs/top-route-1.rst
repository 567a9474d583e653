Top-route-1: the first routed top
=================================

The top flow ran for the first time from synthesis through scan stitching, the pix_clk pre-trunk and
branches, clock trees, global and detailed routing, fill and extraction to a merged GDS, on the
partition's routed views (flow at fd8ef9a). The whole flow takes about four minutes at eight threads.

Router violations at the partitions' pins
-----------------------------------------

The first detailed route ended with 6,252 violations after nine rounds, none of them in the top's own
logic:

.. code-block:: text

   5080 Metal Spacing  M5  inst:u_section_0 .. u_section_7 (636 each)
    963 Short          M6  inst:u_section_5, u_section_6, u_section_7 (318 each)
     30 Metal Spacing  M4  inst:u_pll

The partition's abstract cut a pocket of 36 nm around each M5 pin in the obstruction that closes the
rest of M5, and the PLL's LEF left bands of the same width around its M4 pins. The closed parts are
wide metal, and M5 and M4 keep 72 nm from wide metal (the technology LEF's spacing table). No wire
could land on a pin without a fault, and beside the mirrored partitions the router tried to reach the
pins by a via from M6 instead, which shorted to the M6 obstruction.

Both clearances were raised to 72 nm (cccdb96). The partition's layout is unchanged, only its views
were written again. The next detailed route ended with no violation.

Results
-------

The flow's own figures load SS, TT and FF in one session. The single-corner figures read the final
database and its SPEF with SS alone, as sign-off does.

.. list-table::
   :header-rows: 1

   * - figure
     - pins at 36 nm
     - pins at 72 nm
   * - router violations
     - 6,252
     - 0
   * - overflow at global route
     - 0
     - 0
   * - setup WNS at global route, SS (flow)
     - -90.8 ps
     - -63.5 ps
   * - setup WNS / TNS after extraction, SS (flow)
     - not extracted
     - -53.4 / -121.6 ps
   * - hold WNS after extraction, SS / FF (flow)
     - not extracted
     - -27.4 / -0.8 ps
   * - setup / hold WNS, SS alone with the SPEF
     - not extracted
     - -39.9 / -59.0 ps
   * - port registers off their mean, SS / TT / FF
     - not extracted
     - 17.8 / 17.6 / 15.8 ps (limit 42)
   * - top cells, SLVT share
     - 19,514, 19.2%
     - 18,199, 20.7%

What misses timing
------------------

With SS alone and the SPEF, two groups of endpoints miss:

- The forwarded clocks pix_clk_out[2:0]: setup -39.9 and -33.0 ps on [1] and [0], hold -59.0 ps on [2].
  Each must leave within 42 ps of the mean register arrival. The top's registers see about 780 ps of
  network latency at SS, and from the middle of the spine on, about 330 ps of it is not shared between
  a forwarded clock and the reference register. The 5% derate on both sides of that split takes most
  of the window.
- src_data into the source port registers: -32 ps on 23 bits. An input budget counts from the mean
  register arrival with no reconvergence credit, so the derate applies to the whole latency. Hold
  repair at FF then put three to five buffers on each input, which the setup side pays for.

Both are clock-latency problems of the top's tree, not of the logic. The next layout cuts the
latency that the forwarded clocks and the registers do not share.

Not run here
------------

The flow's timing with three corners in one session mixes the latency of generated clocks between
corners, so its hold figure for the forwarded clocks (-27.4 ps) is not the sign-off figure.
