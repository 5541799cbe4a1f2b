`timescale 1ns/1ps
module csid_xcheck_tb;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg rpt_valid = 1'b0;
  reg [63:0] rpt_data = 64'd0;
  reg rpt_last = 1'b0;
  reg wld_valid = 1'b0;
  reg [63:0] wld_data = 64'd0;
  reg wld_last = 1'b0;
  reg eig_ready = 1'b1;
  reg ring_in_valid = 1'b0;
  reg [7:0] ring_in_data = 8'd0;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [8:0] scan_in = 9'd0;
  wire rpt_ready;
  wire wld_ready;
  wire eig_valid;
  wire [63:0] eig_data;
  wire eig_last;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [8:0] scan_out;
  integer cycle;
  integer errors = 0;

  always #0.4445 clk = ~clk;
  always #2.0 ring_clk = ~ring_clk;

  csid dut (
    .clk(clk),
    .rst_n(rst_n),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last),
    .rpt_ready(rpt_ready),
    .wld_valid(wld_valid),
    .wld_data(wld_data),
    .wld_last(wld_last),
    .wld_ready(wld_ready),
    .eig_valid(eig_valid),
    .eig_data(eig_data),
    .eig_last(eig_last),
    .eig_ready(eig_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // control outputs after the minimum reset of both domains
  initial begin
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
      @(negedge clk);
      if (^{rpt_ready, wld_ready, eig_valid} === 1'bx) begin
        $display("xcheck: cycle %0d rpt_ready=%b wld_ready=%b eig_valid=%b", cycle, rpt_ready, wld_ready, eig_valid);
        errors = errors + 1;
      end
      if (eig_valid === 1'b1 && eig_last === 1'bx) begin
        $display("xcheck: cycle %0d eig_last unknown with eig_valid", cycle);
        errors = errors + 1;
      end
    end
    for (cycle = 0; cycle < 16; cycle = cycle + 1) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'bx) begin
        $display("xcheck: ring cycle %0d ring_out_valid unknown", cycle);
        errors = errors + 1;
      end
    end
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d", errors);
    $finish;
  end

endmodule
