`timescale 1ps/1ps

module csid_sram_tb;

  logic        clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        en = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = 8'd0;
  logic [63:0] wdata = 64'd0;
  logic [63:0] rdata;

  csid_sram_256x64 dut (
    .clk(clk),
    .test_mode(test_mode),
    .en(en),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata)
  );

  always #444 clk = ~clk;

  logic [63:0] model [256];
  logic [63:0] issued_read [int];
  logic [63:0] expected;
  bit          expected_known = 1'b0;
  int          cycle = 0;
  int          errors = 0;
  int          reads_checked = 0;
  int          write_then_read = 0;
  int          last_write_cycle = -10;
  logic [7:0]  last_write_addr;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10)
      $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  // one operation a cycle, driven just after the edge that opens the cycle
  task automatic operate(input bit enable, input bit write, input logic [7:0] address, input logic [63:0] data);
    @(posedge clk);
    #10;
    cycle++;
    if (issued_read.exists(cycle - 3)) begin
      expected = issued_read[cycle - 3];
      expected_known = 1'b1;
    end
    if (expected_known) begin
      if (rdata !== expected)
        fail($sformatf("rdata %h, expected %h", rdata, expected));
      else if (issued_read.exists(cycle - 3))
        reads_checked++;
    end
    en = enable;
    we = write;
    addr = address;
    wdata = data;
    if (enable && !test_mode) begin
      if (write) begin
        model[address] = data;
        last_write_cycle = cycle;
        last_write_addr = address;
      end else begin
        issued_read[cycle] = model[address];
        if (last_write_cycle == cycle - 1 && last_write_addr == address)
          write_then_read++;
      end
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      operate(1'b0, 1'b0, $urandom, {$urandom, $urandom});
  endtask

  initial begin
    logic [7:0] address;
    logic [63:0] data;

    idle(4);

    // fill every word
    for (int word = 0; word < 256; word++)
      operate(1'b1, 1'b1, 8'(word), {$urandom, $urandom});

    // random traffic with write then read of the same word
    for (int step = 0; step < 4000; step++) begin
      address = $urandom_range(0, 15);
      data = {$urandom, $urandom};
      case ($urandom_range(0, 3))
        0: operate(1'b1, 1'b1, address, data);
        1: operate(1'b1, 1'b0, address, data);
        2: operate(1'b0, $urandom, address, data);
        default: begin
          operate(1'b1, 1'b1, address, data);
          operate(1'b1, 1'b0, address, {$urandom, $urandom});
        end
      endcase
    end
    idle(5);

    // test mode: reads return nothing new and writes change nothing
    test_mode = 1'b1;
    for (int step = 0; step < 200; step++)
      operate(1'b1, $urandom, $urandom_range(0, 15), {$urandom, $urandom});
    idle(4);
    test_mode = 1'b0;
    idle(4);
    for (int word = 0; word < 16; word++)
      operate(1'b1, 1'b0, 8'(word), 64'd0);
    idle(5);

    if (write_then_read < 100)
      fail($sformatf("only %0d reads right after a write to the same word", write_then_read));
    $display("sram: %0d reads checked, %0d right after a write", reads_checked, write_then_read);
    if (errors != 0)
      $fatal(1, "FAIL csid_sram_tb: %0d errors", errors);
    $display("PASS csid_sram_tb");
    $finish;
  end

endmodule
