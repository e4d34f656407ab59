// Token aligner: places the bytes ending at one position of the history window at the top of a buffer.
module lti_token_align
  import lti_pkg::*;
#(
  localparam int TIMESTAMP_BYTES = 35,
  localparam int LONGEST = (MAX_TOKEN_BYTES > TIMESTAMP_BYTES) ? MAX_TOKEN_BYTES : TIMESTAMP_BYTES,
  localparam int WINDOW_BYTES = 8 * ((LONGEST + 6) / 8 + 1),
  localparam int LOW_BYTE = WINDOW_BYTES - 8 - (MAX_TOKEN_BYTES - 1)
)
(
  input  logic [WINDOW_BYTES*8-1:0]    window,   // newest word in the top bytes
  input  logic [2:0]                   index,    // last byte of the token in the newest word
  input  logic                         head,     // end MAX_TOKEN_BYTES earlier, for a long timestamp's head
  output logic [MAX_TOKEN_BYTES*8-1:0] data
);

  // Zeros below the window stand for bytes before it, which the head pass masks off anyway.
  logic [(WINDOW_BYTES+MAX_TOKEN_BYTES)*8-1:0] extended;

  assign extended = {window, {MAX_TOKEN_BYTES*8{1'b0}}};

  // Both shifts are one and-or under sixteen one-hot selects, which takes fewer gates than two
  // mux trees.
  always_comb begin
    data = '0;
    for (int i = 0; i < 8; i++) begin
      data = data | ({MAX_TOKEN_BYTES*8{!head && index == 3'(i)}} & extended[(LOW_BYTE+MAX_TOKEN_BYTES+i)*8 +: MAX_TOKEN_BYTES*8]);
      data = data | ({MAX_TOKEN_BYTES*8{head && index == 3'(i)}} & extended[(LOW_BYTE+i)*8 +: MAX_TOKEN_BYTES*8]);
    end
  end

endmodule
