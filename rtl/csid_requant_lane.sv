module csid_requant_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        product_valid,
  input  logic        sum_valid,
  input  logic [23:0] acc,
  input  logic [15:0] multiplier,
  input  logic [4:0]  shift,
  input  logic        out16,
  input  logic        relu,
  output logic [15:0] result
);

  import csid_pkg::*;

  localparam int SUM_WIDTH = ACC_WIDTH + MULTIPLIER_WIDTH;

  logic                        product_clk;
  logic                        sum_clk;
  logic                        result_clk;
  logic signed [31:0]          product_low;
  logic signed [31:0]          product_high;
  logic [SHIFT_WIDTH-1:0]      product_shift;
  logic signed [SUM_WIDTH-1:0] sum;
  logic [SHIFT_WIDTH-1:0]      sum_shift;
  logic signed [SUM_WIDTH:0]   extended;
  logic signed [SUM_WIDTH:0]   shifted;
  logic [SUM_WIDTH:0]          low_mask;
  logic signed [SUM_WIDTH-1:0] quotient;
  logic                        round_bit;
  logic                        sticky;
  logic                        round_up;
  logic                        above;
  logic                        below;
  logic [15:0]                 rounded;
  logic [15:0]                 limited;

  // stage 1: two 24 x 8 partial products
  csid_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (rst | in_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_low <= $signed(acc) * $signed({1'b0, multiplier[7:0]});
    product_high <= $signed(acc) * $signed({1'b0, multiplier[15:8]});
    product_shift <= shift;
  end

  // stage 2: 40-bit product
  csid_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (rst | product_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= (SUM_WIDTH'(product_high) <<< 8) + SUM_WIDTH'(product_low);
    sum_shift <= product_shift;
  end

  // stage 3: shift, round half to even, saturate
  // one zero bit is appended so that the bit below the quotient is the rounding bit for every shift, 0 included
  assign extended = {sum, 1'b0};
  assign shifted = extended >>> sum_shift;
  assign quotient = shifted[SUM_WIDTH:1];
  assign round_bit = shifted[0];
  assign low_mask = ~({(SUM_WIDTH+1){1'b1}} << sum_shift);
  assign sticky = |(extended & low_mask);
  assign round_up = round_bit & (sticky | quotient[0]);

  // the limit test runs on the quotient before rounding, so the increment is only 16 bits wide
  always_comb
    if (out16) begin
      above = ~quotient[SUM_WIDTH-1] & ((|quotient[SUM_WIDTH-2:15]) | (&quotient[14:0]));
      below = quotient[SUM_WIDTH-1] & ~(&quotient[SUM_WIDTH-2:15]);
    end else begin
      above = ~quotient[SUM_WIDTH-1] & ((|quotient[SUM_WIDTH-2:7]) | (&quotient[6:0]));
      below = quotient[SUM_WIDTH-1] & ~(&quotient[SUM_WIDTH-2:7]);
    end

  assign rounded = quotient[15:0] + 16'(round_up);

  always_comb
    if (above)
      limited = out16 ? 16'h7fff : 16'h007f;
    else if (below)
      limited = out16 ? 16'h8000 : 16'hff80;
    else if (out16)
      limited = rounded;
    else
      limited = {{8{rounded[7]}}, rounded[7:0]};

  csid_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (rst | sum_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk)
    result <= (relu & limited[15]) ? '0 : limited;

endmodule
