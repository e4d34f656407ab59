`timescale 1ns/1ps

module lti_xcheck_tb;

  // SETTINGS
  localparam real CORE_PERIOD_NS = 0.943;
  localparam real REG_PERIOD_NS = 4.0;
  localparam int RESET_CORE_CYCLES = 16;
  localparam int RESET_REG_CYCLES = 4;
  localparam int IDLE_CORE_CYCLES = 64;

  // DUT PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tlast = 1'b0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic         csr_req = 1'b0;
  logic         csr_we = 1'b0;
  logic [15:0]  csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [21:0]  scan_in = '0;
  logic [21:0]  scan_out;

  lti_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .csr_req       (csr_req),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #1.317;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // CHECKS
  bit released = 1'b0;
  int errors = 0;

  task automatic check_controls(string clock_name);
    if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, csr_ack, scan_out})) begin
      errors++;
      if (errors <= 10) begin
        $display("XCHECK FAIL t=%0.3f ns at %s: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b csr_ack %b scan_out %b",
                 $realtime, clock_name, s_axis_tready, m_axis_tvalid, m_axis_tlast, csr_ack, scan_out);
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (released) begin
      check_controls("core_clk");
    end
  end

  always @(posedge reg_clk) begin
    if (released) begin
      check_controls("reg_clk");
    end
  end

  // Both resets are held from an unknown start for their minimum length, then released off the clock edges.
  initial begin
    fork
      repeat (RESET_CORE_CYCLES) @(posedge core_clk);
      repeat (RESET_REG_CYCLES) @(posedge reg_clk);
    join
    #0.13;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    released = 1'b1;
    repeat (IDLE_CORE_CYCLES) @(posedge core_clk);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d samples with an unknown control output", errors);
    end
    $finish;
  end

endmodule
