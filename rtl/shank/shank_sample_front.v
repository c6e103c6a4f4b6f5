// Sample slot count, slot capture and the write side of the sample FIFO.
module shank_sample_front (
  input  wire         clk_smp,
  input  wire         rst_smp_n,
  input  wire         restart,        // core reset, synchronous to clk_smp
  input  wire [9:0]   smp_data,
  input  wire         smp_valid,
  input  wire         smp_frame,
  input  wire [2:0]   read_gray,      // core read pointer, synchronized
  output reg  [2:0]   write_gray,
  output wire [135:0] fifo_words
);

  // SLOT COUNT
  reg [1:0]  phase;
  reg [5:0]  channel;
  reg [15:0] frame;

  always @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      phase   <= 2'd0;
      channel <= 6'd0;
      frame   <= 16'd0;
    end else begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        channel <= channel + 6'd1;
        if (channel == 6'd63)
          frame <= frame + 16'd1;
      end
    end
  end

  // SLOT CAPTURE
  reg       held_valid;
  reg [9:0] held_sample;
  reg       held_mark;

  wire       slot_present = smp_valid | held_valid;
  wire [9:0] slot_sample  = smp_valid ? smp_data : held_sample;
  wire       slot_mark    = smp_valid ? smp_frame : held_mark;
  wire       slot_slip    = slot_present & (slot_mark != (channel == 6'd0));
  wire [33:0] slot_word   = {slot_slip, slot_present, slot_sample, frame, channel};

  always @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      held_valid  <= 1'b0;
      held_sample <= 10'd0;
      held_mark   <= 1'b0;
    end else if (phase == 2'd3) begin
      held_valid <= 1'b0;
    end else if (smp_valid) begin
      held_valid  <= 1'b1;
      held_sample <= smp_data;
      held_mark   <= smp_frame;
    end
  end

  // FIFO WRITE SIDE
  reg  [2:0]  write_binary;
  reg  [33:0] entry0;
  reg  [33:0] entry1;
  reg  [33:0] entry2;
  reg  [33:0] entry3;

  wire [2:0] write_next = write_binary + 3'd1;
  wire       full       = (write_gray == {~read_gray[2:1], read_gray[0]});
  wire       push       = (phase == 2'd3) && !full;

  always @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      write_binary <= 3'd0;
      write_gray   <= 3'd0;
    end else if (restart) begin
      write_binary <= 3'd0;
      write_gray   <= 3'd0;
    end else if (push) begin
      write_binary <= write_next;
      write_gray   <= write_next ^ (write_next >> 1);
    end
  end

  // The entries have no reset. The core side still reads for two or three of its edges
  // after a sample reset, and must then find the words that were pushed.
  always @(posedge clk_smp) begin
    if (push && !restart) begin
      case (write_binary[1:0])
        2'd0: entry0 <= slot_word;
        2'd1: entry1 <= slot_word;
        2'd2: entry2 <= slot_word;
        default: entry3 <= slot_word;
      endcase
    end
  end

  assign fifo_words = {entry3, entry2, entry1, entry0};

endmodule
