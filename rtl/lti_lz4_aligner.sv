// Output aligner: assembles each planned slice into the output word and queues the decoded text.
module lti_lz4_aligner
  import lti_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst,

  // SLICE FROM THE PLANNER
  input  logic         slice_valid,
  input  logic         slice_last,
  input  logic [9:0]   slice_word,
  input  logic [2:0]   slice_start,
  input  logic [3:0]   slice_end,
  input  logic [2:0]   lit_lane,
  input  logic [3:0]   lit_len,
  input  logic [5:0]   lit_rot,
  input  logic [1:0][2:0] match_lane,
  input  logic [1:0][3:0] match_len,
  input  logic [1:0]   match_rep,
  input  logic [1:0][2:0] match_dist,
  input  logic [1:0]   match_started,
  input  logic [1:0][2:0] match_rot,
  input  logic [1:0][2:0] match_src_lo,
  input  logic [1:0][2:0] match_src_hi,
  input  logic [1:0]   match_ahead,
  input  logic [1:0][2:0] match_src_ahead,
  input  logic         plan_pending,    // a slice waits in the planner's issue stage
  output logic         text_space,

  // SOURCES
  input  logic [511:0] stream_buf,
  input  logic [255:0] landing,         // read data of the four history macros

  // HISTORY WRITE
  output logic         out_write,       // valid from a register, early in the cycle
  output logic [1:0]   out_macro,
  output logic [3:0]   out_here,        // one-hot out_macro with out_write, from flops
  output logic [3:0]   out_elsewhere,   // complement of out_here, from flops of their own
  output logic [6:0]   out_row,
  output logic [63:0]  out_data,

  // TEXT
  output logic         text_valid,
  input  logic         text_ready,
  output logic [63:0]  text_data,
  output logic [3:0]   text_bytes,
  output logic         text_last,
  output logic         text_pop_last    // the last word of the block leaves
);

  localparam logic [1:0] LANE_KEEP = 2'd0;
  localparam logic [1:0] LANE_LIT = 2'd1;
  localparam logic [1:0] LANE_MATCH0 = 2'd2;
  localparam logic [1:0] LANE_MATCH1 = 2'd3;

  // STAGE 1 SLICE REGISTERS
  logic         s1_valid;
  logic         s1_last;
  logic [9:0]   s1_word;
  logic [2:0]   s1_start;
  logic [3:0]   s1_end;
  logic [2:0]   s1_lit_lane;
  logic [3:0]   s1_lit_len;
  logic [5:0]   s1_lit_rot;
  logic [1:0][2:0] s1_match_lane;
  logic [1:0][3:0] s1_match_len;
  logic [1:0]   s1_match_rep;
  logic [1:0][2:0] s1_match_dist;
  logic [1:0]   s1_match_started;
  logic [1:0][2:0] s1_match_rot;
  logic [1:0][2:0] s1_src_lo;
  logic [1:0][2:0] s1_src_hi;
  logic [1:0]   s1_ahead;
  logic [1:0][2:0] s1_src_ahead;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= slice_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s1_last <= slice_last;
    s1_word <= slice_word;
    s1_start <= slice_start;
    s1_end <= slice_end;
    s1_lit_lane <= lit_lane;
    s1_lit_len <= lit_len;
    s1_lit_rot <= lit_rot;
    s1_match_lane <= match_lane;
    s1_match_len <= match_len;
    s1_match_rep <= match_rep;
    s1_match_dist <= match_dist;
    s1_match_started <= match_started;
    s1_match_rot <= match_rot;
    s1_src_lo <= match_src_lo;
    s1_src_hi <= match_src_hi;
    s1_ahead <= match_ahead;
    s1_src_ahead <= match_src_ahead;
  end

  // LANE DECODE
  // A replicating lane points into {this word, previous word}: index 8 + ref, with ref below 0
  // in the previous word. A second match that replicates lanes of a replicating first match takes
  // that lane's own pointer, so every pointer ends on a lane that needs no replication.
  logic [1:0] kind [8];
  logic [3:0] index [8];
  logic [3:0] index0 [8];
  logic [4:0] origin;

  // Lane distance from the match's first lane modulo the offset, for distances of 0 to 7, which
  // is all a replicating lane can have. A table per offset is far smaller than a divider.
  function automatic logic [3:0] lane_phase(input logic [3:0] distance, input logic [2:0] offset);
    case (offset)
      3'd2: lane_phase = {3'b000, distance[0]};
      3'd3: lane_phase = (distance >= 4'd6) ? distance - 4'd6 : (distance >= 4'd3) ? distance - 4'd3 : distance;
      3'd4: lane_phase = {2'b00, distance[1:0]};
      3'd5: lane_phase = (distance >= 4'd5) ? distance - 4'd5 : distance;
      3'd6: lane_phase = (distance >= 4'd6) ? distance - 4'd6 : distance;
      3'd7: lane_phase = (distance >= 4'd7) ? distance - 4'd7 : distance;
      default: lane_phase = 4'd0;
    endcase
  endfunction
  logic [4:0] ref_lane;
  logic [3:0] phase;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      kind[b] = LANE_KEEP;
      if (4'(b) >= {1'b0, s1_start} && 4'(b) < s1_end) begin
        if (4'(b) >= {1'b0, s1_lit_lane} && 4'(b) < 4'(s1_lit_lane) + s1_lit_len) begin
          kind[b] = LANE_LIT;
        end else if (4'(b) >= {1'b0, s1_match_lane[0]} && 4'(b) < 4'(s1_match_lane[0]) + s1_match_len[0]) begin
          kind[b] = LANE_MATCH0;
        end else if (4'(b) >= {1'b0, s1_match_lane[1]} && 4'(b) < 4'(s1_match_lane[1]) + s1_match_len[1]) begin
          kind[b] = LANE_MATCH1;
        end
      end
    end

    origin = '0;
    ref_lane = '0;
    phase = '0;
    for (int b = 0; b < 8; b++) begin
      origin = s1_match_started[0] ? 5'd0 : {2'b00, s1_match_lane[0]};
      phase = lane_phase(4'(b) - origin[3:0], s1_match_dist[0]);
      ref_lane = origin - 5'(s1_match_dist[0]) + 5'(phase);
      index0[b] = 4'd8 + ref_lane[3:0];
    end

    for (int b = 0; b < 8; b++) begin
      index[b] = 4'(8 + b);
      if (kind[b] == LANE_MATCH0 && s1_match_rep[0]) begin
        index[b] = index0[b];
      end else if (kind[b] == LANE_MATCH1 && s1_match_rep[1]) begin
        origin = s1_match_started[1] ? 5'd0 : {2'b00, s1_match_lane[1]};
        phase = lane_phase(4'(b) - origin[3:0], s1_match_dist[1]);
        ref_lane = origin - 5'(s1_match_dist[1]) + 5'(phase);
        index[b] = 4'd8 + ref_lane[3:0];
        for (int r = 0; r < 8; r++) begin
          if (!ref_lane[4] && ref_lane[2:0] == 3'(r) && kind[r] == LANE_MATCH0 && s1_match_rep[0]) begin
            index[b] = index0[r];
          end
        end
      end
    end
  end

  // STAGE 2 REGISTERS
  logic         s2_valid;
  logic         s2_last;
  logic [9:0]   s2_word;
  logic [3:0]   s2_end;
  logic [5:0]   s2_lit_rot;
  logic [1:0]   s2_kind [8];
  logic [3:0]   s2_index [8];
  logic [1:0][2:0] s2_match_rot;
  logic [1:0][2:0] s2_src_lo;
  logic [1:0][2:0] s2_src_hi;
  logic [1:0]   s2_ahead;
  logic [1:0][2:0] s2_src_ahead;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s2_last <= s1_last;
    s2_word <= s1_word;
    s2_end <= s1_end;
    s2_lit_rot <= s1_lit_rot;
    s2_kind <= kind;
    s2_index <= index;
    s2_match_rot <= s1_match_rot;
    s2_src_lo <= s1_src_lo;
    s2_src_hi <= s1_src_hi;
    s2_ahead <= s1_ahead;
    s2_src_ahead <= s1_src_ahead;
  end

  // LITERAL EXTRACTION
  logic [7:0] literal [8];

  logic [127:0] literal_words;

  // Both steps are one-hot and-or selects, which take far fewer gates than mux trees on the rotation.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      literal_words[64*w +: 64] = '0;
      for (int i = 0; i < 8; i++) begin
        literal_words[64*w +: 64] = literal_words[64*w +: 64]
                                    | ({64{s2_lit_rot[5:3] == 3'(i)}} & stream_buf[64*((i + w) % 8) +: 64]);
      end
    end
    for (int b = 0; b < 8; b++) begin
      literal[b] = '0;
      for (int r = 0; r < 8; r++) begin
        literal[b] = literal[b] | ({8{s2_lit_rot[2:0] == 3'(r)}} & literal_words[8*(r + b) +: 8]);
      end
    end
  end

  // BYTE PICKS
  // Each output byte's index, kind and rotation are folded into one one-hot pick among the previous
  // word, the current word, the literals and both match windows, so the assembly is a single and-or
  // level behind the source select.
  logic [7:0][7:0]       pick_previous;  // [output byte][byte]
  logic [7:0][7:0]       pick_current;
  logic [7:0][7:0]       pick_literal;
  logic [7:0][1:0][14:0] pick_window;    // [output byte][match][window byte]

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      pick_previous[b] = '0;
      pick_current[b] = '0;
      pick_literal[b] = '0;
      pick_window[b] = '0;
      for (int j = 0; j < 8; j++) begin
        if (s2_index[b] == 4'(j)) begin
          pick_previous[b][j] = 1'b1;
        end
        if (s2_index[b] == 4'(8 + j)) begin
          pick_current[b][j] = s2_kind[j] == LANE_KEEP;
          pick_literal[b][j] = s2_kind[j] == LANE_LIT;
          for (int r = 0; r < 8; r++) begin
            if (s2_match_rot[0] == 3'(r) && s2_kind[j] == LANE_MATCH0) begin
              pick_window[b][0][r + j] = 1'b1;
            end
            if (s2_match_rot[1] == 3'(r) && s2_kind[j] == LANE_MATCH1) begin
              pick_window[b][1][r + j] = 1'b1;
            end
          end
        end
      end
    end
  end

  // STAGE 3 REGISTERS
  logic         s3_valid;
  logic         s3_last;
  logic [8:0]   s3_word;
  logic [3:0]   s3_end;
  logic [7:0][7:0]       s3_pick_previous;
  logic [7:0][7:0]       s3_pick_current;
  logic [7:0][7:0]       s3_pick_literal;
  logic [7:0][1:0][14:0] s3_pick_window;
  logic [7:0]   s3_literal [8];
  logic [1:0][2:0] s3_match_rot;
  logic [7:0][1:0][7:0] s3_src_lo; // one-hot source words, a copy per byte of the word
  logic [7:0][1:0][7:0] s3_src_hi;
  logic [1:0]   s3_ahead;
  logic [1:0][2:0] s3_src_ahead;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s3_last <= s2_last;
    s3_word <= s2_word[8:0];
    s3_end <= s2_end;
    s3_pick_previous <= pick_previous;
    s3_pick_current <= pick_current;
    s3_pick_literal <= pick_literal;
    s3_pick_window <= pick_window;
    s3_literal <= literal;
    s3_match_rot <= s2_match_rot;
    s3_ahead <= s2_ahead;
    s3_src_ahead <= s2_src_ahead;
  end

  // The source selects are held once per byte and kept apart in synthesis. A single
  // flop for all 64 bits needed a buffer tree of 150 ps after routing, on the path into the
  // history write data. The copies are packed vectors, because Yosys reads an unpacked array as a
  // memory and merges its equal words.
  (* keep *) always_ff @(posedge core_clk) begin
    for (int q = 0; q < 8; q++) begin
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < 8; k++) begin
          s3_src_lo[q][p][k] <= s2_src_lo[p] == 3'(k);
          s3_src_hi[q][p][k] <= s2_src_hi[p] == 3'(k);
        end
      end
    end
  end

  // WORD ASSEMBLY
  logic [63:0]  current;
  logic [63:0]  previous;
  logic [63:0]  recent [2];        // words completed two and three cycles ago
  logic [63:0]  source [8];
  logic [63:0]  carry [2];
  logic [63:0]  word_lo [2];
  logic [63:0]  word_hi [2];
  logic [127:0] window [2];
  logic [63:0]  assembled;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      source[m] = landing[64*m +: 64];
    end
    // The word completed a cycle ago is still the current word.
    source[4] = current;
    source[5] = recent[0];
    source[6] = recent[1];
    source[7] = carry[1];
    for (int p = 0; p < 2; p++) begin
      for (int q = 0; q < 8; q++) begin
        word_lo[p][8*q +: 8] = {8{s3_src_lo[q][p][7]}} & carry[0][8*q +: 8];
        word_hi[p][8*q +: 8] = '0;
        for (int k = 0; k < 7; k++) begin
          word_lo[p][8*q +: 8] = word_lo[p][8*q +: 8] | ({8{s3_src_lo[q][p][k]}} & source[k][8*q +: 8]);
        end
        for (int k = 0; k < 8; k++) begin
          word_hi[p][8*q +: 8] = word_hi[p][8*q +: 8] | ({8{s3_src_hi[q][p][k]}} & source[k][8*q +: 8]);
        end
      end
      window[p] = {word_hi[p], word_lo[p]};
    end
    for (int b = 0; b < 8; b++) begin
      assembled[8*b +: 8] = '0;
      for (int j = 0; j < 8; j++) begin
        assembled[8*b +: 8] = assembled[8*b +: 8]
                              | ({8{s3_pick_previous[b][j]}} & previous[8*j +: 8])
                              | ({8{s3_pick_current[b][j]}} & current[8*j +: 8])
                              | ({8{s3_pick_literal[b][j]}} & s3_literal[j]);
      end
      for (int p = 0; p < 2; p++) begin
        for (int q = 0; q < 15; q++) begin
          assembled[8*b +: 8] = assembled[8*b +: 8] | ({8{s3_pick_window[b][p][q]}} & window[p][8*q +: 8]);
        end
      end
    end
  end

  // Source word of each match's look-ahead read, picked one-hot
  logic [63:0] ahead_word [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      ahead_word[p] = '0;
      for (int k = 0; k < 8; k++) begin
        ahead_word[p] = ahead_word[p] | ({64{s3_src_ahead[p] == 3'(k)}} & source[k]);
      end
    end
  end

  logic complete;
  assign complete = s3_end == 4'd8;

  always_ff @(posedge core_clk) begin
    if (s3_valid) begin
      current <= assembled;
      if (complete) begin
        previous <= assembled;
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (s3_valid && s3_ahead[p]) begin
        if (s3_match_rot[p] != 0) begin
          carry[0] <= word_hi[p];
          carry[1] <= ahead_word[p];
        end else begin
          carry[0] <= ahead_word[p];
        end
      end
    end
    recent[0] <= current;
    recent[1] <= recent[0];
  end

  assign out_write = s3_valid && complete;
  assign out_macro = s3_word[1:0];

  // The macro selects are registered beside stage 3 and their complements have flops of their own,
  // so each bit of the macro write data maps to one gate instead of a mux.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      out_here <= '0;
      out_elsewhere <= '1;
    end else begin
      for (int m = 0; m < 4; m++) begin
        out_here[m] <= s2_valid && s2_end == 4'd8 && s2_word[1:0] == 2'(m);
        out_elsewhere[m] <= !(s2_valid && s2_end == 4'd8 && s2_word[1:0] == 2'(m));
      end
    end
  end
  assign out_row = s3_word[8:2];
  assign out_data = assembled;

  // TEXT QUEUE
  // The queue is written a cycle after assembly from the current word, to keep the assembled
  // word's fanout small.
  localparam int TEXT_DEPTH = 7;

  logic [TEXT_DEPTH-1:0][68:0] text_entry;
  logic [2:0]  text_head;
  logic [2:0]  text_tail;
  logic [2:0]  text_count;
  logic        text_push;
  logic        text_pop;
  logic        s4_push;
  logic        s4_last;
  logic [3:0]  s4_end;
  logic [2:0]  tail_after;        // the tail as it stands next cycle
  logic        push_after;        // s4_push as it stands next cycle
  logic [TEXT_DEPTH-1:0] text_write;   // entry written this cycle
  logic [TEXT_DEPTH-1:0] text_keep;    // complement of text_write, from flops of its own

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s4_push <= 1'b0;
    end else begin
      s4_push <= push_after;
    end
  end

  always_ff @(posedge core_clk) begin
    s4_last <= s3_last;
    s4_end <= s3_end;
  end

  assign text_push = s4_push;
  assign text_pop = text_valid && text_ready;
  assign text_valid = text_count != 0;

  logic [68:0] text_head_entry;

  always_comb begin
    text_head_entry = '0;
    for (int e = 0; e < TEXT_DEPTH; e++) begin
      text_head_entry = text_head_entry | ({69{text_head == 3'(e)}} & text_entry[e]);
    end
  end

  assign {text_last, text_bytes, text_data} = text_head_entry;
  assign text_pop_last = text_pop && text_last;
  assign text_space = (4'(text_count) + 4'(plan_pending) + 4'(s1_valid) + 4'(s2_valid) + 4'(s3_valid)
                       + 4'(s4_push)) < 4'(TEXT_DEPTH);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      text_head <= '0;
      text_tail <= '0;
      text_count <= '0;
    end else begin
      if (text_push) begin
        text_tail <= (text_tail == 3'(TEXT_DEPTH - 1)) ? 3'd0 : text_tail + 3'd1;
      end
      if (text_pop) begin
        text_head <= (text_head == 3'(TEXT_DEPTH - 1)) ? 3'd0 : text_head + 3'd1;
      end
      text_count <= text_count + 3'(text_push) - 3'(text_pop);
    end
  end

  // The entry strobes are registered with s4_push from the tail as it will stand, and their
  // complements have flops of their own, so each entry bit maps to one gate instead of a mux.
  assign push_after = s3_valid && (complete || s3_last);
  assign tail_after = !text_push ? text_tail : (text_tail == 3'(TEXT_DEPTH - 1)) ? 3'd0 : text_tail + 3'd1;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      text_write <= '0;
      text_keep <= '1;
    end else begin
      for (int e = 0; e < TEXT_DEPTH; e++) begin
        text_write[e] <= push_after && tail_after == 3'(e);
        text_keep[e] <= !(push_after && tail_after == 3'(e));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < TEXT_DEPTH; e++) begin
      text_entry[e] <= ({69{text_write[e]}} & {s4_last, s4_end, current}) | ({69{text_keep[e]}} & text_entry[e]);
    end
  end

endmodule
