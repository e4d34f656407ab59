// Index partition: eight Bloom and posting banks and the index stream emitter.
module lti_index
  import lti_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst,        // synchronous, active high

  // INSERTS
  input  logic [7:0]   ins_valid,       // per physical bank
  input  logic [15:0]  ins_lane,        // two bits per physical bank
  input  logic [383:0] ins_data,        // one descriptor per physical bank
  output logic [31:0]  ins_credit,      // bit 4 * bank + lane: one queue entry freed

  // INDEX STREAM
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast,

  // STATUS
  output logic [3:0]   sts_slot_free,   // one slot credit back to each lane
  output logic [7:0]   sts_drop,        // one record dropped, per physical bank
  output logic         sts_idle,

  // SCAN
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);
endmodule
