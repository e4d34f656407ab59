// Posting page lists of one index bank: free list, per-slot chains and the read walker.
module lti_page_pool
  import lti_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // ALLOCATION
  input  logic        alloc,
  input  logic [2:0]  alloc_slot,
  output logic [4:0]  alloc_page,          // page taken by alloc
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
  logic       splice;
  logic [5:0] left_after_alloc;

  assign splice = release_valid && held_q[release_slot] != 6'd0;
  assign left_after_alloc = free_count_q - {5'd0, alloc};

  always_ff @(posedge clk) begin
    if (alloc) begin
      if (held_q[alloc_slot] == 6'd0) begin
        head_q[alloc_slot] <= free_head_q;
      end else begin
        next_q[tail_q[alloc_slot]] <= free_head_q;
      end
      tail_q[alloc_slot] <= free_head_q;
      held_q[alloc_slot] <= held_q[alloc_slot] + 6'd1;
    end

    if (alloc && left_after_alloc != 6'd0) begin
      free_head_q <= next_q[free_head_q];
    end else if (left_after_alloc == 6'd0 && splice) begin
      free_head_q <= head_q[release_slot];
    end
    if (splice) begin
      if (left_after_alloc != 6'd0) begin
        next_q[free_tail_q] <= head_q[release_slot];
      end
      free_tail_q <= tail_q[release_slot];
    end
    if (release_valid) begin
      held_q[release_slot] <= 6'd0;
    end
    free_count_q <= left_after_alloc + (splice ? held_q[release_slot] : 6'd0);

    if (rst) begin
      for (int p = 0; p < PAGES; p++) begin
        next_q[p] <= PageBits'(p + 1);
      end
      for (int s = 0; s < 8; s++) begin
        held_q[s] <= 6'd0;
      end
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
  assert property (@(posedge clk) disable iff (rst) !(release_valid && alloc && alloc_slot == release_slot));

endmodule
