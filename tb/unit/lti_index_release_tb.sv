// Index alone: a block waits for a finished block's pages while the output is held, and must not drop a record after their release.
module lti_index_release_tb;
  import lti_pkg::*;
  logic clk = 0;
  logic rst = 1;
  logic [7:0] ins_valid;
  logic [15:0] ins_lane;
  logic [383:0] ins_data;
  logic [31:0] ins_credit;
  logic m_axis_tvalid, m_axis_tready, m_axis_tlast;
  logic [255:0] m_axis_tdata;
  logic [3:0] sts_slot_free;
  logic [7:0] sts_drop;
  logic sts_idle;
  logic [3:0] scan_out;

  lti_index dut (.core_clk(clk), .core_rst(rst), .ins_valid, .ins_lane, .ins_data, .ins_credit,
    .m_axis_tvalid, .m_axis_tready, .m_axis_tdata, .m_axis_tlast, .sts_slot_free, .sts_drop, .sts_idle,
    .scan_en(1'b0), .scan_in(4'd0), .scan_out);

  always #1 clk = !clk;

  localparam int FIN_RECORDS = 17;         // two pages in bank 0
  localparam int BIG_RECORDS = 480;        // the other 30 pages

  int credit [8][4];
  int cycle = 0;
  int drops = 0;
  int beats = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      for (int p = 0; p < 8; p++) for (int l = 0; l < 4; l++) if (ins_credit[4*p+l]) credit[p][l]++;
      if (sts_drop != 0) begin drops++; $display("DROP cycle=%0d banks=%b free=%0d", cycle, sts_drop, dut.g_bank[0].u_bank.free_count); end
      if (m_axis_tvalid && m_axis_tready) begin beats++; if (m_axis_tlast) $display("LAST BEAT cycle=%0d slot=%0d", cycle, dut.release_slot); end
      if (dut.g_bank[0].u_bank.release_valid) $display("BANK0 RELEASE cycle=%0d slot=%0d free=%0d", cycle, dut.g_bank[0].u_bank.release_slot, dut.g_bank[0].u_bank.free_count);
    end
  end

  // one descriptor to one bank from one lane, waiting for a credit
  task automatic send(input int bank, input int lane, input logic [47:0] data);
    while (credit[bank][lane] == 0) @(negedge clk);
    credit[bank][lane]--;
    ins_valid = '0;
    ins_valid[bank] = 1'b1;
    ins_lane[2*bank +: 2] = 2'(lane);
    ins_data[48*bank +: 48] = data;
    @(negedge clk);
    ins_valid = '0;
  endtask

  task automatic record(input int bank, input int lane, input int n);
    send(bank, lane, {1'b0, 2'd0, 1'b0, 12'(n % 4000), 20'(n * 7 + lane), 9'(n), 3'(bank)});
  endtask

  task automatic markers(input int lane, input int id);
    for (int p = 0; p < 8; p++) begin
      logic [47:0] m;
      m = {1'b1, 47'd0};
      if (p == lane) m = {4'b1000, 12'd0, 32'(id)};
      if (p == (lane ^ 1)) m = {4'b1001, 8'd0, 4'd0, 16'd100, 16'd4096};
      send(p, lane, m);
    end
  endtask

  // REOPENED OUTPUT
  // A finished block of 384 records holds 24 pages, a block of 200 records takes the other eight and
  // waits. The output runs until the first packet's last beat and is held again from the next cycle.
  task automatic reopened();
    logic last_seen;
    for (int n = 0; n < 384; n++) record(0, 1, n);
    markers(1, 2);
    repeat (20) @(negedge clk);
    fork
      for (int n = 0; n < 200; n++) record(0, 0, n);
      begin
        repeat (800) @(negedge clk);
        $display("before release cycle=%0d free=%0d held0=%0d held2=%0d drops=%0d", cycle, dut.g_bank[0].u_bank.free_count,
                 dut.g_bank[0].u_bank.held[0], dut.g_bank[0].u_bank.held[2], drops);
        m_axis_tready = 1;
        do begin
          last_seen = m_axis_tvalid && m_axis_tlast;
          @(negedge clk);
        end while (!last_seen);
        m_axis_tready = 0;
      end
    join
    markers(0, 1);
    repeat (300) @(negedge clk);
    m_axis_tready = 1;
  endtask

  initial begin
    ins_valid = '0; ins_lane = '0; ins_data = '0; m_axis_tready = $test$plusargs("ready");
    for (int p = 0; p < 8; p++) for (int l = 0; l < 4; l++) credit[p][l] = INS_CREDITS;
    repeat (5) @(negedge clk);
    rst = 0;
    repeat (5) @(negedge clk);
    if ($test$plusargs("reopen")) begin
      reopened();
      repeat (400) @(negedge clk);
      $display("END cycle=%0d drops=%0d beats=%0d free=%0d", cycle, drops, beats, dut.g_bank[0].u_bank.free_count);
      if (drops != 0) $display("TEST FAIL: a record dropped after the finished block's release");
      else $display("TEST PASS");
      $finish;
    end
    // finished block on lane 1 (slot 2): 17 records in bank 0, two pages
    for (int n = 0; n < FIN_RECORDS; n++) record(0, 1, n);
    markers(1, 2);
    repeat (20) @(negedge clk);
    $display("slot 2 finished=%b free=%0d held2=%0d", dut.finished_q, dut.g_bank[0].u_bank.free_count, dut.g_bank[0].u_bank.held[2]);
    // large block on lane 0 (slot 0) in bank 0 until it waits for a page
    for (int n = 0; n < BIG_RECORDS; n++) record(0, 0, n);
    repeat (20) @(negedge clk);
    $display("before release cycle=%0d free=%0d held0=%0d held2=%0d drops=%0d", cycle, dut.g_bank[0].u_bank.free_count,
             dut.g_bank[0].u_bank.held[0], dut.g_bank[0].u_bank.held[2], drops);
    fork
      begin
        for (int n = BIG_RECORDS; n < BIG_RECORDS + 20; n++) record(0, 0, n);
        markers(0, 1);
      end
      begin
        repeat (30) @(negedge clk);
        m_axis_tready = 1;
      end
    join
    repeat (400) @(negedge clk);
    $display("END cycle=%0d drops=%0d beats=%0d free=%0d kept0=%0d", cycle, drops, beats, dut.g_bank[0].u_bank.free_count, dut.g_bank[0].u_bank.kept_q[0]);
    if (drops != 0) begin
      $display("TEST FAIL: %0d cycles with a dropped record, though the waiting block holds fewer pages than the pool frees", drops);
    end else begin
      $display("TEST PASS");
    end
    $finish;
  end
endmodule
