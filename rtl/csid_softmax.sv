module csid_softmax (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic         src_pair,
  input  logic [7:0]   src_base,
  input  logic         src_mode,
  input  logic         src_phase,
  input  logic [7:0]   dst_base,
  input  logic         dst_mode,
  input  logic         dst_phase,
  input  logic [6:0]   queries,
  input  logic [6:0]   keys,
  input  logic [15:0]  multiplier,
  output logic [3:0]   act_en,
  output logic [3:0]   act_we,
  output logic [31:0]  act_addr,
  output logic [255:0] act_wdata,
  input  logic [255:0] act_rdata,
  output logic         done
);

  import csid_pkg::*;

  localparam int QUERIES = ROWS / SOFTMAX_EXP_LANES;
  localparam int SLOT_WIDTH = $clog2(QUERIES);
  localparam int DIVIDE_STEPS = 16 * QUERIES;
  localparam int DIVIDE_WIDTH = $clog2(DIVIDE_STEPS);
  localparam logic [SLOT_WIDTH-1:0] LAST_SLOT = SLOT_WIDTH'(QUERIES - 1);

  // Normalize reads start this many cycles before the last quotient bit. The first product then takes its
  // reciprocal in the cycle after that bit is stored.
  localparam int NORMALIZE_LEAD = 9;

  typedef enum logic [2:0] {
    IDLE,
    MAXIMUM,
    SUMMATION,
    DIVISION,
    NORMALIZE
  } phase_t;

  localparam logic [1:0] PASS_MAXIMUM = 2'd0;
  localparam logic [1:0] PASS_SUMMATION = 2'd1;
  localparam logic [1:0] PASS_NORMALIZE = 2'd2;

  phase_t                     phase;
  logic                       source_pair;
  logic [7:0]                 source_base;
  logic                       source_mode;
  logic                       source_phase;
  logic [7:0]                 destination_base;
  logic                       destination_mode;
  logic                       destination_phase;
  logic [3:0]                 block_count;
  logic [6:0]                 key_count;
  logic [15:0]                exponent_multiplier;
  logic [5:0]                 read_key;
  logic [SLOT_WIDTH-1:0]      read_slot;
  logic [2:0]                 read_block;
  logic                       read_last_key;
  logic                       read_last_block;
  logic                       request_valid;
  logic [1:0]                 request_pass;
  logic                       request_first;
  logic                       request_last;
  logic [1:0]                 request_bank;
  logic [7:0]                 request_address;
  logic [2:0]                 tag_valid;
  logic [2:0][1:0]            tag_pass;
  logic [2:0]                 tag_first;
  logic [2:0]                 tag_last;
  logic [2:0][1:0]            tag_bank;
  logic                       arrive_valid;
  logic [1:0]                 arrive_pass;
  logic [63:0]                arrive_word;
  logic                       max_load;
  logic                       score_load;
  logic                       issue_valid;
  logic                       issue_normalize;
  logic                       issue_first;
  logic                       issue_last;
  logic [SLOT_WIDTH-1:0]      issue_slot;
  logic [6:2]                 stage_valid;
  logic [5:2]                 stage_normalize;
  logic [5:2]                 stage_first;
  logic [5:2]                 stage_last;
  logic [6:2][SLOT_WIDTH-1:0] stage_slot;
  logic                       sum_load;
  logic                       product_load;
  logic                       divide_start;
  logic                       divide_active;
  logic [DIVIDE_WIDTH-1:0]    divide_count;
  logic                       divide_first;
  logic                       divide_last;
  logic                       reciprocals_due;
  logic                       word_complete;
  logic [5:0]                 write_key;
  logic [2:0]                 write_block;
  logic                       write_last_key;
  logic                       write_valid;
  logic [1:0]                 write_bank;
  logic [7:0]                 write_address;
  logic [ROWS*8-1:0]          probabilities;

  // layer parameters
  always_ff @(posedge clk)
    if (start) begin
      source_pair <= src_pair;
      source_base <= src_base;
      source_mode <= src_mode;
      source_phase <= src_phase;
      destination_base <= dst_base;
      destination_mode <= dst_mode;
      destination_phase <= dst_phase;
      block_count <= queries[6:3];
      key_count <= keys;
      exponent_multiplier <= multiplier;
    end

  // read sequence per block: maximum, summation, division, normalize
  // summation and normalize read one key word per turn of the queries
  assign read_last_key = {1'b0, read_key} == key_count - 7'd1;
  assign read_last_block = {1'b0, read_block} == block_count - 4'd1;
  assign reciprocals_due = divide_active && divide_count == DIVIDE_WIDTH'(DIVIDE_STEPS - 1 - NORMALIZE_LEAD);

  always_ff @(posedge clk)
    if (rst) begin
      phase <= IDLE;
      read_key <= '0;
      read_slot <= '0;
      read_block <= '0;
    end else begin
      case (phase)
        IDLE:
          if (start) begin
            phase <= MAXIMUM;
            read_key <= '0;
            read_slot <= '0;
            read_block <= '0;
          end
        MAXIMUM: begin
          read_key <= read_last_key ? '0 : read_key + 6'd1;
          if (read_last_key)
            phase <= SUMMATION;
        end
        SUMMATION: begin
          read_slot <= read_slot + 1'b1;
          if (read_slot == LAST_SLOT) begin
            read_key <= read_last_key ? '0 : read_key + 6'd1;
            if (read_last_key)
              phase <= DIVISION;
          end
        end
        DIVISION:
          if (reciprocals_due)
            phase <= NORMALIZE;
        NORMALIZE: begin
          read_slot <= read_slot + 1'b1;
          if (read_slot == LAST_SLOT) begin
            read_key <= read_last_key ? '0 : read_key + 6'd1;
            if (read_last_key) begin
              read_block <= read_block + 3'd1;
              phase <= read_last_block ? IDLE : MAXIMUM;
            end
          end
        end
        default:
          phase <= IDLE;
      endcase
    end

  // read request
  always_ff @(posedge clk)
    if (rst)
      request_valid <= 1'b0;
    else
      request_valid <= phase == MAXIMUM || ((phase == SUMMATION || phase == NORMALIZE) && read_slot == '0);

  always_ff @(posedge clk) begin
    request_pass <= phase == MAXIMUM ? PASS_MAXIMUM : phase == SUMMATION ? PASS_SUMMATION : PASS_NORMALIZE;
    request_first <= read_key == '0;
    request_last <= read_last_key;
    request_bank <= {source_pair, tensor_bank(source_mode, source_phase, 7'(read_block))};
    request_address <= tensor_address(source_base, source_mode, 8'(read_key), 7'(read_block), block_count);
  end

  // read data return three cycles after the request
  always_ff @(posedge clk)
    if (rst)
      tag_valid <= '0;
    else
      tag_valid <= {tag_valid[1:0], request_valid};

  always_ff @(posedge clk) begin
    tag_pass <= {tag_pass[1:0], request_pass};
    tag_first <= {tag_first[1:0], request_first};
    tag_last <= {tag_last[1:0], request_last};
    tag_bank <= {tag_bank[1:0], request_bank};
  end

  assign arrive_valid = tag_valid[2];
  assign arrive_pass = tag_pass[2];
  assign arrive_word = act_rdata[64*tag_bank[2] +: 64];
  assign max_load = arrive_valid && arrive_pass == PASS_MAXIMUM;
  assign score_load = arrive_valid && arrive_pass != PASS_MAXIMUM;

  // query turns, one query of each lane a cycle after a word arrives
  always_ff @(posedge clk)
    if (rst) begin
      issue_valid <= 1'b0;
      issue_slot <= '0;
    end else if (score_load) begin
      issue_valid <= 1'b1;
      issue_slot <= '0;
    end else if (issue_valid) begin
      issue_valid <= issue_slot != LAST_SLOT;
      issue_slot <= issue_slot + 1'b1;
    end

  always_ff @(posedge clk)
    if (score_load) begin
      issue_normalize <= arrive_pass == PASS_NORMALIZE;
      issue_first <= tag_first[2];
      issue_last <= tag_last[2];
    end

  // exponent pipeline, shared by both lanes
  always_ff @(posedge clk)
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[5] & stage_normalize[5], stage_valid[4:2], issue_valid};

  always_ff @(posedge clk) begin
    stage_normalize <= {stage_normalize[4:2], issue_normalize};
    stage_first <= {stage_first[4:2], issue_first};
    stage_last <= {stage_last[4:2], issue_last};
    stage_slot <= {stage_slot[5:2], issue_slot};
  end

  assign sum_load = stage_valid[5] & ~stage_normalize[5];
  assign product_load = stage_valid[5] & stage_normalize[5];
  assign divide_start = sum_load & stage_last[5] & stage_slot[5] == LAST_SLOT;

  // reciprocals, 16 steps for each query of a lane, with the step flags registered ahead of the divider
  always_ff @(posedge clk)
    if (rst) begin
      divide_active <= 1'b0;
      divide_count <= '0;
      divide_first <= 1'b0;
      divide_last <= 1'b0;
    end else if (divide_start) begin
      divide_active <= 1'b1;
      divide_count <= '0;
      divide_first <= 1'b1;
      divide_last <= 1'b0;
    end else if (divide_active) begin
      divide_active <= divide_count != DIVIDE_WIDTH'(DIVIDE_STEPS - 1);
      divide_count <= divide_count + 1'b1;
      divide_first <= divide_count[3:0] == 4'd15;
      divide_last <= divide_count[3:0] == 4'd14;
    end

  for (genvar lane = 0; lane < SOFTMAX_EXP_LANES; lane++) begin : g_lane
    csid_softmax_lane u_lane (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .scores           (arrive_word[8*QUERIES*lane +: 8*QUERIES]),
      .multiplier       (exponent_multiplier),
      .max_load         (max_load),
      .max_first        (tag_first[2]),
      .score_load       (score_load),
      .slot             (issue_slot),
      .difference_load  (issue_valid),
      .scale_load       (stage_valid[2]),
      .table_load       (stage_valid[3]),
      .exponent_load    (stage_valid[4]),
      .sum_load         (sum_load),
      .sum_first        (stage_first[5]),
      .divide_step      (divide_active),
      .divide_first     (divide_first),
      .divide_last      (divide_last),
      .product_load     (product_load),
      .probability_load (stage_valid[6]),
      .probabilities    (probabilities[8*QUERIES*lane +: 8*QUERIES])
    );
  end

  // write request, one word of P after the last query turn of a key
  assign word_complete = stage_valid[6] && stage_slot[6] == LAST_SLOT;
  assign write_last_key = {1'b0, write_key} == key_count - 7'd1;

  always_ff @(posedge clk)
    if (rst) begin
      write_valid <= 1'b0;
      done <= 1'b0;
      write_key <= '0;
      write_block <= '0;
    end else begin
      write_valid <= word_complete;
      done <= word_complete && write_last_key && {1'b0, write_block} == block_count - 4'd1;
      if (start) begin
        write_key <= '0;
        write_block <= '0;
      end else if (word_complete) begin
        write_key <= write_last_key ? '0 : write_key + 6'd1;
        if (write_last_key)
          write_block <= write_block + 3'd1;
      end
    end

  always_ff @(posedge clk)
    if (word_complete) begin
      write_bank <= {~source_pair, tensor_bank(destination_mode, destination_phase, 7'(write_block))};
      write_address <= tensor_address(destination_base, destination_mode, 8'(write_key), 7'(write_block),
                                      block_count);
    end

  // bank requests
  always_comb
    for (int bank = 0; bank < 4; bank++) begin
      act_en[bank] = (request_valid && request_bank == 2'(bank)) || (write_valid && write_bank == 2'(bank));
      act_we[bank] = write_valid && write_bank == 2'(bank);
      act_addr[8*bank +: 8] = (request_valid && request_bank == 2'(bank)) ? request_address
                              : act_we[bank] ? write_address : 8'd0;
      act_wdata[64*bank +: 64] = act_we[bank] ? probabilities : 64'd0;
    end

  start_when_idle: assert property (@(posedge clk) disable iff (rst)
    start |-> phase == IDLE && !request_valid && tag_valid == '0 && !issue_valid && stage_valid == '0
              && !divide_active
              && !write_valid);

  reciprocals_ready: assert property (@(posedge clk) disable iff (rst)
    product_load |-> !divide_active && !divide_start);

  arrivals_spaced: assert property (@(posedge clk) disable iff (rst)
    score_load && issue_valid |-> issue_slot == LAST_SLOT);

endmodule
