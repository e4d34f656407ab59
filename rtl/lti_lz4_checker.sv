// Block error checks over parsed sequences, and the command queue to the planner.
module lti_lz4_checker
  import lti_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst,

  // BLOCK
  input  logic         block_start,
  input  logic [12:0]  comp_len,
  input  logic [12:0]  raw_len,
  input  logic [9:0]   base_word,
  input  logic [12:0]  stream_bytes,
  output logic         decode_error,     // a decoder error has been found
  output logic [3:0]   decode_code,

  // RECORDS
  output logic         rec_ready,
  input  logic         rec_valid,
  input  logic         rec_lit,
  input  logic [13:0]  rec_lit_len,
  input  logic [12:0]  rec_lit_pos,
  input  logic         rec_match,
  input  logic [15:0]  rec_offset,
  input  logic [13:0]  rec_match_len,
  input  logic [12:0]  rec_match_pos,
  input  logic         rec_match_short,
  input  logic         rec_short,

  // COMMANDS
  output logic         cmd0_valid,
  output logic [78:0]  cmd0,
  output logic         cmd1_valid,
  output logic [78:0]  cmd1,
  output logic         cmd2_valid,
  output logic [78:0]  cmd2,
  output logic [2:0]   cmd_ready,        // whole literal held in the stream buffer
  output logic [2:0]   cmd_ready8,       // eight literal bytes held
  output logic [2:0]   cmd_ready16,      // sixteen literal bytes held
  input  logic [3:0]   cmd_pop           // one-hot count of commands taken
);

  localparam int QUEUE_DEPTH = 5;

  // RECORD REGISTER
  // The parser's record is registered before any arithmetic, so the running count starts from flops.
  logic        in_valid;
  logic        in_lit;
  logic [13:0] in_lit_len;
  logic [12:0] in_lit_pos;
  logic        in_match;
  logic [15:0] in_offset;
  logic [13:0] in_match_len;
  logic [12:0] in_match_pos;
  logic        in_match_short;
  logic        in_short;

  always_ff @(posedge core_clk) begin
    if (core_rst || block_start) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rec_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rec_valid) begin
      in_lit <= rec_lit;
      in_lit_len <= rec_lit_len;
      in_lit_pos <= rec_lit_pos;
      in_match <= rec_match;
      in_offset <= rec_offset;
      in_match_len <= rec_match_len;
      in_match_pos <= rec_match_pos;
      in_match_short <= rec_match_short;
      in_short <= rec_short;
    end
  end

  // RUNNING OUTPUT COUNT
  logic        check_valid;
  logic        check_lit;
  logic [13:0] check_lit_len;
  logic [12:0] check_lit_pos;
  logic        check_match;
  logic [15:0] check_offset;
  logic [3:0]  check_lit_cap;
  logic [3:0]  check_match_cap;
  logic [9:0]  check_back;
  logic [2:0]  check_rot;
  logic        check_ahead_ok;
  logic [12:0] offset_up;
  logic [13:0] check_match_len;
  logic [12:0] check_match_pos;
  logic        check_match_short;
  logic        check_short;
  logic [15:0] out_after_lit;       // n after the literals
  logic [15:0] out_count;
  logic [15:0] out_count_next;
  logic [15:0] lit_add;
  logic [15:0] match_add;

  assign lit_add = in_lit ? 16'(in_lit_len) : 16'd0;
  assign match_add = in_match ? 16'(in_match_len) : 16'd0;
  assign out_count_next = out_count + lit_add + match_add;

  always_ff @(posedge core_clk) begin
    if (core_rst || block_start) begin
      out_count <= '0;
      check_valid <= 1'b0;
    end else begin
      check_valid <= in_valid;
      if (in_valid) begin
        // Counts saturate far above R, which is enough for every comparison below.
        out_count <= out_count_next[15] ? 16'h7FFF : out_count_next;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (in_valid) begin
      check_lit <= in_lit;
      check_lit_len <= in_lit_len;
      check_lit_pos <= in_lit_pos;
      check_match <= in_match;
      check_offset <= in_offset;
      check_lit_cap <= (in_lit_len > 14'd9) ? 4'd9 : in_lit_len[3:0];
      check_match_cap <= (in_match_len > 14'd9) ? 4'd9 : in_match_len[3:0];
      check_back <= offset_up[12:3];
      check_rot <= 3'(16'd0 - in_offset);
      check_ahead_ok <= offset_up[12:3] > ((in_offset[2:0] != 0) ? 10'd2 : 10'd1);
      check_match_len <= in_match_len;
      check_match_pos <= in_match_pos;
      check_match_short <= in_match_short;
      check_short <= in_short;
      out_after_lit <= out_count + lit_add;
    end
  end

  // RULES IN SPECIFICATION ORDER
  logic [15:0] stream_end;
  logic [15:0] lit_stop;
  logic [15:0] lit_out_end;
  logic [15:0] match_out_end;
  logic [15:0] base_pos;
  logic [3:0]  lit_code;
  logic [3:0]  match_code;
  logic        lit_last;
  logic        stopped;

  assign stream_end = 16'(comp_len);
  assign base_pos = {3'b000, base_word, 3'b000};
  assign lit_stop = 16'(check_lit_pos) + 16'(check_lit_len);
  assign lit_out_end = out_after_lit;
  assign match_out_end = out_after_lit + 16'(check_match_len);

  always_comb begin
    lit_code = ERR_NONE;
    lit_last = 1'b0;
    if (check_lit) begin
      if (lit_stop > stream_end) begin
        lit_code = ERR_SHORT;
      end else if (lit_out_end > 16'(raw_len)) begin
        lit_code = ERR_LENGTH;
      end else if (((lit_out_end + 16'd7) & 16'hFFF8) > base_pos + lit_stop) begin
        lit_code = ERR_OVERRUN;
      end else if (lit_stop == stream_end) begin
        lit_last = 1'b1;
        lit_code = (lit_out_end == 16'(raw_len)) ? ERR_NONE : ERR_SHORT;
      end else if (lit_out_end == 16'(raw_len)) begin
        lit_code = ERR_LEFTOVER;
      end
    end
  end

  always_comb begin
    match_code = ERR_NONE;
    if (check_match) begin
      if ((check_offset == 16'd0) || (check_offset > out_after_lit)) begin
        match_code = ERR_OFFSET;
      end else if (check_match_short) begin
        match_code = ERR_SHORT;
      end else if (match_out_end > 16'(raw_len)) begin
        match_code = ERR_LENGTH;
      end else if (((match_out_end + 16'd7) & 16'hFFF8) > base_pos + 16'(check_match_pos)) begin
        match_code = ERR_OVERRUN;
      end
    end
  end

  // COMMAND BUILD
  logic        push;
  logic        cmd_end;
  logic [3:0]  cmd_code;
  logic [12:0] cmd_lit_len;
  logic [12:0] cmd_match_len;
  logic [78:0] cmd_new;
  logic        lit_kept;
  logic        match_kept;
  logic [12:0] lit_end;

  // Source word distance and rotation of the offset, ready with the record
  assign offset_up = in_offset[12:0] + 13'd7;

  always_comb begin
    cmd_end = 1'b0;
    cmd_code = ERR_NONE;
    cmd_lit_len = check_lit ? check_lit_len[12:0] : 13'd0;
    cmd_match_len = check_match ? check_match_len[12:0] : 13'd0;
    if (check_short) begin
      cmd_end = 1'b1;
      cmd_code = ERR_SHORT;
      cmd_lit_len = '0;
      cmd_match_len = '0;
    end else if (lit_code != ERR_NONE || lit_last) begin
      cmd_end = 1'b1;
      cmd_code = lit_code;
      cmd_match_len = '0;
      if (lit_code != ERR_NONE) begin
        cmd_lit_len = '0;
      end
    end else if (match_code != ERR_NONE) begin
      cmd_end = 1'b1;
      cmd_code = match_code;
      cmd_match_len = '0;
    end
    push = check_valid && !stopped && (cmd_end || cmd_lit_len != 0 || cmd_match_len != 0);
    lit_kept = check_lit && !check_short && lit_code == ERR_NONE;
    match_kept = check_match && !check_short && lit_code == ERR_NONE && !lit_last && match_code == ERR_NONE;
    lit_end = lit_kept ? lit_stop[12:0] : check_lit_pos;
    // Fields: end, literal length and position, match length, replicate flag, distance, words back,
    // rotation, next source word readable a word early, both lengths capped at 9, literal end.
    cmd_new = {cmd_end,
               cmd_lit_len,
               check_lit_pos,
               cmd_match_len,
               check_offset < 16'd8,
               check_offset[2:0],
               check_back,
               check_rot,
               check_ahead_ok,
               lit_kept ? check_lit_cap : 4'd0,
               match_kept ? check_match_cap : 4'd0,
               lit_end};
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || block_start) begin
      stopped <= 1'b0;
      decode_error <= 1'b0;
      decode_code <= ERR_NONE;
    end else if (push && cmd_end) begin
      stopped <= 1'b1;
      decode_error <= cmd_code != ERR_NONE;
      decode_code <= cmd_code;
    end
  end

  // COMMAND QUEUE
  // The queue shifts toward entry 0, so the planner reads its three head commands straight from
  // flops. The pop count arrives late, so each entry's two candidates are chosen from the count first.
  logic [78:0] entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] ready;
  logic [QUEUE_DEPTH-1:0] ready8;
  logic [QUEUE_DEPTH-1:0] ready16;
  logic [2:0]  count;
  logic [2:0]  count_after [4];
  logic [2:0]  count_push [4];
  logic [78:0] shift_entry [QUEUE_DEPTH][4];
  logic [2:0]  shift_ready [QUEUE_DEPTH][4];

  assign rec_ready = (count + 3'(check_valid) + 3'(in_valid)) < 3'(QUEUE_DEPTH);
  assign cmd0_valid = count != 0;
  assign cmd1_valid = count > 1;
  assign cmd2_valid = count > 2;
  assign cmd0 = entry[0];
  assign cmd1 = entry[1];
  assign cmd2 = entry[2];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      cmd_ready[i] = ready[i];
      cmd_ready8[i] = ready8[i];
      cmd_ready16[i] = ready16[i];
    end
  end

  // Literal availability is worked out a cycle late from the stored positions, which is safe
  // because the stream buffer only grows within a block. A new entry takes its flags from the
  // record's whole literal, which can only read late for a command that ends with an error.
  logic [2:0]  new_ready;

  assign new_ready = {{3'b000, stream_bytes} >= 16'(check_lit_pos) + 16'd16,
                      {3'b000, stream_bytes} >= 16'(check_lit_pos) + 16'd8,
                      {3'b000, stream_bytes} >= lit_stop};

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      count_after[p] = count - 3'(p);
      count_push[p] = count - 3'(p) + 3'd1;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (i + p >= QUEUE_DEPTH || 3'(i + p) >= count) begin
          shift_entry[i][p] = cmd_new;
          shift_ready[i][p] = new_ready;
        end else begin
          shift_entry[i][p] = entry[i + p];
          shift_ready[i][p] = {{1'b0, stream_bytes} >= {1'b0, entry[i + p][64:52]} + 14'd16,
                               {1'b0, stream_bytes} >= {1'b0, entry[i + p][64:52]} + 14'd8,
                               stream_bytes >= entry[i + p][12:0]};
        end
      end
    end
  end

  logic [2:0]  count_next;
  logic [78:0] entry_next [QUEUE_DEPTH];
  logic [2:0]  ready_next [QUEUE_DEPTH];

  always_comb begin
    count_next = '0;
    for (int p = 0; p < 4; p++) begin
      count_next = count_next | ({3{cmd_pop[p]}} & (push ? count_push[p] : count_after[p]));
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry_next[i] = '0;
      ready_next[i] = '0;
      for (int p = 0; p < 4; p++) begin
        entry_next[i] = entry_next[i] | ({79{cmd_pop[p]}} & shift_entry[i][p]);
        ready_next[i] = ready_next[i] | ({3{cmd_pop[p]}} & shift_ready[i][p]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || block_start) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry[i] <= entry_next[i];
      {ready16[i], ready8[i], ready[i]} <= ready_next[i];
    end
  end

endmodule
