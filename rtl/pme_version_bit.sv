// One bit of the IDCODE's version field (IEEE 1149.1, bits 31:28), made of kit cells
// that synthesis keeps: a tie cell of the bit's value and an AND gate whose other input
// is live (the capture select). A tie alone would be a constant to synthesis and be
// folded into the gates ahead of the shift register; behind the kept gate it stays a
// cell of its own, and the layout places a tie of the other polarity beside the gate,
// so that a new version is a change of the gate's input in metal alone.
module pme_version_bit #(
  parameter logic VALUE = 1'b0
) (
  input  logic select,
  output logic y
);

  logic level;

  if (VALUE) begin : g_high
    TIEHIx1_ASAP7_75t_R u_tie (
      .H(level)
    );
  end else begin : g_low
    TIELOx1_ASAP7_75t_R u_tie (
      .L(level)
    );
  end

  AND2x2_ASAP7_75t_R u_gate (
    .A(select),
    .B(level),
    .Y(y)
  );

endmodule
