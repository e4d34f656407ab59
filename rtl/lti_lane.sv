// Lane partition: LZ4 decoder, tokenizer and hash units for one block at a time.
module lti_lane
  import lti_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst,        // synchronous, active high

  // COMPRESSED INPUT
  input  logic         cin_valid,
  input  logic [127:0] cin_data,
  input  logic         cin_last,
  output logic         cin_credit,      // one input buffer beat freed

  // DESCRIPTORS
  output logic [1:0]   dsc_valid,       // dsc_valid[1] only with dsc_valid[0]
  output logic [5:0]   dsc_bank,        // {logical bank of dsc1, of dsc0}
  output logic [95:0]  dsc_data,        // {dsc1, dsc0}
  input  logic [7:0]   dsc_credit,      // one staging entry freed, per logical bank

  // CONFIGURATION
  input  logic         cfg_we,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,

  // STATUS
  output logic         sts_done,        // block fully taken and decoded
  output logic         sts_error,       // with sts_done: the block ended with an error
  output logic         sts_idle,

  // SCAN
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);
endmodule
