// Cycle accounting of every lane on the bench's engine, by block, for throughput traces.
module lti_hot_probe;
  import lti_pkg::*;

  // PLANNER CLASSES
  localparam int P_IDLE = 0;
  localparam int P_WORD = 1;
  localparam int P_FINAL = 2;
  localparam int P_SPACE = 3;       // text queue full
  localparam int P_NO_COMMAND = 4;  // head command not in the queue
  localparam int P_HEAD_WAIT = 5;   // head literal not landed
  localparam int P_CUT_QUEUE = 6;   // word cut: next command not queued yet
  localparam int P_CUT_END = 7;     // word cut: block end command
  localparam int P_CUT_PIECES = 8;  // word cut: three pieces
  localparam int P_CUT_LITERAL = 9; // word cut: second literal run
  localparam int P_CUT_LANDING = 10; // word cut: literal bytes not landed
  localparam int P_CUT_MATCHES = 11; // word cut: third match
  localparam int P_CUT_READ = 12;   // word cut: second history read
  localparam int P_FLUSH = 13;
  localparam int P_OTHER = 14;
  localparam int P_CLASSES = 15;

  // LANE CLASSES
  localparam int L_IDLE = 0;
  localparam int L_MOVED = 1;
  localparam int L_TOKENIZER = 2;   // third token or long timestamp pass
  localparam int L_HELD = 3;        // end marker fields full
  localparam int L_INS_PAGE = 4;    // staging full, insert queue full, head not granted, no grant in bank
  localparam int L_INS_ARB = 5;     // as above, another lane granted in the bank
  localparam int L_INS_FLIGHT = 6;  // staging full, insert credits in flight
  localparam int L_XBAR_ARB = 7;    // staging holds a request that lost the station's arbiter
  localparam int L_STAGE_FLIGHT = 8; // buffer bank out of staging credits, entries in flight
  localparam int L_BUFFER = 9;      // bank full with a credit left
  localparam int L_BUBBLE = 10;     // block open, no text word
  localparam int L_CLASSES = 11;

  localparam int DELAY = 6;         // planner slice to text queue head

  string planner_name [P_CLASSES] = '{"idle", "word", "final", "space", "no_command", "head_wait", "cut_queue",
                                      "cut_end", "cut_pieces", "cut_literal", "cut_landing", "cut_matches",
                                      "cut_read", "flush", "other"};
  string lane_name [L_CLASSES] = '{"idle", "moved", "tokenizer", "held", "ins_page", "ins_arb", "ins_flight",
                                   "xbar_arb", "stage_flight", "buffer", "bubble"};

  bit enabled;
  longint cycle;
  int block_lane_count [LANES];
  int planner_count [LANES][P_CLASSES];
  int lane_count [LANES][L_CLASSES];
  int bubble_count [LANES][P_CLASSES];      // bubbles by planner class DELAY cycles before
  int planner_delay [LANES][DELAY];
  int burst_hist [LANES][64];               // stall bursts by length
  int burst_length [LANES];
  int bank_stall [LANES][BANKS];
  logic [31:0] block_id [LANES];
  longint block_start [LANES];
  int slices [LANES];
  longint first_go [LANES];
  longint first_text [LANES];
  longint final_at [LANES];
  longint clear_at [LANES];
  longint cin_at [LANES];

  initial begin
    enabled = $test$plusargs("probe");
    cycle = 0;
    for (int l = 0; l < LANES; l++) begin
      block_id[l] = '1;
      block_start[l] = 0;
      burst_length[l] = 0;
      slices[l] = 0;
      for (int d = 0; d < DELAY; d++) planner_delay[l][d] = P_IDLE;
    end
  end

  // PLANNER CLASS OF ONE LANE
  function automatic int planner_class(logic [1:0] mode, logic go, logic final_slice, logic [3:0] lane_end,
                                       logic text_space, logic cmd0_valid, logic [5:0] stop_at,
                                       logic [4:0] ph_valid, logic [4:0] ph_lit, logic [4:0] ph_nonzero,
                                       logic [4:0] ph_read, logic [4:0] ph_avail, logic [2:0] cmd_end);
    if (mode == 2'd0) return P_IDLE;
    if (mode == 2'd2) return P_FLUSH;
    if (final_slice) return P_FINAL;
    if (!text_space) return P_SPACE;
    if (!go) return cmd0_valid ? P_HEAD_WAIT : P_NO_COMMAND;
    if (lane_end == 4'd8) return P_WORD;
    for (int k = 0; k < 5; k++) begin
      if (stop_at[k]) begin
        int pieces;
        bit lit_before;
        int match_count;
        bit read_before;
        if (!ph_valid[k]) return (|cmd_end) ? P_CUT_END : P_CUT_QUEUE;
        pieces = 0;
        lit_before = 0;
        match_count = 0;
        read_before = 0;
        for (int j = 0; j < k; j++) begin
          pieces += int'(ph_nonzero[j]);
          lit_before |= ph_nonzero[j] & ph_lit[j];
          match_count += int'(ph_nonzero[j] & ~ph_lit[j]);
          read_before |= ph_nonzero[j] & ph_read[j];
        end
        if (pieces >= 3) return P_CUT_PIECES;
        if (ph_lit[k] && lit_before) return P_CUT_LITERAL;
        if (ph_lit[k] && !ph_avail[k]) return P_CUT_LANDING;
        if (!ph_lit[k] && match_count >= 2) return P_CUT_MATCHES;
        if (!ph_lit[k] && ph_read[k] && read_before) return P_CUT_READ;
        return P_OTHER;
      end
    end
    return P_OTHER;
  endfunction

  // ONE LANE, ONE CYCLE
  `define PROBE_BUSY(LANE) LANE.u_front.block_busy

  `define PROBE_LANE(L, LANE) \
  always @(posedge lti_tb.dut.core_clk) if (enabled) begin : g_lane_``L \
    int pc; \
    int lc; \
    int bank; \
    int phys; \
    pc = planner_class(LANE.u_front.u_planner.mode, LANE.u_front.u_planner.go, LANE.u_front.u_planner.final_slice, \
                       LANE.u_front.u_planner.lane_end, LANE.u_front.u_planner.text_space, LANE.u_front.u_planner.cmd0_valid, \
                       LANE.u_front.u_planner.stop_at, LANE.u_front.u_planner.ph_valid, LANE.u_front.u_planner.ph_lit, \
                       LANE.u_front.u_planner.ph_nonzero, LANE.u_front.u_planner.ph_read, LANE.u_front.u_planner.ph_avail, \
                       LANE.u_front.u_planner.cmd_end); \
    bank = -1; \
    if (!`PROBE_BUSY(LANE)) lc = L_IDLE; \
    else if (LANE.u_front.text_valid && LANE.text_ready) lc = L_MOVED; \
    else if (LANE.u_front.text_valid && LANE.tokenizer_ready) lc = L_HELD; \
    else if (LANE.u_front.text_valid && !LANE.stall) lc = L_TOKENIZER; \
    else if (LANE.u_front.text_valid) begin \
      for (int u = 1; u >= 0; u--) if (LANE.u_dsc_buffer.refused[u]) bank = int'(LANE.u_dsc_buffer.push_bank[u]); \
      if (bank < 0) for (int b = BANKS - 1; b >= 0; b--) if (LANE.u_dsc_buffer.full[b]) bank = b; \
      if (bank < 0) lc = L_BUFFER; \
      else if (LANE.u_dsc_buffer.credit[bank][0]) lc = L_BUFFER; \
      else begin \
        phys = bank ^ L; \
        lc = station_class(phys, L); \
      end \
    end else lc = L_BUBBLE; \
    if (LANE.u_front.u_planner.go && first_go[L] < 0) first_go[L] = cycle - block_start[L]; \
    if (LANE.u_front.text_valid && first_text[L] < 0) first_text[L] = cycle - block_start[L]; \
    if (LANE.u_front.u_planner.final_slice) final_at[L] = cycle - block_start[L]; \
    if (LANE.u_front.block_clear) clear_at[L] = cycle - block_start[L]; \
    if (LANE.cin_valid && cin_at[L] < 0 && clear_at[L] >= 0) cin_at[L] = cycle - block_start[L]; \
    if (LANE.u_front.header_take) begin \
      if (block_id[L] != '1) report_block(L, block_id[L], cycle - block_start[L]); \
      first_go[L] = -1; first_text[L] = -1; final_at[L] = -1; clear_at[L] = -1; cin_at[L] = -1; \
      block_id[L] = LANE.u_front.header[31:0]; \
      block_start[L] = cycle; \
      clear_block(L); \
    end \
    planner_count[L][pc]++; \
    lane_count[L][lc]++; \
    if (lc == L_BUBBLE) bubble_count[L][planner_delay[L][DELAY-1]]++; \
    for (int d = DELAY - 1; d > 0; d--) planner_delay[L][d] = planner_delay[L][d-1]; \
    planner_delay[L][0] = pc; \
    if (bank >= 0) bank_stall[L][bank]++; \
    if (lc >= L_INS_PAGE && lc <= L_BUFFER) burst_length[L]++; \
    else if (burst_length[L] != 0) begin \
      burst_hist[L][burst_length[L] > 63 ? 63 : burst_length[L]]++; \
      burst_length[L] = 0; \
    end \
  end

  // STATION AND BANK STATE BEHIND A STAGING STALL
  function automatic int station_class(int phys, int lane);
    int stage;
    int ins;
    logic request;
    logic grant;
    logic head_valid;
    logic bank_grant_own;
    logic bank_grant_any;
    case (phys)
      0: begin stage = int'(lti_tb.dut.u_station0.stage_count[lane]); ins = int'(lti_tb.dut.u_station0.ins_count[lane]);
               request = lti_tb.dut.u_station0.request[lane]; grant = lti_tb.dut.u_station0.grant[lane]; end
      1: begin stage = int'(lti_tb.dut.u_station1.stage_count[lane]); ins = int'(lti_tb.dut.u_station1.ins_count[lane]);
               request = lti_tb.dut.u_station1.request[lane]; grant = lti_tb.dut.u_station1.grant[lane]; end
      2: begin stage = int'(lti_tb.dut.u_station2.stage_count[lane]); ins = int'(lti_tb.dut.u_station2.ins_count[lane]);
               request = lti_tb.dut.u_station2.request[lane]; grant = lti_tb.dut.u_station2.grant[lane]; end
      3: begin stage = int'(lti_tb.dut.u_station3.stage_count[lane]); ins = int'(lti_tb.dut.u_station3.ins_count[lane]);
               request = lti_tb.dut.u_station3.request[lane]; grant = lti_tb.dut.u_station3.grant[lane]; end
      4: begin stage = int'(lti_tb.dut.u_station4.stage_count[lane]); ins = int'(lti_tb.dut.u_station4.ins_count[lane]);
               request = lti_tb.dut.u_station4.request[lane]; grant = lti_tb.dut.u_station4.grant[lane]; end
      5: begin stage = int'(lti_tb.dut.u_station5.stage_count[lane]); ins = int'(lti_tb.dut.u_station5.ins_count[lane]);
               request = lti_tb.dut.u_station5.request[lane]; grant = lti_tb.dut.u_station5.grant[lane]; end
      6: begin stage = int'(lti_tb.dut.u_station6.stage_count[lane]); ins = int'(lti_tb.dut.u_station6.ins_count[lane]);
               request = lti_tb.dut.u_station6.request[lane]; grant = lti_tb.dut.u_station6.grant[lane]; end
      default: begin stage = int'(lti_tb.dut.u_station7.stage_count[lane]); ins = int'(lti_tb.dut.u_station7.ins_count[lane]);
               request = lti_tb.dut.u_station7.request[lane]; grant = lti_tb.dut.u_station7.grant[lane]; end
    endcase
    case (phys)
      0: begin head_valid = lti_tb.dut.u_index.g_bank[0].u_bank.head_valid[lane];
               bank_grant_own = lti_tb.dut.u_index.g_bank[0].u_bank.grant[lane]; bank_grant_any = |lti_tb.dut.u_index.g_bank[0].u_bank.grant; end
      1: begin head_valid = lti_tb.dut.u_index.g_bank[1].u_bank.head_valid[lane];
               bank_grant_own = lti_tb.dut.u_index.g_bank[1].u_bank.grant[lane]; bank_grant_any = |lti_tb.dut.u_index.g_bank[1].u_bank.grant; end
      2: begin head_valid = lti_tb.dut.u_index.g_bank[2].u_bank.head_valid[lane];
               bank_grant_own = lti_tb.dut.u_index.g_bank[2].u_bank.grant[lane]; bank_grant_any = |lti_tb.dut.u_index.g_bank[2].u_bank.grant; end
      3: begin head_valid = lti_tb.dut.u_index.g_bank[3].u_bank.head_valid[lane];
               bank_grant_own = lti_tb.dut.u_index.g_bank[3].u_bank.grant[lane]; bank_grant_any = |lti_tb.dut.u_index.g_bank[3].u_bank.grant; end
      4: begin head_valid = lti_tb.dut.u_index.g_bank[4].u_bank.head_valid[lane];
               bank_grant_own = lti_tb.dut.u_index.g_bank[4].u_bank.grant[lane]; bank_grant_any = |lti_tb.dut.u_index.g_bank[4].u_bank.grant; end
      5: begin head_valid = lti_tb.dut.u_index.g_bank[5].u_bank.head_valid[lane];
               bank_grant_own = lti_tb.dut.u_index.g_bank[5].u_bank.grant[lane]; bank_grant_any = |lti_tb.dut.u_index.g_bank[5].u_bank.grant; end
      6: begin head_valid = lti_tb.dut.u_index.g_bank[6].u_bank.head_valid[lane];
               bank_grant_own = lti_tb.dut.u_index.g_bank[6].u_bank.grant[lane]; bank_grant_any = |lti_tb.dut.u_index.g_bank[6].u_bank.grant; end
      default: begin head_valid = lti_tb.dut.u_index.g_bank[7].u_bank.head_valid[lane];
               bank_grant_own = lti_tb.dut.u_index.g_bank[7].u_bank.grant[lane]; bank_grant_any = |lti_tb.dut.u_index.g_bank[7].u_bank.grant; end
    endcase
    if (stage == 0) return L_STAGE_FLIGHT;
    if (request && !grant) return L_XBAR_ARB;
    if (ins == 0) begin
      if (head_valid && !bank_grant_own) return bank_grant_any ? L_INS_ARB : L_INS_PAGE;
      return L_INS_FLIGHT;
    end
    return L_STAGE_FLIGHT;
  endfunction

  // PER-BLOCK REPORT
  int block_planner [LANES][P_CLASSES];
  int block_lane [LANES][L_CLASSES];

  function automatic void clear_block(int lane);
    for (int c = 0; c < P_CLASSES; c++) block_planner[lane][c] = planner_count[lane][c];
    for (int c = 0; c < L_CLASSES; c++) block_lane[lane][c] = lane_count[lane][c];
  endfunction

  function automatic void report_block(int lane, logic [31:0] id, longint cycles);
    string line;
    line = $sformatf("PROBE block %08h lane %0d start %0d cycles %0d t_go=%0d t_text=%0d t_final=%0d t_clear=%0d t_cin=%0d",
                     id, lane, block_start[lane], cycles, first_go[lane], first_text[lane], final_at[lane], clear_at[lane], cin_at[lane]);
    for (int c = 0; c < L_CLASSES; c++) line = {line, $sformatf(" %s=%0d", lane_name[c], lane_count[lane][c] - block_lane[lane][c])};
    for (int c = 0; c < P_CLASSES; c++) line = {line, $sformatf(" p_%s=%0d", planner_name[c], planner_count[lane][c] - block_planner[lane][c])};
    $display("%s", line);
  endfunction

  always @(posedge lti_tb.dut.core_clk) if (enabled) cycle++;

  // START TRACE OF LANE 0
  // +probe_trace=ID prints 24 cycles from the header take of block ID on lane 0.
  longint trace_from;
  logic [31:0] trace_id;

  initial begin
    trace_from = -1;
    if (!$value$plusargs("probe_trace=%h", trace_id)) trace_id = '1;
  end

  always @(posedge lti_tb.dut.core_clk) if (enabled) begin
    if (lti_tb.dut.u_lane0.u_front.header_take && lti_tb.dut.u_lane0.u_front.header[31:0] == trace_id) trace_from = cycle;
    if (trace_from >= 0 && cycle - trace_from < 24) begin
      $display("TRACE %0d busy=%0d cin=%0d fill_en=%b fill_words=%0d req=%b grant=%b land=%b buf=%0d rec=%0d cmd0=%0d mode=%0d go=%0d b=%0d s1=%0d s2=%0d s3=%0d s4=%0d tv=%0d tr=%0d final=%0d clear=%0d",
               cycle - trace_from, `PROBE_BUSY(lti_tb.dut.u_lane0), lti_tb.dut.u_lane0.cin_valid,
               lti_tb.dut.u_lane0.u_front.fill_en, lti_tb.dut.u_lane0.u_front.fill_words,
               lti_tb.dut.u_lane0.u_front.stream_req, lti_tb.dut.u_lane0.u_front.stream_grant, lti_tb.dut.u_lane0.u_front.land_valid,
               lti_tb.dut.u_lane0.u_front.stream_bytes, lti_tb.dut.u_lane0.u_front.rec_valid, lti_tb.dut.u_lane0.u_front.cmd0_valid,
               lti_tb.dut.u_lane0.u_front.u_planner.mode, lti_tb.dut.u_lane0.u_front.u_planner.go, lti_tb.dut.u_lane0.u_front.u_planner.b_valid,
               lti_tb.dut.u_lane0.u_front.u_aligner.s1_valid, lti_tb.dut.u_lane0.u_front.u_aligner.s2_valid,
               lti_tb.dut.u_lane0.u_front.u_aligner.s3_valid, lti_tb.dut.u_lane0.u_front.u_aligner.s4_push,
               lti_tb.dut.u_lane0.u_front.text_valid, lti_tb.dut.u_lane0.text_ready,
               lti_tb.dut.u_lane0.u_front.u_planner.final_slice, lti_tb.dut.u_lane0.u_front.block_clear);
    end
  end

  `PROBE_LANE(0, lti_tb.dut.u_lane0)
  `PROBE_LANE(1, lti_tb.dut.u_lane1)
  `PROBE_LANE(2, lti_tb.dut.u_lane2)
  `PROBE_LANE(3, lti_tb.dut.u_lane3)

  final if (enabled) begin
    for (int b = 0; b < lti_tb.block_count; b++) begin
      $display("PROBE times %0d header %0d last_out %0d lane %0d first_out %0d", b, lti_tb.header_cycle[b], lti_tb.last_out_cycle[b], lti_tb.block_lane_out[b], lti_tb.first_out_cycle[b]);
    end
    for (int l = 0; l < LANES; l++) begin
      string line;
      line = $sformatf("PROBE bubbles lane %0d", l);
      for (int c = 0; c < P_CLASSES; c++) line = {line, $sformatf(" %s=%0d", planner_name[c], bubble_count[l][c])};
      $display("%s", line);
      line = $sformatf("PROBE bursts lane %0d", l);
      for (int n = 1; n < 64; n++) if (burst_hist[l][n] != 0) line = {line, $sformatf(" %0d:%0d", n, burst_hist[l][n])};
      $display("%s", line);
      line = $sformatf("PROBE stall_banks lane %0d", l);
      for (int b = 0; b < BANKS; b++) line = {line, $sformatf(" %0d", bank_stall[l][b])};
      $display("%s", line);
    end
  end

endmodule

bind lti_tb lti_hot_probe u_hot_probe ();
