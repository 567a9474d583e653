// Behavioural model of the display PLL for simulation.
`timescale 1ps / 1ps

module disp_pll (
  input  logic        refclk,
  input  logic        enable,
  input  logic [10:0] div,
  output logic        lock,
  output logic        clk_out
);

  localparam int LOCK_CYCLES = 8;

  int unsigned epoch;            // counts every fall of enable
  int unsigned run_epoch;
  logic running;
  logic phase;
  longint first_edge;
  longint reference_period;
  longint output_period;
  longint high_time;
  logic [10:0] div_sampled;

  initial begin
    epoch = 0;
    run_epoch = 0;
    running = 1'b0;
    phase = 1'b0;
    div_sampled = '0;
  end

  // STOP
  always @(enable) begin
    if (enable !== 1'b1) begin
      epoch = epoch + 1;
    end
  end

  // MEASUREMENT AND OSCILLATOR
  // A run belongs to the epoch in which it started, so a run that outlives a fall of enable
  // shows nothing and ends at its next step.
  always begin
    running = 1'b0;
    phase = 1'b0;
    wait (enable === 1'b1);
    run_epoch = epoch;
    @(posedge refclk);
    first_edge = $time;
    @(posedge refclk);
    reference_period = $time - first_edge;
    repeat (LOCK_CYCLES) @(posedge refclk);
    if (div != 11'd0) begin
      output_period = (reference_period + longint'(div) / 2) / longint'(div);
    end else begin
      output_period = 0;
    end
    if (run_epoch == epoch && output_period >= 2) begin
      high_time = output_period / 2;
      running = 1'b1;
      while (run_epoch == epoch) begin
        phase = 1'b1;
        #(high_time);
        phase = 1'b0;
        #(output_period - high_time);
      end
    end
  end

  assign lock = running && run_epoch == epoch && enable === 1'b1;
  assign clk_out = lock && phase;

  // DIVIDER CHECK
  // The PLL samples its pins on refclk, so the divider must hold from the edge before enable is
  // seen until enable is seen low again. Pins from a random start mean nothing, so the check
  // starts once enable has been low on three edges in a row, which the refclk side's reset ensures.
  // It is an $error rather than an assertion, so it stays on while the bench holds the design's
  // assertions off.
  localparam int ARM_EDGES = 3;
  int low_edges;

  initial low_edges = 0;

  always @(posedge refclk) begin
    if (low_edges >= ARM_EDGES && enable === 1'b1 && div !== div_sampled) begin
      $error("disp_pll: div changed from %0d to %0d while enabled", div_sampled, div);
    end
    if (low_edges < ARM_EDGES) low_edges = (enable === 1'b0) ? low_edges + 1 : 0;
    div_sampled <= div;
  end

endmodule
