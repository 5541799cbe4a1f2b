module csid_core_ctrl (
  input  logic        clk,
  input  logic        rst,

  input  logic        decode_enable,
  input  logic        model_request,
  input  logic        header_window,
  input  logic        header_accepted,
  input  logic        model_window,
  input  logic        load_open,
  output logic        header_allowed,
  output logic        load_allowed,
  output logic        busy,

  input  logic        frame_done,
  input  logic [7:0]  frame_status,
  input  logic [7:0]  frame_group,
  input  logic [15:0] frame_tag,
  input  logic        latent_written,

  output logic        engine_start,
  input  logic        engine_done,
  input  logic        result_pair,
  input  logic [7:0]  result_base,
  input  logic        result_phase,

  input  logic        job_slot_free,
  output logic        job_push,
  output logic [7:0]  job_status,
  output logic [7:0]  job_group,
  output logic [15:0] job_tag,
  output logic        job_pair,
  output logic [7:0]  job_base,
  output logic        job_phase
);

  import csid_pkg::*;

  logic report_active;
  logic engine_running;
  logic error_answer;
  logic push_next;
  logic report_active_next;
  logic header_allowed_next;
  logic load_allowed_next;

  assign error_answer = frame_done & (frame_status != STATUS_OK);
  assign push_next = error_answer | (engine_done & engine_running);
  assign report_active_next = header_accepted | (report_active & ~push_next);

  // the two ports are never open for a header at once, and a waiting model
  // closes the report port before its own opens
  assign header_allowed_next = ~report_active_next & ~load_open & ~load_allowed & ~model_window & ~model_request
                             & decode_enable & job_slot_free & ~job_push & ~push_next;
  assign load_allowed_next = ~report_active_next & ~load_open & ~header_allowed & ~header_window & model_request;

  always_ff @(posedge clk)
    if (rst) begin
      report_active <= 1'b0;
      engine_running <= 1'b0;
      engine_start <= 1'b0;
      job_push <= 1'b0;
      header_allowed <= 1'b0;
      load_allowed <= 1'b0;
      busy <= 1'b0;
    end else begin
      report_active <= report_active_next;
      engine_start <= latent_written & report_active;
      if (engine_start)
        engine_running <= 1'b1;
      else if (engine_done)
        engine_running <= 1'b0;
      job_push <= push_next;
      header_allowed <= header_allowed_next;
      load_allowed <= load_allowed_next;
      busy <= report_active_next | load_open;
    end

  // answer slot
  always_ff @(posedge clk) begin
    if (frame_done) begin
      job_status <= frame_status;
      job_group <= frame_group;
      job_tag <= frame_tag;
    end
    if (engine_done) begin
      job_pair <= result_pair;
      job_base <= result_base;
      job_phase <= result_phase;
    end
  end

  assert property (@(posedge clk) disable iff (rst) ~(header_accepted & report_active));
  assert property (@(posedge clk) disable iff (rst) ~(job_push & ~job_slot_free));
  assert property (@(posedge clk) disable iff (rst) ~(header_allowed & load_allowed));
  assert property (@(posedge clk) disable iff (rst) ~(engine_done & ~engine_running));

endmodule
