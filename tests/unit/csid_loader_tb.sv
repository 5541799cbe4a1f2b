module csid_loader_tb;

  import csid_pkg::*;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         wld_valid = 1'b0;
  logic [63:0]  wld_data = 64'd0;
  logic         wld_last = 1'b0;
  logic         wld_ready;
  logic         load_allowed = 1'b0;
  logic         model_window;
  logic         load_open;
  logic [63:0]  config_data;
  logic         codebook_write;
  logic         codebook_half;
  logic         desc_write;
  logic [3:0]   desc_write_index;
  logic         desc_write_high;
  logic         scale_write;
  logic         scale_write_pair;
  logic [8:0]   scale_write_index;
  logic         model_clear;
  logic         model_set;
  logic [7:0]   model_group;
  logic [4:0]   model_layers;
  logic [3:0]   wgt_en;
  logic [3:0]   wgt_we;
  logic [31:0]  wgt_addr;
  logic [255:0] wgt_wdata;
  logic [127:0] codebook;
  logic [3:0]   desc_index = 4'd0;
  logic [127:0] desc_data;
  logic [8:0]   scale_index = 9'd0;
  logic [20:0]  scale_data;
  logic [4:0]   layer_count;
  logic         model_valid;
  logic [7:0]   loaded_group;

  always #1 clk = ~clk;

  csid_model_loader loader (
    .clk(clk),
    .rst(rst),
    .port_hold(1'b0),
    .wld_valid(wld_valid),
    .wld_data(wld_data),
    .wld_last(wld_last),
    .wld_ready(wld_ready),
    .load_allowed(load_allowed),
    .model_window(model_window),
    .load_open(load_open),
    .config_data(config_data),
    .codebook_write(codebook_write),
    .codebook_half(codebook_half),
    .desc_write(desc_write),
    .desc_write_index(desc_write_index),
    .desc_write_high(desc_write_high),
    .scale_write(scale_write),
    .scale_write_pair(scale_write_pair),
    .scale_write_index(scale_write_index),
    .model_clear(model_clear),
    .model_set(model_set),
    .model_group(model_group),
    .model_layers(model_layers),
    .wgt_en(wgt_en),
    .wgt_we(wgt_we),
    .wgt_addr(wgt_addr),
    .wgt_wdata(wgt_wdata)
  );

  csid_config config_store (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .load_active(load_open),
    .write_data(config_data),
    .codebook_write(codebook_write),
    .codebook_half(codebook_half),
    .desc_write(desc_write),
    .desc_write_index(desc_write_index),
    .desc_write_high(desc_write_high),
    .scale_write(scale_write),
    .scale_write_pair(scale_write_pair),
    .scale_write_index(scale_write_index),
    .model_clear(model_clear),
    .model_set(model_set),
    .model_group(model_group),
    .model_layers(model_layers),
    .codebook(codebook),
    .desc_index(desc_index),
    .desc_data(desc_data),
    .scale_index(scale_index),
    .scale_data(scale_data),
    .layer_count(layer_count),
    .model_valid(model_valid),
    .loaded_group(loaded_group)
  );

  // weight banks
  logic [63:0] weights [4][256];
  int          weight_writes = 0;
  int          config_writes = 0;
  int          errors = 0;

  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++)
      if (wgt_en[bank] & wgt_we[bank]) begin
        weights[bank][wgt_addr[8 * bank +: 8]] <= wgt_wdata[64 * bank +: 64];
        weight_writes++;
      end
    if (codebook_write | desc_write | scale_write)
      config_writes++;
    if ((wgt_en != 4'd0) & ~$onehot(wgt_en)) begin
      $display("FAIL two weight banks written in one cycle");
      errors++;
    end
  end

  // frame under construction
  logic [63:0] frame [$];
  logic [63:0] model_codebook [2];
  logic [63:0] model_descriptors [32];
  logic [20:0] model_scales [288];
  logic [63:0] model_weights [1024];

  function automatic logic [63:0] header(input logic [7:0] group, input int layers, input int scales, input int words);
    return {21'd0, 11'(words), 7'd0, 9'(scales), 3'd0, 5'(layers), group};
  endfunction

  task automatic build(input logic [7:0] group, input int layers, input int scales, input int words);
    frame.delete();
    frame.push_back(header(group, layers, scales, words));
    for (int half = 0; half < 2; half++) begin
      model_codebook[half] = {$urandom, $urandom};
      frame.push_back(model_codebook[half]);
    end
    for (int word = 0; word < 2 * layers; word++) begin
      model_descriptors[word] = {$urandom, $urandom};
      frame.push_back(model_descriptors[word]);
    end
    for (int entry = 0; entry < scales; entry += 2) begin
      logic [31:0] low;
      logic [31:0] high;
      low = $urandom;
      high = $urandom;
      model_scales[entry] = low[20:0];
      if (entry + 1 < scales)
        model_scales[entry + 1] = high[20:0];
      frame.push_back({high, low});
    end
    for (int word = 0; word < words; word++) begin
      model_weights[word] = {$urandom, $urandom};
      frame.push_back(model_weights[word]);
    end
  endtask

  task automatic send(input int beats);
    load_allowed = 1'b1;
    for (int beat = 0; beat < beats; beat++) begin
      while ($urandom_range(3) == 0) begin
        wld_valid = 1'b0;
        @(negedge clk);
      end
      wld_valid = 1'b1;
      wld_data = beat < frame.size() ? frame[beat] : 64'($urandom);
      wld_last = beat == beats - 1;
      @(posedge clk);
      while (~wld_ready)
        @(posedge clk);
      @(negedge clk);
      load_allowed = 1'b0;
    end
    wld_valid = 1'b0;
    wld_last = 1'b0;
    repeat (4) @(negedge clk);
    if (load_open) begin
      $display("FAIL frame still open after wld_last");
      errors++;
    end
  endtask

  task automatic check_model(input logic [7:0] group, input int layers, input int scales, input int words);
    if (~model_valid | (loaded_group != group) | (layer_count != 5'(layers))) begin
      $display("FAIL model valid %b group %h layers %0d after a good frame", model_valid, loaded_group, layer_count);
      errors++;
    end
    if (codebook != {model_codebook[1], model_codebook[0]}) begin
      $display("FAIL codebook");
      errors++;
    end
    for (int layer = 0; layer < layers; layer++) begin
      desc_index = 4'(layer);
      @(negedge clk);
      if (desc_data != {model_descriptors[2 * layer + 1], model_descriptors[2 * layer]}) begin
        $display("FAIL descriptor %0d", layer);
        errors++;
      end
    end
    for (int entry = 0; entry < scales; entry++) begin
      scale_index = 9'(entry);
      @(negedge clk);
      @(negedge clk);
      if (scale_data != model_scales[entry]) begin
        $display("FAIL scale %0d: %h, expected %h", entry, scale_data, model_scales[entry]);
        errors++;
      end
    end
    for (int word = 0; word < words; word++)
      if (weights[word % 4][word / 4] != model_weights[word]) begin
        $display("FAIL weight word %0d", word);
        errors++;
      end
  endtask

  task automatic expect_invalid(input string name);
    if (model_valid) begin
      $display("FAIL model valid after %s", name);
      errors++;
    end
  endtask

  int layers;
  int scales;
  int words;

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    if (model_valid | wld_ready) begin
      $display("FAIL model valid or wld_ready after reset");
      errors++;
    end

    // ready stays low without load_allowed
    wld_valid = 1'b1;
    repeat (10) @(negedge clk);
    if (wld_ready) begin
      $display("FAIL wld_ready without load_allowed");
      errors++;
    end
    wld_valid = 1'b0;

    // good frames, limits included
    build(8'h21, 16, 288, 1024);
    send(frame.size());
    check_model(8'h21, 16, 288, 1024);
    build(8'h05, 1, 0, 0);
    send(frame.size());
    check_model(8'h05, 1, 0, 0);
    build(8'h06, 2, 7, 0);
    send(frame.size());
    check_model(8'h06, 2, 7, 0);
    build(8'h07, 3, 0, 5);
    send(frame.size());
    check_model(8'h07, 3, 0, 5);
    for (int round = 0; round < 6; round++) begin
      layers = $urandom_range(16, 1);
      scales = $urandom_range(288);
      words = $urandom_range(1024);
      build(8'($urandom), layers, scales, words);
      send(frame.size());
      check_model(frame[0][7:0], layers, scales, words);
    end

    // truncated and overlong frames leave the model invalid
    build(8'h31, 9, 100, 300);
    send(frame.size() - 1);
    expect_invalid("a truncated frame");
    send(1);
    expect_invalid("a header-only frame");
    build(8'h32, 4, 10, 20);
    send(frame.size() + 3);
    expect_invalid("an overlong frame");

    // counts over the limits write nothing
    begin
      int counts [4][3] = '{'{0, 10, 10}, '{17, 10, 10}, '{4, 289, 10}, '{4, 10, 1025}};
      for (int index = 0; index < 4; index++) begin
        build(8'h40, counts[index][0], counts[index][1], counts[index][2]);
        weight_writes = 0;
        config_writes = 0;
        send(frame.size());
        expect_invalid("a frame over the limits");
        if (weight_writes != 0 || config_writes != 0) begin
          $display("FAIL %0d weight and %0d configuration writes from a frame over the limits", weight_writes,
                   config_writes);
          errors++;
        end
      end
    end

    // a good frame after bad ones, then a header clears the flag
    build(8'h51, 2, 4, 8);
    send(frame.size());
    check_model(8'h51, 2, 4, 8);
    build(8'h52, 2, 4, 8);
    send(3);
    expect_invalid("a new header");

    $display("loader: %0d errors", errors);
    if (errors == 0)
      $display("PASS");
    $finish;
  end

endmodule
