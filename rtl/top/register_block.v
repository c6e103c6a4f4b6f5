// Top registers and the configuration bus to the partitions.
module register_block (
  input  wire         clk_core,
  input  wire         core_rst_n,
  input  wire         access_start,
  input  wire         access_write,
  input  wire [9:0]   access_addr,
  input  wire [31:0]  access_wdata,
  output reg          access_done,
  output reg  [31:0]  access_rdata,
  output reg  [3:0]   cfg_req,
  input  wire [3:0]   cfg_ack,
  input  wire [127:0] cfg_rdata,
  output reg  [3:0]   shank_enable,
  output reg  [19:0]  timeout,
  input  wire [11:0]  merge_block,
  input  wire         merge_open,
  input  wire [3:0]   lane_lost_set,
  input  wire [3:0]   missing_set,
  input  wire [3:0]   dropped_increment
);

  localparam [31:0] IDENTIFIER = 32'hC1EA5047;
  localparam [19:0] TIMEOUT_RESET = 20'd58000;

  localparam [6:0] ADDR_ID = 7'h00;
  localparam [6:0] ADDR_SHANK_ENABLE = 7'h01;
  localparam [6:0] ADDR_LANE_LOST = 7'h02;
  localparam [6:0] ADDR_MISSING = 7'h03;
  localparam [6:0] ADDR_TIMEOUT = 7'h04;
  localparam [6:0] ADDR_MERGE_BLOCK = 7'h05;
  localparam [6:0] ADDR_DROPPED0 = 7'h08;
  localparam [6:0] ADDR_DROPPED1 = 7'h09;
  localparam [6:0] ADDR_DROPPED2 = 7'h0A;
  localparam [6:0] ADDR_DROPPED3 = 7'h0B;

  reg  [3:0]  lane_lost;
  reg  [3:0]  missing;
  reg  [63:0] dropped;
  reg  [31:0] local_data;
  reg  [31:0] shank_data;
  integer     source;
  integer     counter;

  // DECODE
  wire [2:0] region = access_addr[9:7];
  wire [6:0] offset = access_addr[6:0];
  wire       top_access = region == 3'd0;
  wire       shank_access = (region != 3'd0) & (region <= 3'd4);
  wire [1:0] shank_index = region[1:0] - 2'd1;
  wire [3:0] shank_select = 4'b0001 << shank_index;

  wire local_write = access_start & access_write & top_access;
  wire write_shank_enable = local_write & (offset == ADDR_SHANK_ENABLE);
  wire write_lane_lost = local_write & (offset == ADDR_LANE_LOST);
  wire write_missing = local_write & (offset == ADDR_MISSING);
  wire write_timeout = local_write & (offset == ADDR_TIMEOUT);
  wire [3:0] clear_dropped = {4{local_write & (offset[6:2] == 5'b00010)}} & (4'b0001 << offset[1:0]);

  wire [3:0] lane_lost_clear = write_lane_lost ? access_wdata[3:0] : 4'd0;
  wire [3:0] missing_clear = write_missing ? access_wdata[3:0] : 4'd0;

  // READ DATA
  always @(*) begin
    case (offset)
      ADDR_ID:           local_data = IDENTIFIER;
      ADDR_SHANK_ENABLE: local_data = {28'd0, shank_enable};
      ADDR_LANE_LOST:    local_data = {28'd0, lane_lost};
      ADDR_MISSING:      local_data = {28'd0, missing};
      ADDR_TIMEOUT:      local_data = {12'd0, timeout};
      ADDR_MERGE_BLOCK:  local_data = {19'd0, merge_open, merge_block};
      ADDR_DROPPED0:     local_data = {16'd0, dropped[15:0]};
      ADDR_DROPPED1:     local_data = {16'd0, dropped[31:16]};
      ADDR_DROPPED2:     local_data = {16'd0, dropped[47:32]};
      ADDR_DROPPED3:     local_data = {16'd0, dropped[63:48]};
      default:           local_data = 32'd0;
    endcase
  end

  always @(*) begin
    shank_data = 32'd0;
    for (source = 0; source < 4; source = source + 1) begin
      shank_data = shank_data | (cfg_rdata[source*32 +: 32] & {32{cfg_req[source]}});
    end
  end

  wire cfg_done = |(cfg_req & cfg_ack);

  // ACCESS SEQUENCE
  // Writes return zero. A shank access holds cfg_req until its acknowledge.
  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_req <= 4'd0;
      access_done <= 1'b0;
    end else begin
      access_done <= 1'b0;

      if (access_start & shank_access) begin
        cfg_req <= shank_select;
      end else if (cfg_done) begin
        cfg_req <= 4'd0;
      end

      if ((access_start & ~shank_access) | cfg_done) begin
        access_done <= 1'b1;
      end
    end
  end

  // READ DATA TO THE REGISTER SIDE
  // No reset: clk_reg may still take the word in the edges before it sees a core reset,
  // so the reset must not clear it under that edge.
  always @(posedge clk_core) begin
    if (access_start & ~shank_access) begin
      access_rdata <= (top_access & ~access_write) ? local_data : 32'd0;
    end else if (cfg_done) begin
      access_rdata <= access_write ? 32'd0 : shank_data;
    end
  end

  // REGISTERS
  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shank_enable <= 4'hF;
      timeout <= TIMEOUT_RESET;
      lane_lost <= 4'd0;
      missing <= 4'd0;
    end else begin
      if (write_shank_enable) begin
        shank_enable <= access_wdata[3:0];
      end

      if (write_timeout) begin
        timeout <= access_wdata[19:0];
      end

      // A bit set in the cycle of its clearing write stays set.
      lane_lost <= (lane_lost & ~lane_lost_clear) | lane_lost_set;
      missing <= (missing & ~missing_clear) | missing_set;
    end
  end

  // DROPPED COUNTERS
  // A clearing write wins over an increment in the same cycle.
  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dropped <= 64'd0;
    end else begin
      for (counter = 0; counter < 4; counter = counter + 1) begin
        if (clear_dropped[counter]) begin
          dropped[counter*16 +: 16] <= 16'd0;
        end else if (dropped_increment[counter] & ~&dropped[counter*16 +: 16]) begin
          dropped[counter*16 +: 16] <= dropped[counter*16 +: 16] + 16'd1;
        end
      end
    end
  end

endmodule
