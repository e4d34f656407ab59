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
  logic [63:0] slot [8];
  logic [9:0]  buf_words;
  logic [9:0]  next_word;
  logic [9:0]  total_words;

  assign total_words = 10'((comp_len + 13'd7) >> 3);
  assign stream_word = next_word;
  assign stream_bytes = {buf_words, 3'b000};

  always_comb begin
    stream_req[0] = block_active && (next_word < total_words) && (next_word < fill_words)
                    && (next_word < keep_word + 10'd8);
    stream_req[1] = stream_req[0] && (next_word + 10'd1 < total_words) && (next_word + 10'd1 < fill_words)
                    && (next_word + 10'd1 < keep_word + 10'd8);
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || block_start) begin
      next_word <= '0;
      buf_words <= '0;
    end else begin
      next_word <= next_word + 10'(stream_grant[0]) + 10'(stream_grant[1]);
      if (block_active) begin
        buf_words <= buf_words + 10'(land_valid[0]) + 10'(land_valid[1]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (land_valid[0]) begin
      slot[buf_words[2:0]] <= land_data[63:0];
    end
    if (land_valid[1]) begin
      slot[buf_words[2:0] + 3'd1] <= land_data[127:64];
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      stream_buf[64*s +: 64] = slot[s];
    end
  end

  // PARSE WINDOW
  logic [12:0] pos;
  logic [2:0]  state;
  logic [13:0] lit_len;
  logic [13:0] match_len;
  logic [15:0] offset;
  logic [3:0]  match_nibble;
  logic [7:0]  window [16];
  logic [12:0] held;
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

  assign held = (stream_bytes < comp_len) ? stream_bytes : comp_len;
  assign avail = (held > pos) ? held - pos : 13'd0;

  // SEQUENCE STEP
  logic [3:0]  token_lit;
  logic [13:0] lit_sum;
  logic [13:0] match_sum;
  logic [14:0] lit_end;
  logic        fast;
  logic [7:0]  fast_lo;
  logic [7:0]  fast_hi;
  logic [2:0]  state_next;
  logic [12:0] pos_next;
  logic [13:0] lit_len_next;
  logic [13:0] match_len_next;
  logic [15:0] offset_next;
  logic [3:0]  nibble_next;

  assign token_lit = window[0][7:4];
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
    lit_end = '0;

    if (block_active && rec_ready) begin
      case (state)
        ST_TOKEN: begin
          if (pos >= comp_len) begin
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
            pos_next = pos + 13'(token_lit) + 13'd3;
            if (window[0][3:0] == 4'hF) begin
              match_len_next = 14'd19;
              state_next = ST_MEXT;
            end else begin
              rec_match = 1'b1;
              rec_offset = {fast_hi, fast_lo};
              rec_match_len = 14'(window[0][3:0]) + 14'd4;
              rec_match_pos = pos + 13'(token_lit) + 13'd3;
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
              lit_end = 15'(pos) + 15'(token_lit) + 15'd1;
              pos_next = lit_end[12:0];
              state_next = (lit_end >= 15'(comp_len)) ? ST_DONE : ST_OFFSET;
            end
          end
        end

        ST_LEXT: begin
          if (pos >= comp_len) begin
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
              lit_end = 15'(pos) + 15'(lit_sum) + 15'd1;
              pos_next = lit_end[12:0];
              state_next = (lit_end >= 15'(comp_len)) ? ST_DONE : ST_OFFSET;
            end
          end
        end

        ST_OFFSET: begin
          if (pos + 13'd2 > comp_len) begin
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
          if (pos >= comp_len) begin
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
