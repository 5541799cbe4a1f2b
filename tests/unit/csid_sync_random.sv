`timescale 1ps/1ps

module csid_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam time WINDOW = 500;

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] seen;
  logic [WIDTH-1:0] late;
  time              changed_at [WIDTH];

  always @(d)
    for (int i = 0; i < WIDTH; i++)
      if (d[i] !== seen[i]) begin
        seen[i] = d[i];
        changed_at[i] = $time;
      end

  // A bit that changed shortly before the edge is taken one cycle late at random,
  // as by a metastable first stage that resolves to its old value. The window is
  // shorter than either clock period, so a Gray pointer never has two bits late.
  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++)
      late[i] = $time - changed_at[i] < WINDOW && $urandom_range(0, 1) == 1;
    stage1 <= (d & ~late) | (stage1 & late);
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
