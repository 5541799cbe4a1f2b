`timescale 1ps/1ps

module csid_ring_tb;

  int core_period = 889;
  int ring_period = 4000;
  int frames = 2000;
  bit slow = 1'b0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic core_rst;
  logic core_port_hold;
  logic core_link_rst;
  logic ring_rst;
  logic ring_link_rst;

  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        csr_req_valid;
  logic        csr_req_write;
  logic [7:0]  csr_req_addr;
  logic [31:0] csr_req_wdata;
  logic        csr_resp_valid = 1'b0;
  logic [7:0]  csr_resp_status = 8'd0;
  logic [31:0] csr_resp_rdata = 32'd0;

  csid_reset_ctrl u_reset (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .core_rst(core_rst),
    .core_port_hold(core_port_hold),
    .core_link_rst(core_link_rst),
    .ring_rst(ring_rst),
    .ring_link_rst(ring_link_rst)
  );

  csid_ring dut (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .ring_link_rst(ring_link_rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk(clk),
    .core_rst(core_rst),
    .core_link_rst(core_link_rst),
    .csr_req_valid(csr_req_valid),
    .csr_req_write(csr_req_write),
    .csr_req_addr(csr_req_addr),
    .csr_req_wdata(csr_req_wdata),
    .csr_resp_valid(csr_resp_valid),
    .csr_resp_status(csr_resp_status),
    .csr_resp_rdata(csr_resp_rdata)
  );

  initial begin
    #($urandom_range(0, core_period));
    forever #(core_period / 2) clk = ~clk;
  end

  initial begin
    #($urandom_range(0, ring_period));
    forever #(ring_period / 2) ring_clk = ~ring_clk;
  end

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("FAIL at %0t: %s", $time, text);
  endtask

  function automatic logic [31:0] read_value(input logic [7:0] address, input logic [31:0] data);
    return data ^ {4{address}} ^ 32'h5a5a_a5a5;
  endfunction

  function automatic logic [7:0] address_status(input logic [7:0] address);
    return address < 8'd5 ? 8'h00 : 8'h02;
  endfunction

  // frames that the ring must execute, in order, and which of them reached the core
  typedef struct {
    int          start;
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    bit          received;
  } request_t;

  request_t expected_requests [$];
  int       next_request = 0;
  int       requests_received = 0;

  // behavioural register responder, one or two cycles after the request
  bit          responder_busy = 1'b0;
  bit          responder_dropped = 1'b0;
  int          countdown;
  logic [7:0]  pending_status;
  logic [31:0] pending_rdata;
  int          late_answers = 0;

  always @(posedge clk) begin
    csr_resp_valid <= 1'b0;
    if (core_rst || core_link_rst) begin
      if (responder_busy)
        responder_dropped = 1'b1;
    end
    if (core_rst) begin
      responder_busy = 1'b0;
    end else begin
      if (responder_busy) begin
        if (countdown == 0) begin
          csr_resp_valid <= 1'b1;
          csr_resp_status <= pending_status;
          csr_resp_rdata <= pending_rdata;
          responder_busy = 1'b0;
        end else begin
          countdown--;
        end
      end
      if (csr_req_valid) begin
        bit found;
        if (responder_busy && !responder_dropped)
          fail("request while the previous one is unanswered");
        found = 1'b0;
        for (int index = next_request; index < expected_requests.size() && !found; index++)
          if (expected_requests[index].write == csr_req_write && expected_requests[index].address == csr_req_addr
              && expected_requests[index].data == csr_req_wdata) begin
            expected_requests[index].received = 1'b1;
            next_request = index + 1;
            found = 1'b1;
          end
        if (!found)
          fail($sformatf("request %0d %h %h matches no executed frame", csr_req_write, csr_req_addr, csr_req_wdata));
        requests_received++;
        pending_status = address_status(csr_req_addr);
        pending_rdata = csr_req_write ? 32'd0 : read_value(csr_req_addr, csr_req_wdata);
        if (slow && $urandom_range(0, 3) == 0) begin
          countdown = $urandom_range(20, 60);
          late_answers++;
        end else begin
          countdown = $urandom_range(0, 1);
        end
        if (countdown == 0) begin
          csr_resp_valid <= 1'b1;
          csr_resp_status <= pending_status;
          csr_resp_rdata <= pending_rdata;
        end else begin
          countdown--;
          responder_busy = 1'b1;
          responder_dropped = 1'b0;
        end
      end
    end
  end

  // ring samples, by ring cycle
  localparam int HISTORY = 1 << 20;
  bit         pin_valid [HISTORY];
  logic [7:0] pin_data [HISTORY];
  bit         in_reset [HISTORY];
  bit         core_trouble [HISTORY];
  logic [7:0] out_data [HISTORY];
  bit         strict [HISTORY];
  int         ring_cycle = 0;
  bit         trouble_now = 1'b0;

  always @(posedge clk)
    if (!rst_n || core_rst || core_link_rst || ring_link_rst)
      trouble_now = 1'b1;

  function automatic bit live(input int cycle);
    return cycle >= 1 && !in_reset[cycle];
  endfunction

  function automatic int run_start(input int cycle);
    int first;
    first = cycle;
    while (first > 1 && pin_valid[first - 1] && live(first - 1))
      first--;
    return first;
  endfunction

  function automatic bit recognized(input int first);
    if (!(live(first - 1) && !pin_valid[first - 1]))
      return 1'b0;
    for (int offset = 0; offset < 8; offset++)
      if (!(live(first + offset) && pin_valid[first + offset]))
        return 1'b0;
    return live(first + 8) && !pin_valid[first + 8];
  endfunction

  function automatic bit excused(input int first);
    for (int cycle = first; cycle <= first + 20; cycle++)
      if (core_trouble[cycle])
        return 1'b1;
    return 1'b0;
  endfunction

  int checked = 0;
  int hop_changed = 0;
  int claimed_done_read = 0;
  int claimed_done_write = 0;
  int claimed_bad_command = 0;
  int claimed_bad_address = 0;
  int claimed_no_answer = 0;
  int other_instance = 0;
  int unrecognized = 0;
  int dropped_bytes = 0;
  int strict_checked = 0;

  task automatic check_claimed(input int first);
    logic [7:0]  command;
    logic [7:0]  address;
    logic [31:0] data;
    logic [31:0] data_out;
    logic [7:0]  status;
    command = pin_data[first + 1];
    address = pin_data[first + 2];
    data = {pin_data[first + 6], pin_data[first + 5], pin_data[first + 4], pin_data[first + 3]};
    data_out = {out_data[first + 6], out_data[first + 5], out_data[first + 4], out_data[first + 3]};
    status = out_data[first + 7];
    strict_checked += strict[first];
    if (command != 8'h01 && command != 8'h02) begin
      claimed_bad_command++;
      if (status != 8'h01 || data_out != data)
        fail($sformatf("frame at %0d, command %h: status %h data %h", first, command, status, data_out));
    end else if (status == 8'h03) begin
      claimed_no_answer++;
      if (data_out != data)
        fail($sformatf("frame at %0d without answer changed its data to %h", first, data_out));
      if ((!excused(first) || strict[first]) && !slow)
        fail($sformatf("frame at %0d got no answer with the core running", first));
    end else begin
      bit received;
      received = 1'b0;
      foreach (expected_requests[index])
        if (expected_requests[index].start == first)
          received = expected_requests[index].received;
      if (!received)
        fail($sformatf("frame at %0d answered %h without reaching the core", first, status));
      if (status != address_status(address))
        fail($sformatf("frame at %0d, address %h: status %h", first, address, status));
      else if (status == 8'h02)
        claimed_bad_address++;
      else if (command == 8'h01)
        claimed_done_read++;
      else
        claimed_done_write++;
      if (command == 8'h01 && status == 8'h00) begin
        if (data_out != read_value(address, data))
          fail($sformatf("frame at %0d read %h, expected %h", first, data_out, read_value(address, data)));
      end else if (data_out != data) begin
        fail($sformatf("frame at %0d changed its data to %h", first, data_out));
      end
    end
  endtask

  always @(posedge ring_clk) begin
    int byte_cycle;
    int first;
    ring_cycle++;
    pin_valid[ring_cycle] = ring_in_valid;
    pin_data[ring_cycle] = ring_in_data;
    in_reset[ring_cycle] = ring_rst;
    core_trouble[ring_cycle] = trouble_now || !rst_n || core_rst || core_link_rst || ring_link_rst;
    trouble_now = 1'b0;

    // the frame that the ring executes at this idle cycle
    first = ring_cycle - 8;
    if (first > 1 && recognized(first) && pin_data[first] == 8'd0
        && (pin_data[first + 1] == 8'h01 || pin_data[first + 1] == 8'h02))
      expected_requests.push_back('{first, pin_data[first + 1] == 8'h02, pin_data[first + 2],
        {pin_data[first + 6], pin_data[first + 5], pin_data[first + 4], pin_data[first + 3]}, 1'b0});

    // the byte on the output now arrived 16 cycles earlier
    byte_cycle = ring_cycle - 16;
    if (byte_cycle >= 2) begin
      bit survived;
      survived = pin_valid[byte_cycle];
      for (int cycle = byte_cycle; cycle < ring_cycle; cycle++)
        if (in_reset[cycle])
          survived = 1'b0;
      if (!survived) begin
        if (ring_out_valid !== 1'b0)
          fail($sformatf("output valid for the byte of cycle %0d", byte_cycle));
        if (pin_valid[byte_cycle])
          dropped_bytes++;
      end else if (ring_out_valid !== 1'b1) begin
        fail($sformatf("byte of cycle %0d missing", byte_cycle));
      end else begin
        int index;
        checked++;
        out_data[byte_cycle] = ring_out_data;
        first = run_start(byte_cycle);
        index = byte_cycle - first;
        if (!recognized(first) || index >= 8) begin
          if (index == 0)
            unrecognized++;
          if (ring_out_data !== pin_data[byte_cycle])
            fail($sformatf("unrecognized byte of cycle %0d: %h, sent %h", byte_cycle, ring_out_data, pin_data[byte_cycle]));
        end else if (index == 0) begin
          hop_changed++;
          if (pin_data[byte_cycle] != 8'd0)
            other_instance++;
          if (ring_out_data !== pin_data[byte_cycle] - 8'd1)
            fail($sformatf("hop of cycle %0d: %h, sent %h", byte_cycle, ring_out_data, pin_data[byte_cycle]));
        end else if (pin_data[first] != 8'd0 || index < 3) begin
          if (ring_out_data !== pin_data[byte_cycle])
            fail($sformatf("byte %0d of the frame at %0d: %h, sent %h", index, first, ring_out_data, pin_data[byte_cycle]));
        end else if (index == 7) begin
          check_claimed(first);
        end
      end
    end
  end

  // stimulus
  int ring_pulses = 0;
  int core_pulses = 0;
  int early_starts = 0;

  task automatic pulse_ring(input int delay, input int length);
    fork
      begin
        #(delay);
        ring_rst_n = 1'b0;
        #(length);
        ring_rst_n = 1'b1;
      end
    join_none
    ring_pulses++;
  endtask

  task automatic pulse_core(input int delay, input int length);
    fork
      begin
        #(delay);
        rst_n = 1'b0;
        #(length);
        rst_n = 1'b1;
      end
    join_none
    core_pulses++;
  endtask

  task automatic send(input bit valid, input logic [7:0] data);
    ring_in_valid = valid;
    ring_in_data = valid ? data : 8'($urandom);
    @(posedge ring_clk);
    #1;
  endtask

  task automatic send_frame(input bit claimed_access);
    int          length;
    logic [7:0]  bytes [12];
    int          choice;
    choice = $urandom_range(0, 99);
    length = 8;
    if (choice < 12 && !claimed_access)
      length = $urandom_range(1, 7);
    else if (choice < 20 && !claimed_access)
      length = $urandom_range(9, 12);
    foreach (bytes[index])
      bytes[index] = 8'($urandom);
    bytes[0] = $urandom_range(0, 1) || claimed_access ? 8'd0 : 8'($urandom);
    choice = $urandom_range(0, 99);
    bytes[1] = choice < 50 ? 8'h01 : choice < 90 || claimed_access ? 8'h02 : 8'($urandom);
    bytes[2] = claimed_access ? $urandom_range(0, 4) : $urandom_range(0, 7);
    strict[ring_cycle + 1] = claimed_access;
    for (int index = 0; index < length; index++)
      send(1'b1, bytes[index]);
  endtask

  initial begin
    int minimum_core;
    int minimum_ring;
    int gap;
    void'($value$plusargs("frames=%d", frames));
    slow = $test$plusargs("slow");
    minimum_ring = 4 * ring_period;
    minimum_core = 4 * ring_period > 18 * core_period ? 4 * ring_period : 18 * core_period;

    #(30 * ring_period);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (20) @(posedge ring_clk);
    #1;

    for (int frame = 0; frame < frames; frame++) begin
      case ($urandom_range(0, 39))
        0: pulse_ring($urandom_range(0, 10 * ring_period), $urandom_range(0, 1) ? minimum_ring
                                                                               : $urandom_range(minimum_ring, 3 * minimum_ring));
        1, 2: pulse_core($urandom_range(0, 20 * ring_period), $urandom_range(0, 1) ? minimum_core
                                                                                  : $urandom_range(minimum_core, 3 * minimum_core));
        default: ;
      endcase
      send_frame(1'b0);
      gap = $urandom_range(0, 1) ? 1 : $urandom_range(1, 6);
      repeat (gap)
        send(1'b0, 8'd0);
    end
    repeat (40)
      send(1'b0, 8'd0);

    // A claimed frame right after each reset input rises must be executed. After a
    // ring reset the frame follows 0 to 5 idle cycles, and the model decides whether
    // its first idle came late enough to be seen.
    for (int trial = 0; trial < 60; trial++) begin
      bit ring_side;
      ring_side = trial % 2 == 1;
      #($urandom_range(0, ring_period));
      if (ring_side)
        ring_rst_n = 1'b0;
      else
        rst_n = 1'b0;
      #(ring_side ? minimum_ring : minimum_core);
      ring_rst_n = 1'b1;
      rst_n = 1'b1;
      @(posedge ring_clk);
      #1;
      repeat (ring_side ? trial / 2 % 6 : 1)
        send(1'b0, 8'd0);
      early_starts++;
      send_frame(1'b1);
      repeat (30)
        send(1'b0, 8'd0);
    end

    $display("ring: %0d bytes checked, %0d dropped by ring resets, %0d frames recognized (%0d for other instances), %0d runs not recognized",
             checked, dropped_bytes, hop_changed, other_instance, unrecognized);
    $display("ring: claimed frames read %0d, written %0d, bad command %0d, bad address %0d, no answer %0d",
             claimed_done_read, claimed_done_write, claimed_bad_command, claimed_bad_address, claimed_no_answer);
    $display("ring: %0d requests at the core, %0d answered late; %0d ring resets, %0d core resets",
             requests_received, late_answers, ring_pulses, core_pulses);
    $display("ring: %0d frames sent right after a reset, %0d of them recognized and checked", early_starts, strict_checked);
    if (claimed_done_read == 0 || claimed_done_write == 0 || claimed_bad_command == 0 || claimed_bad_address == 0
        || claimed_no_answer == 0 || other_instance == 0 || unrecognized == 0 || dropped_bytes == 0)
      fail("a case was never reached");
    if (errors != 0)
      $fatal(1, "FAIL csid_ring_tb: %0d errors", errors);
    $display("PASS csid_ring_tb");
    $finish;
  end

endmodule
