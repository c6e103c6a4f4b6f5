// Registered event output with valid and ready.
module event_output (
  input  wire        clk_core,
  input  wire        core_rst_n,
  input  wire        send,
  input  wire [31:0] send_data,
  output wire        output_ready,
  input  wire        evt_ready,
  output reg         evt_valid,
  output reg  [31:0] evt_data
);

  // The merge sends only into an empty register, so evt_ready reaches no further than evt_valid.
  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      evt_valid <= 1'b0;
      evt_data <= 32'd0;
    end else if (send) begin
      evt_valid <= 1'b1;
      evt_data <= send_data;
    end else if (evt_ready) begin
      evt_valid <= 1'b0;
    end
  end

  assign output_ready = ~evt_valid;

endmodule
