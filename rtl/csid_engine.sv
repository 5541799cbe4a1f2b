module csid_engine #(
  parameter int COLUMNS = csid_pkg::COLUMNS
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // report control
  input  logic         start,
  output logic         done,
  output logic         result_pair,
  output logic [7:0]   result_base,
  output logic         result_phase,

  // configuration read ports
  input  logic [4:0]   layer_count,
  output logic [3:0]   desc_index,
  input  logic [127:0] desc_data,
  output logic [8:0]   scale_index,
  input  logic [20:0]  scale_data,

  // activation banks
  output logic [3:0]   act_en,
  output logic [3:0]   act_we,
  output logic [31:0]  act_addr,
  output logic [255:0] act_wdata,
  input  logic [255:0] act_rdata,

  // weight banks, read only
  output logic [3:0]   wgt_en,
  output logic [31:0]  wgt_addr,
  input  logic [255:0] wgt_rdata,

  // formatter interlock
  input  logic         fmt_reading,
  input  logic         fmt_pair
);

  import csid_pkg::*;

  // sequencer to router
  logic               issue_valid;
  logic               issue_first;
  logic               issue_last;
  logic               issue_row_unsigned;
  logic               issue_row_weights;
  logic [1:0]         issue_row_bank;
  logic [1:0]         issue_row_shift;
  logic [7:0]         issue_row_pad;
  logic               issue_column_activations;
  logic [1:0]         issue_column_bank;
  logic [2:0]         issue_column_offset;
  logic [COLUMNS-1:0] issue_column_pad;

  // sequencer to writer
  logic               tile_push;
  logic [8:0]         tile_scale_base;
  logic               tile_lane_scale;
  logic               tile_pair;
  logic               tile_bank;
  logic [7:0]         tile_address;
  logic [3:0]         tile_address_step;
  logic               tile_out16;
  logic               tile_relu;
  logic [COLUMNS-1:0] tile_columns;
  logic               tile_last;
  logic               tile_ready;
  logic               layer_written;
  logic               layer_drained;
  logic               layer_first_issue;
  logic               layer_interlocked;

  // softmax control
  logic               softmax_start;
  logic               softmax_src_pair;
  logic [7:0]         softmax_src_base;
  logic               softmax_src_mode;
  logic               softmax_src_phase;
  logic [7:0]         softmax_dst_base;
  logic               softmax_dst_mode;
  logic               softmax_dst_phase;
  logic [6:0]         softmax_queries;
  logic [6:0]         softmax_keys;
  logic [15:0]        softmax_multiplier;
  logic               softmax_done;

  // array ports
  logic                     step_valid;
  logic                     step_first;
  logic                     step_last;
  logic                     row_unsigned;
  logic [ROWS*8-1:0]        row_data;
  logic [ROWS-1:0]          row_zero;
  logic [COLUMNS*8-1:0]     col_data;
  logic [COLUMNS-1:0]       col_zero;
  logic                     drain_valid;
  logic [ROWS*ACC_WIDTH-1:0] drain_data;

  // requantizer ports
  logic                              requant_valid;
  logic [ROWS*ACC_WIDTH-1:0]         requant_acc;
  logic [ROWS*MULTIPLIER_WIDTH-1:0]  requant_multiplier;
  logic [ROWS*SHIFT_WIDTH-1:0]       requant_shift;
  logic                              requant_out16;
  logic                              requant_relu;
  logic                              result_valid;
  logic [ROWS*16-1:0]                result_data;

  // bank requests of each unit
  logic [3:0]   read_act_en;
  logic [31:0]  read_act_addr;
  logic [3:0]   write_act_en;
  logic [3:0]   write_act_we;
  logic [31:0]  write_act_addr;
  logic [255:0] write_act_wdata;
  logic [3:0]   softmax_act_en;
  logic [3:0]   softmax_act_we;
  logic [31:0]  softmax_act_addr;
  logic [255:0] softmax_act_wdata;

  csid_sequencer #(
    .COLUMNS (COLUMNS)
  ) u_sequencer (
    .clk                      (clk),
    .rst                      (rst),
    .start                    (start),
    .done                     (done),
    .result_pair              (result_pair),
    .result_base              (result_base),
    .result_phase             (result_phase),
    .layer_count              (layer_count),
    .desc_index               (desc_index),
    .desc_data                (desc_data),
    .fmt_reading              (fmt_reading),
    .fmt_pair                 (fmt_pair),
    .act_en                   (read_act_en),
    .act_addr                 (read_act_addr),
    .wgt_en                   (wgt_en),
    .wgt_addr                 (wgt_addr),
    .issue_valid              (issue_valid),
    .issue_first              (issue_first),
    .issue_last               (issue_last),
    .issue_row_unsigned       (issue_row_unsigned),
    .issue_row_weights        (issue_row_weights),
    .issue_row_bank           (issue_row_bank),
    .issue_row_shift          (issue_row_shift),
    .issue_row_pad            (issue_row_pad),
    .issue_column_activations (issue_column_activations),
    .issue_column_bank        (issue_column_bank),
    .issue_column_offset      (issue_column_offset),
    .issue_column_pad         (issue_column_pad),
    .tile_push                (tile_push),
    .tile_scale_base          (tile_scale_base),
    .tile_lane_scale          (tile_lane_scale),
    .tile_pair                (tile_pair),
    .tile_bank                (tile_bank),
    .tile_address             (tile_address),
    .tile_address_step        (tile_address_step),
    .tile_out16               (tile_out16),
    .tile_relu                (tile_relu),
    .tile_columns             (tile_columns),
    .tile_last                (tile_last),
    .tile_ready               (tile_ready),
    .layer_written            (layer_written),
    .softmax_start            (softmax_start),
    .softmax_src_pair         (softmax_src_pair),
    .softmax_src_base         (softmax_src_base),
    .softmax_src_mode         (softmax_src_mode),
    .softmax_src_phase        (softmax_src_phase),
    .softmax_dst_base         (softmax_dst_base),
    .softmax_dst_mode         (softmax_dst_mode),
    .softmax_dst_phase        (softmax_dst_phase),
    .softmax_queries          (softmax_queries),
    .softmax_keys             (softmax_keys),
    .softmax_multiplier       (softmax_multiplier),
    .softmax_done             (softmax_done),
    .layer_first_issue        (layer_first_issue),
    .layer_interlocked        (layer_interlocked)
  );

  csid_operand_router #(
    .COLUMNS (COLUMNS)
  ) u_router (
    .clk                      (clk),
    .rst                      (rst),
    .issue_valid              (issue_valid),
    .issue_first              (issue_first),
    .issue_last               (issue_last),
    .issue_row_unsigned       (issue_row_unsigned),
    .issue_row_weights        (issue_row_weights),
    .issue_row_bank           (issue_row_bank),
    .issue_row_shift          (issue_row_shift),
    .issue_row_pad            (issue_row_pad),
    .issue_column_activations (issue_column_activations),
    .issue_column_bank        (issue_column_bank),
    .issue_column_offset      (issue_column_offset),
    .issue_column_pad         (issue_column_pad),
    .act_rdata                (act_rdata),
    .wgt_rdata                (wgt_rdata),
    .step_valid               (step_valid),
    .step_first               (step_first),
    .step_last                (step_last),
    .row_unsigned             (row_unsigned),
    .row_data                 (row_data),
    .row_zero                 (row_zero),
    .col_data                 (col_data),
    .col_zero                 (col_zero)
  );

  csid_array #(
    .COLUMNS (COLUMNS)
  ) u_array (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .step_valid   (step_valid),
    .step_first   (step_first),
    .step_last    (step_last),
    .row_unsigned (row_unsigned),
    .row_data     (row_data),
    .row_zero     (row_zero),
    .col_data     (col_data),
    .col_zero     (col_zero),
    .drain_valid  (drain_valid),
    .drain_data   (drain_data)
  );

  csid_layer_writer #(
    .COLUMNS (COLUMNS)
  ) u_writer (
    .clk                (clk),
    .rst                (rst),
    .tile_push          (tile_push),
    .tile_scale_base    (tile_scale_base),
    .tile_lane_scale    (tile_lane_scale),
    .tile_pair          (tile_pair),
    .tile_bank          (tile_bank),
    .tile_address       (tile_address),
    .tile_address_step  (tile_address_step),
    .tile_out16         (tile_out16),
    .tile_relu          (tile_relu),
    .tile_columns       (tile_columns),
    .tile_last          (tile_last),
    .tile_ready         (tile_ready),
    .step_valid         (step_valid),
    .step_last          (step_last),
    .drain_valid        (drain_valid),
    .drain_data         (drain_data),
    .scale_index        (scale_index),
    .scale_data         (scale_data),
    .requant_valid      (requant_valid),
    .requant_acc        (requant_acc),
    .requant_multiplier (requant_multiplier),
    .requant_shift      (requant_shift),
    .requant_out16      (requant_out16),
    .requant_relu       (requant_relu),
    .result_valid       (result_valid),
    .result_data        (result_data),
    .act_en             (write_act_en),
    .act_we             (write_act_we),
    .act_addr           (write_act_addr),
    .act_wdata          (write_act_wdata),
    .layer_written      (layer_written),
    .layer_drained      (layer_drained)
  );

  csid_requant u_requant (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (requant_valid),
    .in_acc        (requant_acc),
    .in_multiplier (requant_multiplier),
    .in_shift      (requant_shift),
    .in_out16      (requant_out16),
    .in_relu       (requant_relu),
    .out_valid     (result_valid),
    .out_data      (result_data)
  );

  csid_softmax u_softmax (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (softmax_start),
    .src_pair   (softmax_src_pair),
    .src_base   (softmax_src_base),
    .src_mode   (softmax_src_mode),
    .src_phase  (softmax_src_phase),
    .dst_base   (softmax_dst_base),
    .dst_mode   (softmax_dst_mode),
    .dst_phase  (softmax_dst_phase),
    .queries    (softmax_queries),
    .keys       (softmax_keys),
    .multiplier (softmax_multiplier),
    .act_en     (softmax_act_en),
    .act_we     (softmax_act_we),
    .act_addr   (softmax_act_addr),
    .act_wdata  (softmax_act_wdata),
    .act_rdata  (act_rdata),
    .done       (softmax_done)
  );

  // activation bank requests, at most one unit per bank
  assign act_en = read_act_en | write_act_en | softmax_act_en;
  assign act_we = write_act_we | softmax_act_we;
  assign act_addr = read_act_addr | write_act_addr | softmax_act_addr;
  assign act_wdata = write_act_wdata | softmax_act_wdata;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_check
    one_request_per_bank: assert property (@(posedge clk) disable iff (rst)
      $onehot0({read_act_en[bank], write_act_en[bank], softmax_act_en[bank]}));
  end

  // layer turnaround
  // counted from the last drain capture of a product layer or the last write of a softmax layer,
  // and a product layer's operand enters the array 5 cycles after its first read. a last tile
  // that ends in padded columns lets the next layer start before the last drain, so that case
  // and layers held by the formatter are not checked.
  localparam int TURNAROUND_LIMIT = 10;
  localparam int OPERAND_DELAY = 5;

  logic [4:0] boundary_age;
  logic       boundary_armed;
  logic       drain_outstanding;
  logic       softmax_waiting;
  logic       softmax_interlocked;
  logic       softmax_first_read;

  assign softmax_first_read = softmax_waiting & |(softmax_act_en & ~softmax_act_we);

  always_ff @(posedge clk) begin
    if (rst) begin
      boundary_age <= 5'd0;
      boundary_armed <= 1'b0;
      drain_outstanding <= 1'b0;
      softmax_waiting <= 1'b0;
      softmax_interlocked <= 1'b0;
    end else begin
      if (layer_drained)
        boundary_age <= 5'd2;
      else if (softmax_done)
        boundary_age <= 5'd1;
      else if (boundary_age != 5'h1f)
        boundary_age <= boundary_age + 5'd1;

      if (start)
        boundary_armed <= 1'b0;
      else if (layer_drained | softmax_done)
        boundary_armed <= 1'b1;

      if (layer_drained)
        drain_outstanding <= 1'b0;
      else if (tile_push & tile_last)
        drain_outstanding <= 1'b1;

      if (softmax_start) begin
        softmax_waiting <= 1'b1;
        softmax_interlocked <= layer_interlocked;
      end
      else if (softmax_first_read)
        softmax_waiting <= 1'b0;
    end
  end

  layer_turnaround: assert property (@(posedge clk) disable iff (rst)
    layer_first_issue & boundary_armed & ~layer_interlocked & ~drain_outstanding |-> boundary_age + OPERAND_DELAY <= TURNAROUND_LIMIT);

  softmax_turnaround: assert property (@(posedge clk) disable iff (rst)
    softmax_first_read & boundary_armed & ~softmax_interlocked & ~drain_outstanding |-> boundary_age <= TURNAROUND_LIMIT);

endmodule
