module csid_operand_copy (
  input  logic       clk,
  input  logic [7:0] operand_in,
  output logic [7:0] operand
);

  always_ff @(posedge clk)
    operand <= operand_in;

endmodule
