// Clock gate of the ASAP7 kit, modelled from its Liberty state table.
module ICGx1_ASAP7_75t_R (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK;
  input ENA;
  input SE;

  reg enabled;

  // LATCH OPEN WHILE CLK IS LOW
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;
endmodule
