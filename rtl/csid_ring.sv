module csid_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_link_rst,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        clk,
  input  logic        core_rst,
  input  logic        core_link_rst,
  output logic        csr_req_valid,
  output logic        csr_req_write,
  output logic [7:0]  csr_req_addr,
  output logic [31:0] csr_req_wdata,
  input  logic        csr_resp_valid,
  input  logic [7:0]  csr_resp_status,
  input  logic [31:0] csr_resp_rdata
);

  import csid_pkg::*;

  localparam int DELAY = 16;
  localparam int FRAME_BYTES = 8;
  localparam logic [7:0] COMMAND_READ = 8'h01;
  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] RING_DONE = 8'h00;
  localparam logic [7:0] RING_BAD_COMMAND = 8'h01;
  localparam logic [7:0] RING_NO_ANSWER = 8'h03;

  // delay line, stage 1 is the input register and stage DELAY the output register
  logic [DELAY-1:1] line_valid;
  logic [DELAY-1:2] line_start;
  logic [7:0]       line_data [DELAY-1:1];
  logic             input_live;
  logic             idle_seen;
  logic             frame_start;

  always_ff @(posedge ring_clk)
    if (ring_rst) begin
      line_valid <= '0;
      line_start <= '0;
      input_live <= 1'b0;
      idle_seen <= 1'b0;
    end else begin
      line_valid <= {line_valid[DELAY-2:1], ring_in_valid};
      line_start <= {line_start[DELAY-2:2], frame_start};
      input_live <= 1'b1;
      idle_seen <= input_live & ~line_valid[1];
    end

  always_ff @(posedge ring_clk) begin
    line_data[1] <= ring_in_data;
    for (int stage = 2; stage < DELAY; stage++)
      line_data[stage] <= line_data[stage-1];
  end

  // framing at the input register
  logic             in_frame;
  logic [3:0]       byte_count;
  logic [3:0]       byte_index;
  logic             frame_end;
  logic             hop_zero;
  logic [7:0]       command;
  logic [7:0]       address;
  logic [31:0]      request_data;

  assign frame_start = line_valid[1] & idle_seen;
  assign byte_index = frame_start ? 4'd0 : byte_count;
  assign frame_end = ~line_valid[1] & in_frame & (byte_count == 4'(FRAME_BYTES));

  always_ff @(posedge ring_clk)
    if (ring_rst) begin
      in_frame <= 1'b0;
      byte_count <= 4'd0;
    end else if (line_valid[1]) begin
      if (frame_start) begin
        in_frame <= 1'b1;
        byte_count <= 4'd1;
      end else if (in_frame && byte_count <= 4'(FRAME_BYTES)) begin
        byte_count <= byte_count + 4'd1;
      end
    end else begin
      in_frame <= 1'b0;
    end

  always_ff @(posedge ring_clk)
    if (line_valid[1] && (frame_start || in_frame))
      case (byte_index)
        4'd0: hop_zero <= line_data[1] == 8'd0;
        4'd1: command <= line_data[1];
        4'd2: address <= line_data[1];
        4'd3: request_data[7:0] <= line_data[1];
        4'd4: request_data[15:8] <= line_data[1];
        4'd5: request_data[23:16] <= line_data[1];
        4'd6: request_data[31:24] <= line_data[1];
        default: ;
      endcase

  // execution of a claimed frame
  logic        execute;
  logic        command_ok;
  logic        request_valid;
  logic        request_ready;
  logic        response_valid;
  logic [39:0] response_data;
  logic        response_arrive;
  logic        consume;
  logic        expire;
  logic        accept;
  logic        answer_wait;
  logic        answer_ready;
  logic        answer_read;
  logic [7:0]  answer_status;
  logic [31:0] answer_data;
  logic [2:0]  late_count;

  assign execute = frame_end & hop_zero;
  assign command_ok = (command == COMMAND_READ) | (command == COMMAND_WRITE);
  assign request_valid = execute & command_ok & ~ring_link_rst;

  assign response_arrive = response_valid & ~ring_link_rst;
  assign expire = consume & answer_wait;
  assign accept = response_arrive & (late_count == 3'd0) & ~expire & answer_wait;

  // Responses that come after their frame has left are counted and dropped, so
  // that none is matched to a later frame.
  always_ff @(posedge ring_clk)
    if (ring_rst || ring_link_rst)
      late_count <= 3'd0;
    else if (expire && !response_arrive)
      late_count <= late_count + 3'd1;
    else if (response_arrive && !expire && late_count != 3'd0)
      late_count <= late_count - 3'd1;

  always_ff @(posedge ring_clk)
    if (ring_rst) begin
      answer_wait <= 1'b0;
      answer_ready <= 1'b0;
    end else begin
      if (consume) begin
        answer_wait <= 1'b0;
        answer_ready <= 1'b0;
      end

      if (accept) begin
        answer_wait <= 1'b0;
        answer_ready <= 1'b1;
      end

      if (ring_link_rst && answer_wait && !consume) begin
        answer_wait <= 1'b0;
        answer_ready <= 1'b1;
      end

      if (execute) begin
        answer_wait <= request_valid & request_ready;
        answer_ready <= ~(request_valid & request_ready);
      end
    end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      answer_status <= response_data[39:32];
      answer_data <= response_data[31:0];
    end

    if (ring_link_rst && answer_wait)
      answer_status <= RING_NO_ANSWER;

    if (execute) begin
      answer_read <= command == COMMAND_READ;
      if (!command_ok)
        answer_status <= RING_BAD_COMMAND;
      else
        answer_status <= RING_NO_ANSWER;
    end
  end

  // reply insertion at the output register
  logic        recognized;
  logic        out_active;
  logic [2:0]  out_index;
  logic        out_claimed;
  logic        out_insert;
  logic [7:0]  out_status;
  logic [23:0] out_word;
  logic        answer_insert;
  logic [7:0]  answer_code;
  logic [7:0]  out_byte;

  assign recognized = line_valid[DELAY-1] & line_start[DELAY-1] & (&line_valid[DELAY-2:DELAY-FRAME_BYTES])
                      & ~line_valid[DELAY-FRAME_BYTES-1];
  assign consume = out_active & out_claimed & (out_index == 3'd3);
  assign answer_insert = answer_ready & answer_read & (answer_status == RING_DONE);
  assign answer_code = answer_ready ? answer_status : RING_NO_ANSWER;

  always_ff @(posedge ring_clk)
    if (ring_rst)
      out_active <= 1'b0;
    else if (recognized)
      out_active <= 1'b1;
    else if (out_index == 3'd7)
      out_active <= 1'b0;

  always_ff @(posedge ring_clk) begin
    if (recognized) begin
      out_index <= 3'd1;
      out_claimed <= line_data[DELAY-1] == 8'd0;
    end else if (out_active) begin
      out_index <= out_index + 3'd1;
    end

    if (consume) begin
      out_insert <= answer_insert;
      out_status <= answer_code;
      out_word <= answer_data[31:8];
    end
  end

  always_comb begin
    out_byte = line_data[DELAY-1];
    if (recognized)
      out_byte = line_data[DELAY-1] - 8'd1;
    else if (out_active && out_claimed)
      case (out_index)
        3'd3: if (answer_insert) out_byte = answer_data[7:0];
        3'd4: if (out_insert) out_byte = out_word[7:0];
        3'd5: if (out_insert) out_byte = out_word[15:8];
        3'd6: if (out_insert) out_byte = out_word[23:16];
        3'd7: out_byte = out_status;
        default: ;
      endcase
  end

  always_ff @(posedge ring_clk)
    if (ring_rst)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= line_valid[DELAY-1];

  always_ff @(posedge ring_clk)
    ring_out_data <= out_byte;

  // crossing to the core
  logic        core_side_rst;
  logic        core_request_valid;
  logic [40:0] core_request_data;
  logic        core_waiting;
  logic        issue;
  logic        core_response_push;
  logic        response_room;

  csid_async_fifo #(.WIDTH(41), .DEPTH(4)) u_request_fifo (
    .wclk(ring_clk),
    .wrst(ring_link_rst),
    .wvalid(request_valid),
    .wready(request_ready),
    .wdata({command == COMMAND_WRITE, address, request_data}),
    .rclk(clk),
    .rrst(core_link_rst),
    .rvalid(core_request_valid),
    .rready(issue),
    .rdata(core_request_data)
  );

  csid_async_fifo #(.WIDTH(40), .DEPTH(4)) u_response_fifo (
    .wclk(clk),
    .wrst(core_link_rst),
    .wvalid(core_response_push),
    .wready(response_room),
    .wdata({csr_resp_status, csr_resp_rdata}),
    .rclk(ring_clk),
    .rrst(ring_link_rst),
    .rvalid(response_valid),
    .rready(1'b1),
    .rdata(response_data)
  );

  // core side
  assign core_side_rst = core_rst | core_link_rst;
  assign issue = core_request_valid & ~core_waiting & ~core_side_rst;
  assign core_response_push = csr_resp_valid & core_waiting & ~core_side_rst;

  always_ff @(posedge clk)
    if (core_side_rst) begin
      csr_req_valid <= 1'b0;
      core_waiting <= 1'b0;
    end else begin
      csr_req_valid <= issue;
      if (issue)
        core_waiting <= 1'b1;
      else if (csr_resp_valid)
        core_waiting <= 1'b0;
    end

  always_ff @(posedge clk)
    if (issue) begin
      csr_req_write <= core_request_data[40];
      csr_req_addr <= core_request_data[39:32];
      csr_req_wdata <= core_request_data[31:0];
    end

  // one request at a time, so a response always finds room
  assert property (@(posedge clk) disable iff (core_side_rst) core_response_push |-> response_room);

  // framing agreement between the input and the output side
  assert property (@(posedge ring_clk) disable iff (ring_rst) consume |-> answer_wait | answer_ready);
  assert property (@(posedge ring_clk) disable iff (ring_rst) execute |-> consume | ~(answer_wait | answer_ready));

endmodule
