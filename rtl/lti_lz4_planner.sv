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
  input  logic [56:0]  cmd0,
  input  logic         cmd1_valid,
  input  logic [56:0]  cmd1,
  input  logic         cmd2_valid,
  input  logic [56:0]  cmd2,
  output logic [1:0]   cmd_pop,

  // STREAM BUFFER
  input  logic [12:0]  stream_bytes,
  output logic [12:0]  keep_pos,

  // MATCH READS
  output logic [3:0]   read_en,
  output logic [27:0]  read_row,         // 7 bits a macro
  output logic [3:0]   claim,            // macro read port and landing register taken
  input  logic [3:0]   stream_read,      // stream reads granted this cycle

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
  logic [56:0]     cmd [3];
  logic [2:0]      cmd_end;
  logic [2:0][12:0] cmd_lit_len;
  logic [2:0][12:0] cmd_lit_pos;
  logic [2:0][12:0] cmd_match_len;
  logic [2:0]      cmd_rep;
  logic [2:0][2:0] cmd_dist;
  logic [2:0][9:0] cmd_back;
  logic [2:0][2:0] cmd_rot;
  logic [12:0]     c0_lit_len;
  logic [12:0]     c0_lit_pos;
  logic [12:0]     c0_match_len;
  logic            c0_end;

  assign cmd[0] = cmd0;
  assign cmd[1] = cmd1;
  assign cmd[2] = cmd2;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      cmd_end[i] = cmd[i][56];
      cmd_lit_len[i] = cmd[i][55:43];
      cmd_lit_pos[i] = cmd[i][42:30];
      cmd_match_len[i] = cmd[i][29:17];
      cmd_rep[i] = cmd[i][16];
      cmd_dist[i] = cmd[i][15:13];
      cmd_back[i] = cmd[i][12:3];
      cmd_rot[i] = cmd[i][2:0];
    end
  end

  assign c0_lit_len = cmd_lit_len[0];
  assign c0_lit_pos = cmd_lit_pos[0];
  assign c0_match_len = cmd_match_len[0];
  assign c0_end = cmd_end[0];

  // PLANNER STATE
  localparam logic [1:0] PL_IDLE = 2'd0;
  localparam logic [1:0] PL_RUN = 2'd1;
  localparam logic [1:0] PL_FLUSH = 2'd2;

  logic [1:0]  mode;
  logic [9:0]  word;
  logic [2:0]  fill;
  logic        fresh;             // head command not started
  logic        in_lit;
  logic [12:0] remain;
  logic [12:0] lit_pos;
  logic        started;
  logic [12:0] keep;
  logic        carry_ok;
  logic [3:0]  tag_valid;
  logic [9:0]  tag_word [4];
  logic [2:0]  recent_valid;      // words completed one, two and three cycles ago
  logic [9:0]  recent_word [3];

  assign keep_pos = keep;

  // HEAD COMMAND AS IT STANDS
  logic        head_lit;
  logic [12:0] head_remain;
  logic [12:0] head_pos;
  logic        head_started;

  always_comb begin
    if (fresh) begin
      head_lit = c0_lit_len != 0;
      head_remain = (c0_lit_len != 0) ? c0_lit_len : c0_match_len;
      head_pos = c0_lit_pos;
      head_started = 1'b0;
    end else begin
      head_lit = in_lit;
      head_remain = remain;
      head_pos = lit_pos;
      head_started = started;
    end
  end

  // PHASE SLOTS
  // Slot 0 is the head command where it stands, the rest follow in stream order over three commands.
  logic [2:0]  cmd_ok;
  logic [5:0]  ph_valid;
  logic [5:0]  ph_lit;
  logic [5:0][12:0] ph_len;
  logic [5:0][12:0] ph_pos;
  logic [5:0][1:0] ph_cmd;
  logic [5:0]  ph_started;

  assign cmd_ok[0] = cmd0_valid;
  assign cmd_ok[1] = cmd0_valid && cmd1_valid && !cmd_end[0] && !cmd_end[1];
  assign cmd_ok[2] = cmd_ok[1] && cmd2_valid && !cmd_end[2];

  always_comb begin
    ph_valid = '0;
    ph_lit = '0;
    ph_len = '0;
    ph_pos = '0;
    ph_cmd = '0;
    ph_started = '0;

    ph_valid[0] = cmd0_valid;
    ph_lit[0] = head_lit;
    ph_len[0] = head_remain;
    ph_pos[0] = head_pos;
    ph_started[0] = head_started;

    for (int i = 1; i < 3; i++) begin
      ph_valid[2*i - 1] = cmd_ok[i];
      ph_lit[2*i - 1] = 1'b1;
      ph_len[2*i - 1] = cmd_lit_len[i];
      ph_pos[2*i - 1] = cmd_lit_pos[i];
      ph_cmd[2*i - 1] = 2'(i);
      ph_valid[2*i] = cmd_ok[i];
      ph_len[2*i] = cmd_match_len[i];
      ph_cmd[2*i] = 2'(i);
    end

    // A head still in its literals has its own match in slot 1 and the rest one slot later.
    if (head_lit) begin
      for (int k = 5; k > 1; k--) begin
        ph_valid[k] = ph_valid[k - 1];
        ph_lit[k] = ph_lit[k - 1];
        ph_len[k] = ph_len[k - 1];
        ph_pos[k] = ph_pos[k - 1];
        ph_cmd[k] = ph_cmd[k - 1];
      end
      ph_valid[1] = cmd0_valid;
      ph_lit[1] = 1'b0;
      ph_len[1] = c0_match_len;
      ph_pos[1] = '0;
      ph_cmd[1] = 2'd0;
    end else begin
      ph_valid[5] = 1'b0;
    end
  end

  // SLICE BUILD
  logic [3:0]  lane;
  logic        stop;
  logic [1:0]  pieces;
  logic        lit_used;
  logic [1:0]  match_count;
  logic [3:0]  claimed;
  logic [9:0]  claim_word [4];
  logic [3:0]  reading;
  logic [6:0]  rows [4];
  logic [5:0][3:0] taken;
  logic [3:0]  room;
  logic [3:0]  want;
  logic [12:0] lit_avail;
  logic [12:0] lit_src;
  logic [3:0]  take;
  logic [1:0]  sel;
  logic [9:0]  base_word;
  logic        need [3];
  logic [9:0]  need_word [3];
  logic [2:0]  src [3];
  logic        from_carry;
  logic        ahead;
  logic        conflict;
  logic [3:0]  claimed_try;
  logic [9:0]  claim_word_try [4];
  logic [3:0]  reading_try;
  logic [6:0]  rows_try [4];
  logic        hit;
  logic [1:0]  macro;

  always_comb begin
    lane = {1'b0, fill};
    stop = 1'b0;
    pieces = '0;
    lit_used = 1'b0;
    match_count = '0;
    claimed = '0;
    reading = '0;
    taken = '0;
    for (int m = 0; m < 4; m++) begin
      claim_word[m] = '0;
      rows[m] = '0;
    end
    lit_lane = '0;
    lit_len = '0;
    lit_rot = '0;
    match_lane = '0;
    match_len = '0;
    match_rep = '0;
    match_dist = '0;
    match_started = '0;
    match_rot = '0;
    match_src_lo = '0;
    match_src_hi = '0;
    room = '0;
    want = '0;
    lit_avail = '0;
    lit_src = '0;
    take = '0;
    sel = '0;
    base_word = '0;
    conflict = 1'b0;
    hit = 1'b0;
    macro = '0;
    claimed_try = '0;
    reading_try = '0;
    for (int m = 0; m < 4; m++) begin
      claim_word_try[m] = '0;
      rows_try[m] = '0;
    end
    from_carry = 1'b0;
    ahead = 1'b0;
    match_ahead = '0;
    match_src_ahead = '0;
    for (int h = 0; h < 3; h++) begin
      need[h] = 1'b0;
      need_word[h] = '0;
      src[h] = '0;
    end

    for (int s = 0; s < 6; s++) begin
      if (!stop && !ph_valid[s]) begin
        stop = 1'b1;
      end
      if (!stop && ph_len[s] != 0) begin
        room = 4'd8 - lane;
        want = (ph_len[s] < 13'(room)) ? ph_len[s][3:0] : room;
        if (room == 0 || pieces == 2'd3) begin
          stop = 1'b1;
        end else if (ph_lit[s]) begin
          lit_avail = (stream_bytes > ph_pos[s]) ? stream_bytes - ph_pos[s] : 13'd0;
          take = (lit_avail < 13'(want)) ? lit_avail[3:0] : want;
          if (lit_used || take == 0) begin
            stop = 1'b1;
          end else begin
            lit_lane = lane[2:0];
            lit_len = take;
            lit_rot = ph_pos[s][5:0] - {3'b000, lane[2:0]};
            lit_src = ph_pos[s];
            taken[s] = take;
            lane = lane + take;
            pieces = pieces + 2'd1;
            lit_used = 1'b1;
            if (13'(take) != ph_len[s]) begin
              stop = 1'b1;
            end
          end
        end else if (match_count == 2'd2) begin
          stop = 1'b1;
        end else begin
          // Source words of this piece and where each one comes from. A match that goes on into
          // the next word also reads that word's new source word now, and the aligner carries
          // both, so the continuing match claims no port in its next slice.
          sel = ph_cmd[s];
          base_word = word - cmd_back[sel];
          from_carry = ph_started[s] && carry_ok;
          need[0] = !cmd_rep[sel] && !from_carry && (lane + 4'(cmd_rot[sel]) < 4'd8);
          need[1] = !cmd_rep[sel] && !from_carry && (5'(lane) + 5'(want) + 5'(cmd_rot[sel]) > 5'd8);
          need_word[0] = base_word;
          need_word[1] = base_word + 10'd1;
          need_word[2] = base_word + ((cmd_rot[sel] != 0) ? 10'd2 : 10'd1);
          need[2] = !cmd_rep[sel] && (lane + want == 4'd8) && (13'(want) != ph_len[s])
                    && (need_word[2] < word);
          conflict = 1'b0;
          ahead = 1'b0;
          claimed_try = claimed;
          reading_try = reading;
          claim_word_try = claim_word;
          rows_try = rows;
          for (int h = 0; h < 3; h++) begin
            src[h] = from_carry ? 3'd7 : 3'd0;
            if (need[h]) begin
              hit = 1'b0;
              for (int k = 0; k < 3; k++) begin
                if (recent_valid[k] && recent_word[k] == need_word[h]) begin
                  hit = 1'b1;
                  src[h] = 3'(4 + k);
                end
              end
              if (h == 2) begin
                ahead = 1'b1;
              end
              if (!hit) begin
                macro = need_word[h][1:0];
                src[h] = {1'b0, macro};
                if (claimed_try[macro] && claim_word_try[macro] != need_word[h]) begin
                  if (h == 2) begin
                    ahead = 1'b0;
                  end else begin
                    conflict = 1'b1;
                  end
                end else begin
                  claimed_try[macro] = 1'b1;
                  claim_word_try[macro] = need_word[h];
                  if (!(tag_valid[macro] && tag_word[macro] == need_word[h])) begin
                    reading_try[macro] = 1'b1;
                    rows_try[macro] = need_word[h][8:2];
                  end
                end
              end
            end
          end
          if (conflict) begin
            stop = 1'b1;
          end else begin
            claimed = claimed_try;
            claim_word = claim_word_try;
            reading = reading_try;
            rows = rows_try;
            match_lane[match_count[0]] = lane[2:0];
            match_len[match_count[0]] = want;
            match_rep[match_count[0]] = cmd_rep[sel];
            match_dist[match_count[0]] = cmd_dist[sel];
            match_started[match_count[0]] = ph_started[s];
            match_rot[match_count[0]] = cmd_rot[sel];
            match_src_lo[match_count[0]] = src[0];
            match_src_hi[match_count[0]] = src[1];
            match_ahead[match_count[0]] = ahead;
            match_src_ahead[match_count[0]] = src[2];
            taken[s] = want;
            lane = lane + want;
            pieces = pieces + 2'd1;
            match_count = match_count + 2'd1;
            if (13'(want) != ph_len[s]) begin
              stop = 1'b1;
            end
          end
        end
      end
    end
  end

  // PROGRESS OF THE COMMANDS
  logic [12:0] c0_lit_left;
  logic [12:0] c0_match_left;
  logic        c0_done;
  logic [2:0][12:0] lit_taken;
  logic [2:0][12:0] match_taken;
  logic [2:0][12:0] lit_left;
  logic [2:0][12:0] match_left;
  logic [2:0]  touched;
  logic [2:0]  finished;
  logic        final_slice;
  logic        go;
  logic        complete;

  always_comb begin
    lit_taken = '0;
    match_taken = '0;
    if (head_lit) begin
      c0_lit_left = head_remain - 13'(taken[0]);
      c0_match_left = c0_match_len - 13'(taken[1]);
      for (int i = 1; i < 3; i++) begin
        lit_taken[i] = 13'(taken[2*i]);
        match_taken[i] = 13'(taken[2*i + 1]);
      end
    end else begin
      c0_lit_left = '0;
      c0_match_left = head_remain - 13'(taken[0]);
      for (int i = 1; i < 3; i++) begin
        lit_taken[i] = 13'(taken[2*i - 1]);
        match_taken[i] = 13'(taken[2*i]);
      end
    end
    c0_done = cmd0_valid && c0_lit_left == 0 && c0_match_left == 0;
    lit_left[0] = c0_lit_left;
    match_left[0] = c0_match_left;
    touched[0] = 1'b1;
    finished[0] = c0_done;
    for (int i = 1; i < 3; i++) begin
      lit_left[i] = cmd_lit_len[i] - lit_taken[i];
      match_left[i] = cmd_match_len[i] - match_taken[i];
      touched[i] = cmd_ok[i] && (lit_taken[i] != 0 || match_taken[i] != 0);
      finished[i] = touched[i] && lit_left[i] == 0 && match_left[i] == 0;
    end
    complete = lane == 4'd8;
  end

  always_comb begin
    final_slice = 1'b0;
    go = 1'b0;
    if (text_space) begin
      if (mode == PL_FLUSH) begin
        final_slice = packet_done;
      end else if (mode == PL_RUN) begin
        if (abort) begin
          final_slice = 1'b0;
        end else if (c0_done && c0_end) begin
          final_slice = packet_done;
          go = packet_done;
        end else begin
          go = pieces != 0;
        end
      end
    end
    slice_valid = go || final_slice;
    slice_last = final_slice;
    slice_word = word;
    slice_start = fill;
    slice_end = (mode == PL_FLUSH) ? {1'b0, fill} : lane;
    read_en = go ? reading : 4'd0;
    claim = go ? claimed : 4'd0;
    for (int m = 0; m < 4; m++) begin
      read_row[7*m +: 7] = rows[m];
    end
    if (go) begin
      cmd_pop = !finished[0] ? 2'd0 : !finished[1] ? 2'd1 : !finished[2] ? 2'd2 : 2'd3;
    end else begin
      cmd_pop = 2'd0;
    end
    decode_end = slice_valid && slice_last;
  end

  // STATE UPDATE
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      mode <= PL_IDLE;
    end else if (block_start) begin
      mode <= block_skip ? PL_FLUSH : PL_RUN;
    end else if (decode_end) begin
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
      carry_ok <= |match_ahead;
      word <= word + 10'(complete);
      fill <= lane[2:0];
      if (!c0_done) begin
        fresh <= 1'b0;
        in_lit <= c0_lit_left != 0;
        remain <= (c0_lit_left != 0) ? c0_lit_left : c0_match_left;
        lit_pos <= head_pos + (head_lit ? 13'(taken[0]) : 13'd0);
        started <= (c0_lit_left == 0) && (head_lit ? taken[1] != 0 : (head_started || taken[0] != 0));
      end else if (touched[1] && !finished[1]) begin
        fresh <= 1'b0;
        in_lit <= lit_left[1] != 0;
        remain <= (lit_left[1] != 0) ? lit_left[1] : match_left[1];
        lit_pos <= cmd_lit_pos[1] + lit_taken[1];
        started <= (lit_left[1] == 0) && match_taken[1] != 0;
      end else if (finished[1] && touched[2] && !finished[2]) begin
        fresh <= 1'b0;
        in_lit <= lit_left[2] != 0;
        remain <= (lit_left[2] != 0) ? lit_left[2] : match_left[2];
        lit_pos <= cmd_lit_pos[2] + lit_taken[2];
        started <= (lit_left[2] == 0) && match_taken[2] != 0;
      end else begin
        fresh <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || block_start) begin
      keep <= '0;
    end else if (go && lit_len != 0) begin
      keep <= lit_src + 13'(lit_len);
    end else if (cmd0_valid) begin
      keep <= head_pos;
    end
  end

  // LANDING REGISTER TAGS AND RECENT WORDS
  always_ff @(posedge core_clk) begin
    if (core_rst || block_start) begin
      tag_valid <= '0;
      recent_valid <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (read_en[m]) begin
          tag_valid[m] <= 1'b1;
          tag_word[m] <= {1'b0, rows[m], 2'(m)};
        end else if (stream_read[m]) begin
          tag_valid[m] <= 1'b0;
        end
      end
      recent_valid <= {recent_valid[1:0], go && complete};
      recent_word[2] <= recent_word[1];
      recent_word[1] <= recent_word[0];
      recent_word[0] <= word;
    end
  end

endmodule
