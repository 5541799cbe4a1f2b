`timescale 1ps/1ps

module csid_fifo_scoreboard #(
  parameter string NAME = "fifo",
  parameter int WIDTH = 40
) (
  input  logic             wclk,
  input  logic             wrst,
  input  logic             wvalid,
  input  logic             wready,
  input  logic [WIDTH-1:0] wdata,
  input  logic             rclk,
  input  logic             rrst,
  input  logic             rvalid,
  input  logic             rready,
  input  logic [WIDTH-1:0] rdata
);

  int written = 0;
  int read_count = 0;
  int last_read = -1;
  int errors = 0;
  int lost = 0;
  int resets = 0;
  int read_resets = 0;
  int written_at_reset [int];
  int written_at_read_reset [int];
  bit wrst_before = 1'b0;
  bit rrst_before = 1'b0;

  function automatic logic [WIDTH-1:0] item(input int number);
    logic [WIDTH-1:0] value;
    value = '0;
    value[15:0] = 16'(number);
    for (int i = 16; i < WIDTH; i++)
      value[i] = ^(32'(number) & (32'h9e37_79b9 >> (i % 32))) ^ i[0];
    return value;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 10)
      $display("FAIL %s at %0t: %s", NAME, $time, text);
  endtask

  always @(posedge wclk) begin
    if (wrst && !wrst_before)
      resets++;
    wrst_before = wrst;
    if (!wrst && wvalid && wready) begin
      if (wdata !== item(written))
        fail("writer drove a wrong item");
      written_at_reset[written] = resets;
      written_at_read_reset[written] = read_resets;
      written++;
    end
  end

  always @(posedge rclk) begin
    int number;
    if (rrst && !rrst_before) begin
      resets++;
      read_resets++;
    end
    rrst_before = rrst;
    // An item may be lost only to a reset that began after it was written, and it
    // never survives a reset of its read side.
    if (!rrst && rvalid && rready) begin
      number = int'(rdata[15:0]);
      while (number < last_read - 30000)
        number += 65536;
      if (rdata !== item(number) || number >= written)
        fail($sformatf("read %h, never written", rdata));
      else if (number <= last_read)
        fail($sformatf("item %0d read again or out of order after %0d", number, last_read));
      else begin
        if (written_at_read_reset[number] != read_resets)
          fail($sformatf("item %0d survived a reset of the read side", number));
        for (int skipped = last_read + 1; skipped < number; skipped++) begin
          if (written_at_reset[skipped] == resets)
            fail($sformatf("item %0d lost without a reset", skipped));
          lost++;
        end
        last_read = number;
        read_count++;
      end
    end
  end

  // items written since the last reset began that never came out
  function automatic int unread();
    int count;
    count = 0;
    for (int number = last_read + 1; number < written; number++)
      count += written_at_reset[number] == resets;
    return count;
  endfunction

endmodule

module csid_fifo_tb;

  int core_period = 889;
  int ring_period = 4000;
  int steps = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;

  logic core_rst;
  logic core_port_hold;
  logic core_link_rst;
  logic ring_rst;
  logic ring_link_rst;

  csid_reset_ctrl u_reset (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .core_rst(core_rst),
    .core_port_hold(core_port_hold),
    .core_link_rst(core_link_rst),
    .ring_rst(ring_rst),
    .ring_link_rst(ring_link_rst)
  );

  // ring to core, as the request FIFO
  logic        up_wvalid = 1'b0;
  logic        up_wready;
  logic [40:0] up_wdata;
  logic        up_rvalid;
  logic        up_rready = 1'b0;
  logic [40:0] up_rdata;

  csid_async_fifo #(.WIDTH(41), .DEPTH(4)) u_up (
    .wclk(ring_clk),
    .wrst(ring_link_rst),
    .wvalid(up_wvalid),
    .wready(up_wready),
    .wdata(up_wdata),
    .rclk(clk),
    .rrst(core_link_rst),
    .rvalid(up_rvalid),
    .rready(up_rready),
    .rdata(up_rdata)
  );

  csid_fifo_scoreboard #(.NAME("ring to core"), .WIDTH(41)) u_up_check (
    .wclk(ring_clk),
    .wrst(ring_link_rst),
    .wvalid(up_wvalid),
    .wready(up_wready),
    .wdata(up_wdata),
    .rclk(clk),
    .rrst(core_link_rst),
    .rvalid(up_rvalid),
    .rready(up_rready),
    .rdata(up_rdata)
  );

  // core to ring, as the response FIFO
  logic        down_wvalid = 1'b0;
  logic        down_wready;
  logic [39:0] down_wdata;
  logic        down_rvalid;
  logic        down_rready = 1'b0;
  logic [39:0] down_rdata;

  csid_async_fifo #(.WIDTH(40), .DEPTH(4)) u_down (
    .wclk(clk),
    .wrst(core_link_rst),
    .wvalid(down_wvalid),
    .wready(down_wready),
    .wdata(down_wdata),
    .rclk(ring_clk),
    .rrst(ring_link_rst),
    .rvalid(down_rvalid),
    .rready(down_rready),
    .rdata(down_rdata)
  );

  csid_fifo_scoreboard #(.NAME("core to ring"), .WIDTH(40)) u_down_check (
    .wclk(clk),
    .wrst(core_link_rst),
    .wvalid(down_wvalid),
    .wready(down_wready),
    .wdata(down_wdata),
    .rclk(ring_clk),
    .rrst(ring_link_rst),
    .rvalid(down_rvalid),
    .rready(down_rready),
    .rdata(down_rdata)
  );

  assign up_wdata = u_up_check.item(u_up_check.written);
  assign down_wdata = u_down_check.item(u_down_check.written);

  // traffic: each side's rate changes at random, from idle to every cycle
  int up_write_rate = 50;
  int up_read_rate = 50;
  int down_write_rate = 50;
  int down_read_rate = 50;

  always @(posedge ring_clk) begin
    #1;
    up_wvalid = $urandom_range(0, 99) < up_write_rate;
    down_rready = $urandom_range(0, 99) < down_read_rate;
  end

  always @(posedge clk) begin
    #1;
    up_rready = $urandom_range(0, 99) < up_read_rate;
    down_wvalid = $urandom_range(0, 99) < down_write_rate;
  end

  initial begin
    #($urandom_range(0, core_period));
    forever #(core_period / 2) clk = ~clk;
  end

  // the port hold covers the cycle before the core reset and the cycle after it
  bit core_rst_before = 1'b0;
  bit hold_before = 1'b0;
  int hold_errors = 0;
  int hold_lead = 0;

  always @(posedge clk) begin
    if (!test_mode) begin
      if (core_rst && !core_rst_before && !hold_before)
        hold_errors++;
      if (core_rst && !core_rst_before && hold_before)
        hold_lead++;
      if ((core_rst || core_rst_before) && !core_port_hold)
        hold_errors++;
    end
    core_rst_before = core_rst;
    hold_before = core_port_hold;
  end

  initial begin
    #($urandom_range(0, ring_period));
    forever #(ring_period / 2) ring_clk = ~ring_clk;
  end

  // a reset pulse at an arbitrary time, at the specified minimum or longer
  int minimum_length;
  bit exact = 1'b0;

  task automatic pulse(input bit core, input bit ring, input int length);
    if (core)
      rst_n = 1'b0;
    if (ring)
      ring_rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  int core_pulses = 0;
  int ring_pulses = 0;
  int both_pulses = 0;

  initial begin
    int kind;
    int length;
    void'($value$plusargs("core_ps=%d", core_period));
    void'($value$plusargs("ring_ps=%d", ring_period));
    void'($value$plusargs("steps=%d", steps));
    minimum_length = 4 * ring_period > 18 * core_period ? 4 * ring_period : 18 * core_period;
    void'($value$plusargs("min_ps=%d", minimum_length));
    exact = $test$plusargs("exact");

    #(40 * ring_period);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    for (int step = 0; step < steps; step++) begin
      up_write_rate = $urandom_range(0, 4) * 25;
      up_read_rate = $urandom_range(0, 4) * 25;
      down_write_rate = $urandom_range(0, 4) * 25;
      down_read_rate = $urandom_range(0, 4) * 25;
      #($urandom_range(2 * ring_period, 30 * ring_period));
      kind = $urandom_range(0, 2);
      length = $urandom_range(0, 1) || exact ? minimum_length : $urandom_range(minimum_length, 3 * minimum_length);
      pulse(kind != 1, kind != 0, length);
      core_pulses += kind == 0;
      ring_pulses += kind == 1;
      both_pulses += kind == 2;
    end

    // test mode bypasses every synchronizer
    #(20 * ring_period);
    test_mode = 1'b1;
    for (int trial = 0; trial < 4; trial++) begin
      rst_n = trial[0];
      ring_rst_n = trial[1];
      #10;
      if (core_rst !== !rst_n || core_port_hold !== !rst_n || ring_rst !== !ring_rst_n
          || core_link_rst !== !(rst_n && ring_rst_n) || ring_link_rst !== !(rst_n && ring_rst_n))
        u_up_check.fail($sformatf("test mode reset bypass with rst_n %b ring_rst_n %b", rst_n, ring_rst_n));
    end
    #(10 * ring_period);
    test_mode = 1'b0;
    pulse(1'b1, 1'b1, minimum_length);

    // drain
    #(20 * ring_period);
    up_write_rate = 0;
    down_write_rate = 0;
    up_read_rate = 100;
    down_read_rate = 100;
    #(40 * ring_period);

    if (u_up_check.unread() != 0)
      u_up_check.fail($sformatf("%0d items never read", u_up_check.unread()));
    if (u_down_check.unread() != 0)
      u_down_check.fail($sformatf("%0d items never read", u_down_check.unread()));
    $display("fifo: clk %0d ps, ring_clk %0d ps, resets %0d core %0d ring %0d both",
             core_period, ring_period, core_pulses, ring_pulses, both_pulses);
    $display("fifo: ring to core %0d read, %0d lost to resets; core to ring %0d read, %0d lost to resets",
             u_up_check.read_count, u_up_check.lost, u_down_check.read_count, u_down_check.lost);
    $display("fifo: core port hold led %0d core resets, %0d misses", hold_lead, hold_errors);
    if (hold_errors != 0 || hold_lead == 0)
      u_up_check.fail("core port hold does not cover the core reset");
    if (u_up_check.errors + u_down_check.errors != 0)
      $fatal(1, "FAIL csid_fifo_tb: %0d errors", u_up_check.errors + u_down_check.errors);
    $display("PASS csid_fifo_tb");
    $finish;
  end

endmodule
