// Insert FIFO for one lane in one index bank.
module lti_insert_queue
  import lti_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        push,
  input  logic [45:0] push_entry,      // {marker, slot bit, payload}
  input  logic        pop,
  output logic        head_valid,
  output logic [45:0] head_entry
);

  logic [INS_CREDITS-1:0] valid_q;
  logic [45:0]            entry_q [INS_CREDITS];

  assign head_valid = valid_q[0];
  assign head_entry = entry_q[0];

  // SHIFT FIFO
  // The head sits in entry 0, so the bank reads it straight from flops.
  logic [INS_CREDITS:0] valid_above;   // valid bit of the next entry up
  logic [INS_CREDITS:0] valid_below;   // valid bit of the next entry down

  assign valid_above = {1'b0, valid_q};
  assign valid_below = {valid_q, 1'b1};

  always_ff @(posedge clk) begin
    for (int i = 0; i < INS_CREDITS; i++) begin
      if (pop) begin
        valid_q[i] <= valid_above[i+1];
        if (i < INS_CREDITS - 1) begin
          entry_q[i] <= entry_q[i+1];
        end
      end
      if (push && pop && valid_q[i] && !valid_above[i+1]) begin
        valid_q[i] <= 1'b1;
        entry_q[i] <= push_entry;
      end
      if (push && !pop && !valid_q[i] && valid_below[i]) begin
        valid_q[i] <= 1'b1;
        entry_q[i] <= push_entry;
      end
    end
    if (rst) begin
      valid_q <= '0;
    end
  end

endmodule
