// LZ4 sequence parser over the compressed stream buffer.
module lti_lz4_parser
  import lti_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst,

  // BLOCK
  input  logic         block_start,
  input  logic         block_active,
  input  logic [12:0]  comp_len,

  // STREAM READS
  input  logic [9:0]   fill_words,      // stream words already in the history
  input  logic [9:0]   keep_word,       // lowest stream word still needed
  output logic [1:0]   stream_req,      // words stream_word and stream_word + 1
  output logic [9:0]   stream_word,
  input  logic [1:0]   stream_grant,    // bit 1 only with bit 0
  input  logic [1:0]   land_valid,      // bit 1 only with bit 0
  input  logic [127:0] land_data,

  // STREAM BUFFER
  output logic [511:0] stream_buf,      // byte x of the stream at byte x mod 64
  output logic [12:0]  stream_bytes,    // stream bytes held so far

  // RECORDS
  input  logic         rec_ready,
  output logic         rec_valid,
  output logic         rec_lit,
  output logic [13:0]  rec_lit_len,
  output logic [12:0]  rec_lit_pos,
  output logic         rec_match,
  output logic [15:0]  rec_offset,
  output logic [13:0]  rec_match_len,
  output logic [12:0]  rec_match_pos,   // stream position after the match length
  output logic         rec_match_short, // match length extension ran out of input
  output logic         rec_short        // token, extension or offset ran out of input
);

  localparam logic [2:0] ST_TOKEN = 3'd0;
  localparam logic [2:0] ST_LEXT = 3'd1;
  localparam logic [2:0] ST_OFFSET = 3'd2;
  localparam logic [2:0] ST_MEXT = 3'd3;
  localparam logic [2:0] ST_DONE = 3'd4;

  // STREAM BUFFER
  logic [7:0][63:0] slot;
  logic [9:0]  buf_words;
  logic [9:0]  next_word;
  logic [9:0]  word_now;
  logic [9:0]  word_now_1;
  logic [1:0]  granted;
  logic [9:0]  total_words;

  assign total_words = 10'((comp_len + 13'd7) >> 3);
  // The grant comes late from the read arbitration, so it is registered and added to the word
  // count a cycle later, when it is an early signal.
  assign word_now = next_word + 10'(granted[0]) + 10'(granted[1]);
  assign word_now_1 = word_now + 10'd1;
  assign stream_word = word_now;
  assign stream_bytes = {buf_words, 3'b000};

  // An extension run of 0xFF bytes issues no record, so the planner frees no word while it lasts. Once
  // its length passes 4,096 the block must end with an error (input short, or length for a match), and
  // the planner's unread words no longer reach any output, so the eight-word window follows the
  // parser's own position instead.
  logic        doomed;
  logic [9:0]  read_floor;
  logic [12:0] pos;

  assign read_floor = doomed ? pos[12:3] : keep_word;

  always_comb begin
    stream_req[0] = block_active && (word_now < total_words) && (word_now < fill_words)
                    && (word_now < read_floor + 10'd8);
    stream_req[1] = stream_req[0] && (word_now_1 < total_words) && (word_now_1 < fill_words)
                    && (word_now_1 < read_floor + 10'd8);
  end

  logic [9:0]  buf_words_next;
  logic [12:0] buf_bytes_next;
  logic [12:0] held;

  assign buf_words_next = buf_words + 10'(land_valid[0]) + 10'(land_valid[1]);
  assign buf_bytes_next = {buf_words_next, 3'b000};

  always_ff @(posedge core_clk) begin
    if (core_rst || block_start) begin
      next_word <= '0;
      granted <= '0;
      buf_words <= '0;
      held <= '0;
    end else begin
      next_word <= word_now;
      granted <= stream_grant;
      if (block_active) begin
        buf_words <= buf_words_next;
        held <= (buf_bytes_next < comp_len) ? buf_bytes_next : comp_len;
      end
    end
  end

  // The slots are held inverted and each picks its own source, so the hold term takes the flop's
  // inverted output and each bit maps to one AOI gate.
  logic [7:0][63:0] slot_inverted;
  logic [7:0]       take_first;
  logic [7:0]       take_second;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      take_first[s] = land_valid[0] & (buf_words[2:0] == 3'(s));
      take_second[s] = land_valid[1] & (buf_words[2:0] + 3'd1 == 3'(s));
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 8; s++) begin
      slot_inverted[s] <= ~(({64{~take_first[s] & ~take_second[s]}} & ~slot_inverted[s])
                            | ({64{take_first[s]}} & land_data[63:0])
                            | ({64{take_second[s]}} & land_data[127:64]));
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot[s] = ~slot_inverted[s];
      stream_buf[64*s +: 64] = slot[s];
    end
  end

  // PARSE WINDOW
  logic [2:0]  state;
  logic [13:0] lit_len;
  logic [13:0] match_len;
  logic [15:0] offset;
  logic [3:0]  match_nibble;
  logic [7:0]  window [16];
  logic [12:0] avail;

  // Three whole words first, then the byte shift, which is far smaller than a 64-byte rotation.
  logic [191:0] window_words;

  always_comb begin
    for (int w = 0; w < 3; w++) begin
      window_words[64*w +: 64] = slot[pos[5:3] + 3'(w)];
    end
    for (int i = 0; i < 16; i++) begin
      window[i] = window_words[8*(5'(pos[2:0]) + 5'(i)) +: 8];
    end
  end

  assign avail = (held > pos) ? held - pos : 13'd0;

  // In the extension states a length holds 15 or 19 plus multiples of 255, so bit 12 or 13 set means
  // at least 4,099, beyond any raw length.
  assign doomed = (state == ST_LEXT && lit_len[13:12] != 2'b00) || (state == ST_MEXT && match_len[13:12] != 2'b00);

  // SEQUENCE STEP
  logic [3:0]  token_lit;
  logic [13:0] lit_sum;
  logic [13:0] match_sum;
  logic        fast;
  logic [7:0]  fast_lo;
  logic [7:0]  fast_hi;
  logic [2:0]  state_next;
  logic [12:0] pos_next;
  logic [13:0] lit_len_next;
  logic [13:0] match_len_next;
  logic [15:0] offset_next;
  logic [3:0]  nibble_next;

  // ARITHMETIC FROM THE REGISTERS
  // Every sum and limit that does not need the window is formed from the registers alone, so
  // the window bytes meet only a short add or compare on the way back to the position.
  logic [13:0] rest;                // comp_len - pos, nonpositive at the end of the input
  logic [14:0] lext_limit;          // the extension byte that ends the literals at the input end
  logic [12:0] lext_base;           // pos + lit_len + 1, low part of the literal end
  logic        lext_base_over;
  logic [4:0]  pos_high_inc;
  logic [4:0]  lext_high_inc;
  logic [8:0]  fast_low;
  logic [8:0]  lit_low;
  logic [8:0]  lext_low;
  logic [12:0] pos_fast;            // pos + token_lit + 3
  logic [12:0] pos_lit;             // pos + token_lit + 1
  logic [12:0] pos_lext;            // pos + lit_sum + 1
  logic        token_ends;
  logic        lext_ends;
  logic [14:0] lext_sum;

  assign rest = {1'b0, comp_len} - {1'b0, pos};
  assign lext_sum = 15'(pos) + 15'(lit_len) + 15'd1;
  assign lext_base = lext_sum[12:0];
  assign lext_base_over = lext_sum[14:13] != 0;
  assign lext_limit = 15'(rest) - 15'(lit_len) - 15'd1;
  assign pos_high_inc = pos[12:8] + 5'd1;
  assign lext_high_inc = lext_base[12:8] + 5'd1;

  assign token_lit = window[0][7:4];
  assign fast_low = {1'b0, pos[7:0]} + 9'(token_lit) + 9'd3;
  assign lit_low = {1'b0, pos[7:0]} + 9'(token_lit) + 9'd1;
  assign lext_low = {1'b0, lext_base[7:0]} + 9'(window[0]);
  assign pos_fast = {fast_low[8] ? pos_high_inc : pos[12:8], fast_low[7:0]};
  assign pos_lit = {lit_low[8] ? pos_high_inc : pos[12:8], lit_low[7:0]};
  assign pos_lext = {lext_low[8] ? lext_high_inc : lext_base[12:8], lext_low[7:0]};
  assign token_ends = 14'(token_lit) + 14'd1 >= rest;
  assign lext_ends = lext_base_over || $signed(lext_limit) <= $signed({7'b0, window[0]});
  assign lit_sum = (lit_len + 14'(window[0]) < lit_len) ? 14'h3FFF : lit_len + 14'(window[0]);
  assign match_sum = (match_len + 14'(window[0]) < match_len) ? 14'h3FFF : match_len + 14'(window[0]);
  assign fast = (token_lit < 4'd14) && (avail >= 13'(token_lit) + 13'd3);

  always_comb begin
    fast_lo = 8'h00;
    fast_hi = 8'h00;
    for (int l = 0; l < 14; l++) begin
      if (4'(l) == token_lit) begin
        fast_lo = window[l + 1];
        fast_hi = window[l + 2];
      end
    end
  end

  always_comb begin
    state_next = state;
    pos_next = pos;
    lit_len_next = lit_len;
    match_len_next = match_len;
    offset_next = offset;
    nibble_next = match_nibble;
    rec_valid = 1'b0;
    rec_lit = 1'b0;
    rec_lit_len = lit_len;
    rec_lit_pos = pos;
    rec_match = 1'b0;
    rec_offset = offset;
    rec_match_len = match_len;
    rec_match_pos = pos;
    rec_match_short = 1'b0;
    rec_short = 1'b0;

    if (block_active && rec_ready) begin
      case (state)
        ST_TOKEN: begin
          if ($signed(rest) <= 0) begin
            rec_valid = 1'b1;
            rec_short = 1'b1;
            state_next = ST_DONE;
          end else if (fast) begin
            // Token, short literal run and offset all in the window.
            rec_valid = 1'b1;
            rec_lit = 1'b1;
            rec_lit_len = 14'(token_lit);
            rec_lit_pos = pos + 13'd1;
            offset_next = {fast_hi, fast_lo};
            nibble_next = window[0][3:0];
            pos_next = pos_fast;
            if (window[0][3:0] == 4'hF) begin
              match_len_next = 14'd19;
              state_next = ST_MEXT;
            end else begin
              rec_match = 1'b1;
              rec_offset = {fast_hi, fast_lo};
              rec_match_len = 14'(window[0][3:0]) + 14'd4;
              rec_match_pos = pos_fast;
            end
          end else if (avail != 0) begin
            nibble_next = window[0][3:0];
            if (token_lit == 4'hF) begin
              lit_len_next = 14'd15;
              pos_next = pos + 13'd1;
              state_next = ST_LEXT;
            end else begin
              rec_valid = 1'b1;
              rec_lit = 1'b1;
              rec_lit_len = 14'(token_lit);
              rec_lit_pos = pos + 13'd1;
              pos_next = pos_lit;
              state_next = token_ends ? ST_DONE : ST_OFFSET;
            end
          end
        end

        ST_LEXT: begin
          if ($signed(rest) <= 0) begin
            rec_valid = 1'b1;
            rec_short = 1'b1;
            state_next = ST_DONE;
          end else if (avail != 0) begin
            lit_len_next = lit_sum;
            pos_next = pos + 13'd1;
            if (window[0] != 8'hFF) begin
              rec_valid = 1'b1;
              rec_lit = 1'b1;
              rec_lit_len = lit_sum;
              rec_lit_pos = pos + 13'd1;
              pos_next = pos_lext;
              state_next = lext_ends ? ST_DONE : ST_OFFSET;
            end
          end
        end

        ST_OFFSET: begin
          if ($signed(rest) < 2) begin
            rec_valid = 1'b1;
            rec_short = 1'b1;
            state_next = ST_DONE;
          end else if (avail >= 13'd2) begin
            offset_next = {window[1], window[0]};
            pos_next = pos + 13'd2;
            if (match_nibble == 4'hF) begin
              match_len_next = 14'd19;
              state_next = ST_MEXT;
            end else begin
              rec_valid = 1'b1;
              rec_match = 1'b1;
              rec_offset = {window[1], window[0]};
              rec_match_len = 14'(match_nibble) + 14'd4;
              rec_match_pos = pos + 13'd2;
              state_next = ST_TOKEN;
            end
          end
        end

        ST_MEXT: begin
          if ($signed(rest) <= 0) begin
            rec_valid = 1'b1;
            rec_match = 1'b1;
            rec_match_short = 1'b1;
            state_next = ST_DONE;
          end else if (avail != 0) begin
            match_len_next = match_sum;
            pos_next = pos + 13'd1;
            if (window[0] != 8'hFF) begin
              rec_valid = 1'b1;
              rec_match = 1'b1;
              rec_match_len = match_sum;
              rec_match_pos = pos + 13'd1;
              state_next = ST_TOKEN;
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || block_start) begin
      state <= ST_TOKEN;
      pos <= '0;
    end else begin
      state <= state_next;
      pos <= pos_next;
    end
  end

  always_ff @(posedge core_clk) begin
    lit_len <= lit_len_next;
    match_len <= match_len_next;
    offset <= offset_next;
    match_nibble <= nibble_next;
  end

endmodule
