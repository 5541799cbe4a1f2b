module csid_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             wclk,
  input  logic             wrst,
  input  logic             wvalid,
  output logic             wready,
  input  logic [WIDTH-1:0] wdata,

  input  logic             rclk,
  input  logic             rrst,
  output logic             rvalid,
  input  logic             rready,
  output logic [WIDTH-1:0] rdata
);

  import csid_pkg::*;

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = INDEX_WIDTH + 1;

  function automatic logic [POINTER_WIDTH-1:0] to_gray(input logic [POINTER_WIDTH-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] to_binary(input logic [POINTER_WIDTH-1:0] gray);
    logic [POINTER_WIDTH-1:0] binary;
    binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  logic [WIDTH-1:0]         entries [DEPTH];
  logic [POINTER_WIDTH-1:0] write_count;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_count;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_gray_synced;
  logic [POINTER_WIDTH-1:0] write_gray_synced;
  logic [POINTER_WIDTH-1:0] write_count_next;
  logic [POINTER_WIDTH-1:0] read_count_next;
  logic                     push;
  logic                     pop;

  // write side
  csid_sync #(.WIDTH(POINTER_WIDTH)) u_read_pointer_sync (
    .clk(wclk),
    .d(read_gray),
    .q(read_gray_synced)
  );

  assign wready = write_gray != (read_gray_synced ^ {2'b11, {(POINTER_WIDTH - 2){1'b0}}});
  assign push = wvalid & wready;
  assign write_count_next = write_count + 1'b1;

  always_ff @(posedge wclk)
    if (wrst) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_count <= write_count_next;
      write_gray <= to_gray(write_count_next);
    end

  always_ff @(posedge wclk)
    if (push)
      entries[write_count[INDEX_WIDTH-1:0]] <= wdata;

  // read side
  csid_sync #(.WIDTH(POINTER_WIDTH)) u_write_pointer_sync (
    .clk(rclk),
    .d(write_gray),
    .q(write_gray_synced)
  );

  assign rvalid = read_gray != write_gray_synced;
  assign rdata = entries[read_count[INDEX_WIDTH-1:0]];
  assign pop = rvalid & rready;
  assign read_count_next = read_count + 1'b1;

  always_ff @(posedge rclk)
    if (rrst) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_count <= read_count_next;
      read_gray <= to_gray(read_count_next);
    end

  // A pointer seen across the crossing never runs more than DEPTH entries ahead;
  // a stale synchronizer after a badly ordered reset would break this.
  assert property (@(posedge wclk) disable iff (wrst)
    POINTER_WIDTH'(write_count - to_binary(read_gray_synced)) <= POINTER_WIDTH'(DEPTH));
  assert property (@(posedge rclk) disable iff (rrst)
    POINTER_WIDTH'(to_binary(write_gray_synced) - read_count) <= POINTER_WIDTH'(DEPTH));

endmodule
