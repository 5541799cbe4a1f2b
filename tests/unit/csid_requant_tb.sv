module csid_requant_tb;

  import csid_pkg::*;

  localparam int LATENCY = 3;
  localparam int MAX_CYCLES = 16384;

  logic                               clk = 1'b0;
  logic                               rst = 1'b1;
  logic                               in_valid = 1'b0;
  logic [ROWS*ACC_WIDTH-1:0]          in_acc = '0;
  logic [ROWS*MULTIPLIER_WIDTH-1:0]   in_multiplier = '0;
  logic [ROWS*SHIFT_WIDTH-1:0]        in_shift = '0;
  logic                               in_out16 = 1'b0;
  logic                               in_relu = 1'b0;
  logic                               out_valid;
  logic [ROWS*16-1:0]                 out_data;

  logic [2:0]                         line_flags [MAX_CYCLES];
  logic [ROWS*ACC_WIDTH-1:0]          line_acc [MAX_CYCLES];
  logic [ROWS*MULTIPLIER_WIDTH-1:0]   line_multiplier [MAX_CYCLES];
  logic [ROWS*SHIFT_WIDTH-1:0]        line_shift [MAX_CYCLES];
  logic [ROWS*16-1:0]                 line_result [MAX_CYCLES];

  csid_requant dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_acc        (in_acc),
    .in_multiplier (in_multiplier),
    .in_shift      (in_shift),
    .in_out16      (in_out16),
    .in_relu       (in_relu),
    .out_valid     (out_valid),
    .out_data      (out_data)
  );

  always #5 clk = ~clk;

  initial begin
    string path;
    int    handle;
    int    lines;
    int    fields;
    int    valid;
    int    out16;
    int    relu;
    int    checked;
    int    errors;
    int    source;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors= file given");
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", path);
    fields = $fscanf(handle, "%d", lines);
    if (fields != 1 || lines < 1 || lines > MAX_CYCLES)
      $fatal(1, "bad header in %s", path);
    for (int i = 0; i < lines; i++) begin
      fields = $fscanf(handle, "%d %d %d %h %h %h %h", valid, out16, relu, line_acc[i], line_multiplier[i],
                       line_shift[i], line_result[i]);
      if (fields != 7)
        $fatal(1, "short line %0d in %s", i, path);
      line_flags[i] = {3'(relu) << 2 | 3'(out16) << 1 | 3'(valid)};
    end
    $fclose(handle);

    repeat (4) @(negedge clk);
    rst = 1'b0;

    // every output cycle must match the input exactly three cycles earlier
    checked = 0;
    errors = 0;
    for (int cycle = 0; cycle < lines + LATENCY; cycle++) begin
      @(negedge clk);
      source = cycle - LATENCY;
      if (source >= 0) begin
        if (out_valid !== line_flags[source][0]) begin
          $display("cycle %0d: out_valid %b, expected %b", cycle, out_valid, line_flags[source][0]);
          errors++;
        end else if (out_valid) begin
          checked++;
          if (out_data !== line_result[source]) begin
            $display("cycle %0d: out_data %h, expected %h (line %0d)", cycle, out_data, line_result[source],
                     source);
            errors++;
          end
        end
      end else if (out_valid !== 1'b0) begin
        $display("cycle %0d: out_valid before any input", cycle);
        errors++;
      end
      if (cycle < lines) begin
        {in_relu, in_out16, in_valid} = line_flags[cycle];
        in_acc = line_acc[cycle];
        in_multiplier = line_multiplier[cycle];
        in_shift = line_shift[cycle];
      end else begin
        in_valid = 1'b0;
      end
    end

    $display("csid_requant_tb: %0d words checked, %0d errors", checked, errors);
    if (errors != 0 || checked == 0)
      $fatal(1, "csid_requant_tb failed");
    $finish;
  end

endmodule
