// Insert credit loop of one bank, with the insert queues beside a changed copy.
module lti_queue_credit_proof
  import lti_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic [2*LANES-1:0]           lane_valid,
  input  logic [6*LANES-1:0]           lane_bank,
  input  logic [2*DSC_BITS*LANES-1:0]  lane_data,
  input  logic [LANES-1:0]             pop_request
);

  // TOP STATION
  logic                ins_valid;
  logic [1:0]          ins_lane;
  logic [DSC_BITS-1:0] ins_data;
  logic [LANES-1:0]    ins_credit;

  lti_xbar_station #(
    .BANK (0)
  ) u_station (
    .core_clk    (clk),
    .core_rst    (rst),
    .lane_valid  (lane_valid),
    .lane_bank   (lane_bank),
    .lane_data   (lane_data),
    .lane_credit (),
    .ins_valid   (ins_valid),
    .ins_lane    (ins_lane),
    .ins_data    (ins_data),
    .ins_credit  (ins_credit),
    .empty       ()
  );

  // INDEX INPUT FLOPS AND RESET TREE
  // As in lti_index: the bank leaves reset two edges after the top.
  logic                reset_port_q;
  logic                bank_rst;
  logic                ins_valid_q;
  logic [1:0]          ins_lane_q;
  logic [DSC_BITS-1:0] ins_data_q;

  always_ff @(posedge clk) begin
    reset_port_q <= rst;
    bank_rst <= reset_port_q;
    ins_valid_q <= ins_valid;
    ins_lane_q <= ins_lane;
    ins_data_q <= ins_data;
    if (bank_rst) begin
      ins_valid_q <= 1'b0;
    end
  end

  // QUEUES
  // The bank pops only a valid head (its grant needs head_valid) and returns the pop as the
  // credit from a flop.
  logic [45:0]      push_entry;
  logic [LANES-1:0] pop;
  logic [LANES-1:0] gold_valid;
  logic [LANES-1:0] gate_valid;
  logic [45:0]      gold_entry [LANES];
  logic [45:0]      gate_entry [LANES];

  assign push_entry = {ins_data_q[47], 1'b0, ins_data_q[31:3], ins_data_q[44], ins_data_q[46:45], ins_data_q[43:32]};
  assign pop = pop_request & gold_valid;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lti_insert_queue u_gold (
      .clk        (clk),
      .rst        (bank_rst),
      .push       (ins_valid_q && ins_lane_q == 2'(l)),
      .push_entry (push_entry),
      .pop        (pop[l]),
      .head_valid (gold_valid[l]),
      .head_entry (gold_entry[l])
    );

    lti_insert_queue_mutant u_gate (
      .clk        (clk),
      .rst        (bank_rst),
      .push       (ins_valid_q && ins_lane_q == 2'(l)),
      .push_entry (push_entry),
      .pop        (pop[l]),
      .head_valid (gate_valid[l]),
      .head_entry (gate_entry[l])
    );
  end

  always_ff @(posedge clk) begin
    ins_credit <= pop;
    if (bank_rst) begin
      ins_credit <= '0;
    end
  end

  // PROPERTIES
  // The proof starts with three cycles of reset and has no later reset. A later core reset lasts
  // 16 cycles, clears both ends of the loop and returns it to this start.
  logic [1:0] start_count = 2'd0;

  always_ff @(posedge clk) begin
    if (start_count != 2'd3) begin
      start_count <= start_count + 2'd1;
    end
  end

  always_comb begin
    assume (rst == (start_count != 2'd3));
  end

  // Credits in flight, so that induction needs no long run
  for (genvar l = 0; l < LANES; l++) begin : g_check
    logic [2:0] loop_credits;

    assign loop_credits = 3'(u_station.ins_count[l]) + 3'(ins_valid && ins_lane == 2'(l))
                          + 3'(ins_valid_q && ins_lane_q == 2'(l)) + 3'(g_lane[l].u_gold.valid_q[0])
                          + 3'(g_lane[l].u_gold.valid_q[1]) + 3'(ins_credit[l]);

    always_comb begin
      if (start_count == 2'd3 && !bank_rst) begin
        assert (loop_credits == 3'(INS_CREDITS));
        assert (g_lane[l].u_gold.valid_q[0] || !g_lane[l].u_gold.valid_q[1]);
        assert (g_lane[l].u_gate.valid_q == g_lane[l].u_gold.valid_q);
        assert (g_lane[l].u_gate.entry_q[1] == g_lane[l].u_gold.entry_q[1]);
        assert (gate_valid[l] == gold_valid[l]);
        assert (gate_entry[l] == gold_entry[l]);
      end
    end
  end

endmodule
