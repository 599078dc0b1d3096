// Clock gate model for the unit proofs, in place of the kit's gating cell.
module deq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  assign gclk = clk & (enable | scan_en);

endmodule
