module csid_config (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         load_active,
  input  logic [63:0]  write_data,
  input  logic         codebook_write,
  input  logic         codebook_half,
  input  logic         desc_write,
  input  logic [3:0]   desc_write_index,
  input  logic         desc_write_high,
  input  logic         scale_write,
  input  logic         scale_write_pair,
  input  logic [8:0]   scale_write_index,
  input  logic         model_clear,
  input  logic         model_set,
  input  logic [7:0]   model_group,
  input  logic [4:0]   model_layers,

  output logic [127:0] codebook,
  input  logic [3:0]   desc_index,
  output logic [127:0] desc_data,
  input  logic [8:0]   scale_index,
  output logic [20:0]  scale_data,
  output logic [4:0]   layer_count,
  output logic         model_valid,
  output logic [7:0]   loaded_group
);

  import csid_pkg::*;

  // model state
  always_ff @(posedge clk)
    if (rst) begin
      model_valid <= 1'b0;
      loaded_group <= 8'd0;
      layer_count <= 5'd0;
    end else if (model_clear) begin
      model_valid <= 1'b0;
    end else if (model_set) begin
      model_valid <= 1'b1;
      loaded_group <= model_group;
      layer_count <= model_layers;
    end

  // Every table word has its own clock gate, so the flops need no enable mux.
  logic [128*MAX_LAYERS-1:0] descriptors;
  logic [21*MAX_SCALES-1:0]  scales;

  for (genvar half = 0; half < 2; half++) begin : g_codebook
    logic        gated_clk;
    logic [63:0] value;

    csid_clock_gate u_gate (
      .clk(clk),
      .enable(rst | (codebook_write & (codebook_half == 1'(half)))),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk)
      value <= write_data;

    assign codebook[64 * half +: 64] = value;
  end

  for (genvar word = 0; word < 2 * MAX_LAYERS; word++) begin : g_descriptor
    logic        gated_clk;
    logic [63:0] value;

    csid_clock_gate u_gate (
      .clk(clk),
      .enable(rst | (desc_write & ({desc_write_index, desc_write_high} == 5'(word)))),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk)
      value <= write_data;

    assign descriptors[64 * word +: 64] = value;
  end

  for (genvar entry = 0; entry < MAX_SCALES; entry++) begin : g_scale
    logic        gated_clk;
    logic        selected;
    logic [20:0] value;

    assign selected = scale_write & (scale_write_index == 9'(entry - entry % 2)) & ((entry % 2 == 0) | scale_write_pair);

    csid_clock_gate u_gate (
      .clk(clk),
      .enable(rst | selected),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk)
      value <= write_data[32 * (entry % 2) +: 21];

    assign scales[21 * entry +: 21] = value;
  end

  // read ports
  always_ff @(posedge clk)
    desc_data <= descriptors[128 * desc_index +: 128];

  // The scale read takes two cycles: sixteen entries of a group are selected
  // first, then the group, because the 288-entry select missed the cycle.
  localparam int SCALE_GROUPS = (MAX_SCALES + 15) / 16;

  logic [21*16*SCALE_GROUPS-1:0] scales_padded;
  logic [21*SCALE_GROUPS-1:0]    group_data;
  logic [4:0]                    group_index;

  assign scales_padded = (21*16*SCALE_GROUPS)'(scales);

  always_ff @(posedge clk) begin
    for (int group = 0; group < SCALE_GROUPS; group++)
      group_data[21 * group +: 21] <= scales_padded[21 * (16 * group + 32'(scale_index[3:0])) +: 21];
    group_index <= scale_index[8:4];
  end

  always_ff @(posedge clk)
    scale_data <= group_data[21 * group_index +: 21];

  assert property (@(posedge clk) disable iff (rst) ~((codebook_write | desc_write | scale_write) & ~load_active));

endmodule
