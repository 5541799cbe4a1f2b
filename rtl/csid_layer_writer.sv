module csid_layer_writer #(
  parameter int COLUMNS = csid_pkg::COLUMNS
) (
  input  logic                                                 clk,
  input  logic                                                 rst,

  // tile records from the sequencer
  input  logic                                                 tile_push,
  input  logic [8:0]                                           tile_scale_base,
  input  logic                                                 tile_lane_scale,
  input  logic                                                 tile_pair,
  input  logic                                                 tile_bank,
  input  logic [7:0]                                           tile_address,
  input  logic [3:0]                                           tile_address_step,
  input  logic                                                 tile_out16,
  input  logic                                                 tile_relu,
  input  logic [COLUMNS-1:0]                                   tile_columns,
  input  logic                                                 tile_last,
  output logic                                                 tile_ready,

  // array input and drain port
  input  logic                                                 step_valid,
  input  logic                                                 step_last,
  input  logic                                                 drain_valid,
  input  logic [csid_pkg::ROWS*csid_pkg::ACC_WIDTH-1:0]        drain_data,

  // scale read port
  output logic [8:0]                                           scale_index,
  input  logic [20:0]                                          scale_data,

  // requantizer
  output logic                                                 requant_valid,
  output logic [csid_pkg::ROWS*csid_pkg::ACC_WIDTH-1:0]        requant_acc,
  output logic [csid_pkg::ROWS*csid_pkg::MULTIPLIER_WIDTH-1:0] requant_multiplier,
  output logic [csid_pkg::ROWS*csid_pkg::SHIFT_WIDTH-1:0]      requant_shift,
  output logic                                                 requant_out16,
  output logic                                                 requant_relu,
  input  logic                                                 result_valid,
  input  logic [csid_pkg::ROWS*16-1:0]                         result_data,

  // activation bank writes
  output logic [3:0]                                           act_en,
  output logic [3:0]                                           act_we,
  output logic [31:0]                                          act_addr,
  output logic [255:0]                                         act_wdata,

  // layer events
  output logic                                                 layer_written,
  output logic                                                 layer_drained
);

  import csid_pkg::*;

  localparam int RECORD_DEPTH = 4;
  localparam int SCALE_WIDTH = MULTIPLIER_WIDTH + SHIFT_WIDTH;
  localparam int REQUANT_LATENCY = 3;

  typedef struct packed {
    logic [8:0]         scale_base;
    logic               lane_scale;
    logic               pair;
    logic               bank;
    logic [7:0]         address;
    logic [3:0]         address_step;
    logic               out16;
    logic               relu;
    logic [COLUMNS-1:0] columns;
    logic               last;
  } tile_record_t;

  // tile record queue
  tile_record_t     records [RECORD_DEPTH];
  tile_record_t     pushed;
  tile_record_t     head;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       record_count;
  logic             copy;

  assign pushed = '{scale_base: tile_scale_base, lane_scale: tile_lane_scale, pair: tile_pair,
                    bank: tile_bank, address: tile_address, address_step: tile_address_step,
                    out16: tile_out16, relu: tile_relu, columns: tile_columns, last: tile_last};
  assign head = records[read_pointer];

  always_ff @(posedge clk) begin
    if (tile_push)
      records[write_pointer] <= pushed;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      record_count <= 3'd0;
    end else begin
      if (tile_push)
        write_pointer <= write_pointer + 2'd1;
      if (copy)
        read_pointer <= read_pointer + 2'd1;
      record_count <= record_count + 3'(tile_push) - 3'(copy);
    end
  end

  assign tile_ready = record_count < 3'(RECORD_DEPTH);

  // first drain of a tile, ARRAY_DRAIN_LATENCY after its last step
  logic [ARRAY_DRAIN_LATENCY-1:0] drain_ahead;

  assign drain_ahead[0] = step_valid & step_last;

  for (genvar stage = 1; stage < ARRAY_DRAIN_LATENCY; stage++) begin : g_drain_ahead
    always_ff @(posedge clk) begin
      if (rst)
        drain_ahead[stage] <= 1'b0;
      else
        drain_ahead[stage] <= drain_ahead[stage-1];
    end
  end

  assign copy = drain_ahead[ARRAY_DRAIN_LATENCY-1];

  // scale fetch into the next set
  logic [SCALE_WIDTH-1:0] next_scales [ROWS];
  logic                   next_ready;
  logic                   fetch_valid;
  logic [2:0]             fetch_slot;
  logic                   lookup_valid;
  logic [2:0]             lookup_slot;
  logic                   capture_valid;
  logic [2:0]             capture_slot;
  logic [2:0]             fetch_last;
  logic                   fetch_start;

  assign fetch_last = head.lane_scale ? 3'(ROWS - 1) : 3'(COLUMNS - 1);
  assign fetch_start = (record_count != 3'd0) & ~next_ready & ~fetch_valid & ~lookup_valid & ~capture_valid & ~copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      lookup_valid <= 1'b0;
      capture_valid <= 1'b0;
      next_ready <= 1'b0;
      scale_index <= 9'd0;
      fetch_slot <= 3'd0;
      lookup_slot <= 3'd0;
      capture_slot <= 3'd0;
    end else begin
      lookup_valid <= fetch_valid;
      lookup_slot <= fetch_slot;
      capture_valid <= lookup_valid;
      capture_slot <= lookup_slot;
      if (fetch_start) begin
        fetch_valid <= 1'b1;
        fetch_slot <= 3'd0;
        scale_index <= head.scale_base;
      end else if (fetch_valid & (fetch_slot == fetch_last)) begin
        fetch_valid <= 1'b0;
      end else if (fetch_valid) begin
        fetch_slot <= fetch_slot + 3'd1;
        scale_index <= scale_index + 9'd1;
      end
      if (copy)
        next_ready <= 1'b0;
      else if (capture_valid & (capture_slot == fetch_last))
        next_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid)
      next_scales[capture_slot] <= scale_data;
  end

  // drain set and the tile being drained
  logic [SCALE_WIDTH-1:0] drain_scales [ROWS];
  logic [SCALE_WIDTH-1:0] lane_scales [ROWS];
  tile_record_t           draining;
  logic [COLUMNS-1:0]     columns_left;
  logic [7:0]             column_address;
  logic [$clog2(COLUMNS+1)-1:0] drain_column;
  logic                   column_real;
  logic                   column_final;

  always_ff @(posedge clk) begin
    if (copy) begin
      draining <= head;
      columns_left <= head.columns;
      column_address <= head.address;
      for (int lane = 0; lane < ROWS; lane++)
        drain_scales[lane] <= next_scales[lane];
    end else if (drain_valid) begin
      columns_left <= columns_left >> 1;
      column_address <= column_address + 8'(draining.address_step);
      if (!draining.lane_scale) begin
        for (int lane = 0; lane < ROWS - 1; lane++)
          drain_scales[lane] <= drain_scales[lane+1];
      end
    end
  end

  // Each lane's scale sits in a register of its own, so no select or broadcast
  // lies between these registers and the requantizer's multipliers.
  always_ff @(posedge clk) begin
    if (copy) begin
      for (int lane = 0; lane < ROWS; lane++)
        lane_scales[lane] <= head.lane_scale ? next_scales[lane] : next_scales[0];
    end else if (drain_valid & !draining.lane_scale) begin
      for (int lane = 0; lane < ROWS; lane++)
        lane_scales[lane] <= drain_scales[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      drain_column <= '0;
    else if (copy)
      drain_column <= '0;
    else if (drain_valid)
      drain_column <= drain_column + 1'b1;
  end

  assign column_real = drain_valid & columns_left[0];
  assign column_final = draining.last & ((columns_left >> 1) == '0);
  assign layer_drained = drain_valid & draining.last & (drain_column == $bits(drain_column)'(COLUMNS - 1));

  // requantizer input
  assign requant_valid = column_real;
  assign requant_acc = drain_data;
  assign requant_out16 = draining.out16;
  assign requant_relu = draining.relu;

  always_comb begin
    for (int lane = 0; lane < ROWS; lane++) begin
      requant_multiplier[MULTIPLIER_WIDTH*lane +: MULTIPLIER_WIDTH] = lane_scales[lane][MULTIPLIER_WIDTH-1:0];
      requant_shift[SHIFT_WIDTH*lane +: SHIFT_WIDTH] = lane_scales[lane][SCALE_WIDTH-1:MULTIPLIER_WIDTH];
    end
  end

  // write placement alongside the requantizer
  logic [REQUANT_LATENCY-1:0] write_valid;
  logic [REQUANT_LATENCY-1:0] write_final;
  logic                       write_pair [REQUANT_LATENCY];
  logic                       write_bank [REQUANT_LATENCY];
  logic                       write_out16 [REQUANT_LATENCY];
  logic [7:0]                 write_address [REQUANT_LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= '0;
      write_final <= '0;
    end else begin
      write_valid <= {write_valid[REQUANT_LATENCY-2:0], column_real};
      write_final <= {write_final[REQUANT_LATENCY-2:0], column_real & column_final};
    end
  end

  always_ff @(posedge clk) begin
    if (column_real) begin
      write_pair[0] <= draining.pair;
      write_bank[0] <= draining.bank;
      write_out16[0] <= draining.out16;
      write_address[0] <= column_address;
    end
    for (int stage = 1; stage < REQUANT_LATENCY; stage++) begin
      if (write_valid[stage-1]) begin
        write_pair[stage] <= write_pair[stage-1];
        write_bank[stage] <= write_bank[stage-1];
        write_out16[stage] <= write_out16[stage-1];
        write_address[stage] <= write_address[stage-1];
      end
    end
  end

  // bank requests, int16 high bytes to the other bank of the pair
  logic        result_write;
  logic [1:0]  low_bank;
  logic [1:0]  high_bank;
  logic [63:0] low_bytes;
  logic [63:0] high_bytes;

  assign result_write = write_valid[REQUANT_LATENCY-1];
  assign low_bank = {write_pair[REQUANT_LATENCY-1], write_bank[REQUANT_LATENCY-1]};
  assign high_bank = {write_pair[REQUANT_LATENCY-1], ~write_bank[REQUANT_LATENCY-1]};

  always_comb begin
    for (int lane = 0; lane < ROWS; lane++) begin
      low_bytes[8*lane +: 8] = result_data[16*lane +: 8];
      high_bytes[8*lane +: 8] = result_data[16*lane+8 +: 8];
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      act_en[b] = 1'b0;
      act_addr[8*b +: 8] = 8'd0;
      act_wdata[64*b +: 64] = 64'd0;
      if (result_write & (low_bank == 2'(b))) begin
        act_en[b] = 1'b1;
        act_addr[8*b +: 8] = write_address[REQUANT_LATENCY-1];
        act_wdata[64*b +: 64] = low_bytes;
      end else if (result_write & write_out16[REQUANT_LATENCY-1] & (high_bank == 2'(b))) begin
        act_en[b] = 1'b1;
        act_addr[8*b +: 8] = write_address[REQUANT_LATENCY-1];
        act_wdata[64*b +: 64] = high_bytes;
      end
    end
  end

  assign act_we = act_en;
  assign layer_written = result_write & write_final[REQUANT_LATENCY-1];

  // the tile's scales must be in place when its first column drains
  assert property (@(posedge clk) disable iff (rst)
    copy |-> next_ready && record_count != 3'd0);

  assert property (@(posedge clk) disable iff (rst)
    result_valid == result_write);

  assert property (@(posedge clk) disable iff (rst)
    !(tile_push & (record_count == 3'(RECORD_DEPTH))));

endmodule
