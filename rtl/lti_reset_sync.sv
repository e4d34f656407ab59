// Reset synchronizer: asserts at once, releases after two clock edges.
module lti_reset_sync (
  input  logic clk,
  input  logic rst_n,      // asynchronous, active low
  input  logic scan_mode,  // holds the output released during test
  output logic rst_sync_n
);

  logic meta;
  logic held;
  logic rst_gated_n;

  assign rst_gated_n = rst_n | scan_mode;

  always_ff @(posedge clk or negedge rst_gated_n) begin
    if (!rst_gated_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  assign rst_sync_n = held | scan_mode;

endmodule
