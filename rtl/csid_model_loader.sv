module csid_model_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_hold,

  input  logic         wld_valid,
  input  logic [63:0]  wld_data,
  input  logic         wld_last,
  output logic         wld_ready,

  input  logic         load_allowed,
  output logic         model_window,
  output logic         load_open,

  output logic [63:0]  config_data,
  output logic         codebook_write,
  output logic         codebook_half,
  output logic         desc_write,
  output logic [3:0]   desc_write_index,
  output logic         desc_write_high,
  output logic         scale_write,
  output logic         scale_write_pair,
  output logic [8:0]   scale_write_index,
  output logic         model_clear,
  output logic         model_set,
  output logic [7:0]   model_group,
  output logic [4:0]   model_layers,

  output logic [3:0]   wgt_en,
  output logic [3:0]   wgt_we,
  output logic [31:0]  wgt_addr,
  output logic [255:0] wgt_wdata
);

  import csid_pkg::*;

  // port side
  logic        port_in_frame;
  logic        port_transfer;
  logic        port_header;
  logic        port_header_seen;
  logic        port_in_frame_next;
  logic        header_open_next;
  logic        skid_hold;
  logic        beat_valid;
  logic [64:0] beat;
  logic        beat_last;

  assign port_transfer = wld_valid & wld_ready;
  assign port_header = port_transfer & ~port_in_frame;
  assign port_in_frame_next = port_transfer ? ~wld_last : port_in_frame;
  assign model_window = wld_ready & ~port_in_frame;
  assign header_open_next = load_allowed & ~port_header & ~port_header_seen;
  assign skid_hold = port_hold | ~(port_in_frame_next | header_open_next);

  always_ff @(posedge clk)
    if (rst) begin
      port_in_frame <= 1'b0;
      port_header_seen <= 1'b0;
      load_open <= 1'b0;
    end else begin
      port_in_frame <= port_in_frame_next;
      port_header_seen <= port_header;
      if (port_header)
        load_open <= 1'b1;
      else if (beat_valid & beat_last)
        load_open <= 1'b0;
    end

  csid_skid #(
    .WIDTH(65)
  ) u_skid (
    .clk(clk),
    .rst(rst),
    .hold(skid_hold),
    .in_valid(wld_valid),
    .in_ready(wld_ready),
    .in_data({wld_last, wld_data}),
    .out_valid(beat_valid),
    .out_ready(1'b1),
    .out_data(beat)
  );

  assign beat_last = beat[64];

  // frame sections
  localparam logic [2:0] HEADER = 3'd0;
  localparam logic [2:0] CODEBOOK = 3'd1;
  localparam logic [2:0] DESCRIPTORS = 3'd2;
  localparam logic [2:0] SCALES = 3'd3;
  localparam logic [2:0] WEIGHTS = 3'd4;
  localparam logic [2:0] COMPLETE = 3'd5;
  localparam logic [2:0] DISCARD = 3'd6;

  logic [2:0]  section;
  logic [2:0]  section_next;
  logic [2:0]  section_after;
  logic [9:0]  position;
  logic        section_end;
  logic [7:0]  group;
  logic [4:0]  layers;
  logic [8:0]  scale_count;
  logic [5:0]  desc_end;
  logic [7:0]  scale_end;
  logic [9:0]  weight_end;
  logic        has_scales;
  logic        has_weights;
  logic [4:0]  header_layers;
  logic [8:0]  header_scales;
  logic [10:0] header_weights;
  logic        counts_ok;

  assign header_layers = beat[12:8];
  assign header_scales = beat[24:16];
  assign header_weights = beat[42:32];
  assign counts_ok = (header_layers != 5'd0) & (header_layers <= 5'(MAX_LAYERS)) & (header_scales <= 9'(MAX_SCALES))
                   & (header_weights <= 11'(WEIGHT_WORDS));

  always_comb begin
    case (section)
      CODEBOOK:
        section_end = position[0];
      DESCRIPTORS:
        section_end = position[5:0] == desc_end;
      SCALES:
        section_end = position[7:0] == scale_end;
      WEIGHTS:
        section_end = position == weight_end;
      default:
        section_end = 1'b0;
    endcase
  end

  always_comb begin
    section_after = section;
    case (section)
      HEADER:
        section_after = counts_ok ? CODEBOOK : DISCARD;
      CODEBOOK:
        if (section_end)
          section_after = DESCRIPTORS;
      DESCRIPTORS:
        if (section_end)
          section_after = has_scales ? SCALES : (has_weights ? WEIGHTS : COMPLETE);
      SCALES:
        if (section_end)
          section_after = has_weights ? WEIGHTS : COMPLETE;
      WEIGHTS:
        if (section_end)
          section_after = COMPLETE;
      default:
        section_after = DISCARD;
    endcase
  end

  assign section_next = beat_last ? HEADER : section_after;

  // the model is valid only if the last beat is exactly the announced one
  always_ff @(posedge clk)
    if (rst) begin
      section <= HEADER;
      position <= 10'd0;
      model_clear <= 1'b0;
      model_set <= 1'b0;
    end else begin
      model_clear <= beat_valid & (section == HEADER);
      model_set <= beat_valid & beat_last & (section != COMPLETE) & (section_after == COMPLETE);
      if (beat_valid) begin
        section <= section_next;
        if (section_after != section)
          position <= 10'd0;
        else
          position <= position + 10'd1;
      end
    end

  always_ff @(posedge clk)
    if (beat_valid & (section == HEADER)) begin
      group <= beat[7:0];
      layers <= header_layers;
      scale_count <= header_scales;
      desc_end <= {header_layers, 1'b1} - 6'd2;
      scale_end <= 8'((header_scales + 9'd1) >> 1) - 8'd1;
      weight_end <= 10'(header_weights - 11'd1);
      has_scales <= header_scales != 9'd0;
      has_weights <= header_weights != 11'd0;
    end

  assign model_group = group;
  assign model_layers = layers;

  // configuration writes
  assign config_data = beat[63:0];
  assign codebook_write = beat_valid & (section == CODEBOOK);
  assign codebook_half = position[0];
  assign desc_write = beat_valid & (section == DESCRIPTORS);
  assign desc_write_index = position[4:1];
  assign desc_write_high = position[0];
  assign scale_write = beat_valid & (section == SCALES);
  assign scale_write_index = {position[7:0], 1'b0};
  assign scale_write_pair = {position[7:0], 1'b1} < scale_count;

  // weight writes, word w to bank w%4 at address w/4
  logic weight_write;

  assign weight_write = beat_valid & (section == WEIGHTS);

  always_comb begin
    wgt_en = 4'd0;
    wgt_addr = 32'd0;
    wgt_wdata = 256'd0;
    for (int bank = 0; bank < 4; bank++)
      if (weight_write & (position[1:0] == 2'(bank))) begin
        wgt_en[bank] = 1'b1;
        wgt_addr[8 * bank +: 8] = position[9:2];
        wgt_wdata[64 * bank +: 64] = beat[63:0];
      end
  end

  assign wgt_we = wgt_en;

endmodule
