// Lane input buffer, header check and history fill for one compressed block.
module lti_lane_fill
  import lti_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst,

  // COMPRESSED INPUT
  input  logic         cin_valid,
  input  logic [127:0] cin_data,
  input  logic         cin_last,
  output logic         cin_credit,

  // BLOCK
  input  logic         header_ready,     // a new block may start
  output logic         header_take,
  output logic         header_error,
  output logic [63:0]  header,
  output logic [12:0]  comp_len,
  output logic [9:0]   base_word,
  input  logic         block_clear,
  output logic         packet_done,
  output logic         last_error,
  output logic         buffer_empty,

  // HISTORY WRITES
  input  logic         out_write,        // the output word takes this macro's write port
  input  logic [1:0]   out_macro,
  output logic [3:0]   fill_en,
  output logic [27:0]  fill_row,         // 7 bits a macro
  output logic [255:0] fill_data,
  output logic [9:0]   fill_words,       // stream words written, from word 0, a cycle late
  output logic [511:0] tail              // word x of the block at word x mod 8, x counted from the base word
);

  localparam logic [1:0] FL_IDLE = 2'd0;
  localparam logic [1:0] FL_PAYLOAD = 2'd1;
  localparam logic [1:0] FL_DRAIN = 2'd2;
  localparam logic [1:0] FL_DONE = 2'd3;

  // INPUT BUFFER
  logic [128:0] beat [CIN_CREDITS];
  logic [1:0]   rd_ptr;
  logic [1:0]   wr_ptr;
  logic [2:0]   count;
  logic [128:0] head_beat;
  logic [128:0] next_beat;
  logic [1:0]   pops;
  logic [1:0]   next_ptr;

  assign next_ptr = rd_ptr + 2'd1;
  assign head_beat = beat[rd_ptr];
  assign next_beat = beat[next_ptr];
  assign buffer_empty = count == 0;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rd_ptr <= '0;
      wr_ptr <= '0;
      count <= '0;
    end else begin
      wr_ptr <= wr_ptr + 2'(cin_valid);
      rd_ptr <= rd_ptr + pops;
      count <= count + 3'(cin_valid) - 3'(pops);
    end
  end

  always_ff @(posedge core_clk) begin
    if (cin_valid) begin
      beat[wr_ptr] <= {cin_last, cin_data};
    end
  end

  // CREDIT RETURN
  logic [2:0] credit_owed;

  assign cin_credit = credit_owed != 0;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      credit_owed <= '0;
    end else begin
      credit_owed <= credit_owed + 3'(pops) - 3'(cin_credit);
    end
  end

  // HEADER
  logic [1:0]  state;
  logic [15:0] head_comp;
  logic [15:0] head_raw;
  logic [8:0]  beats;               // payload beats the header asks for
  logic [8:0]  beat_index;

  assign head_comp = head_beat[47:32];
  assign head_raw = head_beat[63:48];
  assign header_take = state == FL_IDLE && count != 0 && header_ready;
  assign header_error = head_comp == 0 || head_comp > 16'(MAX_COMP_LEN)
                        || head_raw == 0 || head_raw > 16'(MAX_RAW_LEN);
  assign header = head_beat[63:0];
  assign packet_done = state == FL_DONE;

  // The rounding sums are 13-bit signals of their own, because Yosys sized the sum inside a
  // 10-bit cast to 10 bits and lost its top bits.
  logic [12:0] comp_words_sum;
  logic [12:0] comp_beats_sum;

  assign comp_words_sum = head_comp[12:0] + 13'd7;
  assign comp_beats_sum = head_comp[12:0] + 13'd15;

  always_ff @(posedge core_clk) begin
    if (header_take) begin
      comp_len <= head_comp[12:0];
      base_word <= 10'd520 - comp_words_sum[12:3];
      beats <= comp_beats_sum[12:4];
    end
  end

  // WORD SELECTION
  // Four candidate words from the first two beats; two of them take a macro port each cycle,
  // never the one that the output word writes. Tail and surplus words need no port.
  logic [3:0]  done;
  logic [3:0]  done_next;
  logic [3:0]  present;
  logic        head_final;
  logic [9:0]  word_addr [4];
  logic [63:0] word_data [4];
  logic [3:0]  used;
  logic [1:0]  writes;
  logic [1:0]  macro;
  logic [3:0]  chosen;                // word c takes its macro's port this cycle

  assign head_final = head_beat[128] || beat_index == beats - 9'd1;

  always_comb begin
    present[0] = state == FL_PAYLOAD && count != 0;
    present[1] = present[0];
    present[2] = present[0] && count > 1 && !head_final;
    present[3] = present[2];
    for (int c = 0; c < 4; c++) begin
      word_addr[c] = base_word + {beat_index, 1'b0} + 10'(c);
    end
    word_data[0] = head_beat[63:0];
    word_data[1] = head_beat[127:64];
    word_data[2] = next_beat[63:0];
    word_data[3] = next_beat[127:64];

    done_next = done;
    used = '0;
    writes = '0;
    macro = '0;
    fill_en = '0;
    fill_row = '0;
    fill_data = '0;
    chosen = '0;
    for (int c = 0; c < 4; c++) begin
      if (present[c] && !done[c]) begin
        if (word_addr[c] >= 10'(HIST_BYTES / 8)) begin
          done_next[c] = 1'b1;
        end else begin
          macro = word_addr[c][1:0];
          if (writes != 2'd2 && !used[macro] && !(out_write && out_macro == macro)) begin
            used[macro] = 1'b1;
            writes = writes + 2'd1;
            done_next[c] = 1'b1;
            chosen[c] = 1'b1;
          end
        end
      end
    end

    // Port fields are set per macro with constant selects, because Yosys kept only one of
    // two part-selects written through a variable index in this loop.
    for (int m = 0; m < 4; m++) begin
      for (int c = 0; c < 4; c++) begin
        if (chosen[c] && word_addr[c][1:0] == 2'(m)) begin
          fill_en[m] = 1'b1;
          fill_row[7*m +: 7] = word_addr[c][8:2];
          fill_data[64*m +: 64] = word_data[c];
        end
      end
    end
  end

  // TAIL
  // Tail words are held by their word index counted from the base word, modulo eight, so an even slot
  // is written only from a beat's low word and an odd slot only from its high word. They are held
  // inverted, so the hold term takes the flop's inverted output and each bit maps to one AOI gate.
  logic [7:0]   tail_from_head;
  logic [7:0]   tail_from_next;
  logic [511:0] tail_inverted;
  logic [2:0]   tail_slot;

  always_comb begin
    tail_from_head = '0;
    tail_from_next = '0;
    for (int c = 0; c < 4; c++) begin
      tail_slot = {beat_index[1:0], 1'b0} + 3'(c);
      if (present[c] && !done[c] && word_addr[c] >= 10'(HIST_BYTES / 8) && word_addr[c] < 10'(HIST_END / 8)) begin
        if (c < 2) begin
          tail_from_head[tail_slot] = 1'b1;
        end else begin
          tail_from_next[tail_slot] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int t = 0; t < TAIL_BYTES / 8; t++) begin
      tail_inverted[64*t +: 64] <= ~(({64{~tail_from_head[t] & ~tail_from_next[t]}} & ~tail_inverted[64*t +: 64])
                                     | ({64{tail_from_head[t]}} & word_data[t % 2])
                                     | ({64{tail_from_next[t]}} & word_data[2 + t % 2]));
    end
  end

  assign tail = ~tail_inverted;

  // BEAT RETIREMENT
  logic pop_head;
  logic pop_next;

  always_comb begin
    pop_head = 1'b0;
    pop_next = 1'b0;
    case (state)
      FL_IDLE: pop_head = header_take;
      FL_PAYLOAD: begin
        pop_head = present[0] && done_next[0] && done_next[1];
        pop_next = pop_head && present[2] && done_next[2] && done_next[3];
      end
      FL_DRAIN: pop_head = count != 0;
      default: begin
      end
    endcase
    pops = 2'(pop_head) + 2'(pop_next);
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state <= FL_IDLE;
      last_error <= 1'b0;
    end else begin
      case (state)
        FL_IDLE: begin
          if (header_take) begin
            last_error <= head_beat[128] && !header_error;
            if (head_beat[128]) begin
              state <= FL_DONE;
            end else begin
              state <= header_error ? FL_DRAIN : FL_PAYLOAD;
            end
          end
        end
        FL_PAYLOAD: begin
          if (pop_next) begin
            if (next_beat[128]) begin
              state <= FL_DONE;
              last_error <= beat_index + 9'd1 != beats - 9'd1;
            end else if (beat_index + 9'd1 == beats - 9'd1) begin
              state <= FL_DRAIN;
              last_error <= 1'b1;
            end
          end else if (pop_head) begin
            if (head_beat[128]) begin
              state <= FL_DONE;
              last_error <= beat_index != beats - 9'd1;
            end else if (beat_index == beats - 9'd1) begin
              state <= FL_DRAIN;
              last_error <= 1'b1;
            end
          end
        end
        FL_DRAIN: begin
          if (pop_head && head_beat[128]) begin
            state <= FL_DONE;
          end
        end
        default: begin
          if (block_clear) begin
            state <= FL_IDLE;
            last_error <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || header_take) begin
      beat_index <= '0;
      done <= '0;
    end else if (state == FL_PAYLOAD) begin
      beat_index <= beat_index + 9'(pops);
      if (pop_next) begin
        done <= '0;
      end else if (pop_head) begin
        done <= {2'b00, done_next[3:2]};
      end else begin
        done <= done_next;
      end
    end
  end

  // STREAM FRONTIER
  // The count of written words is registered, a cycle behind the writes, to keep the fill's
  // arithmetic out of the decoder's stream request.
  logic [9:0] written_words;

  always_comb begin
    written_words = {beat_index, 1'b0};
    if (state == FL_PAYLOAD && done[0]) begin
      written_words = written_words + 10'd1;
      if (done[1]) begin
        written_words = written_words + 10'd1;
        if (done[2]) begin
          written_words = written_words + 10'd1;
          if (done[3]) begin
            written_words = written_words + 10'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || header_take) begin
      fill_words <= '0;
    end else begin
      fill_words <= written_words;
    end
  end

endmodule
