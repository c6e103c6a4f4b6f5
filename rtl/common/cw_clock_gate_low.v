// Clock gate on the kit's latch-based gating cell, pulsing in the low phase.
module cw_clock_gate_low (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gclk
);

  // The gate samples the enable in the high phase, and its pulse ends on
  // the rising edge, so a latch behind it closes where a flip-flop samples.
  wire clk_n;

  sg13g2_inv_1 u_invert (
    .A (clk),
    .Y (clk_n)
  );

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk_n),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

endmodule
