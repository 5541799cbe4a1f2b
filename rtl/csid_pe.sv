module csid_pe (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [8:0]  row_in,
  input  logic        row_live_in,
  input  logic [7:0]  column_operand,
  input  logic        column_live,
  input  logic        tile_last,
  output logic [8:0]  row_operand,
  output logic        row_live,
  output logic [23:0] sum
);

  import csid_pkg::*;

  logic                            operand_clk;
  logic                            product_clk;
  logic                            accumulator_clk;
  logic                            product_live;
  logic signed [PRODUCT_WIDTH-1:0] product;
  logic signed [PRODUCT_WIDTH-1:0] addend;
  logic signed [ACC_WIDTH-1:0]     accumulator;
  logic                            carry;
  logic signed [ACC_WIDTH-1:0]     feedback;
  logic signed [ACC_WIDTH:0]       total;
  logic signed [ACC_WIDTH-1:0]     saturated;

  // row operand
  csid_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (rst | row_live_in),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk)
    row_operand <= row_in;

  always_ff @(posedge clk)
    if (rst)
      row_live <= 1'b0;
    else
      row_live <= row_live_in;

  // multiply
  csid_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (rst | (row_live & column_live)),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk)
    product <= $signed(row_operand) * $signed(column_operand);

  always_ff @(posedge clk)
    if (rst)
      product_live <= 1'b0;
    else
      product_live <= row_live & column_live;

  // accumulate and saturate
  // a held product register carries a stale value, so it is masked unless live
  assign addend = product_live ? product : '0;
  assign feedback = accumulator & {ACC_WIDTH{carry}};
  assign total = (ACC_WIDTH+1)'(feedback) + (ACC_WIDTH+1)'(addend);

  always_comb
    if (total[ACC_WIDTH] != total[ACC_WIDTH-1])
      saturated = total[ACC_WIDTH] ? {1'b1, {(ACC_WIDTH-1){1'b0}}} : {1'b0, {(ACC_WIDTH-1){1'b1}}};
    else
      saturated = total[ACC_WIDTH-1:0];

  csid_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (rst | product_live | tile_last),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  // The accumulator keeps a tile's final sum for the drain, and carry drops
  // with it so that the next tile's first step adds to zero. The accumulator
  // is left without a reset to keep a reset gate out of the loop. Reset clears
  // carry, which masks the accumulator until a tile's last step writes it.
  always_ff @(posedge accumulator_clk)
    accumulator <= saturated;

  always_ff @(posedge accumulator_clk)
    carry <= ~(rst | tile_last);

  assign sum = accumulator;

endmodule
