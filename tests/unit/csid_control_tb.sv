module csid_control_tb;

  import csid_pkg::*;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         port_hold = 1'b1;
  logic         rpt_valid = 1'b0;
  logic [63:0]  rpt_data = 64'd0;
  logic         rpt_last = 1'b0;
  logic         rpt_ready;
  logic         wld_valid = 1'b0;
  logic [63:0]  wld_data = 64'd0;
  logic         wld_last = 1'b0;
  logic         wld_ready;
  logic         eig_valid;
  logic [63:0]  eig_data;
  logic         eig_last;
  logic         eig_ready = 1'b0;
  logic         csr_req_valid = 1'b0;
  logic         csr_req_write = 1'b0;
  logic [7:0]   csr_req_addr = 8'd0;
  logic [31:0]  csr_req_wdata = 32'd0;
  logic         csr_resp_valid;
  logic [7:0]   csr_resp_status;
  logic [31:0]  csr_resp_rdata;
  logic         engine_done = 1'b0;
  logic         result_pair = 1'b1;
  logic [7:0]   result_base = 8'd0;
  logic         result_phase = 1'b0;

  always #1 clk = ~clk;

  // units under test
  logic         header_allowed;
  logic         load_allowed;
  logic         header_window;
  logic         header_accepted;
  logic         model_window;
  logic         load_open;
  logic         busy;
  logic         decode_enable;
  logic         frame_done;
  logic [7:0]   frame_status;
  logic [7:0]   frame_group;
  logic [15:0]  frame_tag;
  logic         latent_written;
  logic         engine_start;
  logic         job_slot_free;
  logic         job_push;
  logic [7:0]   job_status;
  logic [7:0]   job_group;
  logic [15:0]  job_tag;
  logic         job_pair;
  logic [7:0]   job_base;
  logic         job_phase;
  logic         fmt_reading;
  logic         fmt_pair;
  logic         frame_sent_ok;
  logic         frame_sent_error;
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
  logic [127:0] codebook;
  logic [127:0] desc_data;
  logic [20:0]  scale_data;
  logic [4:0]   layer_count;
  logic         model_valid;
  logic [7:0]   loaded_group;
  logic [3:0]   wgt_en;
  logic [3:0]   wgt_we;
  logic [31:0]  wgt_addr;
  logic [255:0] wgt_wdata;
  logic [3:0]   input_act_en;
  logic [3:0]   input_act_we;
  logic [31:0]  input_act_addr;
  logic [255:0] input_act_wdata;
  logic [3:0]   output_act_en;
  logic [3:0]   output_act_we;
  logic [31:0]  output_act_addr;
  logic [255:0] output_act_wdata;
  logic [255:0] act_rdata;

  csid_report_in report_input (
    .clk(clk),
    .rst(rst),
    .port_hold(port_hold),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last),
    .rpt_ready(rpt_ready),
    .header_allowed(header_allowed),
    .model_request(wld_valid),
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
    .act_en(input_act_en),
    .act_we(input_act_we),
    .act_addr(input_act_addr),
    .act_wdata(input_act_wdata)
  );

  csid_model_loader loader (
    .clk(clk),
    .rst(rst),
    .port_hold(port_hold),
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
    .desc_index(4'd0),
    .desc_data(desc_data),
    .scale_index(9'd0),
    .scale_data(scale_data),
    .layer_count(layer_count),
    .model_valid(model_valid),
    .loaded_group(loaded_group)
  );

  csid_core_ctrl control (
    .clk(clk),
    .rst(rst),
    .decode_enable(decode_enable),
    .model_request(wld_valid),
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

  csid_formatter formatter (
    .clk(clk),
    .rst(rst),
    .port_hold(port_hold),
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
    .act_en(output_act_en),
    .act_we(output_act_we),
    .act_addr(output_act_addr),
    .act_wdata(output_act_wdata),
    .act_rdata(act_rdata),
    .fmt_reading(fmt_reading),
    .fmt_pair(fmt_pair),
    .frame_sent_ok(frame_sent_ok),
    .frame_sent_error(frame_sent_error)
  );

  csid_csr registers (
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
  int cycle = 0;

  task automatic fail(input string message);
    if (errors < 20)
      $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // activation banks with the requests of both units ORed, as in the top
  logic [63:0]  banks [4][256];
  logic [3:0]   act_en;
  logic [3:0]   act_we;
  logic [31:0]  act_addr;
  logic [255:0] act_wdata;
  logic [255:0] read_data [2];
  logic [1:0]   read_valid = 2'd0;

  assign act_en = input_act_en | output_act_en;
  assign act_we = input_act_we | output_act_we;
  assign act_addr = input_act_addr | output_act_addr;
  assign act_wdata = input_act_wdata | output_act_wdata;

  always @(posedge clk) begin
    cycle++;
    if ((input_act_en & output_act_en) != 4'd0)
      fail("two units request one bank");
    for (int bank = 0; bank < 4; bank++) begin
      if (~input_act_en[bank] & ((input_act_addr[8 * bank +: 8] != 8'd0) | (input_act_wdata[64 * bank +: 64] != 64'd0)))
        fail("report input drives an idle bank slot");
      if (~output_act_en[bank] & ((output_act_addr[8 * bank +: 8] != 8'd0) | (output_act_wdata[64 * bank +: 64] != 64'd0)))
        fail("formatter drives an idle bank slot");
    end
    read_valid <= {read_valid[0], |(act_en & ~act_we)};
    for (int bank = 0; bank < 4; bank++) begin
      read_data[0][64 * bank +: 64] <= banks[bank][act_addr[8 * bank +: 8]];
      if (act_en[bank] & act_we[bank])
        banks[bank][act_addr[8 * bank +: 8]] <= act_wdata[64 * bank +: 64];
    end
    read_data[1] <= read_data[0];
    if (read_valid[1])
      act_rdata <= read_data[1];
  end

  // reference state of the block
  typedef struct {
    logic [7:0]  group;
    logic [15:0] tag;
    int          beats;
    logic [63:0] data [8];
  } report_t;

  typedef struct {
    logic [7:0]  group;
    logic        good;
    int          beats;
    logic [63:0] data [$];
    logic        pair;
    logic [7:0]  base;
    logic        phase;
  } model_t;

  report_t     report_queue [$];
  model_t      model_queue [$];
  logic [64:0] expected [$];
  logic        reference_valid = 1'b0;
  logic [7:0]  reference_group;
  logic [127:0] reference_codebook;
  logic        reference_pair;
  logic [7:0]  reference_base;
  logic        reference_phase;
  logic [127:0] pending_codebook;
  model_t      loading;
  logic [7:0]  latent [16][4];
  logic        report_running = 1'b0;
  logic        model_open = 1'b0;
  int          ok_reports = 0;
  int          error_reports = 0;
  int          headers_while_disabled = 0;
  logic        decode_disabled = 1'b0;
  logic        rpt_in_frame = 1'b0;
  logic        wld_in_frame = 1'b0;
  logic        wld_valid_before = 1'b0;
  int          status_count [4] = '{0, 0, 0, 0};
  int          models_first = 0;
  int          error_waits = 0;

  function automatic logic [15:0] result_value(input int position, input int channel);
    return {latent[position][channel % 4] ^ 8'(channel), 8'(position * 16 + channel)};
  endfunction

  // port monitor: order rules and the expected answers
  always @(posedge clk)
    if (~rst) begin
      if (rpt_valid & rpt_ready & ~rpt_in_frame) begin
        report_t report;
        logic [7:0] status;
        if (model_open)
          fail("report header accepted while a model frame is open");
        if (report_running)
          fail("report header accepted while a report computes");
        if (wld_valid_before)
          fail("report header accepted with wld_valid high in the cycle before");
        if (decode_disabled)
          headers_while_disabled++;
        report = report_queue.pop_front();
        if (~reference_valid)
          status = STATUS_NO_MODEL;
        else if (report.group != reference_group)
          status = STATUS_WRONG_GROUP;
        else if (report.beats != 5)
          status = STATUS_FRAMING;
        else
          status = STATUS_OK;
        status_count[status]++;
        expected.push_back({status != STATUS_OK, 32'd0, status, report.tag, report.group});
        if (status == STATUS_OK) begin
          for (int element = 0; element < 64; element++) begin
            logic [3:0] index;
            index = report.data[1 + element / 16][4 * (element % 16) +: 4];
            latent[element / 4][element % 4] = reference_codebook[8 * index +: 8];
          end
          for (int i = 0; i < 208; i++)
            expected.push_back({i == 207, result_value(i % 16, 4 * (i / 16) + 3), result_value(i % 16, 4 * (i / 16) + 2),
                                result_value(i % 16, 4 * (i / 16) + 1), result_value(i % 16, 4 * (i / 16))});
          ok_reports++;
        end else begin
          error_reports++;
        end
        report_running <= 1'b1;
      end
      if (rpt_valid & rpt_ready & rpt_last & (expected.size() != 0) & (expected[$][31:24] != STATUS_OK))
        report_running <= 1'b0;
      if (engine_done)
        report_running <= 1'b0;
      if (rpt_valid & rpt_ready)
        rpt_in_frame <= ~rpt_last;

      if (wld_valid & wld_ready) begin
        if (report_running)
          fail("model beat accepted while a report computes");
        if (~wld_in_frame) begin
          if (rpt_valid & ~rpt_in_frame)
            models_first++;
          loading = model_queue.pop_front();
          model_open <= 1'b1;
          reference_valid = 1'b0;
        end
        if (wld_last) begin
          model_open <= 1'b0;
          if (loading.good) begin
            reference_valid = 1'b1;
            reference_group = loading.group;
            reference_codebook = {loading.data[2], loading.data[1]};
            reference_pair = loading.pair;
            reference_base = loading.base;
            reference_phase = loading.phase;
          end
        end
        wld_in_frame <= ~wld_last;
      end
      wld_valid_before <= wld_valid;
      if (formatter.waiting & formatter.current & (formatter.waiting_status != STATUS_OK))
        error_waits++;
    end

  // engine stand-in: checks the latent, then writes H as the last layer would
  always @(posedge clk)
    if (~rst & engine_start) begin
      fork
        begin
          for (int channel = 0; channel < 4; channel++)
            for (int block = 0; block < 2; block++)
              for (int lane = 0; lane < 8; lane++)
                if (banks[block][channel][8 * lane +: 8] != latent[8 * block + lane][channel])
                  fail($sformatf("latent position %0d channel %0d", 8 * block + lane, channel));
          repeat ($urandom_range(300, 20)) @(negedge clk);
          while (fmt_reading & fmt_pair)
            @(negedge clk);
          while (fmt_reading & (fmt_pair == reference_pair))
            @(negedge clk);
          for (int channel = 0; channel < 52; channel++)
            for (int block = 0; block < 2; block++)
              for (int lane = 0; lane < 8; lane++) begin
                logic [15:0] value;
                logic [7:0]  address;
                value = result_value(8 * block + lane, channel);
                address = reference_base + 8'(2 * channel + block);
                banks[2 * reference_pair + reference_phase][address][8 * lane +: 8] = value[7:0];
                banks[2 * reference_pair + 1 - reference_phase][address][8 * lane +: 8] = value[15:8];
              end
          result_pair = reference_pair;
          result_base = reference_base;
          result_phase = reference_phase;
          engine_done = 1'b1;
          @(negedge clk);
          engine_done = 1'b0;
        end
      join_none
    end

  // eigenvector sink
  int  ready_mode = 0;
  int  beats = 0;
  int  ok_counted = 0;
  int  error_counted = 0;
  logic        held_valid = 1'b0;
  logic [64:0] held_beat;

  always @(negedge clk)
    case (ready_mode)
      0:
        eig_ready = 1'($urandom);
      1:
        eig_ready = 1'b1;
      2:
        eig_ready = $urandom_range(15) == 0;
      default:
        eig_ready = 1'b0;
    endcase

  always @(posedge clk)
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      if (held_valid & ~(eig_valid & ({eig_last, eig_data} == held_beat)))
        fail("waiting eig beat changed or dropped");
      held_valid <= eig_valid & ~eig_ready;
      held_beat <= {eig_last, eig_data};
      if (eig_valid & eig_ready) begin
        if (expected.size() == 0) begin
          fail("unexpected eig beat");
        end else begin
          logic [64:0] want;
          want = expected.pop_front();
          if ({eig_last, eig_data} != want)
            fail($sformatf("eig beat %0d: %b %h, expected %b %h", beats, eig_last, eig_data, want[64], want[63:0]));
        end
        beats++;
      end
      ok_counted += int'(frame_sent_ok);
      error_counted += int'(frame_sent_error);
    end

  // sources
  task automatic send_report(input logic [7:0] group, input int length);
    report_t report;
    report.group = group;
    report.tag = 16'($urandom);
    report.beats = length;
    report.data[0] = {40'($urandom), report.tag, group};
    for (int beat = 1; beat < 8; beat++)
      report.data[beat] = {$urandom, $urandom};
    report_queue.push_back(report);
    for (int beat = 0; beat < length; beat++) begin
      while ($urandom_range(4) == 0) begin
        rpt_valid = 1'b0;
        @(negedge clk);
      end
      rpt_valid = 1'b1;
      rpt_data = report.data[beat % 8];
      rpt_last = beat == length - 1;
      @(posedge clk);
      while (~rpt_ready)
        @(posedge clk);
      @(negedge clk);
    end
    rpt_valid = 1'b0;
    rpt_last = 1'b0;
  endtask

  task automatic send_model(input logic [7:0] group, input int kind);
    model_t model;
    int     layers;
    int     scales;
    int     words;
    int     length;
    layers = kind == 3 ? 20 : $urandom_range(3, 1);
    scales = $urandom_range(6);
    words = $urandom_range(8);
    model.group = group;
    model.good = kind == 0;
    model.pair = 1'($urandom);
    model.base = model.pair ? 8'($urandom_range(150)) : 8'd0;
    model.phase = 1'($urandom);
    model.data.push_back({21'd0, 11'(words), 7'd0, 9'(scales), 3'd0, 5'(layers), group});
    length = 3 + 2 * layers + (scales + 1) / 2 + words;
    for (int beat = 1; beat < length + 2; beat++)
      model.data.push_back({$urandom, $urandom});
    if (kind == 1)
      length = length - 1;
    if (kind == 2)
      length = length + 2;
    model.beats = length;
    model_queue.push_back(model);
    for (int beat = 0; beat < length; beat++) begin
      while ($urandom_range(4) == 0) begin
        wld_valid = 1'b0;
        @(negedge clk);
      end
      wld_valid = 1'b1;
      wld_data = model.data[beat];
      wld_last = beat == length - 1;
      @(posedge clk);
      while (~wld_ready)
        @(posedge clk);
      @(negedge clk);
    end
    wld_valid = 1'b0;
    wld_last = 1'b0;
  endtask

  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] value);
    csr_req_valid = 1'b1;
    csr_req_write = write;
    csr_req_addr = address;
    csr_req_wdata = data;
    @(negedge clk);
    csr_req_valid = 1'b0;
    while (~csr_resp_valid)
      @(negedge clk);
    value = csr_resp_rdata;
    @(negedge clk);
  endtask

  task automatic settle;
    int timeout;
    timeout = 0;
    while ((expected.size() != 0 | busy | report_running) & timeout < 100000) begin
      @(negedge clk);
      timeout++;
    end
    if (timeout == 100000)
      fail($sformatf("no progress, %0d beats outstanding", expected.size()));
  endtask

  logic [31:0] value;
  logic [7:0]  group;
  int          rounds;

  initial begin
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 60;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    port_hold = 1'b0;
    ready_mode = 0;

    // before any model every report is answered with no model
    send_report(8'h10, 5);
    send_report(8'h10, 3);
    settle();
    send_model(8'h10, 0);
    group = 8'h10;
    settle();

    // framing and group checks
    send_report(8'h10, 5);
    send_report(8'h10, 1);
    send_report(8'h10, 4);
    send_report(8'h10, 6);
    send_report(8'h10, 9);
    send_report(8'h11, 5);
    send_report(8'h11, 2);
    send_report(8'h10, 5);
    settle();

    // bad model frames leave the model invalid
    for (int kind = 1; kind < 4; kind++) begin
      send_model(8'h10, kind);
      send_report(8'h10, 5);
      settle();
    end
    send_model(8'h10, 0);
    settle();

    // reports and models from both sources at once, under backpressure
    for (int round = 0; round < rounds; round++) begin
      ready_mode = $urandom_range(2);
      fork
        begin
          for (int count = 0; count < 4; count++) begin
            int draw;
            draw = $urandom_range(9);
            send_report(draw == 0 ? 8'(group + 1) : group, draw == 1 ? $urandom_range(8, 1) : 5);
            repeat ($urandom_range(3)) @(negedge clk);
          end
        end
        begin
          repeat ($urandom_range(400)) @(negedge clk);
          if ($urandom_range(2) == 0) begin
            group = 8'($urandom);
            send_model(group, $urandom_range(5) == 0 ? 1 : 0);
          end
        end
      join
    end
    ready_mode = 1;
    settle();

    // with decode enable clear no header is accepted, and models still load
    register_access(1'b1, 8'h01, 32'd0, value);
    fork
      send_report(group, 5);
      begin
        // the port closes within two cycles of the write
        repeat (2) @(negedge clk);
        decode_disabled = 1'b1;
        repeat (300) @(negedge clk);
        send_model(group, 0);
        repeat (300) @(negedge clk);
        decode_disabled = 1'b0;
        register_access(1'b1, 8'h01, 32'd1, value);
      end
    join
    settle();
    if (headers_while_disabled != 0)
      fail("report header accepted while decode enable was clear");

    // counters and status
    repeat (4) @(negedge clk);
    register_access(1'b0, 8'h03, 32'd0, value);
    if (value != 32'(ok_reports))
      fail($sformatf("REPORTS reads %0d, expected %0d", value, ok_reports));
    register_access(1'b0, 8'h04, 32'd0, value);
    if (value != 32'(error_reports))
      fail($sformatf("ERRORS reads %0d, expected %0d", value, error_reports));
    register_access(1'b0, 8'h02, 32'd0, value);
    if (value != {15'd0, 1'b0, group, 7'd0, 1'b1})
      fail($sformatf("STATUS reads %h", value));

    // a core reset in mid-frame abandons every stream
    ready_mode = 3;
    send_report(group, 5);
    repeat (400) @(negedge clk);
    fork
      send_report(group, 5);
    join_none
    repeat (3) @(negedge clk);
    port_hold = 1'b1;
    @(negedge clk);
    rst = 1'b1;
    if (rpt_ready | wld_ready)
      fail("ready high in the first reset cycle");
    if (eig_valid)
      fail("eig_valid high in the first reset cycle");
    disable fork;
    rpt_valid = 1'b0;
    repeat (18) @(negedge clk);
    rst = 1'b0;
    report_queue.delete();
    expected.delete();
    rpt_in_frame = 1'b0;
    report_running = 1'b0;
    reference_valid = 1'b0;
    @(negedge clk);
    port_hold = 1'b0;
    ready_mode = 1;
    send_report(group, 5);
    settle();
    repeat (4) @(negedge clk);
    register_access(1'b0, 8'h04, 32'd0, value);
    if (value != 32'd1)
      fail($sformatf("ERRORS reads %0d after reset and one report", value));

    // the contested cases must have occurred
    if (models_first == 0)
      fail("no model header won against a waiting report");
    if (error_waits == 0)
      fail("no error answer waited behind a leaving frame");

    $display("control: %0d models first, %0d cycles with an error answer waiting", models_first, error_waits);
    $display("control: %0d ok and %0d error reports, statuses %0d %0d %0d %0d, %0d beats, %0d errors", ok_reports,
             error_reports, status_count[0], status_count[1], status_count[2], status_count[3], beats, errors);
    if (errors == 0)
      $display("PASS");
    $finish;
  end

endmodule
