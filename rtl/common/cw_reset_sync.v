// Reset synchronizer: asynchronous assertion, release after two clock edges.
module cw_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire scan_mode,
  output wire rst_n_out
);

  wire rst_n_gated;
  reg  meta;
  reg  sync;

  // scan_mode holds the reset released so that scan capture is not reset
  assign rst_n_gated = rst_n_in | scan_mode;

  always @(posedge clk or negedge rst_n_gated) begin
    if (!rst_n_gated) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // the synchronizer is bypassed in test
  assign rst_n_out = scan_mode ? 1'b1 : sync;

endmodule
