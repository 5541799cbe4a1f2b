module csid_formatter_tb;

  import csid_pkg::*;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         job_push = 1'b0;
  logic [7:0]   job_status;
  logic [7:0]   job_group;
  logic [15:0]  job_tag;
  logic         job_pair;
  logic [7:0]   job_base;
  logic         job_phase;
  logic         job_slot_free;
  logic         eig_valid;
  logic [63:0]  eig_data;
  logic         eig_last;
  logic         eig_ready = 1'b0;
  logic [3:0]   act_en;
  logic [3:0]   act_we;
  logic [31:0]  act_addr;
  logic [255:0] act_wdata;
  logic [255:0] act_rdata;
  logic         fmt_reading;
  logic         fmt_pair;
  logic         frame_sent_ok;
  logic         frame_sent_error;

  always #1 clk = ~clk;

  csid_formatter dut (
    .clk(clk),
    .rst(rst),
    .port_hold(1'b0),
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
    .act_en(act_en),
    .act_we(act_we),
    .act_addr(act_addr),
    .act_wdata(act_wdata),
    .act_rdata(act_rdata),
    .fmt_reading(fmt_reading),
    .fmt_pair(fmt_pair),
    .frame_sent_ok(frame_sent_ok),
    .frame_sent_error(frame_sent_error)
  );

  // activation banks, read data three cycles after the request
  logic [63:0]  banks [4][256];
  logic [255:0] read_data [2];
  logic [1:0]   read_valid = 2'd0;

  always @(posedge clk) begin
    read_valid <= {read_valid[0], |act_en};
    for (int bank = 0; bank < 4; bank++)
      read_data[0][64 * bank +: 64] <= banks[bank][act_addr[8 * bank +: 8]];
    read_data[1] <= read_data[0];
    if (read_valid[1])
      act_rdata <= read_data[1];
  end

  // expected beats
  logic [64:0] expected [$];
  int          errors = 0;
  int          beats = 0;
  int          ok_expected = 0;
  int          error_expected = 0;
  int          ok_counted = 0;
  int          error_counted = 0;
  int          gaps = 0;
  string       mode;
  int          jobs;

  task automatic fill_and_push(input logic [7:0] status);
    logic [15:0] h [16][52];
    logic [7:0]  group;
    logic [15:0] tag;
    logic        pair;
    logic [7:0]  base;
    logic        phase;
    group = 8'($urandom);
    tag = 16'($urandom);
    pair = 1'($urandom);
    base = 8'($urandom);
    phase = 1'($urandom);
    expected.push_back({status != STATUS_OK, 32'd0, status, tag, group});
    if (status == STATUS_OK) begin
      for (int p = 0; p < 16; p++)
        for (int n = 0; n < 52; n++)
          h[p][n] = 16'($urandom);
      for (int n = 0; n < 52; n++)
        for (int b = 0; b < 2; b++)
          for (int lane = 0; lane < 8; lane++) begin
            banks[2 * pair + phase][8'(base + 2 * n + b)][8 * lane +: 8] = h[8 * b + lane][n][7:0];
            banks[2 * pair + 1 - phase][8'(base + 2 * n + b)][8 * lane +: 8] = h[8 * b + lane][n][15:8];
          end
      for (int i = 0; i < 208; i++) begin
        int s;
        int p;
        s = i / 16;
        p = i % 16;
        expected.push_back({i == 207, h[p][4 * s + 3], h[p][4 * s + 2], h[p][4 * s + 1], h[p][4 * s]});
      end
      ok_expected++;
    end else begin
      error_expected++;
    end
    job_status = status;
    job_group = group;
    job_tag = tag;
    job_pair = pair;
    job_base = base;
    job_phase = phase;
    job_push = 1'b1;
    @(negedge clk);
    job_push = 1'b0;
  endtask

  // eig_ready patterns
  int cycle = 0;

  always @(negedge clk) begin
    cycle++;
    case (mode)
      "high":
        eig_ready = 1'b1;
      "even":
        eig_ready = cycle % 2 == 0;
      "odd":
        eig_ready = cycle % 2 == 1;
      "slow":
        eig_ready = $urandom_range(7) == 0;
      default:
        eig_ready = 1'($urandom);
    endcase
  end

  // port checks
  logic        held_valid = 1'b0;
  logic [64:0] held_beat;
  logic        payload_open = 1'b0;
  logic        header_next = 1'b1;

  always @(posedge clk)
    if (~rst) begin
      if (held_valid & ~(eig_valid & {eig_last, eig_data} == held_beat)) begin
        $display("FAIL waiting beat changed or dropped at cycle %0d", cycle);
        errors++;
      end
      held_valid <= eig_valid & ~eig_ready;
      held_beat <= {eig_last, eig_data};
      if (payload_open & ~eig_valid & (mode == "high"))
        gaps++;
      if (eig_valid & eig_ready) begin
        if (expected.size() == 0) begin
          $display("FAIL unexpected beat %h", eig_data);
          errors++;
        end else begin
          logic [64:0] want;
          want = expected.pop_front();
          if ({eig_last, eig_data} != want) begin
            if (errors < 10)
              $display("FAIL beat %0d: got %b %h, expected %b %h", beats, eig_last, eig_data, want[64], want[63:0]);
            errors++;
          end
        end
        beats++;
        payload_open <= ~header_next & ~eig_last;
        header_next <= eig_last;
      end
      for (int bank = 0; bank < 4; bank++)
        if (~act_en[bank] & (act_addr[8 * bank +: 8] != 8'd0)) begin
          $display("FAIL address on idle bank %0d", bank);
          errors++;
        end
      if (act_we != 4'd0) begin
        $display("FAIL formatter write request");
        errors++;
      end
      if ((act_en != 4'd0) & ~(fmt_reading & (act_en == (fmt_pair ? 4'b1100 : 4'b0011)))) begin
        $display("FAIL read of banks %b outside fmt_reading, pair %b", act_en, fmt_pair);
        errors++;
      end
      ok_counted += int'(frame_sent_ok);
      error_counted += int'(frame_sent_error);
    end

  initial begin
    if (!$value$plusargs("mode=%s", mode))
      mode = "random";
    if (!$value$plusargs("jobs=%d", jobs))
      jobs = 24;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    // an ok job is pushed only once the previous result is read, as the
    // engine interlock does; error jobs may queue behind a leaving frame
    for (int job = 0; job < jobs; job++) begin
      logic [7:0] status;
      status = ($urandom_range(2) == 0) ? 8'($urandom_range(3, 1)) : STATUS_OK;
      while (~job_slot_free | (status == STATUS_OK & fmt_reading))
        @(negedge clk);
      repeat ($urandom_range(3)) @(negedge clk);
      while (~job_slot_free | (status == STATUS_OK & fmt_reading))
        @(negedge clk);
      fill_and_push(status);
    end

    fork
      wait (expected.size() == 0);
      repeat (200000) @(negedge clk);
    join_any
    repeat (4) @(negedge clk);
    if (expected.size() != 0) begin
      $display("FAIL %0d beats never sent", expected.size());
      errors++;
    end
    if (ok_counted != ok_expected || error_counted != error_expected) begin
      $display("FAIL counted %0d ok and %0d error frames, expected %0d and %0d", ok_counted, error_counted,
               ok_expected, error_expected);
      errors++;
    end
    if (mode == "high" && gaps != 0) begin
      $display("FAIL %0d idle cycles inside frames with eig_ready high", gaps);
      errors++;
    end
    $display("%s: %0d beats, %0d ok and %0d error frames, %0d errors", mode, beats, ok_counted, error_counted, errors);
    if (errors == 0)
      $display("PASS");
    $finish;
  end

endmodule
