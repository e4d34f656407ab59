// Core side of the register port: register file, counters and configuration bus.
module lti_csr
  import lti_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst,
  input  logic              core_rst_sync_n,   // for the request synchronizer

  // ACCESS FROM THE REGISTER PORT
  input  logic              request,           // level, from reg_clk
  input  logic              request_we,
  input  logic [13:0]       request_word,      // byte address bits 15:2
  input  logic [31:0]       request_wdata,
  output logic              done,
  output logic [31:0]       rdata,

  // ENGINE STATE
  input  logic              engine_idle,
  input  logic [LANES-1:0]  lane_busy,
  input  logic              block_taken,
  input  logic              block_sent,
  input  logic [LANES-1:0]  lane_error,
  input  logic [BANKS-1:0]  record_drop,

  // CONTROL
  output logic              engine_enable,
  output logic [LANES-1:0]  lane_enable,

  // CONFIGURATION BUS
  output logic              cfg_we,
  output logic [3:0]        cfg_addr,
  output logic [31:0]       cfg_wdata
);

  logic              request_core;
  logic              access;
  logic              write;
  logic [13:0]       word;
  logic              config_word;
  logic              config_open;
  logic [3:0]        config_addr;
  logic [31:0]       config_data;
  logic              idle;
  logic              config_error;
  logic [1:0]        tsfmt;
  logic [255:0]      delim;
  logic [31:0]       read_value;

  logic              taken_pulse;
  logic              sent_pulse;
  logic [2:0]        error_count;
  logic [3:0]        drop_count;
  logic [31:0]       blocks_in;
  logic [31:0]       blocks_out;
  logic [31:0]       block_errors;
  logic [31:0]       dropped;

  lti_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (request),
    .q     (request_core)
  );

  // ACCESS
  assign access = request_core & ~done;
  assign write = access & request_we;
  assign word = request_word;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      done <= 1'b0;
    end else if (access) begin
      done <= 1'b1;
    end else if (~request_core) begin
      done <= 1'b0;
    end
  end

  // CONFIGURATION WRITE RULE
  logic [13:0] delim_offset;

  assign delim_offset = word - REG_DELIM0[15:2];

  always_comb begin
    config_word = 1'b0;
    config_addr = CFG_TSFMT;
    config_data = {30'd0, request_wdata[1:0]};
    if (word == REG_TSFMT[15:2]) begin
      config_word = 1'b1;
    end
    if (delim_offset < 14'd8) begin
      config_word = 1'b1;
      config_addr = CFG_DELIM0 + {1'b0, delim_offset[2:0]};
      config_data = request_wdata;
    end
  end

  assign config_open = ~engine_enable & idle;

  // REGISTERS
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      engine_enable <= CTRL_RESET[0];
      lane_enable <= CTRL_RESET[7:4];
      config_error <= 1'b0;
      tsfmt <= TSFMT_RESET;
      delim <= DELIM_RESET;
    end else if (write) begin
      if (word == REG_CTRL[15:2]) begin
        engine_enable <= request_wdata[0];
        lane_enable <= request_wdata[7:4];
      end
      if ((word == REG_STATUS[15:2]) & request_wdata[1]) begin
        config_error <= 1'b0;
      end
      if (config_word & ~config_open) begin
        config_error <= 1'b1;
      end
      if (config_word & config_open) begin
        if (config_addr == CFG_TSFMT) begin
          tsfmt <= request_wdata[1:0];
        end else begin
          for (int index = 0; index < 8; index++) begin
            if (config_addr[2:0] == 3'(index)) begin
              delim[32*index +: 32] <= request_wdata;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      idle <= 1'b1;
    end else begin
      idle <= engine_idle;
    end
  end

  // CONFIGURATION BUS
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_we <= 1'b0;
    end else begin
      cfg_we <= write & config_word & config_open;
    end
  end

  always_ff @(posedge core_clk) begin
    if (write & config_word) begin
      cfg_addr <= config_addr;
      cfg_wdata <= config_data;
    end
  end

  // COUNTERS
  // Events are registered once before the adders to keep the status inputs and
  // the 32-bit carry chains in separate cycles.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      taken_pulse <= 1'b0;
      sent_pulse <= 1'b0;
      error_count <= '0;
      drop_count <= '0;
    end else begin
      taken_pulse <= block_taken;
      sent_pulse <= block_sent;
      error_count <= 3'($countones(lane_error));
      drop_count <= 4'($countones(record_drop));
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      blocks_in <= '0;
      blocks_out <= '0;
      block_errors <= '0;
      dropped <= '0;
    end else begin
      blocks_in <= blocks_in + 32'(taken_pulse);
      blocks_out <= blocks_out + 32'(sent_pulse);
      block_errors <= block_errors + 32'(error_count);
      dropped <= dropped + 32'(drop_count);
    end
  end

  // READ DATA
  // rdata has no reset, because a read performed just before a core reset is
  // acknowledged with it afterwards.
  always_comb begin
    read_value = '0;
    case (word)
      REG_ID[15:2]:           read_value = ID_VALUE;
      REG_CTRL[15:2]:         read_value = {24'd0, lane_enable, 3'd0, engine_enable};
      REG_STATUS[15:2]:       read_value = {24'd0, lane_busy, 2'd0, config_error, idle};
      REG_TSFMT[15:2]:        read_value = {30'd0, tsfmt};
      REG_BLOCKS_IN[15:2]:    read_value = blocks_in;
      REG_BLOCKS_OUT[15:2]:   read_value = blocks_out;
      REG_BLOCK_ERRORS[15:2]: read_value = block_errors;
      REG_DROPPED[15:2]:      read_value = dropped;
      default: begin
        // Constant selects, because Yosys read the variable part-select here as zero.
        for (int index = 0; index < 8; index++) begin
          if (config_word && config_addr[2:0] == 3'(index)) begin
            read_value = delim[32*index +: 32];
          end
        end
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (access & ~request_we) begin
      rdata <= read_value;
    end
  end

endmodule
