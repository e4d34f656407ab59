// Register port on reg_clk: request capture, core handshake and acknowledge.
module lti_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst,          // synchronous, active high
  input  logic        reg_rst_sync_n,   // for the acknowledge synchronizer
  input  logic        core_in_reset,    // reg_clk copy of the core reset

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
  logic done_seen;
  logic wait_low;
  logic reset_previous;

  // REQUEST CAPTURE
  // The requester holds address and data until csr_ack, so they are taken on the
  // edge that first sees csr_req and then kept for the core side.
  always_ff @(posedge reg_clk) begin
    request_seen <= csr_req;
    if (~request_seen) begin
      core_we <= csr_we;
      core_word <= csr_addr[15:2];
      core_wdata <= csr_wdata;
    end
  end

  lti_sync u_done_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_sync_n),
    .d     (core_done),
    .q     (done_seen)
  );

  // HANDSHAKE
  // Only a request already raised when the reset starts must be seen low again,
  // so a request raised in the first cycle after the reset ends is served.
  // core_request falls when csr_ack rises, so the core side never sees an
  // acknowledged request again, even across a core reset. A core reset while the
  // request is pending withdraws it, and it is raised again once the reset has
  // ended and the core's done has fallen, so a done from before the reset is
  // never taken as the acknowledge.
  always_ff @(posedge reg_clk) begin
    reset_previous <= reg_rst;
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      core_request <= 1'b0;
      csr_ack <= 1'b0;
      wait_low <= request_seen & (wait_low | ~reset_previous);
    end else if (wait_low) begin
      if (~request_seen) begin
        wait_low <= 1'b0;
      end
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
    end else if (request_seen & ~done_seen & ~core_in_reset) begin
      core_request <= 1'b1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (core_request & ~core_in_reset & done_seen) begin
      csr_rdata <= core_rdata;
    end
  end

endmodule
