module csid_requant (
  input  logic                                                  clk,
  input  logic                                                  rst,
  input  logic                                                  scan_en,
  input  logic                                                  in_valid,
  input  logic [csid_pkg::ROWS*csid_pkg::ACC_WIDTH-1:0]         in_acc,
  input  logic [csid_pkg::ROWS*csid_pkg::MULTIPLIER_WIDTH-1:0]  in_multiplier,
  input  logic [csid_pkg::ROWS*csid_pkg::SHIFT_WIDTH-1:0]       in_shift,
  input  logic                                                  in_out16,
  input  logic                                                  in_relu,
  output logic                                                  out_valid,
  output logic [csid_pkg::ROWS*16-1:0]                          out_data
);

  import csid_pkg::*;

  logic product_valid;
  logic sum_valid;
  logic product_out16;
  logic product_relu;
  logic sum_out16;
  logic sum_relu;

  // stage valid flags
  always_ff @(posedge clk)
    if (rst) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
      sum_valid <= product_valid;
      out_valid <= sum_valid;
    end

  // result format
  always_ff @(posedge clk) begin
    if (in_valid) begin
      product_out16 <= in_out16;
      product_relu <= in_relu;
    end
    if (product_valid) begin
      sum_out16 <= product_out16;
      sum_relu <= product_relu;
    end
  end

  for (genvar lane = 0; lane < ROWS; lane++) begin : g_lane
    csid_requant_lane u_lane (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .in_valid      (in_valid),
      .product_valid (product_valid),
      .sum_valid     (sum_valid),
      .acc           (in_acc[ACC_WIDTH*lane +: ACC_WIDTH]),
      .multiplier    (in_multiplier[MULTIPLIER_WIDTH*lane +: MULTIPLIER_WIDTH]),
      .shift         (in_shift[SHIFT_WIDTH*lane +: SHIFT_WIDTH]),
      .out16         (sum_out16),
      .relu          (sum_relu),
      .result        (out_data[16*lane +: 16])
    );
  end

endmodule
