// Output word planner: cuts the command stream into one-word slices and issues their match reads.
module lti_lz4_planner
  import lti_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst,

  // BLOCK CONTROL
  input  logic         block_start,
  input  logic         block_skip,       // header error, nothing to decode
  input  logic         abort,            // packet length error
  input  logic         packet_done,
  output logic         decode_end,       // final slice issued

  // COMMANDS
  input  logic         cmd0_valid,
  input  logic [78:0]  cmd0,
  input  logic         cmd1_valid,
  input  logic [78:0]  cmd1,
  input  logic         cmd2_valid,
  input  logic [78:0]  cmd2,
  input  logic [2:0]   cmd_ready,        // whole literal held in the stream buffer
  input  logic [2:0]   cmd_ready8,       // eight literal bytes held
  input  logic [2:0]   cmd_ready16,      // sixteen literal bytes held
  output logic [3:0]   cmd_pop,          // one-hot count of commands taken

  // STREAM BUFFER
  input  logic [12:0]  stream_bytes,
  output logic [12:0]  keep_pos,

  // MATCH READS
  output logic [3:0]   read_en,
  output logic [27:0]  read_row,         // 7 bits a macro
  output logic         plan_pending,     // a slice waits in the issue stage

  // SLICE
  input  logic         text_space,
  output logic         slice_valid,
  output logic         slice_last,
  output logic [9:0]   slice_word,
  output logic [2:0]   slice_start,
  output logic [3:0]   slice_end,
  output logic [2:0]   lit_lane,
  output logic [3:0]   lit_len,
  output logic [5:0]   lit_rot,
  output logic [1:0][2:0] match_lane,
  output logic [1:0][3:0] match_len,
  output logic [1:0]   match_rep,
  output logic [1:0][2:0] match_dist,
  output logic [1:0]   match_started,
  output logic [1:0][2:0] match_rot,
  output logic [1:0][2:0] match_src_lo,  // 0 to 3 landing register, 4 to 6 bypass, 7 carried
  output logic [1:0][2:0] match_src_hi,
  output logic [1:0]   match_ahead,       // next word's new source word read, to be carried
  output logic [1:0][2:0] match_src_ahead
);

  // COMMAND FIELDS
  logic [78:0]      cmd [3];
  logic [2:0]       cmd_end;
  logic [2:0][12:0] cmd_lit_len;
  logic [2:0][12:0] cmd_lit_pos;
  logic [2:0][12:0] cmd_match_len;
  logic [2:0]       cmd_rep;
  logic [2:0][2:0]  cmd_dist;
  logic [2:0][9:0]  cmd_back;
  logic [2:0][2:0]  cmd_rot;
  logic [2:0]       cmd_ahead_ok;
  logic [2:0][3:0]  cmd_lit_cap;
  logic [2:0][3:0]  cmd_match_cap;
  logic [2:0][12:0] cmd_lit_end;

  assign cmd[0] = cmd0;
  assign cmd[1] = cmd1;
  assign cmd[2] = cmd2;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      cmd_end[i] = cmd[i][78];
      cmd_lit_len[i] = cmd[i][77:65];
      cmd_lit_pos[i] = cmd[i][64:52];
      cmd_match_len[i] = cmd[i][51:39];
      cmd_rep[i] = cmd[i][38];
      cmd_dist[i] = cmd[i][37:35];
      cmd_back[i] = cmd[i][34:25];
      cmd_rot[i] = cmd[i][24:22];
      cmd_ahead_ok[i] = cmd[i][21];
      cmd_lit_cap[i] = cmd[i][20:17];
      cmd_match_cap[i] = cmd[i][16:13];
      cmd_lit_end[i] = cmd[i][12:0];
    end
  end

  // PLAN STATE
  localparam logic [1:0] PL_IDLE = 2'd0;
  localparam logic [1:0] PL_RUN = 2'd1;
  localparam logic [1:0] PL_FLUSH = 2'd2;

  logic [1:0]  mode;
  logic [9:0]  word;
  logic [2:0]  fill;
  logic        fresh;             // head command not started
  logic        in_lit;
  logic [12:0] remain;
  logic [12:0] remain_base;
  logic [3:0]  remain_taken;
  logic [3:0]  remain_cap;
  logic [12:0] lit_pos;
  logic [12:0] lit_pos_base;
  logic [3:0]  lit_pos_taken;
  logic        started;
  logic        carry_ok;
  logic        head_ready8;       // eight bytes of the head literal held
  logic [12:0] keep;

  assign keep_pos = keep;

  // The head's remaining length and literal position are stored as a base and the bytes just
  // taken, so the wide subtraction and addition fall at the start of the next cycle.
  assign remain = remain_base - 13'(remain_taken);
  assign lit_pos = lit_pos_base + 13'(lit_pos_taken);

  // HEAD COMMAND AS IT STANDS
  logic        head_lit;
  logic [12:0] head_len;
  logic [3:0]  head_cap;
  logic [12:0] head_pos;
  logic        head_started;
  logic        head_avail;

  always_comb begin
    if (fresh) begin
      head_lit = cmd_lit_cap[0] != 0;
      head_len = head_lit ? cmd_lit_len[0] : cmd_match_len[0];
      head_cap = head_lit ? cmd_lit_cap[0] : cmd_match_cap[0];
      head_pos = cmd_lit_pos[0];
      head_started = 1'b0;
      head_avail = cmd_ready[0] || cmd_ready8[0];
    end else begin
      head_lit = in_lit;
      head_len = remain;
      head_cap = remain_cap;
      head_pos = lit_pos;
      head_started = started;
      head_avail = cmd_ready[0] || head_ready8;
    end
  end

  // PHASES
  // Phase 0 is the head where it stands. The rest follow in stream order: the head's own match
  // while the head is still in its literals, then the literals and matches of the next commands.
  logic [2:0]  cmd_ok;
  logic [4:0]  ph_valid;
  logic [4:0]  ph_lit;
  logic [4:0][3:0] ph_cap;
  logic [4:0]  ph_read;           // a match that reads the history
  logic [4:0]  ph_avail;
  logic [4:0][1:0] ph_cmd;
  logic [4:0]  ph_nonzero;

  assign cmd_ok[0] = cmd0_valid;
  assign cmd_ok[1] = cmd0_valid && cmd1_valid && !cmd_end[0] && !cmd_end[1];
  assign cmd_ok[2] = cmd_ok[1] && cmd2_valid && !cmd_end[2];

  always_comb begin
    ph_valid[0] = cmd_ok[0];
    ph_lit[0] = head_lit;
    ph_cap[0] = head_cap;
    ph_read[0] = !head_lit && !cmd_rep[0] && !(head_started && carry_ok);
    ph_avail[0] = head_avail;
    ph_cmd[0] = 2'd0;
    if (head_lit) begin
      ph_valid[1] = cmd_ok[0];
      ph_lit[1] = 1'b0;
      ph_cap[1] = cmd_match_cap[0];
      ph_read[1] = !cmd_rep[0];
      ph_avail[1] = 1'b1;
      ph_cmd[1] = 2'd0;
      for (int k = 2; k < 5; k++) begin
        ph_valid[k] = cmd_ok[k / 2];
        ph_lit[k] = k % 2 == 0;
        ph_cap[k] = (k % 2 == 0) ? cmd_lit_cap[k / 2] : cmd_match_cap[k / 2];
        ph_read[k] = k % 2 == 1 && !cmd_rep[k / 2];
        ph_avail[k] = cmd_ready[k / 2] || cmd_ready8[k / 2];
        ph_cmd[k] = 2'(k / 2);
      end
    end else begin
      for (int k = 1; k < 5; k++) begin
        ph_valid[k] = cmd_ok[(k + 1) / 2];
        ph_lit[k] = k % 2 == 1;
        ph_cap[k] = (k % 2 == 1) ? cmd_lit_cap[(k + 1) / 2] : cmd_match_cap[(k + 1) / 2];
        ph_read[k] = k % 2 == 0 && !cmd_rep[(k + 1) / 2];
        ph_avail[k] = cmd_ready[(k + 1) / 2] || cmd_ready8[(k + 1) / 2];
        ph_cmd[k] = 2'((k + 1) / 2);
      end
    end
    for (int k = 0; k < 5; k++) begin
      ph_nonzero[k] = ph_cap[k] != 0;
    end
  end

  // PIECE LIMITS
  // At most three pieces, one literal run and two matches a slice, and only one match that reads
  // the history, so the reads of a slice never meet on a macro.
  logic [4:0] ph_allowed;
  logic [4:0] ph_slot;            // second match of the slice

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      logic [2:0] pieces_before;
      logic       lit_before;
      logic [1:0] matches_before;
      logic       read_before;
      pieces_before = '0;
      lit_before = 1'b0;
      matches_before = '0;
      read_before = 1'b0;
      for (int j = 0; j < k; j++) begin
        pieces_before = pieces_before + 3'(ph_nonzero[j]);
        lit_before = lit_before || (ph_nonzero[j] && ph_lit[j]);
        matches_before = matches_before + 2'(ph_nonzero[j] && !ph_lit[j]);
        read_before = read_before || (ph_nonzero[j] && ph_read[j]);
      end
      if (pieces_before >= 3'd3) begin
        ph_allowed[k] = 1'b0;
      end else if (ph_lit[k]) begin
        ph_allowed[k] = !lit_before && ph_avail[k];
      end else begin
        ph_allowed[k] = matches_before < 2'd2 && !(ph_read[k] && read_before);
      end
      ph_slot[k] = matches_before != 2'd0;
    end
  end

  // LANE SUMS
  // Lengths are capped at 9, so a sum above 8 still means the phase does not fit.
  logic [5:0][5:0] lane_sum;
  logic [3:0][4:0] pair_sum;
  logic [4:0][3:0] cut_take;      // bytes taken by a phase cut at the word end
  logic [4:0] fits;
  logic [4:0] pass;
  logic [5:0] reach;
  logic [4:0] taken;
  logic [4:0] partial;
  logic [4:0][3:0] take;

  always_comb begin
    pair_sum[0] = 5'(ph_cap[0]) + 5'(ph_cap[1]);
    pair_sum[1] = 5'(ph_cap[1]) + 5'(ph_cap[2]);
    pair_sum[2] = 5'(ph_cap[2]) + 5'(ph_cap[3]);
    pair_sum[3] = 5'(ph_cap[3]) + 5'(ph_cap[4]);
    lane_sum[0] = 6'(fill);
    lane_sum[1] = 6'(fill) + 6'(ph_cap[0]);
    lane_sum[2] = 6'(fill) + 6'(pair_sum[0]);
    lane_sum[3] = lane_sum[1] + 6'(pair_sum[1]);
    lane_sum[4] = lane_sum[2] + 6'(pair_sum[2]);
    lane_sum[5] = lane_sum[3] + 6'(pair_sum[3]);
    reach[0] = 1'b1;
    for (int k = 0; k < 5; k++) begin
      fits[k] = lane_sum[k + 1] <= 6'd8;
      pass[k] = ph_valid[k] && (!ph_nonzero[k] || (ph_allowed[k] && fits[k]));
      reach[k + 1] = reach[k] && pass[k];
      taken[k] = reach[k] && ph_valid[k] && ph_nonzero[k] && ph_allowed[k] && lane_sum[k] < 6'd8;
      partial[k] = taken[k] && !fits[k];
      cut_take[k] = 4'd8 - lane_sum[k][3:0];
      take[k] = partial[k] ? cut_take[k] : ph_cap[k];
    end
  end

  // SLICE PIECES
  // Each match phase has a fixed slot, the count of nonzero matches before it.
  logic [3:0]  lane_end;
  logic        any_piece;
  logic        lit_taken;
  logic [2:0]  a_lit_lane;
  logic [3:0]  a_lit_len;
  logic [12:0] a_lit_pos;
  logic [1:0]  a_match_valid;
  logic [1:0][2:0] a_match_lane;
  logic [1:0][3:0] a_match_len;
  logic [1:0]  a_match_rep;
  logic [1:0][2:0] a_match_dist;
  logic [1:0][2:0] a_match_rot;
  logic [1:0][9:0] a_match_base;
  logic [1:0][9:0] a_match_base1;
  logic [1:0][9:0] a_match_base2;
  logic [1:0]  a_match_started;
  logic [1:0]  a_match_ahead;
  logic [1:0]  a_match_carry;
  logic [2:0][9:0] cmd_base;
  logic [2:0][9:0] cmd_base1;       // the source window's second and third words
  logic [2:0][9:0] cmd_base2;
  logic [4:0][1:0] ph_take_slot;
  logic [5:0]  stop_at;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      cmd_base[i] = word - cmd_back[i];
      cmd_base1[i] = word + 10'd1 - cmd_back[i];
      cmd_base2[i] = word + 10'd2 - cmd_back[i];
    end
    for (int k = 0; k < 5; k++) begin
      stop_at[k] = reach[k] && !pass[k];
      ph_take_slot[k][0] = taken[k] && !ph_lit[k] && !ph_slot[k];
      ph_take_slot[k][1] = taken[k] && !ph_lit[k] && ph_slot[k];
    end
    stop_at[5] = reach[5];

    lane_end = {4{stop_at[5]}} & lane_sum[5][3:0];
    for (int k = 0; k < 5; k++) begin
      lane_end = lane_end | ({4{stop_at[k]}} & (partial[k] ? 4'd8 : lane_sum[k][3:0]));
    end
    any_piece = |taken;

    lit_taken = 1'b0;
    a_lit_lane = '0;
    a_lit_len = '0;
    a_lit_pos = '0;
    for (int k = 0; k < 5; k++) begin
      if (ph_lit[k]) begin
        lit_taken = lit_taken || taken[k];
        a_lit_lane = a_lit_lane | ({3{taken[k]}} & lane_sum[k][2:0]);
        a_lit_len = a_lit_len | ({4{taken[k]}} & take[k]);
        a_lit_pos = a_lit_pos | ({13{taken[k]}} & ((k == 0) ? head_pos : cmd_lit_pos[ph_cmd[k]]));
      end
    end

    for (int p = 0; p < 2; p++) begin
      a_match_valid[p] = 1'b0;
      a_match_lane[p] = '0;
      a_match_len[p] = '0;
      a_match_rep[p] = 1'b0;
      a_match_dist[p] = '0;
      a_match_rot[p] = '0;
      a_match_base[p] = '0;
      a_match_base1[p] = '0;
      a_match_base2[p] = '0;
      a_match_started[p] = 1'b0;
      a_match_carry[p] = 1'b0;
      a_match_ahead[p] = 1'b0;
      for (int k = 0; k < 5; k++) begin
        a_match_valid[p] = a_match_valid[p] || ph_take_slot[k][p];
        a_match_lane[p] = a_match_lane[p] | ({3{ph_take_slot[k][p]}} & lane_sum[k][2:0]);
        a_match_len[p] = a_match_len[p] | ({4{ph_take_slot[k][p]}} & take[k]);
        a_match_rep[p] = a_match_rep[p] || (ph_take_slot[k][p] && cmd_rep[ph_cmd[k]]);
        a_match_dist[p] = a_match_dist[p] | ({3{ph_take_slot[k][p]}} & cmd_dist[ph_cmd[k]]);
        a_match_rot[p] = a_match_rot[p] | ({3{ph_take_slot[k][p]}} & cmd_rot[ph_cmd[k]]);
        a_match_base[p] = a_match_base[p] | ({10{ph_take_slot[k][p]}} & cmd_base[ph_cmd[k]]);
        a_match_base1[p] = a_match_base1[p] | ({10{ph_take_slot[k][p]}} & cmd_base1[ph_cmd[k]]);
        a_match_base2[p] = a_match_base2[p] | ({10{ph_take_slot[k][p]}} & cmd_base2[ph_cmd[k]]);
        a_match_ahead[p] = a_match_ahead[p]
                           || (ph_take_slot[k][p] && partial[k] && !cmd_rep[ph_cmd[k]] && cmd_ahead_ok[ph_cmd[k]]);
      end
      a_match_started[p] = ph_take_slot[0][p] && head_started;
      a_match_carry[p] = ph_take_slot[0][p] && head_started && carry_ok;
    end
  end

  // COMMAND PROGRESS
  // A command is finished once all its phases have passed. At most one phase is cut, and then its
  // command becomes the head. Otherwise the first phase that stops decides: a match whose literals
  // were all taken stays as the head, anything else leaves a fresh head.
  logic [2:0]  finished;
  logic        go;
  logic        final_slice;
  logic [4:0][12:0] ph_len;
  logic [4:0][12:0] ph_pos;
  logic [4:0]  ph_ready16;
  logic [4:0]  ph_lit_done;       // a match phase whose command's literals were taken here
  logic [4:0][3:0] cut_cap;
  logic [5:0]  hold;              // head after the slice taken from this phase
  logic        next_fresh;
  logic        next_in_lit;
  logic [12:0] next_base;
  logic [3:0]  next_take;
  logic [12:0] next_pos;
  logic [3:0]  next_pos_take;
  logic [3:0]  next_cap;
  logic        next_started;
  logic        next_ready8;

  always_comb begin
    ph_len[0] = head_len;
    ph_pos[0] = head_lit ? head_pos : cmd_lit_end[0];
    ph_ready16[0] = {1'b0, stream_bytes} >= {1'b0, head_pos} + 14'd16;
    ph_lit_done[0] = 1'b0;
    if (head_lit) begin
      ph_len[1] = cmd_match_len[0];
      ph_pos[1] = cmd_lit_end[0];
      ph_ready16[1] = 1'b0;
      ph_lit_done[1] = 1'b1;
      for (int k = 2; k < 5; k++) begin
        ph_len[k] = (k % 2 == 0) ? cmd_lit_len[k / 2] : cmd_match_len[k / 2];
        ph_pos[k] = (k % 2 == 0) ? cmd_lit_pos[k / 2] : cmd_lit_end[k / 2];
        ph_ready16[k] = cmd_ready16[k / 2];
        ph_lit_done[k] = k % 2 == 1 && cmd_lit_cap[k / 2] != 0;
      end
    end else begin
      for (int k = 1; k < 5; k++) begin
        ph_len[k] = (k % 2 == 1) ? cmd_lit_len[(k + 1) / 2] : cmd_match_len[(k + 1) / 2];
        ph_pos[k] = (k % 2 == 1) ? cmd_lit_pos[(k + 1) / 2] : cmd_lit_end[(k + 1) / 2];
        ph_ready16[k] = cmd_ready16[(k + 1) / 2];
        ph_lit_done[k] = k % 2 == 0 && cmd_lit_cap[(k + 1) / 2] != 0;
      end
    end

    // The capped remainder needs only the low five bits unless the length is 18 or more.
    for (int k = 0; k < 5; k++) begin
      logic [4:0] short_len;
      short_len = ph_len[k][4:0] - 5'd8 + 5'(lane_sum[k][3:0]);
      cut_cap[k] = (ph_len[k] > 13'd17 || short_len > 5'd9) ? 4'd9 : short_len[3:0];
    end

    finished[0] = head_lit ? reach[2] : reach[1];
    finished[1] = head_lit ? reach[4] : reach[3];
    finished[2] = reach[5] && (!head_lit || cmd_match_cap[2] == 0);

    for (int k = 0; k < 5; k++) begin
      hold[k] = partial[k] || (reach[k] && !pass[k] && !ph_lit[k] && ph_lit_done[k]);
    end
    hold[5] = reach[5] && head_lit && cmd_match_cap[2] != 0 && cmd_lit_cap[2] != 0;
    next_fresh = !(|hold);

    next_in_lit = 1'b0;
    next_base = '0;
    next_take = '0;
    next_pos = '0;
    next_pos_take = '0;
    next_cap = '0;
    next_started = 1'b0;
    next_ready8 = 1'b0;
    for (int k = 0; k < 5; k++) begin
      next_in_lit = next_in_lit || (partial[k] && ph_lit[k]);
      next_started = next_started || (partial[k] && !ph_lit[k]);
      next_ready8 = next_ready8 || (partial[k] && ph_lit[k] && ph_ready16[k]);
      next_base = next_base | ({13{hold[k]}} & ph_len[k]);
      next_take = next_take | ({4{partial[k]}} & cut_take[k]);
      next_pos = next_pos | ({13{hold[k]}} & ph_pos[k]);
      next_pos_take = next_pos_take | ({4{partial[k] && ph_lit[k]}} & cut_take[k]);
      next_cap = next_cap | ({4{hold[k]}} & (partial[k] ? cut_cap[k] : ph_cap[k]));
    end
    next_base = next_base | ({13{hold[5]}} & cmd_match_len[2]);
    next_pos = next_pos | ({13{hold[5]}} & cmd_lit_end[2]);
    next_cap = next_cap | ({4{hold[5]}} & cmd_match_cap[2]);
  end

  always_comb begin
    final_slice = 1'b0;
    go = 1'b0;
    if (text_space) begin
      if (mode == PL_FLUSH) begin
        final_slice = packet_done;
      end else if (mode == PL_RUN && !abort) begin
        if (finished[0] && cmd_end[0]) begin
          final_slice = packet_done;
          go = packet_done;
        end else begin
          go = any_piece;
        end
      end
    end
    cmd_pop[0] = !go || !finished[0];
    cmd_pop[1] = go && finished[0] && !finished[1];
    cmd_pop[2] = go && finished[0] && finished[1] && !finished[2];
    cmd_pop[3] = go && finished[0] && finished[1] && finished[2];
  end

  // PLAN STATE UPDATE
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      mode <= PL_IDLE;
    end else if (block_start) begin
      mode <= block_skip ? PL_FLUSH : PL_RUN;
    end else if (final_slice) begin
      mode <= PL_IDLE;
    end else if (mode == PL_RUN && abort) begin
      mode <= PL_FLUSH;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || block_start) begin
      word <= '0;
      fill <= '0;
      fresh <= 1'b1;
      carry_ok <= 1'b0;
    end else if (go) begin
      word <= word + 10'(lane_end == 4'd8);
      fill <= lane_end[2:0];
      carry_ok <= |a_match_ahead;
      fresh <= next_fresh;
      in_lit <= next_in_lit;
      remain_base <= next_base;
      remain_taken <= next_take;
      remain_cap <= next_cap;
      lit_pos_base <= next_pos;
      lit_pos_taken <= next_pos_take;
      started <= next_started;
    end
  end

  // The head literal's availability is worked out a cycle ahead. It only grows while the head
  // waits, because the stream buffer never loses bytes at or after the head.
  always_ff @(posedge core_clk) begin
    if (go) begin
      head_ready8 <= next_ready8;
    end else begin
      head_ready8 <= {1'b0, stream_bytes} >= {1'b0, lit_pos} + 14'd8;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || block_start) begin
      keep <= '0;
    end else if (cmd0_valid) begin
      keep <= head_pos;
    end
  end

  // ISSUE STAGE REGISTERS
  logic        b_valid;
  logic        b_last;
  logic [9:0]  b_word;
  logic [2:0]  b_start;
  logic [3:0]  b_end;
  logic [2:0]  b_lit_lane;
  logic [3:0]  b_lit_len;
  logic [5:0]  b_lit_pos;
  logic [1:0]  b_match_valid;
  logic [1:0][2:0] b_match_lane;
  logic [1:0][3:0] b_match_len;
  logic [1:0]  b_match_rep;
  logic [1:0][2:0] b_match_dist;
  logic [1:0]  b_match_started;
  logic [1:0][2:0] b_match_rot;
  logic [1:0][9:0] b_match_base;  // word of the source window's first byte
  logic [1:0][9:0] b_match_base1;
  logic [1:0][9:0] b_match_base2;
  logic [1:0]  b_match_carry;
  logic [1:0]  b_match_ahead;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= go || final_slice;
    end
  end

  always_ff @(posedge core_clk) begin
    b_last <= final_slice;
    b_word <= word;
    b_start <= fill;
    b_end <= (mode == PL_FLUSH) ? {1'b0, fill} : lane_end;
    b_lit_lane <= a_lit_lane;
    b_lit_len <= (go && lit_taken) ? a_lit_len : 4'd0;
    b_lit_pos <= a_lit_pos[5:0];
    b_match_valid <= go ? a_match_valid : 2'b00;
    for (int p = 0; p < 2; p++) begin
      b_match_lane[p] <= a_match_lane[p];
      b_match_len[p] <= (go && a_match_valid[p]) ? a_match_len[p] : 4'd0;
      b_match_rep[p] <= a_match_rep[p];
      b_match_dist[p] <= a_match_dist[p];
      b_match_started[p] <= a_match_started[p];
      b_match_rot[p] <= a_match_rot[p];
      b_match_base[p] <= a_match_base[p];
      b_match_base1[p] <= a_match_base1[p];
      b_match_base2[p] <= a_match_base2[p];
      b_match_carry[p] <= a_match_carry[p];
      b_match_ahead[p] <= go && a_match_ahead[p];
    end
  end

  // MATCH READS
  // Source words still in the write pipeline come from the aligner's recent words instead.
  logic [2:0]  recent_valid;      // words completed one, two and three cycles ago
  logic [9:0]  recent_word [3];
  logic [1:0][2:0] need;
  logic [1:0][2:0][9:0] need_word;
  logic [1:0][2:0][2:0] src;
  logic [6:0]  rows [4];

  always_comb begin
    read_en = '0;
    for (int m = 0; m < 4; m++) begin
      rows[m] = '0;
    end
    for (int p = 0; p < 2; p++) begin
      need[p][0] = b_match_valid[p] && !b_match_rep[p] && !b_match_carry[p]
                   && ({1'b0, b_match_lane[p]} + {1'b0, b_match_rot[p]} < 4'd8);
      need[p][1] = b_match_valid[p] && !b_match_rep[p] && !b_match_carry[p]
                   && (5'(b_match_lane[p]) + 5'(b_match_len[p]) + 5'(b_match_rot[p]) > 5'd8);
      need[p][2] = b_match_ahead[p];
      need_word[p][0] = b_match_base[p];
      need_word[p][1] = b_match_base1[p];
      need_word[p][2] = (b_match_rot[p] != 0) ? b_match_base2[p] : b_match_base1[p];
      for (int h = 0; h < 3; h++) begin
        logic hit;
        hit = 1'b0;
        src[p][h] = b_match_carry[p] ? 3'd7 : 3'd0;
        for (int k = 0; k < 3; k++) begin
          if (recent_valid[k] && recent_word[k] == need_word[p][h]) begin
            hit = 1'b1;
            src[p][h] = 3'(4 + k);
          end
        end
        if (need[p][h] && !hit) begin
          src[p][h] = {1'b0, need_word[p][h][1:0]};
          read_en[need_word[p][h][1:0]] = b_valid;
          rows[need_word[p][h][1:0]] = need_word[p][h][8:2];
        end
      end
    end
    for (int m = 0; m < 4; m++) begin
      read_row[7*m +: 7] = rows[m];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || block_start) begin
      recent_valid <= '0;
    end else begin
      recent_valid <= {recent_valid[1:0], b_valid && b_end == 4'd8};
      recent_word[2] <= recent_word[1];
      recent_word[1] <= recent_word[0];
      recent_word[0] <= b_word;
    end
  end

  // SLICE TO THE ALIGNER
  always_comb begin
    slice_valid = b_valid;
    slice_last = b_last;
    slice_word = b_word;
    slice_start = b_start;
    slice_end = b_end;
    lit_lane = b_lit_lane;
    lit_len = b_lit_len;
    lit_rot = b_lit_pos - {3'b000, b_lit_lane};
    for (int p = 0; p < 2; p++) begin
      match_lane[p] = b_match_lane[p];
      match_len[p] = b_match_len[p];
      match_rep[p] = b_match_rep[p];
      match_dist[p] = b_match_dist[p];
      match_started[p] = b_match_started[p];
      match_rot[p] = b_match_rot[p];
      match_src_lo[p] = src[p][0];
      match_src_hi[p] = src[p][1];
      match_ahead[p] = b_match_ahead[p];
      match_src_ahead[p] = src[p][2];
    end
    decode_end = b_valid && b_last;
    plan_pending = b_valid;
  end

endmodule
