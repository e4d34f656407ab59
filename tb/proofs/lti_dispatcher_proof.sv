// Dispatcher beside a changed copy, from a reset and under any inputs.
module lti_dispatcher_proof
  import lti_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             port_valid,
  input  logic             port_ready,
  input  logic             port_last,
  input  logic             head_valid,
  input  logic [127:0]     head_data,
  input  logic             head_last,
  input  logic [LANES-1:0] head_lane,
  input  logic             engine_enable,
  input  logic [LANES-1:0] lane_enable,
  input  logic [LANES-1:0] cin_credit,
  input  logic [LANES-1:0] lane_done,
  input  logic [LANES-1:0] slot_free
);

  // OUTPUTS OF BOTH COPIES
  typedef struct packed {
    logic                 port_allow;
    logic [LANES-1:0]     port_lane;
    logic                 head_ready;
    logic [LANES-1:0]     cin_valid;
    logic [LANES*128-1:0] cin_data;
    logic [LANES-1:0]     cin_last;
    logic [LANES-1:0]     lane_busy;
    logic                 block_taken;
    logic                 between_packets;
  } outputs_t;

  outputs_t gold;
  outputs_t gate;

  lti_dispatcher u_gold (
    .core_clk        (clk),
    .core_rst        (rst),
    .port_valid      (port_valid),
    .port_ready      (port_ready),
    .port_last       (port_last),
    .port_allow      (gold.port_allow),
    .port_lane       (gold.port_lane),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_last       (head_last),
    .head_lane       (head_lane),
    .head_ready      (gold.head_ready),
    .engine_enable   (engine_enable),
    .lane_enable     (lane_enable),
    .cin_valid       (gold.cin_valid),
    .cin_data        (gold.cin_data),
    .cin_last        (gold.cin_last),
    .cin_credit      (cin_credit),
    .lane_done       (lane_done),
    .slot_free       (slot_free),
    .lane_busy       (gold.lane_busy),
    .block_taken     (gold.block_taken),
    .between_packets (gold.between_packets)
  );

  lti_dispatcher_mutant u_gate (
    .core_clk        (clk),
    .core_rst        (rst),
    .port_valid      (port_valid),
    .port_ready      (port_ready),
    .port_last       (port_last),
    .port_allow      (gate.port_allow),
    .port_lane       (gate.port_lane),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_last       (head_last),
    .head_lane       (head_lane),
    .head_ready      (gate.head_ready),
    .engine_enable   (engine_enable),
    .lane_enable     (lane_enable),
    .cin_valid       (gate.cin_valid),
    .cin_data        (gate.cin_data),
    .cin_last        (gate.cin_last),
    .cin_credit      (cin_credit),
    .lane_done       (lane_done),
    .slot_free       (slot_free),
    .lane_busy       (gate.lane_busy),
    .block_taken     (gate.block_taken),
    .between_packets (gate.between_packets)
  );

  // PROPERTIES
  // Both copies start from zeros and a reset in the first cycle. Later resets are free, and so is
  // every input, so the proof does not rest on the lanes or the index returning credits sensibly.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  always_comb begin
    if (started) begin
      assert (gate == gold);
    end
  end

endmodule
