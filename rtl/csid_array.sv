module csid_array #(
  parameter int COLUMNS = csid_pkg::COLUMNS
) (
  input  logic                                          clk,
  input  logic                                          rst,
  input  logic                                          scan_en,
  input  logic                                          step_valid,
  input  logic                                          step_first,
  input  logic                                          step_last,
  input  logic                                          row_unsigned,
  input  logic [csid_pkg::ROWS*8-1:0]                   row_data,
  input  logic [csid_pkg::ROWS-1:0]                     row_zero,
  input  logic [COLUMNS*8-1:0]                          col_data,
  input  logic [COLUMNS-1:0]                            col_zero,
  output logic                                          drain_valid,
  output logic [csid_pkg::ROWS*csid_pkg::ACC_WIDTH-1:0] drain_data
);

  import csid_pkg::*;

  localparam int LANE_BITS = ROWS * ACC_WIDTH;

  wire  [8:0]           row_path [ROWS][COLUMNS+1];
  wire                  row_live_path [ROWS][COLUMNS+1];
  wire  [LANE_BITS-1:0] column_sum [COLUMNS];
  logic [LANE_BITS-1:0] finishing_sum;
  logic [COLUMNS-1:0]   operand_last;
  logic [COLUMNS-1:0]   accumulate_last;
  logic [COLUMNS-1:0]   drain_select;

  // row operands, extended to 9 bits
  for (genvar r = 0; r < ROWS; r++) begin : g_row_entry
    assign row_path[r][0] = {~row_unsigned & row_data[8*r+7], row_data[8*r +: 8]};
    assign row_live_path[r][0] = step_valid & ~row_zero[r];
  end

  // tile flags, one column a cycle
  always_ff @(posedge clk)
    if (rst) begin
      operand_last <= '0;
      accumulate_last <= '0;
      drain_select <= '0;
    end else begin
      operand_last <= COLUMNS'({operand_last, step_valid & step_last});
      accumulate_last <= operand_last;
      drain_select <= accumulate_last;
    end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    wire [8*(c+1)-1:0] tap_data;
    wire [c:0]         tap_live;
    logic              operand_clk;
    logic              column_live;

    // column skew, data held on zero steps
    assign tap_data[7:0] = col_data[8*c +: 8];
    assign tap_live[0] = step_valid & ~col_zero[c];

    for (genvar s = 1; s <= c; s++) begin : g_skew
      logic [7:0] data;
      logic       live;

      always_ff @(posedge clk)
        if (tap_live[s-1])
          data <= tap_data[8*(s-1) +: 8];

      always_ff @(posedge clk)
        if (rst)
          live <= 1'b0;
        else
          live <= tap_live[s-1];

      assign tap_data[8*s +: 8] = data;
      assign tap_live[s] = live;
    end

    // column operand, one register for each PE
    // A single register fanned out to the eight multipliers of the column was the worst path at
    // global routing, so each PE gets its own copy. csid_operand_copy is synthesized on its own to
    // keep the copies from being merged.
    csid_clock_gate u_operand_gate (
      .clk         (clk),
      .enable      (rst | tap_live[c]),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    always_ff @(posedge clk)
      if (rst)
        column_live <= 1'b0;
      else
        column_live <= tap_live[c];

    for (genvar r = 0; r < ROWS; r++) begin : g_pe
      logic [7:0] column_operand;

      csid_operand_copy u_operand (
        .clk        (operand_clk),
        .operand_in (tap_data[8*c +: 8]),
        .operand    (column_operand)
      );

      csid_pe u_pe (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .row_in         (row_path[r][c]),
        .row_live_in    (row_live_path[r][c]),
        .column_operand (column_operand),
        .column_live    (column_live),
        .tile_last      (accumulate_last[c]),
        .row_operand    (row_path[r][c+1]),
        .row_live       (row_live_path[r][c+1]),
        .sum            (column_sum[c][ACC_WIDTH*r +: ACC_WIDTH])
      );
    end
  end

  // drain, one column a cycle
  // The drain register takes a column's accumulators in the cycle after its
  // last accumulate, to keep the adder and saturation out of the drain path.
  always_comb begin
    finishing_sum = '0;
    for (int c = 0; c < COLUMNS; c++)
      finishing_sum = finishing_sum | ({LANE_BITS{drain_select[c]}} & column_sum[c]);
  end

  always_ff @(posedge clk)
    if (|drain_select)
      drain_data <= finishing_sum;

  always_ff @(posedge clk)
    if (rst)
      drain_valid <= 1'b0;
    else
      drain_valid <= |drain_select;

  // the drain port carries one column a cycle, so tiles end at least COLUMNS cycles apart
  for (genvar gap = 1; gap < COLUMNS; gap++) begin : g_tile_spacing
    tile_spacing: assert property (@(posedge clk) disable iff (rst)
      step_valid && step_last |-> !$past(step_valid && step_last, gap));
  end

endmodule
