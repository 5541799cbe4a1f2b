module csid_array_tb;

  import csid_pkg::*;

  parameter int COLUMNS = csid_pkg::COLUMNS;

  localparam int WORD_BITS = ROWS * ACC_WIDTH;
  localparam int MAX_CYCLES = 8192;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   step_valid = 1'b0;
  logic                   step_first = 1'b0;
  logic                   step_last = 1'b0;
  logic                   row_unsigned = 1'b0;
  logic [ROWS*8-1:0]      row_data = '0;
  logic [ROWS-1:0]        row_zero = '0;
  logic [COLUMNS*8-1:0]   col_data = '0;
  logic [COLUMNS-1:0]     col_zero = '0;
  logic                   drain_valid;
  logic [WORD_BITS-1:0]   drain_data;

  logic [3:0]             step_flags [MAX_CYCLES];
  logic [ROWS*8-1:0]      step_rows [MAX_CYCLES];
  logic [ROWS-1:0]        step_row_zero [MAX_CYCLES];
  logic [COLUMNS*8-1:0]   step_columns [MAX_CYCLES];
  logic [COLUMNS-1:0]     step_column_zero [MAX_CYCLES];
  int                     expected_cycle [MAX_CYCLES];
  logic [WORD_BITS-1:0]   expected_word [MAX_CYCLES];

  csid_array #(
    .COLUMNS (COLUMNS)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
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

  always #5 clk = ~clk;

  initial begin
    string path;
    int    handle;
    int    cycles;
    int    words;
    int    fields;
    int    valid;
    int    first;
    int    last;
    int    unsigned_rows;
    int    next;
    int    errors;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors= file given");
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", path);
    fields = $fscanf(handle, "%d %d", cycles, words);
    if (fields != 2 || cycles < 1 || words < 1 || cycles > MAX_CYCLES || words > MAX_CYCLES)
      $fatal(1, "bad header in %s", path);
    for (int i = 0; i < cycles; i++) begin
      fields = $fscanf(handle, "%d %d %d %d %h %h %h %h", valid, first, last, unsigned_rows, step_rows[i],
                       step_row_zero[i], step_columns[i], step_column_zero[i]);
      if (fields != 8)
        $fatal(1, "short step %0d in %s", i, path);
      step_flags[i] = {4'(unsigned_rows) << 3 | 4'(last) << 2 | 4'(first) << 1 | 4'(valid)};
    end
    for (int i = 0; i < words; i++) begin
      fields = $fscanf(handle, "%d %h", expected_cycle[i], expected_word[i]);
      if (fields != 2)
        $fatal(1, "short result %0d in %s", i, path);
    end
    $fclose(handle);

    repeat (4) @(negedge clk);
    rst = 1'b0;

    // drive a step and check the drain port in the middle of every cycle
    next = 0;
    errors = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (drain_valid) begin
        if (next >= words) begin
          $display("cycle %0d: drain with no result left", cycle);
          errors++;
        end else begin
          if (cycle != expected_cycle[next] || drain_data !== expected_word[next]) begin
            $display("cycle %0d: drain %h, expected %h in cycle %0d", cycle, drain_data, expected_word[next],
                     expected_cycle[next]);
            errors++;
          end
          next++;
        end
      end else if (next < words && expected_cycle[next] == cycle) begin
        $display("cycle %0d: no drain, expected %h", cycle, expected_word[next]);
        errors++;
        next++;
      end
      {row_unsigned, step_last, step_first, step_valid} = step_flags[cycle];
      row_data = step_rows[cycle];
      row_zero = step_row_zero[cycle];
      col_data = step_columns[cycle];
      col_zero = step_column_zero[cycle];
    end

    if (next != words) begin
      $display("%0d results never drained", words - next);
      errors++;
    end
    $display("csid_array_tb COLUMNS=%0d: %0d cycles, %0d words checked, %0d errors", COLUMNS, cycles, words, errors);
    if (errors != 0)
      $fatal(1, "csid_array_tb failed");
    $finish;
  end

endmodule
