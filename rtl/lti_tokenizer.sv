// Tokenizer: classifies text, keeps timestamps whole, splits long tokens and aligns them for hashing.
module lti_tokenizer
  import lti_pkg::*;
#(
  localparam int TOKEN_BITS = MAX_TOKEN_BYTES * 8
)
(
  input  logic                       core_clk,
  input  logic                       core_rst,

  // CONFIGURATION
  input  logic [255:0]               delim_map,
  input  logic [1:0]                 tsfmt,

  // TEXT
  input  logic                       text_valid,
  output logic                       text_ready,
  input  logic [63:0]                text_data,
  input  logic [3:0]                 text_bytes,
  input  logic                       text_last,

  // ALIGNED TOKENS
  input  logic                       stall,            // hash output blocked, hold every stage
  input  logic                       flowing,          // never equal to stall, from a flop of its own
  output logic [1:0]                 token_valid,
  output logic                       token_part,       // unit 0 holds the head of a long timestamp
  output logic                       token_chain,      // unit 1 continues unit 0's CRC
  output logic [1:0][TOKEN_BITS-1:0] token_data,       // right aligned, bytes ahead of the token undefined
  output logic [1:0][5:0]            token_length,     // bytes in this pass
  output logic [1:0][1:0]            token_kind,
  output logic [1:0]                 token_split,
  output logic [1:0][11:0]           token_offset,
  output logic                       token_end,        // block end, after these tokens
  output logic                       idle
);

  localparam int LOOKAHEAD_WORDS = 6;
  localparam int TIMESTAMP_BYTES = 35;
  localparam int LONGEST = (MAX_TOKEN_BYTES > TIMESTAMP_BYTES) ? MAX_TOKEN_BYTES : TIMESTAMP_BYTES;
  localparam int HISTORY_WORDS = (LONGEST + 6) / 8 + 1;  // words a token can span, ending in any byte
  localparam int WINDOW_BYTES = 8 * HISTORY_WORDS;
  localparam logic [5:0] MAX_LENGTH = 6'(MAX_TOKEN_BYTES);

  logic shift;   // every word stage moves one step
  logic hold;    // never equal to shift
  logic in_take;

  // INPUT SKID
  logic [1:0]  skid_count;
  logic        skid_head;
  logic [63:0] skid_data [2];
  logic [3:0]  skid_bytes [2];
  logic        skid_last [2];
  logic        text_take;
  logic        skid_tail;

  assign text_ready = (skid_count != 2'd2);
  assign text_take = text_valid & text_ready;
  assign skid_tail = skid_head ^ (skid_count != 2'd0);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      skid_count <= '0;
      skid_head <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(text_take) - 2'(in_take);
      if (in_take) begin
        skid_head <= ~skid_head;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (text_take) begin
      skid_data[skid_tail] <= text_data;
      skid_bytes[skid_tail] <= text_bytes;
      skid_last[skid_tail] <= text_last;
    end
  end

  logic        in_valid;
  logic [63:0] in_data;
  logic [3:0]  in_bytes;
  logic        in_last;

  assign in_valid = (skid_count != 2'd0);
  assign in_data = skid_data[skid_head];
  assign in_bytes = skid_bytes[skid_head];
  assign in_last = skid_last[skid_head];
  assign in_take = shift & in_valid;

  // BYTE CLASSES
  logic [7:0] c_stop;
  logic [7:0] c_delim;
  logic [7:0] c_digit;
  logic [7:0] c_dash;
  logic [7:0] c_colon;
  logic [7:0] c_tee;
  logic [7:0] c_dot;
  logic [7:0] c_zee;
  logic [7:0] c_sign;

  // The map is read through one-hot nibble decodes as an and-or of 16 rows, which takes far fewer
  // gates than a 256-way mux tree.
  function automatic logic delimiter(logic [255:0] map, logic [7:0] value);
    logic [15:0] high;
    logic [15:0] low;
    logic [15:0] row;
    for (int n = 0; n < 16; n++) begin
      high[n] = (value[7:4] == 4'(n));
      low[n] = (value[3:0] == 4'(n));
    end
    for (int h = 0; h < 16; h++) begin
      row[h] = |(low & map[16*h +: 16]);
    end
    return |(high & row);
  endfunction

  always_comb begin
    logic [7:0] value;
    logic       present;
    for (int k = 0; k < 8; k++) begin
      value = in_data[8*k +: 8];
      present = (4'(k) < in_bytes);
      c_delim[k] = delimiter(delim_map, value);
      c_stop[k] = c_delim[k] | ~present;
      c_digit[k] = present & (value >= 8'h30) & (value <= 8'h39);
      c_dash[k] = present & (value == 8'h2D);
      c_colon[k] = present & (value == 8'h3A);
      c_tee[k] = present & (value == 8'h54);
      c_dot[k] = present & (value == 8'h2E);
      c_zee[k] = present & (value == 8'h5A);
      c_sign[k] = present & ((value == 8'h2B) | (value == 8'h2D));
    end
  end

  // LOOK-AHEAD WINDOW
  // Stage 0 is the oldest word. A bubble only ever follows a block's last word, so the words
  // above a stage are always the text that follows it in its block.
  logic [LOOKAHEAD_WORDS:0]       p_valid;
  logic [LOOKAHEAD_WORDS:0]       p_last;
  logic [LOOKAHEAD_WORDS:0][63:0] p_data;
  logic [LOOKAHEAD_WORDS:0][7:0]  p_stop;
  logic [LOOKAHEAD_WORDS:0][7:0]  p_digit;
  logic [LOOKAHEAD_WORDS:1][7:0]  p_dash;
  logic [LOOKAHEAD_WORDS:1][7:0]  p_colon;
  logic [LOOKAHEAD_WORDS:1][7:0]  p_tee;
  logic [LOOKAHEAD_WORDS:1][7:0]  p_dot;
  logic [LOOKAHEAD_WORDS:1][7:0]  p_zee;
  logic [LOOKAHEAD_WORDS:1][7:0]  p_sign;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      p_valid <= '0;
    end else if (shift) begin
      p_valid <= {in_valid, p_valid[LOOKAHEAD_WORDS:1]};
    end
  end

  // The word stages load under shift and keep their value under hold. The stall and its complement
  // come from separate flops, so ABC cannot merge the two selects into a mux, and each bit maps to
  // one gate instead of two or three.
  always_ff @(posedge core_clk) begin
    p_last <= ({$bits(p_last){shift}} & {in_valid & in_last, p_last[LOOKAHEAD_WORDS:1]}) | ({$bits(p_last){hold}} & p_last);
    p_data <= ({$bits(p_data){shift}} & {in_data, p_data[LOOKAHEAD_WORDS:1]}) | ({$bits(p_data){hold}} & p_data);
    p_stop <= ({$bits(p_stop){shift}} & {c_stop, p_stop[LOOKAHEAD_WORDS:1]}) | ({$bits(p_stop){hold}} & p_stop);
    p_digit <= ({$bits(p_digit){shift}} & {c_digit, p_digit[LOOKAHEAD_WORDS:1]}) | ({$bits(p_digit){hold}} & p_digit);
    p_dash <= ({$bits(p_dash){shift}} & {c_dash, p_dash[LOOKAHEAD_WORDS:2]}) | ({$bits(p_dash){hold}} & p_dash);
    p_colon <= ({$bits(p_colon){shift}} & {c_colon, p_colon[LOOKAHEAD_WORDS:2]}) | ({$bits(p_colon){hold}} & p_colon);
    p_tee <= ({$bits(p_tee){shift}} & {c_tee, p_tee[LOOKAHEAD_WORDS:2]}) | ({$bits(p_tee){hold}} & p_tee);
    p_dot <= ({$bits(p_dot){shift}} & {c_dot, p_dot[LOOKAHEAD_WORDS:2]}) | ({$bits(p_dot){hold}} & p_dot);
    p_zee <= ({$bits(p_zee){shift}} & {c_zee, p_zee[LOOKAHEAD_WORDS:2]}) | ({$bits(p_zee){hold}} & p_zee);
    p_sign <= ({$bits(p_sign){shift}} & {c_sign, p_sign[LOOKAHEAD_WORDS:2]}) | ({$bits(p_sign){hold}} & p_sign);
  end

  // TIMESTAMP RECOGNITION
  // Words after a block's last word belong to the next block, so they read as stops here.
  localparam int SPAN = 7 + 36;   // from the last start through its look-ahead

  logic [SPAN-1:0] w_stop;
  logic [SPAN-1:0] w_digit;
  logic [SPAN-1:0] w_dash;
  logic [SPAN-1:0] w_colon;
  logic [SPAN-1:0] w_tee;
  logic [SPAN-1:0] w_dot;
  logic [SPAN-1:0] w_zee;
  logic [SPAN-1:0] w_sign;

  always_comb begin
    logic beyond;
    int   byte_index;
    beyond = 1'b0;
    for (int w = 1; w <= LOOKAHEAD_WORDS; w++) begin
      for (int k = 0; k < 8; k++) begin
        byte_index = 8 * (w - 1) + k;
        if (byte_index < SPAN) begin
          w_stop[byte_index] = p_stop[w][k] | beyond;
          w_digit[byte_index] = p_digit[w][k] & ~beyond;
          w_dash[byte_index] = p_dash[w][k] & ~beyond;
          w_colon[byte_index] = p_colon[w][k] & ~beyond;
          w_tee[byte_index] = p_tee[w][k] & ~beyond;
          w_dot[byte_index] = p_dot[w][k] & ~beyond;
          w_zee[byte_index] = p_zee[w][k] & ~beyond;
          w_sign[byte_index] = p_sign[w][k] & ~beyond;
        end
      end
      beyond = beyond | p_last[w];
    end
  end

  // Token starts in the word at stage 1. The word below it ends with a stop, ends its block, or
  // is a bubble, which only ever follows a block's last word.
  logic [7:0] start;

  always_comb begin
    start[0] = ~p_stop[1][0] & (~p_valid[0] | p_last[0] | p_stop[0][7]);
    for (int k = 1; k < 8; k++) begin
      start[k] = ~p_stop[1][k] & p_stop[1][k-1];
    end
  end

  logic [7:0]      ts_found;
  logic [7:0][5:0] ts_length;
  logic [7:0][5:0] ts_rest;
  logic [7:0]      ts_epoch;

  for (genvar i = 0; i < 8; i++) begin : g_recognizer
    lti_timestamp #(
      .HEAD_BYTES (8 - i)
    ) u_timestamp (
      .start  (start[i]),
      .tsfmt  (tsfmt),
      .digit  (w_digit[i +: 36]),
      .dash   (w_dash[i +: 36]),
      .colon  (w_colon[i +: 36]),
      .tee    (w_tee[i +: 36]),
      .dot    (w_dot[i +: 36]),
      .zee    (w_zee[i +: 36]),
      .sign   (w_sign[i +: 36]),
      .stop   (w_stop[i +: 36]),
      .found  (ts_found[i]),
      .length (ts_length[i]),
      .rest   (ts_rest[i]),
      .epoch  (ts_epoch[i])
    );
  end

  // Timestamps found in the word at stage 0
  logic [7:0]      s0_ts_found;
  logic [7:0][5:0] s0_ts_length;
  logic [7:0][5:0] s0_ts_rest;   // bytes beyond this word
  logic [7:0]      s0_ts_epoch;

  always_ff @(posedge core_clk) begin
    if (shift) begin
      for (int i = 0; i < 8; i++) begin
        s0_ts_found[i] <= ts_found[i];
        s0_ts_length[i] <= ts_length[i];
        s0_ts_rest[i] <= ts_rest[i];
        s0_ts_epoch[i] <= ts_epoch[i];
      end
    end
  end

  // COVERAGE AND RUN CARRY (stage 0)
  logic [5:0] carry_cover;        // leading bytes of this word inside an earlier timestamp
  logic [5:0] carry_ts_length;
  logic       carry_ts_epoch;
  logic       carry_continue;     // an ordinary token runs on into this word
  logic [5:0] carry_run;          // bytes of its current piece so far
  logic       carry_split;
  logic       carry_digits;
  logic [8:0] carry_word;         // word index within the block

  logic       s0_next_stop;
  logic [7:0] s0_new_ts;          // one-hot start of the timestamp opening in this word
  logic [7:0] s0_cover;
  logic [7:0] s0_ts_end;
  logic [5:0] next_cover;
  logic [5:0] next_ts_length;
  logic       next_ts_epoch;
  logic       next_continue;
  logic [5:0] next_run;
  logic       next_split;
  logic       next_digits;

  assign s0_next_stop = p_last[0] | ~p_valid[1] | p_stop[1][0];

  always_comb begin
    logic       found;
    logic       opened;
    logic [3:0] tail_run;      // trailing non-stop bytes
    logic [3:0] tail_digits;   // trailing digits
    logic [6:0] total;
    logic [5:0] remainder;
    found = 1'b0;
    s0_new_ts = '0;
    next_ts_length = carry_ts_length;
    next_ts_epoch = carry_ts_epoch;
    next_cover = (carry_cover > 6'd8) ? carry_cover - 6'd8 : 6'd0;
    for (int i = 0; i < 8; i++) begin
      s0_ts_end[i] = (carry_cover == 6'(i + 1));
      if (!found && s0_ts_found[i] && carry_cover <= 6'(i)) begin
        found = 1'b1;
        s0_new_ts[i] = 1'b1;
        next_cover = s0_ts_rest[i];
        next_ts_length = s0_ts_length[i];
        next_ts_epoch = s0_ts_epoch[i];
      end
    end
    opened = 1'b0;
    for (int j = 0; j < 8; j++) begin
      opened = opened | s0_new_ts[j];
      s0_cover[j] = (carry_cover > 6'(j)) | opened;
    end

    tail_run = 4'd8;
    tail_digits = 4'd8;
    for (int j = 0; j < 8; j++) begin
      if (p_stop[0][j]) begin
        tail_run = 4'(7 - j);
      end
      if (!p_digit[0][j]) begin
        tail_digits = 4'(7 - j);
      end
    end

    if (tail_run == 4'd8 && carry_continue) begin
      total = 7'(carry_run) + 7'd8;
    end else begin
      total = 7'(tail_run);
    end
    remainder = 6'(total - 7'(MAX_TOKEN_BYTES));

    next_continue = ~s0_cover[7] & ~p_stop[0][7] & ~s0_next_stop;
    next_run = (total >= 7'(MAX_TOKEN_BYTES)) ? remainder : 6'(total);
    next_split = (tail_run == 4'd8) & carry_continue & (carry_split | (total >= 7'(MAX_TOKEN_BYTES)));
    if (total >= 7'(MAX_TOKEN_BYTES)) begin
      next_digits = (6'(tail_digits) >= remainder);
    end else if (tail_run == 4'd8 && carry_continue) begin
      next_digits = carry_digits & (tail_digits == 4'd8);
    end else begin
      next_digits = (tail_digits >= tail_run);
    end
  end

  logic s0_advance;

  assign s0_advance = shift & p_valid[0];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      carry_cover <= '0;
      carry_continue <= 1'b0;
      carry_run <= '0;
      carry_split <= 1'b0;
      carry_digits <= 1'b1;
      carry_word <= '0;
    end else if (s0_advance) begin
      if (p_last[0]) begin
        carry_cover <= '0;
        carry_continue <= 1'b0;
        carry_run <= '0;
        carry_split <= 1'b0;
        carry_digits <= 1'b1;
        carry_word <= '0;
      end else begin
        carry_cover <= next_cover;
        carry_continue <= next_continue;
        carry_run <= next_continue ? next_run : 6'd0;
        carry_split <= next_continue & next_split;
        carry_digits <= ~next_continue | next_digits;
        carry_word <= carry_word + 9'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (s0_advance) begin
      carry_ts_length <= next_ts_length;
      carry_ts_epoch <= next_ts_epoch;
    end
  end

  // Stage 0 context for the completion stage
  logic       q_valid;
  logic       q_last;
  logic [7:0] q_stop;
  logic [7:0] q_digit;
  logic       q_next_stop;
  logic [7:0] q_cover;
  logic [7:0] q_ts_end;
  logic [5:0] q_ts_length;
  logic       q_ts_epoch;
  logic       q_continue;
  logic [5:0] q_run;
  logic       q_split;
  logic       q_digits;
  logic [8:0] q_word;
  logic [63:0] q_data;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      q_valid <= 1'b0;
    end else if (shift) begin
      q_valid <= p_valid[0];
    end
  end

  always_ff @(posedge core_clk) begin
    q_last <= (shift & p_last[0]) | (hold & q_last);
    q_stop <= ({8{shift}} & p_stop[0]) | ({8{hold}} & q_stop);
    q_digit <= ({8{shift}} & p_digit[0]) | ({8{hold}} & q_digit);
    q_next_stop <= (shift & s0_next_stop) | (hold & q_next_stop);
    q_cover <= ({8{shift}} & s0_cover) | ({8{hold}} & q_cover);
    q_ts_end <= ({8{shift}} & s0_ts_end) | ({8{hold}} & q_ts_end);
    q_ts_length <= ({6{shift}} & carry_ts_length) | ({6{hold}} & q_ts_length);
    q_ts_epoch <= (shift & carry_ts_epoch) | (hold & q_ts_epoch);
    q_continue <= (shift & carry_continue) | (hold & q_continue);
    q_run <= ({6{shift}} & carry_run) | ({6{hold}} & q_run);
    q_split <= (shift & carry_split) | (hold & q_split);
    q_digits <= (shift & carry_digits) | (hold & q_digits);
    q_word <= ({9{shift}} & carry_word) | ({9{hold}} & q_word);
    q_data <= ({64{shift}} & p_data[0]) | ({64{hold}} & q_data);
  end

  // TOKEN COMPLETIONS (stage Q)
  logic [7:0]      q_done;
  logic [7:0][5:0] q_length;
  logic [7:0][1:0] q_kind;
  logic [7:0]      q_piece_split;
  logic [7:0]      q_long;

  always_comb begin
    logic [7:0] ordinary;
    logic [7:0] follows;      // next byte belongs to the same token
    logic       carried;      // run from the previous word still open
    logic [2:0] run_start;
    logic [3:0] nondigit;     // last non-digit at or before j, 8 for none
    logic [6:0] total;
    logic       digits;
    ordinary = ~q_cover & ~q_stop;
    for (int j = 0; j < 7; j++) begin
      follows[j] = ordinary[j+1];
    end
    follows[7] = ~q_next_stop;
    carried = q_continue;
    run_start = 3'd0;
    nondigit = 4'd8;
    for (int j = 0; j < 8; j++) begin
      if (!ordinary[j]) begin
        carried = 1'b0;
      end
      if (ordinary[j] && (j == 0 || !ordinary[j-1])) begin
        run_start = 3'(j);
      end
      if (!q_digit[j]) begin
        nondigit = 4'(j);
      end
      if (carried) begin
        total = 7'(q_run) + 7'(j + 1);
      end else begin
        total = 7'(j + 1) - 7'(run_start);
      end

      if (carried && total > 7'(MAX_TOKEN_BYTES)) begin
        q_length[j] = 6'(total - 7'(MAX_TOKEN_BYTES));
        q_piece_split[j] = 1'b1;
        digits = (nondigit == 4'd8) || (7'(nondigit) < 7'(MAX_TOKEN_BYTES) - 7'(q_run));
      end else if (carried) begin
        q_length[j] = 6'(total);
        q_piece_split[j] = q_split | ((total == 7'(MAX_TOKEN_BYTES)) & follows[j]);
        digits = q_digits & (nondigit == 4'd8);
      end else begin
        q_length[j] = 6'(total);
        q_piece_split[j] = 1'b0;
        digits = (nondigit == 4'd8) || (nondigit < {1'b0, run_start});
      end

      q_done[j] = q_ts_end[j] | (ordinary[j] & (~follows[j] | (total == 7'(MAX_TOKEN_BYTES))));
      q_kind[j] = digits ? KIND_NUMBER : KIND_WORD;
      q_long[j] = 1'b0;
      if (q_ts_end[j]) begin
        q_length[j] = q_ts_length;
        q_piece_split[j] = 1'b0;
        q_kind[j] = q_ts_epoch ? KIND_EPOCH : KIND_ISO;
        q_long[j] = (q_ts_length > MAX_LENGTH);
      end
    end
  end

  // TOKEN SELECTION (stage R)
  // Two tokens leave per cycle. Slot 0 holds the older word and slot 1 the next one, so a third
  // token in a word goes out beside the next word's first instead of holding the text.
  logic [1:0]            r_busy;
  logic [1:0]            r_last;
  logic                  r_marked;
  logic [1:0][7:0]       r_pending;
  logic [1:0][7:0][5:0]  r_length;
  logic [1:0][7:0][1:0]  r_kind;
  logic [1:0][7:0]       r_split;
  logic [1:0][7:0]       r_long;
  logic [1:0][8:0]       r_word;

  logic [15:0] offered;
  logic [15:0] first;
  logic [15:0] second;
  logic        first_long;
  logic        second_long;
  logic        two_tokens;
  logic [15:0] issued;
  logic [15:0] rest;
  logic        mark_now;
  logic        r_done;
  logic        r_free;

  // The next word waits while the older one still owes its block's end markers.
  assign offered = {(r_busy[0] & r_last[0]) ? 8'd0 : r_pending[1], r_pending[0]};

  function automatic logic [15:0] lowest(logic [15:0] request);
    logic [15:0] below;
    below[0] = 1'b0;
    for (int j = 1; j < 16; j++) begin
      below[j] = below[j-1] | request[j-1];
    end
    return request & ~below;
  endfunction

  assign first = lowest(offered);
  assign second = lowest(offered & ~first);

  assign first_long = |(first & {r_long[1], r_long[0]});
  assign second_long = |(second & {r_long[1], r_long[0]});
  assign two_tokens = ~first_long & (|second) & ~second_long;
  assign issued = first | (two_tokens ? second : 16'd0);
  assign rest = {r_pending[1], r_pending[0]} & ~issued;

  // Slot 0 empties when it holds one token, or two short ones, so the advance does not wait
  // for the pick itself.
  logic at_most_one;
  logic exactly_two;
  logic any_long;

  // Counted as prefix flags rather than a running count, because the advance fans out widely.
  always_comb begin
    logic [7:0] one_below;
    logic [7:0] two_below;
    logic       two;
    logic       three;
    one_below[0] = 1'b0;
    two_below[0] = 1'b0;
    for (int j = 1; j < 8; j++) begin
      one_below[j] = one_below[j-1] | r_pending[0][j-1];
      two_below[j] = two_below[j-1] | (one_below[j-1] & r_pending[0][j-1]);
    end
    two = |(r_pending[0] & one_below);
    three = |(r_pending[0] & two_below);
    at_most_one = ~two;
    exactly_two = two & ~three;
  end

  assign any_long = |(r_pending[0] & r_long[0]);
  assign mark_now = r_busy[0] & r_last[0] & ~r_marked & at_most_one;
  assign r_done = r_busy[0] & (r_last[0] ? (r_marked | at_most_one) : (at_most_one | (exactly_two & ~any_long)));
  assign r_free = ~r_busy[0] | r_done;

  // ADVANCE
  // Without new text, the window still moves while a block's last word is waiting in it.
  logic flush;

  assign flush = (~p_valid[LOOKAHEAD_WORDS] | p_last[LOOKAHEAD_WORDS]) & ((|p_valid) | q_valid | r_busy[1]);
  assign shift = ~stall & r_free & (in_valid | flush);
  assign hold = ~flowing | ~r_free | ~(in_valid | flush);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      r_busy <= '0;
      r_pending <= '0;
      r_marked <= 1'b0;
    end else if (!stall) begin
      if (shift) begin
        r_busy <= {q_valid, r_busy[1]};
        r_pending <= {q_valid ? q_done : 8'd0, rest[15:8]};
        r_marked <= 1'b0;
      end else begin
        r_busy[0] <= r_busy[0] & ~r_done;
        r_pending <= rest;
        r_marked <= r_marked | mark_now;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    r_last <= ({2{shift}} & {q_last, r_last[1]}) | ({2{hold}} & r_last);
    r_length <= ({$bits(r_length){shift}} & {q_length, r_length[1]}) | ({$bits(r_length){hold}} & r_length);
    r_kind <= ({$bits(r_kind){shift}} & {q_kind, r_kind[1]}) | ({$bits(r_kind){hold}} & r_kind);
    r_split <= ({$bits(r_split){shift}} & {q_piece_split, r_split[1]}) | ({$bits(r_split){hold}} & r_split);
    r_long <= ({$bits(r_long){shift}} & {q_long, r_long[1]}) | ({$bits(r_long){hold}} & r_long);
    r_word <= ({$bits(r_word){shift}} & {q_word, r_word[1]}) | ({$bits(r_word){hold}} & r_word);
  end

  // HISTORY
  // history[0] is the word in slot 1 and history[1] the word in slot 0.
  logic [HISTORY_WORDS+2:0][63:0] history;

  always_ff @(posedge core_clk) begin
    history <= ({$bits(history){shift}} & {history[HISTORY_WORDS+1:0], q_data}) | ({$bits(history){hold}} & history);
  end

  // SELECTED TOKENS
  logic [3:0] first_index;
  logic [3:0] second_index;
  logic [5:0] first_length;
  logic [5:0] second_length;
  logic [1:0] first_kind;
  logic [1:0] second_kind;
  logic       first_split;
  logic       second_split;
  logic [8:0] first_word;
  logic [8:0] second_word;

  always_comb begin
    first_index = '0;
    second_index = '0;
    first_length = '0;
    second_length = '0;
    first_kind = '0;
    second_kind = '0;
    first_split = 1'b0;
    second_split = 1'b0;
    for (int j = 0; j < 16; j++) begin
      if (first[j]) begin
        first_index = first_index | 4'(j);
        first_length = first_length | r_length[j/8][j%8];
        first_kind = first_kind | r_kind[j/8][j%8];
        first_split = first_split | r_split[j/8][j%8];
      end
      if (second[j]) begin
        second_index = second_index | 4'(j);
        second_length = second_length | r_length[j/8][j%8];
        second_kind = second_kind | r_kind[j/8][j%8];
        second_split = second_split | r_split[j/8][j%8];
      end
    end
    first_word = r_word[first_index[3]];
    second_word = r_word[second_index[3]];
  end

  logic [1:0]      a_valid;
  logic            a_part;
  logic            a_chain;
  logic            a_shifted;   // the window moved after selection
  logic            a_end;
  logic [1:0][3:0] a_index;     // slot and last byte
  logic [1:0][5:0] a_length;
  logic [1:0][5:0] a_token_length;
  logic [1:0][1:0] a_kind;
  logic [1:0]      a_split;
  logic [1:0][8:0] a_word;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      a_valid <= '0;
      a_end <= 1'b0;
    end else if (!stall) begin
      a_valid <= {first_long | two_tokens, |first};
      a_end <= mark_now;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!stall) begin
      a_part <= first_long;
      a_chain <= first_long;
      a_shifted <= shift;
      a_index[0] <= first_index;
      a_index[1] <= first_long ? first_index : second_index;
      a_length[0] <= first_long ? first_length - MAX_LENGTH : first_length;
      a_length[1] <= first_long ? MAX_LENGTH : second_length;
      a_token_length[0] <= first_length;
      a_token_length[1] <= first_long ? first_length : second_length;
      a_kind[0] <= first_kind;
      a_kind[1] <= first_long ? first_kind : second_kind;
      a_split[0] <= first_split;
      a_split[1] <= first_long ? first_split : second_split;
      a_word[0] <= first_word;
      a_word[1] <= first_long ? first_word : second_word;
    end
  end

  // ALIGNMENT (stage A)
  // A token's newest word sits one word deeper for slot 0 and one more once the window has moved.
  logic [1:0][WINDOW_BYTES*8-1:0] window;

  always_comb begin
    logic [1:0] depth;
    for (int u = 0; u < 2; u++) begin
      depth = (a_index[u][3] ? 2'd0 : 2'd1) + (a_shifted ? 2'd1 : 2'd0);
      for (int w = 0; w < HISTORY_WORDS; w++) begin
        case (depth)
          2'd0: window[u][64*(HISTORY_WORDS-1-w) +: 64] = history[w];
          2'd1: window[u][64*(HISTORY_WORDS-1-w) +: 64] = history[w+1];
          default: window[u][64*(HISTORY_WORDS-1-w) +: 64] = history[w+2];
        endcase
      end
    end
  end

  logic [1:0][TOKEN_BITS-1:0] aligned;

  lti_token_align u_align0 (
    .window (window[0]),
    .index  (a_index[0][2:0]),
    .head   (a_part),
    .data   (aligned[0])
  );

  lti_token_align u_align1 (
    .window (window[1]),
    .index  (a_index[1][2:0]),
    .head   (1'b0),
    .data   (aligned[1])
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      token_valid <= '0;
      token_end <= 1'b0;
    end else if (!stall) begin
      token_valid <= a_valid;
      token_end <= a_end;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!stall) begin
      token_part <= a_part;
      token_chain <= a_chain;
      token_data <= aligned;
      token_length <= a_length;
      token_kind <= a_kind;
      token_split <= a_split;
      for (int u = 0; u < 2; u++) begin
        token_offset[u] <= {a_word[u], a_index[u][2:0]} + 12'd1 - 12'(a_token_length[u]);
      end
    end
  end

  assign idle = (skid_count == 2'd0) & ~(|p_valid) & ~q_valid & ~(|r_busy) & ~(|a_valid) & ~a_end
              & ~(|token_valid) & ~token_end;

endmodule
