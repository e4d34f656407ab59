// Sibia-LTI ingest engine: dispatcher, four lanes, token crossbar, index and register port.
module lti_top
  import lti_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // BLOCK INPUT
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,

  // INDEX OUTPUT
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast,

  // REGISTER PORT
  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [21:0]  scan_in,
  output logic [21:0]  scan_out
);
endmodule
