Top-signoff-1: the first whole sign-off of the top
==================================================

The first whole ``signoff run`` of ``mcfi_top`` ran on the layout of top-route-1 (flow at fd8ef9a with
the abstracts of cccdb96, configuration of 7a6dec2), with six threads, in 65 minutes. DRC took most of
it. It ended SIGNOFF FAIL with 20 groups passed and 11 failed.

.. code-block:: text

   FAIL  structure    5 of 7 items passed
           fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_0, scan_lockup_1
           fail unread_input: 14 unread inputs not listed under [[allow]] what = "unread_input"
   FAIL  gatesim      23 of 24 items passed
           fail final/test=test_mode,case=basic,seed=9: ... apb_prdata changed ... at an edge that decides no access
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 207 crossings with no [[crossing]] entry
   FAIL  lvs          6 of 7 items passed
           fail wells: 2 n-wells reach no tap (fill every row): 959.256,32.4 um, 959.256,32.94 um
   FAIL  placement    3 of 4 items passed
           fail taps: 3 cells lie on a well with no tap cell: clock_trunk_0, u_pix_clock_mux.u_mux, ...
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: refclk
   FAIL  slack        32 of 39 items passed
           fail setup/func/SS: -0.035412 ns, src_data[0] to u_stripe_dist.u_port.port_data[0]; 28 of 7566 endpoints miss
           fail hold/shift/SS: -0.91719 ns, u_config_cross.u_send.u_held_reg.data_out[40] to u_config_cross.u_receive.u_data_reg.data_out[40]/D; 64 endpoints
           fail output_hold/shift/SS: -0.13971 ns, u_pll_ctrl.pll_div[6] to scan_out[35]
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 24.4 % (at most 1.5), 171 mV at clkbuf_leaf_11__03418_ (387.288, 135.54)
           fail drop/VSS: 21.866 % (at most 1.5), 153 mV at hold12641 (380.025, 137.43)
   FAIL  drc          3 of 5 items passed
           fail rule/M7.W.2: 6331 of 'Max. horizontal width of M7 : 640nm'
           fail rule/V6.S.1-2-3: 4314 of 'Min. spacing between V6 : 45nm'
   ERROR faults       2 of 3 items passed
           error port_register_moved: the command fails without the fault
   ERROR record       runs/signoff.csv has no row for mcfi_top

Passed: size, design, rtl, bench (2.000 pixels per cycle), equiv, coverage (99.7% of lines and
branches), mutants (30 of 30 and 20 of 20), power (1,040 mW, of which 1,032 mW in the eight
partitions), parasitics, corners, constrained, clocks (port skew within the limit), exceptions, sdc,
grid, macros, routing (0 router violations) and levels.

Diagnosis and fix
-----------------

.. list-table::
   :header-rows: 1

   * - failure
     - cause
     - fix
   * - structure
     - the lockup latches and the ignored bus bits had no entry
     - [[allow]] entries with their reasons: byte address bits, write data bits of no field, the
       reserved vector bit, lockup latches
   * - gatesim, test_mode run on the final netlist
     - the run shifts random data through the chains, which the RTL does not have, and went on
       judging the ports while the shifted state was still in the flops
     - the testbench leaves out the edges in scan shift and until the resets have been applied again
   * - crossings
     - no [[crossing]] entry, and synthesis folded the reset synchronizers' test bypass into the
       logic behind them, so in functional mode presetn reached 108 pclk registers past the
       synchronizer
     - entries for the synchronizers, the held data of the three handshakes and the resets; the
       bypass is built from kit cells (RTL change, reason from this report)
   * - lvs wells, placement taps
     - the tap placer left rows beside the PLL ring without a tap, where the pix_clk mux stands
     - a tap at the west end of every row whose wells no tap reaches
   * - electrical
     - the port buffering skips clock inputs
     - a buffer on refclk, put in by hand after the port buffering
   * - slack, shift
     - the functional D inputs of the scan flops were timed in shift mode, where test_clk reaches
       the pclk and pix_clk trees with 900 ps between them; the last chain ended in the refclk
       domain; and no repair ever saw a scan path
     - D inputs false in shift mode and SI inputs false in functional mode (the scan flop's function
       under the case value of scan_en is the proof); the last chain ends on the main tree; a
       shift-mode hold repair stage after global routing
   * - slack, func setup at SS
     - the source inputs lose the 5% derate on the whole clock latency, since an input budget has
       no reconvergence credit
     - open: the top's clock latency after the split in the middle of the spine
   * - ir
     - the M9 straps at 25 um pitch missed the rows of some channels between the partitions, so
       those rows were fed only along their rails
     - M9 straps in VDD and VSS pairs, eight to a partition column, one pair over each channel
   * - drc
     - the stacks from the rails and the partitions' M6 pins to M9 had M7 pads as wide as the
       strap, and the V6 bars of the M6 stacks stood 34 nm apart
     - stacks keep M7 at its minimum width
   * - faults
     - the port skew fault wrote a copy elsewhere, so its command failed on a clean project
     - the fault damages the routed database in place
   * - record
     - first run of the top
     - the next whole run is made with ``--record``

The PLL pin check read the voltage tables of this run: VDD 15.08% and VSS 2.67% at the PLL's pins,
against 1%. The M9 pairs of the fix cross the PLL as well.

Flat timing was not run on this layout. The sign-off figures are in the table below.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF (ps)
     - -35.4 / +73.5 / +137.3
   * - hold slack, func SS / TT / FF (ps)
     - +23.0 / +13.5 / +9.6
   * - hold slack, shift SS / FF (ps)
     - -917.2 / -550.5
   * - IR drop
     - 24.4% (VDD)
   * - power (mW)
     - 1,040
   * - top cells, utilization
     - 18,199, 62.4%
   * - router violations, DRC markers judged
     - 0, 10,645
