// Index alone: two blocks past eight pages of one bank beside a finished block, output held or ready.
module lti_index_held_tb;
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

  // SCHEDULE
  // Lane 3's block puts eight pages in bank 0 and finishes. Lane 1's block opens next, in bank 1, so
  // it is the older one. Lane 0's block then sends its records to bank 0, and lane 1's block sends
  // its own there once lane 0 has sent YOUNGER_LEAD. The held run opens the output HOLD_CYCLES later.
  // Both blocks go past eight pages, so both runs may drop records, but the held run must not drop
  // more. A younger block that counted the finished block's pages as free beyond eight pages would
  // fill the bank before the output opens, and then drop where the ready run waits.
  localparam int FINISHED_RECORDS = 128;
  localparam int OLDER_RECORDS = 160;
  localparam int YOUNGER_RECORDS = 384;
  localparam int YOUNGER_LEAD = 240;
  localparam int HOLD_CYCLES = 500;

  // DESCRIPTOR QUEUES
  // One queue per lane and bank. Each cycle every bank takes the head of one lane that holds a
  // credit, lowest lane first.
  logic [47:0] queue [4][8][$];
  int          credit [8][4];
  int          cycle = 0;
  int          drops = 0;
  int          sent [4];
  bit          ready_run;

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
      for (int p = 0; p < 8; p++) begin
        if (sts_drop[p]) begin
          drops++;
        end
      end
    end
  end

  always @(negedge clk) begin
    ins_valid = '0;
    for (int p = 0; p < 8; p++) begin
      for (int l = 0; l < 4; l++) begin
        if (!ins_valid[p] && queue[l][p].size() != 0 && credit[p][l] != 0) begin
          credit[p][l]--;
          ins_valid[p] = 1'b1;
          ins_lane[2*p +: 2] = 2'(l);
          ins_data[48*p +: 48] = queue[l][p].pop_front();
          if (!ins_data[48*p+47]) begin
            sent[l]++;
          end
        end
      end
    end
  end

  // RECORDS AND MARKERS
  function automatic logic [47:0] record(int bank, int lane, int number);
    return {1'b0, 2'd0, 1'b0, 12'(number % 4000), 20'(number * 7 + lane), 9'(number), 3'(bank)};
  endfunction

  task automatic records(int bank, int lane, int count);
    for (int n = 0; n < count; n++) begin
      queue[lane][bank].push_back(record(bank, lane, n));
    end
  endtask

  task automatic markers(int lane, int id);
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

  task automatic wait_empty(int lane);
    int left;
    do begin
      @(negedge clk);
      left = 0;
      for (int p = 0; p < 8; p++) begin
        left += queue[lane][p].size();
      end
    end while (left != 0);
  endtask

  // RUN
  initial begin
    ready_run = $test$plusargs("ready");
    ins_valid = '0;
    ins_lane = '0;
    ins_data = '0;
    m_axis_tready = ready_run;
    for (int p = 0; p < 8; p++) begin
      for (int l = 0; l < 4; l++) begin
        credit[p][l] = INS_CREDITS;
      end
    end
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    records(0, 3, FINISHED_RECORDS);
    markers(3, 3);
    wait_empty(3);
    repeat (40) @(negedge clk);

    records(1, 1, 1);
    wait_empty(1);
    repeat (10) @(negedge clk);

    records(0, 0, YOUNGER_RECORDS);
    markers(0, 0);
    while (sent[0] < YOUNGER_LEAD) begin
      @(negedge clk);
    end
    records(0, 1, OLDER_RECORDS);
    markers(1, 1);
    repeat (HOLD_CYCLES) @(negedge clk);
    m_axis_tready = 1'b1;

    fork
      wait_empty(0);
      wait_empty(1);
    join
    repeat (600) @(negedge clk);
    $display("DROPS %0d %s cycle=%0d sts_idle=%b", drops, ready_run ? "ready" : "held", cycle, sts_idle);
    if (!sts_idle) begin
      $display("TEST FAIL: blocks still in the index");
    end else begin
      $display("TEST DONE");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("TEST FAIL: hang at cycle %0d, sent %0d %0d %0d %0d", cycle, sent[0], sent[1], sent[2], sent[3]);
    $finish;
  end
endmodule
