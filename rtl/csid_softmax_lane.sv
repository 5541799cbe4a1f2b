module csid_softmax_lane (
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     scan_en,
  input  logic [csid_pkg::ROWS/csid_pkg::SOFTMAX_EXP_LANES*8-1:0] scores,
  input  logic [15:0]                              multiplier,
  input  logic                                     max_load,
  input  logic                                     max_first,
  input  logic                                     score_load,
  input  logic [$clog2(csid_pkg::ROWS/csid_pkg::SOFTMAX_EXP_LANES)-1:0] slot,
  input  logic                                     difference_load,
  input  logic                                     scale_load,
  input  logic                                     table_load,
  input  logic                                     exponent_load,
  input  logic                                     sum_load,
  input  logic                                     sum_first,
  input  logic                                     divide_step,
  input  logic                                     divide_first,
  input  logic                                     divide_last,
  input  logic                                     product_load,
  input  logic                                     probability_load,
  output logic [csid_pkg::ROWS/csid_pkg::SOFTMAX_EXP_LANES*8-1:0] probabilities
);

  import csid_pkg::*;

  localparam int QUERIES = ROWS / SOFTMAX_EXP_LANES;

  logic                     max_clk;
  logic                     score_clk;
  logic                     front_clk;
  logic                     back_clk;
  logic                     sum_clk;
  logic                     divide_clk;
  logic                     reciprocal_clk;
  logic                     normalize_clk;
  logic signed [7:0]        row_max [QUERIES];
  logic [7:0]               score [QUERIES];
  logic [7:0]               difference;
  logic [23:0]              scaled;
  logic                     scaled_overflow;
  logic [3:0]               scaled_whole;
  logic [11:0]              scaled_fraction;
  logic [15:0]              table_value;
  logic [9:0]               table_delta;
  logic [16:0]              step;
  logic [15:0]              table_entry;
  logic [9:0]               table_interpolation;
  logic [3:0]               table_whole;
  logic                     table_overflow;
  logic [15:0]              fraction_power;
  logic [15:0]              exponent;
  logic [21:0]              sum [QUERIES];
  logic [21:0]              sum_next;
  logic [21:0]              remainder;
  logic [21:0]              partial;
  logic [22:0]              trial;
  logic [QUERIES*16-1:0]    reciprocals;
  logic [15:0]              reciprocal;
  logic [3:0][19:0]         product;
  logic [31:0]              rounded;

  // pass 1: row maxima of all queries at once
  csid_clock_gate u_max_gate (
    .clk         (clk),
    .enable      (rst | max_load),
    .test_enable (scan_en),
    .gated_clk   (max_clk)
  );

  for (genvar query = 0; query < QUERIES; query++) begin : g_query
    always_ff @(posedge max_clk)
      if (max_first || $signed(scores[8*query +: 8]) > row_max[query])
        row_max[query] <= scores[8*query +: 8];
  end

  // scores of one key, held while the queries take turns
  csid_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (rst | score_load),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  always_ff @(posedge score_clk)
    for (int query = 0; query < QUERIES; query++)
      score[query] <= scores[8*query +: 8];

  // exponent: difference and scaling
  csid_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (rst | difference_load | scale_load),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  assign scaled = difference * multiplier;

  always_ff @(posedge front_clk) begin
    difference <= row_max[slot] - score[slot];
    scaled_overflow <= |scaled[23:16];
    scaled_whole <= scaled[15:12];
    scaled_fraction <= scaled[11:0];
  end

  // exponent: table, interpolation and shift
  // entries are floor(32768 * 2^(-i/32) + 0.5), and each delta is entry i minus entry i+1 with entry 32 = 16384,
  // from: python3 -c "import math; t=[math.floor(32768*2**(-i/32)+0.5) for i in range(32)]+[16384]; print(t)"
  always_comb
    case (scaled_fraction[11:7])
      5'd0:  begin table_value = 16'd32768; table_delta = 10'd702; end
      5'd1:  begin table_value = 16'd32066; table_delta = 10'd687; end
      5'd2:  begin table_value = 16'd31379; table_delta = 10'd673; end
      5'd3:  begin table_value = 16'd30706; table_delta = 10'd658; end
      5'd4:  begin table_value = 16'd30048; table_delta = 10'd643; end
      5'd5:  begin table_value = 16'd29405; table_delta = 10'd631; end
      5'd6:  begin table_value = 16'd28774; table_delta = 10'd616; end
      5'd7:  begin table_value = 16'd28158; table_delta = 10'd604; end
      5'd8:  begin table_value = 16'd27554; table_delta = 10'd590; end
      5'd9:  begin table_value = 16'd26964; table_delta = 10'd578; end
      5'd10: begin table_value = 16'd26386; table_delta = 10'd565; end
      5'd11: begin table_value = 16'd25821; table_delta = 10'd553; end
      5'd12: begin table_value = 16'd25268; table_delta = 10'd542; end
      5'd13: begin table_value = 16'd24726; table_delta = 10'd530; end
      5'd14: begin table_value = 16'd24196; table_delta = 10'd518; end
      5'd15: begin table_value = 16'd23678; table_delta = 10'd508; end
      5'd16: begin table_value = 16'd23170; table_delta = 10'd496; end
      5'd17: begin table_value = 16'd22674; table_delta = 10'd486; end
      5'd18: begin table_value = 16'd22188; table_delta = 10'd475; end
      5'd19: begin table_value = 16'd21713; table_delta = 10'd466; end
      5'd20: begin table_value = 16'd21247; table_delta = 10'd455; end
      5'd21: begin table_value = 16'd20792; table_delta = 10'd445; end
      5'd22: begin table_value = 16'd20347; table_delta = 10'd436; end
      5'd23: begin table_value = 16'd19911; table_delta = 10'd427; end
      5'd24: begin table_value = 16'd19484; table_delta = 10'd418; end
      5'd25: begin table_value = 16'd19066; table_delta = 10'd408; end
      5'd26: begin table_value = 16'd18658; table_delta = 10'd400; end
      5'd27: begin table_value = 16'd18258; table_delta = 10'd391; end
      5'd28: begin table_value = 16'd17867; table_delta = 10'd383; end
      5'd29: begin table_value = 16'd17484; table_delta = 10'd375; end
      5'd30: begin table_value = 16'd17109; table_delta = 10'd366; end
      default: begin table_value = 16'd16743; table_delta = 10'd359; end
    endcase

  assign step = table_delta * scaled_fraction[6:0];
  assign fraction_power = table_entry - 16'(table_interpolation);

  csid_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (rst | table_load | exponent_load),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge back_clk) begin
    table_entry <= table_value;
    table_interpolation <= step[16:7];
    table_whole <= scaled_whole;
    table_overflow <= scaled_overflow;
    exponent <= table_overflow ? '0 : fraction_power >> table_whole;
  end

  // pass 2: exponent sums
  // The sums rotate by one query on every exponent, so one adder serves the lane. The divider rotates them
  // again at the end of each reciprocal, and sum[0] is always the query being summed or divided.
  csid_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (rst | sum_load | (divide_step & divide_last)),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  assign sum_next = sum_load ? (sum_first ? '0 : sum[0]) + 22'(exponent) : sum[0];

  always_ff @(posedge sum_clk) begin
    for (int query = 0; query < QUERIES - 1; query++)
      sum[query] <= sum[query + 1];
    sum[QUERIES-1] <= sum_next;
  end

  // reciprocals (2^31 - 1) / sum, one quotient bit a cycle, queries in turn
  // the dividend's upper 15 bits are 32767, below any sum, and every later dividend bit is a one
  csid_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (rst | divide_step),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  assign partial = divide_first ? 22'h007fff : remainder;
  assign trial = {partial, 1'b1} - {1'b0, sum[0]};

  always_ff @(posedge divide_clk)
    remainder <= trial[22] ? {partial[20:0], 1'b1} : trial[21:0];

  // Quotient bits shift in from the bottom, so query 0 ends at the top. Each product then rotates the
  // reciprocals by one query, which keeps the multiplier operand free of a select.
  csid_clock_gate u_reciprocal_gate (
    .clk         (clk),
    .enable      (rst | divide_step | product_load),
    .test_enable (scan_en),
    .gated_clk   (reciprocal_clk)
  );

  assign reciprocal = reciprocals[QUERIES*16-1 -: 16];

  always_ff @(posedge reciprocal_clk)
    if (divide_step)
      reciprocals <= {reciprocals[QUERIES*16-2:0], ~trial[22]};
    else
      reciprocals <= {reciprocals[QUERIES*16-17:0], reciprocal};

  // pass 3: normalize
  // the 16 x 16 product is registered as four 16 x 4 partial products to meet the cycle
  csid_clock_gate u_normalize_gate (
    .clk         (clk),
    .enable      (rst | product_load | probability_load),
    .test_enable (scan_en),
    .gated_clk   (normalize_clk)
  );

  assign rounded = 32'(product[0]) + (32'(product[1]) << 4) + (32'(product[2]) << 8) + (32'(product[3]) << 12)
                   + 32'h0040_0000;

  always_ff @(posedge normalize_clk) begin
    if (product_load)
      for (int part = 0; part < 4; part++)
        product[part] <= exponent * reciprocal[4*part +: 4];
    if (probability_load)
      probabilities <= {rounded[31] ? 8'hff : rounded[30:23], probabilities[QUERIES*8-1:8]};
  end

endmodule
