// Index stream emitter: sends each finished block as summary, Bloom and posting beats.
module lti_emitter
  import lti_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // BLOCK SELECTION
  input  logic [7:0]   finished,
  output logic [2:0]   slot,                 // block being sent
  input  logic [31:0]  block_id,             // fields of that block, registered a cycle after slot
  input  logic [15:0]  raw_length,
  input  logic [15:0]  comp_length,
  input  logic [3:0]   error,
  input  logic [15:0]  dropped,
  input  logic [79:0]  kept,                 // records per physical bank, registered a cycle after slot

  // BANK READS
  output logic         walk_start,
  output logic [7:0]   bloom_read,
  output logic [5:0]   bloom_row,
  output logic [7:0]   post_read,
  input  logic [7:0]   post_waiting,         // bank has a record waiting for its port
  input  logic [511:0] bank_word,            // read words, three cycles after the request

  // INDEX STREAM
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast,

  // RELEASE
  output logic         release_valid,
  output logic [2:0]   release_slot,
  output logic [3:0]   slot_free
);

  localparam int Slots = LANES * SLOT_CREDITS;
  localparam int Depth = 6;                  // beats from a plan to the output register, plus two
  localparam logic [63:0] EmptyWord = {EMPTY_RECORD, EMPTY_RECORD};

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    LOAD,
    TOTAL,
    SUMMARY,
    BLOOM,
    POST
  } state_t;

  typedef struct packed {
    logic       push;                        // the beat is complete
    logic       summary;
    logic       last;
    logic [2:0] slot;
    logic [3:0] load;                        // word j comes from a bank this cycle
    logic [3:0] pad;                         // word j is empty
    logic [11:0] source;                     // bank of word j, three bits each
  } plan_t;

  state_t           state_q;
  logic [2:0]       slot_q;
  logic [Slots-1:0] known_q;
  logic [Slots-1:0] started_q;
  logic [Slots-1:0] before_q [Slots];        // [a][b], a < b: a finished first
  logic [9:0]       kept_q [BANKS];
  logic [8:0]       remaining_q [BANKS];
  logic [11:0]      total_q;
  logic [11:0]      words_left_q;
  logic [9:0]       beats_q;
  logic             error_q;
  logic [3:0]       beat_q;
  logic [1:0]       fill_q;
  logic [2:0]       turn_q;
  logic [2:0]       credit_q;
  plan_t            plan;
  plan_t            plan_q;
  plan_t            delay1_q;
  plan_t            delay2_q;
  plan_t            delay3_q;
  logic             pop;
  logic             can_plan;

  assign slot = slot_q;

  // FINISH ORDER
  // The slot logic and the banks see a release a cycle after it leaves here, and the finished
  // vector clears then, so the slot's own state here clears at the same edge.
  logic             release_late_q;
  logic [2:0]       release_late_slot_q;

  always_ff @(posedge clk) begin
    release_late_q <= release_valid;
    release_late_slot_q <= release_slot;
    if (rst) begin
      release_late_q <= 1'b0;
    end
  end

  logic [Slots-1:0] arrive;
  logic [Slots-1:0] candidate;
  logic [Slots-1:0] first;
  logic             pick_valid;
  logic [2:0]       pick;
  logic             summary_busy;

  always_comb begin
    arrive = finished & ~known_q;
    candidate = known_q & ~started_q;
    pick_valid = 1'b0;
    pick = '0;
    for (int s = 0; s < Slots; s++) begin
      first[s] = candidate[s];
      for (int j = 0; j < Slots; j++) begin
        if (j < s && candidate[j] && before_q[j][s]) begin
          first[s] = 1'b0;
        end
        if (j > s && candidate[j] && !before_q[s][j]) begin
          first[s] = 1'b0;
        end
      end
      if (first[s]) begin
        pick_valid = 1'b1;
        pick = 3'(s);
      end
    end
    summary_busy = plan_q.summary || delay1_q.summary || delay2_q.summary || delay3_q.summary;
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < Slots; a++) begin
      for (int b = a + 1; b < Slots; b++) begin
        if (arrive[b]) begin
          before_q[a][b] <= 1'b1;
        end else if (arrive[a]) begin
          before_q[a][b] <= 1'b0;
        end
      end
    end
    known_q <= known_q | arrive;
    if (state_q == IDLE && pick_valid && !summary_busy) begin
      started_q[pick] <= 1'b1;
    end
    if (release_late_q) begin
      known_q[release_late_slot_q] <= 1'b0;
      started_q[release_late_slot_q] <= 1'b0;
    end
    if (rst) begin
      known_q <= '0;
      started_q <= '0;
    end
  end

  // SKIP REQUESTS
  // A bank whose record waited behind this cycle's read is skipped next cycle. The request is
  // registered here rather than in the bank, so the selection below starts from a local flop.
  logic [BANKS-1:0] post_wanted_q;

  always_ff @(posedge clk) begin
    post_wanted_q <= post_waiting & post_read;
    if (rst) begin
      post_wanted_q <= '0;
    end
  end

  // POSTING WORD SELECTION
  // Up to four banks are read a cycle, starting at the bank that holds the most
  // words of the block, so a heavy bank is drained from the start.
  // Each word goes to the next free position of the beat being filled.
  logic [BANKS-1:0] take;
  logic [2:0]       taken;
  logic [2:0]       heaviest;
  logic [3:0]       post_load;
  logic [11:0]      post_source;

  always_comb begin
    logic [2:0]       need;
    logic [BANKS-1:0] holding;
    logic [2:0]       rank;
    logic [1:0]       position;
    logic [BANKS-1:0] chosen;
    logic [2*BANKS-1:0] chosen_position;
    need = 3'd4 - {1'b0, fill_q};
    taken = 3'd0;
    chosen = '0;
    chosen_position = '0;
    take = '0;
    post_load = '0;
    post_source = '0;
    for (int k = 0; k < BANKS; k++) begin
      holding[k] = remaining_q[3'(turn_q + 3'(k))] != 9'd0 && !post_wanted_q[3'(turn_q + 3'(k))];
    end
    for (int k = 0; k < BANKS; k++) begin
      rank = '0;
      for (int i = 0; i < k; i++) begin
        rank = rank + {2'd0, holding[i]};
      end
      position = fill_q + rank[1:0];
      if (holding[k] && rank < need) begin
        chosen[k] = 1'b1;
        chosen_position[2*k +: 2] = position;
        taken = rank + 3'd1;
      end
    end

    // Outputs are set through constant selects, because Yosys kept only one of several
    // writes through a variable index in the loop above.
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < BANKS; k++) begin
        if (chosen[k] && 3'(turn_q + 3'(k)) == 3'(b)) begin
          take[b] = 1'b1;
        end
      end
    end
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < BANKS; k++) begin
        if (chosen[k] && chosen_position[2*k +: 2] == 2'(q)) begin
          post_load[q] = 1'b1;
          post_source[3*q +: 3] = 3'(turn_q + 3'(k));
        end
      end
    end
  end

  // The heaviest bank is found over two cycles, from registered pair winners,
  // to keep the compares short. It is two cycles old, which is close enough.
  logic [2:0] pair_bank_q [4];
  logic [8:0] pair_words_q [4];

  always_comb begin
    logic [8:0] most;
    heaviest = pair_bank_q[0];
    most = pair_words_q[0];
    for (int i = 1; i < 4; i++) begin
      if (pair_words_q[i] > most) begin
        heaviest = pair_bank_q[i];
        most = pair_words_q[i];
      end
    end
  end

  // PLAN
  logic [1:0] lane;

  assign lane = slot_q[2:1];
  assign pop = m_axis_tvalid && m_axis_tready;
  assign can_plan = credit_q != 3'd0;

  always_comb begin
    logic [11:0] words_after;
    logic [2:0]  filled;
    plan = '0;
    plan.slot = slot_q;
    words_after = words_left_q - {9'd0, taken};
    filled = {1'b0, fill_q} + taken;
    if (can_plan) begin
      case (state_q)
        SUMMARY: begin
          plan.push = 1'b1;
          plan.summary = 1'b1;
          plan.last = error_q;
        end
        BLOOM: begin
          plan.push = 1'b1;
          plan.last = beat_q == 4'd15 && total_q == 12'd0;
          plan.load = 4'b1111;
          for (int j = 0; j < 4; j++) begin
            plan.source[3*j +: 3] = {beat_q[0], 2'(j) ^ lane};
          end
        end
        POST: begin
          plan.last = words_after == 12'd0;
          plan.push = plan.last || filled == 3'd4;
          plan.load = post_load;
          plan.source = post_source;
          for (int j = 0; j < 4; j++) begin
            plan.pad[j] = plan.last && 3'(j) >= filled;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // CONTROL
  logic [11:0] word_total;   // posting words of the block

  always_comb begin
    word_total = '0;
    for (int p = 0; p < BANKS; p++) begin
      word_total = word_total + {3'd0, remaining_q[p]};
    end
  end

  always_ff @(posedge clk) begin
    walk_start <= state_q == LOAD;
    bloom_read <= '0;
    post_read <= '0;
    bloom_row <= {slot_q, beat_q[3:1]};

    case (state_q)
      IDLE: begin
        if (pick_valid && !summary_busy) begin
          slot_q <= pick;
          state_q <= SELECT;
        end
      end
      SELECT: begin
        state_q <= LOAD;
      end
      LOAD: begin
        for (int p = 0; p < BANKS; p++) begin
          kept_q[p] <= kept[10*p +: 10];
          remaining_q[p] <= kept[10*p+1 +: 9] + {8'd0, kept[10*p]};
        end
        error_q <= error != ERR_NONE;
        state_q <= TOTAL;
      end
      TOTAL: begin
        total_q <= word_total;
        state_q <= SUMMARY;
      end
      SUMMARY: begin
        words_left_q <= error_q ? 12'd0 : total_q;
        beats_q <= 10'((total_q + 12'd3) >> 2);
        beat_q <= 4'd0;
        fill_q <= 2'd0;
        if (can_plan) begin
          state_q <= error_q ? IDLE : BLOOM;
        end
      end
      BLOOM: begin
        if (can_plan) begin
          for (int p = 0; p < BANKS; p++) begin
            bloom_read[p] <= p[2] == beat_q[0];
          end
          beat_q <= beat_q + 4'd1;
          if (beat_q == 4'd15) begin
            state_q <= total_q == 12'd0 ? IDLE : POST;
          end
        end
      end
      POST: begin
        if (can_plan) begin
          post_read <= take;
          for (int p = 0; p < BANKS; p++) begin
            if (take[p]) begin
              remaining_q[p] <= remaining_q[p] - 9'd1;
            end
          end
          words_left_q <= words_left_q - {9'd0, taken};
          fill_q <= plan.push ? 2'd0 : fill_q + taken[1:0];
          turn_q <= heaviest;
          if (plan.last) begin
            state_q <= IDLE;
          end
        end
      end
      default: begin
        state_q <= IDLE;
      end
    endcase

    if (rst) begin
      state_q <= IDLE;
      walk_start <= 1'b0;
      bloom_read <= '0;
      post_read <= '0;
      turn_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (remaining_q[2*i+1] > remaining_q[2*i]) begin
        pair_bank_q[i] <= 3'(2*i+1);
        pair_words_q[i] <= remaining_q[2*i+1];
      end else begin
        pair_bank_q[i] <= 3'(2*i);
        pair_words_q[i] <= remaining_q[2*i];
      end
    end
  end

  // PIPELINE TO THE READ DATA
  always_ff @(posedge clk) begin
    plan_q <= plan;
    delay1_q <= plan_q;
    delay2_q <= delay1_q;
    delay3_q <= delay2_q;
    if (rst) begin
      plan_q <= '0;
      delay1_q <= '0;
      delay2_q <= '0;
      delay3_q <= '0;
    end
  end

  // BEAT ASSEMBLY
  // A beat is gathered in the buffer entry at the write pointer, and each word is written there
  // as it arrives. The entry is free, because a plan needs a credit, and it stays free until the
  // beat is pushed.
  logic [255:0] summary_beat;
  logic [63:0]  arriving [4];                // word j as it arrives this cycle
  logic [3:0]   word_write;                  // word j arrives this cycle

  always_comb begin
    summary_beat = '0;
    summary_beat[31:0] = block_id;
    summary_beat[47:32] = raw_length;
    summary_beat[63:48] = comp_length;
    summary_beat[67:64] = error;
    summary_beat[69:68] = lane;
    if (!error_q) begin
      summary_beat[95:80] = dropped;
      for (int b = 0; b < BANKS; b++) begin
        summary_beat[16*b+96 +: 16] = {6'd0, kept_q[{b[2], b[1:0] ^ lane}]};
      end
      summary_beat[239:224] = {6'd0, beats_q};
    end

    for (int j = 0; j < 4; j++) begin
      if (delay3_q.summary) begin
        arriving[j] = summary_beat[64*j +: 64];
      end else if (delay3_q.pad[j]) begin
        arriving[j] = EmptyWord;
      end else begin
        arriving[j] = bank_word[64*delay3_q.source[3*j +: 3] +: 64];
      end
      word_write[j] = delay3_q.summary || delay3_q.pad[j] || delay3_q.load[j];
    end
  end

  // OUTPUT REGISTER AND BUFFER
  // The stream leaves the output register, and beats that find it taken wait in the buffer. The
  // write pointer moves only when a pushed beat stays in the buffer, so m_axis_tready reaches only
  // the output register's enable and the pointers. A plan takes a credit, so the two always have
  // room for the beats still in the read pipeline. With the buffer empty both pointers name the
  // same entry, so a beat that goes straight out takes its earlier words from the read side.
  localparam int Buffer = Depth - 1;

  logic              out_valid_q;
  logic [255:0]      out_data_q;
  logic              out_last_q;
  logic [2:0]        out_slot_q;
  logic [255:0]      buffer_data_q [Buffer];
  logic              buffer_last_q [Buffer];
  logic [2:0]        buffer_slot_q [Buffer];
  logic [Buffer-1:0] write_select_q;         // one-hot write pointer
  logic [Buffer-1:0] read_select_q;          // one-hot read pointer
  logic [2:0]        buffered_q;
  logic              out_load;
  logic              from_buffer;
  logic              to_buffer;
  logic [255:0]      buffer_head;
  logic [255:0]      next_data;
  logic              next_last;
  logic [2:0]        next_slot;

  assign m_axis_tvalid = out_valid_q;
  assign m_axis_tdata = out_data_q;
  assign m_axis_tlast = out_last_q;
  assign out_load = !out_valid_q || m_axis_tready;
  assign from_buffer = buffered_q != 3'd0;
  assign to_buffer = delay3_q.push && (from_buffer || !out_load);

  // The next output beat is formed without m_axis_tready, which only enables the load.
  always_comb begin
    buffer_head = '0;
    next_last = !from_buffer && delay3_q.last;
    next_slot = {3{!from_buffer}} & delay3_q.slot;
    for (int i = 0; i < Buffer; i++) begin
      buffer_head = buffer_head | ({256{read_select_q[i]}} & buffer_data_q[i]);
      next_last = next_last | (from_buffer && read_select_q[i] && buffer_last_q[i]);
      next_slot = next_slot | ({3{from_buffer && read_select_q[i]}} & buffer_slot_q[i]);
    end
    for (int j = 0; j < 4; j++) begin
      next_data[64*j +: 64] = !from_buffer && word_write[j] ? arriving[j] : buffer_head[64*j +: 64];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < Buffer; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (write_select_q[i] && word_write[j]) begin
          buffer_data_q[i][64*j +: 64] <= arriving[j];
        end
      end
      if (delay3_q.push && write_select_q[i]) begin
        buffer_last_q[i] <= delay3_q.last;
        buffer_slot_q[i] <= delay3_q.slot;
      end
    end

    if (out_load) begin
      out_valid_q <= from_buffer || delay3_q.push;
      out_data_q <= next_data;
      out_last_q <= next_last;
      out_slot_q <= next_slot;
    end
    if (to_buffer) begin
      write_select_q <= {write_select_q[Buffer-2:0], write_select_q[Buffer-1]};
    end
    if (out_load && from_buffer) begin
      read_select_q <= {read_select_q[Buffer-2:0], read_select_q[Buffer-1]};
    end
    buffered_q <= buffered_q + {2'd0, to_buffer} - {2'd0, out_load && from_buffer};

    credit_q <= credit_q + {2'd0, pop} - {2'd0, plan.push};
    if (rst) begin
      out_valid_q <= 1'b0;
      write_select_q <= Buffer'(1);
      read_select_q <= Buffer'(1);
      buffered_q <= '0;
      credit_q <= 3'(Depth);
    end
  end

  // RELEASE
  always_ff @(posedge clk) begin
    release_valid <= pop && m_axis_tlast;
    release_slot <= out_slot_q;
    slot_free <= '0;
    if (pop && m_axis_tlast) begin
      slot_free[out_slot_q[2:1]] <= 1'b1;
    end
    if (rst) begin
      release_valid <= 1'b0;
      slot_free <= '0;
    end
  end

endmodule
