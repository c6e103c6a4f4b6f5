// Core side of the sample FIFO, storing residuals into the ring.
module shank_ring_writer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         restart,         // sample reset, synchronous
  input  wire [135:0] fifo_words,
  input  wire [2:0]   write_gray,      // sample write pointer, synchronized
  output reg  [2:0]   read_gray,
  output reg          store_valid,
  output reg          store_bank,
  output reg  [8:0]   store_addr,
  output reg  [15:0]  store_residual,
  output reg  [1:0]   store_lane,
  output reg          running,
  output reg          block_complete,  // a block is stored and the scan of block-2 may start
  output reg  [11:0]  complete_block,
  output reg          round_open,      // at least 12 slots of the filling block remain
  output reg  [7:0]   block_missing,   // by block number modulo 8
  output reg  [1:0]   fill_slot,       // ring slot of the next store
  output reg          slip_seen,
  output reg          missing_seen
);

  reg  [2:0] read_binary;
  reg  [1:0] blocks_stored;

  wire [2:0]  read_next   = read_binary + 3'd1;
  wire        empty       = (read_gray == write_gray);
  wire [33:0] word        = fifo_words[34*read_binary[1:0] +: 34];
  wire        slip        = word[33];
  wire        present     = word[32];
  wire [9:0]  sample      = word[31:22];
  wire [15:0] frame       = word[21:6];
  wire [5:0]  channel     = word[5:0];
  wire [9:0]  slot_index  = {frame[3:0], channel};
  wire        block_start = (slot_index == 10'd0);
  wire        block_end   = (slot_index == 10'h3ff);
  wire        accept      = !empty && (running || block_start);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary    <= 3'd0;
      read_gray      <= 3'd0;
      store_valid    <= 1'b0;
      store_bank     <= 1'b0;
      store_addr     <= 9'd0;
      store_residual <= 16'd0;
      store_lane     <= 2'd0;
      running        <= 1'b0;
      blocks_stored  <= 2'd0;
      block_complete <= 1'b0;
      complete_block <= 12'd0;
      round_open     <= 1'b1;
      block_missing  <= 8'd0;
      fill_slot      <= 2'd0;
      slip_seen      <= 1'b0;
      missing_seen   <= 1'b0;
    end else if (restart) begin
      read_binary    <= 3'd0;
      read_gray      <= 3'd0;
      store_valid    <= 1'b0;
      running        <= 1'b0;
      blocks_stored  <= 2'd0;
      block_complete <= 1'b0;
      complete_block <= 12'd0;
      round_open     <= 1'b1;
      block_missing  <= 8'd0;
      fill_slot      <= 2'd0;
      slip_seen      <= 1'b0;
      missing_seen   <= 1'b0;
    end else begin
      store_valid    <= 1'b0;
      block_complete <= 1'b0;
      slip_seen      <= 1'b0;
      missing_seen   <= 1'b0;

      if (!empty) begin
        read_binary <= read_next;
        read_gray   <= read_next ^ (read_next >> 1);
      end

      if (accept) begin
        running        <= 1'b1;
        store_valid    <= 1'b1;
        store_bank     <= channel[5];
        store_addr     <= {channel[4:0], frame[5:2]};
        store_residual <= present ? {{2{sample[9]}}, sample, 4'd0} : 16'd0;
        store_lane     <= frame[1:0];
        slip_seen      <= slip;
        missing_seen   <= !present;
        round_open     <= block_end || (slot_index <= 10'd1011);
        fill_slot      <= block_end ? frame[5:4] + 2'd1 : frame[5:4];

        // kept for twice the ring, because a block that waited past its
        // deadline is closed after the writer has reused its slot
        if (block_start)
          block_missing[frame[6:4]] <= !present;
        else if (!present)
          block_missing[frame[6:4]] <= 1'b1;

        if (block_end) begin
          complete_block <= frame[15:4];
          if (blocks_stored != 2'd3)
            blocks_stored <= blocks_stored + 2'd1;
          block_complete <= (blocks_stored >= 2'd2);
        end
      end
    end
  end

endmodule
