module ICGx1_ASAP7_75t_L (
  output GCLK,
  input ENA,
  input SE,
  input CLK
);

  reg enable_latch;

  always @(*)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
