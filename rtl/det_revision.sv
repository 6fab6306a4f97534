// Revision field from one pair of tie cells a bit, settable by a metal change.
module det_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  logic [7:0] tie_high;
  logic [7:0] tie_low;

  // TIE PAIRS
  // Both cells of a pair are kept, and the bit's net is on the one that
  // gives VALUE. A metal change moves that connection to the other cell.
  (* keep *) TIEHIx1_ASAP7_75t_L u_tie_high_0 (
    .H (tie_high[0])
  );

  (* keep *) TIELOx1_ASAP7_75t_L u_tie_low_0 (
    .L (tie_low[0])
  );

  (* keep *) TIEHIx1_ASAP7_75t_L u_tie_high_1 (
    .H (tie_high[1])
  );

  (* keep *) TIELOx1_ASAP7_75t_L u_tie_low_1 (
    .L (tie_low[1])
  );

  (* keep *) TIEHIx1_ASAP7_75t_L u_tie_high_2 (
    .H (tie_high[2])
  );

  (* keep *) TIELOx1_ASAP7_75t_L u_tie_low_2 (
    .L (tie_low[2])
  );

  (* keep *) TIEHIx1_ASAP7_75t_L u_tie_high_3 (
    .H (tie_high[3])
  );

  (* keep *) TIELOx1_ASAP7_75t_L u_tie_low_3 (
    .L (tie_low[3])
  );

  (* keep *) TIEHIx1_ASAP7_75t_L u_tie_high_4 (
    .H (tie_high[4])
  );

  (* keep *) TIELOx1_ASAP7_75t_L u_tie_low_4 (
    .L (tie_low[4])
  );

  (* keep *) TIEHIx1_ASAP7_75t_L u_tie_high_5 (
    .H (tie_high[5])
  );

  (* keep *) TIELOx1_ASAP7_75t_L u_tie_low_5 (
    .L (tie_low[5])
  );

  (* keep *) TIEHIx1_ASAP7_75t_L u_tie_high_6 (
    .H (tie_high[6])
  );

  (* keep *) TIELOx1_ASAP7_75t_L u_tie_low_6 (
    .L (tie_low[6])
  );

  (* keep *) TIEHIx1_ASAP7_75t_L u_tie_high_7 (
    .H (tie_high[7])
  );

  (* keep *) TIELOx1_ASAP7_75t_L u_tie_low_7 (
    .L (tie_low[7])
  );

  // BIT SELECT
  assign revision[0] = VALUE[0] ? tie_high[0] : tie_low[0];
  assign revision[1] = VALUE[1] ? tie_high[1] : tie_low[1];
  assign revision[2] = VALUE[2] ? tie_high[2] : tie_low[2];
  assign revision[3] = VALUE[3] ? tie_high[3] : tie_low[3];
  assign revision[4] = VALUE[4] ? tie_high[4] : tie_low[4];
  assign revision[5] = VALUE[5] ? tie_high[5] : tie_low[5];
  assign revision[6] = VALUE[6] ? tie_high[6] : tie_low[6];
  assign revision[7] = VALUE[7] ? tie_high[7] : tie_low[7];

endmodule
