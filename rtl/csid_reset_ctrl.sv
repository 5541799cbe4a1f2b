module csid_reset_ctrl (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,

  output logic core_rst,
  output logic core_port_hold,
  output logic core_link_rst,

  output logic ring_rst,
  output logic ring_link_rst
);

  import csid_pkg::*;

  logic       core_rst_n_synced;
  logic       core_request;
  logic       core_rst_q;
  logic       core_rst_late;
  logic       ring_rst_n_synced;
  logic       ring_core_rst_n_synced;
  logic       link_source;
  logic       link_request;
  logic [1:0] link_hold;
  logic       core_link_synced;

  // core reset
  csid_sync u_core_sync (
    .clk(clk),
    .d(rst_n),
    .q(core_rst_n_synced)
  );

  assign core_request = ~core_rst_n_synced;

  always_ff @(posedge clk) begin
    core_rst_q <= core_request;
    core_rst_late <= core_rst_q;
  end

  assign core_rst = test_mode ? ~rst_n : core_rst_q;
  assign core_port_hold = test_mode ? ~rst_n : core_request | core_rst_q | core_rst_late;

  // ring reset and the ring copy of the core reset
  csid_sync u_ring_sync (
    .clk(ring_clk),
    .d(ring_rst_n),
    .q(ring_rst_n_synced)
  );

  csid_sync u_ring_core_sync (
    .clk(ring_clk),
    .d(rst_n),
    .q(ring_core_rst_n_synced)
  );

  assign ring_rst = test_mode ? ~ring_rst_n : ~ring_rst_n_synced;
  assign link_source = ring_rst | (test_mode ? ~rst_n : ~ring_core_rst_n_synced);

  // The ring side of the FIFOs resets one ring cycle after the request leaves for the
  // core and releases three ring cycles after it, so that each side starts only once
  // the other side's reset pointers have crossed its synchronizers.
  always_ff @(posedge ring_clk) begin
    link_request <= link_source;
    if (link_request)
      link_hold <= 2'd3;
    else if (link_hold != 2'd0)
      link_hold <= link_hold - 2'd1;
  end

  assign ring_link_rst = test_mode ? ~(rst_n & ring_rst_n) : link_request | (link_hold != 2'd0);

  // core side of the FIFOs
  csid_sync u_core_link_sync (
    .clk(clk),
    .d(link_request),
    .q(core_link_synced)
  );

  assign core_link_rst = test_mode ? ~(rst_n & ring_rst_n) : core_link_synced;

endmodule
