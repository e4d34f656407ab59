`timescale 1ns/1ps

module lti_tb;
  import lti_pkg::*;

  // BENCH LIMITS
  localparam int BLOCK_BEATS_MAX = 65536;
  localparam int EXPECT_BEATS_MAX = 65536;
  localparam int CONFIG_LINES_MAX = 256;
  localparam int BLOCKS_MAX = 4096;
  localparam int RX_BEATS_MAX = 1024;
  localparam int ERRORS_MAX = 12;
  localparam int HANG_CYCLES = 30000;
  localparam real REG_PERIOD_NS = 4.0;
  localparam int CORE_RESET_CORE_CYCLES = 16;
  localparam int CORE_RESET_REG_CYCLES = 4;
  localparam int REG_RESET_CORE_CYCLES = 4;
  localparam int REG_RESET_REG_CYCLES = 4;
  localparam int BLOCK_CYCLES_MAX = 560;                 // per lane and 4 KB block
  localparam int OUTPUT_BUFFER_BEATS = 2;                // in front of m_axis
  localparam int LINK_CYCLES_MAX = BLOCK_CYCLES_MAX / 4; // input link per block, four lanes
  localparam int LITERAL_STREAMS = 3;                    // literals case, by block_id[15:8]
  localparam int STREAM_FIRST = 8;                       // hot stream window, block numbers
  localparam int STREAM_LAST = 56;

  // Register port read-back masks for the defined fields
  localparam logic [31:0] CTRL_MASK = 32'h0000_00F1;
  localparam logic [31:0] STATUS_MASK = 32'h0000_00F3;
  localparam logic [31:0] TSFMT_MASK = 32'h0000_0003;

  // BLOCK STATES
  localparam int BLOCK_WAITING = 0;
  localparam int BLOCK_SENDING = 1;
  localparam int BLOCK_SENT = 2;
  localparam int BLOCK_CUT = 3;

  // SINK MODES
  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_PATTERN = 2;

  // PLANNED BLOCKS
  // A block whose block_id has bit 23 set goes to lane block_id[1:0], and the engine is emptied
  // before each new group (block_id[15:8]). Only that lane is enabled for it, or with bit 21 the
  // lanes of the whole group, which then go to the lowest free lane in turn. Bit 22 marks a
  // relaxed block. Blocks with bit 19 set run alone, and those with the same block_id[7:4] carry the
  // same text on different lanes.
  localparam int PLANNED_BIT = 23;
  localparam int RELAXED_BIT = 22;
  localparam int GROUP_LANES_BIT = 21;
  localparam int TWIN_BIT = 19;

  // ADMISSION GROUPS
  // Blocks of the registers case with bit 20 of block_id set, grouped by block_id[19:16]: one lane's
  // slots, header-only packets, and a streaming block and a probe for each step of the disable sweep.
  localparam int ADMISSION_BIT = 20;
  localparam int ADMISSION_SLOTS = 0;
  localparam int ADMISSION_HEADERS = 1;
  localparam int ADMISSION_SWEEP = 2;

  // LANE STEPS
  // The registers case's other blocks, grouped by block_id[19:16]: the case's lanes, lane 2 alone,
  // lanes 1 and 3, and the case's lanes again.
  localparam int STEP_LANE_2 = 1;
  localparam int STEP_LANES_1_3 = 2;
  localparam int STEP_CASE_AGAIN = 3;

  // DUT PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic         csr_req;
  logic         csr_we;
  logic [15:0]  csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         scan_en;
  logic         scan_mode;
  logic [21:0]  scan_in;
  logic [21:0]  scan_out;

  lti_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .csr_req       (csr_req),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  string case_root = "tests/cases";
  real   core_period_ns = 0.943;
  int    seed = 1;
  int    error_count = 0;
  int    printed_count = 0;
  bit    stopping = 1'b0;
  bit    checker_on = 1'b0;
  bit    preamble = 1'b0;

  // CASE DATA
  logic [31:0]  case_sizes [0:2];
  logic [47:0]  config_mem [0:CONFIG_LINES_MAX-1];
  logic [131:0] block_mem [0:BLOCK_BEATS_MAX-1];
  logic [259:0] expect_mem [0:EXPECT_BEATS_MAX-1];
  int block_count;
  int config_count;
  int block_start [BLOCKS_MAX];
  int block_beats [BLOCKS_MAX];
  int packet_start [BLOCKS_MAX];
  int packet_beats [BLOCKS_MAX];
  int id_to_block [logic [31:0]];
  bit config_is_default;

  // BLOCK TRACKING
  int      block_state [BLOCKS_MAX];
  bit      block_received [BLOCKS_MAX];
  bit      block_relaxed [BLOCKS_MAX];
  bit      block_sparse [BLOCKS_MAX];            // good, and at most one token in each bank
  logic [3:0] block_lane_mask [BLOCKS_MAX];
  int      block_lane_required [BLOCKS_MAX];  // lowest enabled lane, or -1 when any is allowed
  longint  header_cycle [BLOCKS_MAX];
  longint  last_in_cycle [BLOCKS_MAX];
  longint  first_out_cycle [BLOCKS_MAX];
  longint  last_out_cycle [BLOCKS_MAX];
  int      block_lane_out [BLOCKS_MAX];
  longint  out_end_cycles [$];

  // COUNTS SINCE THE LAST CORE RESET
  int blocks_in_count = 0;
  int blocks_out_count = 0;
  int block_error_count = 0;
  int dropped_count = 0;
  int dropped_total = 0;
  int rate_checked = 0;
  int twin_checked = 0;
  int twin_latency [int];                       // header to summary, by block_id[7:4]
  int twin_block [int];
  int bank_load [BANKS];

  // MARKER LOW BITS
  // The index reads descriptor bits 2:0 only from the markers of logical banks 0 and 1, which lane
  // l sends to physical banks l and l ^ 1, as block_id[2:0] and R[2:0]. Both values of each of
  // these bits must reach the summary from every lane, so that a wrong bit on those pins shows.
  logic [5:0] low_bits_one [LANES] = '{default: '0};
  logic [5:0] low_bits_zero [LANES] = '{default: '0};

  // SHADOW REGISTERS
  logic [31:0] shadow_ctrl = CTRL_RESET;
  logic [31:0] shadow_tsfmt = {30'd0, TSFMT_RESET};
  logic [31:0] shadow_delim [8];
  bit          shadow_config_error = 1'b0;

  // SENDER STATE
  int  send_block = 0;
  int  send_beat = 0;
  int  send_limit = 0;
  int  valid_percent = 100;
  int  outstanding = 0;
  int  outstanding_dense = 0;                   // of them, blocks that may send two records to a bank

  // SINK STATE
  int  sink_mode = SINK_ALWAYS;
  int  ready_percent = 100;
  int  sink_low_cycles = 0;
  int  sink_high_cycles = 0;
  int  sink_phase = 0;
  bit  sink_hold = 1'b0;

  // RECEIVER STATE
  logic [255:0] rx_data [RX_BEATS_MAX];
  longint  rx_cycle [RX_BEATS_MAX];
  bit      rx_alone = 1'b0;                     // no other block in the engine, output ready
  bit      rx_quiet = 1'b0;                     // no other block with two records in a bank, output ready
  int      rx_count = 0;
  int      rx_block = -1;
  int      rx_expected_beats = 0;
  bit      m_hold_pending = 1'b0;
  logic [255:0] m_prev_data;
  logic    m_prev_last;
  longint  cycle = 0;
  longint  progress_cycle = 0;

  // REGISTER PORT MONITOR STATE
  longint reg_edges = 0;
  int     reg_reset_count = 0;
  int     core_reset_count = 0;
  int     core_reset_reg_edges = 0;
  bit     req_sampled = 1'b0;
  bit     ack_sampled = 1'b0;
  bit     we_at_request = 1'b0;
  logic [31:0] rdata_sampled;
  bit     reg_reset_seen_high_req = 1'b0;
  bit     req_new_in_core_reset = 1'b0;
  bit     reg_rst_recent = 1'b0;
  longint ack_rise_edge = 0;
  int     raise_reset_count = 0;
  real    raise_time = 0.0;
  real    core_reset_time = 0.0;
  real    reg_reset_time = 0.0;
  real    reg_release_time = 0.0;
  int     core_reset_core_edges = 0;

  // FAILURE REPORTING
  int repeat_count [string];

  // Checks made at every edge report the first few of a kind, so that one fault cannot hide the others.
  function automatic void fail_repeated(string kind, string message);
    if (!repeat_count.exists(kind)) begin
      repeat_count[kind] = 0;
    end
    repeat_count[kind]++;
    if (repeat_count[kind] <= 3) begin
      fail(message);
      error_count--;
    end
    error_count++;
    if (repeat_count[kind] == 3) begin
      $display("BENCH FAIL test=%s: further failures of the kind '%s' are counted without a message", test_name, kind);
    end
  endfunction

  function automatic void fail(string message);
    if (stopping) begin
      return;
    end
    error_count++;
    printed_count++;
    $display("BENCH FAIL test=%s t=%0.3f ns: %s", test_name, $realtime, message);
    if (printed_count >= ERRORS_MAX) begin
      stopping = 1'b1;
      $display("BENCH FAIL test=%s: stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  // CLOCKS
  initial begin
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    high_ps = $rtoi(core_period_ns * 500.0 + 0.5);
    low_ps = $rtoi(core_period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(high_ps / 1000.0) core_clk = 1'b1;
      #(low_ps / 1000.0) core_clk = 1'b0;
    end
  end

  // The register clock starts at an odd phase so that its edges walk across the core clock.
  initial begin
    #1.317;
    forever begin
      #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
    end
  end

  // CASE LOADING
  function automatic bit file_exists(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string folder;
    int expect_lines;
    int block_lines;
    int beat;
    int index;
    int packets;

    folder = {case_root, "/", test_name, "/"};
    if (!file_exists({folder, "sizes.hex"})) begin
      $display("BENCH FAIL test=%s: no case at %s", test_name, folder);
      $finish;
    end
    $readmemh({folder, "sizes.hex"}, case_sizes);
    block_lines = int'(case_sizes[0]);
    expect_lines = int'(case_sizes[1]);
    config_count = int'(case_sizes[2]);
    if (block_lines > BLOCK_BEATS_MAX || expect_lines > EXPECT_BEATS_MAX || config_count > CONFIG_LINES_MAX || config_count < 1) begin
      $display("BENCH FAIL test=%s: case sizes %0d %0d %0d out of the bench's range", test_name, block_lines, expect_lines, config_count);
      $finish;
    end
    $readmemh({folder, "config.hex"}, config_mem, 0, config_count - 1);
    $readmemh({folder, "blocks.hex"}, block_mem, 0, block_lines - 1);
    $readmemh({folder, "expect.hex"}, expect_mem, 0, expect_lines - 1);

    // Block boundaries
    block_count = 0;
    beat = 0;
    for (index = 0; index < block_lines; index++) begin
      if (beat == 0) begin
        block_start[block_count] = index;
      end
      beat++;
      if (block_mem[index][128]) begin
        block_beats[block_count] = beat;
        block_count++;
        beat = 0;
      end
    end
    if (beat != 0 || block_count == 0 || block_count > BLOCKS_MAX) begin
      $display("BENCH FAIL test=%s: blocks.hex does not end on tlast or holds %0d blocks", test_name, block_count);
      $finish;
    end

    // Packet boundaries
    packets = 0;
    beat = 0;
    for (index = 0; index < expect_lines; index++) begin
      if (beat == 0) begin
        packet_start[packets] = index;
      end
      beat++;
      if (expect_mem[index][256]) begin
        packet_beats[packets] = beat;
        packets++;
        beat = 0;
      end
    end
    if (beat != 0 || packets != block_count) begin
      $display("BENCH FAIL test=%s: expect.hex holds %0d packets for %0d blocks", test_name, packets, block_count);
      $finish;
    end

    for (index = 0; index < block_count; index++) begin
      logic [31:0] block_id;
      block_id = block_mem[block_start[index]][31:0];
      if (expect_mem[packet_start[index]][31:0] != block_id || id_to_block.exists(block_id)) begin
        $display("BENCH FAIL test=%s: block %0d id %08h has no unique expected packet", test_name, index, block_id);
        $finish;
      end
      id_to_block[block_id] = index;
      block_state[index] = BLOCK_WAITING;
      block_received[index] = 1'b0;
      block_relaxed[index] = block_id[RELAXED_BIT];
      block_sparse[index] = expect_mem[packet_start[index]][67:64] == ERR_NONE;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (kept_in_bank(expect_mem[packet_start[index]][255:0], bank) > 1) begin
          block_sparse[index] = 1'b0;
        end
      end
    end

    config_is_default = 1'b1;
    for (index = 0; index < config_count; index++) begin
      if (!register_is_reset_value(config_mem[index][47:32], config_mem[index][31:0])) begin
        config_is_default = 1'b0;
      end
    end
    $display("INFO test=%s: %0d blocks, %0d input beats, %0d expected beats, %0d register writes", test_name, block_count, block_lines, expect_lines, config_count);
  endtask

  // REGISTER SHADOW
  function automatic logic [31:0] delim_reset_word(int index);
    return DELIM_RESET[32*index +: 32];
  endfunction

  function automatic bit register_is_reset_value(logic [15:0] address, logic [31:0] data);
    logic [15:0] word;
    word = {address[15:2], 2'b00};
    if (word == REG_CTRL) begin
      return (data & CTRL_MASK) == CTRL_RESET;
    end
    if (word == REG_TSFMT) begin
      return (data & TSFMT_MASK) == {30'd0, TSFMT_RESET};
    end
    if (word >= REG_DELIM0 && word < REG_DELIM0 + 16'd32) begin
      return data == delim_reset_word(int'((word - REG_DELIM0) >> 2));
    end
    return 1'b1;
  endfunction

  function automatic void shadow_reset();
    shadow_ctrl = CTRL_RESET;
    shadow_tsfmt = {30'd0, TSFMT_RESET};
    for (int index = 0; index < 8; index++) begin
      shadow_delim[index] = delim_reset_word(index);
    end
    shadow_config_error = 1'b0;
  endfunction

  // Writes to the configuration registers land only while the engine is disabled and idle, which the caller states.
  function automatic void shadow_write(logic [15:0] address, logic [31:0] data, bit config_allowed);
    logic [15:0] word;
    word = {address[15:2], 2'b00};
    if (word == REG_CTRL) begin
      shadow_ctrl = data & CTRL_MASK;
    end else if (word == REG_STATUS) begin
      if (data[1]) begin
        shadow_config_error = 1'b0;
      end
    end else if (word == REG_TSFMT || (word >= REG_DELIM0 && word < REG_DELIM0 + 16'd32)) begin
      if (!config_allowed) begin
        shadow_config_error = 1'b1;
      end else if (word == REG_TSFMT) begin
        shadow_tsfmt = data & TSFMT_MASK;
      end else begin
        shadow_delim[int'((word - REG_DELIM0) >> 2)] = data;
      end
    end
  endfunction

  function automatic logic [31:0] register_mask(logic [15:0] address);
    logic [15:0] word;
    word = {address[15:2], 2'b00};
    if (word == REG_CTRL) return CTRL_MASK;
    if (word == REG_STATUS) return STATUS_MASK;
    if (word == REG_TSFMT) return TSFMT_MASK;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] shadow_value(logic [15:0] address);
    logic [15:0] word;
    word = {address[15:2], 2'b00};
    if (word == REG_ID) return ID_VALUE;
    if (word == REG_CTRL) return shadow_ctrl;
    if (word == REG_TSFMT) return shadow_tsfmt;
    if (word >= REG_DELIM0 && word < REG_DELIM0 + 16'd32) return shadow_delim[int'((word - REG_DELIM0) >> 2)];
    return 32'd0;
  endfunction

  // SUMMARY FIELDS
  function automatic int kept_in_bank(logic [255:0] summary, int bank);
    return int'(summary[16*bank+96 +: 16]);
  endfunction

  function automatic int kept_total(logic [255:0] summary);
    int total;
    total = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      total += kept_in_bank(summary, bank);
    end
    return total;
  endfunction

  function automatic int posting_words(logic [255:0] summary);
    int words;
    words = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      words += (kept_in_bank(summary, bank) + 1) / 2;
    end
    return words;
  endfunction

  function automatic string summary_field_name(int bit_index);
    if (bit_index < 32) return "block_id";
    if (bit_index < 48) return "R";
    if (bit_index < 64) return "C";
    if (bit_index < 68) return "error code";
    if (bit_index < 70) return "lane";
    if (bit_index < 80) return "zero bits 79:70";
    if (bit_index < 96) return "dropped";
    if (bit_index < 224) return $sformatf("kept in logical bank %0d", (bit_index - 96) / 16);
    if (bit_index < 240) return "P";
    return "zero bits 255:240";
  endfunction

  function automatic string record_text(logic [31:0] record);
    return $sformatf("%08h (hash[31:15] %05h split %0d kind %0d offset %0d)", record, record[31:15], record[14], record[13:12], record[11:0]);
  endfunction

  // PACKET CHECK
  function automatic void check_packet(int block, int beats);
    logic [255:0] got;
    logic [255:0] want;
    logic [255:0] lane_mask;
    logic [31:0]  got_records [$];
    logic [31:0]  want_records [$];
    int start;
    int got_p;
    int words_used;
    int words_empty;
    int lane;
    string prefix;

    start = packet_start[block];
    got = rx_data[0];
    want = expect_mem[start][255:0];
    lane = int'(got[69:68]);
    prefix = $sformatf("block %0d id %08h", block, got[31:0]);
    lane_mask = '0;
    lane_mask[69:68] = 2'b11;

    // Lane
    if (!block_lane_mask[block][lane]) begin
      fail($sformatf("%s beat 0 lane %0d is not among the enabled lanes %04b", prefix, lane, block_lane_mask[block]));
    end
    if (block_lane_required[block] >= 0 && lane != block_lane_required[block]) begin
      fail($sformatf("%s beat 0 lane %0d, but the engine was idle and lane %0d is the lowest enabled", prefix, lane, block_lane_required[block]));
    end
    if (got[PLANNED_BIT] && lane != int'(got[1:0])) begin
      fail($sformatf("%s beat 0 lane %0d, but the block was planned for lane %0d", prefix, lane, got[1:0]));
    end

    // Summary beat
    if (!block_relaxed[block]) begin
      if ((got & ~lane_mask) != (want & ~lane_mask)) begin
        for (int index = 0; index < 256; index++) begin
          if (index != 68 && index != 69 && got[index] != want[index]) begin
            fail($sformatf("%s beat 0 field %s: got summary %064h, expected %064h", prefix, summary_field_name(index), got, want));
            break;
          end
        end
      end
    end else begin
      if (got[67:0] != want[67:0] || got[79:70] != 10'd0 || got[255:240] != 16'd0) begin
        fail($sformatf("%s beat 0 id, lengths, error or zero fields: got %064h, expected %064h", prefix, got, want));
      end
      if (kept_total(got) + int'(got[95:80]) != kept_total(want) + int'(want[95:80])) begin
        fail($sformatf("%s kept %0d + dropped %0d differs from the token count %0d", prefix, kept_total(got), int'(got[95:80]), kept_total(want) + int'(want[95:80])));
      end
    end

    // Error blocks carry the summary alone
    if (got[67:64] != ERR_NONE) begin
      if (beats != 1) begin
        fail($sformatf("%s error code %0d but %0d beats", prefix, got[67:64], beats));
      end
      return;
    end

    got_p = int'(got[239:224]);
    if (got_p != (posting_words(got) + 3) / 4) begin
      fail($sformatf("%s P %0d does not match kept counts that need %0d words", prefix, got_p, posting_words(got)));
    end
    if (beats != 17 + got_p) begin
      fail($sformatf("%s has %0d beats, the summary gives P %0d", prefix, beats, got_p));
      return;
    end
    if (rx_alone || rx_quiet) begin
      check_posting_rate(prefix, got);
    end

    // Bloom beats
    if (!block_relaxed[block]) begin
      for (int beat = 1; beat <= 16; beat++) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (rx_data[beat][64*slot +: 64] != expect_mem[start + beat][64*slot +: 64]) begin
            fail($sformatf("%s beat %0d Bloom word %0d of logical bank %0d: got %016h, expected %016h", prefix, beat, (beat - 1) / 2,
                           4 * ((beat - 1) % 2) + slot, rx_data[beat][64*slot +: 64], expect_mem[start + beat][64*slot +: 64]));
            return;
          end
        end
      end
    end

    // Posting words
    words_used = 0;
    words_empty = 0;
    for (int beat = 17; beat < beats; beat++) begin
      for (int slot = 0; slot < 4; slot++) begin
        logic [63:0] word;
        word = rx_data[beat][64*slot +: 64];
        if (word == {EMPTY_RECORD, EMPTY_RECORD}) begin
          words_empty++;
          if (beat != beats - 1) begin
            fail($sformatf("%s beat %0d word %0d is padding before the last beat", prefix, beat, slot));
          end
        end else begin
          words_used++;
          if (word[31:0] == EMPTY_RECORD) begin
            fail($sformatf("%s beat %0d word %0d has an empty low record under %08h", prefix, beat, slot, word[63:32]));
          end
          got_records.push_back(word[31:0]);
          if (word[63:32] != EMPTY_RECORD) begin
            got_records.push_back(word[63:32]);
          end
        end
      end
    end
    if (words_used != posting_words(got)) begin
      fail($sformatf("%s carries %0d posting words, its kept counts need %0d", prefix, words_used, posting_words(got)));
    end
    if (got_records.size() != kept_total(got)) begin
      fail($sformatf("%s carries %0d records, its kept counts sum to %0d", prefix, got_records.size(), kept_total(got)));
    end

    for (int beat = 17; beat < packet_beats[block]; beat++) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (expect_mem[start + beat][32*slot +: 32] != EMPTY_RECORD) begin
          want_records.push_back(expect_mem[start + beat][32*slot +: 32]);
        end
      end
    end
    got_records.sort();
    want_records.sort();
    if (!block_relaxed[block]) begin
      compare_records(prefix, got_records, want_records);
    end else begin
      compare_tokens(prefix, got_records, want_records, int'(got[47:32]));
    end
  endfunction

  // Posting rate
  // Four banks hold words for at least the first c4 cycles, whatever the read order, because a bank
  // with more than t words still holds some after t cycles. A bank is skipped only for a record that
  // waits behind a read while the pending register is taken, which needs two records in one bank from
  // the other blocks in the engine. So the rule also holds beside one good block with at most one
  // token in each bank, whose record and end marker never wait for the port.
  function automatic bit neighbours_sparse();
    return outstanding <= 2 && outstanding_dense == int'(rx_block >= 0 && !block_sparse[rx_block]);
  endfunction

  function automatic void check_posting_rate(string prefix, logic [255:0] summary);
    int words [$];
    int fourth;
    for (int bank = 0; bank < BANKS; bank++) begin
      words.push_back((kept_in_bank(summary, bank) + 1) / 2);
    end
    words.rsort();
    fourth = words[3];
    if (fourth > 1) begin
      rate_checked++;
    end
    for (int beat = 18; beat < 17 + fourth; beat++) begin
      if (rx_cycle[beat] != rx_cycle[beat - 1] + 1) begin
        fail($sformatf("%s posting beat %0d left %0d cycles after the one before, but the first %0d posting beats must be back to back",
                       prefix, beat - 17, rx_cycle[beat] - rx_cycle[beat - 1], fourth));
        return;
      end
    end
  endfunction

  // Blocks that share a bank with a neighbour may keep other copies of a token than the block alone would,
  // so each record needs only an expected hash, split flag and kind, an offset inside the block, and no twin.
  function automatic void compare_tokens(string prefix, logic [31:0] got[$], logic [31:0] want[$], int raw_length);
    bit tokens [logic [19:0]];
    foreach (want[index]) begin
      tokens[want[index][31:12]] = 1'b1;
    end
    foreach (got[index]) begin
      if (!tokens.exists(got[index][31:12])) begin
        fail($sformatf("%s posting record %s is not a token of the block", prefix, record_text(got[index])));
        return;
      end
      if (int'(got[index][11:0]) >= raw_length) begin
        fail($sformatf("%s posting record %s lies past R %0d", prefix, record_text(got[index]), raw_length));
        return;
      end
      if (index > 0 && got[index] == got[index - 1]) begin
        fail($sformatf("%s posting record %s appears twice", prefix, record_text(got[index])));
        return;
      end
    end
  endfunction

  // Sorted multisets
  function automatic void compare_records(string prefix, logic [31:0] got[$], logic [31:0] want[$]);
    int got_index;
    int want_index;
    got_index = 0;
    want_index = 0;
    while (got_index < got.size() && want_index < want.size() && got[got_index] == want[want_index]) begin
      got_index++;
      want_index++;
    end
    if (got_index == got.size() && want_index == want.size()) begin
      return;
    end
    if (want_index == want.size() || (got_index < got.size() && got[got_index] < want[want_index])) begin
      fail($sformatf("%s posting record %s is not expected", prefix, record_text(got[got_index])));
    end else begin
      fail($sformatf("%s expected posting record %s is missing", prefix, record_text(want[want_index])));
    end
  endfunction

  // CORE CLOCK SIDE
  // Sender, output checks and receiver share one process so that they agree on the cycle count.
  always @(posedge core_clk) begin
    cycle++;

    // Ports held while in reset
    if (!core_rst_n) begin
      core_reset_core_edges++;
    end else begin
      core_reset_core_edges = 0;
    end
    if (!core_rst_n && checker_on) begin
      if (s_axis_tready) begin
        fail_repeated("s_axis_tready in core reset", $sformatf("s_axis_tready is high at core_clk edge %0d of a core reset asserted at %0.3f ns (s_axis_tvalid %0d)",
                       core_reset_core_edges, core_reset_time, s_axis_tvalid));
      end
      if (m_axis_tvalid) begin
        fail_repeated("m_axis_tvalid in core reset", $sformatf("m_axis_tvalid is high at core_clk edge %0d of a core reset asserted at %0.3f ns (m_axis_tready %0d)",
                       core_reset_core_edges, core_reset_time, m_axis_tready));
      end
    end

    sender_step();
    receiver_step();

    if (checker_on && (outstanding > 0 || send_block < send_limit && send_block < block_count) && cycle - progress_cycle > longint'(HANG_CYCLES) && !sink_hold) begin
      report_hang();
    end
  end

  function automatic void report_hang();
    string waiting;
    waiting = "";
    for (int block = 0; block < block_count; block++) begin
      if ((block_state[block] == BLOCK_SENDING || block_state[block] == BLOCK_SENT) && !block_received[block]) begin
        waiting = {waiting, $sformatf(" %0d (id %08h, header taken at cycle %0d)", block, block_mem[block_start[block]][31:0], header_cycle[block])};
      end
    end
    fail($sformatf("hang: no beat moved for %0d cycles, %0d blocks outstanding:%s; next block to send %0d, s_axis_tready %0d, m_axis_tvalid %0d",
                   HANG_CYCLES, outstanding, waiting, send_block, s_axis_tready, m_axis_tvalid));
    $display("BENCH FAIL test=%s: stopped at a hang", test_name);
    stopping = 1'b1;
    $finish;
  endfunction

  task automatic sender_step();
    bit present;

    if (preamble) begin
      s_axis_tvalid <= 1'($urandom);
      s_axis_tlast <= 1'($urandom);
      s_axis_tdata <= {$urandom, $urandom, $urandom, $urandom};
      return;
    end

    // Beat taken at this edge
    if (core_rst_n && s_axis_tvalid && s_axis_tready) begin
      progress_cycle = cycle;
      if (send_beat == 0) begin
        block_state[send_block] = BLOCK_SENDING;
        header_cycle[send_block] = cycle;
        block_lane_mask[send_block] = shadow_ctrl[7:4];
        block_lane_required[send_block] = (outstanding == 0) ? lowest_lane(shadow_ctrl[7:4]) : -1;
        outstanding++;
        outstanding_dense += int'(!block_sparse[send_block]);
      end
      if (send_beat == block_beats[send_block] - 1) begin
        if (block_state[send_block] == BLOCK_SENDING) begin
          block_state[send_block] = BLOCK_SENT;
        end
        last_in_cycle[send_block] = cycle;
        blocks_in_count++;
        send_block++;
        send_beat = 0;
      end else begin
        send_beat++;
      end
    end

    // A reset abandons the packet in progress
    if (!core_rst_n && send_beat != 0) begin
      send_block++;
      send_beat = 0;
    end

    // Next beat
    if (core_rst_n && s_axis_tvalid && !s_axis_tready) begin
      return;
    end
    present = send_block < send_limit && send_block < block_count;
    if (present && core_rst_n && valid_percent < 100) begin
      present = $urandom_range(99) < valid_percent;
    end
    if (present) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= block_mem[block_start[send_block] + send_beat][127:0];
      s_axis_tlast <= block_mem[block_start[send_block] + send_beat][128];
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= {$urandom, $urandom, $urandom, $urandom};
      s_axis_tlast <= 1'($urandom);
    end
  endtask

  function automatic int lowest_lane(logic [3:0] mask);
    for (int lane = 0; lane < LANES; lane++) begin
      if (mask[lane]) return lane;
    end
    return -1;
  endfunction

  task automatic receiver_step();
    bit ready;

    if (preamble) begin
      m_axis_tready <= 1'($urandom);
      return;
    end

    if (!core_rst_n) begin
      rx_count = 0;
      rx_block = -1;
      m_hold_pending = 1'b0;
    end else if (checker_on) begin
      // Output held until taken
      if (m_hold_pending && (!m_axis_tvalid || m_axis_tdata != m_prev_data || m_axis_tlast != m_prev_last)) begin
        fail($sformatf("m_axis changed before tready: tvalid %0d, tlast %0d->%0d, tdata %064h -> %064h",
                       m_axis_tvalid, m_prev_last, m_axis_tlast, m_prev_data, m_axis_tdata));
      end
      if (rx_count > 0 && (outstanding != 1 || !m_axis_tready)) begin
        rx_alone = 1'b0;
      end
      if (rx_count > 0 && (!neighbours_sparse() || !m_axis_tready)) begin
        rx_quiet = 1'b0;
      end
      if (m_axis_tvalid && m_axis_tready) begin
        take_beat();
      end
      m_hold_pending = m_axis_tvalid && !m_axis_tready;
      m_prev_data = m_axis_tdata;
      m_prev_last = m_axis_tlast;
    end

    // Ready for the next edge
    case (sink_mode)
      SINK_RANDOM: ready = $urandom_range(99) < ready_percent;
      SINK_PATTERN: begin
        sink_phase = (sink_phase + 1) % (sink_low_cycles + sink_high_cycles);
        ready = sink_phase >= sink_low_cycles;
      end
      default: ready = 1'b1;
    endcase
    if (sink_hold) begin
      ready = 1'b0;
    end
    m_axis_tready <= ready;
  endtask

  task automatic take_beat();
    logic [31:0] block_id;
    int block;

    progress_cycle = cycle;
    if (rx_count == 0) begin
      block_id = m_axis_tdata[31:0];
      rx_block = -1;
      rx_alone = outstanding == 1;
      rx_quiet = 1'b0;
      if (!id_to_block.exists(block_id)) begin
        fail($sformatf("unexpected packet, block_id %08h, beat 0 %064h", block_id, m_axis_tdata));
      end else begin
        block = id_to_block[block_id];
        if (block_received[block]) begin
          fail($sformatf("second packet for block %0d id %08h", block, block_id));
        end else if (block_state[block] == BLOCK_CUT) begin
          fail($sformatf("packet for block %0d id %08h, which a core reset cleared", block, block_id));
        end else if (block_state[block] == BLOCK_WAITING) begin
          fail($sformatf("packet for block %0d id %08h before its header was sent", block, block_id));
        end else begin
          rx_block = block;
          rx_quiet = neighbours_sparse();
          first_out_cycle[block] = cycle;
          if (block_relaxed[block]) begin
            rx_expected_beats = (m_axis_tdata[67:64] != ERR_NONE) ? 1 : 17 + int'(m_axis_tdata[239:224]);
          end else begin
            rx_expected_beats = packet_beats[block];
          end
        end
      end
    end

    if (rx_count < RX_BEATS_MAX) begin
      rx_data[rx_count] = m_axis_tdata;
      rx_cycle[rx_count] = cycle;
    end
    rx_count++;

    // The packet is compared at its tlast wherever that falls, so a length fault also reports its first wrong field
    if (rx_block >= 0) begin
      if (m_axis_tlast && rx_count != rx_expected_beats) begin
        fail($sformatf("block %0d id %08h: tlast on beat %0d, expected on beat %0d", rx_block, rx_data[0][31:0], rx_count - 1, rx_expected_beats - 1));
      end else if (!m_axis_tlast && rx_count == rx_expected_beats) begin
        fail($sformatf("block %0d id %08h: no tlast on beat %0d", rx_block, rx_data[0][31:0], rx_count - 1));
      end
    end
    if (rx_count > RX_BEATS_MAX) begin
      fail("a packet runs past the longest possible length without tlast");
      rx_count = 0;
      rx_block = -1;
    end

    if (m_axis_tlast) begin
      if (rx_block >= 0) begin
        check_packet(rx_block, rx_count);
        packet_done(rx_block);
      end
      rx_count = 0;
      rx_block = -1;
    end
  endtask

  // Lane symmetry
  // The four lanes are one design, and every lane's descriptors take the same six cycles to every
  // bank. A block alone in the engine, with the input at full rate and the output ready, therefore
  // gives its summary the same number of cycles after its header on every lane.
  function automatic void check_twin(int block, int lane);
    logic [31:0] block_id;
    int key;
    int latency;
    block_id = block_mem[block_start[block]][31:0];
    if (!block_id[PLANNED_BIT] || !block_id[TWIN_BIT]) begin
      return;
    end
    key = int'(block_id[7:4]);
    latency = int'(first_out_cycle[block] - header_cycle[block]);
    if (!rx_alone || block_lane_required[block] < 0) begin
      fail($sformatf("block %0d id %08h was planned to run alone", block, block_id));
    end else if (!twin_latency.exists(key)) begin
      twin_latency[key] = latency;
      twin_block[key] = block;
    end else if (twin_latency[key] != latency) begin
      fail($sformatf("block %0d id %08h on lane %0d gives its summary %0d cycles after its header, the same text on lane %0d (block %0d) took %0d",
                     block, block_id, lane, latency, block_lane_out[twin_block[key]], twin_block[key], twin_latency[key]));
    end else begin
      twin_checked++;
    end
  endfunction

  function automatic void packet_done(int block);
    logic [255:0] summary;
    int lane;
    summary = rx_data[0];
    lane = int'(summary[69:68]);
    block_received[block] = 1'b1;
    block_lane_out[block] = lane;
    low_bits_one[lane] |= {summary[34:32], summary[2:0]};
    low_bits_zero[lane] |= ~{summary[34:32], summary[2:0]};
    outstanding--;
    outstanding_dense -= int'(!block_sparse[block]);
    blocks_out_count++;
    if (summary[67:64] != ERR_NONE) begin
      block_error_count++;
    end
    dropped_count += int'(summary[95:80]);
    dropped_total += int'(summary[95:80]);
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_load[bank ^ lane] += kept_in_bank(summary, bank);
    end
    out_end_cycles.push_back(cycle);
    last_out_cycle[block] = cycle;
    check_twin(block, lane);
  endfunction

  // RESET EVENTS
  always @(negedge core_rst_n) begin
    core_reset_time = $realtime;
    if (checker_on) begin
      core_reset_count++;
      for (int block = 0; block < block_count; block++) begin
        if ((block_state[block] == BLOCK_SENDING || block_state[block] == BLOCK_SENT) && !block_received[block]) begin
          block_state[block] = BLOCK_CUT;
        end
      end
      outstanding = 0;
      outstanding_dense = 0;
      blocks_in_count = 0;
      blocks_out_count = 0;
      block_error_count = 0;
      dropped_count = 0;
      shadow_reset();
    end
  end

  always @(negedge reg_rst_n) begin
    reg_reset_count++;
    reg_reset_time = $realtime;
  end

  always @(posedge reg_rst_n) begin
    reg_release_time = $realtime;
  end

  // REGISTER PORT MONITOR
  // Values are sampled just before each reg_clk edge, so an acknowledge set at one edge is seen at the next.
  always @(posedge reg_clk) begin
    bit ack_now;
    bit req_now;
    reg_edges++;
    ack_now = csr_ack;
    req_now = csr_req;

    if (!core_rst_n) begin
      core_reset_reg_edges++;
    end else begin
      core_reset_reg_edges = 0;
      req_new_in_core_reset = 1'b0;
    end

    if (checker_on && !preamble) begin
      if (!reg_rst_n || reg_rst_recent) begin
        // Set at the previous edge, which the reset already held
        if (ack_now && !ack_sampled && reg_rst_recent) begin
          fail("csr_ack rises during a register port reset");
        end
      end else begin
        // Acknowledge rises only for a request
        if (ack_now && !ack_sampled) begin
          ack_rise_edge = reg_edges;
          we_at_request = csr_we;
          if (!req_sampled) begin
            fail("csr_ack rises without csr_req");
          end
          if (reg_reset_seen_high_req) begin
            fail_repeated("csr_ack after a port reset", $sformatf("csr_ack rises for a request (raised at %0.3f ns, %s) that met the register port reset of %0.3f to %0.3f ns, before csr_req was seen low",
                           raise_time, raise_time > reg_reset_time ? "during the reset" : "before the reset", reg_reset_time, reg_release_time));
          end
          if (!core_rst_n && (core_reset_reg_edges > 1 || req_new_in_core_reset)) begin
            fail($sformatf("csr_ack rises %0d reg_clk edges into a core reset", core_reset_reg_edges));
          end
        end

        // Acknowledge falls only after the request
        if (!ack_now && ack_sampled && req_sampled) begin
          fail("csr_ack falls while csr_req is high");
        end

        // Read data held with the acknowledge
        if (ack_now && ack_sampled && !we_at_request && csr_rdata != rdata_sampled) begin
          fail($sformatf("csr_rdata changes from %08h to %08h while csr_ack is high", rdata_sampled, csr_rdata));
        end
      end
    end

    if (!core_rst_n && req_now && !req_sampled) begin
      req_new_in_core_reset = 1'b1;
    end
    if (!reg_rst_n && req_now) begin
      reg_reset_seen_high_req = 1'b1;
    end
    if (!req_now) begin
      reg_reset_seen_high_req = 1'b0;
    end
    reg_rst_recent = !reg_rst_n;
    ack_sampled = ack_now;
    req_sampled = req_now;
    rdata_sampled = csr_rdata;
  end

  // REGISTER ACCESS
  // Requests change 0.1 ns after a reg_clk edge, and the acknowledge is read there too.
  task automatic reg_edge();
    @(posedge reg_clk);
    #0.1;
  endtask

  task automatic csr_raise(bit write, logic [15:0] address, logic [31:0] data);
    raise_reset_count = reg_rst_n ? reg_reset_count : reg_reset_count - 1;
    raise_time = $realtime;
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
  endtask

  // Waits for the acknowledge; a request that meets a register port reset is reported as lost.
  task automatic csr_wait_ack(output logic [31:0] read_data, output bit lost);
    int waited;
    lost = 1'b0;
    read_data = '0;
    waited = 0;
    forever begin
      reg_edge();
      if (reg_reset_count != raise_reset_count) begin
        while (!reg_rst_n) begin
          reg_edge();
        end
        repeat (8) reg_edge();
        lost = 1'b1;
        return;
      end
      if (csr_ack) begin
        read_data = csr_rdata;
        return;
      end
      waited++;
      if (waited > 1000) begin
        fail($sformatf("no csr_ack for a request to %04h raised at %0.3f ns within 1000 reg_clk cycles", csr_addr, raise_time));
        lost = 1'b1;
        return;
      end
    end
  endtask

  // Address and data are scrambled once acknowledged, because the port must not read them after that.
  task automatic csr_drop();
    int waited;
    csr_req = 1'b0;
    csr_addr = 16'($urandom);
    csr_wdata = $urandom;
    csr_we = 1'($urandom);
    waited = 0;
    while (csr_ack) begin
      reg_edge();
      waited++;
      if (waited > 4000) begin
        fail("csr_ack stays high after csr_req fell");
        return;
      end
    end
  endtask

  task automatic csr_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data, output bit lost,
                            input bit at_once = 1'b0);
    if (!at_once) begin
      reg_edge();
    end
    csr_raise(write, address, data);
    csr_wait_ack(read_data, lost);
    csr_drop();
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data, bit config_allowed = 1'b0);
    logic [31:0] unused;
    bit lost;
    csr_access(1'b1, address, data, unused, lost);
    if (lost) begin
      fail($sformatf("write of %08h to %04h was lost", data, address));
    end
    shadow_write(address, data, config_allowed);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    bit lost;
    csr_access(1'b0, address, 32'($urandom), data, lost);
    if (lost) begin
      fail($sformatf("read of %04h was lost", address));
    end
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("register %04h (%s) reads %08h, expected %08h under mask %08h", address, what, data, value, mask));
    end
  endtask

  task automatic expect_shadow(logic [15:0] address, string what);
    reg_expect(address, register_mask(address), shadow_value(address), what);
  endtask

  task automatic expect_status(bit idle, string what);
    reg_expect(REG_STATUS, STATUS_MASK, {24'd0, 4'd0, 2'd0, shadow_config_error, idle}, what);
  endtask

  task automatic wait_idle(string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[0]) begin
        // Nothing can enter a disabled engine, so idle must mean that every block taken has been sent
        if (!shadow_ctrl[0] && (outstanding > 0 || send_beat != 0)) begin
          fail($sformatf("STATUS reads %08h (idle) while disabled, with %0d blocks taken and not sent and %0d beats of block %0d taken (%s)",
                         status, outstanding, send_beat, send_block, what));
        end
        return;
      end
      tries++;
      if (tries > 2000) begin
        fail($sformatf("STATUS never shows idle (%s), last %08h", what, status));
        return;
      end
    end
  endtask

  // RESETS
  // Each reset is held for its minimum length, counted in edges of both clocks, then released off the edges.
  task automatic core_reset_pulse();
    core_rst_n = 1'b0;
    fork
      repeat (CORE_RESET_CORE_CYCLES) @(posedge core_clk);
      repeat (CORE_RESET_REG_CYCLES) @(posedge reg_clk);
    join
    #0.13;
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse();
    reg_rst_n = 1'b0;
    fork
      repeat (REG_RESET_CORE_CYCLES) @(posedge core_clk);
      repeat (REG_RESET_REG_CYCLES) @(posedge reg_clk);
    join
    #0.13;
    reg_rst_n = 1'b1;
  endtask

  task automatic both_resets_pulse();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      repeat (CORE_RESET_CORE_CYCLES) @(posedge core_clk);
      repeat (CORE_RESET_REG_CYCLES) @(posedge reg_clk);
    join
    #0.13;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  // CONFIGURATION
  task automatic configure();
    logic [15:0] address;
    reg_write(REG_CTRL, 32'd0);
    wait_idle("before configuration");
    for (int index = 0; index < config_count; index++) begin
      address = config_mem[index][47:32];
      reg_write(address, config_mem[index][31:0], 1'b1);
    end
    for (int index = 0; index < config_count; index++) begin
      address = config_mem[index][47:32];
      expect_shadow(address, "configuration read-back");
    end
  endtask

  // TRAFFIC CONTROL
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // With nothing in flight there is no progress to wait for, so the hang timer starts here.
  task automatic send_until(int limit);
    if (outstanding == 0) begin
      progress_cycle = cycle;
    end
    send_limit = limit;
    while (send_block < limit && send_block < block_count) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_between_packets();
    while (send_beat != 0 || s_axis_tvalid) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_drained(string what);
    longint start;
    start = cycle;
    while (outstanding > 0 || send_beat != 0) begin
      @(posedge core_clk);
      if (cycle - start > 400000) begin
        fail($sformatf("%0d blocks still outstanding after 400000 cycles (%s)", outstanding, what));
        return;
      end
    end
  endtask

  // Steady window from the end of packet LANES to the end of the last packet, so that the first block of
  // each lane, which starts in an empty engine, is left out: cycles x LANES / (packets - LANES).
  function automatic int steady_cycles_per_block();
    int packets;
    packets = out_end_cycles.size();
    if (packets <= LANES + 1) begin
      return -1;
    end
    return int'(((out_end_cycles[packets - 1] - out_end_cycles[LANES - 1]) * LANES + (packets - LANES) / 2) / (packets - LANES));
  endfunction

  // The same window over the blocks of one stream, by block_id[15:8]
  function automatic int stream_cycles_per_block(int stream);
    longint ends [$];
    int packets;
    for (int block = 0; block < block_count; block++) begin
      if (block_received[block] && int'(block_mem[block_start[block]][15:8]) == stream) begin
        ends.push_back(last_out_cycle[block]);
      end
    end
    ends.sort();
    packets = ends.size();
    if (packets <= LANES) begin
      return -1;
    end
    return int'(((ends[packets - 1] - ends[LANES - 1]) * LANES + (packets - LANES) / 2) / (packets - LANES));
  endfunction

  // END OF RUN
  task automatic finish_run();
    int missing;
    wait_drained("end of run");
    send_limit = send_block;
    sink_hold = 1'b0;
    core_cycles(300);

    missing = 0;
    for (int block = 0; block < block_count; block++) begin
      if (block_state[block] == BLOCK_SENT && !block_received[block]) begin
        missing++;
        if (missing <= 4) begin
          fail($sformatf("no packet for block %0d id %08h", block, block_mem[block_start[block]][31:0]));
        end
      end
    end

    expect_status(1'b1, "end of run");
    reg_expect(REG_BLOCKS_IN, 32'hFFFF_FFFF, blocks_in_count, "BLOCKS_IN");
    reg_expect(REG_BLOCKS_OUT, 32'hFFFF_FFFF, blocks_out_count, "BLOCKS_OUT");
    reg_expect(REG_BLOCK_ERRORS, 32'hFFFF_FFFF, block_error_count, "BLOCK_ERRORS");
    reg_expect(REG_DROPPED, 32'hFFFF_FFFF, dropped_count, "DROPPED");

    $display("INFO test=%s: %0d packets checked, %0d core cycles, %0d core resets, %0d register port resets", test_name,
             out_end_cycles.size(), cycle, core_reset_count, reg_reset_count);
    $display("INFO test=%s: posting rate checked on %0d packets sent alone or beside a sparse block with the output ready", test_name, rate_checked);
    $display("INFO test=%s: summary latency compared on %0d blocks against the same text on another lane", test_name, twin_checked);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s: %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    real limit_ns;
    limit_ns = 3.0e6;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    $display("BENCH FAIL test=%s: watchdog at %0.0f ns, %0d blocks outstanding, next block to send %0d", test_name, limit_ns, outstanding, send_block);
    $finish;
  end

  // MAIN SEQUENCE
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($urandom(seed));
    shadow_reset();
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_load[bank] = 0;
    end

    // Mission mode with idle inputs
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;

    load_case();

    // Random inputs before the first reset
    // The RTL's assertions are held off until the first reset has ended, because a run may start
    // from random flop values.
    $assertoff;
    preamble = 1'b1;
    repeat (24) begin
      reg_edge();
      csr_req = 1'($urandom);
      csr_we = 1'($urandom);
      csr_addr = 16'($urandom);
      csr_wdata = $urandom;
    end
    csr_req = 1'b0;
    #0.37;
    preamble = 1'b0;
    checker_on = 1'b1;
    both_resets_pulse();
    $asserton;
    if (test_name == "resets") begin
      logic [31:0] data;
      bit lost;
      csr_access(1'b0, REG_ID, 32'($urandom), data, lost, 1'b1);
      if (lost || data != ID_VALUE) begin
        fail($sformatf("read of ID in the first cycle after the first reset returns %08h", data));
      end
    end

    case (test_name)
      "registers": run_registers();
      "resets": run_resets();
      "reset_ack": run_reset_ack();
      default: run_traffic();
    endcase
  end

  // TRAFFIC RUNS
  task automatic run_traffic();
    configure();
    case (test_name)
      "backpressure": begin
        sink_mode = SINK_PATTERN;
        sink_low_cycles = 1500;
        sink_high_cycles = 700;
      end
      "pagepool": begin
        sink_mode = SINK_PATTERN;
        sink_low_cycles = 900;
        sink_high_cycles = 300;
      end
      "errors": begin
        sink_mode = SINK_RANDOM;
        ready_percent = 70;
        valid_percent = 80;
      end
      // Input at a third of the link's rate, below the decoder's 8 bytes a cycle, so literal runs
      // wait for bytes still arriving
      "timestamps": begin
        sink_mode = SINK_RANDOM;
        ready_percent = 70;
        valid_percent = 30;
      end
      default: sink_mode = SINK_ALWAYS;
    endcase
    if (test_name == "errors") begin
      // Each malformed block and the good block after it share one lane
      send_by_lane(2, 4);
    end else if (test_name == "timestamps") begin
      send_by_lane(1, 5);
    end else if (test_name == "bigbank" && block_count >= 4) begin
      bigbank_pair();
    end else if (test_name == "backpressure" && block_count > 5) begin
      send_until(block_count - 5);
      wait_drained("before the page-wait blocks");
      sink_mode = SINK_ALWAYS;
      sink_hold = 1'b1;
      send_until(block_count);
      wait_between_packets();
      core_cycles(3000);
      sink_hold = 1'b0;
    end else begin
      send_until(first_planned());
    end
    send_planned();

    finish_traffic_figures();
  endtask

  function automatic int first_planned();
    for (int block = 0; block < block_count; block++) begin
      if (block_mem[block_start[block]][PLANNED_BIT]) return block;
    end
    return block_count;
  endfunction

  function automatic logic [3:0] group_lanes(int first);
    logic [3:0]  lanes;
    logic [31:0] block_id;
    lanes = '0;
    for (int block = first; block < block_count; block++) begin
      block_id = block_mem[block_start[block]][31:0];
      if (!block_id[PLANNED_BIT] || block_id[15:8] != block_mem[block_start[first]][15:8]) break;
      lanes[block_id[1:0]] = 1'b1;
    end
    return lanes;
  endfunction

  // Planned blocks go to their own lanes with the output always ready and the input at full rate,
  // and each group starts in an empty engine, so the age of every slot and the cycle of every
  // header are known.
  task automatic send_planned();
    logic [31:0] block_id;
    logic [3:0]  lanes;
    int group;
    group = -1;
    valid_percent = 100;
    while (send_block < block_count) begin
      block_id = block_mem[block_start[send_block]][31:0];
      if (!block_id[PLANNED_BIT]) begin
        fail($sformatf("block %0d id %08h follows planned blocks but is not planned", send_block, block_id));
        return;
      end
      if (int'(block_id[15:8]) != group) begin
        wait_drained($sformatf("before planned group %0d", block_id[15:8]));
        sink_mode = SINK_ALWAYS;
        group = int'(block_id[15:8]);
      end
      lanes = block_id[GROUP_LANES_BIT] ? group_lanes(send_block) : 4'(1 << block_id[1:0]);
      if (shadow_ctrl[7:4] != lanes || !shadow_ctrl[0]) begin
        reg_write(REG_CTRL, {24'd0, lanes, 4'h1});
      end
      send_until(send_block + 1);
    end
    if (group >= 0) begin
      reg_write(REG_CTRL, CTRL_RESET);
    end
  endtask

  // Small blocks go to the lowest free lane, so most of them would meet lane 0. Groups of blocks are
  // sent with one lane enabled at a time, lanes 0 to 3 in turn, and with five steps the fifth group
  // goes to all four. Each change waits for the sender to stop between packets. Planned blocks at
  // the end are left to send_planned.
  task automatic send_by_lane(int group, int steps);
    logic [3:0] lanes;
    int step;
    int limit;
    step = 0;
    limit = first_planned();
    while (send_block < limit) begin
      lanes = (step % steps == 4) ? 4'hF : 4'(1 << (step % steps % 4));
      reg_write(REG_CTRL, {24'd0, lanes, 4'h1});
      send_until((send_block + group < limit) ? send_block + group : limit);
      step++;
    end
    reg_write(REG_CTRL, CTRL_RESET);
  endtask

  // The two blocks of 600 copies run together on lanes 0 and 1, so that each holds the pages of the
  // bank that the other needs for its last token. The first two blocks are done by then.
  task automatic bigbank_pair();
    send_until(2);
    wait_drained("before the cross-bank pair");
    reg_write(REG_CTRL, 32'h0000_0031);
    send_until(4);
    wait_drained("cross-bank pair");
    reg_write(REG_CTRL, CTRL_RESET);
    if (!block_received[2] || !block_received[3]) begin
      return;
    end
    if (block_lane_out[2] == block_lane_out[3] || header_cycle[3] > first_out_cycle[2]) begin
      fail($sformatf("the cross-bank pair did not run together: lanes %0d and %0d, second header at cycle %0d, first summary at cycle %0d",
                     block_lane_out[2], block_lane_out[3], header_cycle[3], first_out_cycle[2]));
    end
  endtask

  task automatic finish_traffic_figures();
    longint link_cycles;
    longint longest_link;
    int longest_block;
    longint rate_sum;
    int rate_blocks;

    wait_drained("end of traffic");
    case (test_name)
      "workload": begin
        $display("FIGURE cycles_per_block %0d", steady_cycles_per_block());
        $display("FIGURE dropped_postings %0d", dropped_total);
        if (steady_cycles_per_block() > BLOCK_CYCLES_MAX || steady_cycles_per_block() < 0) begin
          fail($sformatf("the workload takes %0d cycles per block, against at most %0d", steady_cycles_per_block(), BLOCK_CYCLES_MAX));
        end
      end
      // Short literal runs between matches need three pieces in a word, and the throughput target
      // holds on them
      "literals": begin
        $display("FIGURE literals_cycles_per_block %0d", steady_cycles_per_block());
        if (steady_cycles_per_block() > BLOCK_CYCLES_MAX) begin
          fail($sformatf("literals take %0d cycles per block, more than %0d", steady_cycles_per_block(), BLOCK_CYCLES_MAX));
        end
        // The bound also holds on each stream alone. In the mean over the run, a lane that is slow
        // on one stream is hidden by the blocks that the other lanes take meanwhile.
        for (int stream = 0; stream < LITERAL_STREAMS; stream++) begin
          $display("INFO test=literals: stream %0d takes %0d cycles per block", stream, stream_cycles_per_block(stream));
          if (stream_cycles_per_block(stream) > BLOCK_CYCLES_MAX || stream_cycles_per_block(stream) < 0) begin
            fail($sformatf("literals stream %0d takes %0d cycles per block, more than %0d", stream, stream_cycles_per_block(stream),
                           BLOCK_CYCLES_MAX));
          end
        end
      end
      // At 3:1 four blocks must pass the link in the time that four lanes take for them. The bound
      // holds for each block, because a lane that needs longer does so in all four instances, and an
      // average over the run would hide one slow lane.
      "ratio3": begin
        link_cycles = 0;
        longest_link = 0;
        longest_block = 0;
        for (int block = 0; block < block_count; block++) begin
          link_cycles += last_in_cycle[block] - header_cycle[block] + 1;
          if (last_in_cycle[block] - header_cycle[block] + 1 > longest_link) begin
            longest_link = last_in_cycle[block] - header_cycle[block] + 1;
            longest_block = block;
          end
        end
        $display("FIGURE ratio3_link_busy_cycles_per_block %0d", int'(link_cycles / block_count));
        $display("FIGURE ratio3_link_busy_cycles_max %0d", longest_link);
        $display("FIGURE ratio3_cycles_per_block %0d", steady_cycles_per_block());
        if (longest_link > LINK_CYCLES_MAX) begin
          fail($sformatf("block %0d id %08h on lane %0d holds the link %0d cycles at 3:1, more than %0d", longest_block,
                         block_mem[block_start[longest_block]][31:0], block_lane_out[longest_block], longest_link, LINK_CYCLES_MAX));
        end
      end
      "errors", "timestamps": begin
        for (int lane = 0; lane < LANES; lane++) begin
          if ((low_bits_one[lane] & low_bits_zero[lane]) != 6'h3F) begin
            fail($sformatf("lane %0d gave block_id[2:0] and R[2:0] only one value in bits %06b (R high, block_id low)", lane,
                           ~(low_bits_one[lane] & low_bits_zero[lane])));
          end
        end
      end
      "hotbank": begin
        for (int bank = 0; bank < BANKS; bank++) begin
          $display("FIGURE hotbank_bank_load_%0d %0d", bank, bank_load[bank]);
        end
        $display("FIGURE hotbank_cycles_per_block %0d", steady_cycles_per_block());
        // Frequent tokens of one logical bank go to four physical banks, one for each lane
        if (steady_cycles_per_block() > BLOCK_CYCLES_MAX) begin
          fail($sformatf("the hot-bank stream takes %0d cycles per block, more than %0d", steady_cycles_per_block(), BLOCK_CYCLES_MAX));
        end
      end
      // Blocks STREAM_FIRST to STREAM_LAST, timed once at their headers and once at their last
      // beats, which leave in the order in which the blocks finish
      "hotstream": begin
        int at_header;
        int at_output;
        if (block_count <= STREAM_LAST || !block_received[STREAM_FIRST] || !block_received[STREAM_LAST]) begin
          fail($sformatf("the hot stream needs blocks %0d and %0d, and %0d blocks were sent", STREAM_FIRST, STREAM_LAST, block_count));
        end else begin
          at_header = int'((header_cycle[STREAM_LAST] - header_cycle[STREAM_FIRST]) * LANES / (STREAM_LAST - STREAM_FIRST));
          at_output = int'((last_out_cycle[STREAM_LAST] - last_out_cycle[STREAM_FIRST]) * LANES / (STREAM_LAST - STREAM_FIRST));
          for (int bank = 0; bank < BANKS; bank++) begin
            $display("FIGURE hotstream_bank_load_%0d %0d", bank, bank_load[bank]);
          end
          $display("FIGURE hotstream_cycles_per_block_header %0d", at_header);
          $display("FIGURE hotstream_cycles_per_block_output %0d", at_output);
          $display("FIGURE hotstream_dropped_postings %0d", dropped_total);
          if (at_header > BLOCK_CYCLES_MAX || at_output > BLOCK_CYCLES_MAX) begin
            fail($sformatf("the hot stream takes %0d cycles per block at the header and %0d at the output, more than %0d",
                           at_header, at_output, BLOCK_CYCLES_MAX));
          end
        end
      end
      "repeat": begin
        // Records into the block's busiest bank over the cycles from its header to its summary
        rate_sum = 0;
        rate_blocks = 0;
        for (int block = 0; block < block_count; block++) begin
          logic [255:0] summary;
          int busiest;
          summary = expect_mem[packet_start[block]][255:0];
          busiest = 0;
          for (int bank = 0; bank < BANKS; bank++) begin
            if (kept_in_bank(summary, bank) > busiest) busiest = kept_in_bank(summary, bank);
          end
          if (block_received[block] && first_out_cycle[block] > header_cycle[block]) begin
            rate_sum += (longint'(busiest + int'(summary[95:80])) * 1000) / (first_out_cycle[block] - header_cycle[block]);
            rate_blocks++;
          end
        end
        $display("FIGURE bank_rate_milli %0d", rate_blocks > 0 ? int'(rate_sum / rate_blocks) : 0);
      end
      default: ;
    endcase
    finish_run();
  endtask

  // REGISTER RUN
  task automatic run_registers();
    check_reset_values();
    check_address_decode();
    check_configuration_rules();
    core_reset_sweep();
    held_ack_across_core_reset();
    ack_window_sweep();
    reg_reset_sweep();
    both_resets_sweep();
    registers_traffic();
  endtask

  task automatic check_reset_values();
    expect_shadow(REG_ID, "ID");
    expect_shadow(REG_CTRL, "CTRL after reset");
    expect_shadow(REG_TSFMT, "TSFMT after reset");
    for (int index = 0; index < 8; index++) begin
      expect_shadow(REG_DELIM0 + 16'(4 * index), $sformatf("DELIM%0d after reset", index));
    end
    expect_status(1'b1, "STATUS after reset");
    reg_expect(REG_BLOCKS_IN, 32'hFFFF_FFFF, 32'd0, "BLOCKS_IN after reset");
    reg_expect(REG_BLOCKS_OUT, 32'hFFFF_FFFF, 32'd0, "BLOCKS_OUT after reset");
    reg_expect(REG_BLOCK_ERRORS, 32'hFFFF_FFFF, 32'd0, "BLOCK_ERRORS after reset");
    reg_expect(REG_DROPPED, 32'hFFFF_FFFF, 32'd0, "DROPPED after reset");
  endtask

  task automatic check_address_decode();
    // Low address bits
    reg_expect(16'h0001, 32'hFFFF_FFFF, ID_VALUE, "ID at byte address 1");
    reg_expect(16'h0003, 32'hFFFF_FFFF, ID_VALUE, "ID at byte address 3");
    reg_expect(16'h0006, CTRL_MASK, shadow_ctrl, "CTRL at byte address 6");
    reg_expect(16'h0013, 32'hFFFF_FFFF, shadow_delim[0], "DELIM0 at byte address 0x13");

    // Unmapped reads
    reg_expect(16'h0040, 32'hFFFF_FFFF, 32'd0, "unmapped 0x0040");
    reg_expect(16'h0100, 32'hFFFF_FFFF, 32'd0, "unmapped 0x0100");
    reg_expect(16'h8004, 32'hFFFF_FFFF, 32'd0, "unmapped 0x8004");
    reg_expect(16'hFFFC, 32'hFFFF_FFFF, 32'd0, "unmapped 0xFFFC");

    // Writes without effect
    reg_write(REG_ID, 32'h0);
    reg_write(REG_BLOCKS_IN, 32'h1234_5678);
    reg_write(REG_DROPPED, 32'hFFFF_FFFF);
    reg_write(16'h0040, 32'hFFFF_FFFF);
    reg_write(16'h8004, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFD);
    expect_shadow(REG_ID, "ID after a write");
    reg_expect(REG_BLOCKS_IN, 32'hFFFF_FFFF, 32'd0, "BLOCKS_IN after a write");
    reg_expect(REG_DROPPED, 32'hFFFF_FFFF, 32'd0, "DROPPED after a write");
    reg_expect(16'h0040, 32'hFFFF_FFFF, 32'd0, "unmapped 0x0040 after a write");
    expect_status(1'b1, "STATUS after a write without bit 1");
    expect_shadow(REG_CTRL, "CTRL after writes elsewhere");
  endtask

  task automatic check_configuration_rules();
    logic [31:0] saved_delim;
    // Dropped while enabled, then W1C
    reg_write(REG_TSFMT, 32'h0);
    expect_shadow(REG_TSFMT, "TSFMT write while enabled is dropped");
    expect_status(1'b1, "configuration error after a dropped write");
    reg_write(REG_STATUS, 32'h0);
    expect_status(1'b1, "configuration error kept by a write of 0");
    reg_write(REG_STATUS, 32'h2);
    expect_status(1'b1, "configuration error cleared by W1C");
    reg_write(REG_DELIM0 + 16'd20, 32'h5555_AAAA);
    expect_shadow(REG_DELIM0 + 16'd20, "DELIM5 write while enabled is dropped");
    expect_status(1'b1, "configuration error after a dropped DELIM write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_status(1'b1, "configuration error cleared by W1C of all ones");

    // Accepted while disabled and idle
    reg_write(REG_CTRL, 32'h0000_00F0);
    wait_idle("disabled");
    reg_write(REG_TSFMT, 32'hFFFF_FFFE, 1'b1);
    expect_shadow(REG_TSFMT, "TSFMT written while disabled");
    saved_delim = shadow_delim[7];
    reg_write(REG_DELIM0 + 16'd28, 32'h8000_0001, 1'b1);
    expect_shadow(REG_DELIM0 + 16'd28, "DELIM7 written while disabled");
    expect_status(1'b1, "no configuration error after allowed writes");
    reg_write(REG_TSFMT, {30'd0, TSFMT_RESET}, 1'b1);
    reg_write(REG_DELIM0 + 16'd28, saved_delim, 1'b1);
    reg_write(REG_CTRL, CTRL_RESET);
    expect_shadow(REG_CTRL, "CTRL enabled again");
  endtask

  // Distinct CTRL values that never equal the reset value
  function automatic logic [31:0] ctrl_probe(int step);
    logic [3:0] lanes;
    lanes = 4'((step + 40) % 15);
    return {24'd0, lanes, 3'd0, 1'(step)};
  endfunction

  // A write to CTRL meets a core reset at every offset from 14 ns before the request to past its acknowledge.
  // The reset clears CTRL, so reading it back shows whether the write ran before the reset, after it, or not at all.
  task automatic core_reset_sweep();
    for (int step = -14; step <= 48; step++) begin
      logic [31:0] value;
      logic [31:0] unused;
      logic [31:0] expected;
      longint ack_edge;
      longint assert_edge;
      longint release_edge;
      bit lost;

      value = ctrl_probe(step);
      reg_edge();
      fork
        begin
          if (step > 0) #(step * 1.0);
          assert_edge = reg_edges;
          core_reset_pulse();
          release_edge = reg_edges;
        end
        begin
          if (step < 0) #(-step * 1.0);
          csr_raise(1'b1, REG_CTRL, value);
          csr_wait_ack(unused, lost);
          ack_edge = reg_edges;
          csr_drop();
        end
      join
      if (lost) begin
        fail($sformatf("write of CTRL at reset offset %0d ns was lost", step));
        expected = 32'hFFFF_FFFF;
      end else if (ack_edge > release_edge) begin
        expected = value;
      end else if (ack_edge <= assert_edge) begin
        expected = CTRL_RESET;
      end else begin
        fail($sformatf("CTRL write acknowledged at reg_clk edge %0d of a core reset held over edges 1 to %0d (offset %0d ns)",
                       ack_edge - assert_edge, release_edge - assert_edge, step));
        expected = CTRL_RESET;
      end
      if (!lost) begin
        reg_expect(REG_CTRL, CTRL_MASK, expected,
                   $sformatf("CTRL write acknowledged at reg_clk edge %0d of a core reset held over edges 1 to %0d (offset %0d ns)",
                             ack_edge - assert_edge, release_edge - assert_edge, step));
      end
      shadow_ctrl = lost ? CTRL_RESET : expected & CTRL_MASK;
    end

    // Reads across a core reset return the identification
    for (int step = 0; step <= 40; step += 4) begin
      logic [31:0] data;
      bit lost;
      reg_edge();
      fork
        begin
          #(step * 1.0 + 0.4);
          core_reset_pulse();
        end
        csr_access(1'b0, REG_ID, 32'($urandom), data, lost, 1'b1);
      join
      if (lost || data != ID_VALUE) begin
        fail($sformatf("read of ID across a core reset at offset %0d ns returns %08h", step, data));
      end
    end
    reg_write(REG_CTRL, CTRL_RESET);
  endtask

  // An acknowledged write with csr_req still high must keep csr_ack through a core reset and must not run again.
  task automatic held_ack_across_core_reset();
    logic [31:0] unused;
    bit lost;
    reg_edge();
    csr_raise(1'b1, REG_CTRL, 32'h0000_0051);
    csr_wait_ack(unused, lost);
    csr_wdata = 32'h0000_00A1;
    repeat (2) reg_edge();
    core_reset_pulse();
    repeat (12) begin
      reg_edge();
      if (!csr_ack) begin
        fail("csr_ack fell through a core reset while csr_req was high");
      end
    end
    csr_drop();
    reg_expect(REG_CTRL, CTRL_MASK, CTRL_RESET, "acknowledged CTRL write is not run again after a core reset");
    shadow_ctrl = CTRL_RESET;

    // The same with the request still waiting when the reset starts, so it runs once afterwards
    reg_edge();
    fork
      begin
        csr_raise(1'b1, REG_CTRL, 32'h0000_0031);
        csr_wait_ack(unused, lost);
        csr_drop();
      end
      begin
        #0.5;
        core_reset_pulse();
      end
    join
    reg_expect(REG_CTRL, CTRL_MASK, 32'h0000_0031, "CTRL write pending across a core reset runs after it");
    reg_write(REG_CTRL, CTRL_RESET);
  endtask

  // A write to CTRL meets a register port reset at every offset; a lost write may or may not have run.
  task automatic reg_reset_sweep();
    for (int step = -14; step <= 44; step++) begin
      logic [31:0] value;
      logic [31:0] previous;
      logic [31:0] data;
      logic [31:0] unused;
      bit lost;

      value = ctrl_probe(step + 7);
      previous = shadow_ctrl;
      reg_edge();
      fork
        begin
          if (step > 0) #(step * 1.0);
          reg_reset_pulse();
        end
        begin
          if (step < 0) #(-step * 1.0);
          csr_raise(1'b1, REG_CTRL, value);
          csr_wait_ack(unused, lost);
          csr_drop();
        end
      join
      reg_read(REG_CTRL, data);
      if (!lost && (data & CTRL_MASK) != value) begin
        fail($sformatf("acknowledged CTRL write of %08h reads %08h after a register port reset at offset %0d ns", value, data, step));
      end
      if (lost && (data & CTRL_MASK) != value && (data & CTRL_MASK) != previous) begin
        fail($sformatf("CTRL reads %08h after a lost write of %08h over %08h (offset %0d ns)", data, value, previous, step));
      end
      shadow_ctrl = data & CTRL_MASK;
    end
    reg_write(REG_CTRL, CTRL_RESET);
    expect_status(1'b1, "STATUS after the register port resets");
  endtask

  // A write to CTRL meets both resets together at every offset. The core reset clears CTRL, so the
  // write shows only when it is acknowledged after the release. A lost write may have run before it.
  task automatic both_resets_sweep();
    for (int step = -14; step <= 44; step++) begin
      logic [31:0] value;
      logic [31:0] data;
      logic [31:0] unused;
      longint ack_edge;
      longint assert_edge;
      longint release_edge;
      bit lost;

      value = ctrl_probe(step + 3);
      reg_edge();
      fork
        begin
          if (step > 0) #(step * 1.0);
          assert_edge = reg_edges;
          both_resets_pulse();
          release_edge = reg_edges;
        end
        begin
          if (step < 0) #(-step * 1.0);
          csr_raise(1'b1, REG_CTRL, value);
          csr_wait_ack(unused, lost);
          ack_edge = reg_edges;
          csr_drop();
        end
      join
      reg_read(REG_CTRL, data);
      data = data & CTRL_MASK;
      if (lost && data != CTRL_RESET && data != value) begin
        fail($sformatf("CTRL reads %08h after a lost write of %08h across both resets (offset %0d ns)", data, value, step));
      end
      if (!lost && ack_edge > release_edge && data != value) begin
        fail($sformatf("CTRL write of %08h acknowledged after both resets reads %08h (offset %0d ns)", value, data, step));
      end
      if (!lost && ack_edge <= assert_edge && data != CTRL_RESET) begin
        fail($sformatf("CTRL write of %08h acknowledged before both resets reads %08h, not the reset value (offset %0d ns)", value, data, step));
      end
      if (!lost && ack_edge > assert_edge && ack_edge <= release_edge) begin
        fail($sformatf("CTRL write acknowledged at reg_clk edge %0d of both resets held over edges 1 to %0d (offset %0d ns)",
                       ack_edge - assert_edge, release_edge - assert_edge, step));
      end
      shadow_ctrl = data;
    end
    reg_write(REG_CTRL, CTRL_RESET);
    expect_status(1'b1, "STATUS after both resets");
  endtask

  task automatic registers_traffic();
    logic [31:0] unused;
    bit lost;
    int first;
    int taken;
    int traffic_end;

    configure();
    sink_mode = SINK_RANDOM;
    ready_percent = 80;
    valid_percent = 90;
    traffic_end = admission_block(ADMISSION_SLOTS);

    // Configuration writes while enabled are dropped
    first = send_block;
    send_until(step_block(STEP_LANE_2));
    reg_write(REG_TSFMT, ~shadow_tsfmt);
    expect_shadow(REG_TSFMT, "TSFMT write during traffic is dropped");
    reg_write(REG_DELIM0 + 16'd12, ~shadow_delim[3]);
    expect_shadow(REG_DELIM0 + 16'd12, "DELIM3 write during traffic is dropped");
    reg_expect(REG_STATUS, 32'h2, 32'h2, "configuration error during traffic");
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h2, 32'h2, "configuration error kept by a write of 0");
    reg_write(REG_STATUS, 32'h2);
    reg_expect(REG_STATUS, 32'h2, 32'h0, "configuration error cleared by W1C");

    // Disabled with blocks held, then a header waits
    wait_between_packets();
    sink_hold = 1'b1;
    reg_write(REG_CTRL, shadow_ctrl & ~32'h1);
    if (outstanding > 0) begin
      reg_write(REG_TSFMT, ~shadow_tsfmt);
      if (outstanding > 0) begin
        expect_shadow(REG_TSFMT, "TSFMT write while disabled but busy is dropped");
        reg_expect(REG_STATUS, 32'h3, 32'h2, "busy and configuration error while disabled");
        reg_write(REG_STATUS, 32'h2);
      end else begin
        $display("INFO test=registers: the engine emptied before the busy write landed, so that check was skipped");
        shadow_tsfmt = ~shadow_tsfmt & TSFMT_MASK;
      end
    end
    sink_hold = 1'b0;
    taken = send_block;
    send_limit = send_block + 1;
    core_cycles(400);
    if (send_block != taken || send_beat != 0 || block_state[taken] != BLOCK_WAITING) begin
      fail($sformatf("block %0d was taken while CTRL[0] is 0", taken));
    end
    wait_drained("engine disabled");
    wait_idle("engine disabled");
    expect_status(1'b1, "idle while disabled");
    expect_step_lanes(first, taken, shadow_ctrl[7:4], "the case's lanes");

    // Lane 2 alone, set before the waiting header is released
    shadow_ctrl = 32'h0000_0041;
    csr_access(1'b1, REG_CTRL, 32'h0000_0041, unused, lost);
    send_until(step_block(STEP_LANES_1_3));
    wait_between_packets();
    wait_drained("lane 2 alone");
    expect_step_lanes(taken, send_block, 4'b0100, "lane 2 alone");

    // Lanes 1 and 3
    first = send_block;
    reg_write(REG_CTRL, 32'h0000_00A1);
    send_until(step_block(STEP_CASE_AGAIN));
    wait_between_packets();
    wait_drained("lanes 1 and 3");
    expect_step_lanes(first, send_block, 4'b1010, "lanes 1 and 3");

    // The case's lanes again
    first = send_block;
    reg_write(REG_CTRL, config_mem[config_count - 1][31:0]);
    send_until(traffic_end);
    wait_drained("before the admission groups");
    expect_step_lanes(first, send_block, shadow_ctrl[7:4], "the case's lanes again");
    admission_slots();
    admission_header_only();
    admission_disable_sweep();
    finish_traffic_figures();
  endtask

  // RESET IN THE LAST CYCLE BEFORE AN ACKNOWLEDGE
  // Each trial first times a CTRL access without a reset, then repeats it after a whole number of
  // reg_clk cycles that brings core_clk back to nearly the same phase, and asserts core_rst_n
  // between the two reg_clk edges before the edge at which csr_ack rose in the timed access.
  localparam logic [31:0] ACK_WINDOW_CTRL = 32'h0000_0041;
  localparam int ACK_WINDOW_OFFSETS = 8;
  localparam int ACK_WINDOW_SHIFTS = 4;
  localparam int CORE_PHASE_BINS = 4;

  real core_rise_time = 0.0;

  always @(posedge core_clk) begin
    core_rise_time = $realtime;
  end

  // Shortest reg_clk interval that returns core_clk to within 12 ps of its phase
  function automatic int phase_repeat_cycles();
    for (int cycles = 8; cycles < 1000; cycles++) begin
      real drift;
      drift = cycles * REG_PERIOD_NS - core_period_ns * $floor(cycles * REG_PERIOD_NS / core_period_ns + 0.5);
      if (drift < 0.012 && drift > -0.012) begin
        return cycles;
      end
    end
    return 0;
  endfunction

  task automatic ack_window_trial(bit write, real offset_ns, int repeat_cycles, output bit pending, output int core_bin);
    logic [31:0] data;
    logic [31:0] expected;
    longint timed_edge;
    longint ack_edge;
    longint assert_edge;
    longint release_edge;
    string access;
    string trial;
    real phase;
    int latency;
    bit lost;

    access = "read";
    if (write) begin
      access = "write";
    end

    // Timed access
    reg_edge();
    timed_edge = reg_edges;
    csr_raise(write, REG_CTRL, ACK_WINDOW_CTRL);
    csr_wait_ack(data, lost);
    latency = int'(reg_edges - timed_edge);
    csr_drop();
    if (lost || latency < 2) begin
      fail($sformatf("timed %s of CTRL was lost or acknowledged at once", access));
      pending = 1'b0;
      core_bin = 0;
      return;
    end
    while (reg_edges < timed_edge + repeat_cycles) begin
      reg_edge();
    end

    // Same access with the reset before its acknowledge
    fork
      begin
        #((latency - 1) * REG_PERIOD_NS - 0.1 + offset_ns);
        assert_edge = reg_edges;
        phase = $realtime - core_rise_time;
        core_reset_pulse();
        release_edge = reg_edges;
      end
      begin
        csr_raise(write, REG_CTRL, ACK_WINDOW_CTRL);
        csr_wait_ack(data, lost);
        ack_edge = reg_edges;
        csr_drop();
      end
    join
    core_bin = int'($floor(phase * CORE_PHASE_BINS / core_period_ns)) % CORE_PHASE_BINS;
    pending = ack_edge > assert_edge;
    trial = $sformatf("%s of CTRL with a core reset %0.2f ns before the timed acknowledge, %0.3f ns after a core_clk edge", access,
                      REG_PERIOD_NS - offset_ns, phase);

    if (lost) begin
      fail($sformatf("%s was lost", trial));
    end else if (pending && ack_edge <= release_edge) begin
      fail($sformatf("%s is acknowledged at reg_clk edge %0d of the reset, held over edges 1 to %0d", trial, ack_edge - assert_edge,
                     release_edge - assert_edge));
    end

    // A pending write runs after the reset, and a pending read returns the value after it
    expected = pending == write ? ACK_WINDOW_CTRL : CTRL_RESET;
    if (write) begin
      reg_expect(REG_CTRL, CTRL_MASK, expected, pending ? {trial, ", pending"} : {trial, ", acknowledged before the reset"});
    end else if ((data & CTRL_MASK) != expected) begin
      fail($sformatf("%s returns %08h, expected %08h", trial, data, expected));
    end
    shadow_ctrl = write && pending ? ACK_WINDOW_CTRL : CTRL_RESET;
  endtask

  task automatic ack_window_sweep();
    int repeat_cycles;
    int pending_count [2];
    int trial_count [2];
    logic [ACK_WINDOW_OFFSETS-1:0] offset_hit [2];
    logic [CORE_PHASE_BINS-1:0] phase_hit [2];

    repeat_cycles = phase_repeat_cycles();
    if (repeat_cycles == 0) begin
      fail($sformatf("no reg_clk interval returns core_clk of %0.3f ns to its phase", core_period_ns));
      return;
    end
    pending_count = '{0, 0};
    trial_count = '{0, 0};
    offset_hit = '{'0, '0};
    phase_hit = '{'0, '0};

    // Offsets across the whole reg_clk cycle, each at four core_clk phases
    for (int write = 1; write >= 0; write--) begin
      for (int index = 0; index < ACK_WINDOW_OFFSETS; index++) begin
        for (int shift = 0; shift < ACK_WINDOW_SHIFTS; shift++) begin
          real offset_ns;
          bit pending;
          int core_bin;
          offset_ns = 0.05 + index * (REG_PERIOD_NS - 0.1) / (ACK_WINDOW_OFFSETS - 1);
          if (write == 0) begin
            reg_write(REG_CTRL, ACK_WINDOW_CTRL);
          end
          repeat (shift) reg_edge();
          ack_window_trial(1'(write), offset_ns, repeat_cycles, pending, core_bin);
          trial_count[write]++;
          if (pending) begin
            pending_count[write]++;
            offset_hit[write][index] = 1'b1;
            phase_hit[write][core_bin] = 1'b1;
          end
        end
      end
    end

    // The sweep must have met every offset and core_clk phase with a request still pending
    for (int write = 0; write < 2; write++) begin
      string accesses;
      accesses = "reads";
      if (write) begin
        accesses = "writes";
      end
      $display("INFO test=%s: %0d of %0d %s met the reset before their acknowledge", test_name, pending_count[write], trial_count[write],
               accesses);
      for (int index = 0; index < ACK_WINDOW_OFFSETS; index++) begin
        if (!offset_hit[write][index]) begin
          fail($sformatf("no %s were pending at a core reset at point %0d of the last reg_clk cycle", accesses, index));
        end
      end
      for (int bin = 0; bin < CORE_PHASE_BINS; bin++) begin
        if (!phase_hit[write][bin]) begin
          fail($sformatf("no %s were pending at a core reset in quarter %0d of the core_clk cycle", accesses, bin));
        end
      end
    end
    reg_write(REG_CTRL, CTRL_RESET);
  endtask

  task automatic run_reset_ack();
    ack_window_sweep();
    configure();
    send_until(block_count);
    finish_traffic_figures();
  endtask

  // INPUT ADMISSION
  function automatic int admission_block(int group);
    logic [31:0] block_id;
    for (int block = 0; block < block_count; block++) begin
      block_id = block_mem[block_start[block]][31:0];
      if (block_id[ADMISSION_BIT] && int'(block_id[19:16]) == group) return block;
    end
    return block_count;
  endfunction

  function automatic int step_block(int step);
    logic [31:0] block_id;
    for (int block = 0; block < block_count; block++) begin
      block_id = block_mem[block_start[block]][31:0];
      if (block_id[ADMISSION_BIT] || int'(block_id[19:16]) >= step) return block;
    end
    return block_count;
  endfunction

  // Blocks first to last - 1 were sent in one lane step with the engine emptied after it. Each packet
  // is already checked against the enables at its header, so this adds that the step sent a block and
  // that every enabled lane took one.
  task automatic expect_step_lanes(int first, int last, logic [3:0] lanes, string what);
    logic [3:0] used;
    if (last <= first) begin
      fail($sformatf("lane step %s sent no block", what));
      return;
    end
    used = '0;
    for (int block = first; block < last; block++) begin
      if (!block_received[block]) begin
        fail($sformatf("lane step %s: no packet for block %0d id %08h", what, block, block_mem[block_start[block]][31:0]));
      end else begin
        used[block_lane_out[block]] = 1'b1;
      end
    end
    if (used != lanes) begin
      fail($sformatf("lane step %s: blocks %0d to %0d went to lanes %04b, the enables are %04b", what, first, last - 1, used, lanes));
    end
    $display("INFO test=%s: lane step %s, blocks %0d to %0d on lanes %04b", test_name, what, first, last - 1, used);
  endtask

  // Lane 0 alone with the output held. A block and the one-beat block "ab cd" take both of its slots,
  // so the header of the third, offered right behind "ab cd", must wait at the port for as long as the
  // output is held.
  task automatic admission_slots();
    int first;
    int third;
    first = admission_block(ADMISSION_SLOTS);
    third = first + 2;
    sink_hold = 1'b1;
    reg_write(REG_CTRL, 32'h0000_0011);
    send_until(first + 1);
    send_limit = third + 1;
    core_cycles(3000);
    if (send_block < third) begin
      fail($sformatf("block %0d (\"ab cd\") was not taken within 3000 cycles, although lane 0 had a free slot", first + 1));
    end else if (send_block != third || block_state[third] != BLOCK_WAITING || !s_axis_tvalid || s_axis_tready) begin
      fail($sformatf("block %0d: header taken at cycle %0d while both slots of lane 0 hold unsent blocks, %0d of its %0d beats taken",
                     third, header_cycle[third], send_block > third ? block_beats[third] : send_beat, block_beats[third]));
    end
    sink_hold = 1'b0;
    send_until(third + 1);
    wait_drained("third block on lane 0");
  endtask

  // Header-only packets back to back with the output held from the start. Each lane has SLOT_CREDITS
  // slots, and a slot is returned once its packet's last beat has entered the output buffer.
  task automatic admission_header_only();
    int first;
    int last;
    int limit;
    first = admission_block(ADMISSION_HEADERS);
    last = admission_block(ADMISSION_SWEEP);
    limit = LANES * SLOT_CREDITS + OUTPUT_BUFFER_BEATS;
    sink_hold = 1'b1;
    reg_write(REG_CTRL, 32'h0000_00F1);
    send_limit = last;
    core_cycles(2000);
    if (send_block - first != limit) begin
      fail($sformatf("%0d header-only packets taken with the output held, expected %0d (%0d slots and %0d output buffer beats)",
                     send_block - first, limit, LANES * SLOT_CREDITS, OUTPUT_BUFFER_BEATS));
    end
    sink_hold = 1'b0;
    send_until(last);
    wait_drained("header-only packets");
  endtask

  // Blocks stream on all lanes, and a write of 0xF0 to CTRL is raised while the next header is offered
  // 0 to 23 core_clk cycles after csr_req, which spans the cycle in which the core performs the write.
  // Either the header waits at the port, or the whole packet is taken and decoded, with STATUS[0] at 0
  // until its index packet has been sent and a configuration write meanwhile dropped.
  task automatic admission_disable_sweep();
    logic [31:0] unused;
    bit lost;
    int first;
    int probe;
    int waited;
    first = admission_block(ADMISSION_SWEEP);
    for (int offset = 0; first + 2 * offset + 1 < block_count; offset++) begin
      probe = first + 2 * offset + 1;
      reg_write(REG_CTRL, 32'h0000_00F1);
      send_until(probe);
      reg_edge();
      fork
        begin
          csr_raise(1'b1, REG_CTRL, 32'h0000_00F0);
          csr_wait_ack(unused, lost);
          csr_drop();
        end
        begin
          core_cycles(offset);
          send_limit = probe + 1;
        end
      join
      if (lost) begin
        fail($sformatf("write of 0xF0 to CTRL at sweep offset %0d was lost", offset));
      end
      shadow_ctrl = 32'h0000_00F0;

      if (block_state[probe] == BLOCK_WAITING) begin
        core_cycles(400);
        if (block_state[probe] != BLOCK_WAITING) begin
          fail($sformatf("block %0d: header taken at cycle %0d, well after CTRL[0] was cleared (sweep offset %0d)", probe, header_cycle[probe], offset));
        end
      end else begin
        sink_hold = 1'b1;
        waited = 0;
        while (send_block <= probe && waited < 400) begin
          @(posedge core_clk);
          waited++;
        end
        if (send_block <= probe) begin
          fail($sformatf("block %0d: header taken at cycle %0d as CTRL[0] was cleared, then the packet was held after %0d of %0d beats (sweep offset %0d)",
                         probe, header_cycle[probe], send_beat, block_beats[probe], offset));
        end
        reg_write(REG_TSFMT, ~shadow_tsfmt);
        expect_shadow(REG_TSFMT, $sformatf("TSFMT write with block %0d in flight is dropped", probe));
        reg_expect(REG_STATUS, 32'h3, 32'h2, $sformatf("busy and configuration error with block %0d in flight", probe));
        reg_write(REG_STATUS, 32'h2);
        sink_hold = 1'b0;
      end
      wait_idle($sformatf("disable sweep offset %0d", offset));
    end
    reg_write(REG_CTRL, 32'h0000_00F1);
    send_until(block_count);
  endtask

  // RESET RUN
  task automatic run_resets();
    int fifth;
    configure();
    sink_mode = SINK_RANDOM;
    ready_percent = 85;
    fifth = (block_count + 4) / 5;

    // Core reset alone, with a packet leaving
    send_until(fifth);
    wait_output_beat();
    reset_in_traffic(1'b1, 1'b0);

    // Register port reset alone, once idle and once with a request waiting
    send_until(2 * fifth);
    reset_in_traffic(1'b0, 1'b1);
    reg_reset_with_request();

    // Both together, with a packet leaving
    send_until(3 * fifth);
    wait_output_beat();
    reset_in_traffic(1'b1, 1'b1);

    // Core reset alone, with a packet arriving
    send_until(4 * fifth);
    wait_input_mid_packet();
    reset_in_traffic(1'b1, 1'b0);

    send_until(block_count);
    finish_traffic_figures();
  endtask

  task automatic wait_output_beat();
    int waited;
    waited = 0;
    while (rx_count == 0 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    #(0.05 + 0.8 * ($urandom_range(1000) / 1000.0));
  endtask

  task automatic wait_input_mid_packet();
    int waited;
    waited = 0;
    while (send_beat == 0 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    #(0.05 + 0.8 * ($urandom_range(1000) / 1000.0));
  endtask

  // The sender keeps the next header valid through a core reset, so a beat is offered in the first cycle after it.
  // A register request is raised at the release too. With a configuration of its own the case must be set up again first.
  task automatic reset_in_traffic(bit core, bit port);
    logic [31:0] data;
    bit lost;
    if (core && !config_is_default) begin
      send_limit = send_block;
    end
    if (core && port) begin
      both_resets_pulse();
    end else if (core) begin
      core_reset_pulse();
    end else begin
      reg_reset_pulse();
    end
    csr_access(1'b0, REG_ID, 32'($urandom), data, lost, 1'b1);
    if (lost || data != ID_VALUE) begin
      fail($sformatf("read of ID in the first cycle after a reset returns %08h", data));
    end
    if (core && !config_is_default) begin
      configure();
    end
  endtask

  task automatic reg_reset_with_request();
    logic [31:0] data;
    bit lost;
    reg_edge();
    fork
      csr_access(1'b0, REG_BLOCKS_IN, 32'($urandom), data, lost, 1'b1);
      begin
        #2.1;
        reg_reset_pulse();
      end
    join
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a register port reset");
  endtask

endmodule
