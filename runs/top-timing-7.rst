Top-timing-7: stream ports from the forwarded clocks, uncertainty missing
=========================================================================

The stream ports' delays were moved from the mean arrival of pix_clk at the port registers to the
edge at each interface's ``pix_clk_out`` pin (commit 7b1e801), and the top was built again from
synthesis. We ran sign-off's timing groups alone on that layout, with five threads and their own
output folder (``signoff run signoff/mcfi_top.toml --only
slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics``), in 32 minutes.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1588 s
   PASS  clocks       13 of 13 items passed, 1945 s
   FAIL  sdc          21 of 22 items passed, 1946 s
           fail uncertainty/func: pix_clk_out0 hold, pix_clk_out1 hold, pix_clk_out2 hold: 0 ns (above 0
           and at least 0.008); pix_clk_out0 setup, pix_clk_out1 setup, pix_clk_out2 setup: 0 ns (above 0
           and at least 0.025)
   figures: period_ns=5 setup_slack_ns=0.036487 hold_slack_ns=0.002684 ...

Every port path closed, but the outputs are now captured by the generated clocks ``pix_clk_out0``
to ``2``, which had no uncertainty of their own, so the 25 ps of setup and 8 ps of hold that the
specification gives every clock were missing from src_ready, mv_ready and the section outputs. The
inputs are captured by pix_clk and already had it.

Fix (ab77191): ``set_clock_uncertainty`` of 25 ps setup and 8 ps hold on the three forwarded
clocks. The top was built again, since the synthesis and every layout stage read the SDC.

The worst port path of each stream at sign-off, read from this run's reports (setup at SS, hold
at SS and FF; slack in ps):

=========  ==========  =========  =========
interface  setup, SS   hold, SS   hold, FF
=========  ==========  =========  =========
src        +37.0       +3.0       +11.5
mv         +219.8      +207.0     +120.1
sec        +72.1       +135.6     +63.0
=========  ==========  =========  =========

The thinnest hold is at the source inputs, whose registers sit beside the south edge with little
wire from the pins. The whole runs on the fixed layout are recorded in release-1.0.

Not run here: every group but the timing groups above, and flat timing.
