// Sibia-LTI ingest engine: dispatcher, four lanes, token crossbar, index and register port.
module lti_top
  import lti_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // BLOCK INPUT
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,

  // INDEX OUTPUT
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast,

  // REGISTER PORT
  input  logic         csr_req,
  input  logic         csr_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  csr_addr,        // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [21:0]  scan_in,         // 21:20 unread until the top's chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [21:0]  scan_out
);

  // RESETS
  logic             core_rst_sync_n;
  logic             reg_rst_sync_n;
  logic             core_rst_reg_sync_n;
  logic [LANES-1:0] lane_rst;
  logic             index_rst;
  logic             top_rst;
  logic             reg_rst;
  logic             core_in_reset;

  lti_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  lti_reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (reg_rst_sync_n)
  );

  lti_reset_sync u_core_reset_reg_sync (
    .clk        (reg_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_reg_sync_n)
  );

  // Each partition and the top get a reset flop of their own, placed near their
  // loads. The keep attribute stops synthesis from merging these equal flops.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_reset
    (* keep *) always_ff @(posedge core_clk) lane_rst[lane] <= ~core_rst_sync_n;
  end

  (* keep *) always_ff @(posedge core_clk) index_rst <= ~core_rst_sync_n;

  (* keep *) always_ff @(posedge core_clk) top_rst <= ~core_rst_sync_n;

  always_ff @(posedge reg_clk) begin
    reg_rst <= ~reg_rst_sync_n;
    core_in_reset <= ~core_rst_reg_sync_n;
  end

  // BLOCK INPUT
  logic                      head_valid;
  logic                      head_ready;
  logic [127:0]              head_data;
  logic                      head_last;
  logic [LANES-1:0]          head_lane;
  logic [LANES-1:0]          port_lane;
  logic                      input_allow;
  logic                      engine_enable;
  logic [LANES-1:0]          lane_enable;
  logic [LANES-1:0]          cin_valid;
  logic [LANES*128-1:0]      cin_data;
  logic [LANES-1:0]          cin_last;
  logic [LANES-1:0]          cin_credit;
  logic [LANES-1:0]          lane_done;
  logic [LANES-1:0]          lane_error;
  logic [LANES-1:0]          lane_idle;
  logic [LANES-1:0]          lane_busy;
  logic [LANES-1:0]          slot_free;
  logic                      block_taken;
  logic                      between_packets;

  // Every beat carries the lane reserved at the port, which only a header uses.
  lti_skid #(
    .WIDTH (LANES + 129)
  ) u_input_skid (
    .clk       (core_clk),
    .rst         (top_rst),
    .port_enable (core_rst_sync_n),
    .in_allow  (input_allow),
    .in_valid  (s_axis_tvalid),
    .in_ready  (s_axis_tready),
    .in_data   ({port_lane, s_axis_tlast, s_axis_tdata}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  ({head_lane, head_last, head_data})
  );

  lti_dispatcher u_dispatcher (
    .core_clk        (core_clk),
    .core_rst        (top_rst),
    .port_valid      (s_axis_tvalid),
    .port_ready      (s_axis_tready),
    .port_last       (s_axis_tlast),
    .port_allow      (input_allow),
    .port_lane       (port_lane),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_last       (head_last),
    .head_lane       (head_lane),
    .head_ready      (head_ready),
    .engine_enable   (engine_enable),
    .lane_enable     (lane_enable),
    .cin_valid       (cin_valid),
    .cin_data        (cin_data),
    .cin_last        (cin_last),
    .cin_credit      (cin_credit),
    .lane_done       (lane_done),
    .slot_free       (slot_free),
    .lane_busy       (lane_busy),
    .block_taken     (block_taken),
    .between_packets (between_packets)
  );

  // LANES
  logic [LANES*2-1:0]          dsc_valid;
  logic [LANES*6-1:0]          dsc_bank;
  logic [LANES*2*DSC_BITS-1:0] dsc_data;
  logic [LANES*BANKS-1:0]      dsc_credit;
  logic                        cfg_we;
  logic [3:0]                  cfg_addr;
  logic [31:0]                 cfg_wdata;

  lti_lane u_lane0 (
    .core_clk   (core_clk),
    .core_rst   (lane_rst[0]),
    .cin_valid  (cin_valid[0]),
    .cin_data   (cin_data[0*128 +: 128]),
    .cin_last   (cin_last[0]),
    .cin_credit (cin_credit[0]),
    .dsc_valid  (dsc_valid[0*2 +: 2]),
    .dsc_bank   (dsc_bank[0*6 +: 6]),
    .dsc_data   (dsc_data[0*2*DSC_BITS +: 2*DSC_BITS]),
    .dsc_credit (dsc_credit[0*BANKS +: BANKS]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .sts_done   (lane_done[0]),
    .sts_error  (lane_error[0]),
    .sts_idle   (lane_idle[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  lti_lane u_lane1 (
    .core_clk   (core_clk),
    .core_rst   (lane_rst[1]),
    .cin_valid  (cin_valid[1]),
    .cin_data   (cin_data[1*128 +: 128]),
    .cin_last   (cin_last[1]),
    .cin_credit (cin_credit[1]),
    .dsc_valid  (dsc_valid[1*2 +: 2]),
    .dsc_bank   (dsc_bank[1*6 +: 6]),
    .dsc_data   (dsc_data[1*2*DSC_BITS +: 2*DSC_BITS]),
    .dsc_credit (dsc_credit[1*BANKS +: BANKS]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .sts_done   (lane_done[1]),
    .sts_error  (lane_error[1]),
    .sts_idle   (lane_idle[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  lti_lane u_lane2 (
    .core_clk   (core_clk),
    .core_rst   (lane_rst[2]),
    .cin_valid  (cin_valid[2]),
    .cin_data   (cin_data[2*128 +: 128]),
    .cin_last   (cin_last[2]),
    .cin_credit (cin_credit[2]),
    .dsc_valid  (dsc_valid[2*2 +: 2]),
    .dsc_bank   (dsc_bank[2*6 +: 6]),
    .dsc_data   (dsc_data[2*2*DSC_BITS +: 2*DSC_BITS]),
    .dsc_credit (dsc_credit[2*BANKS +: BANKS]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .sts_done   (lane_done[2]),
    .sts_error  (lane_error[2]),
    .sts_idle   (lane_idle[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  lti_lane u_lane3 (
    .core_clk   (core_clk),
    .core_rst   (lane_rst[3]),
    .cin_valid  (cin_valid[3]),
    .cin_data   (cin_data[3*128 +: 128]),
    .cin_last   (cin_last[3]),
    .cin_credit (cin_credit[3]),
    .dsc_valid  (dsc_valid[3*2 +: 2]),
    .dsc_bank   (dsc_bank[3*6 +: 6]),
    .dsc_data   (dsc_data[3*2*DSC_BITS +: 2*DSC_BITS]),
    .dsc_credit (dsc_credit[3*BANKS +: BANKS]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .sts_done   (lane_done[3]),
    .sts_error  (lane_error[3]),
    .sts_idle   (lane_idle[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // CROSSBAR
  // Lane l's logical bank b is served by station b ^ l, which returns the
  // lane's staging credits for that logical bank.
  logic [BANKS*LANES-1:0]      station_credit;   // bit 4 * bank + lane
  logic [BANKS-1:0]            station_empty;
  logic [BANKS-1:0]            ins_valid;
  logic [BANKS*2-1:0]          ins_lane;
  logic [BANKS*DSC_BITS-1:0]   ins_data;
  logic [BANKS*LANES-1:0]      ins_credit;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        dsc_credit[lane*BANKS + bank] = station_credit[(bank ^ lane)*LANES + lane];
      end
    end
  end

  lti_xbar_station #(
    .BANK (0)
  ) u_station0 (
    .core_clk    (core_clk),
    .core_rst    (top_rst),
    .lane_valid  (dsc_valid),
    .lane_bank   (dsc_bank),
    .lane_data   (dsc_data),
    .lane_credit (station_credit[0*LANES +: LANES]),
    .ins_valid   (ins_valid[0]),
    .ins_lane    (ins_lane[0*2 +: 2]),
    .ins_data    (ins_data[0*DSC_BITS +: DSC_BITS]),
    .ins_credit  (ins_credit[0*LANES +: LANES]),
    .empty       (station_empty[0])
  );

  lti_xbar_station #(
    .BANK (1)
  ) u_station1 (
    .core_clk    (core_clk),
    .core_rst    (top_rst),
    .lane_valid  (dsc_valid),
    .lane_bank   (dsc_bank),
    .lane_data   (dsc_data),
    .lane_credit (station_credit[1*LANES +: LANES]),
    .ins_valid   (ins_valid[1]),
    .ins_lane    (ins_lane[1*2 +: 2]),
    .ins_data    (ins_data[1*DSC_BITS +: DSC_BITS]),
    .ins_credit  (ins_credit[1*LANES +: LANES]),
    .empty       (station_empty[1])
  );

  lti_xbar_station #(
    .BANK (2)
  ) u_station2 (
    .core_clk    (core_clk),
    .core_rst    (top_rst),
    .lane_valid  (dsc_valid),
    .lane_bank   (dsc_bank),
    .lane_data   (dsc_data),
    .lane_credit (station_credit[2*LANES +: LANES]),
    .ins_valid   (ins_valid[2]),
    .ins_lane    (ins_lane[2*2 +: 2]),
    .ins_data    (ins_data[2*DSC_BITS +: DSC_BITS]),
    .ins_credit  (ins_credit[2*LANES +: LANES]),
    .empty       (station_empty[2])
  );

  lti_xbar_station #(
    .BANK (3)
  ) u_station3 (
    .core_clk    (core_clk),
    .core_rst    (top_rst),
    .lane_valid  (dsc_valid),
    .lane_bank   (dsc_bank),
    .lane_data   (dsc_data),
    .lane_credit (station_credit[3*LANES +: LANES]),
    .ins_valid   (ins_valid[3]),
    .ins_lane    (ins_lane[3*2 +: 2]),
    .ins_data    (ins_data[3*DSC_BITS +: DSC_BITS]),
    .ins_credit  (ins_credit[3*LANES +: LANES]),
    .empty       (station_empty[3])
  );

  lti_xbar_station #(
    .BANK (4)
  ) u_station4 (
    .core_clk    (core_clk),
    .core_rst    (top_rst),
    .lane_valid  (dsc_valid),
    .lane_bank   (dsc_bank),
    .lane_data   (dsc_data),
    .lane_credit (station_credit[4*LANES +: LANES]),
    .ins_valid   (ins_valid[4]),
    .ins_lane    (ins_lane[4*2 +: 2]),
    .ins_data    (ins_data[4*DSC_BITS +: DSC_BITS]),
    .ins_credit  (ins_credit[4*LANES +: LANES]),
    .empty       (station_empty[4])
  );

  lti_xbar_station #(
    .BANK (5)
  ) u_station5 (
    .core_clk    (core_clk),
    .core_rst    (top_rst),
    .lane_valid  (dsc_valid),
    .lane_bank   (dsc_bank),
    .lane_data   (dsc_data),
    .lane_credit (station_credit[5*LANES +: LANES]),
    .ins_valid   (ins_valid[5]),
    .ins_lane    (ins_lane[5*2 +: 2]),
    .ins_data    (ins_data[5*DSC_BITS +: DSC_BITS]),
    .ins_credit  (ins_credit[5*LANES +: LANES]),
    .empty       (station_empty[5])
  );

  lti_xbar_station #(
    .BANK (6)
  ) u_station6 (
    .core_clk    (core_clk),
    .core_rst    (top_rst),
    .lane_valid  (dsc_valid),
    .lane_bank   (dsc_bank),
    .lane_data   (dsc_data),
    .lane_credit (station_credit[6*LANES +: LANES]),
    .ins_valid   (ins_valid[6]),
    .ins_lane    (ins_lane[6*2 +: 2]),
    .ins_data    (ins_data[6*DSC_BITS +: DSC_BITS]),
    .ins_credit  (ins_credit[6*LANES +: LANES]),
    .empty       (station_empty[6])
  );

  lti_xbar_station #(
    .BANK (7)
  ) u_station7 (
    .core_clk    (core_clk),
    .core_rst    (top_rst),
    .lane_valid  (dsc_valid),
    .lane_bank   (dsc_bank),
    .lane_data   (dsc_data),
    .lane_credit (station_credit[7*LANES +: LANES]),
    .ins_valid   (ins_valid[7]),
    .ins_lane    (ins_lane[7*2 +: 2]),
    .ins_data    (ins_data[7*DSC_BITS +: DSC_BITS]),
    .ins_credit  (ins_credit[7*LANES +: LANES]),
    .empty       (station_empty[7])
  );

  // INDEX
  logic                        index_valid;
  logic                        index_ready;
  logic [255:0]                index_data;
  logic                        index_last;
  logic [BANKS-1:0]            record_drop;
  logic                        index_idle;

  lti_index u_index (
    .core_clk      (core_clk),
    .core_rst      (index_rst),
    .ins_valid     (ins_valid),
    .ins_lane      (ins_lane),
    .ins_data      (ins_data),
    .ins_credit    (ins_credit),
    .m_axis_tvalid (index_valid),
    .m_axis_tready (index_ready),
    .m_axis_tdata  (index_data),
    .m_axis_tlast  (index_last),
    .sts_slot_free (slot_free),
    .sts_drop      (record_drop),
    .sts_idle      (index_idle),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  // INDEX OUTPUT
  // The held beat's data has no reset, so tlast is qualified to stay known outside a beat.
  logic output_last;

  lti_skid #(
    .WIDTH (257)
  ) u_output_skid (
    .clk       (core_clk),
    .rst         (top_rst),
    .port_enable (core_rst_sync_n),
    .in_allow  (1'b1),
    .in_valid  (index_valid),
    .in_ready  (index_ready),
    .in_data   ({index_last, index_data}),
    .out_valid (m_axis_tvalid),
    .out_ready (m_axis_tready),
    .out_data  ({output_last, m_axis_tdata})
  );

  assign m_axis_tlast = output_last & m_axis_tvalid;

  // REGISTER PORT
  logic                        core_request;
  logic                        core_we;
  logic [13:0]                 core_word;
  logic [31:0]                 core_wdata;
  logic                        core_done;
  logic [31:0]                 core_rdata;
  logic                        engine_idle;

  lti_reg_port u_reg_port (
    .reg_clk         (reg_clk),
    .reg_rst         (reg_rst),
    .reg_rst_sync_n  (reg_rst_sync_n),
    .core_rst_sync_n (core_rst_reg_sync_n),
    .core_in_reset   (core_in_reset),
    .csr_req         (csr_req),
    .csr_we          (csr_we),
    .csr_addr        (csr_addr[15:2]),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .core_request    (core_request),
    .core_we         (core_we),
    .core_word       (core_word),
    .core_wdata      (core_wdata),
    .core_done       (core_done),
    .core_rdata      (core_rdata)
  );

  // Each skid buffer holds a beat only while its output valid is high.
  assign engine_idle = ~head_valid & between_packets & ~(|lane_busy) & ~(|cin_valid) & (&lane_idle)
                       & index_idle & (&station_empty) & ~m_axis_tvalid;

  lti_csr u_csr (
    .core_clk        (core_clk),
    .core_rst        (top_rst),
    .core_rst_sync_n (core_rst_sync_n),
    .request         (core_request),
    .request_we      (core_we),
    .request_word    (core_word),
    .request_wdata   (core_wdata),
    .done            (core_done),
    .rdata           (core_rdata),
    .engine_idle     (engine_idle),
    .lane_busy       (lane_busy),
    .block_taken     (block_taken),
    .block_sent      (m_axis_tvalid & m_axis_tready & m_axis_tlast),
    .lane_error      (lane_error & lane_done),
    .record_drop     (record_drop),
    .engine_enable   (engine_enable),
    .lane_enable     (lane_enable),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata)
  );

  // SCAN
  // The top's own chains are not stitched yet, so their ports are tied off.
  assign scan_out[21:20] = 2'b00;

endmodule
