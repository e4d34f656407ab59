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

  localparam int DEPTH = 4;
  localparam logic [2:0] CREDITS = 3'(DSC_CREDITS);

  logic [BANKS-1:0][2:0] count;
  logic [BANKS-1:0][1:0] read_pointer;
  logic [BANKS-1:0][1:0] write_pointer;
  logic [DSC_BITS-1:0]   entry [BANKS][DEPTH];

  // BANK OF EACH PUSH
  logic [1:0][2:0] push_bank;

  assign push_bank[0] = push_data[0][2:0];
  assign push_bank[1] = push_data[1][2:0];

  // WRITES
  // A bank takes at most two writes a cycle: two tokens, or one token and its marker.
  logic [BANKS-1:0][1:0]          writes;
  logic [BANKS-1:0][DSC_BITS-1:0] write_first;
  logic [BANKS-1:0][DSC_BITS-1:0] write_second;
  logic [BANKS-1:0]               room;

  always_comb begin
    logic [DSC_BITS-1:0] marker;
    logic                hit0;
    logic                hit1;
    for (int b = 0; b < BANKS; b++) begin
      marker = '0;
      marker[47] = 1'b1;
      marker[46:44] = 3'(b);
      if (b == 0) begin
        marker[31:0] = end_block_id;
      end else if (b == 1) begin
        marker[15:0] = end_raw_len;
        marker[31:16] = end_comp_len;
        marker[35:32] = end_error;
      end
      hit0 = push_valid[0] & (push_bank[0] == 3'(b));
      hit1 = push_valid[1] & (push_bank[1] == 3'(b));
      writes[b] = 2'(hit0) + 2'(hit1) + 2'(push_end);
      write_first[b] = hit0 ? push_data[0] : (hit1 ? push_data[1] : marker);
      write_second[b] = (hit0 & hit1) ? push_data[1] : marker;
      room[b] = (3'(DEPTH) - count[b]) >= {1'b0, writes[b]};
    end
  end

  assign push_ready = &room;

  logic [BANKS-1:0] write_enable;

  assign write_enable = push_ready ? {BANKS{1'b1}} : {BANKS{1'b0}};

  // CREDITS
  logic [BANKS-1:0][2:0] credit;
  logic [BANKS-1:0]      credit_return;

  // SEND SELECTION
  // Banks are served round robin from the bank after the last one sent.
  logic [BANKS-1:0] ready_one;
  logic [BANKS-1:0] ready_two;
  logic [2:0]       next_bank;
  logic [BANKS-1:0] upper;
  logic [BANKS-1:0] pick_first;
  logic [BANKS-1:0] pick_second;
  logic             same_bank;

  function automatic logic [BANKS-1:0] lowest(logic [BANKS-1:0] request);
    logic [BANKS-1:0] grant;
    logic             seen;
    grant = '0;
    seen = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      grant[b] = request[b] & ~seen;
      seen = seen | request[b];
    end
    return grant;
  endfunction

  always_comb begin
    logic [BANKS-1:0] request_upper;
    logic [BANKS-1:0] rest;
    logic [BANKS-1:0] rest_upper;
    for (int b = 0; b < BANKS; b++) begin
      ready_one[b] = (count[b] != 3'd0) & (credit[b] != 3'd0);
      ready_two[b] = (count[b] >= 3'd2) & (credit[b] >= 3'd2);
      upper[b] = (3'(b) >= next_bank);
    end
    request_upper = ready_one & upper;
    pick_first = (|request_upper) ? lowest(request_upper) : lowest(ready_one);
    rest = ready_one & ~pick_first;
    rest_upper = rest & upper;
    pick_second = (|rest_upper) ? lowest(rest_upper) : lowest(rest);
    same_bank = ~(|pick_second) & (|(pick_first & ready_two));
  end

  logic [BANKS-1:0][DSC_BITS-1:0] head_first;
  logic [BANKS-1:0][DSC_BITS-1:0] head_second;
  logic [DSC_BITS-1:0]            send_first;
  logic [DSC_BITS-1:0]            send_second;
  logic [2:0]                     bank_first;
  logic [2:0]                     bank_second;

  always_comb begin
    send_first = '0;
    send_second = '0;
    bank_first = '0;
    bank_second = '0;
    for (int b = 0; b < BANKS; b++) begin
      head_first[b] = entry[b][read_pointer[b]];
      head_second[b] = entry[b][read_pointer[b] + 2'd1];
      if (pick_first[b]) begin
        send_first = send_first | head_first[b];
        bank_first = bank_first | 3'(b);
      end
      if (pick_second[b]) begin
        send_second = send_second | head_first[b];
        bank_second = bank_second | 3'(b);
      end
    end
    if (same_bank) begin
      send_second = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (pick_first[b]) begin
          send_second = send_second | head_second[b];
        end
      end
      bank_second = bank_first;
    end
  end

  logic [BANKS-1:0][1:0] reads;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      reads[b] = 2'(pick_first[b]) + 2'(pick_second[b]) + 2'(pick_first[b] & same_bank);
    end
  end

  // STATE
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      credit <= {BANKS{CREDITS}};
      credit_return <= '0;
      next_bank <= '0;
      dsc_valid <= '0;
    end else begin
      credit_return <= dsc_credit;
      for (int b = 0; b < BANKS; b++) begin
        count[b] <= count[b] + (write_enable[b] ? 3'(writes[b]) : 3'd0) - 3'(reads[b]);
        read_pointer[b] <= read_pointer[b] + reads[b];
        if (write_enable[b]) begin
          write_pointer[b] <= write_pointer[b] + writes[b];
        end
        credit[b] <= credit[b] - 3'(reads[b]) + 3'(credit_return[b]);
      end
      if (|pick_second) begin
        next_bank <= bank_second + 3'd1;
      end else if (|pick_first) begin
        next_bank <= bank_first + 3'd1;
      end
      dsc_valid <= {(|pick_second) | same_bank, |pick_first};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (write_enable[b] && writes[b] != 2'd0) begin
        entry[b][write_pointer[b]] <= write_first[b];
      end
      if (write_enable[b] && writes[b] == 2'd2) begin
        entry[b][write_pointer[b] + 2'd1] <= write_second[b];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    dsc_data <= {send_second, send_first};
    dsc_bank <= {bank_second, bank_first};
  end

  always_comb begin
    idle = ~(|dsc_valid);
    for (int b = 0; b < BANKS; b++) begin
      idle = idle & (count[b] == 3'd0);
    end
  end

endmodule
