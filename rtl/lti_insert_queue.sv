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
  // The head sits in entry 0, so the bank reads it straight from flops. Each entry takes the entry
  // above it, the pushed entry or its own value through three one-hot selects, and the pop, which
  // the bank's grant settles late in the cycle, enters only the selects. An entry that is empty
  // after the edge takes none of them and clears. The selects are then not complements of each
  // other, so synthesis keeps the AND-OR, one gate a bit, instead of an enable and a select.
  logic [INS_CREDITS:0]   valid_above;   // valid bit of the next entry up
  logic [INS_CREDITS:0]   valid_below;   // valid bit of the next entry down
  logic [45:0]            entry_above [INS_CREDITS];
  logic [INS_CREDITS-1:0] from_above;
  logic [INS_CREDITS-1:0] from_push;
  logic [INS_CREDITS-1:0] hold;

  assign valid_above = {1'b0, valid_q};
  assign valid_below = {valid_q, 1'b1};

  always_comb begin
    for (int i = 0; i < INS_CREDITS; i++) begin
      logic hold_load;
      hold_load = push && !valid_q[i] && valid_below[i];
      entry_above[i] = '0;
      if (i < INS_CREDITS - 1) begin
        entry_above[i] = entry_q[i+1];
      end
      from_above[i] = pop && valid_above[i+1];
      from_push[i] = (pop && push && !valid_above[i+1]) || (!pop && hold_load);
      hold[i] = !pop && valid_q[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < INS_CREDITS; i++) begin
      logic pop_valid;
      logic hold_valid;
      pop_valid = valid_above[i+1] || (push && valid_q[i]);
      hold_valid = valid_q[i] || (push && valid_below[i]);
      valid_q[i] <= (pop && pop_valid) || (!pop && hold_valid);
      entry_q[i] <= ({46{from_above[i]}} & entry_above[i]) | ({46{from_push[i]}} & push_entry) | ({46{hold[i]}} & entry_q[i]);
    end
    if (rst) begin
      valid_q <= '0;
    end
  end

endmodule
