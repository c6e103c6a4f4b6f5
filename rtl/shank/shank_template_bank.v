// Per-template energy, shift, reciprocal energy and first channel.
module shank_template_bank (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        write,            // registered with index and value
  input  wire [4:0]  write_index,
  input  wire [51:0] write_value,      // {first channel, R, shift, E}
  input  wire [4:0]  channel_index,
  output wire [5:0]  first_channel,
  input  wire [4:0]  read_index,
  output reg  [51:0] read_value        // entry at read_index in the cycle before
);

  // Every template has its own clock gate, so the entries need no
  // enable multiplexers. A register write updates the whole entry, the
  // configuration block merging the half that was not addressed.
  // The entries are latches, open in the low phase behind their gate and
  // closed on the rising edge, so an entry takes the value that a
  // flip-flop would sample there. The gate opens a cycle later than a
  // flip-flop's enable would, so that a read sees the new entry in the
  // same cycle as before. The configuration block holds the value for
  // three cycles after the write.
  reg        write_late;
  reg [4:0]  index_late;
  reg [31:0] write_enable;

  // Every gate is open while the core reset is asserted, so the entries
  // take the cleared value.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_late   <= 1'b0;
      index_late   <= 5'd0;
      write_enable <= 32'hffffffff;
    end else begin
      write_late   <= write;
      index_late   <= write_index;
      write_enable <= write_late ? (32'd1 << index_late) : 32'd0;
    end
  end

  wire [32*6-1:0]  channels;
  wire [32*52-1:0] values;

  genvar t;
  generate
    for (t = 0; t < 32; t = t + 1) begin : template
      wire        entry_clk;
      wire [51:0] entry;

      cw_clock_gate_low u_gate (
        .clk         (clk),
        .enable      (write_enable[t]),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      cw_latch #(
        .WIDTH (52)
      ) u_entry (
        .gate (entry_clk),
        .d    (write_value),
        .q    (entry)
      );

      assign channels[6*t +: 6]  = entry[51:46];
      assign values[52*t +: 52]  = entry;
    end
  endgenerate

  assign first_channel = channels[6*channel_index +: 6];

  // The read port is registered, so the index multiplexer and the
  // selection of its user are not in front of the user's logic.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_value <= 52'd0;
    else
      read_value <= values[52*read_index +: 52];
  end

endmodule
