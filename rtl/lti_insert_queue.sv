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
  // The head sits in entry 0, so the bank reads it straight from flops. Each entry's next value
  // is formed for a pop and for no pop, and the pop, which the bank's grant settles late in the
  // cycle, only selects between them.
  logic [INS_CREDITS:0] valid_above;   // valid bit of the next entry up
  logic [INS_CREDITS:0] valid_below;   // valid bit of the next entry down

  assign valid_above = {1'b0, valid_q};
  assign valid_below = {valid_q, 1'b1};

  always_ff @(posedge clk) begin
    for (int i = 0; i < INS_CREDITS; i++) begin
      logic        pop_valid;
      logic [45:0] pop_entry;
      logic        hold_valid;
      logic        hold_load;
      pop_valid = valid_above[i+1] || (push && valid_q[i]);
      pop_entry = push_entry;
      if (i < INS_CREDITS - 1) begin
        if (valid_above[i+1]) begin
          pop_entry = entry_q[i+1];
        end
      end
      hold_load = push && !valid_q[i] && valid_below[i];
      hold_valid = valid_q[i] || hold_load;

      valid_q[i] <= (pop && pop_valid) || (!pop && hold_valid);
      if (pop || hold_load) begin
        entry_q[i] <= ({46{pop}} & pop_entry) | ({46{!pop}} & push_entry);
      end
    end
    if (rst) begin
      valid_q <= '0;
    end
  end

endmodule
