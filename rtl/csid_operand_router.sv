module csid_operand_router #(
  parameter int COLUMNS = csid_pkg::COLUMNS
) (
  input  logic                        clk,
  input  logic                        rst,

  // step as issued with its reads
  input  logic                        issue_valid,
  input  logic                        issue_first,
  input  logic                        issue_last,
  input  logic                        issue_row_unsigned,
  input  logic                        issue_row_weights,
  input  logic [1:0]                  issue_row_bank,
  input  logic [1:0]                  issue_row_shift,
  input  logic [7:0]                  issue_row_pad,
  input  logic                        issue_column_activations,
  input  logic [1:0]                  issue_column_bank,
  input  logic [2:0]                  issue_column_offset,
  input  logic [COLUMNS-1:0]          issue_column_pad,

  // bank read data
  input  logic [255:0]                act_rdata,
  input  logic [255:0]                wgt_rdata,

  // array input
  output logic                        step_valid,
  output logic                        step_first,
  output logic                        step_last,
  output logic                        row_unsigned,
  output logic [csid_pkg::ROWS*8-1:0] row_data,
  output logic [csid_pkg::ROWS-1:0]   row_zero,
  output logic [COLUMNS*8-1:0]        col_data,
  output logic [COLUMNS-1:0]          col_zero
);

  import csid_pkg::*;

  localparam int READ_LATENCY = 3;
  localparam int CONTROL_WIDTH = 3 + 2 + 2 + 8 + 1 + 2 + 3 + COLUMNS + 1;

  // step control delayed to meet its read data
  logic [READ_LATENCY-1:0]   valid_delay;
  logic [CONTROL_WIDTH-1:0]  control_delay [READ_LATENCY];
  logic [CONTROL_WIDTH-1:0]  control_issue;

  assign control_issue = {issue_first, issue_last, issue_row_unsigned, issue_row_bank, issue_row_shift,
                          issue_row_pad, issue_column_activations, issue_column_bank, issue_column_offset,
                          issue_column_pad, issue_row_weights};

  always_ff @(posedge clk) begin
    if (rst)
      valid_delay <= '0;
    else
      valid_delay <= {valid_delay[READ_LATENCY-2:0], issue_valid};
  end

  always_ff @(posedge clk) begin
    control_delay[0] <= control_issue;
    for (int stage = 1; stage < READ_LATENCY; stage++)
      control_delay[stage] <= control_delay[stage-1];
  end

  logic                 read_valid;
  logic                 read_first;
  logic                 read_last;
  logic                 read_row_unsigned;
  logic [1:0]           read_row_bank;
  logic [1:0]           read_row_shift;
  logic [7:0]           read_row_pad;
  logic                 read_column_activations;
  logic [1:0]           read_column_bank;
  logic [2:0]           read_column_offset;
  logic [COLUMNS-1:0]   read_column_pad;
  logic                 read_row_weights;

  assign read_valid = valid_delay[READ_LATENCY-1];
  assign {read_first, read_last, read_row_unsigned, read_row_bank, read_row_shift, read_row_pad,
          read_column_activations, read_column_bank, read_column_offset, read_column_pad,
          read_row_weights} = control_delay[READ_LATENCY-1];

  // row operand with the conv window shift
  logic [63:0] row_center;
  logic [63:0] row_neighbor;
  logic [63:0] row_word;

  assign row_center = read_row_weights ? wgt_rdata[64*read_row_bank +: 64] : act_rdata[64*read_row_bank +: 64];
  assign row_neighbor = act_rdata[64*(read_row_bank ^ 2'd1) +: 64];

  always_comb begin
    case (read_row_shift)
      2'd1:
        row_word = {row_center[55:0], row_neighbor[63:56]};
      2'd2:
        row_word = {row_neighbor[7:0], row_center[63:8]};
      default:
        row_word = row_center;
    endcase
  end

  // column operand from a 16-byte window
  logic [63:0]  column_low;
  logic [63:0]  column_high;
  logic [127:0] window;
  logic [COLUMNS*8-1:0] column_word;

  assign column_low = read_column_activations ? act_rdata[64*read_column_bank +: 64]
                                              : wgt_rdata[64*read_column_bank +: 64];
  assign column_high = read_column_activations ? 64'd0 : wgt_rdata[64*2'(read_column_bank + 2'd1) +: 64];
  assign window = {column_high, column_low};

  always_comb begin
    for (int c = 0; c < COLUMNS; c++)
      column_word[8*c +: 8] = window[8*(read_column_offset + c) +: 8];
  end

  // zero flags
  logic [ROWS-1:0]    row_zero_next;
  logic [COLUMNS-1:0] column_zero_next;

  always_comb begin
    for (int r = 0; r < ROWS; r++)
      row_zero_next[r] = read_row_pad[r] | (row_word[8*r +: 8] == 8'd0);
    for (int c = 0; c < COLUMNS; c++)
      column_zero_next[c] = read_column_pad[c] | (column_word[8*c +: 8] == 8'd0);
  end

  // operand register
  always_ff @(posedge clk) begin
    if (rst)
      step_valid <= 1'b0;
    else
      step_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      step_first <= read_first;
      step_last <= read_last;
      row_unsigned <= read_row_unsigned;
      row_data <= row_word;
      row_zero <= row_zero_next;
      col_data <= column_word;
      col_zero <= column_zero_next;
    end
  end

endmodule
