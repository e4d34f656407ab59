// Block dispatcher: hands each input packet to one lane through its fill register.
module lti_dispatcher
  import lti_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst,

  // INPUT SIDE OF THE SKID BUFFER
  input  logic                  port_valid,
  input  logic                  port_ready,
  input  logic                  port_last,
  output logic                  port_allow,
  output logic [LANES-1:0]      port_lane,     // lane of a header taken in this cycle

  // HEAD OF THE SKID BUFFER
  input  logic                  head_valid,
  input  logic [127:0]          head_data,
  input  logic                  head_last,
  input  logic [LANES-1:0]      head_lane,
  output logic                  head_ready,

  // ENABLES
  input  logic                  engine_enable,
  input  logic [LANES-1:0]      lane_enable,

  // FILL REGISTERS
  output logic [LANES-1:0]      cin_valid,
  output logic [LANES*128-1:0]  cin_data,
  output logic [LANES-1:0]      cin_last,
  input  logic [LANES-1:0]      cin_credit,

  // LANE AND SLOT STATE
  input  logic [LANES-1:0]      lane_done,
  input  logic [LANES-1:0]      slot_free,
  output logic [LANES-1:0]      lane_busy,
  output logic                  block_taken,   // one cycle per dispatched header
  output logic                  between_packets
);

  localparam int CIN_COUNT_BITS = $clog2(CIN_CREDITS + 1);
  localparam int SLOT_COUNT_BITS = $clog2(SLOT_CREDITS + 1);

  logic [LANES-1:0][CIN_COUNT_BITS-1:0]  cin_count;
  logic [LANES-1:0][SLOT_COUNT_BITS-1:0] slot_count;
  logic [LANES-1:0]           lane_has_beat_credit;
  logic [LANES-1:0]           lane_eligible;
  logic [LANES-1:0]           eligible_held;     // lanes left eligible in the cycle before
  logic [LANES-1:0]           reserve_held;      // lane claimed in the cycle before
  logic                       allow_moved;       // port_allow after a beat moves
  logic                       allow_still;       // port_allow without one
  logic [LANES-1:0]           lane_target;
  logic [LANES-1:0]           beat_send;
  logic                       in_packet;
  logic [LANES-1:0]           packet_lane;   // one-hot while in_packet
  logic                       header_send;
  logic                       header_accept;
  logic                       input_between;
  logic                       input_between_next;

  // LANE SELECTION
  // A lane claimed in the cycle before is counted as busy until its busy bit
  // and slot count take the claim.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_has_beat_credit[lane] = cin_count[lane] != '0;
      lane_eligible[lane] = engine_enable & lane_enable[lane] & ~lane_busy[lane] & ~reserve_held[lane]
                            & (slot_count[lane] != '0);
    end
  end

  // LANE RESERVATION
  // A header taken at the port claims its lane at once, so a header in the skid
  // buffer always has a lane that can start it. The lane comes from the lanes
  // that were eligible when the port's ready was formed, a cycle earlier, so an
  // enable cleared in between cannot leave a taken header without a lane.
  always_comb begin
    port_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (eligible_held[lane]) begin
        port_lane = '0;
        port_lane[lane] = 1'b1;
      end
    end
  end

  assign header_accept = port_valid & port_ready & input_between;

  always_ff @(posedge core_clk) begin
    eligible_held <= lane_eligible & ~(header_accept ? port_lane : '0);
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reserve_held <= '0;
    end else begin
      reserve_held <= header_accept ? port_lane : '0;
    end
  end

  // DISPATCH
  // A header waits until its lane also holds an input credit, so the lane choice
  // does not depend on the input credits.
  assign lane_target = in_packet ? packet_lane : head_lane;
  assign beat_send = {LANES{head_valid}} & lane_target & lane_has_beat_credit;
  assign head_ready = |beat_send;
  assign header_send = head_ready & ~in_packet;
  assign block_taken = header_send;

  // PACKET STATE
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      in_packet <= 1'b0;
    end else if (head_ready) begin
      in_packet <= ~head_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (header_send) begin
      packet_lane <= head_lane;
    end
  end

  assign between_packets = ~in_packet;

  // FILL REGISTERS
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cin_valid <= '0;
    end else begin
      cin_valid <= beat_send;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (beat_send[lane]) begin
        cin_data[lane*128 +: 128] <= head_data;
        cin_last[lane] <= head_last;
      end
    end
  end

  // INPUT CREDITS
  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (core_rst) begin
        cin_count[lane] <= CIN_COUNT_BITS'(CIN_CREDITS);
      end else if (beat_send[lane] != cin_credit[lane]) begin
        if (beat_send[lane]) begin
          cin_count[lane] <= cin_count[lane] - 1'b1;
        end else begin
          cin_count[lane] <= cin_count[lane] + 1'b1;
        end
      end
    end
  end

  // BUSY AND SLOT CREDITS
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lane_busy <= '0;
    end else begin
      lane_busy <= (lane_busy | reserve_held) & ~lane_done;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (core_rst) begin
        slot_count[lane] <= SLOT_COUNT_BITS'(SLOT_CREDITS);
      end else if (reserve_held[lane] != slot_free[lane]) begin
        if (reserve_held[lane]) begin
          slot_count[lane] <= slot_count[lane] - 1'b1;
        end else begin
          slot_count[lane] <= slot_count[lane] + 1'b1;
        end
      end
    end
  end

  // INPUT ADMISSION
  // Between packets the port takes a header only while some lane could start a
  // block, so a disabled or saturated engine holds the next packet upstream.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      input_between <= 1'b1;
    end else begin
      input_between <= input_between_next;
    end
  end

  always_comb begin
    input_between_next = input_between;
    if (port_valid & port_ready) begin
      input_between_next = port_last;
    end
  end

  // The beat's handshake arrives late from the port, so both outcomes are
  // formed from flops and the handshake only selects one.
  assign allow_moved = ~port_last | (input_between ? |(lane_eligible & ~port_lane) : |lane_eligible);
  assign allow_still = ~input_between | (|lane_eligible);
  assign port_allow = (port_valid & port_ready) ? allow_moved : allow_still;

endmodule
