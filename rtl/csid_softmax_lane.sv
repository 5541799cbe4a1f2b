module csid_softmax_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [7:0]  score,
  input  logic [15:0] multiplier,
  input  logic        max_load,
  input  logic        max_first,
  input  logic        difference_load,
  input  logic        scale_load,
  input  logic        table_load,
  input  logic        exponent_load,
  input  logic        sum_load,
  input  logic        sum_first,
  input  logic        divide_start,
  input  logic        divide_step,
  input  logic        product_load,
  input  logic        probability_load,
  output logic [7:0]  probability
);

  logic               max_clk;
  logic               front_clk;
  logic               back_clk;
  logic               sum_clk;
  logic               divide_clk;
  logic               normalize_clk;
  logic signed [7:0]  row_max;
  logic [7:0]         difference;
  logic               scaled_overflow;
  logic [3:0]         scaled_whole;
  logic [11:0]        scaled_fraction;
  logic [23:0]        scaled;
  logic [15:0]        table_value;
  logic [9:0]         table_delta;
  logic [16:0]        step;
  logic [15:0]        table_entry;
  logic [9:0]         table_interpolation;
  logic [3:0]         table_whole;
  logic               table_overflow;
  logic [15:0]        fraction_power;
  logic [15:0]        exponent;
  logic [21:0]        sum;
  logic [21:0]        remainder;
  logic [22:0]        trial;
  logic [15:0]        reciprocal;
  logic [23:0]        product_low;
  logic [23:0]        product_high;
  logic [31:0]        rounded;

  // pass 1: row maximum
  csid_clock_gate u_max_gate (
    .clk         (clk),
    .enable      (rst | max_load),
    .test_enable (scan_en),
    .gated_clk   (max_clk)
  );

  always_ff @(posedge max_clk)
    if (max_first || $signed(score) > row_max)
      row_max <= score;

  // exponent: difference and scaling
  csid_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (rst | difference_load | scale_load),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  assign scaled = difference * multiplier;

  always_ff @(posedge front_clk) begin
    difference <= row_max - score;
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

  // pass 2: sum of exponents
  csid_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (rst | sum_load),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk)
    sum <= (sum_first ? '0 : sum) + 22'(exponent);

  // reciprocal (2^31 - 1) / sum, one quotient bit a cycle
  // the dividend's upper 15 bits are 32767, below any sum, and every later dividend bit is a one
  csid_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (rst | divide_start | divide_step),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  assign trial = {remainder, 1'b1} - {1'b0, sum};

  always_ff @(posedge divide_clk)
    if (divide_start) begin
      remainder <= 22'h007fff;
    end else begin
      remainder <= trial[22] ? {remainder[20:0], 1'b1} : trial[21:0];
      reciprocal <= {reciprocal[14:0], ~trial[22]};
    end

  // pass 3: normalize
  csid_clock_gate u_normalize_gate (
    .clk         (clk),
    .enable      (rst | product_load | probability_load),
    .test_enable (scan_en),
    .gated_clk   (normalize_clk)
  );

  assign rounded = (32'(product_high) << 8) + 32'(product_low) + 32'h0040_0000;

  always_ff @(posedge normalize_clk) begin
    product_low <= exponent * reciprocal[7:0];
    product_high <= exponent * reciprocal[15:8];
    probability <= rounded[31] ? 8'hff : rounded[30:23];
  end

endmodule
