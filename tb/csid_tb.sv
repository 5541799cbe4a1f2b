`timescale 1ns/1ps

module csid_tb;

  import csid_pkg::COLUMNS;

  // case files
  localparam int CASES = 5;
  localparam int REFERENCE = 0;
  localparam int MIXED = 1;
  localparam int SATURATE = 2;
  localparam int NOMODEL = 3;
  localparam int PAIR0 = 4;
  localparam int WLD = 0;
  localparam int RPT = 1;
  localparam int EIG = 2;
  localparam int STORE_BEATS = 16384;
  localparam int FILE_BEATS = 4096;
  localparam int MAX_FRAMES = 64;

  // answer status
  localparam logic [7:0] OK = 8'h00;
  localparam logic [7:0] NO_MODEL = 8'h01;
  localparam logic [7:0] WRONG_GROUP = 8'h02;
  localparam logic [7:0] FRAMING = 8'h03;

  // ring frames and registers
  localparam logic [7:0] READ = 8'h01;
  localparam logic [7:0] WRITE = 8'h02;
  localparam logic [7:0] DONE = 8'h00;
  localparam logic [7:0] BAD_COMMAND = 8'h01;
  localparam logic [7:0] BAD_ADDRESS = 8'h02;
  localparam logic [7:0] NO_ANSWER = 8'h03;
  localparam logic [7:0] IDENT = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] REPORTS = 8'h03;
  localparam logic [7:0] ERRORS = 8'h04;
  localparam logic [31:0] IDENT_VALUE = 32'h4353_4944;
  localparam int RING_DELAY = 16;
  localparam int RING_HISTORY = 64;
  localparam int RING_FRAMES = 4096;

  // reset timing
  localparam int CORE_RESET_CYCLES = 18;
  localparam int RING_RESET_CYCLES = 4;

  // two synchronizer stages and the port stage put the core into reset at the fourth clk edge that
  // sees rst_n low. The ready flops fall one cycle earlier, so they are low from that edge and
  // eig_valid from the next. On release the core leaves reset at the fourth edge and ready may rise
  // one cycle later, so it stays low through the fifth.
  localparam int READY_FALL_EDGES = 4;
  localparam int VALID_FALL_EDGES = 5;
  localparam int READY_RISE_EDGES = 5;
  localparam int READY_LIVENESS_EDGES = 16;
  localparam int RING_RESET_LATENCY = 3;

  // an answer header may follow the end of its report's last layer by a few cycles, in which a
  // model beat or the next report header is already legal
  localparam int WINDOW_SLACK = 16;

  localparam int REPORT_BOUND = 8000 * 4 / COLUMNS;

  // eig_ready patterns
  localparam int EIG_HIGH = 0;
  localparam int EIG_RANDOM = 1;
  localparam int EIG_ALTERNATE_HIGH = 2;
  localparam int EIG_ALTERNATE_LOW = 3;
  localparam int EIG_LATE = 4;
  localparam int EIG_HOLD_CYCLES = 300;

  typedef struct packed {
    logic last;
    logic [63:0] data;
  } beat_t;

  typedef struct packed {
    int source;
    int frame;
    logic [7:0] status;
  } expect_t;

  typedef struct packed {
    int source;
    int frame;
    logic [63:0] header;
    int length;
    int report;
    longint accepted;
    logic ok;
    logic presented;
  } answer_t;

  typedef struct packed {
    int request;
    logic valid;
    logic [7:0] data;
  } ring_entry_t;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rpt_valid = 1'b0;
  logic [63:0] rpt_data = '0;
  logic rpt_last = 1'b0;
  logic rpt_ready;
  logic wld_valid = 1'b0;
  logic [63:0] wld_data = '0;
  logic wld_last = 1'b0;
  logic wld_ready;
  logic eig_valid;
  logic [63:0] eig_data;
  logic eig_last;
  logic eig_ready = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  csid dut (
    .clk(clk),
    .rst_n(rst_n),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last),
    .rpt_ready(rpt_ready),
    .wld_valid(wld_valid),
    .wld_data(wld_data),
    .wld_last(wld_last),
    .wld_ready(wld_ready),
    .eig_valid(eig_valid),
    .eig_data(eig_data),
    .eig_last(eig_last),
    .eig_ready(eig_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "workload";
  int seed = 1;
  realtime period_ns = 0.889;
  realtime ring_period_ns = 4.0;
  longint cycle_limit = 600000;

  function automatic void read_options();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
  endfunction

  // clocks
  initial begin
    realtime high_ns;
    read_options();
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // the ring clock starts at an offset taken from the seed, and because 4 ns is not a whole number
  // of clk periods its phase also moves through the clk cycle within a run
  initial begin
    read_options();
    #(0.1 + (seed % 37) * 0.047);
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0) ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  // random numbers
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic logic [63:0] random_word();
    return {random_next(), random_next()};
  endfunction

  // errors and verdict
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR test=%s cycle %0d: %s", test_name, cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test=%s", errors, test_name);
    $finish;
  endtask

  // case data
  logic [67:0] store [STORE_BEATS];
  logic [67:0] file_buffer [FILE_BEATS];
  int store_used = 0;
  int frame_start [CASES][3][MAX_FRAMES];
  int frame_length [CASES][3][MAX_FRAMES];
  int frame_count [CASES][3];

  task automatic load_file(input int source, input int kind, input string path);
    int beats;
    int start;
    beats = -1;
    for (int i = 0; i < FILE_BEATS; i++)
      file_buffer[i] = '0;
    $readmemh(path, file_buffer);
    for (int i = 0; i < FILE_BEATS; i++) begin
      if (file_buffer[i][65]) begin
        beats = i;
        break;
      end
    end
    frame_count[source][kind] = 0;
    if (beats < 0) begin
      fail($sformatf("case data: %s is missing or has no end marker", path));
      return;
    end
    start = store_used;
    for (int i = 0; i < beats; i++) begin
      store[store_used] = file_buffer[i];
      store_used++;
      if (file_buffer[i][64]) begin
        frame_start[source][kind][frame_count[source][kind]] = start;
        frame_length[source][kind][frame_count[source][kind]] = store_used - start;
        frame_count[source][kind]++;
        start = store_used;
      end
    end
    if (start != store_used)
      fail($sformatf("case data: %s ends inside a frame", path));
  endtask

  function automatic int model_length(logic [63:0] header);
    return 3 + 2 * int'(header[12:8]) + (int'(header[24:16]) + 1) / 2 + int'(header[42:32]);
  endfunction

  task automatic load_cases();
    string names [CASES];
    names[REFERENCE] = "reference";
    names[MIXED] = "mixed";
    names[SATURATE] = "saturate";
    names[NOMODEL] = "nomodel";
    names[PAIR0] = "pair0";
    for (int source = 0; source < CASES; source++) begin
      frame_count[source][WLD] = 0;
      if (source != NOMODEL)
        load_file(source, WLD, {"tests/cases/", names[source], "/wld.hex"});
      load_file(source, RPT, {"tests/cases/", names[source], "/rpt.hex"});
      load_file(source, EIG, {"tests/cases/", names[source], "/eig.hex"});
      if (frame_count[source][RPT] != frame_count[source][EIG])
        fail($sformatf("case data: %s has %0d reports but %0d answers", names[source],
                       frame_count[source][RPT], frame_count[source][EIG]));
      if (source != NOMODEL && frame_count[source][WLD] > 0) begin
        if (frame_length[source][WLD][0] != model_length(store[frame_start[source][WLD][0]][63:0]))
          fail($sformatf("case data: %s model frame is %0d beats, its header announces %0d", names[source],
                         frame_length[source][WLD][0], model_length(store[frame_start[source][WLD][0]][63:0])));
      end
    end
  endtask

  // stream state shared by drivers, monitors and tests
  beat_t rpt_beats [$];
  expect_t rpt_expects [$];
  beat_t wld_beats [$];
  answer_t answers [$];
  int rpt_gap_percent = 0;
  int wld_gap_percent = 0;
  bit rpt_pause = 0;
  int eig_ready_mode = EIG_HIGH;
  int eig_ready_percent = 100;
  int eig_mode_plan [$];
  bit rpt_fired = 0;
  bit wld_fired = 0;
  int rpt_beat_in_frame = 0;
  int wld_beat_in_frame = 0;
  int answer_beat = 0;
  bit eig_first_seen = 0;
  int eig_phase = 0;
  bit checking = 0;
  bit model_open = 0;
  longint model_header_cycle = 0;
  bit decode_disabled = 0;
  int reports_accepted = 0;
  int reports_behind_answer = 0;
  int answers_done = 0;
  int models_taken = 0;
  longint rpt_beats_taken = 0;
  longint wld_beats_taken = 0;
  int ok_headers = 0;
  int error_headers = 0;
  longint report_cycles_max = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int last_reset_edges = 0;
  bit ready_after_reset = 0;
  int window_report = -1;
  longint window_start = 0;
  longint window_intrusion = -1;
  string window_what = "";
  bit eig_waiting = 0;
  logic [64:0] eig_waiting_beat = '0;
  bit wld_waiting = 0;
  bit wld_valid_before = 0;

  // report driver
  always @(negedge clk) begin
    bit holding;
    holding = rpt_valid && !rpt_fired;
    if (rpt_beats.size() > 0 && (holding || (!rpt_pause && random_below(100) >= rpt_gap_percent))) begin
      rpt_valid = 1'b1;
      {rpt_last, rpt_data} = rpt_beats[0];
    end else begin
      rpt_valid = 1'b0;
      rpt_data = random_word();
      rpt_last = random_next() % 2 == 1;
    end
  end

  // model driver
  always @(negedge clk) begin
    bit holding;
    holding = wld_valid && !wld_fired;
    if (wld_beats.size() > 0 && (holding || random_below(100) >= wld_gap_percent)) begin
      wld_valid = 1'b1;
      {wld_last, wld_data} = wld_beats[0];
    end else begin
      wld_valid = 1'b0;
      wld_data = random_word();
      wld_last = random_next() % 2 == 1;
    end
  end

  // eigenvector sink
  always @(negedge clk) begin
    if (eig_valid && answer_beat == 0 && !eig_first_seen) begin
      eig_first_seen = 1;
      eig_phase = 0;
      if (eig_mode_plan.size() > 0) begin
        eig_ready_mode = eig_mode_plan[0] / 1000;
        eig_ready_percent = eig_mode_plan[0] % 1000;
        void'(eig_mode_plan.pop_front());
      end
    end else begin
      eig_phase++;
    end
    case (eig_ready_mode)
      EIG_RANDOM: eig_ready = random_below(100) < eig_ready_percent;
      EIG_ALTERNATE_HIGH: eig_ready = eig_phase % 2 == 0;
      EIG_ALTERNATE_LOW: eig_ready = eig_phase % 2 == 1;
      EIG_LATE: eig_ready = eig_phase == 0 || (eig_phase > EIG_HOLD_CYCLES && random_below(100) < eig_ready_percent);
      default: eig_ready = 1'b1;
    endcase
  end

  // expected answers
  function automatic answer_t make_answer(expect_t expectation, logic [63:0] header);
    answer_t answer;
    int start;
    answer.source = expectation.source;
    answer.frame = expectation.frame;
    answer.report = reports_accepted;
    answer.accepted = cycle;
    answer.presented = 1'b0;
    if (expectation.source >= 0) begin
      start = frame_start[expectation.source][EIG][expectation.frame];
      answer.length = frame_length[expectation.source][EIG][expectation.frame];
      answer.header = store[start][63:0];
      answer.ok = store[start][31:24] == OK;
      if (answer.header[23:0] != header[23:0])
        fail($sformatf("case data: answer header %h does not match report header %h", answer.header, header));
    end else begin
      answer.length = 1;
      answer.header = {32'h0, expectation.status, header[23:0]};
      answer.ok = 1'b0;
    end
    return answer;
  endfunction

  function automatic logic [64:0] expected_beat(answer_t answer, int index);
    if (answer.source < 0)
      return {1'b1, answer.header};
    return store[frame_start[answer.source][EIG][answer.frame] + index][64:0];
  endfunction

  // compute window of the oldest ok report whose answer has not yet appeared
  function automatic void note_intrusion(string what);
    if (window_report >= 0 && cycle > window_start && window_intrusion < 0) begin
      window_intrusion = cycle;
      window_what = what;
    end
  endfunction

  function automatic void update_window();
    if (answers.size() > 0 && answers[0].ok && !answers[0].presented) begin
      if (window_report != answers[0].report) begin
        window_report = answers[0].report;
        window_start = cycle;
        window_intrusion = -1;
      end
    end else begin
      window_report = -1;
    end
  endfunction

  // monitor edges
  function automatic void eig_edge();
    logic [64:0] expected;
    logic [64:0] got;
    if (eig_valid && answers.size() > 0 && answer_beat == 0 && !answers[0].presented) begin
      answers[0].presented = 1'b1;
      if (window_report == answers[0].report && window_intrusion >= 0 && window_intrusion < cycle - WINDOW_SLACK)
        fail($sformatf("%s accepted at cycle %0d while report %0d was computing (header accepted at cycle %0d, answer at cycle %0d)",
                       window_what, window_intrusion, answers[0].report, answers[0].accepted, cycle));
    end
    if (!(eig_valid && eig_ready))
      return;
    got = {eig_last, eig_data};
    if (answers.size() == 0) begin
      fail($sformatf("eigenvector beat %h with no answer expected", got));
      return;
    end
    expected = expected_beat(answers[0], answer_beat);
    if (got !== expected)
      fail($sformatf("mismatch in the answer to report %0d (tag %h), beat %0d: expected %h, got %h",
                     answers[0].report, answers[0].header[23:8], answer_beat, expected, got));
    if (answer_beat == 0) begin
      if (eig_data[31:24] == OK)
        ok_headers++;
      else
        error_headers++;
    end
    answer_beat++;
    if (answer_beat == answers[0].length) begin
      if (answers[0].ok && cycle - answers[0].accepted > report_cycles_max)
        report_cycles_max = cycle - answers[0].accepted;
      void'(answers.pop_front());
      answer_beat = 0;
      answers_done++;
      eig_first_seen = 0;
    end
  endfunction

  function automatic void rpt_edge();
    beat_t beat;
    expect_t expectation;
    if (!(rpt_valid && rpt_ready))
      return;
    rpt_fired = 1;
    rpt_beats_taken++;
    if (rpt_beats.size() == 0) begin
      fail("report beat taken with none offered");
      return;
    end
    beat = rpt_beats.pop_front();
    if (rpt_beat_in_frame == 0) begin
      if (model_open)
        fail($sformatf("report header accepted while the model frame begun at cycle %0d is open", model_header_cycle));
      if (wld_waiting && wld_valid && wld_ready && wld_beat_in_frame == 0)
        fail("report header accepted in the same cycle as a waiting model header; the model goes first");
      if (wld_valid_before)
        fail("report header accepted although wld_valid was high in the cycle before; the model goes first");
      if (decode_disabled)
        fail("report header accepted while decode enable is clear");
      for (int i = 1; i < answers.size(); i++)
        if (!answers[i].ok)
          fail($sformatf("report header accepted while the error answer to report %0d waits", answers[i].report));
      note_intrusion("report header");
      if (answers.size() > 0)
        reports_behind_answer++;
      if (rpt_expects.size() == 0) begin
        fail("bench: report frame without an expectation");
      end else begin
        expectation = rpt_expects.pop_front();
        answers.push_back(make_answer(expectation, beat.data));
      end
      reports_accepted++;
    end
    rpt_beat_in_frame++;
    if (beat.last)
      rpt_beat_in_frame = 0;
  endfunction

  function automatic void wld_edge();
    beat_t beat;
    if (!(wld_valid && wld_ready))
      return;
    wld_fired = 1;
    wld_beats_taken++;
    if (wld_beats.size() == 0) begin
      fail("model beat taken with none offered");
      return;
    end
    beat = wld_beats.pop_front();
    note_intrusion("model beat");
    if (wld_beat_in_frame == 0) begin
      model_open = 1;
      model_header_cycle = cycle;
    end
    wld_beat_in_frame++;
    if (beat.last) begin
      model_open = 0;
      wld_beat_in_frame = 0;
      models_taken++;
    end
  endfunction

  function automatic void drop_open_frames();
    beat_t beat;
    answers.delete();
    answer_beat = 0;
    eig_first_seen = 0;
    if (rpt_beat_in_frame != 0) begin
      while (rpt_beats.size() > 0) begin
        beat = rpt_beats.pop_front();
        if (beat.last)
          break;
      end
    end
    rpt_beat_in_frame = 0;
    if (wld_beat_in_frame != 0) begin
      while (wld_beats.size() > 0) begin
        beat = wld_beats.pop_front();
        if (beat.last)
          break;
      end
    end
    wld_beat_in_frame = 0;
    model_open = 0;
    decode_disabled = 0;
    ok_headers = 0;
    error_headers = 0;
    window_report = -1;
  endfunction

  function automatic void check_reset_ports();
    if (!rst_n) begin
      if (core_low_edges >= READY_FALL_EDGES && rpt_ready)
        fail($sformatf("rpt_ready high after %0d cycles of rst_n low", core_low_edges));
      if (core_low_edges >= READY_FALL_EDGES && wld_ready)
        fail($sformatf("wld_ready high after %0d cycles of rst_n low", core_low_edges));
      if (core_low_edges >= VALID_FALL_EDGES && eig_valid)
        fail($sformatf("eig_valid high after %0d cycles of rst_n low", core_low_edges));
    end else if (last_reset_edges >= READY_FALL_EDGES) begin
      if (core_high_edges <= READY_RISE_EDGES && (rpt_ready || wld_ready))
        fail($sformatf("ready high %0d cycles after rst_n rose, before the core can have left reset", core_high_edges));
      if (rpt_ready || wld_ready)
        ready_after_reset = 1;
      if (core_high_edges == READY_LIVENESS_EDGES && !ready_after_reset && (rpt_valid || wld_valid))
        fail($sformatf("neither rpt_ready nor wld_ready rose within %0d cycles after reset", READY_LIVENESS_EDGES));
    end
  endfunction

  function automatic void check_eig_hold();
    if (!eig_waiting)
      return;
    if (!eig_valid)
      fail("eig_valid fell while a beat waited for eig_ready");
    else if ({eig_last, eig_data} !== eig_waiting_beat)
      fail($sformatf("eigenvector beat changed while it waited: %h became %h", eig_waiting_beat, {eig_last, eig_data}));
  endfunction

  // core monitor
  always @(posedge clk) begin
    cycle++;
    rpt_fired = 0;
    wld_fired = 0;
    if (rst_n) begin
      if (core_low_edges > 0) begin
        last_reset_edges = core_low_edges;
        ready_after_reset = 0;
      end
      core_high_edges++;
      core_low_edges = 0;
    end else begin
      core_low_edges++;
      core_high_edges = 0;
    end
    if (checking) begin
      check_reset_ports();
      if (!rst_n) begin
        if (core_low_edges == 1)
          drop_open_frames();
      end else begin
        check_eig_hold();
        eig_edge();
        rpt_edge();
        wld_edge();
        update_window();
      end
    end
    eig_waiting = rst_n && eig_valid && !eig_ready;
    eig_waiting_beat = {eig_last, eig_data};
    wld_waiting = rst_n && wld_valid && !wld_ready;
    wld_valid_before = rst_n && wld_valid;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
      finish_run();
    end
    if (errors >= 20)
      finish_run();
  end

  // ring driver
  ring_entry_t ring_queue [$];
  bit ring_direct = 0;
  int ring_in_request = 0;
  int ring_requests = 0;

  always @(negedge ring_clk) begin
    ring_entry_t entry;
    if (!ring_direct) begin
      if (ring_queue.size() > 0) begin
        entry = ring_queue.pop_front();
        ring_in_valid = entry.valid;
        ring_in_data = entry.valid ? entry.data : 8'(random_next());
        ring_in_request = entry.request;
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = 8'(random_next());
        ring_in_request = 0;
      end
    end
  end

  // ring monitor
  longint ring_cycle = 0;
  int ring_low_edges = 0;
  int ring_edges_in_core_reset = 0;
  longint ring_last_low = -1000;
  longint ring_last_input = -1000;
  bit ring_armed = 0;
  int ring_run = -1;
  int ring_frames_seen = 0;
  bit ring_hist_valid [RING_HISTORY];
  logic [7:0] ring_hist_data [RING_HISTORY];
  int ring_hist_frame [RING_HISTORY];
  int ring_hist_index [RING_HISTORY];
  longint ring_frame_start [RING_FRAMES];
  int ring_frame_length [RING_FRAMES];
  int ring_frame_request [RING_FRAMES];
  bit ring_frame_armed [RING_FRAMES];
  bit ring_frame_closed [RING_FRAMES];
  bit ring_frame_recognized [RING_FRAMES];
  bit ring_frame_claimed [RING_FRAMES];
  bit ring_frame_dropped [RING_FRAMES];
  realtime ring_frame_reply_time [RING_FRAMES];
  logic [7:0] ring_frame_in [RING_FRAMES][16];
  logic [7:0] ring_frame_out [RING_FRAMES][16];
  bit ring_frame_out_valid [RING_FRAMES][16];
  int ring_request_frame [int];
  int ring_request_frames [int];

  initial begin
    for (int i = 0; i < RING_HISTORY; i++) begin
      ring_hist_valid[i] = 0;
      ring_hist_data[i] = '0;
      ring_hist_frame[i] = 0;
      ring_hist_index[i] = 0;
    end
  end

  function automatic void ring_close(bit by_idle);
    int f;
    f = ring_run % RING_FRAMES;
    ring_frame_closed[f] = 1;
    ring_frame_recognized[f] = by_idle && ring_frame_armed[f] && ring_frame_length[f] == 8;
    ring_frame_claimed[f] = ring_frame_recognized[f] && ring_frame_in[f][0] == 8'h00;
    ring_run = -1;
  endfunction

  function automatic void ring_input_edge();
    int slot;
    int f;
    bit window;
    window = ring_cycle - ring_last_low <= RING_RESET_LATENCY;
    slot = int'(ring_cycle % RING_HISTORY);
    if (window) begin
      if (ring_run >= 0)
        ring_close(0);
      ring_armed = 0;
    end
    ring_hist_valid[slot] = ring_in_valid;
    ring_hist_data[slot] = ring_in_data;
    if (ring_in_valid) begin
      ring_last_input = ring_cycle;
      if (ring_run < 0) begin
        ring_run = ring_frames_seen;
        ring_frames_seen++;
        f = ring_run % RING_FRAMES;
        ring_frame_start[f] = ring_cycle;
        ring_frame_length[f] = 0;
        ring_frame_request[f] = ring_in_request;
        ring_frame_armed[f] = ring_armed && !window;
        ring_frame_closed[f] = 0;
        ring_frame_recognized[f] = 0;
        ring_frame_claimed[f] = 0;
        ring_frame_dropped[f] = 0;
        ring_frame_reply_time[f] = 0;
        for (int i = 0; i < 16; i++) begin
          ring_frame_out_valid[f][i] = 0;
          ring_frame_out[f][i] = '0;
          ring_frame_in[f][i] = '0;
        end
        if (ring_in_request != 0) begin
          if (!ring_request_frame.exists(ring_in_request)) begin
            ring_request_frame[ring_in_request] = ring_run;
            ring_request_frames[ring_in_request] = 0;
          end
          ring_request_frames[ring_in_request]++;
        end
      end
      f = ring_run % RING_FRAMES;
      if (ring_frame_length[f] < 16)
        ring_frame_in[f][ring_frame_length[f]] = ring_in_data;
      ring_hist_frame[slot] = ring_run;
      ring_hist_index[slot] = ring_frame_length[f];
      ring_frame_length[f]++;
    end else begin
      if (ring_run >= 0)
        ring_close(1);
      if (!window)
        ring_armed = 1;
    end
  endfunction

  function automatic void ring_output_edge();
    longint source;
    int slot;
    int f;
    int index;
    bit may_drop;
    logic [7:0] unchanged;
    logic [7:0] expected;
    bit compare;
    string kind;
    source = ring_cycle - RING_DELAY;
    slot = int'(source % RING_HISTORY);
    may_drop = ring_last_low >= source - RING_RESET_LATENCY;
    if (!ring_hist_valid[slot]) begin
      if (ring_out_valid)
        fail($sformatf("ring_out_valid high at ring cycle %0d with no byte %0d ring cycles earlier", ring_cycle, RING_DELAY));
      return;
    end
    f = ring_hist_frame[slot] % RING_FRAMES;
    index = ring_hist_index[slot];
    if (may_drop)
      ring_frame_dropped[f] = 1;
    if (index < 16) begin
      ring_frame_out[f][index] = ring_out_data;
      ring_frame_out_valid[f][index] = ring_out_valid;
      if (index == 3)
        ring_frame_reply_time[f] = $realtime;
    end
    if (!ring_out_valid) begin
      if (!may_drop)
        fail($sformatf("ring byte %0d of the frame from ring cycle %0d did not leave %0d ring cycles after it arrived",
                       index, ring_frame_start[f], RING_DELAY));
      return;
    end
    unchanged = ring_hist_data[slot];
    expected = unchanged;
    compare = 1;
    if (ring_frame_closed[f] && ring_frame_recognized[f]) begin
      if (index == 0)
        expected = unchanged - 8'd1;
      else if (ring_frame_claimed[f] && index >= 3)
        compare = 0;
    end
    kind = ring_frame_recognized[f] ? "recognized" : "unrecognized";
    if (compare && ring_out_data !== expected && !(may_drop && ring_out_data === unchanged))
      fail($sformatf("ring byte %0d of the %s frame from ring cycle %0d left as %h, expected %h", index, kind,
                     ring_frame_start[f], ring_out_data, expected));
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_rst_n) begin
      ring_low_edges = 0;
    end else begin
      ring_low_edges++;
      ring_last_low = ring_cycle;
    end
    if (rst_n)
      ring_edges_in_core_reset = 0;
    else
      ring_edges_in_core_reset++;
    ring_input_edge();
    if (checking && ring_cycle > RING_DELAY)
      ring_output_edge();
    if (checking && ring_low_edges > RING_RESET_LATENCY && ring_out_valid)
      fail($sformatf("ring_out_valid high after %0d ring cycles of ring_rst_n low", ring_low_edges));
  end

  // waits
  `define WAIT_CLK(condition, limit, what) \
    begin \
      longint waited; \
      waited = 0; \
      while (!(condition)) begin \
        @(negedge clk); \
        waited++; \
        if (waited > (limit)) begin \
          fail($sformatf("time-out after %0d cycles waiting for %s", waited, what)); \
          finish_run(); \
        end \
      end \
    end

  task automatic wait_models_sent(input longint limit = 20000);
    `WAIT_CLK(wld_beats.size() == 0 && wld_beat_in_frame == 0, limit, "the model frame to be taken")
  endtask

  task automatic wait_answers(input longint limit);
    `WAIT_CLK(rpt_beats.size() == 0 && answers.size() == 0, limit,
              $sformatf("%0d report beats and %0d answers outstanding", rpt_beats.size(), answers.size()))
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic random_delay(input realtime span);
    #(span * random_below(1000) / 1000.0);
  endtask

  // stream frames
  function automatic void queue_beats(logic [63:0] beats [$], bit model);
    beat_t beat;
    for (int i = 0; i < beats.size(); i++) begin
      beat.last = i == beats.size() - 1;
      beat.data = beats[i];
      if (model)
        wld_beats.push_back(beat);
      else
        rpt_beats.push_back(beat);
    end
  endfunction

  function automatic void queue_model(int source);
    logic [63:0] beats [$];
    int start;
    start = frame_start[source][WLD][0];
    for (int i = 0; i < frame_length[source][WLD][0]; i++)
      beats.push_back(store[start + i][63:0]);
    queue_beats(beats, 1);
  endfunction

  // a model frame with the given counts in its header, built from the case's own frame. Missing
  // descriptors, scales and weights are filled with a pattern, and the frame is then cut or
  // extended by the given number of beats.
  function automatic void queue_model_variant(int source, int layers, int scales, int weights, int length_change);
    logic [63:0] beats [$];
    logic [63:0] header;
    int start;
    int descriptors;
    int scale_beats;
    int weight_words;
    int descriptor_base;
    int scale_base;
    int weight_base;
    start = frame_start[source][WLD][0];
    header = store[start][63:0];
    descriptors = 2 * int'(header[12:8]);
    scale_beats = (int'(header[24:16]) + 1) / 2;
    weight_words = int'(header[42:32]);
    descriptor_base = start + 3;
    scale_base = descriptor_base + descriptors;
    weight_base = scale_base + scale_beats;
    header[12:8] = 5'(layers);
    header[24:16] = 9'(scales);
    header[42:32] = 11'(weights);
    beats.push_back(header);
    beats.push_back(store[start + 1][63:0]);
    beats.push_back(store[start + 2][63:0]);
    for (int i = 0; i < 2 * layers; i++)
      beats.push_back(i < descriptors ? store[descriptor_base + i][63:0] : 64'h0000_0040_0808_0800);
    for (int i = 0; i < (scales + 1) / 2; i++)
      beats.push_back(i < scale_beats ? store[scale_base + i][63:0] : 64'h0000_4000_0000_4000);
    for (int i = 0; i < weights; i++)
      beats.push_back(i < weight_words ? store[weight_base + i][63:0] : 64'h0102_0304_0506_0708);
    for (int i = 0; i < -length_change; i++)
      void'(beats.pop_back());
    for (int i = 0; i < length_change; i++)
      beats.push_back(64'h5a5a_5a5a_5a5a_5a5a);
    queue_beats(beats, 1);
  endfunction

  function automatic void queue_report_beats(int source, int index, logic [7:0] group, bit patch, expect_t expectation);
    logic [63:0] beats [$];
    int start;
    start = frame_start[source][RPT][index];
    for (int i = 0; i < frame_length[source][RPT][index]; i++)
      beats.push_back(store[start + i][63:0]);
    if (patch)
      beats[0][7:0] = group;
    queue_beats(beats, 0);
    rpt_expects.push_back(expectation);
  endfunction

  // wait for the model header to be taken, so that reports queued next meet an open frame rather
  // than reach an idle block in the same cycle as the model
  task automatic start_model(input int source);
    int taken_earlier;
    taken_earlier = models_taken;
    queue_model(source);
    `WAIT_CLK(wld_beat_in_frame > 0 || models_taken > taken_earlier, 2000, "a model header")
  endtask

  // a report answered as in the case's own answer file
  function automatic void queue_report(int source, int index);
    expect_t expectation;
    expectation.source = source;
    expectation.frame = index;
    expectation.status = OK;
    queue_report_beats(source, index, 8'h00, 0, expectation);
  endfunction

  // a report answered by a header alone with the given status
  function automatic void queue_report_status(int source, int index, logic [7:0] status);
    expect_t expectation;
    expectation.source = -1;
    expectation.frame = 0;
    expectation.status = status;
    queue_report_beats(source, index, 8'h00, 0, expectation);
  endfunction

  function automatic void queue_report_group(int source, int index, logic [7:0] group, logic [7:0] status);
    expect_t expectation;
    expectation.source = -1;
    expectation.frame = 0;
    expectation.status = status;
    queue_report_beats(source, index, group, 1, expectation);
  endfunction

  function automatic logic [7:0] model_group(int source);
    return store[frame_start[source][WLD][0]][7:0];
  endfunction

  // frames no longer wanted after a reset placed at a random point
  task automatic abandon_streams();
    rpt_beats.delete();
    rpt_expects.delete();
    wld_beats.delete();
    rpt_beat_in_frame = 0;
    wld_beat_in_frame = 0;
  endtask

  function automatic longint report_limit(int reports);
    return longint'(reports) * (REPORT_BOUND + 2000) + 4000;
  endfunction

  // resets
  task automatic core_reset_assert(input bit both);
    random_delay(period_ns);
    rst_n = 1'b0;
    if (both)
      ring_rst_n = 1'b0;
  endtask

  task automatic core_reset_release(input int extra_cycles);
    while (core_low_edges < CORE_RESET_CYCLES + extra_cycles || ring_edges_in_core_reset < RING_RESET_CYCLES)
      @(negedge clk);
    random_delay(period_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse();
    random_delay(ring_period_ns);
    ring_rst_n = 1'b0;
    while (ring_low_edges < RING_RESET_CYCLES)
      @(negedge ring_clk);
    random_delay(ring_period_ns);
    ring_rst_n = 1'b1;
  endtask

  // ring access
  task automatic ring_wait_idle();
    int waited;
    waited = 0;
    while (ring_queue.size() > 0 || ring_direct || ring_cycle < ring_last_input + RING_DELAY + 2) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 5000) begin
        fail("time-out waiting for the ring to drain");
        finish_run();
      end
    end
  endtask

  task automatic ring_push(input logic [7:0] bytes [$], input int idle);
    ring_requests++;
    for (int i = 0; i < bytes.size(); i++)
      ring_queue.push_back('{ring_requests, 1'b1, bytes[i]});
    repeat (idle)
      ring_queue.push_back('{0, 1'b0, 8'h00});
  endtask

  function automatic void frame_bytes(output logic [7:0] bytes [$], input logic [7:0] hop, input logic [7:0] command,
                                      input logic [7:0] address, input logic [31:0] data, input logic [7:0] status);
    bytes.delete();
    bytes.push_back(hop);
    bytes.push_back(command);
    bytes.push_back(address);
    for (int i = 0; i < 4; i++)
      bytes.push_back(data[8 * i +: 8]);
    bytes.push_back(status);
  endfunction

  // one claimed access, whose reply status must be in the allowed set (bit s for status s). A read
  // that is done returns the expected value under the mask. A write that is done and a frame answered
  // 0x03 leave the data bytes as they were. Bad command and bad address leave them unspecified.
  task automatic ring_access(input logic [7:0] command, input logic [7:0] address, input logic [31:0] data,
                             input logic [3:0] allowed, input logic [31:0] expected, input logic [31:0] mask,
                             input bit may_lose, input string what, output logic [7:0] status);
    logic [7:0] bytes [$];
    int request;
    int f;
    logic [31:0] value;
    bit complete;
    frame_bytes(bytes, 8'h00, command, address, data, 8'(random_next()));
    ring_push(bytes, 1);
    request = ring_requests;
    ring_wait_idle();
    status = 8'hff;
    if (!ring_request_frame.exists(request)) begin
      fail($sformatf("%s: the frame was never seen at the ring input", what));
      return;
    end
    f = ring_request_frame[request] % RING_FRAMES;
    complete = ring_request_frames[request] == 1 && ring_frame_length[f] == 8;
    for (int i = 0; i < 8; i++)
      complete &= ring_frame_out_valid[f][i];
    if (!complete) begin
      if (!(may_lose && ring_frame_dropped[f]))
        fail($sformatf("%s: the reply frame did not leave whole", what));
      return;
    end
    status = ring_frame_out[f][7];
    value = {ring_frame_out[f][6], ring_frame_out[f][5], ring_frame_out[f][4], ring_frame_out[f][3]};
    if (!(status < 4 && allowed[status[1:0]])) begin
      fail($sformatf("%s: status %h, allowed set %b", what, status, allowed));
      return;
    end
    if (status == DONE && command == READ && ((value ^ expected) & mask) != 0)
      fail($sformatf("%s: read %h, expected %h under mask %h", what, value, expected, mask));
    if ((status == DONE && command == WRITE || status == NO_ANSWER) && value != data)
      fail($sformatf("%s: status %h changed the data bytes from %h to %h", what, status, data, value));
  endtask

  task automatic ring_read(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    logic [7:0] status;
    ring_access(READ, address, random_next(), 4'b0001, expected, mask, 0, what, status);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data, input string what);
    logic [7:0] status;
    if (address == CONTROL && data[0])
      decode_disabled = 0;
    ring_access(WRITE, address, data, 4'b0001, 32'h0, 32'h0, 0, what, status);
    if (status == DONE) begin
      if (address == CONTROL && !data[0])
        decode_disabled = 1;
      if (address == REPORTS)
        ok_headers = 0;
      if (address == ERRORS)
        error_headers = 0;
    end
  endtask

  task automatic ring_raw(input logic [7:0] bytes [$]);
    ring_push(bytes, 2);
    ring_wait_idle();
  endtask

  function automatic logic [31:0] status_value(bit valid, logic [7:0] group, bit busy);
    return {15'h0, busy, group, 7'h0, valid};
  endfunction

  // runs
  task automatic test_workload();
    int reports;
    reports = frame_count[REFERENCE][RPT];
    cycle_limit = cycle + report_limit(reports);
    start_model(REFERENCE);
    for (int k = 0; k < reports; k++)
      queue_report(REFERENCE, k);
    wait_answers(report_limit(reports));
    if (answers_done != reports)
      fail($sformatf("%0d answers for %0d reports", answers_done, reports));
    $display("FIGURE report_cycles %0d", report_cycles_max);
    $display("FIGURE array_columns %0d", COLUMNS);
    if (report_cycles_max > REPORT_BOUND)
      fail($sformatf("a report took %0d cycles, over the bound of %0d at %0d columns", report_cycles_max,
                     REPORT_BOUND, COLUMNS));
  endtask

  task automatic test_backpressure();
    int reports;
    reports = frame_count[REFERENCE][RPT] < 4 ? frame_count[REFERENCE][RPT] : 4;
    cycle_limit = cycle + report_limit(reports) + 8000;
    eig_mode_plan.push_back(EIG_RANDOM * 1000 + 50);
    eig_mode_plan.push_back(EIG_ALTERNATE_HIGH * 1000);
    eig_mode_plan.push_back(EIG_ALTERNATE_LOW * 1000);
    eig_mode_plan.push_back(EIG_RANDOM * 1000 + 10);
    start_model(REFERENCE);
    for (int k = 0; k < reports; k++)
      queue_report(REFERENCE, k);
    wait_answers(report_limit(reports) + 8000);
    if (answers_done != reports)
      fail($sformatf("%0d answers for %0d reports", answers_done, reports));
  endtask

  task automatic test_order();
    longint taken_earlier;
    cycle_limit = cycle + report_limit(3) + 20000;
    queue_model(REFERENCE);
    wait_models_sent();

    // model arriving while a report computes
    queue_report(REFERENCE, 0);
    `WAIT_CLK(reports_accepted == 1, 2000, "report 0 to be accepted")
    queue_model(MIXED);
    `WAIT_CLK(rpt_beats.size() == 0, 2000, "report 0 to be consumed")

    // both waiting at the idle point: the model goes first, so report 1 meets the mixed model's group
    queue_report_status(REFERENCE, 1, WRONG_GROUP);
    wait_answers(report_limit(1));
    wait_models_sent();
    if (models_taken != 2)
      fail($sformatf("%0d model frames taken, expected 2", models_taken));

    // report header arriving during a slow load
    wld_gap_percent = 60;
    queue_model(REFERENCE);
    taken_earlier = wld_beats_taken;
    `WAIT_CLK(wld_beats_taken >= taken_earlier + 50, 2000, "50 model beats")
    queue_report(REFERENCE, 2);
    wait_answers(report_limit(1) + 5000);
    wld_gap_percent = 0;

    // at an idle point, wld_valid rises one cycle before rpt_valid: the model goes first, so report 3
    // meets the mixed model's group
    wait_clk(40);
    @(posedge clk);
    #(period_ns / 4.0);
    queue_model(MIXED);
    @(posedge clk);
    #(period_ns / 4.0);
    queue_report_status(REFERENCE, 3, WRONG_GROUP);
    wait_answers(report_limit(1));
    wait_models_sent();
    if (models_taken != 4)
      fail($sformatf("%0d model frames taken, expected 4", models_taken));
  endtask

  task automatic test_mixed();
    int reports;
    reports = frame_count[MIXED][RPT];
    cycle_limit = cycle + report_limit(reports) + 20000;
    eig_ready_mode = EIG_RANDOM;
    eig_ready_percent = 30;
    start_model(MIXED);
    for (int k = 0; k < reports; k++)
      queue_report(MIXED, k);
    wait_answers(report_limit(reports) + 20000);
    if (answers_done != reports)
      fail($sformatf("%0d answers for %0d reports", answers_done, reports));
  endtask

  // the short network leaves H in pair 0, over the latent, so every report after the first is
  // accepted while the answer before it still has to be read from the banks that its latent would overwrite
  task automatic test_pair0();
    int reports;
    reports = frame_count[PAIR0][RPT];
    cycle_limit = cycle + report_limit(reports) + 8000;
    eig_ready_mode = EIG_LATE;
    eig_ready_percent = 50;
    start_model(PAIR0);
    for (int k = 0; k < reports; k++)
      queue_report(PAIR0, k);
    wait_answers(report_limit(reports) + 8000);
    if (answers_done != reports)
      fail($sformatf("%0d answers for %0d reports", answers_done, reports));
    $display("FIGURE reports_behind_answer %0d", reports_behind_answer);
    if (reports_behind_answer != reports - 1)
      fail($sformatf("%0d of %0d reports were accepted while the previous answer was leaving", reports_behind_answer,
                     reports - 1));
  endtask

  task automatic test_saturate();
    int reports;
    reports = frame_count[SATURATE][RPT];
    cycle_limit = cycle + report_limit(reports);
    start_model(SATURATE);
    for (int k = 0; k < reports; k++)
      queue_report(SATURATE, k);
    wait_answers(report_limit(reports));
    if (answers_done != reports)
      fail($sformatf("%0d answers for %0d reports", answers_done, reports));
  endtask

  // a good load is proven valid by a report of another group (0x02), then the bad frame must leave
  // the model invalid, so a report of the model's own group answers 0x01
  task automatic bad_model(input int layers, input int scales, input int weights, input int length_change,
                           input string what);
    logic [7:0] group;
    group = model_group(REFERENCE);
    queue_model(REFERENCE);
    wait_models_sent();
    queue_report_group(REFERENCE, 0, group + 8'd1, WRONG_GROUP);
    wait_answers(2000);
    queue_model_variant(REFERENCE, layers, scales, weights, length_change);
    wait_models_sent();
    queue_report_status(REFERENCE, 0, NO_MODEL);
    wait_answers(2000);
    $display("bad model frame checked: %s", what);
  endtask

  task automatic test_nomodel();
    logic [63:0] header;
    int layers;
    int scales;
    int weights;
    int length;
    cycle_limit = cycle + 60000;
    for (int k = 0; k < frame_count[NOMODEL][RPT]; k++)
      queue_report(NOMODEL, k);
    wait_answers(4000);

    header = store[frame_start[REFERENCE][WLD][0]][63:0];
    layers = int'(header[12:8]);
    scales = int'(header[24:16]);
    weights = int'(header[42:32]);
    length = frame_length[REFERENCE][WLD][0];
    bad_model(layers, scales, weights, -1, "one beat short");
    bad_model(layers, scales, weights, 3 - length, "header and codebook only");
    bad_model(layers, scales, weights, 1, "one beat long");
    bad_model(17, scales, weights, 0, "17 layers");
    bad_model(0, scales, weights, 0, "no layers");
    bad_model(layers, 289, weights, 0, "289 scales");
    bad_model(layers, scales, 1025, 0, "1025 weight words");

    // a good load afterwards is valid again
    queue_model(REFERENCE);
    wait_models_sent();
    queue_report_group(REFERENCE, 1, model_group(REFERENCE) + 8'd2, WRONG_GROUP);
    wait_answers(2000);
  endtask

  task automatic test_ring();
    logic [7:0] bytes [$];
    logic [7:0] status;
    logic [7:0] group;
    longint taken_earlier;
    cycle_limit = cycle + report_limit(1) + 60000;
    group = model_group(REFERENCE);

    // registers after reset
    ring_read(IDENT, IDENT_VALUE, 32'hffff_ffff, "IDENT");
    ring_read(CONTROL, 32'h1, 32'hffff_ffff, "CONTROL after reset");
    ring_read(STATUS, 32'h0, 32'hffff_ffff, "STATUS after reset");
    ring_read(REPORTS, 32'h0, 32'hffff_ffff, "REPORTS after reset");
    ring_read(ERRORS, 32'h0, 32'hffff_ffff, "ERRORS after reset");
    ring_write(CONTROL, 32'hffff_fffe, "CONTROL write 0xfffffffe");
    ring_read(CONTROL, 32'h0, 32'hffff_ffff, "CONTROL reserved bits");
    ring_write(CONTROL, 32'hffff_ffff, "CONTROL write 0xffffffff");
    ring_read(CONTROL, 32'h1, 32'hffff_ffff, "CONTROL reserved bits");

    // bad command and bad address
    ring_access(8'h00, IDENT, 32'h1234_5678, 4'b0010, 0, 0, 0, "command 0x00", status);
    ring_access(8'h03, CONTROL, 32'h0, 4'b0010, 0, 0, 0, "command 0x03", status);
    ring_access(8'hff, CONTROL, 32'h0, 4'b0010, 0, 0, 0, "command 0xff", status);
    ring_access(READ, 8'h05, 32'h0, 4'b0100, 0, 0, 0, "read of address 0x05", status);
    ring_access(READ, 8'hff, 32'h0, 4'b0100, 0, 0, 0, "read of address 0xff", status);
    ring_access(WRITE, 8'h80, 32'h0, 4'b0100, 0, 0, 0, "write of address 0x80", status);
    ring_read(CONTROL, 32'h1, 32'hffff_ffff, "CONTROL after bad commands");

    // frames for other instances pass with the hop count decremented and are not executed
    frame_bytes(bytes, 8'h01, WRITE, CONTROL, 32'h0, 8'h5c);
    ring_raw(bytes);
    frame_bytes(bytes, 8'h02, WRITE, CONTROL, 32'h0, 8'h00);
    ring_raw(bytes);
    frame_bytes(bytes, 8'hff, READ, IDENT, 32'hdead_beef, 8'h77);
    ring_raw(bytes);
    ring_read(CONTROL, 32'h1, 32'hffff_ffff, "CONTROL after frames for other instances");

    // frames of the wrong length pass unchanged and are not executed
    frame_bytes(bytes, 8'h00, WRITE, CONTROL, 32'h0, 8'h00);
    void'(bytes.pop_back());
    ring_raw(bytes);
    frame_bytes(bytes, 8'h00, WRITE, CONTROL, 32'h0, 8'h00);
    bytes.push_back(8'h00);
    ring_raw(bytes);
    ring_read(CONTROL, 32'h1, 32'hffff_ffff, "CONTROL after frames of the wrong length");

    // two claimed frames one idle cycle apart
    frame_bytes(bytes, 8'h00, READ, IDENT, 32'h0, 8'h00);
    ring_push(bytes, 1);
    frame_bytes(bytes, 8'h00, READ, CONTROL, 32'h0, 8'h00);
    ring_push(bytes, 1);
    ring_wait_idle();
    for (int r = ring_requests - 1; r <= ring_requests; r++) begin
      int f;
      f = ring_request_frame[r] % RING_FRAMES;
      if (ring_frame_out[f][7] != DONE
          || {ring_frame_out[f][6], ring_frame_out[f][5], ring_frame_out[f][4], ring_frame_out[f][3]}
             != (r == ring_requests ? 32'h1 : IDENT_VALUE))
        fail($sformatf("back-to-back frame %0d: status %h, data %h", r, ring_frame_out[f][7],
                       {ring_frame_out[f][6], ring_frame_out[f][5], ring_frame_out[f][4], ring_frame_out[f][3]}));
    end

    // busy during a model frame
    wld_gap_percent = 60;
    queue_model(REFERENCE);
    taken_earlier = wld_beats_taken;
    `WAIT_CLK(wld_beats_taken >= taken_earlier + 20, 2000, "20 model beats")
    ring_read(STATUS, status_value(0, 0, 1), 32'hffff_00ff, "STATUS during a model frame");
    wait_models_sent();
    wld_gap_percent = 0;
    ring_read(STATUS, status_value(1, group, 0), 32'hffff_ffff, "STATUS after the load");

    // busy during a report, then decode enable cleared while it computes
    queue_report(REFERENCE, 0);
    `WAIT_CLK(rpt_beats.size() == 0, 2000, "report 0 to be consumed")
    ring_read(STATUS, status_value(1, group, 1), 32'hffff_ffff, "STATUS while a report computes");
    ring_write(CONTROL, 32'h0, "CONTROL clear");
    queue_report_status(REFERENCE, 1, WRONG_GROUP);
    `WAIT_CLK(answers_done == 1, report_limit(1), "the answer to report 0")

    // model loads go on with decode enable clear
    queue_model(MIXED);
    wait_models_sent(5000);
    ring_read(STATUS, status_value(1, model_group(MIXED), 0), 32'hffff_ffff, "STATUS after a load with decode enable clear");
    if (reports_accepted != 1)
      fail("a report header was accepted with decode enable clear");
    ring_write(CONTROL, 32'h1, "CONTROL set");
    wait_answers(3000);

    // counters
    ring_read(REPORTS, ok_headers, 32'hffff_ffff, "REPORTS");
    ring_read(ERRORS, error_headers, 32'hffff_ffff, "ERRORS");
    if (ok_headers != 1 || error_headers != 1)
      fail($sformatf("bench: %0d ok and %0d error answers, expected 1 and 1", ok_headers, error_headers));
    ring_write(REPORTS, random_next(), "REPORTS clear");
    ring_read(REPORTS, 32'h0, 32'hffff_ffff, "REPORTS after clear");
    ring_read(ERRORS, 32'h1, 32'hffff_ffff, "ERRORS after REPORTS clear");
    ring_write(ERRORS, random_next(), "ERRORS clear");
    ring_read(ERRORS, 32'h0, 32'hffff_ffff, "ERRORS after clear");
  endtask

  task automatic test_reset_core();
    longint taken_earlier;
    int delay;
    cycle_limit = cycle + report_limit(3) + 40000;

    // in a report frame, with a long reset
    queue_model(REFERENCE);
    wait_models_sent();
    taken_earlier = rpt_beats_taken;
    queue_report(REFERENCE, 0);
    `WAIT_CLK(rpt_beats_taken >= taken_earlier + 2, 2000, "two report beats")
    rpt_pause = 1;
    queue_report_status(REFERENCE, 1, NO_MODEL);
    core_reset_assert(0);
    wait_clk(2);
    rpt_pause = 0;
    core_reset_release(60);
    wait_answers(3000);

    // in a model frame, after which the model goes first
    queue_model(REFERENCE);
    taken_earlier = wld_beats_taken;
    `WAIT_CLK(wld_beats_taken >= taken_earlier + 100, 2000, "100 model beats")
    queue_model(REFERENCE);
    queue_report(REFERENCE, 2);
    core_reset_assert(0);
    core_reset_release(0);
    wait_models_sent(5000);

    // in an eigenvector frame, with decode enable clear before the reset
    eig_ready_mode = EIG_RANDOM;
    eig_ready_percent = 25;
    `WAIT_CLK(ok_headers >= 1, report_limit(1), "the answer to report 2")
    ring_write(CONTROL, 32'h0, "CONTROL clear");
    ring_read(REPORTS, 32'h1, 32'hffff_ffff, "REPORTS before reset");
    queue_report_status(REFERENCE, 3, NO_MODEL);
    `WAIT_CLK(answer_beat >= 120 || answers_done > 1, 4000, "120 beats of the answer to report 2")
    if (answers_done > 1)
      fail("bench: the answer to report 2 ended before the reset");
    core_reset_assert(0);
    core_reset_release(0);
    eig_ready_mode = EIG_HIGH;
    wait_answers(3000);
    ring_read(CONTROL, 32'h1, 32'hffff_ffff, "CONTROL after reset");
    ring_read(STATUS, 32'h0, 32'hffff_ffff, "STATUS after reset");
    ring_read(REPORTS, 32'h0, 32'hffff_ffff, "REPORTS after reset");
    ring_read(ERRORS, 32'h1, 32'hffff_ffff, "ERRORS after reset");

    // from a random point of a load and two reports, at the minimum length
    rpt_gap_percent = 30;
    wld_gap_percent = 30;
    eig_ready_mode = EIG_RANDOM;
    eig_ready_percent = 50;
    start_model(REFERENCE);
    queue_report(REFERENCE, 4);
    queue_report(REFERENCE, 5);
    delay = 1 + random_below(9000);
    $display("core reset after %0d cycles of traffic", delay);
    wait_clk(delay);
    core_reset_assert(0);
    wait_clk(2);
    abandon_streams();
    rpt_gap_percent = 0;
    wld_gap_percent = 0;
    eig_ready_mode = EIG_HIGH;
    queue_report_status(REFERENCE, 6, NO_MODEL);
    core_reset_release(0);
    wait_answers(3000);
    ring_read(CONTROL, 32'h1, 32'hffff_ffff, "CONTROL after reset");
    ring_read(STATUS, 32'h0, 32'hffff_ffff, "STATUS after reset");
    ring_read(REPORTS, 32'h0, 32'hffff_ffff, "REPORTS after reset");
    ring_read(ERRORS, 32'h1, 32'hffff_ffff, "ERRORS after reset");
  endtask

  // a ring reset falls on byte 4 of a read frame while bytes keep coming. After the release, lead
  // filler bytes and then a whole write frame follow with no idle cycle between, so the write was
  // begun before the first idle cycle and must pass unexecuted. The lead covers each synchronizer
  // latency at which a faulty design could start counting bytes.
  task automatic ring_reset_in_frame(input int lead);
    logic [7:0] bytes [$];
    logic [7:0] write_bytes [$];
    int sent;
    frame_bytes(bytes, 8'h00, READ, IDENT, 32'h0, 8'h00);
    frame_bytes(write_bytes, 8'h00, WRITE, CONTROL, 32'h0, 8'h00);
    ring_direct = 1;
    @(negedge ring_clk);
    ring_in_request = 0;
    ring_in_valid = 1'b1;
    for (sent = 0; sent < 4; sent++) begin
      ring_in_data = bytes[sent];
      @(negedge ring_clk);
    end
    ring_in_data = bytes[sent];
    sent++;
    random_delay(ring_period_ns / 2.0);
    ring_rst_n = 1'b0;
    while (ring_low_edges < RING_RESET_CYCLES) begin
      @(negedge ring_clk);
      ring_in_data = sent < 8 ? bytes[sent] : 8'hee;
      sent++;
    end
    random_delay(ring_period_ns / 2.0);
    ring_rst_n = 1'b1;
    for (int i = 0; i < lead + 8; i++) begin
      @(negedge ring_clk);
      ring_in_data = i < lead ? 8'hee : write_bytes[i - lead];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_direct = 0;
  endtask

  task automatic test_reset_ring();
    logic [7:0] bytes [$];
    logic [7:0] status;
    realtime reset_time;
    bit late;
    bit ambiguous;
    int answered;
    int target;
    int f;
    cycle_limit = cycle + report_limit(1) + 150000;

    // ring reset in the middle of a frame while a report computes
    queue_model(REFERENCE);
    wait_models_sent();
    queue_report(REFERENCE, 0);
    `WAIT_CLK(reports_accepted == 1, 2000, "report 0 to be accepted")
    for (int lead = 0; lead <= RING_RESET_LATENCY; lead++) begin
      ring_reset_in_frame(lead);
      ring_wait_idle();
      wait_ring(4);
      ring_read(CONTROL, 32'h1, 32'hffff_ffff, $sformatf("CONTROL after a write frame begun %0d bytes after a ring reset", lead));
    end
    ring_read(IDENT, IDENT_VALUE, 32'hffff_ffff, "IDENT after a ring reset");
    wait_answers(report_limit(1));

    // claimed frames during a core reset
    rst_n = 1'b0;
    wait_clk(8);
    ring_access(READ, IDENT, 32'h1357_9bdf, 4'b1000, 0, 0, 0, "read during a core reset", status);
    frame_bytes(bytes, 8'h02, READ, IDENT, 32'h0, 8'h33);
    ring_raw(bytes);
    ring_access(WRITE, CONTROL, 32'h0, 4'b1000, 0, 0, 0, "write during a core reset", status);
    core_reset_release(0);
    @(negedge ring_clk);
    ring_read(IDENT, IDENT_VALUE, 32'hffff_ffff, "IDENT in the first cycle after a core reset");
    ring_read(CONTROL, 32'h1, 32'hffff_ffff, "CONTROL after a core reset");

    // core reset swept over the clk cycles of a claimed frame's round trip
    answered = 0;
    for (int delay = 0; delay < 112; delay++) begin
      logic [7:0] command;
      logic [31:0] data;
      command = delay % 2 == 0 ? WRITE : READ;
      data = command == WRITE ? 32'h0 : random_next();
      target = ring_requests + 1;
      reset_time = 0;
      fork
        ring_access(command, command == WRITE ? CONTROL : IDENT, data, 4'b1001, IDENT_VALUE, 32'hffff_ffff, 0,
                    $sformatf("core reset %0d cycles into a %s", delay, command == WRITE ? "write" : "read"), status);
        begin
          while (!ring_request_frame.exists(target))
            @(negedge clk);
          wait_clk(delay);
          rst_n = 1'b0;
          reset_time = $realtime;
          core_reset_release(0);
        end
      join
      f = ring_request_frame[target] % RING_FRAMES;
      late = ring_frame_reply_time[f] > 0 && reset_time > ring_frame_reply_time[f];
      if (status == NO_ANSWER && late)
        fail($sformatf("core reset %0d cycles into a frame, after its reply left, changed the status to 0x03", delay));
      if (status == DONE)
        answered++;

      // a write answered 0x03 must not take effect, and one answered before the reset is undone by
      // it. A write whose frame ends after the reset may be executed, so CONTROL is set again.
      wait_clk(8);
      ambiguous = command == WRITE && status == DONE && !late;
      ring_access(READ, CONTROL, 32'h0, 4'b0001, 32'h1, ambiguous ? 32'h0 : 32'h1, 0,
                  $sformatf("CONTROL after a core reset %0d cycles into a frame", delay), status);
      if (ambiguous)
        ring_write(CONTROL, 32'h1, "CONTROL set");
    end

    $display("core reset sweep: %0d of 112 frames answered 0x00, the others 0x03", answered);

    // ring reset swept over the ring cycles of a claimed frame's round trip
    answered = 0;
    for (int delay = 0; delay < 28; delay++) begin
      target = ring_requests + 1;
      fork
        ring_access(READ, IDENT, random_next(), 4'b1001, IDENT_VALUE, 32'hffff_ffff, 1,
                    $sformatf("ring reset %0d ring cycles into a read", delay), status);
        begin
          while (!ring_request_frame.exists(target))
            @(negedge ring_clk);
          wait_ring(delay);
          ring_reset_pulse();
        end
      join
      if (status == DONE)
        answered++;
      wait_ring(RING_RESET_LATENCY + 2);
      ring_read(CONTROL, 32'h1, 32'hffff_ffff, $sformatf("CONTROL after a ring reset %0d ring cycles into a frame", delay));
    end
    $display("ring reset sweep: %0d of 28 frames left whole with 0x00", answered);
  endtask

  task automatic test_reset_both();
    logic [7:0] bytes [$];
    int delay;
    cycle_limit = cycle + report_limit(2) + 40000;

    // traffic on every port
    wld_gap_percent = 20;
    eig_ready_mode = EIG_RANDOM;
    eig_ready_percent = 50;
    start_model(REFERENCE);
    queue_report(REFERENCE, 0);
    for (int i = 0; i < 24; i++) begin
      if (i % 2 == 0)
        frame_bytes(bytes, 8'h00, READ, IDENT, random_next(), 8'h00);
      else
        frame_bytes(bytes, 8'(1 + i % 3), WRITE, CONTROL, 32'h0, 8'h00);
      ring_push(bytes, 1 + random_below(4));
    end
    delay = 1 + random_below(3000);
    $display("both resets after %0d cycles of traffic", delay);
    wait_clk(delay);

    core_reset_assert(1);
    wait_clk(2);
    abandon_streams();
    ring_queue.delete();
    wld_gap_percent = 0;
    eig_ready_mode = EIG_HIGH;
    queue_report_status(REFERENCE, 1, NO_MODEL);
    core_reset_release(0);
    wait_answers(3000);
    wait_ring(RING_RESET_LATENCY + 2);
    ring_wait_idle();
    ring_read(IDENT, IDENT_VALUE, 32'hffff_ffff, "IDENT after both resets");
    ring_read(CONTROL, 32'h1, 32'hffff_ffff, "CONTROL after both resets");
    ring_read(STATUS, 32'h0, 32'hffff_ffff, "STATUS after both resets");
    ring_read(REPORTS, 32'h0, 32'hffff_ffff, "REPORTS after both resets");
    ring_read(ERRORS, 32'h1, 32'hffff_ffff, "ERRORS after both resets");

    // normal operation afterwards
    queue_model(REFERENCE);
    wait_models_sent();
    queue_report(REFERENCE, 2);
    wait_answers(report_limit(1));
    ring_read(REPORTS, 32'h1, 32'hffff_ffff, "REPORTS after a report");
  endtask

  // sequence
  initial begin
    read_options();
    random_state ^= 32'(seed) * 32'h9e37_79b9;
    if (random_state == 0)
      random_state = 1;
    load_cases();
    if (errors != 0)
      finish_run();

    // power-up reset of both domains
    wait_clk(30);
    checking = 1;
    wait_clk(10);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_clk(20);

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "order": test_order();
      "mixed": test_mixed();
      "saturate": test_saturate();
      "pair0": test_pair0();
      "nomodel": test_nomodel();
      "ring": test_ring();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_clk(20);
    ring_wait_idle();
    if (rpt_beats.size() != 0 || wld_beats.size() != 0 || answers.size() != 0)
      fail($sformatf("frames left over: %0d report beats, %0d model beats, %0d answers", rpt_beats.size(),
                     wld_beats.size(), answers.size()));
    finish_run();
  end

endmodule
