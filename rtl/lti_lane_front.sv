// Lane front end: history fill, in-place LZ4 decoding and the decoded text stream.
module lti_lane_front
  import lti_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst,          // synchronous, active high

  // COMPRESSED INPUT
  input  logic         cin_valid,
  input  logic [127:0] cin_data,
  input  logic         cin_last,
  output logic         cin_credit,

  // DECODED TEXT
  output logic         text_valid,
  input  logic         text_ready,
  output logic [63:0]  text_data,
  output logic [3:0]   text_bytes,
  output logic         text_last,
  output logic [31:0]  text_block_id,
  output logic [15:0]  text_raw_len,
  output logic [15:0]  text_comp_len,
  output logic [3:0]   text_error,

  // STATUS
  output logic         sts_done,
  output logic         sts_error,
  output logic         front_idle
);

  // BLOCK CONTROL
  logic         header_ready;
  logic         header_take;
  logic         header_error;
  logic [63:0]  header;
  logic [12:0]  comp_len;
  logic [9:0]   base_word;
  logic         packet_done;
  logic         last_error;
  logic         buffer_empty;
  logic         block_busy;
  logic         decode_active;
  logic         decode_end;
  logic         header_bad;
  logic [12:0]  raw_len;
  logic         decode_error;
  logic [3:0]   decode_code;
  logic [2:0]   stream_pending;

  assign header_ready = !block_busy && stream_pending == 0;
  assign front_idle = !block_busy && buffer_empty;
  assign sts_error = text_error != ERR_NONE;

  // The block is reported done once its final slice issues, so the next packet's dispatch overlaps
  // the aligner's drain. The front takes the next header only after the last text word has left.
  logic         block_clear;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      block_busy <= 1'b0;
      decode_active <= 1'b0;
      sts_done <= 1'b0;
    end else begin
      sts_done <= decode_end;
      if (header_take) begin
        block_busy <= 1'b1;
      end else if (block_clear) begin
        block_busy <= 1'b0;
      end
      if (header_take) begin
        decode_active <= !header_error;
      end else if (decode_end || last_error) begin
        decode_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (header_take) begin
      text_block_id <= header[31:0];
      text_comp_len <= header[47:32];
      text_raw_len <= header[63:48];
      raw_len <= header[60:48];
      header_bad <= header_error;
    end
  end

  always_comb begin
    if (header_bad) begin
      text_error = ERR_HEADER;
    end else if (last_error) begin
      text_error = ERR_LAST;
    end else if (decode_error) begin
      text_error = decode_code;
    end else begin
      text_error = ERR_NONE;
    end
  end

  // FILL
  logic         out_write;
  logic [1:0]   out_macro;
  logic [3:0]   out_here;
  logic [3:0]   out_elsewhere;
  logic [6:0]   out_row;
  logic [63:0]  out_data;
  logic [3:0]   fill_en;
  logic [27:0]  fill_row;
  logic [255:0] fill_data;
  logic [9:0]   fill_words;
  logic [511:0] tail;

  lti_lane_fill u_fill (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .cin_valid    (cin_valid),
    .cin_data     (cin_data),
    .cin_last     (cin_last),
    .cin_credit   (cin_credit),
    .header_ready (header_ready),
    .header_take  (header_take),
    .header_error (header_error),
    .header       (header),
    .comp_len     (comp_len),
    .base_word    (base_word),
    .block_clear  (block_clear),
    .packet_done  (packet_done),
    .last_error   (last_error),
    .buffer_empty (buffer_empty),
    .out_write    (out_write),
    .out_macro    (out_macro),
    .fill_en      (fill_en),
    .fill_row     (fill_row),
    .fill_data    (fill_data),
    .fill_words   (fill_words),
    .tail         (tail)
  );

  // PARSER AND CHECKER
  logic [12:0]  keep_pos;
  logic [1:0]   stream_req;
  logic [9:0]   stream_word;
  logic [1:0]   stream_grant;
  logic [1:0]   land_valid;
  logic [127:0] land_data;
  logic [511:0] stream_buf;
  logic [12:0]  stream_bytes;
  logic         rec_ready;
  logic         rec_valid;
  logic         rec_lit;
  logic [13:0]  rec_lit_len;
  logic [12:0]  rec_lit_pos;
  logic         rec_match;
  logic [15:0]  rec_offset;
  logic [13:0]  rec_match_len;
  logic [12:0]  rec_match_pos;
  logic         rec_match_short;
  logic         rec_short;
  logic         cmd0_valid;
  logic [78:0]  cmd0;
  logic         cmd1_valid;
  logic [78:0]  cmd1;
  logic         cmd2_valid;
  logic [78:0]  cmd2;
  logic [2:0]   cmd_ready;
  logic [2:0]   cmd_ready8;
  logic [2:0]   cmd_ready16;
  logic [3:0]   cmd_pop;

  lti_lz4_parser u_parser (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .block_start     (header_take),
    .block_active    (decode_active),
    .comp_len        (comp_len),
    .fill_words      (fill_words),
    .keep_word       (keep_pos[12:3]),
    .stream_req      (stream_req),
    .stream_word     (stream_word),
    .stream_grant    (stream_grant),
    .land_valid      (land_valid),
    .land_data       (land_data),
    .stream_buf      (stream_buf),
    .stream_bytes    (stream_bytes),
    .rec_ready       (rec_ready),
    .rec_valid       (rec_valid),
    .rec_lit         (rec_lit),
    .rec_lit_len     (rec_lit_len),
    .rec_lit_pos     (rec_lit_pos),
    .rec_match       (rec_match),
    .rec_offset      (rec_offset),
    .rec_match_len   (rec_match_len),
    .rec_match_pos   (rec_match_pos),
    .rec_match_short (rec_match_short),
    .rec_short       (rec_short)
  );

  lti_lz4_checker u_checker (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .block_start     (header_take),
    .comp_len        (comp_len),
    .raw_len         (raw_len),
    .base_word       (base_word),
    .stream_bytes    (stream_bytes),
    .decode_error    (decode_error),
    .decode_code     (decode_code),
    .rec_ready       (rec_ready),
    .rec_valid       (rec_valid),
    .rec_lit         (rec_lit),
    .rec_lit_len     (rec_lit_len),
    .rec_lit_pos     (rec_lit_pos),
    .rec_match       (rec_match),
    .rec_offset      (rec_offset),
    .rec_match_len   (rec_match_len),
    .rec_match_pos   (rec_match_pos),
    .rec_match_short (rec_match_short),
    .rec_short       (rec_short),
    .cmd0_valid      (cmd0_valid),
    .cmd0            (cmd0),
    .cmd1_valid      (cmd1_valid),
    .cmd1            (cmd1),
    .cmd2_valid      (cmd2_valid),
    .cmd2            (cmd2),
    .cmd_ready       (cmd_ready),
    .cmd_ready8      (cmd_ready8),
    .cmd_ready16     (cmd_ready16),
    .cmd_pop         (cmd_pop)
  );

  // PLANNER AND ALIGNER
  logic [3:0]   read_en;
  logic [27:0]  read_row;
  logic [3:0]   stream_read;
  logic         plan_pending;
  logic         text_space;
  logic         slice_valid;
  logic         slice_last;
  logic [9:0]   slice_word;
  logic [2:0]   slice_start;
  logic [3:0]   slice_end;
  logic [2:0]   lit_lane;
  logic [3:0]   lit_len;
  logic [5:0]   lit_rot;
  logic [1:0][2:0] match_lane;
  logic [1:0][3:0] match_len;
  logic [1:0]   match_rep;
  logic [1:0][2:0] match_dist;
  logic [1:0]   match_started;
  logic [1:0][2:0] match_rot;
  logic [1:0][2:0] match_src_lo;
  logic [1:0][2:0] match_src_hi;
  logic [1:0]   match_ahead;
  logic [1:0][2:0] match_src_ahead;
  logic [255:0] landing;

  lti_lz4_planner u_planner (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .block_start   (header_take),
    .block_skip    (header_error),
    .abort         (last_error),
    .packet_done   (packet_done),
    .decode_end    (decode_end),
    .cmd0_valid    (cmd0_valid),
    .cmd0          (cmd0),
    .cmd1_valid    (cmd1_valid),
    .cmd1          (cmd1),
    .cmd2_valid    (cmd2_valid),
    .cmd2          (cmd2),
    .cmd_ready     (cmd_ready),
    .cmd_ready8    (cmd_ready8),
    .cmd_ready16   (cmd_ready16),
    .cmd_pop       (cmd_pop),
    .stream_bytes  (stream_bytes),
    .keep_pos      (keep_pos),
    .read_en       (read_en),
    .read_row      (read_row),
    .plan_pending  (plan_pending),
    .text_space    (text_space),
    .slice_valid   (slice_valid),
    .slice_last    (slice_last),
    .slice_word    (slice_word),
    .slice_start   (slice_start),
    .slice_end     (slice_end),
    .lit_lane      (lit_lane),
    .lit_len       (lit_len),
    .lit_rot       (lit_rot),
    .match_lane    (match_lane),
    .match_len     (match_len),
    .match_rep     (match_rep),
    .match_dist    (match_dist),
    .match_started (match_started),
    .match_rot     (match_rot),
    .match_src_lo  (match_src_lo),
    .match_src_hi  (match_src_hi),
    .match_ahead   (match_ahead),
    .match_src_ahead (match_src_ahead)
  );

  lti_lz4_aligner u_aligner (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .slice_valid   (slice_valid),
    .slice_last    (slice_last),
    .slice_word    (slice_word),
    .slice_start   (slice_start),
    .slice_end     (slice_end),
    .lit_lane      (lit_lane),
    .lit_len       (lit_len),
    .lit_rot       (lit_rot),
    .match_lane    (match_lane),
    .match_len     (match_len),
    .match_rep     (match_rep),
    .match_dist    (match_dist),
    .match_started (match_started),
    .match_rot     (match_rot),
    .match_src_lo  (match_src_lo),
    .match_src_hi  (match_src_hi),
    .match_ahead   (match_ahead),
    .match_src_ahead (match_src_ahead),
    .plan_pending  (plan_pending),
    .text_space    (text_space),
    .stream_buf    (stream_buf),
    .landing       (landing),
    .out_write     (out_write),
    .out_macro     (out_macro),
    .out_here      (out_here),
    .out_elsewhere (out_elsewhere),
    .out_row       (out_row),
    .out_data      (out_data),
    .text_valid    (text_valid),
    .text_ready    (text_ready),
    .text_data     (text_data),
    .text_bytes    (text_bytes),
    .text_last     (text_last),
    .text_pop_last (block_clear)
  );

  // STREAM READ ARBITRATION
  // Match reads claim their macros first; the stream takes up to two free ports, in order.
  logic [9:0] stream_addr [2];
  logic [1:0] stream_tail;

  always_comb begin
    stream_addr[0] = base_word + stream_word;
    stream_addr[1] = stream_addr[0] + 10'd1;
    stream_tail[0] = stream_addr[0] >= 10'(HIST_BYTES / 8);
    stream_tail[1] = stream_addr[1] >= 10'(HIST_BYTES / 8);
    stream_grant[0] = stream_req[0] && (stream_tail[0] || !read_en[stream_addr[0][1:0]]);
    stream_grant[1] = stream_grant[0] && stream_req[1] && (stream_tail[1] || !read_en[stream_addr[1][1:0]]);
    stream_read = '0;
    for (int i = 0; i < 2; i++) begin
      if (stream_grant[i] && !stream_tail[i]) begin
        stream_read[stream_addr[i][1:0]] = 1'b1;
      end
    end
  end

  // HISTORY PORT REGISTERS
  logic [3:0]  rd_en;
  logic [6:0]  rd_addr [4];
  logic [3:0]  rd_done;
  logic [3:0]  rd_idle;               // complement of rd_done, from flops of their own
  logic [63:0] rd_data [4];
  logic [3:0][63:0] land_inverted;
  logic [63:0] land [4];
  logic [3:0]  wr_en;
  logic [6:0]  wr_addr [4];
  logic [63:0] wr_data [4];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rd_en <= '0;
      rd_done <= '0;
      rd_idle <= '1;
      wr_en <= '0;
    end else begin
      rd_en <= read_en | stream_read;
      rd_done <= rd_en;
      rd_idle <= ~rd_en;
      for (int m = 0; m < 4; m++) begin
        wr_en[m] <= (out_write && out_macro == 2'(m)) || fill_en[m];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int m = 0; m < 4; m++) begin
      if (read_en[m]) begin
        rd_addr[m] <= read_row[7*m +: 7];
      end else begin
        rd_addr[m] <= stream_addr[stream_read[m] && stream_addr[1][1:0] == 2'(m)][8:2];
      end
      wr_addr[m] <= ({7{out_here[m]}} & out_row) | ({7{out_elsewhere[m]}} & fill_row[7*m +: 7]);
      wr_data[m] <= ({64{out_here[m]}} & out_data) | ({64{out_elsewhere[m]}} & fill_data[64*m +: 64]);
    end
  end

  // The landing registers are held inverted, and they load under rd_done and hold under rd_idle, so
  // each bit maps to one AOI gate on the flop's inverted output instead of a mux.
  always_ff @(posedge core_clk) begin
    for (int m = 0; m < 4; m++) begin
      land_inverted[m] <= ~(({64{rd_done[m]}} & rd_data[m]) | ({64{rd_idle[m]}} & ~land_inverted[m]));
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      land[m] = ~land_inverted[m];
      landing[64*m +: 64] = land[m];
    end
  end

  // HISTORY MACROS
  lti_ram_1r1w_128x64 u_hist0 (
    .clk     (core_clk),
    .rd_en   (rd_en[0]),
    .rd_addr (rd_addr[0]),
    .rd_data (rd_data[0]),
    .wr_en   (wr_en[0]),
    .wr_addr (wr_addr[0]),
    .wr_data (wr_data[0])
  );

  lti_ram_1r1w_128x64 u_hist1 (
    .clk     (core_clk),
    .rd_en   (rd_en[1]),
    .rd_addr (rd_addr[1]),
    .rd_data (rd_data[1]),
    .wr_en   (wr_en[1]),
    .wr_addr (wr_addr[1]),
    .wr_data (wr_data[1])
  );

  lti_ram_1r1w_128x64 u_hist2 (
    .clk     (core_clk),
    .rd_en   (rd_en[2]),
    .rd_addr (rd_addr[2]),
    .rd_data (rd_data[2]),
    .wr_en   (wr_en[2]),
    .wr_addr (wr_addr[2]),
    .wr_data (wr_data[2])
  );

  lti_ram_1r1w_128x64 u_hist3 (
    .clk     (core_clk),
    .rd_en   (rd_en[3]),
    .rd_addr (rd_addr[3]),
    .rd_data (rd_data[3]),
    .wr_en   (wr_en[3]),
    .wr_addr (wr_addr[3]),
    .wr_data (wr_data[3])
  );

  // STREAM LANDING
  // The stream words land three cycles after their grant, from the landing registers or the tail.
  logic [1:0] stream_valid [3];
  logic [1:0] stream_from_tail [3];
  logic [2:0] stream_select [3][2];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      for (int d = 0; d < 3; d++) begin
        stream_valid[d] <= '0;
      end
    end else begin
      stream_valid[0] <= stream_grant;
      stream_valid[1] <= stream_valid[0];
      stream_valid[2] <= stream_valid[1];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 2; i++) begin
      stream_from_tail[0][i] <= stream_tail[i];
      stream_select[0][i] <= stream_tail[i] ? 3'(stream_word + 10'(i)) : {1'b0, stream_addr[i][1:0]};
    end
    stream_from_tail[1] <= stream_from_tail[0];
    stream_from_tail[2] <= stream_from_tail[1];
    stream_select[1] <= stream_select[0];
    stream_select[2] <= stream_select[1];
  end

  assign stream_pending = {stream_valid[2][0], stream_valid[1][0], stream_valid[0][0]};
  assign land_valid = stream_valid[2];

  // The select is decoded to one hot and the word is an and-or of the twelve sources, which takes
  // far fewer gates than a mux tree.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      land_data[64*i +: 64] = '0;
      for (int t = 0; t < TAIL_BYTES / 8; t++) begin
        land_data[64*i +: 64] = land_data[64*i +: 64]
                                | ({64{stream_from_tail[2][i] && stream_select[2][i] == 3'(t)}} & tail[64*t +: 64]);
      end
      for (int m = 0; m < 4; m++) begin
        land_data[64*i +: 64] = land_data[64*i +: 64]
                                | ({64{!stream_from_tail[2][i] && stream_select[2][i][1:0] == 2'(m)}} & land[m]);
      end
    end
  end

endmodule
