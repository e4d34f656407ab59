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

  // HEAD OF THE SKID BUFFER
  input  logic                  head_valid,
  input  logic [127:0]          head_data,
  input  logic                  head_last,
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
  logic [LANES-1:0]           first_eligible;
  logic [LANES-1:0]           lane_target;
  logic [LANES-1:0]           beat_send;
  logic [LANES-1:0]           lane_assign;
  logic                       in_packet;
  logic [LANES-1:0]           packet_lane;   // one-hot while in_packet
  logic                       header_send;
  logic                       input_between;
  logic                       input_between_next;

  // LANE SELECTION
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_has_beat_credit[lane] = cin_count[lane] != '0;
      lane_eligible[lane] = engine_enable & lane_enable[lane] & ~lane_busy[lane] & (slot_count[lane] != '0);
    end
  end

  always_comb begin
    first_eligible = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_eligible[lane]) begin
        first_eligible = '0;
        first_eligible[lane] = 1'b1;
      end
    end
  end

  // A header waits until its lane also holds an input credit, so the lane choice
  // does not depend on the input credits.
  assign lane_target = in_packet ? packet_lane : first_eligible;
  assign beat_send = {LANES{head_valid}} & lane_target & lane_has_beat_credit;
  assign head_ready = |beat_send;
  assign header_send = head_ready & ~in_packet;
  assign lane_assign = header_send ? beat_send : '0;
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
      packet_lane <= first_eligible;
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
      lane_busy <= (lane_busy | lane_assign) & ~lane_done;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (core_rst) begin
        slot_count[lane] <= SLOT_COUNT_BITS'(SLOT_CREDITS);
      end else if (lane_assign[lane] != slot_free[lane]) begin
        if (lane_assign[lane]) begin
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

  assign port_allow = ~input_between_next | (|lane_eligible);

endmodule
