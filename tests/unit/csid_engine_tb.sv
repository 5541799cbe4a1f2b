module csid_engine_tb #(
  parameter int COLUMNS = csid_pkg::COLUMNS
);

  import csid_pkg::*;

  localparam int TIMEOUT = 40000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #500 clk = ~clk;

  // engine ports
  logic         start;
  logic         done;
  logic         result_pair;
  logic [7:0]   result_base;
  logic         result_phase;
  logic [4:0]   layer_count;
  logic [3:0]   desc_index;
  logic [127:0] desc_data;
  logic [8:0]   scale_index;
  logic [20:0]  scale_data;
  logic [3:0]   engine_act_en;
  logic [3:0]   engine_act_we;
  logic [31:0]  engine_act_addr;
  logic [255:0] engine_act_wdata;
  logic [3:0]   engine_wgt_en;
  logic [31:0]  engine_wgt_addr;
  logic [255:0] act_rdata;
  logic [255:0] wgt_rdata;
  logic         fmt_reading;
  logic         fmt_pair;

  csid_engine #(
    .COLUMNS (COLUMNS)
  ) u_engine (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .start        (start),
    .done         (done),
    .result_pair  (result_pair),
    .result_base  (result_base),
    .result_phase (result_phase),
    .layer_count  (layer_count),
    .desc_index   (desc_index),
    .desc_data    (desc_data),
    .scale_index  (scale_index),
    .scale_data   (scale_data),
    .act_en       (engine_act_en),
    .act_we       (engine_act_we),
    .act_addr     (engine_act_addr),
    .act_wdata    (engine_act_wdata),
    .act_rdata    (act_rdata),
    .wgt_en       (engine_wgt_en),
    .wgt_addr     (engine_wgt_addr),
    .wgt_rdata    (wgt_rdata),
    .fmt_reading  (fmt_reading),
    .fmt_pair     (fmt_pair)
  );

  // configuration read ports
  logic [127:0] descriptors [MAX_LAYERS];
  logic [20:0]  scales [MAX_SCALES];

  logic [20:0]  scale_lookup;

  // the scale read takes two cycles, as in csid_config
  always_ff @(posedge clk) begin
    desc_data <= descriptors[desc_index];
    scale_lookup <= scales[scale_index];
    scale_data <= scale_lookup;
  end

  // banks, driven by the testbench while the engine is idle
  logic         bench_access;
  logic [7:0]   bench_en;
  logic         bench_we;
  logic [7:0]   bench_addr;
  logic [63:0]  bench_wdata;
  logic [63:0]  bank_rdata [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic        en;
    logic        we;
    logic [7:0]  addr;
    logic [63:0] wdata;

    if (bank < 4) begin : g_activation
      assign en = bench_access ? bench_en[bank] : engine_act_en[bank];
      assign we = bench_access ? bench_we : engine_act_we[bank];
      assign addr = bench_access ? bench_addr : engine_act_addr[8*bank +: 8];
      assign wdata = bench_access ? bench_wdata : engine_act_wdata[64*bank +: 64];
      assign act_rdata[64*bank +: 64] = bank_rdata[bank];
    end else begin : g_weight
      assign en = bench_access ? bench_en[bank] : engine_wgt_en[bank-4];
      assign we = bench_access & bench_we;
      assign addr = bench_access ? bench_addr : engine_wgt_addr[8*(bank-4) +: 8];
      assign wdata = bench_wdata;
      assign wgt_rdata[64*(bank-4) +: 64] = bank_rdata[bank];
    end

    csid_sram_256x64 u_sram (
      .clk       (clk),
      .test_mode (1'b0),
      .en        (en),
      .we        (we),
      .addr      (addr),
      .wdata     (wdata),
      .rdata     (bank_rdata[bank])
    );
  end

  int errors = 0;
  int checked = 0;

  // the engine never writes a pair that the formatter still reads
  always @(posedge clk) begin
    if (!rst && fmt_reading && (engine_act_en & engine_act_we & (fmt_pair ? 4'b1100 : 4'b0011)) != 4'd0) begin
      $display("FAIL write to pair %0d while the formatter reads it", fmt_pair);
      errors++;
    end
  end

  // bench stimulus changes on the falling edge
  task automatic bench_write(input int bank, input logic [7:0] address, input logic [63:0] word);
    @(negedge clk);
    bench_en = 8'(1 << bank);
    bench_we = 1'b1;
    bench_addr = address;
    bench_wdata = word;
    @(negedge clk);
    bench_en = 8'd0;
    bench_we = 1'b0;
  endtask

  task automatic bench_read(input int bank, input logic [7:0] address, output logic [63:0] word);
    @(negedge clk);
    bench_en = 8'(1 << bank);
    bench_we = 1'b0;
    bench_addr = address;
    @(negedge clk);
    bench_en = 8'd0;
    repeat (3) @(negedge clk);
    word = bank_rdata[bank];
  endtask

  // vector file
  int          file;
  string       vectors;
  string       tag;
  int          interlock_cycles;
  logic [127:0] value;
  int          first;
  int          second;
  int          report;
  int          cycles;
  int          expected_bank [$];
  int          expected_address [$];
  logic [63:0] expected_word [$];
  logic [63:0] word;

  task automatic run_report();
    int count;

    @(negedge clk);
    bench_access = 1'b0;
    @(negedge clk);
    start = 1'b1;
    fmt_reading = interlock_cycles != 0;
    fmt_pair = 1'b1;
    @(negedge clk);
    start = 1'b0;
    count = 1;
    while (!done && count < TIMEOUT) begin
      if (count == interlock_cycles)
        fmt_reading = 1'b0;
      @(negedge clk);
      count++;
    end
    fmt_reading = 1'b0;
    if (!done) begin
      $display("FAIL report %0d: no done within %0d cycles", report, TIMEOUT);
      errors++;
    end
    cycles = count;
    $display("report %0d: %0d cycles from start to done, result in pair %0d at %0d phase %0d",
             report, cycles, result_pair, result_base, result_phase);
    @(negedge clk);
    bench_access = 1'b1;
  endtask

  initial begin
    start = 1'b0;
    fmt_reading = 1'b0;
    fmt_pair = 1'b0;
    bench_access = 1'b1;
    bench_en = 8'd0;
    bench_we = 1'b0;
    bench_addr = 8'd0;
    bench_wdata = 64'd0;
    layer_count = 5'd0;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("FAIL no +vectors=");
      $fatal(1);
    end
    if (!$value$plusargs("interlock=%d", interlock_cycles))
      interlock_cycles = 0;
    file = $fopen(vectors, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", vectors);
      $fatal(1);
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;

    report = -1;
    forever begin
      if ($fscanf(file, "%s", tag) != 1)
        tag = "X";
      if (tag == "L") begin
        void'($fscanf(file, "%h", first));
        layer_count = 5'(first);
      end else if (tag == "D") begin
        void'($fscanf(file, "%h %h", first, value));
        descriptors[first] = value;
      end else if (tag == "S") begin
        void'($fscanf(file, "%h %h", first, value));
        scales[first] = value[20:0];
      end else if (tag == "W") begin
        void'($fscanf(file, "%h %h", first, value));
        bench_write(4 + first % 4, 8'(first / 4), value[63:0]);
      end else if (tag == "R") begin
        void'($fscanf(file, "%h", report));
        expected_bank.delete();
        expected_address.delete();
        expected_word.delete();
      end else if (tag == "A") begin
        void'($fscanf(file, "%h %h %h", first, second, value));
        bench_write(first, 8'(second), value[63:0]);
      end else if (tag == "E") begin
        void'($fscanf(file, "%h %h %h", first, second, value));
        expected_bank.push_back(first);
        expected_address.push_back(second);
        expected_word.push_back(value[63:0]);
      end else if (tag == "P") begin
        void'($fscanf(file, "%h %h %h", first, second, value));
        run_report();
        if (result_pair != first[0] || result_base != 8'(second) || result_phase != value[0]) begin
          $display("FAIL report %0d: result at pair %0d base %0d phase %0d, expected %0d %0d %0d", report,
                   result_pair, result_base, result_phase, first, second, value[0]);
          errors++;
        end
        foreach (expected_word[index]) begin
          bench_read(expected_bank[index], 8'(expected_address[index]), word);
          checked++;
          if (word !== expected_word[index]) begin
            if (errors < 20)
              $display("FAIL report %0d: A%0d[%0d] is %016h, expected %016h", report, expected_bank[index],
                       expected_address[index], word, expected_word[index]);
            errors++;
          end
        end
      end else begin
        break;
      end
    end

    $fclose(file);
    if (report < 0) begin
      $display("FAIL no report in %s", vectors);
      errors++;
    end
    if (errors == 0)
      $display("PASS %0d reports, %0d words checked, COLUMNS %0d, last report %0d cycles", report + 1, checked,
               COLUMNS, cycles);
    else
      $display("FAIL %0d errors, %0d words checked", errors, checked);
    if (errors != 0)
      $fatal(1);
    $finish;
  end

endmodule
