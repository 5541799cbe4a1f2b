module csid_requant_lane_equiv_tb;

  import csid_pkg::*;

  localparam int SHIFTS = 1 << SHIFT_WIDTH;
  localparam int CORNERS = 12;
  localparam int REPORTED = 10;

  localparam logic [ACC_WIDTH-1:0] ACC_CORNER [CORNERS] = '{
    24'h800000, 24'h800001, 24'h7fffff, 24'h7ffffe, 24'h000000, 24'h000001,
    24'hffffff, 24'h400000, 24'hc00000, 24'h3fffff, 24'h555555, 24'haaaaaa
  };

  localparam logic [MULTIPLIER_WIDTH-1:0] MULTIPLIER_CORNER [CORNERS] = '{
    16'h0000, 16'h0001, 16'hffff, 16'h8000, 16'h7fff, 16'h8001,
    16'haaaa, 16'h5555, 16'hcccc, 16'h3333, 16'h0002, 16'hfffe
  };

  logic                        clk = 1'b0;
  logic                        rst = 1'b1;
  logic                        scan_en = 1'b0;
  logic                        in_valid = 1'b0;
  logic                        product_valid = 1'b0;
  logic                        sum_valid = 1'b0;
  logic [ACC_WIDTH-1:0]        acc = '0;
  logic [MULTIPLIER_WIDTH-1:0] multiplier = '0;
  logic [SHIFT_WIDTH-1:0]      shift = '0;
  logic                        out16 = 1'b0;
  logic                        relu = 1'b0;
  logic [15:0]                 gold_result;
  logic [15:0]                 result;

  csid_requant_lane_gold u_gold (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .product_valid (product_valid),
    .sum_valid     (sum_valid),
    .acc           (acc),
    .multiplier    (multiplier),
    .shift         (shift),
    .out16         (out16),
    .relu          (relu),
    .result        (gold_result)
  );

  csid_requant_lane u_lane (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .product_valid (product_valid),
    .sum_valid     (sum_valid),
    .acc           (acc),
    .multiplier    (multiplier),
    .shift         (shift),
    .out16         (out16),
    .relu          (relu),
    .result        (result)
  );

  always #1 clk = ~clk;

  // operands held by each stage, for the mismatch report and the corner counts
  typedef struct packed {
    logic [ACC_WIDTH-1:0]        acc;
    logic [MULTIPLIER_WIDTH-1:0] multiplier;
    logic [SHIFT_WIDTH-1:0]      shift;
    logic                        out16;
    logic                        relu;
  } operands_t;

  operands_t product_stage;
  operands_t sum_stage;
  operands_t result_stage;
  logic [2:0] loaded = '0;

  longint unsigned cycles = 16000000;
  longint unsigned elapsed = 0;
  longint unsigned comparisons = 0;
  longint unsigned ties = 0;
  longint unsigned saturated = 0;
  longint unsigned errors = 0;
  int              mode = 0;
  int              reset_left = 0;
  int              scan_left = 0;

  function automatic logic [MULTIPLIER_WIDTH-1:0] nonzero_multiplier();
    logic [MULTIPLIER_WIDTH-1:0] value;
    case ($urandom_range(3))
      0: value = MULTIPLIER_WIDTH'(1) << $urandom_range(MULTIPLIER_WIDTH - 1);
      1: value = MULTIPLIER_CORNER[$urandom_range(CORNERS - 1)];
      default: value = MULTIPLIER_WIDTH'($urandom);
    endcase
    return value == '0 ? MULTIPLIER_WIDTH'(1) : value;
  endfunction

  // tie: the dropped bits of the product are exactly one half
  task automatic draw_tie();
    int zeros;
    int drop;
    multiplier = nonzero_multiplier();
    zeros = 0;
    while (!multiplier[zeros])
      zeros++;
    drop = $urandom_range(1, ACC_WIDTH);
    if (zeros + drop > SHIFTS - 1)
      drop = SHIFTS - 1 - zeros;
    shift = SHIFT_WIDTH'(zeros + drop);
    acc = ACC_WIDTH'($urandom);
    acc = (acc & ~((ACC_WIDTH'(1) << drop) - 1)) | (ACC_WIDTH'(1) << (drop - 1));
  endtask

  // saturation: a product that rounds to either side of an int8 or int16 limit
  task automatic draw_limit();
    longint limit;
    longint half;
    longint offset;
    longint target;
    longint operand;
    int     places;
    case ($urandom_range(3))
      0: limit = out16 ? 32767 : 127;
      1: limit = out16 ? 32768 : 128;
      2: limit = out16 ? -32768 : -128;
      default: limit = out16 ? -32769 : -129;
    endcase
    places = $urandom_range(SHIFTS - 1);
    half = places == 0 ? 0 : longint'(1) << (places - 1);
    case ($urandom_range(5))
      0: offset = 0;
      1: offset = half - 1;
      2: offset = half;
      3: offset = half + 1;
      4: offset = -half;
      default: offset = longint'($urandom) & ((longint'(1) << places) - 1);
    endcase
    multiplier = nonzero_multiplier();
    shift = SHIFT_WIDTH'(places);
    target = (limit <<< places) + offset;
    operand = target / longint'(multiplier) + longint'($urandom_range(2)) - 1;
    if (operand >= -(longint'(1) << (ACC_WIDTH - 1)) && operand < (longint'(1) << (ACC_WIDTH - 1)))
      acc = ACC_WIDTH'(operand);
    else
      acc = ACC_CORNER[$urandom_range(3)];
  endtask

  task automatic draw_operands();
    int kind;
    kind = $urandom_range(99);
    if (kind < 40) begin
      acc = ACC_WIDTH'($urandom);
      multiplier = MULTIPLIER_WIDTH'($urandom);
      shift = SHIFT_WIDTH'($urandom);
    end else if (kind < 50) begin
      acc = ACC_CORNER[$urandom_range(CORNERS - 1)];
      multiplier = MULTIPLIER_CORNER[$urandom_range(CORNERS - 1)];
      shift = SHIFT_WIDTH'($urandom);
    end else if (kind < 65) begin
      draw_tie();
    end else if (kind < 85) begin
      draw_limit();
    end else if (kind < 92) begin
      acc = ACC_WIDTH'($urandom_range(8)) - ACC_WIDTH'(4);
      multiplier = MULTIPLIER_WIDTH'($urandom_range(3));
      shift = SHIFT_WIDTH'($urandom_range(3));
    end else begin
      acc = ACC_WIDTH'($urandom);
      multiplier = {MULTIPLIER_WIDTH / 4{4'($urandom_range(15))}};
      shift = SHIFT_WIDTH'($urandom);
    end
  endtask

  // enables for the coming edge by traffic mode
  task automatic draw_enables();
    if ($urandom_range(999) == 0)
      mode = $urandom_range(3);
    case (mode)
      0: {in_valid, product_valid, sum_valid} = 3'b111;
      1: {in_valid, product_valid, sum_valid} = {1'($urandom_range(3) != 0), in_valid, product_valid};
      2: {in_valid, product_valid, sum_valid} = 3'($urandom);
      default: {in_valid, product_valid, sum_valid} = {1'($urandom_range(7) == 0), in_valid, product_valid};
    endcase
    if (reset_left == 0 && $urandom_range(4999) == 0)
      reset_left = $urandom_range(1, 18);
    rst = reset_left != 0;
    if (reset_left != 0)
      reset_left--;
    if (scan_left == 0 && $urandom_range(1999) == 0)
      scan_left = $urandom_range(1, 8);
    scan_en = scan_left != 0;
    if (scan_left != 0)
      scan_left--;
  endtask

  // stage loads at the coming edge
  task automatic track_loads();
    logic product_load;
    logic sum_load;
    logic result_load;
    product_load = rst | scan_en | in_valid;
    sum_load = rst | scan_en | product_valid;
    result_load = rst | scan_en | sum_valid;
    if (result_load) begin
      result_stage = sum_stage;
      result_stage.out16 = out16;
      result_stage.relu = relu;
      if (loaded[1])
        count_corners(result_stage);
    end
    if (sum_load)
      sum_stage = product_stage;
    if (product_load)
      product_stage = '{acc, multiplier, shift, 1'b0, 1'b0};
    loaded = {loaded[2] | (loaded[1] & result_load), loaded[1] | (loaded[0] & sum_load), loaded[0] | product_load};
  endtask

  task automatic count_corners(input operands_t stage);
    longint product;
    longint quotient;
    longint remainder;
    longint half;
    product = longint'($signed(stage.acc)) * longint'(stage.multiplier);
    quotient = product >>> stage.shift;
    remainder = product - (quotient <<< stage.shift);
    half = stage.shift == 0 ? 0 : longint'(1) << (stage.shift - 1);
    if (stage.shift != 0 && remainder == half)
      ties++;
    if (stage.shift != 0 && (remainder > half || (remainder == half && quotient[0])))
      quotient++;
    if (stage.out16 ? (quotient > 32767 || quotient < -32768) : (quotient > 127 || quotient < -128))
      saturated++;
  endtask

  task automatic step();
    @(negedge clk);
    elapsed++;
    if (loaded[2]) begin
      comparisons++;
      if (result !== gold_result) begin
        errors++;
        if (errors <= REPORTED)
          $display("FAIL cycle %0d: result %h, release 1.3 %h, acc %h multiplier %h shift %0d out16 %b relu %b",
                   elapsed, result, gold_result, result_stage.acc, result_stage.multiplier, result_stage.shift,
                   result_stage.out16, result_stage.relu);
        if (errors == REPORTED)
          close();
      end
    end
  endtask

  task automatic close();
    if (errors != 0 || comparisons == 0) begin
      $display("FAIL csid_requant_lane_equiv_tb: %0d cycles, %0d comparisons, %0d ties, %0d saturated, %0d errors",
               cycles, comparisons, ties, saturated, errors);
      $fatal(1, "csid_requant_lane_equiv_tb failed");
    end
    $display("PASS csid_requant_lane_equiv_tb: %0d cycles, %0d comparisons, %0d ties, %0d saturated, %0d errors",
             cycles, comparisons, ties, saturated, errors);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));

    // reset from a random start state
    repeat (18) begin
      track_loads();
      step();
    end
    rst = 1'b0;

    // every shift against the corner operands, held three cycles so that the format reaches the last stage
    {in_valid, product_valid, sum_valid} = 3'b111;
    for (int s = 0; s < SHIFTS; s++)
      for (int a = 0; a < CORNERS; a++)
        for (int m = 0; m < CORNERS; m++)
          for (int format = 0; format < 4; format++) begin
            acc = ACC_CORNER[a];
            multiplier = MULTIPLIER_CORNER[m];
            shift = SHIFT_WIDTH'(s);
            {out16, relu} = 2'(format);
            repeat (3) begin
              track_loads();
              step();
            end
          end

    // random traffic with directed corners
    for (longint unsigned cycle = 0; cycle < cycles; cycle++) begin
      draw_operands();
      draw_enables();
      if ($urandom_range(7) == 0)
        out16 = ~out16;
      relu = 1'($urandom);
      track_loads();
      step();
    end

    close();
  end

endmodule
