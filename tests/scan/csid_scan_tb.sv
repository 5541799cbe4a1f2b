`timescale 1ns/1ps
module csid_scan_tb;

  localparam int CHAINS = 9;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA = 64;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_LENGTH + EXTRA];
  int length [CHAINS];
  int longest = 0;
  int errors = 0;
  int checked = 0;

  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  csid dut (
    .clk(clk),
    .rst_n(1'b1),
    .rpt_valid(1'b0),
    .rpt_data(64'd0),
    .rpt_last(1'b0),
    .rpt_ready(),
    .wld_valid(1'b0),
    .wld_data(64'd0),
    .wld_last(1'b0),
    .wld_ready(),
    .eig_valid(),
    .eig_data(),
    .eig_last(),
    .eig_ready(1'b0),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // every chain shifts a random pattern; bit t leaves after length edges, inverted once per stage
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (longest > MAX_LENGTH) begin
      $display("SCAN FAIL chain of %0d flops is longer than the testbench allows", longest);
      $finish;
    end
    for (int cycle = 0; cycle < longest + EXTRA; cycle++)
      pattern[cycle] = CHAINS'($urandom);

    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge clk);
      scan_in = pattern[cycle];
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern[cycle - length[chain] + 1][chain] ^ 1'(length[chain] % 2);
          checked++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors < 10)
              $display("scan: chain %0d cycle %0d out %b expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
    end
    if (errors == 0 && checked > 0)
      $display("SCAN PASS %0d bits checked", checked);
    else
      $display("SCAN FAIL %0d of %0d bits wrong", errors, checked);
    $finish;
  end

endmodule
