// Register port on reg_clk: request capture, core handshake and acknowledge.
module lti_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst,          // synchronous, active high
  input  logic        reg_rst_sync_n,   // reset synchronizer output
  input  logic        core_rst_sync_n,  // core reset, reg_clk synchronizer output
  input  logic        core_in_reset,    // registered from core_rst_sync_n

  // REQUESTER
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [15:2] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // CORE SIDE
  output logic        core_request,     // level, synchronized on core_clk
  output logic        core_we,
  output logic [13:0] core_word,        // byte address bits 15:2
  output logic [31:0] core_wdata,
  input  logic        core_done,        // level, from core_clk
  input  logic [31:0] core_rdata        // stable while core_done is high
);

  logic request_seen;
  logic done_clear_n;
  logic done_seen;
  logic request_previous;
  logic wait_low;

  // REQUEST CAPTURE
  // The requester holds address and data until csr_ack, so they are taken on the
  // edge that first sees csr_req and then kept for the core side.
  always_ff @(posedge reg_clk) begin
    request_seen <= csr_req;
    request_previous <= request_seen;
    if (~request_seen) begin
      core_we <= csr_we;
      core_word <= csr_addr[15:2];
      core_wdata <= csr_wdata;
    end
  end

  // ACKNOWLEDGE SYNCHRONIZER
  // Either reset clears the synchronizer as soon as it asserts. A done from
  // before a core reset could otherwise reach done_seen at the first reg_clk
  // edge of the reset, before core_in_reset is set, and acknowledge a write
  // that the reset then undoes.
  assign done_clear_n = reg_rst_sync_n & core_rst_sync_n;

  lti_sync u_done_sync (
    .clk   (reg_clk),
    .rst_n (done_clear_n),
    .d     (core_done),
    .q     (done_seen)
  );

  // REQUESTS MET BY A PORT RESET
  // A request that is high at an edge while reg_rst_n is low must be seen low
  // before it is served. The synchronizer releases two edges after reg_rst_n, so
  // it is compared with the request of two edges before. A request raised in the
  // first cycle after the reset ends is then served.
  always_ff @(posedge reg_clk) begin
    if (request_previous & ~reg_rst_sync_n) begin
      wait_low <= 1'b1;
    end else if (~request_seen) begin
      wait_low <= 1'b0;
    end
  end

  // HANDSHAKE
  // core_request falls when csr_ack rises, so the core side never sees an
  // acknowledged request again, even across a core reset. A core reset while the
  // request is pending withdraws it, and it is raised again once the reset has
  // ended and the core's done has fallen.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      core_request <= 1'b0;
      csr_ack <= 1'b0;
    end else if (core_request) begin
      if (core_in_reset) begin
        core_request <= 1'b0;
      end else if (done_seen) begin
        core_request <= 1'b0;
        csr_ack <= 1'b1;
      end
    end else if (csr_ack) begin
      if (~request_seen) begin
        csr_ack <= 1'b0;
      end
    end else if (request_seen & ~wait_low & ~done_seen & ~core_in_reset) begin
      core_request <= 1'b1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (core_request & ~core_in_reset & done_seen) begin
      csr_rdata <= core_rdata;
    end
  end

endmodule
