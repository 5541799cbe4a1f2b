module csid_softmax_tb #(
  // exponent stage of the sum and the product: 6 where the front has a partial-product stage
  parameter int SUM_STAGE = 5
);

  import csid_pkg::*;

  localparam int TIMEOUT = 5000;
  localparam int MAX_EXPONENTS = 512;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         start = 1'b0;
  logic         src_pair = 1'b0;
  logic [7:0]   src_base = '0;
  logic         src_mode = 1'b0;
  logic         src_phase = 1'b0;
  logic [7:0]   dst_base = '0;
  logic         dst_mode = 1'b0;
  logic         dst_phase = 1'b0;
  logic [6:0]   queries = '0;
  logic [6:0]   keys = '0;
  logic [15:0]  multiplier = '0;
  logic [3:0]   act_en;
  logic [3:0]   act_we;
  logic [31:0]  act_addr;
  logic [255:0] act_wdata;
  logic [255:0] act_rdata;
  logic         done;

  logic [63:0]  memory [4][256];
  logic [63:0]  expected [4][256];
  logic [3:0]   read_issued;
  logic [3:0]   read_pending;
  logic [63:0]  read_word [4];
  logic [63:0]  pending_word [4];
  logic [63:0]  read_data [4];
  logic [ROWS*16-1:0] expected_exponent [MAX_EXPONENTS];
  logic [ROWS*16-1:0] expected_reciprocal [8];
  logic [ROWS*16-1:0] lane_exponent;
  logic [ROWS*16-1:0] lane_reciprocal;
  int           exponent_index;
  int           reciprocal_index;
  int           writes;
  int           errors;

  csid_softmax dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .start      (start),
    .src_pair   (src_pair),
    .src_base   (src_base),
    .src_mode   (src_mode),
    .src_phase  (src_phase),
    .dst_base   (dst_base),
    .dst_mode   (dst_mode),
    .dst_phase  (dst_phase),
    .queries    (queries),
    .keys       (keys),
    .multiplier (multiplier),
    .act_en     (act_en),
    .act_we     (act_we),
    .act_addr   (act_addr),
    .act_wdata  (act_wdata),
    .act_rdata  (act_rdata),
    .done       (done)
  );

  always #5 clk = ~clk;

  // activation banks, read data in the third cycle after the request
  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (read_pending[bank])
        read_data[bank] <= pending_word[bank];
      pending_word[bank] <= read_word[bank];
      read_word[bank] <= memory[bank][act_addr[8*bank +: 8]];
      if (act_en[bank] && act_we[bank])
        memory[bank][act_addr[8*bank +: 8]] <= act_wdata[64*bank +: 64];
    end
    read_pending <= read_issued;
    read_issued <= act_en & ~act_we;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_rdata
    assign act_rdata[64*bank +: 64] = read_data[bank];
  end

  // exponents and reciprocals, seen inside the lanes, each lane taking its queries in turn
  localparam int QUERIES = ROWS / SOFTMAX_EXP_LANES;

  for (genvar lane = 0; lane < SOFTMAX_EXP_LANES; lane++) begin : g_probe
    for (genvar query = 0; query < QUERIES; query++) begin : g_query
      assign lane_reciprocal[16*(QUERIES*lane+query) +: 16] =
        dut.g_lane[lane].u_lane.reciprocals[16*(QUERIES-query)-1 -: 16];
      assign lane_exponent[16*(QUERIES*lane+query) +: 16] = query == int'(dut.stage_slot[SUM_STAGE])
        ? dut.g_lane[lane].u_lane.exponent : expected_exponent[exponent_index][16*(QUERIES*lane+query) +: 16];
    end
  end

  always @(negedge clk)
    if (!rst) begin
      if (dut.sum_load) begin
        if (lane_exponent !== expected_exponent[exponent_index]) begin
          $display("%t: exponents %h, expected %h", $time, lane_exponent, expected_exponent[exponent_index]);
          errors++;
        end
        if (int'(dut.stage_slot[SUM_STAGE]) == QUERIES - 1)
          exponent_index++;
      end
      if (dut.product_load && dut.stage_first[SUM_STAGE] && dut.stage_slot[SUM_STAGE] == '0) begin
        if (lane_reciprocal !== expected_reciprocal[reciprocal_index]) begin
          $display("%t: reciprocals %h, expected %h", $time, lane_reciprocal,
                   expected_reciprocal[reciprocal_index]);
          errors++;
        end
        reciprocal_index++;
      end
    end

  // request rules
  always @(negedge clk)
    if (!rst) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (act_en[bank] && !act_we[bank] && bank / 2 != int'(src_pair)) begin
          $display("%t: read of bank %0d outside the source pair", $time, bank);
          errors++;
        end
        if (act_we[bank] && (!act_en[bank] || bank / 2 == int'(src_pair))) begin
          $display("%t: write of bank %0d outside the destination pair", $time, bank);
          errors++;
        end
        if (!act_en[bank] && (act_addr[8*bank +: 8] != '0 || act_wdata[64*bank +: 64] != '0)) begin
          $display("%t: bank %0d address or data without a request", $time, bank);
          errors++;
        end
        if (act_we[bank])
          writes++;
      end
      if (done && act_we == '0) begin
        $display("%t: done without a write request", $time);
        errors++;
      end
    end

  initial begin
    string path;
    int    handle;
    int    scenarios;
    int    fields;
    int    values [10];
    int    cycles;
    int    words;

    read_issued = '0;
    read_pending = '0;
    errors = 0;
    writes = 0;
    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors= file given");
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", path);
    fields = $fscanf(handle, "%d", scenarios);
    if (fields != 1 || scenarios < 1)
      $fatal(1, "bad header in %s", path);

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    for (int scenario = 0; scenario < scenarios; scenario++) begin
      fields = $fscanf(handle, "%d %h %d %d %h %d %d %d %d %h", values[0], values[1], values[2], values[3], values[4],
                       values[5], values[6], values[7], values[8], values[9]);
      if (fields != 10)
        $fatal(1, "short scenario %0d in %s", scenario, path);
      for (int bank = 0; bank < 4; bank++)
        for (int address = 0; address < 256; address++)
          if ($fscanf(handle, "%h", memory[bank][address]) != 1)
            $fatal(1, "short bank image in scenario %0d", scenario);
      for (int bank = 0; bank < 4; bank++)
        for (int address = 0; address < 256; address++)
          if ($fscanf(handle, "%h", expected[bank][address]) != 1)
            $fatal(1, "short expected image in scenario %0d", scenario);
      for (int word = 0; word < values[8] * values[7] / 8; word++)
        if ($fscanf(handle, "%h", expected_exponent[word]) != 1)
          $fatal(1, "short exponent list in scenario %0d", scenario);
      for (int block = 0; block < values[7] / 8; block++)
        if ($fscanf(handle, "%h", expected_reciprocal[block]) != 1)
          $fatal(1, "short reciprocal list in scenario %0d", scenario);
      exponent_index = 0;
      reciprocal_index = 0;

      src_pair = values[0][0];
      src_base = values[1][7:0];
      src_mode = values[2][0];
      src_phase = values[3][0];
      dst_base = values[4][7:0];
      dst_mode = values[5][0];
      dst_phase = values[6][0];
      queries = values[7][6:0];
      keys = values[8][6:0];
      multiplier = values[9][15:0];
      writes = 0;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      src_base = ~src_base;
      dst_base = ~dst_base;
      multiplier = ~multiplier;

      cycles = 1;
      while (!done && cycles < TIMEOUT) begin
        @(negedge clk);
        cycles++;
      end
      if (!done)
        $fatal(1, "scenario %0d: no done within %0d cycles", scenario, TIMEOUT);
      @(negedge clk);
      repeat (8) begin
        if (act_en != '0) begin
          $display("scenario %0d: request after done", scenario);
          errors++;
        end
        @(negedge clk);
      end

      words = 0;
      for (int bank = 0; bank < 4; bank++)
        for (int address = 0; address < 256; address++)
          if (memory[bank][address] !== expected[bank][address]) begin
            if (words < 8)
              $display("scenario %0d: A%0d[%0d] = %h, expected %h", scenario, bank, address,
                       memory[bank][address], expected[bank][address]);
            words++;
          end
      errors += words;
      if (exponent_index != int'(keys) * int'(queries) / 8 || reciprocal_index != int'(queries) / 8) begin
        $display("scenario %0d: %0d exponents and %0d reciprocals seen", scenario, exponent_index,
                 reciprocal_index);
        errors++;
      end
      if (writes != int'(keys) * int'(queries) / 8) begin
        $display("scenario %0d: %0d writes, expected %0d", scenario, writes, int'(keys) * int'(queries) / 8);
        errors++;
      end
      $display("scenario %0d: M=%0d N=%0d, %0d cycles from start to done, %0d words differ", scenario, queries,
               keys, cycles, words);
    end
    $fclose(handle);

    $display("csid_softmax_tb: %0d scenarios, %0d errors", scenarios, errors);
    if (errors != 0)
      $fatal(1, "csid_softmax_tb failed");
    $finish;
  end

endmodule
