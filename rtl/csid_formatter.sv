module csid_formatter (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_hold,

  input  logic         job_push,
  input  logic [7:0]   job_status,
  input  logic [7:0]   job_group,
  input  logic [15:0]  job_tag,
  input  logic         job_pair,
  input  logic [7:0]   job_base,
  input  logic         job_phase,
  output logic         job_slot_free,

  output logic         eig_valid,
  output logic [63:0]  eig_data,
  output logic         eig_last,
  input  logic         eig_ready,

  output logic [3:0]   act_en,
  output logic [3:0]   act_we,
  output logic [31:0]  act_addr,
  output logic [255:0] act_wdata,
  input  logic [255:0] act_rdata,

  output logic         fmt_reading,
  output logic         fmt_pair,
  output logic         frame_sent_ok,
  output logic         frame_sent_error
);

  import csid_pkg::*;

  localparam int GROUPS = 26;

  // job queue
  logic        waiting;
  logic [7:0]  waiting_status;
  logic [7:0]  waiting_group;
  logic [15:0] waiting_tag;
  logic        waiting_pair;
  logic [7:0]  waiting_base;
  logic        waiting_phase;
  logic        current;
  logic [7:0]  current_status;
  logic [7:0]  current_group;
  logic [15:0] current_tag;
  logic        current_pair;
  logic [7:0]  current_base;
  logic        current_phase;
  logic        current_ok;
  logic        start_job;

  // An answer waits until its header has left the port, and no new report
  // header is taken meanwhile, so at most one answer ever queues behind a frame.
  logic answer_unsent;

  assign job_slot_free = ~waiting & ~answer_unsent;
  assign start_job = waiting & ~current;
  assign current_ok = current_status == STATUS_OK;

  always_ff @(posedge clk)
    if (job_push) begin
      waiting_status <= job_status;
      waiting_group <= job_group;
      waiting_tag <= job_tag;
      waiting_pair <= job_pair;
      waiting_base <= job_base;
      waiting_phase <= job_phase;
    end

  always_ff @(posedge clk)
    if (start_job) begin
      current_status <= waiting_status;
      current_group <= waiting_group;
      current_tag <= waiting_tag;
      current_pair <= waiting_pair;
      current_base <= waiting_base;
      current_phase <= waiting_phase;
    end

  // bank reads, four channels of one position block per group
  logic       reads_done;
  logic [4:0] read_group;
  logic [1:0] read_channel;
  logic [1:0] half_busy;
  logic [1:0] half_full;
  logic       read_issue;
  logic [7:0] read_address;
  logic [3:0] pair_banks;

  assign read_issue = current & current_ok & ~reads_done & ((read_channel != 2'd0) | ~half_busy[read_group[0]]);
  assign read_address = current_base + {read_group[4:1], 3'd0} + {5'd0, read_channel, 1'b0} + {7'd0, read_group[0]};
  assign pair_banks = current_pair ? 4'b1100 : 4'b0011;

  assign act_en = read_issue ? pair_banks : 4'd0;
  assign act_we = 4'd0;
  assign act_addr = read_issue ? (current_pair ? {{2{read_address}}, 16'd0} : {16'd0, {2{read_address}}}) : 32'd0;
  assign act_wdata = 256'd0;

  assign fmt_reading = (current & current_ok & ~reads_done) | (waiting & (waiting_status == STATUS_OK));
  assign fmt_pair = (current & ~reads_done) ? current_pair : waiting_pair;

  // read data returns three cycles after the request
  logic [2:0] return_valid;
  logic [2:0] return_half;
  logic [5:0] return_channel;
  logic [1:0] low_bank;
  logic [1:0] high_bank;
  logic [63:0] low_word;
  logic [63:0] high_word;
  logic [63:0] buffer_low [8];
  logic [63:0] buffer_high [8];
  logic [2:0]  capture_slot;

  assign low_bank = {current_pair, current_phase};
  assign high_bank = {current_pair, ~current_phase};
  assign low_word = act_rdata[64 * low_bank +: 64];
  assign high_word = act_rdata[64 * high_bank +: 64];
  assign capture_slot = {return_half[2], return_channel[5:4]};

  always_ff @(posedge clk)
    if (rst)
      return_valid <= 3'd0;
    else
      return_valid <= {return_valid[1:0], read_issue};

  always_ff @(posedge clk) begin
    return_half <= {return_half[1:0], read_group[0]};
    return_channel <= {return_channel[3:0], read_channel};
    if (return_valid[2]) begin
      buffer_low[capture_slot] <= low_word;
      buffer_high[capture_slot] <= high_word;
    end
  end

  // beats toward the output stage
  logic        header_sent;
  logic [4:0]  send_group;
  logic [2:0]  send_beat;
  logic        send_half;
  logic        beat_valid;
  logic        beat_ready;
  logic        beat_take;
  logic        beat_last;
  logic [63:0] beat_data;
  logic [63:0] payload;
  logic        payload_take;
  logic        half_done;

  assign send_half = send_group[0];

  always_comb
    for (int channel = 0; channel < 4; channel++) begin
      payload[16 * channel +: 8] = buffer_low[{send_half, 2'(channel)}][8 * send_beat +: 8];
      payload[16 * channel + 8 +: 8] = buffer_high[{send_half, 2'(channel)}][8 * send_beat +: 8];
    end

  assign beat_valid = current & (~header_sent | (current_ok & half_full[send_half]));
  assign beat_take = beat_valid & beat_ready;
  assign beat_data = header_sent ? payload : {32'd0, current_status, current_tag, current_group};
  assign beat_last = header_sent ? (send_group == 5'(GROUPS - 1)) & (send_beat == 3'd7) : ~current_ok;
  assign payload_take = beat_take & header_sent;
  assign half_done = payload_take & (send_beat == 3'd7);

  always_ff @(posedge clk)
    if (rst) begin
      waiting <= 1'b0;
      current <= 1'b0;
      header_sent <= 1'b0;
      send_group <= 5'd0;
      send_beat <= 3'd0;
      reads_done <= 1'b0;
      read_group <= 5'd0;
      read_channel <= 2'd0;
      half_busy <= 2'd0;
      half_full <= 2'd0;
    end else begin
      if (job_push)
        waiting <= 1'b1;
      else if (start_job)
        waiting <= 1'b0;

      if (start_job) begin
        current <= 1'b1;
        header_sent <= 1'b0;
        send_group <= 5'd0;
        send_beat <= 3'd0;
        reads_done <= waiting_status != STATUS_OK;
        read_group <= 5'd0;
        read_channel <= 2'd0;
      end else begin
        if (beat_take & beat_last)
          current <= 1'b0;
        if (beat_take)
          header_sent <= 1'b1;
        if (payload_take)
          send_beat <= send_beat + 3'd1;
        if (half_done)
          send_group <= send_group + 5'd1;
        if (read_issue) begin
          read_channel <= read_channel + 2'd1;
          if (read_channel == 2'd3) begin
            read_group <= read_group + 5'd1;
            if (read_group == 5'(GROUPS - 1))
              reads_done <= 1'b1;
          end
        end
      end

      for (int half = 0; half < 2; half++) begin
        if (read_issue & (read_channel == 2'd0) & (read_group[0] == 1'(half)))
          half_busy[half] <= 1'b1;
        else if (half_done & (send_half == 1'(half)))
          half_busy[half] <= 1'b0;
        if (return_valid[2] & (capture_slot == {1'(half), 2'd3}))
          half_full[half] <= 1'b1;
        else if (half_done & (send_half == 1'(half)))
          half_full[half] <= 1'b0;
      end
    end

  // output register, loaded straight from eig_ready
  logic [65:0] port_word;

  csid_skid #(
    .WIDTH(66)
  ) u_output (
    .clk(clk),
    .rst(rst | port_hold),
    .hold(1'b0),
    .in_valid(beat_valid),
    .in_ready(beat_ready),
    .in_data({~header_sent, beat_last, beat_data}),
    .out_valid(eig_valid),
    .out_ready(eig_ready),
    .out_data(port_word)
  );

  assign eig_data = port_word[63:0];
  assign eig_last = port_word[64];

  // answer counters
  logic header_leaves;

  assign header_leaves = eig_valid & eig_ready & port_word[65];

  always_ff @(posedge clk)
    if (rst)
      answer_unsent <= 1'b0;
    else if (job_push)
      answer_unsent <= 1'b1;
    else if (header_leaves)
      answer_unsent <= 1'b0;

  always_ff @(posedge clk)
    if (rst) begin
      frame_sent_ok <= 1'b0;
      frame_sent_error <= 1'b0;
    end else begin
      frame_sent_ok <= header_leaves & (port_word[31:24] == STATUS_OK);
      frame_sent_error <= header_leaves & (port_word[31:24] != STATUS_OK);
    end

  assert property (@(posedge clk) disable iff (rst) ~(job_push & waiting));
  assert property (@(posedge clk) disable iff (rst) ~(current & ~reads_done & waiting & (waiting_status == STATUS_OK)));

endmodule
