// Posting page lists of one index bank: free list, per-slot chains and the read walker.
module lti_page_pool
  import lti_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // ALLOCATION
  input  logic [7:0]  alloc_slots,         // one-hot slot that takes a page, or none
  output logic [4:0]  alloc_page,          // page taken this cycle
  output logic [5:0]  free_count,
  output logic [47:0] held,                // pages per slot, six bits each
  output logic [39:0] tail,                // newest page per slot, five bits each

  // RELEASE
  input  logic        release_valid,
  input  logic [2:0]  release_slot,

  // READ WALKER
  input  logic        walk_start,
  input  logic [2:0]  walk_slot,
  input  logic        walk_step,
  output logic [7:0]  walk_address
);

  localparam int PageBits = $clog2(PAGES);

  logic [PageBits-1:0] next_q [PAGES];     // chain links, shared by the free list and the slots
  logic [PageBits-1:0] head_q [8];
  logic [PageBits-1:0] tail_q [8];
  logic [5:0]          held_q [8];
  logic [PageBits-1:0] free_head_q;
  logic [PageBits-1:0] free_tail_q;
  logic [5:0]          free_count_q;
  logic [PageBits-1:0] walk_page_q;
  logic [2:0]          walk_word_q;

  assign alloc_page = free_head_q;
  assign free_count = free_count_q;
  assign walk_address = {walk_page_q, walk_word_q};

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      held[6*s +: 6] = held_q[s];
      tail[5*s +: 5] = tail_q[s];
    end
  end

  // FREE LIST AND CHAINS
  // A released slot's chain is spliced onto the free list whole, so a release
  // takes one cycle whatever the number of pages.
  logic       alloc;
  logic       splice;
  logic       left_after_alloc;        // the free list keeps a page after this cycle's take
  logic [5:0] count_after_splice;
  logic [5:0] count_less;

  assign alloc = |alloc_slots;
  assign splice = release_valid && held_q[release_slot] != 6'd0;
  assign left_after_alloc = (alloc && free_count_q != 6'd1) || (!alloc && free_count_q != 6'd0);
  assign count_after_splice = free_count_q + (splice ? held_q[release_slot] : 6'd0);
  assign count_less = count_after_splice - 6'd1;

  // A page taken by a slot that already holds pages is linked behind the slot's old tail a cycle
  // later, from registers, because the take is settled late in the cycle. The link belongs to the
  // slot's own chain, which is read only after the block has finished.
  logic                link_valid_q;
  logic [PageBits-1:0] link_from_q;
  logic [PageBits-1:0] link_to_q;

  // The splice writes behind the free tail even when this cycle's take empties the list, because
  // the take is settled late. The tail is then the newest page of some slot, and its link is
  // written again before anything follows it. Each link takes the splice, the pending link or its
  // own value through one-hot selects, and the splice wins.
  logic [PAGES-1:0]    link_hit;
  logic [PAGES-1:0]    splice_hit;
  logic [PAGES-1:0]    link_keep;
  logic [PageBits-1:0] release_head;

  always_comb begin
    release_head = head_q[release_slot];
    for (int p = 0; p < PAGES; p++) begin
      splice_hit[p] = splice && free_tail_q == PageBits'(p);
      link_hit[p] = link_valid_q && link_from_q == PageBits'(p) && !splice_hit[p];
      link_keep[p] = !splice_hit[p] && !link_hit[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (alloc_slots[s]) begin
        if (held_q[s] == 6'd0) begin
          head_q[s] <= free_head_q;
        end
        tail_q[s] <= free_head_q;
        held_q[s] <= held_q[s] + 6'd1;
      end
      if (release_valid && release_slot == 3'(s)) begin
        held_q[s] <= 6'd0;
      end
    end

    link_valid_q <= 1'b0;
    link_from_q <= '0;
    for (int s = 0; s < 8; s++) begin
      if (alloc_slots[s]) begin
        link_valid_q <= held_q[s] != 6'd0;
        link_from_q <= tail_q[s];
      end
    end
    link_to_q <= free_head_q;

    for (int p = 0; p < PAGES; p++) begin
      next_q[p] <= ({PageBits{link_hit[p]}} & link_to_q) | ({PageBits{splice_hit[p]}} & release_head) | ({PageBits{link_keep[p]}} & next_q[p]);
    end

    if (alloc && left_after_alloc) begin
      free_head_q <= next_q[free_head_q];
    end else if (!left_after_alloc && splice) begin
      free_head_q <= release_head;
    end
    if (splice) begin
      free_tail_q <= tail_q[release_slot];
    end
    free_count_q <= ({6{alloc}} & count_less) | ({6{!alloc}} & count_after_splice);

    if (rst) begin
      for (int p = 0; p < PAGES; p++) begin
        next_q[p] <= PageBits'(p + 1);
      end
      for (int s = 0; s < 8; s++) begin
        held_q[s] <= 6'd0;
      end
      link_valid_q <= 1'b0;
      free_head_q <= '0;
      free_tail_q <= PageBits'(PAGES - 1);
      free_count_q <= 6'(PAGES);
    end
  end

  // READ WALKER
  // Pages are walked in allocation order, so only the last one can be partly filled.
  always_ff @(posedge clk) begin
    if (walk_start) begin
      walk_page_q <= head_q[walk_slot];
      walk_word_q <= 3'd0;
    end else if (walk_step) begin
      walk_word_q <= walk_word_q + 3'd1;
      if (walk_word_q == 3'd7) begin
        walk_page_q <= next_q[walk_page_q];
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) !alloc || free_count_q != 6'd0);
  assert property (@(posedge clk) disable iff (rst) !(release_valid && alloc_slots[release_slot]));
  assert property (@(posedge clk) disable iff (rst) (alloc_slots & (alloc_slots - 8'd1)) == 8'd0);

endmodule
