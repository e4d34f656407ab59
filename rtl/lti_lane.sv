// Lane partition: LZ4 decoder, tokenizer and hash units for one block at a time.
module lti_lane
  import lti_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst,        // synchronous, active high

  // COMPRESSED INPUT
  input  logic         cin_valid,
  input  logic [127:0] cin_data,
  input  logic         cin_last,
  output logic         cin_credit,      // one input buffer beat freed

  // DESCRIPTORS
  output logic [1:0]   dsc_valid,       // dsc_valid[1] only with dsc_valid[0]
  output logic [5:0]   dsc_bank,        // {logical bank of dsc1, of dsc0}
  output logic [95:0]  dsc_data,        // {dsc1, dsc0}
  input  logic [7:0]   dsc_credit,      // one staging entry freed, per logical bank

  // CONFIGURATION
  input  logic         cfg_we,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,

  // STATUS
  output logic         sts_done,        // block fully taken and decoded
  output logic         sts_error,       // with sts_done: the block ended with an error
  output logic         sts_idle,

  // SCAN
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int TOKEN_BITS = MAX_TOKEN_BYTES * 8;
  localparam int BLOCKS_HELD = 4;
  localparam int HELD_BITS = $clog2(BLOCKS_HELD);

  // RESET DISTRIBUTION
  // The port flop sits by the pin and feeds one flop per region, so the reset net never crosses
  // the lane in the cycle that it enters. Every unit leaves reset two edges after the port, in the
  // same cycle. Keep stops synthesis from merging the region flops into one.
  logic rst_port;
  logic rst_front;
  logic rst_tokenizer;
  logic rst_buffer;
  logic rst_local;    // configuration, summaries, hash stages and status

  (* keep *) always_ff @(posedge core_clk) rst_port <= core_rst;
  (* keep *) always_ff @(posedge core_clk) rst_front <= rst_port;
  (* keep *) always_ff @(posedge core_clk) rst_tokenizer <= rst_port;
  (* keep *) always_ff @(posedge core_clk) rst_buffer <= rst_port;
  (* keep *) always_ff @(posedge core_clk) rst_local <= rst_port;

  // CONFIGURATION REGISTERS
  // Writes come only while the lane is idle.
  logic         cfg_we_q;
  logic [3:0]   cfg_addr_q;
  logic [31:0]  cfg_wdata_q;
  logic [255:0] delim_map;
  logic [1:0]   tsfmt;

  always_ff @(posedge core_clk) begin
    if (rst_local) begin
      cfg_we_q <= 1'b0;
    end else begin
      cfg_we_q <= cfg_we;
    end
  end

  always_ff @(posedge core_clk) begin
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  always_ff @(posedge core_clk) begin
    if (rst_local) begin
      delim_map <= DELIM_RESET;
      tsfmt <= TSFMT_RESET;
    end else if (cfg_we_q) begin
      for (int w = 0; w < 8; w++) begin
        if (cfg_addr_q == CFG_DELIM0 + 4'(w)) begin
          delim_map[32*w +: 32] <= cfg_wdata_q;
        end
      end
      if (cfg_addr_q == CFG_TSFMT) begin
        tsfmt <= cfg_wdata_q[1:0];
      end
    end
  end

  // FRONT: FILL, HISTORY AND DECODER
  logic        text_valid;
  logic        text_ready;
  logic [63:0] text_data;
  logic [3:0]  text_bytes;
  logic        text_last;
  logic [31:0] text_block_id;
  logic [15:0] text_raw_len;
  logic [15:0] text_comp_len;
  logic [3:0]  text_error;
  logic        front_idle;

  lti_lane_front u_front (
    .core_clk      (core_clk),
    .core_rst      (rst_front),
    .cin_valid     (cin_valid),
    .cin_data      (cin_data),
    .cin_last      (cin_last),
    .cin_credit    (cin_credit),
    .text_valid    (text_valid),
    .text_ready    (text_ready),
    .text_data     (text_data),
    .text_bytes    (text_bytes),
    .text_last     (text_last),
    .text_block_id (text_block_id),
    .text_raw_len  (text_raw_len),
    .text_comp_len (text_comp_len),
    .text_error    (text_error),
    .sts_done      (sts_done),
    .sts_error     (sts_error),
    .front_idle    (front_idle)
  );

  // BLOCK SUMMARIES
  // Each block's end marker fields wait here until its markers are pushed.
  logic [HELD_BITS:0] held_write;   // entry index and a wrap bit
  logic [HELD_BITS:0] held_read;
  logic [67:0] held [BLOCKS_HELD];
  logic        held_full;
  logic        held_take;
  logic        held_release;
  logic        tokenizer_ready;

  assign held_full = (held_write[HELD_BITS-1:0] == held_read[HELD_BITS-1:0])
                   & (held_write[HELD_BITS] != held_read[HELD_BITS]);
  assign text_ready = tokenizer_ready & ~held_full;
  assign held_take = text_valid & text_ready & text_last;

  always_ff @(posedge core_clk) begin
    if (rst_local) begin
      held_write <= '0;
      held_read <= '0;
    end else begin
      if (held_take) begin
        held_write <= held_write + 1'b1;
      end
      if (held_release) begin
        held_read <= held_read + 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (held_take) begin
      held[held_write[HELD_BITS-1:0]] <= {text_error, text_comp_len, text_raw_len, text_block_id};
    end
  end

  // TOKENIZER AND ALIGNERS
  logic                       stall;
  logic                       flowing;     // complement of the stall, from a flop of its own
  logic [1:0]                 token_valid;
  logic                       token_part;
  logic                       token_chain;
  logic [1:0][TOKEN_BITS-1:0] token_data;
  logic [1:0][5:0]            token_length;
  logic [1:0][1:0]            token_kind;
  logic [1:0]                 token_split;
  logic [1:0][11:0]           token_offset;
  logic                       token_end;
  logic                       tokenizer_idle;

  lti_tokenizer u_tokenizer (
    .core_clk     (core_clk),
    .core_rst     (rst_tokenizer),
    .delim_map    (delim_map),
    .tsfmt        (tsfmt),
    .text_valid   (text_valid & ~held_full),
    .text_ready   (tokenizer_ready),
    .text_data    (text_data),
    .text_bytes   (text_bytes),
    .text_last    (text_last),
    .stall        (stall),
    .flowing      (flowing),
    .token_valid  (token_valid),
    .token_part   (token_part),
    .token_chain  (token_chain),
    .token_data   (token_data),
    .token_length (token_length),
    .token_kind   (token_kind),
    .token_split  (token_split),
    .token_offset (token_offset),
    .token_end    (token_end),
    .idle         (tokenizer_idle)
  );

  // HASH UNITS
  logic [31:0]      link;
  logic [1:0][31:0] hash;

  lti_crc32c u_crc0 (
    .core_clk (core_clk),
    .enable   (~stall),
    .data     (token_data[0]),
    .length   (token_length[0]),
    .chain    (1'b0),
    .link_in  (32'd0),
    .link_out (link),
    .hash     (hash[0])
  );

  lti_crc32c u_crc1 (
    .core_clk (core_clk),
    .enable   (~stall),
    .data     (token_data[1]),
    .length   (token_length[1]),
    .chain    (token_chain),
    .link_in  (link),
    .link_out (),
    .hash     (hash[1])
  );

  // Token fields alongside the two hash stages
  logic [1:0]       h1_valid;
  logic             h1_part;
  logic             h1_end;
  logic [1:0][14:0] h1_fields;
  logic [1:0]       h2_valid;
  logic             h2_part;
  logic             h2_end;
  logic [1:0][14:0] h2_fields;

  always_ff @(posedge core_clk) begin
    if (rst_local) begin
      h1_valid <= '0;
      h1_end <= 1'b0;
      h2_valid <= '0;
      h2_end <= 1'b0;
    end else if (!stall) begin
      h1_valid <= token_valid;
      h1_end <= token_end;
      h2_valid <= h1_valid;
      h2_end <= h1_end;
    end
  end

  // These stages load while flowing and hold under the stall, two separate flops, so that each bit
  // maps to one gate instead of a mux.
  always_ff @(posedge core_clk) begin
    h1_part <= (flowing & token_part) | (stall & h1_part);
    h2_part <= (flowing & h1_part) | (stall & h2_part);
    for (int u = 0; u < 2; u++) begin
      h1_fields[u] <= ({15{flowing}} & {token_kind[u], token_split[u], token_offset[u]}) | ({15{stall}} & h1_fields[u]);
      h2_fields[u] <= ({15{flowing}} & h1_fields[u]) | ({15{stall}} & h2_fields[u]);
    end
  end

  // PUSH SKID
  // A push that the buffers refuse moves into the skid, and every stage above holds from the next
  // cycle on. The stall then leaves a flop and does not follow the hash through the bank decode
  // into several thousand enables.
  logic [1:0]               h2_push;
  logic [1:0][DSC_BITS-2:0] h2_data;
  logic                     skid_full;
  logic [1:0]               skid_push;
  logic                     skid_end;
  logic [1:0][DSC_BITS-2:0] skid_data;
  logic                     push_ready;

  assign h2_push = {h2_valid[1], h2_valid[0] & ~h2_part};
  assign h2_data[0] = {h2_fields[0], hash[0]};
  assign h2_data[1] = {h2_fields[1], hash[1]};
  assign stall = skid_full;

  // The selects keep flops of their own, so the stall tree does not load the push path and the
  // wide data select does not load the bank decode.
  logic skid_full_next;
  logic skid_select;        // valid, end and bank bits
  logic skid_select_data;

  assign skid_full_next = (skid_full | (|h2_push) | h2_end) & ~push_ready;

  (* keep *) always_ff @(posedge core_clk) begin
    if (rst_local) begin
      skid_full <= 1'b0;
    end else begin
      skid_full <= skid_full_next;
    end
  end

  (* keep *) always_ff @(posedge core_clk) begin
    if (rst_local) begin
      skid_select <= 1'b0;
    end else begin
      skid_select <= skid_full_next;
    end
  end

  (* keep *) always_ff @(posedge core_clk) begin
    if (rst_local) begin
      skid_select_data <= 1'b0;
    end else begin
      skid_select_data <= skid_full_next;
    end
  end

  (* keep *) always_ff @(posedge core_clk) begin
    if (rst_local) begin
      flowing <= 1'b1;
    end else begin
      flowing <= ~skid_full_next;
    end
  end

  always_ff @(posedge core_clk) begin
    skid_push <= ({2{flowing}} & h2_push) | ({2{skid_full}} & skid_push);
    skid_end <= (flowing & h2_end) | (skid_full & skid_end);
    skid_data <= ({$bits(skid_data){flowing}} & h2_data) | ({$bits(skid_data){skid_full}} & skid_data);
  end

  // DESCRIPTOR BUFFERS
  logic [1:0]               push_valid;
  logic                     push_end;
  logic [1:0][DSC_BITS-1:0] push_data;
  logic                     buffer_idle;
  logic [67:0]              summary;

  assign push_valid = skid_select ? skid_push : h2_push;
  assign push_end = skid_select ? skid_end : h2_end;
  for (genvar u = 0; u < 2; u++) begin : g_push_data
    assign push_data[u][DSC_BITS-1] = 1'b0;
    assign push_data[u][DSC_BITS-2:3] = skid_select_data ? skid_data[u][DSC_BITS-2:3] : h2_data[u][DSC_BITS-2:3];
    assign push_data[u][2:0] = skid_select ? skid_data[u][2:0] : h2_data[u][2:0];
  end
  assign held_release = push_end & push_ready;

  always_comb begin
    summary = '0;
    for (int i = 0; i < BLOCKS_HELD; i++) begin
      summary = summary | ({68{held_read[HELD_BITS-1:0] == HELD_BITS'(i)}} & held[i]);
    end
  end

  lti_dsc_buffer u_dsc_buffer (
    .core_clk     (core_clk),
    .core_rst     (rst_buffer),
    .push_valid   (push_valid),
    .push_data    (push_data),
    .push_end     (push_end),
    .end_block_id (summary[31:0]),
    .end_raw_len  (summary[47:32]),
    .end_comp_len (summary[63:48]),
    .end_error    (summary[67:64]),
    .push_ready   (push_ready),
    .dsc_valid    (dsc_valid),
    .dsc_bank     (dsc_bank),
    .dsc_data     (dsc_data),
    .dsc_credit   (dsc_credit),
    .idle         (buffer_idle)
  );

  // STATUS
  always_ff @(posedge core_clk) begin
    if (rst_local) begin
      sts_idle <= 1'b1;
    end else begin
      sts_idle <= front_idle & tokenizer_idle & ~(|h1_valid) & ~h1_end & ~(|h2_valid) & ~h2_end
                & ~skid_full & buffer_idle & (held_write == held_read);
    end
  end

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
