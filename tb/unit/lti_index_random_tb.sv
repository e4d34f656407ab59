// Index alone: random blocks from four lanes under random output holds.
module lti_index_random_tb;
  import lti_pkg::*;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [7:0]   ins_valid;
  logic [15:0]  ins_lane;
  logic [383:0] ins_data;
  logic [31:0]  ins_credit;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic [255:0] m_axis_tdata;
  logic [3:0]   sts_slot_free;
  logic [7:0]   sts_drop;
  logic         sts_idle;
  logic [3:0]   scan_out;

  lti_index dut (.core_clk(clk), .core_rst(rst), .ins_valid, .ins_lane, .ins_data, .ins_credit,
    .m_axis_tvalid, .m_axis_tready, .m_axis_tlast, .m_axis_tdata, .sts_slot_free, .sts_drop, .sts_idle,
    .scan_en(1'b0), .scan_in(4'd0), .scan_out);

  always #1 clk = !clk;

  localparam int BLOCKS_PER_LANE = 24;
  localparam int HANG_CYCLES = 40000;

  logic [47:0] queue [4][8][$];
  int          credit [8][4];
  int          slots [4];
  int          cycle = 0;
  int          progress = 0;
  int          drops = 0;
  int          bad_drops = 0;
  int          packets = 0;
  bit          ready_run;
  int          seed = 1;

  // CREDITS, DROPS AND PACKETS
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      for (int p = 0; p < 8; p++) begin
        for (int l = 0; l < 4; l++) begin
          if (ins_credit[4*p+l]) begin
            credit[p][l]++;
          end
        end
      end
      for (int l = 0; l < 4; l++) begin
        if (sts_slot_free[l]) begin
          slots[l]++;
        end
      end
      for (int p = 0; p < 8; p++) begin
        if (sts_drop[p]) begin
          drops++;
        end
      end
      if (m_axis_tvalid && m_axis_tready) begin
        progress = cycle;
        if (m_axis_tlast) begin
          packets++;
        end
      end
    end
  end

  // RULE 3 AT EVERY DROP
  // A granted record that drops must belong to a slot with eight pages or more in the bank, and the
  // bank must have no free page and no finished slot that holds pages. A slot whose finish takes
  // effect in this cycle already counts as finished.
  for (genvar p = 0; p < 8; p++) begin : g_check
    always @(posedge clk) begin
      if (!rst && dut.g_bank[p].u_bank.granted && dut.g_bank[p].u_bank.is_token
          && dut.g_bank[p].u_bank.head_drop[dut.g_bank[p].u_bank.lane]) begin
        automatic int slot = dut.g_bank[p].u_bank.slot;
        automatic bit finished_pages = 1'b0;
        for (int s = 0; s < 8; s++) begin
          if ((dut.g_bank[p].u_bank.finished[s] || dut.g_bank[p].u_bank.finish_q[s]) && dut.g_bank[p].u_bank.held[s] != 0) begin
            finished_pages = 1'b1;
          end
        end
        if (dut.g_bank[p].u_bank.held[slot] < STALL_PAGES || dut.g_bank[p].u_bank.free_count != 0 || finished_pages) begin
          bad_drops++;
          $display("BAD DROP cycle=%0d bank=%0d slot=%0d held=%0d free=%0d finished_pages=%b", cycle, p, slot,
                   dut.g_bank[p].u_bank.held[slot], dut.g_bank[p].u_bank.free_count, finished_pages);
        end
      end
    end
  end

  // DESCRIPTOR SENDER
  always @(negedge clk) begin
    ins_valid = '0;
    for (int p = 0; p < 8; p++) begin
      for (int l = 0; l < 4; l++) begin
        if (!ins_valid[p] && queue[l][p].size() != 0 && credit[p][l] != 0) begin
          credit[p][l]--;
          ins_valid[p] = 1'b1;
          ins_lane[2*p +: 2] = 2'(l);
          ins_data[48*p +: 48] = queue[l][p].pop_front();
          progress = cycle;
        end
      end
    end
  end

  // OUTPUT HOLDS
  always @(negedge clk) begin
    if (!ready_run && $urandom_range(999) == 0) begin
      m_axis_tready = !m_axis_tready;
      if (!m_axis_tready) begin
        repeat ($urandom_range(6000)) @(negedge clk);
      end
    end
  end

  // BLOCKS
  // Most banks get a few records, and one or two banks of a block get up to 700.
  function automatic logic [47:0] record(int bank, int lane, int number);
    return {1'b0, 2'd0, 1'b0, 12'(number % 4000), 20'($urandom), 9'(number), 3'(bank)};
  endfunction

  task automatic block(int lane, int id);
    int counts [8];
    for (int p = 0; p < 8; p++) begin
      counts[p] = $urandom_range(40);
    end
    for (int big = $urandom_range(2); big > 0; big--) begin
      counts[$urandom_range(7)] = $urandom_range(700);
    end
    for (int p = 0; p < 8; p++) begin
      for (int n = 0; n < counts[p]; n++) begin
        queue[lane][p].push_back(record(p, lane, n));
      end
    end
    for (int p = 0; p < 8; p++) begin
      logic [47:0] marker;
      marker = {1'b1, 47'd0};
      if (p == lane) begin
        marker = {4'b1000, 12'd0, 32'(id)};
      end
      if (p == (lane ^ 1)) begin
        marker = {4'b1001, 8'd0, 4'd0, 16'd100, 16'd4096};
      end
      queue[lane][p].push_back(marker);
    end
  endtask

  task automatic lane_blocks(int lane);
    for (int number = 0; number < BLOCKS_PER_LANE; number++) begin
      while (slots[lane] == 0) begin
        @(negedge clk);
      end
      slots[lane]--;
      repeat ($urandom_range(300)) @(negedge clk);
      block(lane, 4 * number + lane);
    end
  endtask

  // RUN
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    ready_run = $test$plusargs("ready");
    ins_valid = '0;
    ins_lane = '0;
    ins_data = '0;
    m_axis_tready = 1'b1;
    for (int p = 0; p < 8; p++) begin
      for (int l = 0; l < 4; l++) begin
        credit[p][l] = INS_CREDITS;
      end
    end
    for (int l = 0; l < 4; l++) begin
      slots[l] = SLOT_CREDITS;
    end
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    fork
      lane_blocks(0);
      lane_blocks(1);
      lane_blocks(2);
      lane_blocks(3);
    join_none

    while (packets < 4 * BLOCKS_PER_LANE && cycle - progress < HANG_CYCLES) begin
      @(negedge clk);
    end
    $display("DROPS %0d %s seed=%0d cycle=%0d packets=%0d bad=%0d", drops, ready_run ? "ready" : "held", seed, cycle, packets, bad_drops);
    if (packets < 4 * BLOCKS_PER_LANE) begin
      $display("TEST FAIL: no progress for %0d cycles, %0d of %0d packets sent", HANG_CYCLES, packets, 4 * BLOCKS_PER_LANE);
    end else if (bad_drops != 0) begin
      $display("TEST FAIL: %0d drops that rule 3 does not allow", bad_drops);
    end else begin
      $display("TEST PASS");
    end
    $finish;
  end
endmodule
