module csid_sequencer #(
  parameter int COLUMNS = csid_pkg::COLUMNS
) (
  input  logic               clk,
  input  logic               rst,

  // engine control
  input  logic               start,
  output logic               done,
  output logic               result_pair,
  output logic [7:0]         result_base,
  output logic               result_phase,

  // descriptor read port
  input  logic [4:0]         layer_count,
  output logic [3:0]         desc_index,
  input  logic [127:0]       desc_data,

  // formatter interlock
  input  logic               fmt_reading,
  input  logic               fmt_pair,

  // read requests
  output logic [3:0]         act_en,
  output logic [31:0]        act_addr,
  output logic [3:0]         wgt_en,
  output logic [31:0]        wgt_addr,

  // step issued to the operand router
  output logic               issue_valid,
  output logic               issue_first,
  output logic               issue_last,
  output logic               issue_row_unsigned,
  output logic               issue_row_weights,
  output logic [1:0]         issue_row_bank,
  output logic [1:0]         issue_row_shift,
  output logic [7:0]         issue_row_pad,
  output logic               issue_column_activations,
  output logic [1:0]         issue_column_bank,
  output logic [2:0]         issue_column_offset,
  output logic [COLUMNS-1:0] issue_column_pad,

  // tile record to the layer writer
  output logic               tile_push,
  output logic [8:0]         tile_scale_base,
  output logic               tile_lane_scale,
  output logic               tile_pair,
  output logic               tile_bank,
  output logic [7:0]         tile_address,
  output logic [3:0]         tile_address_step,
  output logic               tile_out16,
  output logic               tile_relu,
  output logic [COLUMNS-1:0] tile_columns,
  output logic               tile_last,
  input  logic               tile_ready,
  input  logic               layer_written,

  // softmax unit
  output logic               softmax_start,
  output logic               softmax_src_pair,
  output logic [7:0]         softmax_src_base,
  output logic               softmax_src_mode,
  output logic               softmax_src_phase,
  output logic [7:0]         softmax_dst_base,
  output logic               softmax_dst_mode,
  output logic               softmax_dst_phase,
  output logic [6:0]         softmax_queries,
  output logic [6:0]         softmax_keys,
  output logic [15:0]        softmax_multiplier,
  input  logic               softmax_done,

  // layer boundary events
  output logic               layer_first_issue,
  output logic               layer_interlocked
);

  import csid_pkg::*;

  // loaded layer descriptor
  logic [127:0] layer;

  logic [1:0] operation;
  logic       row_weights;
  logic       column_activations;
  logic       relu;
  logic       out16;
  logic       scale_by_row;
  logic       source_pair;
  logic [6:0] rows;
  logic [6:0] columns;
  logic [7:0] reduction;
  logic [7:0] input_channels;
  logic [8:0] scale_base;
  logic       row_mode;
  logic       row_phase;
  logic       column_mode;
  logic       column_phase;
  logic       destination_mode;
  logic       destination_phase;

  assign operation = layer[1:0];
  assign row_weights = layer[2];
  assign column_activations = layer[3];
  assign relu = layer[5];
  assign out16 = layer[6];
  assign scale_by_row = layer[7];
  assign source_pair = layer[8];
  assign rows = layer[22:16];
  assign columns = layer[30:24];
  assign reduction = layer[39:32];
  assign input_channels = layer[47:40];
  assign scale_base = layer[56:48];
  assign row_mode = layer[88];
  assign row_phase = layer[89];
  assign column_mode = layer[104];
  assign column_phase = layer[105];
  assign destination_mode = layer[120];
  assign destination_phase = layer[121];

  logic is_conv;
  logic is_softmax;

  assign is_conv = operation == OP_CONV3;
  assign is_softmax = operation == OP_SOFTMAX;

  // per-layer steps
  logic [3:0] row_blocks;
  logic [3:0] column_blocks;
  logic [3:0] row_step;
  logic [3:0] column_step;
  logic [3:0] destination_step;
  logic [7:0] destination_tile_step;
  logic [7:0] destination_word_step;

  assign row_blocks = rows[6:3];
  assign column_blocks = 4'((columns + 7'd7) >> 3);
  assign row_step = row_mode ? row_blocks : 4'd1;
  assign column_step = column_mode ? column_blocks : 4'd1;
  assign destination_step = destination_mode ? row_blocks : 4'd1;
  assign destination_tile_step = 8'(destination_step * COLUMNS);
  assign destination_word_step = {1'b0, destination_step, 3'b000};

  // control state
  logic       busy;
  logic       loaded;
  logic       pending;
  logic       started;
  logic       finishing;
  logic       last_layer;
  logic [4:0] load_number;
  logic       desc_wait;

  // loop counters and running addresses
  logic [7:0]  k;
  logic [7:0]  channel;
  logic [1:0]  tap;
  logic [2:0]  mt;
  logic [6:0]  n0;
  logic [7:0]  row_tile_address;
  logic [7:0]  row_address;
  logic [9:0]  row_word_tile;
  logic [9:0]  row_word;
  logic [12:0] column_byte_tile;
  logic [12:0] column_byte;
  logic [7:0]  column_tile_address;
  logic [7:0]  column_address;
  logic [7:0]  destination_mt_address;
  logic [7:0]  destination_offset;
  logic [7:0]  destination_word_offset;
  logic [3:0]  tile_age;
  logic        record_pushed;
  logic [3:0]  record_age;
  logic [3:0]  lead_min;

  // loop conditions, the column tile ones decided one tile ahead
  logic       tile_start;
  logic       step_end;
  logic       channel_end;
  logic [7:0] reduction_last;
  logic [7:0] channel_last;
  logic       last_mt;
  logic [6:0] n_next;
  logic       word_jump;
  logic       n_more;
  logic       layer_end;

  assign tile_start = k == 8'd0;
  assign step_end = k == reduction_last;
  assign channel_end = channel == channel_last;
  assign layer_end = ~n_more & last_mt;

  // column tile after n_next
  logic       following_jump;
  logic [7:0] following;
  logic       following_more;

  assign following_jump = column_activations & ({1'b0, n_next[2:0]} + 4'(COLUMNS) >= 4'd8);
  assign following = following_jump ? {n_next[6:3] + 5'd1, 3'b000} : {1'b0, n_next} + 8'(COLUMNS);
  assign following_more = following < {1'b0, columns};

  // issue decision
  logic       interlock;
  logic [3:0] tile_min;
  logic       lead_ok;
  logic       tile_open;
  logic       push;
  logic       issue;
  logic       load;

  // the writer fetches a tile's scales after the previous tile's first drain and after its
  // record arrives, so tiles start tile_min apart and a record leads by lead_min on short K
  assign interlock = fmt_reading & (fmt_pair == ~source_pair);
  assign tile_min = scale_by_row ? 4'(ROWS + 4) : 4'(COLUMNS + 4);
  assign lead_ok = record_pushed ? record_age >= lead_min : lead_min == 4'd0;
  assign push = loaded & ~is_softmax & tile_start & ~record_pushed & tile_ready;
  assign tile_open = (record_pushed | push) & lead_ok & (tile_age >= tile_min);
  assign issue = loaded & ~is_softmax & ~pending & (started | ~interlock) & (~tile_start | tile_open);
  assign softmax_start = loaded & is_softmax & ~pending & ~interlock;
  assign load = busy & ~loaded & (load_number < layer_count) & ~desc_wait;

  // layer control
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      loaded <= 1'b0;
      pending <= 1'b0;
      started <= 1'b0;
      finishing <= 1'b0;
      last_layer <= 1'b0;
      load_number <= 5'd0;
      desc_index <= 4'd0;
      desc_wait <= 1'b0;
      done <= 1'b0;
      layer_interlocked <= 1'b0;
    end else begin
      done <= 1'b0;
      desc_wait <= 1'b0;

      if (start & ~busy) begin
        busy <= 1'b1;
        load_number <= 5'd0;
        desc_index <= 4'd0;
        desc_wait <= 1'b1;
      end

      if (load) begin
        loaded <= 1'b1;
        started <= 1'b0;
        layer_interlocked <= 1'b0;
        last_layer <= load_number + 5'd1 == layer_count;
        load_number <= load_number + 5'd1;
        desc_index <= 4'(load_number + 5'd1);
        desc_wait <= 1'b1;
      end

      if (loaded & ~pending & ~started & interlock)
        layer_interlocked <= 1'b1;

      if (issue)
        started <= 1'b1;

      if ((issue & step_end & layer_end) | softmax_start) begin
        loaded <= 1'b0;
        pending <= 1'b1;
        finishing <= last_layer;
      end

      if (layer_written | softmax_done) begin
        pending <= 1'b0;
        if (finishing) begin
          finishing <= 1'b0;
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // descriptor of the last layer
  always_ff @(posedge clk) begin
    if (rst) begin
      result_pair <= 1'b0;
      result_base <= 8'd0;
      result_phase <= 1'b0;
    end else if (load & (load_number + 5'd1 == layer_count)) begin
      result_pair <= ~desc_data[8];
      result_base <= desc_data[119:112];
      result_phase <= desc_data[121];
    end
  end

  // tile spacing
  always_ff @(posedge clk) begin
    if (rst)
      tile_age <= 4'hf;
    else if (load)
      tile_age <= 4'hf;
    else if (issue & tile_start)
      tile_age <= 4'd1;
    else if (tile_age != 4'hf)
      tile_age <= tile_age + 4'd1;
  end

  // record lead
  logic [3:0] fetch_length;
  logic [7:0] next_reduction;

  assign fetch_length = desc_data[7] ? 4'(ROWS) : 4'(COLUMNS);
  assign next_reduction = desc_data[39:32];

  always_ff @(posedge clk) begin
    if (load)
      lead_min <= ({1'b0, next_reduction} + 9'd1 < 9'(fetch_length)) ? 4'(fetch_length - next_reduction[3:0] - 4'd1) : 4'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_pushed <= 1'b0;
      record_age <= 4'd0;
    end else begin
      if (load | (issue & step_end))
        record_pushed <= 1'b0;
      else if (push)
        record_pushed <= 1'b1;
      if (push)
        record_age <= 4'd1;
      else if (record_age != 4'hf)
        record_age <= record_age + 4'd1;
    end
  end

  // tile, step and address counters
  always_ff @(posedge clk) begin
    if (load) begin
      reduction_last <= desc_data[39:32] - 8'd1;
      channel_last <= desc_data[47:40] - 8'd1;
      last_mt <= desc_data[22:19] == 4'd1;
      n_next <= 7'(COLUMNS);
      word_jump <= 1'b0;
      n_more <= 8'(COLUMNS) < {1'b0, desc_data[30:24]};
    end else if (issue & step_end & n_more) begin
      n_next <= following[6:0];
      word_jump <= following_jump;
      n_more <= following_more;
    end else if (issue & step_end) begin
      last_mt <= {1'b0, mt} + 4'd2 == row_blocks;
      n_next <= 7'(COLUMNS);
      word_jump <= 1'b0;
      n_more <= 8'(COLUMNS) < {1'b0, columns};
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      layer <= desc_data;
      k <= 8'd0;
      channel <= 8'd0;
      tap <= 2'd0;
      mt <= 3'd0;
      n0 <= 7'd0;
      row_tile_address <= desc_data[87:80];
      row_address <= desc_data[87:80];
      row_word_tile <= desc_data[73:64];
      row_word <= desc_data[73:64];
      column_byte_tile <= {desc_data[73:64], 3'b000};
      column_byte <= {desc_data[73:64], 3'b000};
      column_tile_address <= desc_data[103:96];
      column_address <= desc_data[103:96];
      destination_mt_address <= desc_data[119:112];
      destination_offset <= 8'd0;
      destination_word_offset <= 8'd0;
    end else if (issue & step_end) begin
      k <= 8'd0;
      channel <= 8'd0;
      tap <= 2'd0;
      if (n_more) begin
        n0 <= n_next;
        column_byte_tile <= column_byte_tile + 13'(COLUMNS);
        column_byte <= column_byte_tile + 13'(COLUMNS);
        row_address <= row_tile_address;
        row_word <= row_word_tile;
        if (word_jump) begin
          column_tile_address <= column_tile_address + 8'(column_mode);
          column_address <= column_tile_address + 8'(column_mode);
          destination_word_offset <= destination_word_offset + destination_word_step;
          destination_offset <= destination_word_offset + destination_word_step;
        end else begin
          column_address <= column_tile_address;
          destination_offset <= destination_offset + destination_tile_step;
        end
      end else begin
        mt <= mt + 3'd1;
        n0 <= 7'd0;
        column_byte_tile <= {layer[73:64], 3'b000};
        column_byte <= {layer[73:64], 3'b000};
        column_tile_address <= layer[103:96];
        column_address <= layer[103:96];
        destination_offset <= 8'd0;
        destination_word_offset <= 8'd0;
        destination_mt_address <= destination_mt_address + 8'(destination_mode);
        row_tile_address <= row_tile_address + 8'(row_mode);
        row_address <= row_tile_address + 8'(row_mode);
        row_word_tile <= row_word_tile + 10'd1;
        row_word <= row_word_tile + 10'd1;
      end
    end else if (issue) begin
      k <= k + 8'd1;
      row_word <= row_word + 10'(row_blocks);
      column_byte <= column_byte + 13'(columns);
      column_address <= column_address + 8'(column_step);
      if (!is_conv) begin
        row_address <= row_address + 8'(row_step);
      end else if (channel_end) begin
        channel <= 8'd0;
        tap <= tap + 2'd1;
        row_address <= row_tile_address;
      end else begin
        channel <= channel + 8'd1;
        row_address <= row_address + 8'd1;
      end
    end
  end

  // operand placement of this step
  logic       row_side;
  logic       column_side;
  logic       pad_left;
  logic       pad_right;
  logic [1:0] row_bank;
  logic [1:0] neighbor_bank;
  logic [1:0] column_bank;
  logic [9:0] weight_word;
  logic       weight_high;

  assign row_side = row_mode ? row_phase : mt[0] ^ row_phase;
  assign column_side = column_mode ? column_phase : n0[3] ^ column_phase;
  assign pad_left = is_conv & (tap == 2'd0) & (mt == 3'd0);
  assign pad_right = is_conv & (tap == 2'd2) & last_mt;
  assign row_bank = {source_pair, row_side};
  assign neighbor_bank = {source_pair, ~row_side};
  assign column_bank = {source_pair, column_side};
  assign weight_word = column_byte[12:3];
  assign weight_high = column_byte[2:0] > 3'(8 - COLUMNS);

  // valid columns of this tile
  logic [COLUMNS-1:0] column_valid;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      column_valid[c] = ({1'b0, n0} + 8'(c) < {1'b0, columns}) &
                        (~column_activations | ({1'b0, n0[2:0]} + 4'(c) < 4'd8));
    end
  end

  // router step
  assign issue_valid = issue;
  assign issue_first = tile_start;
  assign issue_last = step_end;
  assign issue_row_unsigned = layer[4];
  assign issue_row_weights = row_weights;
  assign issue_row_bank = row_weights ? row_word[1:0] : row_bank;
  assign issue_row_shift = !is_conv ? 2'd0 : (tap == 2'd0) ? 2'd1 : (tap == 2'd2) ? 2'd2 : 2'd0;
  assign issue_row_pad = {pad_right, 6'd0, pad_left};
  assign issue_column_activations = column_activations;
  assign issue_column_bank = column_activations ? column_bank : weight_word[1:0];
  assign issue_column_offset = column_activations ? n0[2:0] : column_byte[2:0];
  assign issue_column_pad = ~column_valid;

  // activation reads
  logic row_read;
  logic neighbor_read;
  logic column_read;

  assign row_read = issue & ~row_weights;
  assign neighbor_read = issue & is_conv & (tap != 2'd1) & ~pad_left & ~pad_right;
  assign column_read = issue & column_activations;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      act_en[b] = 1'b0;
      act_addr[8*b +: 8] = 8'd0;
      if ((row_read & (row_bank == 2'(b))) | (neighbor_read & (neighbor_bank == 2'(b)))) begin
        act_en[b] = 1'b1;
        act_addr[8*b +: 8] = row_address;
      end else if (column_read & (column_bank == 2'(b))) begin
        act_en[b] = 1'b1;
        act_addr[8*b +: 8] = column_address;
      end
    end
  end

  // weight reads
  logic row_weight_read;
  logic column_weight_read;

  assign row_weight_read = issue & row_weights;
  assign column_weight_read = issue & ~column_activations;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      wgt_en[b] = 1'b0;
      wgt_addr[8*b +: 8] = 8'd0;
      if (column_weight_read & (weight_word[1:0] == 2'(b))) begin
        wgt_en[b] = 1'b1;
        wgt_addr[8*b +: 8] = weight_word[9:2];
      end else if (column_weight_read & weight_high & (weight_word[1:0] + 2'd1 == 2'(b))) begin
        wgt_en[b] = 1'b1;
        wgt_addr[8*b +: 8] = weight_word[9:2] + 8'(2'(b) < weight_word[1:0]);
      end else if (row_weight_read & (row_word[1:0] == 2'(b))) begin
        wgt_en[b] = 1'b1;
        wgt_addr[8*b +: 8] = row_word[9:2];
      end
    end
  end

  // tile record
  assign tile_push = push;
  assign tile_scale_base = scale_by_row ? scale_base + {3'd0, mt, 3'b000} : scale_base + {2'd0, n0};
  assign tile_lane_scale = scale_by_row;
  assign tile_pair = ~source_pair;
  assign tile_bank = destination_mode ? destination_phase : mt[0] ^ destination_phase;
  assign tile_address = destination_mt_address + destination_offset;
  assign tile_address_step = destination_step;
  assign tile_out16 = out16;
  assign tile_relu = relu;
  assign tile_columns = column_valid;
  assign tile_last = layer_end;

  // softmax layer fields
  assign softmax_src_pair = source_pair;
  assign softmax_src_base = layer[87:80];
  assign softmax_src_mode = row_mode;
  assign softmax_src_phase = row_phase;
  assign softmax_dst_base = layer[119:112];
  assign softmax_dst_mode = destination_mode;
  assign softmax_dst_phase = destination_phase;
  assign softmax_queries = rows;
  assign softmax_keys = columns;
  assign softmax_multiplier = layer[63:48];

  assign layer_first_issue = issue & ~started;

  // read placement checks
  assert property (@(posedge clk) disable iff (rst)
    !(row_read & column_read & (row_bank == column_bank)));

  assert property (@(posedge clk) disable iff (rst)
    !(neighbor_read & column_read));

  assert property (@(posedge clk) disable iff (rst)
    !(row_weight_read & column_weight_read));


endmodule
