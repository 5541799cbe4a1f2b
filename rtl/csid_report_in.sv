module csid_report_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_hold,

  input  logic         rpt_valid,
  input  logic [63:0]  rpt_data,
  input  logic         rpt_last,
  output logic         rpt_ready,

  input  logic         header_allowed,
  input  logic         model_request,
  output logic         header_window,
  output logic         header_accepted,

  input  logic         model_valid,
  input  logic [7:0]   loaded_group,
  input  logic [127:0] codebook,

  output logic         frame_done,
  output logic [7:0]   frame_status,
  output logic [7:0]   frame_group,
  output logic [15:0]  frame_tag,

  input  logic         fmt_reading,
  input  logic         fmt_pair,
  output logic         latent_written,

  output logic [3:0]   act_en,
  output logic [3:0]   act_we,
  output logic [31:0]  act_addr,
  output logic [255:0] act_wdata
);

  import csid_pkg::*;

  // port side
  logic        port_in_frame;
  logic        port_transfer;
  logic        port_header;
  logic        port_in_frame_next;
  logic        header_open_next;
  logic        skid_hold;
  logic        beat_valid;
  logic [64:0] beat;

  assign port_transfer = rpt_valid & rpt_ready;
  assign port_header = port_transfer & ~port_in_frame;
  assign port_in_frame_next = port_transfer ? ~rpt_last : port_in_frame;
  assign header_window = rpt_ready & ~port_in_frame;

  // Between frames the ready flop rises only where a header is allowed. It stays
  // low for two cycles after a header, until the core state has caught up.
  assign header_open_next = header_allowed & ~model_request & ~port_header & ~header_accepted;
  assign skid_hold = port_hold | ~(port_in_frame_next | header_open_next);

  always_ff @(posedge clk)
    if (rst) begin
      port_in_frame <= 1'b0;
      header_accepted <= 1'b0;
    end else begin
      port_in_frame <= port_in_frame_next;
      header_accepted <= port_header;
    end

  csid_skid #(
    .WIDTH(65)
  ) u_skid (
    .clk(clk),
    .rst(rst),
    .hold(skid_hold),
    .in_valid(rpt_valid),
    .in_ready(rpt_ready),
    .in_data({rpt_last, rpt_data}),
    .out_valid(beat_valid),
    .out_ready(1'b1),
    .out_data(beat)
  );

  // frame consumption
  logic [2:0]   beat_count;
  logic         beat_last;
  logic         beat_header;
  logic [7:0]   group;
  logic [15:0]  tag;
  logic [7:0]   beat_group;
  logic [15:0]  beat_tag;
  logic [255:0] indices;
  logic [7:0]   status;

  assign beat_last = beat[64];
  assign beat_header = beat_count == 3'd0;
  assign beat_group = beat_header ? beat[7:0] : group;
  assign beat_tag = beat_header ? beat[23:8] : tag;

  always_comb begin
    if (~model_valid)
      status = STATUS_NO_MODEL;
    else if (beat_group != loaded_group)
      status = STATUS_WRONG_GROUP;
    else if (beat_count != 3'd4)
      status = STATUS_FRAMING;
    else
      status = STATUS_OK;
  end

  always_ff @(posedge clk)
    if (rst) begin
      beat_count <= 3'd0;
      frame_done <= 1'b0;
    end else begin
      frame_done <= beat_valid & beat_last;
      if (beat_valid) begin
        if (beat_last)
          beat_count <= 3'd0;
        else if (beat_count != 3'd5)
          beat_count <= beat_count + 3'd1;
      end
    end

  always_ff @(posedge clk)
    if (beat_valid) begin
      if (beat_header) begin
        group <= beat[7:0];
        tag <= beat[23:8];
      end
      if (beat_count == 3'd1)
        indices[63:0] <= beat[63:0];
      if (beat_count == 3'd2)
        indices[127:64] <= beat[63:0];
      if (beat_count == 3'd3)
        indices[191:128] <= beat[63:0];
      if (beat_count == 3'd4)
        indices[255:192] <= beat[63:0];
      if (beat_last) begin
        frame_status <= status;
        frame_group <= beat_group;
        frame_tag <= beat_tag;
      end
    end

  // latent writes, one bank a cycle
  logic       write_pending;
  logic [2:0] step;
  logic       write_now;
  logic [1:0] channel;
  logic       block;

  assign write_now = write_pending & ~(fmt_reading & ~fmt_pair);
  assign channel = step[2:1];
  assign block = step[0];

  always_ff @(posedge clk)
    if (rst) begin
      write_pending <= 1'b0;
      step <= 3'd0;
      latent_written <= 1'b0;
    end else begin
      latent_written <= write_now & (step == 3'd7);
      if (beat_valid & beat_last & (status == STATUS_OK)) begin
        write_pending <= 1'b1;
        step <= 3'd0;
      end else if (write_now) begin
        step <= step + 3'd1;
        if (step == 3'd7)
          write_pending <= 1'b0;
      end
    end

  // dequantizer
  logic [63:0] latent;

  always_comb
    for (int lane = 0; lane < ROWS; lane++) begin
      logic [3:0] index;
      index = indices[4 * (32 * int'(block) + 4 * lane + int'(channel)) +: 4];
      latent[8 * lane +: 8] = codebook[8 * int'(index) +: 8];
    end

  assign act_en = {2'b00, write_now & block, write_now & ~block};
  assign act_we = act_en;
  assign act_addr = write_now ? {16'd0, {2{6'd0, channel}} & {{8{block}}, {8{~block}}}} : 32'd0;
  assign act_wdata = write_now ? {128'd0, {2{latent}} & {{64{block}}, {64{~block}}}} : 256'd0;

  assert property (@(posedge clk) disable iff (rst) ~(beat_valid & beat_header & write_pending));

endmodule
