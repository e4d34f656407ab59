// Timestamp recognizer for one token start, looking 36 bytes ahead.
module lti_timestamp
  import lti_pkg::*;
#(
  parameter int HEAD_BYTES = 8   // bytes from the start to the end of its word
)
(
  input  logic        start,     // byte 0 is a token start
  input  logic [1:0]  tsfmt,     // [0] ISO-8601, [1] epoch
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] digit,
  input  logic [35:0] dash,
  input  logic [35:0] colon,
  input  logic [35:0] tee,
  input  logic [35:0] dot,
  input  logic [35:0] zee,
  input  logic [35:0] sign,
  input  logic [35:0] stop,      // delimiter or end of block
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        found,
  output logic [5:0]  length,    // 0 when no form matches
  output logic [5:0]  rest,      // length beyond the start's word
  output logic        epoch
);

  // ISO-8601 DATE AND TIME
  logic iso_base;

  assign iso_base = (&digit[3:0]) & dash[4] & (&digit[6:5]) & dash[7] & (&digit[9:8]) & tee[10]
                  & (&digit[12:11]) & colon[13] & (&digit[15:14]) & colon[16] & (&digit[18:17]);

  // ISO FRACTION AND ZONE
  logic [9:0]  fraction_ok;  // [0] no fraction, [k] a dot and k digits
  logic [35:0] iso_hit;      // a form ends right before a stop at this length

  always_comb begin
    logic run;
    run = dot[19];
    fraction_ok[0] = 1'b1;
    for (int k = 1; k <= 9; k++) begin
      run = run & digit[19+k];
      fraction_ok[k] = run;
    end
  end

  always_comb begin
    int zone;
    iso_hit = '0;
    for (int k = 0; k <= 9; k++) begin
      zone = (k == 0) ? 19 : 20 + k;
      iso_hit[zone] = iso_hit[zone] | (fraction_ok[k] & stop[zone]);
      iso_hit[zone+1] = iso_hit[zone+1] | (fraction_ok[k] & zee[zone] & stop[zone+1]);
      iso_hit[zone+6] = iso_hit[zone+6] | (fraction_ok[k] & sign[zone] & digit[zone+1] & digit[zone+2]
                                           & colon[zone+3] & digit[zone+4] & digit[zone+5] & stop[zone+6]);
    end
  end

  // EPOCH SECONDS AND MILLISECONDS
  logic [1:0]  epoch_ok;     // [0] 10 digits, [1] 13 digits
  logic [23:0] epoch_hit;

  assign epoch_ok[0] = &digit[9:0];
  assign epoch_ok[1] = &digit[12:0];

  always_comb begin
    int  base;
    logic run;
    epoch_hit = '0;
    for (int form = 0; form < 2; form++) begin
      base = (form == 0) ? 10 : 13;
      epoch_hit[base] = epoch_hit[base] | (epoch_ok[form] & stop[base]);
      run = epoch_ok[form] & dot[base];
      for (int k = 1; k <= 9; k++) begin
        run = run & digit[base+k];
        epoch_hit[base+k+1] = epoch_hit[base+k+1] | (run & stop[base+k+1]);
      end
    end
  end

  // LONGEST FORM
  // The rest is encoded beside the length instead of subtracted from it, to keep it off the
  // recognizer's path.
  logic [5:0] iso_length;
  logic [5:0] iso_rest;
  logic [5:0] epoch_length;
  logic [5:0] epoch_rest;

  always_comb begin
    iso_length = '0;
    iso_rest = '0;
    for (int l = 19; l <= 35; l++) begin
      if (iso_hit[l]) begin
        iso_length = 6'(l);
        iso_rest = 6'(l - HEAD_BYTES);
      end
    end
  end

  always_comb begin
    epoch_length = '0;
    epoch_rest = '0;
    for (int l = 10; l <= 23; l++) begin
      if (epoch_hit[l]) begin
        epoch_length = 6'(l);
        epoch_rest = 6'(l - HEAD_BYTES);
      end
    end
  end

  logic iso_found;
  logic epoch_found;

  assign iso_found = start & tsfmt[0] & iso_base & (|iso_hit[35:19]);
  assign epoch_found = start & tsfmt[1] & (|epoch_hit[23:10]);
  assign found = iso_found | epoch_found;

  always_comb begin
    length = '0;
    rest = '0;
    epoch = 1'b0;
    if (iso_found) begin
      length = iso_length;
      rest = iso_rest;
    end else if (epoch_found) begin
      length = epoch_length;
      rest = epoch_rest;
      epoch = 1'b1;
    end
  end

endmodule
