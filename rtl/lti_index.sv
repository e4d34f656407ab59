// Index partition: eight Bloom and posting banks and the index stream emitter.
module lti_index
  import lti_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst,        // synchronous, active high

  // INSERTS
  input  logic [7:0]   ins_valid,       // per physical bank
  input  logic [15:0]  ins_lane,        // two bits per physical bank
  input  logic [383:0] ins_data,        // one descriptor per physical bank
  output logic [31:0]  ins_credit,      // bit 4 * bank + lane: one queue entry freed

  // INDEX STREAM
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast,

  // STATUS
  output logic [3:0]   sts_slot_free,   // one slot credit back to each lane
  output logic [7:0]   sts_drop,        // one record dropped, per physical bank
  output logic         sts_idle,

  // SCAN
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int Slots = LANES * SLOT_CREDITS;

  // RESET TREE
  // The port lands in one flop beside its pin and reaches the units through one flop per unit,
  // so every unit leaves reset in the same cycle, two edges after core_rst falls.
  logic             reset_port_q;
  logic [BANKS-1:0] bank_rst;
  logic             slot_rst;
  logic             emit_rst;

  always_ff @(posedge core_clk) begin
    reset_port_q <= core_rst;
  end

  for (genvar p = 0; p < BANKS; p++) begin : g_bank_reset
    (* keep *) always_ff @(posedge core_clk) bank_rst[p] <= reset_port_q;
  end

  (* keep *) always_ff @(posedge core_clk) slot_rst <= reset_port_q;
  (* keep *) always_ff @(posedge core_clk) emit_rst <= reset_port_q;

  // INPUT REGISTERS
  // Each bank follows the slot of every lane at its port, so the slot of an arrival leaves a
  // flop with the descriptor. A marker moves the lane to its other slot for the descriptors
  // behind it.
  logic [BANKS-1:0]    ins_valid_q;
  logic [2*BANKS-1:0]  ins_lane_q;
  logic [48*BANKS-1:0] ins_data_q;
  logic [LANES-1:0]    port_current_q [BANKS];
  logic [2:0]          bank_slot [BANKS];
  logic [Slots-1:0]    arrival_q [BANKS];   // one-hot slot of a valid arrival

  logic [BANKS-1:0]    port_side;            // current slot of the arriving lane
  // The side is an AND-OR of the four lanes, so the port reaches the slot flop through one
  // select and the flop needs no enable.
  always_comb begin
    for (int p = 0; p < BANKS; p++) begin
      port_side[p] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        port_side[p] = port_side[p] || (ins_lane[2*p +: 2] == 2'(l) && port_current_q[p][l]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    ins_valid_q <= ins_valid;
    ins_lane_q <= ins_lane;
    ins_data_q <= ins_data;
    for (int p = 0; p < BANKS; p++) begin
      bank_slot[p] <= {ins_lane[2*p +: 2], port_side[p]};
      for (int l = 0; l < LANES; l++) begin
        if (ins_lane[2*p +: 2] == 2'(l)) begin
          arrival_q[p] <= '0;
          arrival_q[p][2*l] <= ins_valid[p] && !port_current_q[p][l];
          arrival_q[p][2*l+1] <= ins_valid[p] && port_current_q[p][l];
          if (ins_valid[p] && ins_data[48*p+47]) begin
            port_current_q[p][l] <= !port_current_q[p][l];
          end
        end
      end
      if (bank_rst[p]) begin
        ins_valid_q[p] <= 1'b0;
        port_current_q[p] <= '0;
        arrival_q[p] <= '0;
      end
    end
  end

  // RELEASE COPIES
  // Every bank and the slot logic take the emitter's release through a flop of their own, so the
  // wire across the core has a cycle to itself. The emitter clears its own slot state a cycle
  // late to match. The bank copies of the slot load only with a release and clear with the bank's
  // reset, because synthesis merged plain copies into one flop despite the keep attribute.
  logic               release_valid;
  logic [2:0]         release_slot;
  logic [BANKS-1:0]   bank_release_valid;
  logic [2:0]         bank_release_slot [BANKS];
  logic               slot_release_valid;
  logic [2:0]         slot_release_slot;

  for (genvar p = 0; p < BANKS; p++) begin : g_bank_release
    (* keep *) always_ff @(posedge core_clk) begin
      bank_release_valid[p] <= release_valid && !bank_rst[p];
      if (release_valid) begin
        bank_release_slot[p] <= release_slot;
      end
      if (bank_rst[p]) begin
        bank_release_slot[p] <= '0;
      end
    end
  end

  (* keep *) always_ff @(posedge core_clk) begin
    slot_release_valid <= release_valid && !slot_rst;
    slot_release_slot <= release_slot;
  end

  // BANKS
  logic [7:0]         bank_done [BANKS];
  logic [BANKS-1:0]   bank_drop;
  logic [2:0]         bank_drop_slot [BANKS];
  logic [10*BANKS-1:0] emit_kept;
  logic [64*BANKS-1:0] read_word;
  logic [63:0]        reserve_mask;
  logic [Slots-1:0]   open_q;
  logic [Slots-1:0]   opening;
  logic [Slots-1:0]   released;
  logic               finish_valid;
  logic [2:0]         finish_slot;
  logic               finish_pick;
  logic [2:0]         finish_pick_slot;
  logic [Slots-1:0]   finished_q;
  logic [2:0]         emit_slot;
  logic               walk_start;
  logic [BANKS-1:0]   bloom_read;
  logic [5:0]         bloom_row;
  logic [BANKS-1:0]   post_read;
  logic [BANKS-1:0]   post_waiting;

  for (genvar p = 0; p < BANKS; p++) begin : g_bank
    lti_index_bank u_bank (
      .clk           (core_clk),
      .rst           (bank_rst[p]),
      .ins_valid     (ins_valid_q[p]),
      .ins_lane      (ins_lane_q[2*p +: 2]),
      .ins_data      (ins_data_q[48*p+3 +: 45]),
      .ins_slot      (bank_slot[p]),
      .ins_credit    (ins_credit[4*p +: 4]),
      .reserve_mask  (reserve_mask),
      .arrival       (arrival_q[p]),
      .opening       (opening),
      .finish_pick   (finish_pick),
      .finish_pick_slot (finish_pick_slot),
      .finished      (finished_q),
      .done          (bank_done[p]),
      .drop          (bank_drop[p]),
      .drop_slot     (bank_drop_slot[p]),
      .emit_slot     (emit_slot),
      .emit_kept     (emit_kept[10*p +: 10]),
      .walk_start    (walk_start),
      .bloom_read    (bloom_read[p]),
      .bloom_row     (bloom_row),
      .post_read     (post_read[p]),
      .post_waiting  (post_waiting[p]),
      .read_word     (read_word[64*p +: 64]),
      .release_valid (bank_release_valid[p]),
      .release_slot  (bank_release_slot[p])
    );
  end

  assign sts_drop = bank_drop;

  // SLOT OPENING AND AGE
  // A slot opens with its first descriptor in any bank. Slots that open in the
  // same cycle are ordered by slot number.
  logic [Slots-1:0] older_q [Slots];   // [a][b], a < b: a opened first

  always_comb begin
    opening = '0;
    released = '0;
    for (int s = 0; s < Slots; s++) begin
      for (int p = 0; p < BANKS; p++) begin
        opening[s] = opening[s] | arrival_q[p][s];
      end
      opening[s] = opening[s] && !open_q[s];
    end
    if (slot_release_valid) begin
      released[slot_release_slot] = 1'b1;
    end
  end

  // FINISHED SLOTS
  // One slot finishes per cycle, so each bank's page reserve sees one finish
  // at a time. A slot also waits for the older slot of its lane: a bank can
  // pass the newer block's end marker while the older block's last record
  // still waits for the posting port, and the lane's next block reuses the
  // slot that is released first. The finish is chosen a cycle ahead and takes
  // effect here and in the banks at the same edge.
  logic [Slots-1:0] all_done_q;

  always_comb begin
    finish_pick = 1'b0;
    finish_pick_slot = '0;
    for (int s = Slots - 1; s >= 0; s--) begin
      logic sibling_older;
      logic pending;
      sibling_older = s % 2 == 0 ? !older_q[s][s+1] : older_q[s-1][s];
      pending = finish_valid && finish_slot == 3'(s);
      if (all_done_q[s] && !finished_q[s] && !pending
          && !(open_q[s^1] && !finished_q[s^1] && sibling_older)) begin
        finish_pick = 1'b1;
        finish_pick_slot = 3'(s);
      end
    end
  end

  // NEXT SLOT STATE
  logic [Slots-1:0] open_next;
  logic [Slots-1:0] finished_next;
  logic [Slots-1:0] older_next [Slots];

  always_comb begin
    open_next = (open_q | opening) & ~released;
    for (int s = 0; s < Slots; s++) begin
      finished_next[s] = (finished_q[s] || (finish_valid && finish_slot == 3'(s))) && !released[s];
    end
    for (int a = 0; a < Slots; a++) begin
      older_next[a] = older_q[a];
      for (int b = a + 1; b < Slots; b++) begin
        if (opening[b]) begin
          older_next[a][b] = 1'b1;
        end else if (opening[a]) begin
          older_next[a][b] = 1'b0;
        end
      end
    end
  end

  // PAGE RESERVE MASK
  // Bit 8s+j is set when slot j counts against slot s: j is open, unfinished
  // and older. For a slot not yet open, every open slot counts. The mask is
  // registered from the next slot state, so the banks get it from a flop.
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < Slots; s++) begin
      for (int j = 0; j < Slots; j++) begin
        logic older;
        older = j < s ? older_next[j][s] : !older_next[s][j];
        reserve_mask[8*s+j] <= j != s && open_next[j] && !finished_next[j] && (!open_next[s] || older);
      end
    end
    if (slot_rst) begin
      reserve_mask <= '0;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int a = 0; a < Slots; a++) begin
      older_q[a] <= older_next[a];
    end
    open_q <= open_next;
    sts_idle <= (open_q | opening) == '0;
    finished_q <= finished_next;
    finish_valid <= finish_pick;
    finish_slot <= finish_pick_slot;
    for (int s = 0; s < Slots; s++) begin
      logic all_done;
      all_done = 1'b1;
      for (int p = 0; p < BANKS; p++) begin
        all_done = all_done && bank_done[p][s];
      end
      all_done_q[s] <= all_done && !released[s];
    end
    if (slot_rst) begin
      open_q <= '0;
      sts_idle <= 1'b1;
      all_done_q <= '0;
      finished_q <= '0;
      finish_valid <= 1'b0;
    end
  end

  // BLOCK FIELDS FROM THE END MARKERS
  logic [31:0] block_id_q [Slots];
  logic [15:0] raw_length_q [Slots];
  logic [15:0] comp_length_q [Slots];
  logic [3:0]  error_q [Slots];
  logic [15:0] dropped_q [Slots];

  // Lane l's logical bank 0 lands on physical bank l and logical bank 1 on
  // physical bank l ^ 1, so each field of a slot has one source bank.
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < Slots; s++) begin
      logic [3:0]  id_head;
      logic [31:0] id_value;
      logic [3:0]  length_head;
      logic [35:0] length_value;
      id_head = ins_data_q[48*(s/2)+44 +: 4];
      id_value = ins_data_q[48*(s/2) +: 32];
      length_head = ins_data_q[48*((s/2)^1)+44 +: 4];
      length_value = ins_data_q[48*((s/2)^1) +: 36];
      if (arrival_q[s/2][s] && id_head == 4'b1000) begin
        block_id_q[s] <= id_value;
      end
      if (arrival_q[(s/2)^1][s] && length_head == 4'b1001) begin
        raw_length_q[s] <= length_value[15:0];
        comp_length_q[s] <= length_value[31:16];
        error_q[s] <= length_value[35:32];
      end
    end
    for (int s = 0; s < Slots; s++) begin
      logic [3:0] drops;
      drops = '0;
      for (int p = 0; p < BANKS; p++) begin
        if (bank_drop[p] && bank_drop_slot[p] == 3'(s)) begin
          drops = drops + 4'd1;
        end
      end
      dropped_q[s] <= released[s] ? 16'd0 : dropped_q[s] + {12'd0, drops};
      if (slot_rst) begin
        dropped_q[s] <= 16'd0;
      end
    end
  end

  // EMITTER
  // The fields of the selected slot are registered here, a cycle before the emitter loads them.
  logic [31:0] emit_block_id_q;
  logic [15:0] emit_raw_length_q;
  logic [15:0] emit_comp_length_q;
  logic [3:0]  emit_error_q;
  logic [15:0] emit_dropped_q;

  always_ff @(posedge core_clk) begin
    emit_block_id_q <= block_id_q[emit_slot];
    emit_raw_length_q <= raw_length_q[emit_slot];
    emit_comp_length_q <= comp_length_q[emit_slot];
    emit_error_q <= error_q[emit_slot];
    emit_dropped_q <= dropped_q[emit_slot];
  end

  lti_emitter u_emitter (
    .clk           (core_clk),
    .rst           (emit_rst),
    .finished      (finished_q),
    .slot          (emit_slot),
    .block_id      (emit_block_id_q),
    .raw_length    (emit_raw_length_q),
    .comp_length   (emit_comp_length_q),
    .error         (emit_error_q),
    .dropped       (emit_dropped_q),
    .kept          (emit_kept),
    .walk_start    (walk_start),
    .bloom_read    (bloom_read),
    .bloom_row     (bloom_row),
    .post_read     (post_read),
    .post_waiting  (post_waiting),
    .bank_word     (read_word),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .slot_free     (sts_slot_free)
  );

  // SCAN
  // The chains are stitched at synthesis, so the RTL leaves them open.
  assign scan_out = '0;

endmodule
