// One index bank: lane insert queues, page rules, Bloom and posting macros.
module lti_index_bank
  import lti_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // INSERTS
  input  logic        ins_valid,
  input  logic [1:0]  ins_lane,
  input  logic [47:3] ins_data,
  input  logic [2:0]  ins_slot,            // slot of the descriptor now at the input
  output logic [3:0]  ins_credit,

  // SLOT STATE
  input  logic [63:0] reserve_mask,        // bit 8s+j: slot j is older than slot s and unfinished
  input  logic [7:0]  arrival,             // one-hot slot of this bank's arrival
  input  logic [7:0]  opening,             // slots whose first descriptor is at an input, registered only
  input  logic        finish_pick,         // a slot finishes at the next edge
  input  logic [2:0]  finish_pick_slot,
  input  logic [7:0]  finished,
  output logic [7:0]  done,                // end marker seen and every record written
  output logic        drop,
  output logic [2:0]  drop_slot,

  // EMITTER
  input  logic [2:0]  emit_slot,
  output logic [9:0]  emit_kept,
  input  logic        walk_start,
  input  logic        bloom_read,
  input  logic [5:0]  bloom_row,
  input  logic        post_read,
  output logic        post_waiting,        // a record waits for the posting port
  output logic [63:0] read_word,           // Bloom or posting word, three cycles after the request
  input  logic        release_valid,
  input  logic [2:0]  release_slot
);

  localparam int Slots = LANES * SLOT_CREDITS;

  // LANE QUEUES
  logic [45:0]      arrival_entry;
  logic [LANES-1:0] head_valid;
  logic [45:0]      head_entry [LANES];
  logic [LANES-1:0] grant;

  assign arrival_entry = {ins_data[47], ins_slot[0], ins_data[31:3], ins_data[44], ins_data[46:45], ins_data[43:32]};

  for (genvar l = 0; l < LANES; l++) begin : g_queue
    lti_insert_queue u_queue (
      .clk        (clk),
      .rst        (rst),
      .push       (ins_valid && ins_lane == l),
      .push_entry (arrival_entry),
      .pop        (grant[l]),
      .head_valid (head_valid[l]),
      .head_entry (head_entry[l])
    );
  end

  always_ff @(posedge clk) begin
    ins_credit <= grant;
    if (rst) begin
      ins_credit <= '0;
    end
  end

  // PAGE POOL
  logic        alloc;
  logic [7:0]  alloc_slots;                // one-hot slot of this cycle's page take
  logic [4:0]  alloc_page;
  logic [5:0]  free_count;
  logic [47:0] held_flat;
  logic [39:0] tail_flat;
  logic [7:0]  walk_address;

  lti_page_pool u_pool (
    .clk           (clk),
    .rst           (rst),
    .alloc_slots   (alloc_slots),
    .alloc_page    (alloc_page),
    .free_count    (free_count),
    .held          (held_flat),
    .tail          (tail_flat),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .walk_start    (walk_start),
    .walk_slot     (emit_slot),
    .walk_step     (post_read),
    .walk_address  (walk_address)
  );

  // RESERVE FOR OLDER BLOCKS
  // reserve_q[s] is the sum of the shortfalls of the unfinished slots older than
  // s, and total_effective the sum over every open unfinished slot. Both are kept exact
  // by events, because a page take, a finish and an opening each change one slot.
  logic [5:0]       held [Slots];
  logic [3:0]       shortfall [Slots];
  logic [5:0]       reserve_q [Slots];
  logic [6:0]       total_q;
  logic [Slots-1:0] allow_q;               // the slot may take a page this cycle
  logic             finished_holds;        // next cycle: a finished slot holds pages
  logic             take_lowers;
  logic [Slots-1:0] lower;                 // the take shrinks the reserve of slot s
  logic [3:0]       finish_shortfall;

  logic [Slots-1:0] finish_q;              // one-hot slot that finishes this cycle

  // The index chooses the finish a cycle ahead, and every bank registers it as one-hot bits of its
  // own, so the shortfall select does not wait for a decode across the core.
  always_ff @(posedge clk) begin
    for (int s = 0; s < Slots; s++) begin
      finish_q[s] <= finish_pick && finish_pick_slot == 3'(s);
    end
    if (rst) begin
      finish_q <= '0;
    end
  end

  always_comb begin
    finished_holds = 1'b0;
    finish_shortfall = 4'd0;
    for (int s = 0; s < Slots; s++) begin
      held[s] = held_flat[6*s +: 6];
      shortfall[s] = held[s] >= 6'(STALL_PAGES) ? 4'd0 : 4'(STALL_PAGES - held[s]);
      if ((finished[s] || finish_q[s]) && held[s] != 6'd0) begin
        finished_holds = 1'b1;
      end
      finish_shortfall = finish_shortfall | ({4{finish_q[s]}} & shortfall[s]);
    end
  end

  // FINISHED PAGES
  // A finish and a release are the only changes to the count, so the late grant does not reach it,
  // and the permission adds it to the free count from flops. The pages of a slot that finishes this
  // cycle count from the next cycle on.
  logic [5:0] finish_held;
  logic [5:0] release_held;
  logic [5:0] finished_pages_q;            // pages of finished slots
  logic [5:0] avail;                       // free pages plus the pages of finished slots

  always_comb begin
    finish_held = '0;
    for (int s = 0; s < Slots; s++) begin
      finish_held = finish_held | ({6{finish_q[s]}} & held[s]);
    end
    release_held = release_valid ? held[release_slot] : 6'd0;
    avail = free_count + finished_pages_q;
  end

  always_ff @(posedge clk) begin
    finished_pages_q <= finished_pages_q + finish_held - release_held;
    if (rst) begin
      finished_pages_q <= '0;
    end
  end

  // OPENINGS
  // The opening vector is an OR over all eight banks, so it crosses the core and reaches the bank
  // only through flops. An arrival that opens a slot here is seen at once from this bank's own
  // input flop. The bank learns of an opening in another bank a cycle later (opened_q), and the
  // slot's reserve is then formed from the total and the lower lanes that opened with it, which
  // equals the reserve it would have held since the opening. The bank has no record of that slot
  // before then, because its own arrival would have opened it here.
  //
  // A lane opens at most one of its two slots in a cycle. Its newer slot gets descriptors in a
  // bank only behind the older slot's end marker there, and that marker opened the older slot if
  // nothing did before, so the older slot is still open. Openings in one cycle are ranked by lane.
  logic [Slots-1:0] own_opening;
  logic [Slots-1:0] open_q;                // copy of the index's open slots
  logic [Slots-1:0] opened_q;              // slots that opened in the last cycle, in any bank
  logic [LANES-1:0] lane_opening;
  logic [2:0]       opened_count;          // slots that opened in the last cycle
  logic [LANES-1:0] lane_opened;
  logic [5:0]       opened_reserve [LANES];
  logic [LANES-1:0] lower_opening;         // a lower lane opens a slot in any bank
  logic [6:0]       total_effective;

  always_comb begin
    own_opening = arrival & ~open_q;
    for (int l = 0; l < LANES; l++) begin
      lane_opening[l] = opening[2*l] || opening[2*l+1];
      lane_opened[l] = opened_q[2*l] || opened_q[2*l+1];
    end
    opened_count = 3'(lane_opened[0]) + 3'(lane_opened[1]) + 3'(lane_opened[2]) + 3'(lane_opened[3]);
    for (int l = 0; l < LANES; l++) begin
      logic [1:0] rank;
      rank = 2'd0;
      for (int k = 0; k < l; k++) begin
        rank = rank + 2'(lane_opened[k]);
      end
      opened_reserve[l] = 6'(total_q + {2'd0, rank, 3'd0});
    end
    lower_opening[0] = 1'b0;
    for (int l = 1; l < LANES; l++) begin
      lower_opening[l] = lower_opening[l-1] || lane_opening[l-1];
    end
    total_effective = total_q + {1'b0, opened_count, 3'd0};
  end

  always_ff @(posedge clk) begin
    open_q <= open_q | opening;
    if (release_valid) begin
      open_q[release_slot] <= 1'b0;
    end
    opened_q <= opening;
    if (rst) begin
      open_q <= '0;
      opened_q <= '0;
    end
  end

  // Every value is formed with and without this cycle's take, and the take, which the lane grant
  // settles late in the cycle, only selects one as a last gate. The selects are written as sums of
  // terms, because Yosys moves a select between two compares or between a sum and its operand in
  // front of the arithmetic.
  logic [5:0]       reserve [Slots];
  logic [5:0]       keep_base [Slots];
  logic [5:0]       keep_less [Slots];
  logic [5:0]       counted [Slots];       // pages counted against the reserve
  logic             free_take;             // a free page is left after a take this cycle
  logic             free_none;
  logic             open_take;
  logic             open_none;
  logic [Slots-1:0] allow_take;            // permission if a page is taken this cycle
  logic [Slots-1:0] allow_none;            // permission if none is
  logic [6:0]       total_base;
  logic [6:0]       total_less;

  // A block below eight pages may count the pages of finished slots as free, as long as a free page
  // is left for its take. The choice is made a cycle ahead on the pages held now, so a slot with six
  // pages or fewer gets it, and one with seven takes its eighth page under the plain rule. Beyond
  // eight the free pages alone count, and a free count above the reserve already leaves a page.
  always_comb begin
    free_take = free_count > 6'd1;
    free_none = free_count != 6'd0;
    open_take = free_take && {1'b0, avail} > total_effective + 7'd1;
    open_none = free_none && {1'b0, avail} > total_effective;
    for (int s = 0; s < Slots; s++) begin
      reserve[s] = opened_q[s] ? opened_reserve[s/2] : reserve_q[s];
      keep_base[s] = reserve[s] - ((finish_q & reserve_mask[8*s +: 8]) != '0 ? {2'd0, finish_shortfall} : 6'd0);
      keep_less[s] = keep_base[s] - 6'd1;
      counted[s] = held[s] < 6'(STALL_PAGES - 1) ? avail : free_count;
      allow_take[s] = own_opening[s] ? open_take : free_take && {1'b0, counted[s]} > {1'b0, reserve[s]} + 7'd1;
      allow_none[s] = own_opening[s] ? open_none : free_none && counted[s] > reserve[s];
    end
    total_base = total_effective - {3'd0, finish_shortfall};
    total_less = total_base - 7'd1;
  end

  // A take this cycle may remove one more free page, so the next cycle's permission keeps one page
  // of margin then, and the take only selects as a last gate. The reserve only shrinks meanwhile. A
  // slot that opens here gets its permission from the total alone, and its reserve is formed again
  // a cycle later. The permission is refused when a lower lane opens in the same cycle, because the
  // total misses that lane's reserve. The opening vector enters only this last gate.
  always_ff @(posedge clk) begin
    for (int s = 0; s < Slots; s++) begin
      reserve_q[s] <= ({6{lower[s]}} & keep_less[s]) | ({6{!lower[s]}} & keep_base[s]);
      allow_q[s] <= ((alloc && allow_take[s]) || (!alloc && allow_none[s])) && !(own_opening[s] && lower_opening[s/2]);
    end
    total_q <= ({7{take_lowers}} & total_less) | ({7{!take_lowers}} & total_base);
    if (rst) begin
      total_q <= '0;
      allow_q <= '0;
    end
  end

  // HEAD DECISIONS
  // Each slot's decision is formed from flops, and a lane's head then picks one
  // of its two slots, so the lane grant is settled early in the cycle.
  logic [3:0]       kept_q [Slots];        // records in the newest page, modulo 16
  logic [Slots-1:0] boundary_q;            // the slot's next record starts a page
  logic             finished_holds_q;
  logic             pool_empty_q;          // no free page at all, reserved or not
  logic [31:0]      first_record_q [LANES];
  logic             pend_valid_q;
  logic [Slots-1:0] pend_hit_q;            // one-hot slot of a valid pending record
  logic [7:0]       pend_address_q;
  logic [63:0]      pend_word_q;

  logic             finishing_holds;       // the slot that finishes this cycle holds pages
  logic [Slots-1:0] slot_big;
  logic [Slots-1:0] slot_hold;
  logic [Slots-1:0] slot_drop;
  logic [Slots-1:0] slot_merge;
  logic [Slots-1:0] slot_ready_free;       // the posting port is free this cycle
  logic [Slots-1:0] slot_ready_busy;       // an emitter read takes the port

  // finished_holds_q is formed a cycle ahead and does not see a finish that takes effect now, so
  // the finishing slot's pages are checked here from its one-hot flop.
  always_comb begin
    finishing_holds = 1'b0;
    for (int s = 0; s < Slots; s++) begin
      finishing_holds = finishing_holds | (finish_q[s] && held[s] != 6'd0);
    end
  end

  always_comb begin
    for (int s = 0; s < Slots; s++) begin
      slot_big[s] = held[s] >= 6'(STALL_PAGES);
      slot_hold[s] = boundary_q[s] && !allow_q[s];
      // A large block that is refused a page still waits while free pages are only held back for
      // older blocks, because those blocks finish without it, and drops only from an empty pool.
      slot_drop[s] = slot_hold[s] && slot_big[s] && !finished_holds_q && !finishing_holds && pool_empty_q;
      slot_merge[s] = pend_hit_q[s] && kept_q[s][0];
      slot_ready_free[s] = slot_drop[s] || !slot_hold[s];
      slot_ready_busy[s] = slot_drop[s] || (!slot_hold[s] && (!pend_valid_q || slot_merge[s]));
    end
  end

  logic [2:0]       head_slot [LANES];
  logic [LANES-1:0] head_side;             // the head's slot within its lane
  logic [LANES-1:0] head_marker;
  logic [LANES-1:0] need_page;
  logic [LANES-1:0] page_hold;
  logic [LANES-1:0] head_big;
  logic [LANES-1:0] head_drop;
  logic [LANES-1:0] head_store;
  logic [LANES-1:0] head_merge;
  logic [LANES-1:0] ready_free;
  logic [LANES-1:0] ready_busy;
  logic [LANES-1:0] lane_alloc;            // a grant takes a page
  logic [LANES-1:0] lane_take;             // a grant takes a page and shrinks the slot's shortfall
  logic [Slots-1:0] lane_lowers [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      head_side[l] = head_entry[l][44];
      head_slot[l] = {2'(l), head_side[l]};
      head_marker[l] = head_entry[l][45];
      need_page[l] = head_side[l] ? boundary_q[2*l+1] : boundary_q[2*l];
      page_hold[l] = head_side[l] ? slot_hold[2*l+1] : slot_hold[2*l];
      head_big[l] = head_side[l] ? slot_big[2*l+1] : slot_big[2*l];
      head_drop[l] = head_side[l] ? slot_drop[2*l+1] : slot_drop[2*l];
      head_merge[l] = head_side[l] ? slot_merge[2*l+1] : slot_merge[2*l];
      head_store[l] = !page_hold[l];
      ready_free[l] = head_valid[l] && (head_marker[l] || (head_side[l] ? slot_ready_free[2*l+1] : slot_ready_free[2*l]));
      ready_busy[l] = head_valid[l] && (head_marker[l] || (head_side[l] ? slot_ready_busy[2*l+1] : slot_ready_busy[2*l]));
      lane_alloc[l] = !head_marker[l] && head_store[l] && need_page[l];
      lane_take[l] = lane_alloc[l] && !head_big[l];
      for (int s = 0; s < Slots; s++) begin
        lane_lowers[l][s] = lane_take[l] && (head_side[l] ? reserve_mask[8*s+2*l+1] : reserve_mask[8*s+2*l]);
      end
    end
  end

  // A record that waits behind an emitter read asks the emitter to skip this
  // bank next cycle, so a long run of reads cannot stall the lanes. The emitter
  // registers the request with its own read.
  assign post_waiting = |(head_valid & ~head_marker & head_store & ~head_merge) && pend_valid_q;

  // ROUND ROBIN
  // Each turn has a fixed priority order, and the turn register picks one. The grant is formed
  // for a free and for a busy posting port, and post_read only selects one as a last gate,
  // because it comes from a flop in the emitter and the page pool hangs on the grant.
  logic [1:0]       turn_q;
  logic [LANES-1:0] grant_free;
  logic [LANES-1:0] grant_busy;
  logic             granted;
  logic [1:0]       lane;

  always_comb begin
    grant_free = '0;
    grant_busy = '0;
    for (int t = 0; t < LANES; t++) begin
      if (turn_q == 2'(t)) begin
        for (int k = 0; k < LANES; k++) begin
          logic ahead_free;
          logic ahead_busy;
          ahead_free = 1'b0;
          ahead_busy = 1'b0;
          for (int i = 0; i < k; i++) begin
            ahead_free = ahead_free || ready_free[(t + i) % LANES];
            ahead_busy = ahead_busy || ready_busy[(t + i) % LANES];
          end
          grant_free[(t + k) % LANES] = ready_free[(t + k) % LANES] && !ahead_free;
          grant_busy[(t + k) % LANES] = ready_busy[(t + k) % LANES] && !ahead_busy;
        end
      end
    end
    grant = ({LANES{post_read}} & grant_busy) | ({LANES{!post_read}} & grant_free);
    granted = |grant;
    lane = {grant[3] || grant[2], grant[3] || grant[1]};
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      turn_q <= lane + 2'd1;
    end
    if (rst) begin
      turn_q <= '0;
    end
  end

  // GRANT EFFECTS ON THE PAGE RESERVE
  always_comb begin
    alloc = |(grant & lane_alloc);
    take_lowers = |(grant & lane_take);
    for (int s = 0; s < Slots; s++) begin
      alloc_slots[s] = grant[s/2] && lane_alloc[s/2] && head_side[s/2] == 1'(s % 2);
      lower[s] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        lower[s] = lower[s] || (grant[l] && lane_lowers[l][s]);
      end
    end
  end

  // HEAD RECORDS
  // Each lane's word, address and Bloom row are formed before the grant, which
  // then only selects one of four.
  logic [63:0] lane_word [LANES];
  logic [7:0]  lane_address [LANES];
  logic [5:0]  lane_row [LANES];
  logic [23:0] lane_bits [LANES];
  logic [31:0] lane_record [LANES];
  logic [LANES-1:0] lane_partner;
  logic [LANES-1:0] lane_row_valid;
  logic [63:0]      row_valid_q;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [43:0] head_payload;
      logic [3:0]  head_kept;
      head_payload = head_entry[l][43:0];
      head_kept = kept_q[head_slot[l]];
      lane_partner[l] = head_kept[0];
      lane_record[l] = {head_payload[43:27], head_payload[14:0]};
      lane_word[l] = lane_partner[l] ? {lane_record[l], first_record_q[l]} : {EMPTY_RECORD, lane_record[l]};
      lane_address[l] = {need_page[l] ? alloc_page : tail_flat[5*head_slot[l] +: 5], head_kept[3:1]};
      lane_row[l] = {head_slot[l], head_payload[17:15]};
      lane_bits[l] = head_payload[41:18];
      lane_row_valid[l] = row_valid_q[lane_row[l]];
    end
  end

  // GRANTED DESCRIPTOR
  logic [2:0]  slot;
  logic [Slots-1:0] slot_onehot;
  logic        is_token;
  logic        store;
  logic        merge;
  logic        row_full;
  logic [63:0] word;
  logic [7:0]  address;
  logic [5:0]  row;
  logic [23:0] bit_index;

  always_comb begin
    slot = '0;
    is_token = 1'b0;
    store = 1'b0;
    merge = 1'b0;
    row_full = 1'b0;
    word = '0;
    address = '0;
    row = '0;
    bit_index = '0;
    for (int l = 0; l < LANES; l++) begin
      if (grant[l]) begin
        slot = slot | head_slot[l];
        is_token = is_token | !head_marker[l];
        store = store | (!head_marker[l] && head_store[l]);
        merge = merge | head_merge[l];
        row_full = row_full | lane_row_valid[l];
        word = word | lane_word[l];
        address = address | lane_address[l];
        row = row | lane_row[l];
        bit_index = bit_index | lane_bits[l];
      end
    end
    for (int s = 0; s < Slots; s++) begin
      slot_onehot[s] = grant[s/2] && head_side[s/2] == 1'(s % 2);
    end
  end

  // RECORD COUNTS AND MARKERS
  logic [Slots-1:0] marker_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < Slots; s++) begin
      if (store && slot == 3'(s)) begin
        kept_q[s] <= kept_q[s] + 4'd1;
        boundary_q[s] <= kept_q[s] == 4'd15;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (grant[l] && !head_marker[l] && head_store[l] && !lane_partner[l]) begin
        first_record_q[l] <= lane_record[l];
      end
      if (grant[l] && head_marker[l]) begin
        marker_q[head_slot[l]] <= 1'b1;
      end
    end
    if (release_valid) begin
      kept_q[release_slot] <= 4'd0;
      boundary_q[release_slot] <= 1'b1;
      marker_q[release_slot] <= 1'b0;
    end
    drop <= is_token && head_drop[lane];
    drop_slot <= slot;
    finished_holds_q <= finished_holds;
    pool_empty_q <= free_count == 6'd0;
    if (rst) begin
      for (int s = 0; s < Slots; s++) begin
        kept_q[s] <= 4'd0;
      end
      boundary_q <= '1;
      marker_q <= '0;
      drop <= 1'b0;
      finished_holds_q <= 1'b0;
    end
  end

  always_comb begin
    for (int s = 0; s < Slots; s++) begin
      done[s] = marker_q[s] && !pend_hit_q[s];
    end
  end

  // The emitter selects a slot a cycle before it loads the counts, so the count crosses the
  // partition from a flop. Every page but the newest is full, so the count is 16 per page held,
  // less the newest page while it is partly filled.
  always_ff @(posedge clk) begin
    emit_kept <= {held[emit_slot] - 6'(!boundary_q[emit_slot]), kept_q[emit_slot]};
  end

  // POSTING PORT
  // An emitter read takes the port. A record that meets it waits in the pending
  // register, where its partner can join it, and is written when the port is free.
  // The write data is registered inverted, because the library's flop has only an inverted
  // output. The macro pins then take the flop outputs without an inverter on each of 64 bits.
  logic        post_enable_q;
  logic        post_write_q;
  logic [7:0]  post_address_q;
  logic [63:0] post_data_n_q;
  logic        flush;

  assign flush = pend_valid_q && !post_read && !(store && merge);

  always_ff @(posedge clk) begin
    post_enable_q <= post_read || pend_valid_q || store;
    post_write_q <= !post_read;
    if (post_read) begin
      post_address_q <= walk_address;
    end else if (flush) begin
      post_address_q <= pend_address_q;
      post_data_n_q <= ~pend_word_q;
    end else begin
      post_address_q <= address;
      post_data_n_q <= ~word;
    end

    if (post_read) begin
      if (store) begin
        pend_valid_q <= 1'b1;
        pend_hit_q <= slot_onehot;
        pend_address_q <= address;
        pend_word_q <= word;
      end
    end else if (flush && store) begin
      pend_hit_q <= slot_onehot;
      pend_address_q <= address;
      pend_word_q <= word;
    end else begin
      pend_valid_q <= 1'b0;
      pend_hit_q <= '0;
    end

    if (rst) begin
      post_enable_q <= 1'b0;
      pend_valid_q <= 1'b0;
      pend_hit_q <= '0;
    end
  end

  logic [63:0] post_out;

  lti_ram_1rw_256x64 u_post (
    .clk     (clk),
    .en      (post_enable_q),
    .we      (post_write_q),
    .addr    (post_address_q),
    .wr_data (~post_data_n_q),
    .rd_data (post_out)
  );

  // BLOOM PORTS
  // A row is cleared lazily: its first write after the slot is released writes
  // the whole word, and the row's valid bit hides stale data until then.
  // The four bit numbers are registered and decoded in front of the macro, because
  // the grant settles too late for the decode before the port flops.
  logic        bloom_write_q;
  logic [5:0]  bloom_write_row_q;
  logic [23:0] bloom_index_q;
  logic        bloom_full_q;
  logic [63:0] bloom_bits;
  logic [63:0] bloom_mask;
  logic        bloom_read_q;
  logic [5:0]  bloom_read_row_q;

  always_ff @(posedge clk) begin
    bloom_write_q <= is_token;
    bloom_write_row_q <= row;
    bloom_index_q <= bit_index;
    bloom_full_q <= row_full;
    if (is_token) begin
      row_valid_q[row] <= 1'b1;
    end
    if (release_valid) begin
      row_valid_q[{release_slot, 3'd0} +: 8] <= 8'd0;
    end
    bloom_read_q <= bloom_read;
    bloom_read_row_q <= bloom_row;
    if (rst) begin
      bloom_write_q <= 1'b0;
      bloom_read_q <= 1'b0;
      row_valid_q <= '0;
    end
  end

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      bloom_bits[b] = bloom_index_q[5:0] == 6'(b) || bloom_index_q[11:6] == 6'(b)
                      || bloom_index_q[17:12] == 6'(b) || bloom_index_q[23:18] == 6'(b);
    end
    bloom_mask = bloom_full_q ? bloom_bits : '1;
  end

  logic [63:0] bloom_out;

  lti_ram_1r1w_64x64m u_bloom (
    .clk     (clk),
    .rd_en   (bloom_read_q),
    .rd_addr (bloom_read_row_q),
    .rd_data (bloom_out),
    .wr_en   (bloom_write_q),
    .wr_addr (bloom_write_row_q),
    .wr_mask (bloom_mask),
    .wr_data (bloom_bits)
  );

  // READ DATA
  // The Bloom word, zero for a row not yet written, or the posting word is chosen beside the
  // macros, so the word crosses to the emitter from one register.
  logic        out_bloom_q;
  logic        out_valid_q;
  logic [63:0] read_word_q;

  always_ff @(posedge clk) begin
    out_bloom_q <= bloom_read_q;
    out_valid_q <= row_valid_q[bloom_read_row_q];
    read_word_q <= out_bloom_q ? (out_valid_q ? bloom_out : 64'd0) : post_out;
  end

  assign read_word = read_word_q;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) (opening & (opening >> 1) & 8'h55) == 8'd0);

  logic [6:0] finished_sum;

  always_comb begin
    finished_sum = '0;
    for (int s = 0; s < Slots; s++) begin
      finished_sum = finished_sum + ({7{finished[s]}} & {1'b0, held[s]});
    end
  end

  assert property (@(posedge clk) disable iff (rst) {1'b0, finished_pages_q} == finished_sum);

  // Without contention a descriptor is written on the third edge after the
  // index input flop: queue, port registers, macro write.
  logic uncontended;

  assign uncontended = ins_valid && !ins_data[47] && head_valid == '0 && !pend_valid_q;

  assert property (@(posedge clk) disable iff (rst)
    !($past(uncontended, 2) && $past(!post_read && !page_hold[$past(ins_lane)]))
    || (bloom_write_q && post_enable_q && post_write_q));

endmodule
