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
  assign total = (ACC_WIDTH+1)'(accumulator) + (ACC_WIDTH+1)'(addend);

  always_comb
    if (total[ACC_WIDTH] != total[ACC_WIDTH-1])
      saturated = total[ACC_WIDTH] ? {1'b1, {(ACC_WIDTH-1){1'b0}}} : {1'b0, {(ACC_WIDTH-1){1'b1}}};
    else
      saturated = total[ACC_WIDTH-1:0];

  // The accumulator is cleared as a tile's last sum leaves for the drain, so
  // the next tile starts from zero with no tile flag ahead of the adder.
  csid_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (rst | product_live | tile_last),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk)
    if (rst | tile_last)
      accumulator <= '0;
    else
      accumulator <= saturated;

  // the array takes the finishing column's sum into its drain register
  assign sum = saturated;

endmodule
