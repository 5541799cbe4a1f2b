package csid_pkg;

  // array shape
  localparam int ROWS = 8;
  localparam int COLUMNS = 3;

  // stream ports
  localparam int STREAM_WIDTH = 64;
  localparam int RING_WIDTH = 8;
  localparam int SCAN_CHAINS = 9;

  // memories
  localparam int BANK_WORDS = 256;
  localparam int BANK_ADDR_WIDTH = 8;
  localparam int WEIGHT_WORDS = 1024;

  // model limits
  localparam int MAX_LAYERS = 16;
  localparam int MAX_SCALES = 288;
  localparam int CODEBOOK_ENTRIES = 16;

  // arithmetic widths
  localparam int ACC_WIDTH = 24;
  localparam int PRODUCT_WIDTH = 17;
  localparam int MULTIPLIER_WIDTH = 16;
  localparam int SHIFT_WIDTH = 5;

  // layer operations
  localparam logic [1:0] OP_MATMUL = 2'd0;
  localparam logic [1:0] OP_CONV3 = 2'd1;
  localparam logic [1:0] OP_SOFTMAX = 2'd2;

  // eigenvector header status
  localparam logic [7:0] STATUS_OK = 8'h00;
  localparam logic [7:0] STATUS_NO_MODEL = 8'h01;
  localparam logic [7:0] STATUS_WRONG_GROUP = 8'h02;
  localparam logic [7:0] STATUS_FRAMING = 8'h03;

  // activation tensor placement
  function automatic logic tensor_bank(input logic mode, input logic phase, input logic [6:0] block);
    if (mode)
      return phase;
    return block[0] ^ phase;
  endfunction

  function automatic logic [7:0] tensor_address(input logic [7:0] base, input logic mode, input logic [7:0] line,
                                                input logic [6:0] block, input logic [3:0] blocks);
    if (mode)
      return 8'(base + line * blocks + block);
    return 8'(base + line);
  endfunction

  // from a tile's last step at the array input to its column 0 on the drain port
  localparam int ARRAY_DRAIN_LATENCY = 4;

  // softmax exponent units and normalizers, each serving ROWS / SOFTMAX_EXP_LANES queries in turn
  localparam int SOFTMAX_EXP_LANES = 2;

endpackage
