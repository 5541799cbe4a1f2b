module turnaround_monitor #(
  parameter int ROWS = 8,
  parameter int LIMIT = 10
) (
  input logic            clk,
  input logic            rst,

  // sequencer
  input logic            start,
  input logic            busy,
  input logic [1:0]      operation,
  input logic            layer_first_issue,
  input logic            softmax_start,
  input logic            layer_interlocked,

  // drain register and layer writer
  input logic            drain_valid,
  input logic            column_real,
  input logic            column_final,
  input logic            layer_drained,

  // operand router register
  input logic            step_valid,
  input logic [ROWS-1:0] row_zero,
  input logic            col_zero,

  // array operand registers of column 0
  input logic [ROWS-1:0] row_live,
  input logic            column_live,

  // softmax
  input logic            arrive_valid,
  input logic [3:0]      softmax_act_we,
  input logic            softmax_done
);

  longint cycle = 0;
  bit     reset_seen = 0;

  // last layer of the report that has ended
  bit     previous_valid = 0;
  string  previous_kind;
  longint previous_end;
  longint softmax_write;

  // layer in flight
  bit     layer_open = 0;
  logic [1:0] layer_operation;

  // column 0 live flags due from the router register
  bit            entry_armed = 0;
  logic [ROWS:0] entry_expected;

  // boundary being measured
  bit     waiting_operand = 0;
  bit     waiting_read = 0;
  bit     router_seen;
  bit     zero_step;
  longint zero_step_cycle;
  string  boundary_kind;
  longint boundary_start;

  // figures
  int     layers = 0;
  int     checked = 0;
  int     over = 0;
  int     report_start = 0;
  int     formatter = 0;
  int     inferred = 0;
  int     longest_all = 0;
  int     entry_mismatches = 0;
  int     count [string];
  int     shortest [string];
  int     longest [string];

  function automatic string operation_name(logic [1:0] value);
    case (value)
      csid_pkg::OP_MATMUL:
        return "matmul";
      csid_pkg::OP_CONV3:
        return "conv3";
      csid_pkg::OP_SOFTMAX:
        return "softmax";
      default:
        return "unknown";
    endcase
  endfunction

  function automatic void close_boundary(longint finish, bit from_zero_step);
    int cycles;

    cycles = int'(finish - boundary_start + 1);
    checked++;
    if (from_zero_step)
      inferred++;
    if (!count.exists(boundary_kind)) begin
      count[boundary_kind] = 0;
      shortest[boundary_kind] = cycles;
      longest[boundary_kind] = cycles;
    end
    count[boundary_kind]++;
    if (cycles < shortest[boundary_kind])
      shortest[boundary_kind] = cycles;
    if (cycles > longest[boundary_kind])
      longest[boundary_kind] = cycles;
    if (cycles > longest_all)
      longest_all = cycles;
    if (cycles > LIMIT) begin
      over++;
      $error("turnaround %s took %0d cycles, over the limit of %0d (cycle %0d to %0d)",
             boundary_kind, cycles, LIMIT, boundary_start, finish);
    end
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      reset_seen = 1;
      previous_valid = 0;
      layer_open = 0;
      waiting_operand = 0;
      waiting_read = 0;
      entry_armed = 0;
    end else if (reset_seen) begin
      // A first step whose column 0 operands are all zero loads no operand register, so its
      // arrival is taken as one cycle after the router register. Every step is checked to reach
      // the live flags in exactly that cycle, so that the inference holds.
      if (entry_armed && {row_live, column_live} != entry_expected) begin
        entry_mismatches++;
        if (entry_mismatches == 1)
          $error("column 0 live flags %b one cycle after the router register held %b (cycle %0d)",
                 {row_live, column_live}, entry_expected, cycle);
      end
      entry_expected = {step_valid ? ~row_zero : '0, step_valid & ~col_zero};
      entry_armed = 1;

      if (start & ~busy)
        previous_valid = 0;

      // end of a product layer, at the drain register
      if (drain_valid & column_real & column_final) begin
        previous_valid = 1;
        previous_kind = layer_drained ? operation_name(layer_operation) : {operation_name(layer_operation), " padded"};
        previous_end = cycle;
        layer_open = 0;
      end

      // end of a softmax layer, at its last write request
      if (|softmax_act_we)
        softmax_write = cycle;
      if (softmax_done) begin
        previous_valid = 1;
        previous_kind = "softmax";
        previous_end = softmax_write;
        layer_open = 0;
      end

      // first operand in the array, after the router register has held it
      if (waiting_operand) begin
        if (router_seen & ((|row_live) | column_live)) begin
          waiting_operand = 0;
          close_boundary(cycle, 0);
        end else if (router_seen & zero_step & (cycle == zero_step_cycle)) begin
          waiting_operand = 0;
          close_boundary(cycle, 1);
        end else if (!router_seen & step_valid) begin
          router_seen = 1;
          zero_step = (&row_zero) & col_zero;
          zero_step_cycle = cycle + 1;
        end
      end

      // first read data of a softmax in the read register
      if (waiting_read & arrive_valid) begin
        waiting_read = 0;
        close_boundary(cycle, 0);
      end

      // start of a layer
      if (layer_first_issue | softmax_start) begin
        layers++;
        if (layer_open)
          $error("a %s layer started before the previous layer's last output reached the drain register",
                 operation_name(operation));
        if (!previous_valid) begin
          report_start++;
        end else if (layer_interlocked) begin
          formatter++;
        end else begin
          boundary_kind = {previous_kind, "->", operation_name(operation)};
          boundary_start = previous_end;
          waiting_operand = layer_first_issue;
          waiting_read = softmax_start;
          router_seen = 0;
          zero_step = 0;
        end
        layer_open = 1;
        layer_operation = operation;
      end
    end
    cycle++;
  end

  final begin
    foreach (count[kind])
      $display("turnaround %s: count %0d min %0d max %0d", kind, count[kind], shortest[kind], longest[kind]);
    $display("turnaround all: layers %0d checked %0d max %0d over %0d, not checked: report start %0d formatter %0d, zero first step %0d, entry mismatches %0d",
             layers, checked, longest_all, over, report_start, formatter, inferred, entry_mismatches);
    if (layers > 0 && checked == 0)
      $error("turnaround: no layer boundary checked in a run with %0d layers", layers);
  end

endmodule

bind csid_engine turnaround_monitor #(
  .ROWS (csid_pkg::ROWS)
) u_turnaround_monitor (
  .clk               (clk),
  .rst               (rst),
  .start             (start),
  .busy              (u_sequencer.busy),
  .operation         (u_sequencer.operation),
  .layer_first_issue (layer_first_issue),
  .softmax_start     (softmax_start),
  .layer_interlocked (layer_interlocked),
  .drain_valid       (drain_valid),
  .column_real       (u_writer.column_real),
  .column_final      (u_writer.column_final),
  .layer_drained     (layer_drained),
  .step_valid        (step_valid),
  .row_zero          (row_zero),
  .col_zero          (col_zero[0]),
  .row_live          ({u_array.g_column[0].g_pe[7].u_pe.row_live, u_array.g_column[0].g_pe[6].u_pe.row_live,
                       u_array.g_column[0].g_pe[5].u_pe.row_live, u_array.g_column[0].g_pe[4].u_pe.row_live,
                       u_array.g_column[0].g_pe[3].u_pe.row_live, u_array.g_column[0].g_pe[2].u_pe.row_live,
                       u_array.g_column[0].g_pe[1].u_pe.row_live, u_array.g_column[0].g_pe[0].u_pe.row_live}),
  .column_live       (u_array.g_column[0].column_live),
  .arrive_valid      (u_softmax.arrive_valid),
  .softmax_act_we    (softmax_act_we),
  .softmax_done      (softmax_done)
);
