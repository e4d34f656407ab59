// Crossbar station of one physical bank: per-lane staging and a round-robin arbiter.
module lti_xbar_station
  import lti_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                       core_clk,
  input  logic                       core_rst,

  // LANE DESCRIPTORS
  input  logic [2*LANES-1:0]         lane_valid,    // {dsc1, dsc0} per lane
  input  logic [6*LANES-1:0]         lane_bank,
  input  logic [2*DSC_BITS*LANES-1:0] lane_data,
  output logic [LANES-1:0]           lane_credit,   // entry freed, to bank BANK ^ lane

  // INDEX INSERT PORT
  output logic                       ins_valid,
  output logic [1:0]                 ins_lane,
  output logic [DSC_BITS-1:0]        ins_data,
  input  logic [LANES-1:0]           ins_credit,

  output logic                       empty
);

  localparam int STAGE_COUNT_BITS = $clog2(DSC_CREDITS + 1);
  localparam int INS_COUNT_BITS = $clog2(INS_CREDITS + 1);

  logic [LANES-1:0][1:0][DSC_BITS-1:0]   slot_inverted;  // staging pair, held inverted
  logic [LANES-1:0][1:0][DSC_BITS-1:0]   slot;
  logic [LANES-1:0]                      write_slot;
  logic [LANES-1:0][1:0]                 read_slot;      // one-hot
  logic [LANES-1:0][1:0]                 load_first;
  logic [LANES-1:0][1:0]                 load_second;
  logic [LANES-1:0][1:0]                 keep;
  logic [LANES-1:0][1:0]                 take;
  logic [LANES-1:0][STAGE_COUNT_BITS-1:0] stage_count;
  logic [LANES-1:0][INS_COUNT_BITS-1:0]  ins_count;
  logic [LANES-1:0]            hit0;
  logic [LANES-1:0]            hit1;
  logic [LANES-1:0]            request;
  logic [LANES-1:0]            grant;
  logic [1:0]                  grant_lane;
  logic [1:0]                  last_lane;
  logic                        ins_keep;
  logic [DSC_BITS-1:0]         ins_next;
  logic [DSC_BITS-1:0]         ins_data_inverted;

  // BANK DECODE
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      hit0[lane] = lane_valid[2*lane] & (lane_bank[6*lane +: 3] == 3'(BANK ^ lane));
      hit1[lane] = lane_valid[2*lane+1] & (lane_bank[6*lane+3 +: 3] == 3'(BANK ^ lane));
    end
  end

  // STAGING
  // Each lane's pair is a two-entry ring. The first descriptor of a cycle enters the slot at
  // write_slot and a second one the other slot, so every slot picks dsc0, dsc1 or its own value.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 2; index++) begin
        load_first[lane][index] = hit0[lane] & (write_slot[lane] == 1'(index));
        load_second[lane][index] = hit1[lane] & ((write_slot[lane] == 1'(index)) != hit0[lane]);
        keep[lane][index] = ~(load_first[lane][index] | load_second[lane][index]);
        slot[lane][index] = ~slot_inverted[lane][index];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 2; index++) begin
        slot_inverted[lane][index] <= ~(({DSC_BITS{load_first[lane][index]}} & lane_data[2*DSC_BITS*lane +: DSC_BITS])
                                        | ({DSC_BITS{load_second[lane][index]}} & lane_data[2*DSC_BITS*lane+DSC_BITS +: DSC_BITS])
                                        | ({DSC_BITS{keep[lane][index]}} & slot[lane][index]));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (core_rst) begin
        stage_count[lane] <= '0;
        write_slot[lane] <= 1'b0;
        read_slot[lane] <= 2'b01;
      end else begin
        stage_count[lane] <= stage_count[lane] - STAGE_COUNT_BITS'(grant[lane])
                             + STAGE_COUNT_BITS'(hit0[lane]) + STAGE_COUNT_BITS'(hit1[lane]);
        write_slot[lane] <= write_slot[lane] ^ hit0[lane] ^ hit1[lane];
        read_slot[lane] <= grant[lane] ? {read_slot[lane][0], read_slot[lane][1]} : read_slot[lane];
      end
    end
  end

  // ARBITER
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      request[lane] = (stage_count[lane] != '0) & (ins_count[lane] != '0);
    end
  end

  always_comb begin
    grant = '0;
    grant_lane = '0;
    for (int step = LANES; step >= 1; step--) begin
      if (request[2'(last_lane + 2'(step))]) begin
        grant = '0;
        grant[2'(last_lane + 2'(step))] = 1'b1;
        grant_lane = 2'(last_lane + 2'(step));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      last_lane <= 2'(LANES - 1);
    end else if (|request) begin
      last_lane <= grant_lane;
    end
  end

  // INSERT CREDITS
  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (core_rst) begin
        ins_count[lane] <= INS_COUNT_BITS'(INS_CREDITS);
      end else if (grant[lane] != ins_credit[lane]) begin
        if (grant[lane]) begin
          ins_count[lane] <= ins_count[lane] - 1'b1;
        end else begin
          ins_count[lane] <= ins_count[lane] + 1'b1;
        end
      end
    end
  end

  // OUTPUT FLOPS
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ins_valid <= 1'b0;
      lane_credit <= '0;
    end else begin
      ins_valid <= |request;
      lane_credit <= grant;
    end
  end

  always_ff @(posedge core_clk) begin
    if (|request) begin
      ins_lane <= grant_lane;
    end
  end

  // The granted head is an and-or over the eight slots, and the port keeps its word otherwise.
  always_comb begin
    ins_keep = ~|request;
    ins_next = {DSC_BITS{ins_keep}} & ins_data;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 2; index++) begin
        take[lane][index] = grant[lane] & read_slot[lane][index];
        ins_next = ins_next | ({DSC_BITS{take[lane][index]}} & slot[lane][index]);
      end
    end
  end

  // The port word is held inverted, so the port takes the flop's output and the keep term reads it too.
  always_ff @(posedge core_clk) begin
    ins_data_inverted <= ~ins_next;
  end

  assign ins_data = ~ins_data_inverted;

  always_comb begin
    empty = ~ins_valid;
    for (int lane = 0; lane < LANES; lane++) begin
      empty = empty & (stage_count[lane] == '0);
    end
  end

  // BOUNDS
  // Credits keep every staging pair within its entries. A descriptor that
  // enters an empty pair, finds an insert credit and meets no request from
  // another lane leaves on ins two edges after it leaves the lane.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_bound
    staging_bound : assert property (@(posedge core_clk) disable iff (core_rst)
      int'(stage_count[lane]) + int'(hit0[lane]) + int'(hit1[lane]) - int'(grant[lane]) <= DSC_CREDITS);

    transit_bound : assert property (@(posedge core_clk) disable iff (core_rst)
      !($past((hit0[lane] | hit1[lane]) & (stage_count[lane] == '0), 2)
        & $past((ins_count[lane] != '0) & ((request & ~LANES'(1 << lane)) == '0)))
      | (ins_valid & (ins_lane == 2'(lane))));
  end

endmodule
