// Posting store macro wrapper: 256 words of 64 bits on one port.
module lti_ram_1rw_256x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data    // valid in the cycle after a read
);

  fakeram_256x64 u_macro (
    .clk    (clk),
    .ce_in  (en),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wr_data),
    .rd_out (rd_data)
  );

endmodule
