module csid (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rpt_valid,
  input  logic [63:0] rpt_data,
  input  logic        rpt_last,
  output logic        rpt_ready,

  input  logic        wld_valid,
  input  logic [63:0] wld_data,
  input  logic        wld_last,
  output logic        wld_ready,

  output logic        eig_valid,
  output logic [63:0] eig_data,
  output logic        eig_last,
  input  logic        eig_ready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  import csid_pkg::*;

  // scan chains are stitched after placement
  assign scan_out = 9'd0;

  // resets
  logic core_rst;
  logic core_port_hold;
  logic core_link_rst;
  logic ring_rst;
  logic ring_link_rst;

  csid_reset_ctrl u_reset_ctrl (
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

  // configuration ring and registers
  logic        csr_req_valid;
  logic        csr_req_write;
  logic [7:0]  csr_req_addr;
  logic [31:0] csr_req_wdata;
  logic        csr_resp_valid;
  logic [7:0]  csr_resp_status;
  logic [31:0] csr_resp_rdata;
  logic        decode_enable;

  csid_ring u_ring (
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

  logic       model_valid;
  logic [7:0] loaded_group;
  logic       busy;
  logic       frame_sent_ok;
  logic       frame_sent_error;

  csid_csr u_csr (
    .clk(clk),
    .rst(core_rst),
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

  // a waiting model frame, seen from its own port register
  logic model_request;

  always_ff @(posedge clk)
    if (core_rst)
      model_request <= 1'b0;
    else
      model_request <= wld_valid;

  // report input and dequantizer
  logic         header_allowed;
  logic         header_window;
  logic         header_accepted;
  logic [127:0] codebook;
  logic         frame_done;
  logic [7:0]   frame_status;
  logic [7:0]   frame_group;
  logic [15:0]  frame_tag;
  logic         fmt_reading;
  logic         fmt_pair;
  logic         latent_written;
  logic [3:0]   report_act_en;
  logic [3:0]   report_act_we;
  logic [31:0]  report_act_addr;
  logic [255:0] report_act_wdata;

  csid_report_in u_report_in (
    .clk(clk),
    .rst(core_rst),
    .port_hold(core_port_hold),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last),
    .rpt_ready(rpt_ready),
    .header_allowed(header_allowed),
    .model_request(model_request),
    .header_window(header_window),
    .header_accepted(header_accepted),
    .model_valid(model_valid),
    .loaded_group(loaded_group),
    .codebook(codebook),
    .frame_done(frame_done),
    .frame_status(frame_status),
    .frame_group(frame_group),
    .frame_tag(frame_tag),
    .fmt_reading(fmt_reading),
    .fmt_pair(fmt_pair),
    .latent_written(latent_written),
    .act_en(report_act_en),
    .act_we(report_act_we),
    .act_addr(report_act_addr),
    .act_wdata(report_act_wdata)
  );

  // model loader and configuration
  logic         load_allowed;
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
  logic [3:0]   loader_wgt_en;
  logic [3:0]   loader_wgt_we;
  logic [31:0]  loader_wgt_addr;
  logic [255:0] loader_wgt_wdata;

  csid_model_loader u_model_loader (
    .clk(clk),
    .rst(core_rst),
    .port_hold(core_port_hold),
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
    .wgt_en(loader_wgt_en),
    .wgt_we(loader_wgt_we),
    .wgt_addr(loader_wgt_addr),
    .wgt_wdata(loader_wgt_wdata)
  );

  logic [3:0]   desc_index;
  logic [127:0] desc_data;
  logic [8:0]   scale_index;
  logic [20:0]  scale_data;
  logic [4:0]   layer_count;

  csid_config u_config (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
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

  // ordering of reports, models and answers
  logic        engine_start;
  logic        engine_done;
  logic        result_pair;
  logic [7:0]  result_base;
  logic        result_phase;
  logic        job_slot_free;
  logic        job_push;
  logic [7:0]  job_status;
  logic [7:0]  job_group;
  logic [15:0] job_tag;
  logic        job_pair;
  logic [7:0]  job_base;
  logic        job_phase;

  csid_core_ctrl u_core_ctrl (
    .clk(clk),
    .rst(core_rst),
    .decode_enable(decode_enable),
    .model_request(model_request),
    .header_window(header_window),
    .header_accepted(header_accepted),
    .model_window(model_window),
    .load_open(load_open),
    .header_allowed(header_allowed),
    .load_allowed(load_allowed),
    .busy(busy),
    .frame_done(frame_done),
    .frame_status(frame_status),
    .frame_group(frame_group),
    .frame_tag(frame_tag),
    .latent_written(latent_written),
    .engine_start(engine_start),
    .engine_done(engine_done),
    .result_pair(result_pair),
    .result_base(result_base),
    .result_phase(result_phase),
    .job_slot_free(job_slot_free),
    .job_push(job_push),
    .job_status(job_status),
    .job_group(job_group),
    .job_tag(job_tag),
    .job_pair(job_pair),
    .job_base(job_base),
    .job_phase(job_phase)
  );

  // compute engine
  logic [3:0]   engine_act_en;
  logic [3:0]   engine_act_we;
  logic [31:0]  engine_act_addr;
  logic [255:0] engine_act_wdata;
  logic [3:0]   engine_wgt_en;
  logic [31:0]  engine_wgt_addr;
  logic [255:0] act_rdata;
  logic [255:0] wgt_rdata;

  csid_engine u_engine (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .start(engine_start),
    .done(engine_done),
    .result_pair(result_pair),
    .result_base(result_base),
    .result_phase(result_phase),
    .layer_count(layer_count),
    .desc_index(desc_index),
    .desc_data(desc_data),
    .scale_index(scale_index),
    .scale_data(scale_data),
    .act_en(engine_act_en),
    .act_we(engine_act_we),
    .act_addr(engine_act_addr),
    .act_wdata(engine_act_wdata),
    .act_rdata(act_rdata),
    .wgt_en(engine_wgt_en),
    .wgt_addr(engine_wgt_addr),
    .wgt_rdata(wgt_rdata),
    .fmt_reading(fmt_reading),
    .fmt_pair(fmt_pair)
  );

  // output formatter
  logic [3:0]   format_act_en;
  logic [3:0]   format_act_we;
  logic [31:0]  format_act_addr;
  logic [255:0] format_act_wdata;

  csid_formatter u_formatter (
    .clk(clk),
    .rst(core_rst),
    .port_hold(core_port_hold),
    .job_push(job_push),
    .job_status(job_status),
    .job_group(job_group),
    .job_tag(job_tag),
    .job_pair(job_pair),
    .job_base(job_base),
    .job_phase(job_phase),
    .job_slot_free(job_slot_free),
    .eig_valid(eig_valid),
    .eig_data(eig_data),
    .eig_last(eig_last),
    .eig_ready(eig_ready),
    .act_en(format_act_en),
    .act_we(format_act_we),
    .act_addr(format_act_addr),
    .act_wdata(format_act_wdata),
    .act_rdata(act_rdata),
    .fmt_reading(fmt_reading),
    .fmt_pair(fmt_pair),
    .frame_sent_ok(frame_sent_ok),
    .frame_sent_error(frame_sent_error)
  );

  // Bank requests are ORed: a unit drives zero address and data on a bank that it
  // does not request, and no two units request one bank in a cycle.
  logic [3:0]   act_en;
  logic [3:0]   act_we;
  logic [31:0]  act_addr;
  logic [255:0] act_wdata;
  logic [3:0]   wgt_en;
  logic [3:0]   wgt_we;
  logic [31:0]  wgt_addr;
  logic [255:0] wgt_wdata;

  assign act_en = report_act_en | engine_act_en | format_act_en;
  assign act_we = report_act_we | engine_act_we | format_act_we;
  assign act_addr = report_act_addr | engine_act_addr | format_act_addr;
  assign act_wdata = report_act_wdata | engine_act_wdata | format_act_wdata;

  assign wgt_en = loader_wgt_en | engine_wgt_en;
  assign wgt_we = loader_wgt_we;
  assign wgt_addr = loader_wgt_addr | engine_wgt_addr;
  assign wgt_wdata = loader_wgt_wdata;

  // activation and weight banks
  csid_sram_256x64 u_abank0 (
    .clk(clk),
    .test_mode(test_mode),
    .en(act_en[0]),
    .we(act_we[0]),
    .addr(act_addr[7:0]),
    .wdata(act_wdata[63:0]),
    .rdata(act_rdata[63:0])
  );

  csid_sram_256x64 u_abank1 (
    .clk(clk),
    .test_mode(test_mode),
    .en(act_en[1]),
    .we(act_we[1]),
    .addr(act_addr[15:8]),
    .wdata(act_wdata[127:64]),
    .rdata(act_rdata[127:64])
  );

  csid_sram_256x64 u_abank2 (
    .clk(clk),
    .test_mode(test_mode),
    .en(act_en[2]),
    .we(act_we[2]),
    .addr(act_addr[23:16]),
    .wdata(act_wdata[191:128]),
    .rdata(act_rdata[191:128])
  );

  csid_sram_256x64 u_abank3 (
    .clk(clk),
    .test_mode(test_mode),
    .en(act_en[3]),
    .we(act_we[3]),
    .addr(act_addr[31:24]),
    .wdata(act_wdata[255:192]),
    .rdata(act_rdata[255:192])
  );

  csid_sram_256x64 u_wbank0 (
    .clk(clk),
    .test_mode(test_mode),
    .en(wgt_en[0]),
    .we(wgt_we[0]),
    .addr(wgt_addr[7:0]),
    .wdata(wgt_wdata[63:0]),
    .rdata(wgt_rdata[63:0])
  );

  csid_sram_256x64 u_wbank1 (
    .clk(clk),
    .test_mode(test_mode),
    .en(wgt_en[1]),
    .we(wgt_we[1]),
    .addr(wgt_addr[15:8]),
    .wdata(wgt_wdata[127:64]),
    .rdata(wgt_rdata[127:64])
  );

  csid_sram_256x64 u_wbank2 (
    .clk(clk),
    .test_mode(test_mode),
    .en(wgt_en[2]),
    .we(wgt_we[2]),
    .addr(wgt_addr[23:16]),
    .wdata(wgt_wdata[191:128]),
    .rdata(wgt_rdata[191:128])
  );

  csid_sram_256x64 u_wbank3 (
    .clk(clk),
    .test_mode(test_mode),
    .en(wgt_en[3]),
    .we(wgt_we[3]),
    .addr(wgt_addr[31:24]),
    .wdata(wgt_wdata[255:192]),
    .rdata(wgt_rdata[255:192])
  );

  // one requester a bank, and zero fields on banks not requested
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (core_rst)
      $onehot0({report_act_en[bank], engine_act_en[bank], format_act_en[bank]}));
    assert property (@(posedge clk) disable iff (core_rst)
      $onehot0({loader_wgt_en[bank], engine_wgt_en[bank]}));

    assert property (@(posedge clk) disable iff (core_rst)
      ~report_act_en[bank] |-> ~report_act_we[bank] & (report_act_addr[8*bank +: 8] == 8'd0)
                               & (report_act_wdata[64*bank +: 64] == 64'd0));
    assert property (@(posedge clk) disable iff (core_rst)
      ~engine_act_en[bank] |-> ~engine_act_we[bank] & (engine_act_addr[8*bank +: 8] == 8'd0)
                               & (engine_act_wdata[64*bank +: 64] == 64'd0));
    assert property (@(posedge clk) disable iff (core_rst)
      ~format_act_en[bank] |-> ~format_act_we[bank] & (format_act_addr[8*bank +: 8] == 8'd0)
                               & (format_act_wdata[64*bank +: 64] == 64'd0));
    assert property (@(posedge clk) disable iff (core_rst)
      ~loader_wgt_en[bank] |-> ~loader_wgt_we[bank] & (loader_wgt_addr[8*bank +: 8] == 8'd0)
                               & (loader_wgt_wdata[64*bank +: 64] == 64'd0));
    assert property (@(posedge clk) disable iff (core_rst)
      ~engine_wgt_en[bank] |-> engine_wgt_addr[8*bank +: 8] == 8'd0);
  end

endmodule
