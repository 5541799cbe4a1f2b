module csid_sram_256x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  import csid_pkg::*;

  logic        en_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic        macro_enable;
  logic        read_done;
  logic [63:0] macro_rdata;

  // input registers next to the macro
  always_ff @(posedge clk) begin
    en_q <= en;
    if (en) begin
      we_q <= we;
      addr_q <= addr;
      wdata_q <= wdata;
    end
  end

  assign macro_enable = en_q & ~test_mode;

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(macro_enable),
    .we_in(we_q),
    .addr_in(addr_q),
    .wd_in(wdata_q),
    .rd_out(macro_rdata)
  );

  // The read register loads only when a read result leaves the macro, because the
  // macro output is unknown after a cycle without a read.
  always_ff @(posedge clk) begin
    read_done <= macro_enable & ~we_q;
    if (read_done)
      rdata <= macro_rdata;
  end

endmodule
