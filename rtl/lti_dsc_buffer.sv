// Descriptor buffers: one FIFO per logical bank, sent two a cycle against per-bank credits.
module lti_dsc_buffer
  import lti_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst,

  // PUSH
  input  logic [1:0]               push_valid,     // tokens, push 0 first
  input  logic [1:0][DSC_BITS-1:0] push_data,
  input  logic                     push_end,       // end markers to every bank, after the tokens
  input  logic [31:0]              end_block_id,
  input  logic [15:0]              end_raw_len,
  input  logic [15:0]              end_comp_len,
  input  logic [3:0]               end_error,
  output logic                     push_ready,

  // DESCRIPTORS
  output logic [1:0]               dsc_valid,
  output logic [5:0]               dsc_bank,
  output logic [95:0]              dsc_data,
  input  logic [7:0]               dsc_credit,

  output logic                     idle
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = $clog2(DEPTH);

  // An entry leaves out the three bits that name its own bank: hash[2:0] of a token, and bits 46:44
  // of a marker. They are put back from the bank number as the entry is sent.
  localparam int ENTRY_BITS = DSC_BITS - 3;

  // Fill levels and credits are thermometer coded: bit k is set while more than k are held.
  logic [BANKS-1:0][DEPTH-1:0] level;
  logic [BANKS-1:0][DEPTH-1:0] read_select;   // one-hot head entry
  logic [BANKS-1:0][POINTER_BITS-1:0] write_pointer;

  // Entries are held inverted. The library's flops have only an inverted output, so the hold term
  // takes it directly and each entry bit maps to one AOI gate instead of two.
  logic [BANKS-1:0][DEPTH-1:0][ENTRY_BITS-1:0] entry_inverted;

  // BANK OF EACH PUSH
  logic [1:0][2:0] push_bank;

  assign push_bank[0] = push_data[0][2:0];
  assign push_bank[1] = push_data[1][2:0];

  // WRITES
  // A bank takes at most two writes a cycle: two tokens, or one token and its marker. Every entry
  // picks its own source, so a write is a single and-or level on the entry.
  logic [BANKS-1:0][1:0]            writes;
  logic [BANKS-1:0][ENTRY_BITS-1:0] marker;
  logic [BANKS-1:0][DEPTH-1:0]      take_token0;
  logic [BANKS-1:0][DEPTH-1:0]      take_token1;
  logic [BANKS-1:0][DEPTH-1:0]      take_marker;
  logic [BANKS-1:0][DEPTH-1:0]      keep;
  logic [1:0][ENTRY_BITS-1:0]       token_entry;

  assign token_entry[0] = {1'b0, push_data[0][DSC_BITS-2:3]};
  assign token_entry[1] = {1'b0, push_data[1][DSC_BITS-2:3]};

  // A free slot is written whether or not the push goes ahead, so the data does not wait for it.
  always_comb begin
    logic hit0;
    logic hit1;
    logic first_free;
    logic second_free;
    logic at_first;
    logic at_second;
    for (int b = 0; b < BANKS; b++) begin
      marker[b] = '0;
      marker[b][ENTRY_BITS-1] = 1'b1;
      if (b == 0) begin
        marker[b][31:0] = end_block_id;
      end else if (b == 1) begin
        marker[b][15:0] = end_raw_len;
        marker[b][31:16] = end_comp_len;
        marker[b][35:32] = end_error;
      end
      hit0 = push_valid[0] & (push_bank[0] == 3'(b));
      hit1 = push_valid[1] & (push_bank[1] == 3'(b));
      writes[b] = 2'(hit0) + 2'(hit1) + 2'(push_end);
      first_free = (writes[b] != 2'd0) & ~level[b][DEPTH-1];
      second_free = (writes[b] == 2'd2) & ~level[b][DEPTH-2];
      for (int i = 0; i < DEPTH; i++) begin
        at_first = first_free & (write_pointer[b] == POINTER_BITS'(i));
        at_second = second_free & (write_pointer[b] + POINTER_BITS'(1) == POINTER_BITS'(i));
        take_token0[b][i] = at_first & hit0;
        take_token1[b][i] = (at_first & ~hit0 & hit1) | (at_second & hit0 & hit1);
        take_marker[b][i] = (at_first & ~hit0 & ~hit1) | (at_second & ~(hit0 & hit1));
        keep[b][i] = ~(at_first | at_second);
      end
    end
  end

  // READY
  // Each push looks up the room in its own bank, so the bank bits only steer two small selects.
  // A push needs two free entries when its bank also takes the other token or the marker.
  logic [BANKS-1:0] full;
  logic [BANKS-1:0] nearly_full;
  logic             same_bank;
  logic [1:0]       need_two;
  logic [1:0]       refused;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      full[b] = level[b][DEPTH-1];
      nearly_full[b] = level[b][DEPTH-2];
    end
  end

  assign same_bank = (push_bank[0] == push_bank[1]);
  assign need_two[0] = push_end | (push_valid[1] & same_bank);
  assign need_two[1] = push_end | (push_valid[0] & same_bank);

  always_comb begin
    logic short_room;
    for (int u = 0; u < 2; u++) begin
      short_room = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (push_bank[u] == 3'(b)) begin
          short_room = need_two[u] ? nearly_full[b] : full[b];
        end
      end
      refused[u] = push_valid[u] & short_room;
    end
  end

  assign push_ready = ~(|refused) & ~(push_end & (|full));

  // CREDITS
  logic [BANKS-1:0][DSC_CREDITS-1:0] credit;
  logic [BANKS-1:0]      credit_return;

  // SEND SELECTION
  // Banks are served round robin from the bank after the last one sent, one descriptor per bank
  // and cycle. Two entries per bank over the credit round trip already limit a bank to less. The
  // round's start is kept as a mask of the banks at or after it, so both picks are made side by
  // side from the requests above and below it.
  logic [BANKS-1:0] ready;
  logic [BANKS-1:0] upper;
  logic [BANKS-1:0] pick_first;
  logic [BANKS-1:0] pick_second;

  function automatic logic [BANKS-1:0] lowest(logic [BANKS-1:0] request);
    logic [BANKS-1:0] below;
    below[0] = 1'b0;
    for (int b = 1; b < BANKS; b++) begin
      below[b] = below[b-1] | request[b-1];
    end
    return request & ~below;
  endfunction

  function automatic logic [BANKS-1:0] second_lowest(logic [BANKS-1:0] request);
    logic [BANKS-1:0] below_one;
    logic [BANKS-1:0] below_two;
    below_one[0] = 1'b0;
    below_two[0] = 1'b0;
    for (int b = 1; b < BANKS; b++) begin
      below_one[b] = below_one[b-1] | request[b-1];
      below_two[b] = below_two[b-1] | (below_one[b-1] & request[b-1]);
    end
    return request & below_one & ~below_two;
  endfunction

  function automatic logic [BANKS-1:0] after(logic [BANKS-1:0] sent_bank);
    logic [BANKS-1:0] mask;
    mask[0] = 1'b0;
    for (int b = 1; b < BANKS; b++) begin
      mask[b] = mask[b-1] | sent_bank[b-1];
    end
    return mask;
  endfunction

  always_comb begin
    logic [BANKS-1:0] high;
    logic [BANKS-1:0] low;
    logic             high_any;
    logic             high_two;
    for (int b = 0; b < BANKS; b++) begin
      ready[b] = level[b][0] & credit[b][0];
    end
    high = ready & upper;
    low = ready & ~upper;
    high_any = |high;
    high_two = |second_lowest(high);
    pick_first = high_any ? lowest(high) : lowest(low);
    if (high_two) begin
      pick_second = second_lowest(high);
    end else if (high_any) begin
      pick_second = lowest(low);
    end else begin
      pick_second = second_lowest(low);
    end
  end

  logic [BANKS-1:0]      sent;
  logic [ENTRY_BITS-1:0] send_first;
  logic [ENTRY_BITS-1:0] send_second;
  logic [2:0]            bank_first;
  logic [2:0]            bank_second;

  assign sent = pick_first | pick_second;

  always_comb begin
    logic [ENTRY_BITS-1:0] head;
    send_first = '0;
    send_second = '0;
    bank_first = '0;
    bank_second = '0;
    for (int b = 0; b < BANKS; b++) begin
      head = '0;
      for (int i = 0; i < DEPTH; i++) begin
        head = head | ({ENTRY_BITS{read_select[b][i]}} & ~entry_inverted[b][i]);
      end
      if (pick_first[b]) begin
        send_first = send_first | head;
        bank_first = bank_first | 3'(b);
      end
      if (pick_second[b]) begin
        send_second = send_second | head;
        bank_second = bank_second | 3'(b);
      end
    end
  end

  // STATE
  // Every outcome of the writes and the send is prepared, so the ready and the pick only select.
  logic [BANKS-1:0][DEPTH-1:0] level_taken;
  logic [BANKS-1:0][DEPTH-1:0] level_refused;

  always_comb begin
    logic [DEPTH-1:0] grown;
    for (int b = 0; b < BANKS; b++) begin
      grown = level[b];
      if (writes[b] == 2'd1) begin
        grown = {level[b][DEPTH-2:0], 1'b1};
      end
      if (writes[b] == 2'd2) begin
        grown = {level[b][DEPTH-3:0], 2'b11};
      end
      level_taken[b] = sent[b] ? {1'b0, grown[DEPTH-1:1]} : grown;
      level_refused[b] = sent[b] ? {1'b0, level[b][DEPTH-1:1]} : level[b];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      level <= '0;
      for (int b = 0; b < BANKS; b++) begin
        read_select[b] <= DEPTH'(1);
      end
      write_pointer <= '0;
      credit <= '1;
      credit_return <= '0;
      upper <= '1;
      dsc_valid <= '0;
    end else begin
      credit_return <= dsc_credit;
      for (int b = 0; b < BANKS; b++) begin
        level[b] <= push_ready ? level_taken[b] : level_refused[b];
        if (sent[b]) begin
          read_select[b] <= {read_select[b][DEPTH-2:0], read_select[b][DEPTH-1]};
        end
        if (push_ready) begin
          write_pointer[b] <= write_pointer[b] + POINTER_BITS'(writes[b]);
        end
        if (sent[b] && !credit_return[b]) begin
          credit[b] <= {1'b0, credit[b][DSC_CREDITS-1:1]};
        end else if (!sent[b] && credit_return[b]) begin
          credit[b] <= {credit[b][DSC_CREDITS-2:0], 1'b1};
        end
      end
      if (|pick_second) begin
        upper <= after(pick_second);
      end else if (|pick_first) begin
        upper <= after(pick_first);
      end
      dsc_valid <= {|pick_second, |pick_first};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_inverted[b][i] <= ~(({ENTRY_BITS{keep[b][i]}} & ~entry_inverted[b][i])
                                | ({ENTRY_BITS{take_token0[b][i]}} & token_entry[0])
                                | ({ENTRY_BITS{take_token1[b][i]}} & token_entry[1])
                                | ({ENTRY_BITS{take_marker[b][i]}} & marker[b]));
      end
    end
  end

  function automatic logic [DSC_BITS-1:0] expand(logic [ENTRY_BITS-1:0] stored, logic [2:0] bank);
    if (stored[ENTRY_BITS-1]) begin
      return {1'b1, bank, stored[ENTRY_BITS-2:0]};
    end
    return {1'b0, stored[ENTRY_BITS-2:0], bank};
  endfunction

  always_ff @(posedge core_clk) begin
    dsc_data <= {expand(send_second, bank_second), expand(send_first, bank_first)};
    dsc_bank <= {bank_second, bank_first};
  end

  always_comb begin
    idle = ~(|dsc_valid);
    for (int b = 0; b < BANKS; b++) begin
      idle = idle & ~level[b][0];
    end
  end

endmodule
