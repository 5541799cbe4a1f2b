module csid_csr_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        csr_req_valid = 1'b0;
  logic        csr_req_write = 1'b0;
  logic [7:0]  csr_req_addr = 8'd0;
  logic [31:0] csr_req_wdata = 32'd0;
  logic        csr_resp_valid;
  logic [7:0]  csr_resp_status;
  logic [31:0] csr_resp_rdata;
  logic        model_valid = 1'b0;
  logic [7:0]  loaded_group = 8'd0;
  logic        busy = 1'b0;
  logic        frame_sent_ok = 1'b0;
  logic        frame_sent_error = 1'b0;
  logic        decode_enable;

  always #1 clk = ~clk;

  csid_csr dut (
    .clk(clk),
    .rst(rst),
    .csr_req_valid(csr_req_valid),
    .csr_req_write(csr_req_write),
    .csr_req_addr(csr_req_addr),
    .csr_req_wdata(csr_req_wdata),
    .csr_resp_valid(csr_resp_valid),
    .csr_resp_status(csr_resp_status),
    .csr_resp_rdata(csr_resp_rdata),
    .model_valid(model_valid),
    .loaded_group(loaded_group),
    .busy(busy),
    .frame_sent_ok(frame_sent_ok),
    .frame_sent_error(frame_sent_error),
    .decode_enable(decode_enable)
  );

  int errors = 0;

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        input logic [7:0] status, input logic [31:0] value);
    int wait_cycles;
    csr_req_valid = 1'b1;
    csr_req_write = write;
    csr_req_addr = address;
    csr_req_wdata = data;
    @(negedge clk);
    csr_req_valid = 1'b0;
    csr_req_wdata = 32'($urandom);
    wait_cycles = 1;
    while (~csr_resp_valid & wait_cycles < 2) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (~csr_resp_valid) begin
      $display("FAIL no answer to %s %h", write ? "write" : "read", address);
      errors++;
    end else if (csr_resp_status != status || (~write && csr_resp_rdata != value)) begin
      $display("FAIL %s %h: status %h data %h, expected %h %h", write ? "write" : "read", address, csr_resp_status,
               csr_resp_rdata, status, value);
      errors++;
    end
    @(negedge clk);
    if (csr_resp_valid) begin
      $display("FAIL second answer to %h", address);
      errors++;
    end
  endtask

  task automatic count(input int ok, input int error);
    for (int frame = 0; frame < ok + error; frame++) begin
      frame_sent_ok = frame < ok;
      frame_sent_error = frame >= ok;
      @(negedge clk);
    end
    frame_sent_ok = 1'b0;
    frame_sent_error = 1'b0;
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    // reset values
    access(1'b0, 8'h00, 32'd0, 8'h00, 32'h43534944);
    access(1'b0, 8'h01, 32'd0, 8'h00, 32'h1);
    access(1'b0, 8'h02, 32'd0, 8'h00, 32'h0);
    access(1'b0, 8'h03, 32'd0, 8'h00, 32'h0);
    access(1'b0, 8'h04, 32'd0, 8'h00, 32'h0);

    // control and reserved bits
    access(1'b1, 8'h01, 32'hFFFF_FFFE, 8'h00, 32'd0);
    access(1'b0, 8'h01, 32'd0, 8'h00, 32'h0);
    if (decode_enable) begin
      $display("FAIL decode enable still set");
      errors++;
    end
    access(1'b1, 8'h01, 32'h0000_0003, 8'h00, 32'd0);
    access(1'b0, 8'h01, 32'd0, 8'h00, 32'h1);

    // status fields
    model_valid = 1'b1;
    loaded_group = 8'hA5;
    busy = 1'b1;
    access(1'b0, 8'h02, 32'd0, 8'h00, 32'h0001_A501);
    model_valid = 1'b0;
    access(1'b0, 8'h02, 32'd0, 8'h00, 32'h0001_A500);
    busy = 1'b0;

    // read-only registers ignore writes
    access(1'b1, 8'h00, 32'h1234_5678, 8'h00, 32'd0);
    access(1'b0, 8'h00, 32'd0, 8'h00, 32'h43534944);
    access(1'b1, 8'h02, 32'hFFFF_FFFF, 8'h00, 32'd0);
    access(1'b0, 8'h02, 32'd0, 8'h00, 32'h0000_A500);

    // counters
    count(5, 3);
    access(1'b0, 8'h03, 32'd0, 8'h00, 32'd5);
    access(1'b0, 8'h04, 32'd0, 8'h00, 32'd3);
    access(1'b1, 8'h03, 32'hDEAD_BEEF, 8'h00, 32'd0);
    access(1'b0, 8'h03, 32'd0, 8'h00, 32'd0);
    access(1'b0, 8'h04, 32'd0, 8'h00, 32'd3);
    access(1'b1, 8'h04, 32'd0, 8'h00, 32'd0);
    access(1'b0, 8'h04, 32'd0, 8'h00, 32'd0);

    // a frame in the cycle of the clearing write is kept
    frame_sent_ok = 1'b1;
    access(1'b1, 8'h03, 32'd0, 8'h00, 32'd0);
    frame_sent_ok = 1'b0;
    access(1'b0, 8'h03, 32'd0, 8'h00, 32'd2);

    // unknown addresses
    for (int address = 5; address < 256; address += 17) begin
      access(1'b0, 8'(address), 32'd0, 8'h02, 32'd0);
      access(1'b1, 8'(address), 32'd0, 8'h02, 32'd0);
    end
    access(1'b0, 8'hFF, 32'd0, 8'h02, 32'd0);
    access(1'b0, 8'h01, 32'd0, 8'h00, 32'h1);

    // reset restores every register
    count(2, 2);
    access(1'b1, 8'h01, 32'd0, 8'h00, 32'd0);
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    access(1'b0, 8'h01, 32'd0, 8'h00, 32'h1);
    access(1'b0, 8'h03, 32'd0, 8'h00, 32'h0);
    access(1'b0, 8'h04, 32'd0, 8'h00, 32'h0);

    $display("csr: %0d errors", errors);
    if (errors == 0)
      $display("PASS");
    $finish;
  end

endmodule
