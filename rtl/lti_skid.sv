// Two-entry stream buffer with a registered ready and registered outputs.
module lti_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_enable,  // low holds both handshakes off
  input  logic             in_allow,   // ready may rise in the next cycle
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             held_valid;
  logic             ready_flop;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             out_load;
  logic             spare_valid_next;

  // The reset synchronizer's output gates both handshakes, so they fall as soon
  // as a reset asserts and not two edges later when the reset flop acts.
  assign in_ready = ready_flop & port_enable;
  assign out_valid = held_valid & port_enable;
  assign accept = in_valid & in_ready;
  assign out_load = (out_ready & port_enable) | ~held_valid;

  // HANDSHAKE STATE
  always_comb begin
    spare_valid_next = spare_valid;
    if (out_load) begin
      spare_valid_next = 1'b0;
    end else if (accept) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_flop <= 1'b0;
    end else begin
      if (out_load) begin
        held_valid <= spare_valid | accept;
      end
      spare_valid <= spare_valid_next;
      ready_flop <= ~spare_valid_next & in_allow;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (~spare_valid) begin
      spare_data <= in_data;
    end
  end

endmodule
