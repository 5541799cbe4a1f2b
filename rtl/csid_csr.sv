module csid_csr (
  input  logic        clk,
  input  logic        rst,

  input  logic        csr_req_valid,
  input  logic        csr_req_write,
  input  logic [7:0]  csr_req_addr,
  input  logic [31:0] csr_req_wdata,
  output logic        csr_resp_valid,
  output logic [7:0]  csr_resp_status,
  output logic [31:0] csr_resp_rdata,

  input  logic        model_valid,
  input  logic [7:0]  loaded_group,
  input  logic        busy,
  input  logic        frame_sent_ok,
  input  logic        frame_sent_error,
  output logic        decode_enable
);

  localparam logic [7:0] ADDRESS_IDENT = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_REPORTS = 8'h03;
  localparam logic [7:0] ADDRESS_ERRORS = 8'h04;
  localparam logic [31:0] IDENT = 32'h43534944;

  logic [31:0] report_count;
  logic [31:0] error_count;
  logic        known_address;
  logic        write_control;
  logic        clear_reports;
  logic        clear_errors;
  logic [31:0] read_value;

  assign known_address = csr_req_addr <= ADDRESS_ERRORS;
  assign write_control = csr_req_valid & csr_req_write & (csr_req_addr == ADDRESS_CONTROL);
  assign clear_reports = csr_req_valid & csr_req_write & (csr_req_addr == ADDRESS_REPORTS);
  assign clear_errors = csr_req_valid & csr_req_write & (csr_req_addr == ADDRESS_ERRORS);

  always_comb
    case (csr_req_addr)
      ADDRESS_IDENT:
        read_value = IDENT;
      ADDRESS_CONTROL:
        read_value = {31'd0, decode_enable};
      ADDRESS_STATUS:
        read_value = {15'd0, busy, loaded_group, 7'd0, model_valid};
      ADDRESS_REPORTS:
        read_value = report_count;
      ADDRESS_ERRORS:
        read_value = error_count;
      default:
        read_value = 32'd0;
    endcase

  // a frame counted in the cycle of a clearing write is kept
  always_ff @(posedge clk)
    if (rst) begin
      decode_enable <= 1'b1;
      report_count <= 32'd0;
      error_count <= 32'd0;
    end else begin
      if (write_control)
        decode_enable <= csr_req_wdata[0];
      report_count <= (clear_reports ? 32'd0 : report_count) + {31'd0, frame_sent_ok};
      error_count <= (clear_errors ? 32'd0 : error_count) + {31'd0, frame_sent_error};
    end

  always_ff @(posedge clk)
    if (rst) begin
      csr_resp_valid <= 1'b0;
      csr_resp_status <= 8'd0;
      csr_resp_rdata <= 32'd0;
    end else begin
      csr_resp_valid <= csr_req_valid;
      if (csr_req_valid) begin
        csr_resp_status <= known_address ? 8'h00 : 8'h02;
        csr_resp_rdata <= (known_address & ~csr_req_write) ? read_value : 32'd0;
      end
    end

endmodule
