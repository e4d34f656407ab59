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
  logic        c0_end;
  logic [12:0] c0_lit_len;
  logic [12:0] c0_lit_pos;
  logic [12:0] c0_match_len;
  logic        c1_end;
  logic [12:0] c1_lit_len;
  logic [12:0] c1_lit_pos;
  logic [12:0] c1_match_len;
  logic [1:0]  cmd_rep;
  logic [1:0][2:0] cmd_dist;
  logic [1:0][9:0] cmd_back;
  logic [1:0][2:0] cmd_rot;

  assign c0_end = cmd0[56];
  assign c0_lit_len = cmd0[55:43];
  assign c0_lit_pos = cmd0[42:30];
  assign c0_match_len = cmd0[29:17];
  assign c1_end = cmd1[56];
  assign c1_lit_len = cmd1[55:43];
  assign c1_lit_pos = cmd1[42:30];
  assign c1_match_len = cmd1[29:17];
  assign cmd_rep = {cmd1[16], cmd0[16]};
  assign cmd_dist = {cmd1[15:13], cmd0[15:13]};
  assign cmd_back = {cmd1[12:3], cmd0[12:3]};
  assign cmd_rot = {cmd1[2:0], cmd0[2:0]};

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
  // Slot 0 is the head command where it stands, the rest follow in stream order over two commands.
  logic        next_ok;
  logic [3:0]  ph_valid;
  logic [3:0]  ph_lit;
  logic [3:0][12:0] ph_len;
  logic [3:0][12:0] ph_pos;
  logic [3:0]  ph_second;
  logic [3:0]  ph_started;

  assign next_ok = cmd1_valid && !c0_end && !c1_end;

  always_comb begin
    ph_valid = '0;
    ph_lit = '0;
    ph_len = '0;
    ph_pos = '0;
    ph_second = '0;
    ph_started = '0;

    ph_valid[0] = cmd0_valid;
    ph_lit[0] = head_lit;
    ph_len[0] = head_remain;
    ph_pos[0] = head_pos;
    ph_started[0] = head_started;

    if (head_lit) begin
      ph_valid[1] = cmd0_valid;
      ph_len[1] = c0_match_len;
      ph_valid[2] = next_ok;
      ph_lit[2] = 1'b1;
      ph_len[2] = c1_lit_len;
      ph_pos[2] = c1_lit_pos;
      ph_second[2] = 1'b1;
      ph_valid[3] = next_ok;
      ph_len[3] = c1_match_len;
      ph_second[3] = 1'b1;
    end else begin
      ph_valid[1] = next_ok;
      ph_lit[1] = 1'b1;
      ph_len[1] = c1_lit_len;
      ph_pos[1] = c1_lit_pos;
      ph_second[1] = 1'b1;
      ph_valid[2] = next_ok;
      ph_len[2] = c1_match_len;
      ph_second[2] = 1'b1;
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
  logic [3:0][3:0] taken;
  logic [3:0]  room;
  logic [3:0]  want;
  logic [12:0] lit_avail;
  logic [12:0] lit_src;
  logic [3:0]  take;
  logic        sel;
  logic [10:0] base_word;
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
    sel = 1'b0;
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

    for (int s = 0; s < 4; s++) begin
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
          sel = ph_second[s];
          base_word = 11'(word) - 11'(cmd_back[sel]);
          from_carry = ph_started[s] && carry_ok;
          need[0] = !cmd_rep[sel] && !from_carry && (lane + 4'(cmd_rot[sel]) < 4'd8);
          need[1] = !cmd_rep[sel] && !from_carry && (5'(lane) + 5'(want) + 5'(cmd_rot[sel]) > 5'd8);
          need_word[0] = base_word[9:0];
          need_word[1] = base_word[9:0] + 10'd1;
          need_word[2] = base_word[9:0] + ((cmd_rot[sel] != 0) ? 10'd2 : 10'd1);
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

  // PROGRESS OF BOTH COMMANDS
  logic [12:0] c0_lit_left;
  logic [12:0] c0_match_left;
  logic        c0_done;
  logic [12:0] c1_lit_taken;
  logic [12:0] c1_match_taken;
  logic [12:0] c1_lit_left;
  logic [12:0] c1_match_left;
  logic        c1_touched;
  logic        c1_done;
  logic        final_slice;
  logic        go;
  logic        complete;

  always_comb begin
    if (head_lit) begin
      c0_lit_left = head_remain - 13'(taken[0]);
      c0_match_left = c0_match_len - 13'(taken[1]);
      c1_lit_taken = 13'(taken[2]);
      c1_match_taken = 13'(taken[3]);
    end else begin
      c0_lit_left = '0;
      c0_match_left = head_remain - 13'(taken[0]);
      c1_lit_taken = 13'(taken[1]);
      c1_match_taken = 13'(taken[2]);
    end
    c0_done = cmd0_valid && c0_lit_left == 0 && c0_match_left == 0;
    c1_lit_left = c1_lit_len - c1_lit_taken;
    c1_match_left = c1_match_len - c1_match_taken;
    c1_touched = next_ok && (c1_lit_taken != 0 || c1_match_taken != 0);
    c1_done = c1_touched && c1_lit_left == 0 && c1_match_left == 0;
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
      cmd_pop = !c0_done ? 2'd0 : c1_done ? 2'd2 : 2'd1;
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
      keep <= '0;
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
      end else if (c1_touched && !c1_done) begin
        fresh <= 1'b0;
        in_lit <= c1_lit_left != 0;
        remain <= (c1_lit_left != 0) ? c1_lit_left : c1_match_left;
        lit_pos <= c1_lit_pos + c1_lit_taken;
        started <= (c1_lit_left == 0) && c1_match_taken != 0;
      end else begin
        fresh <= 1'b1;
      end
    end
    if (!(core_rst || block_start)) begin
      if (go && lit_len != 0) begin
        keep <= lit_src + 13'(lit_len);
      end else if (cmd0_valid) begin
        keep <= head_pos;
      end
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
          tag_word[m] <= {rows[m], 2'(m)};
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
