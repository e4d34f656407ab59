// CRC-32C of a right-aligned token buffer, in two pipeline stages.
module lti_crc32c
  import lti_pkg::*;
#(
  localparam int TOKEN_BITS = MAX_TOKEN_BYTES * 8,
  localparam int GROUPS = 4,
  localparam int GROUP_BITS = TOKEN_BITS / GROUPS
)
(
  input  logic                  core_clk,
  input  logic                  enable,
  input  logic [TOKEN_BITS-1:0] data,        // token in the top bytes
  input  logic [5:0]            length,      // bytes that count, 1 to MAX_TOKEN_BYTES
  input  logic                  chain,       // continue the state in link_in
  input  logic [31:0]           link_in,     // other unit's hash, in the cycle before hash is registered
  output logic [31:0]           link_out,
  output logic [31:0]           hash
);

  localparam logic [31:0] POLY = 32'h82F6_3B78;

  // CRC MATRICES
  // Leading zero bytes leave a zero state unchanged, so the buffer's CRC from a zero state plus a
  // constant for the token length gives the CRC of the token alone.

  function automatic logic [31:0] zero_step(logic [31:0] state);
    return state[0] ? (state >> 1) ^ POLY : state >> 1;
  endfunction

  function automatic logic [32*TOKEN_BITS-1:0] data_matrix();
    logic [32*TOKEN_BITS-1:0] rows;
    logic [31:0] column;
    rows = '0;
    column = POLY;
    for (int i = TOKEN_BITS - 1; i >= 0; i--) begin
      for (int o = 0; o < 32; o++) begin
        rows[o*TOKEN_BITS+i] = column[o];
      end
      column = zero_step(column);
    end
    return rows;
  endfunction

  function automatic logic [32*MAX_TOKEN_BYTES+31:0] length_constants();
    logic [32*MAX_TOKEN_BYTES+31:0] table_value;
    logic [31:0] state;
    state = 32'hFFFF_FFFF;
    for (int n = 0; n <= MAX_TOKEN_BYTES; n++) begin
      table_value[32*n +: 32] = state ^ 32'hFFFF_FFFF;
      for (int b = 0; b < 8; b++) begin
        state = zero_step(state);
      end
    end
    return table_value;
  endfunction

  function automatic logic [1023:0] carry_matrix();
    logic [1023:0] rows;
    logic [31:0] column;
    rows = '0;
    for (int k = 0; k < 32; k++) begin
      column = 32'd1 << k;
      for (int b = 0; b < TOKEN_BITS; b++) begin
        column = zero_step(column);
      end
      for (int o = 0; o < 32; o++) begin
        rows[32*o+k] = column[o];
      end
    end
    return rows;
  endfunction

  // Flat vectors, because Icarus reads no packed-array parameter
  localparam logic [32*TOKEN_BITS-1:0] DATA_ROWS = data_matrix();
  localparam logic [32*MAX_TOKEN_BYTES+31:0] LENGTH_CONSTANTS = length_constants();
  localparam logic [1023:0] CARRY_ROWS = carry_matrix();

  // STAGE 1: LENGTH MASK AND PARTIAL SUMS
  logic [TOKEN_BITS-1:0]        masked;
  logic [GROUPS-1:0][31:0]      partial;
  logic [31:0]                  length_constant;

  always_comb begin
    for (int k = 0; k < MAX_TOKEN_BYTES; k++) begin
      masked[8*k +: 8] = (6'(k) + length >= 6'(MAX_TOKEN_BYTES)) ? data[8*k +: 8] : 8'd0;
    end
    length_constant = LENGTH_CONSTANTS[32*length +: 32];
    for (int g = 0; g < GROUPS; g++) begin
      for (int o = 0; o < 32; o++) begin
        partial[g][o] = ^(masked[g*GROUP_BITS +: GROUP_BITS] & DATA_ROWS[o*TOKEN_BITS + g*GROUP_BITS +: GROUP_BITS]);
      end
    end
    partial[0] = partial[0] ^ length_constant;
  end

  logic [GROUPS-1:0][31:0] partial_q;
  logic                    chain_q;

  always_ff @(posedge core_clk) begin
    if (enable) begin
      partial_q <= partial;
      chain_q <= chain;
    end
  end

  // STAGE 2: SUM AND CHAIN
  logic [31:0] carried;

  always_comb begin
    link_out = '0;
    for (int g = 0; g < GROUPS; g++) begin
      link_out = link_out ^ partial_q[g];
    end
    for (int o = 0; o < 32; o++) begin
      carried[o] = chain_q & (^(link_in & CARRY_ROWS[32*o +: 32]));
    end
  end

  always_ff @(posedge core_clk) begin
    if (enable) begin
      hash <= link_out ^ carried;
    end
  end

endmodule
