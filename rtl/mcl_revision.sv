// Metal revision byte from tie cell pairs.
module mcl_revision #(
  parameter logic [7:0] REVISION = 8'h02
) (
  output logic [7:0] revision
);

  // Both cells of a pair are placed, and the revision picks the one that drives the bit. The other
  // output stays open, so a change of M1 or M2 alone can move the bit to it.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    /* verilator lint_off UNUSEDSIGNAL */
    logic high;
    logic low;
    /* verilator lint_on UNUSEDSIGNAL */

    TIEHIx1_ASAP7_75t_L u_tie_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_L u_tie_low (
      .L (low)
    );

    if (REVISION[i]) begin : g_high
      assign revision[i] = high;
    end else begin : g_low
      assign revision[i] = low;
    end
  end

endmodule
