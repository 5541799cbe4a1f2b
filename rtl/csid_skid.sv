module csid_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             hold,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             load_main;
  logic             spare_valid_next;

  assign take = in_valid & in_ready;
  assign load_main = out_ready | ~out_valid;

  always_comb begin
    spare_valid_next = spare_valid;
    if (load_main)
      spare_valid_next = 1'b0;
    else if (take)
      spare_valid_next = 1'b1;
  end

  // in_ready is a flop, so hold acts one cycle later
  always_ff @(posedge clk)
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (load_main)
        out_valid <= spare_valid | take;
      spare_valid <= spare_valid_next;
      in_ready <= ~spare_valid_next & ~hold;
    end

  always_ff @(posedge clk) begin
    if (load_main)
      out_data <= spare_valid ? spare_data : in_data;
    if (~load_main & take)
      spare_data <= in_data;
  end

  assert property (@(posedge clk) disable iff (rst) ~(in_ready & spare_valid));

endmodule
