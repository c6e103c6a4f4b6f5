// Shank registers, counters and the template store window.
module shank_config #(
  parameter LANES = 8
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        cfg_req,
  input  wire        cfg_write,
  input  wire [6:0]  cfg_addr,
  input  wire [31:0] cfg_wdata,
  output reg         cfg_ack,
  output reg  [31:0] cfg_rdata,
  output reg         enable,
  output reg  [31:0] threshold,
  output reg         bank_write,
  output reg  [4:0]  bank_index,
  output reg  [51:0] bank_value,
  output wire [4:0]  bank_read_index,
  input  wire        bank_read_busy,
  input  wire [51:0] bank_read_value,
  output wire        window_request,
  output wire        window_write,
  output wire        window_macro,
  output wire [8:0]  window_addr,
  output wire        window_high,
  output wire [31:0] window_data,
  input  wire        window_grant,
  input  wire [63:0] tmpl0_q,
  input  wire [63:0] tmpl1_q,
  input  wire        ring_running,
  input  wire        scan_started,
  input  wire        count_blocks,
  input  wire        count_events,
  input  wire        count_deadline,
  input  wire        count_limit,
  input  wire        count_wide,
  input  wire        count_queue_wait,
  input  wire        count_slip,
  input  wire        count_missing,
  input  wire        cycles_valid,
  input  wire [15:0] block_cycles
);

  wire [4:0] lane_count = LANES;

  localparam [2:0] IDLE        = 3'd0;
  localparam [2:0] EXECUTE     = 3'd1;
  localparam [2:0] WINDOW      = 3'd2;
  localparam [2:0] WINDOW_WAIT = 3'd3;
  localparam [2:0] WINDOW_DATA = 3'd4;

  reg [2:0]  state;
  reg [6:0]  addr;
  reg        write;
  reg [31:0] data;
  reg [10:0] template_addr;
  reg        read_macro;
  reg        read_high;
  reg        entry_ready;             // bank_read_value holds the entry at addr
  reg [15:0] max_cycles;

  wire execute    = state == EXECUTE;
  wire write_now  = execute && write;
  wire per_template = addr[6];

  // COUNTERS
  wire [15:0] blocks;
  wire [15:0] events;
  wire [15:0] deadline_exits;
  wire [15:0] limit_exits;
  wire [15:0] wide_rescans;
  wire [15:0] queue_waits;
  wire [15:0] slips;
  wire [15:0] missing_samples;

  shank_counter u_blocks (
    .clk (clk), .rst_n (rst_n), .clear (write_now && addr == 7'h08),
    .increment (count_blocks), .count (blocks)
  );
  shank_counter u_events (
    .clk (clk), .rst_n (rst_n), .clear (write_now && addr == 7'h09),
    .increment (count_events), .count (events)
  );
  shank_counter u_deadline_exits (
    .clk (clk), .rst_n (rst_n), .clear (write_now && addr == 7'h0a),
    .increment (count_deadline), .count (deadline_exits)
  );
  shank_counter u_limit_exits (
    .clk (clk), .rst_n (rst_n), .clear (write_now && addr == 7'h0b),
    .increment (count_limit), .count (limit_exits)
  );
  shank_counter u_wide_rescans (
    .clk (clk), .rst_n (rst_n), .clear (write_now && addr == 7'h0c),
    .increment (count_wide), .count (wide_rescans)
  );
  shank_counter u_queue_waits (
    .clk (clk), .rst_n (rst_n), .clear (write_now && addr == 7'h0d),
    .increment (count_queue_wait), .count (queue_waits)
  );
  shank_counter u_slips (
    .clk (clk), .rst_n (rst_n), .clear (write_now && addr == 7'h0e),
    .increment (count_slip), .count (slips)
  );
  shank_counter u_missing_samples (
    .clk (clk), .rst_n (rst_n), .clear (write_now && addr == 7'h0f),
    .increment (count_missing), .count (missing_samples)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      max_cycles <= 16'd0;
    else if (write_now && addr == 7'h10)
      max_cycles <= 16'd0;
    else if (cycles_valid && block_cycles > max_cycles)
      max_cycles <= block_cycles;
  end

  // READ MULTIPLEXER
  reg [31:0] register_value;

  always @(*) begin
    case (addr)
      7'h00:   register_value = {31'd0, enable};
      7'h01:   register_value = threshold;
      7'h02:   register_value = {21'd0, template_addr};
      7'h04:   register_value = {19'd0, lane_count, 6'd0, scan_started, ring_running};
      7'h08:   register_value = {16'd0, blocks};
      7'h09:   register_value = {16'd0, events};
      7'h0a:   register_value = {16'd0, deadline_exits};
      7'h0b:   register_value = {16'd0, limit_exits};
      7'h0c:   register_value = {16'd0, wide_rescans};
      7'h0d:   register_value = {16'd0, queue_waits};
      7'h0e:   register_value = {16'd0, slips};
      7'h0f:   register_value = {16'd0, missing_samples};
      7'h10:   register_value = {16'd0, max_cycles};
      default: register_value = 32'd0;
    endcase
  end

  wire [31:0] template_value = addr[5] ? {10'd0, bank_read_value[51:30]} :
                                         {2'd0, bank_read_value[29:0]};

  // a write reads the entry first and replaces the addressed half
  wire [51:0] merged = addr[5] ? {data[21:0], bank_read_value[29:0]} :
                                 {bank_read_value[51:30], data[29:0]};

  assign bank_read_index = addr[4:0];

  // TEMPLATE STORE WINDOW
  assign window_request = state == WINDOW;
  assign window_write   = write;
  assign window_macro   = template_addr[10];
  assign window_addr    = template_addr[9:1];
  assign window_high    = template_addr[0];
  assign window_data    = data;

  wire [63:0] window_word = read_macro ? tmpl1_q : tmpl0_q;

  // ACCESS SEQUENCE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      addr          <= 7'd0;
      write         <= 1'b0;
      data          <= 32'd0;
      cfg_ack       <= 1'b0;
      cfg_rdata     <= 32'd0;
      enable        <= 1'b1;
      threshold     <= 32'hffffffff;
      template_addr <= 11'd0;
      read_macro    <= 1'b0;
      read_high     <= 1'b0;
      entry_ready   <= 1'b0;
      bank_write    <= 1'b0;
      bank_index    <= 5'd0;
      bank_value    <= 52'd0;
    end else begin
      cfg_ack    <= 1'b0;
      bank_write <= 1'b0;

      case (state)
        // The access is captured in every idle cycle, which keeps cfg_req
        // off the enables of the captured bits. The request stays high in
        // the cycle of the acknowledge.
        IDLE: begin
          addr  <= cfg_addr;
          write <= cfg_write;
          data  <= cfg_wdata;
          if (cfg_req && !cfg_ack)
            state <= EXECUTE;
        end

        EXECUTE: begin
          if (addr == 7'h03) begin
            state <= WINDOW;
          end else if (per_template) begin
            // the read port is registered, so the entry comes a cycle
            // after one in which the port was free
            entry_ready <= !bank_read_busy;
            if (entry_ready) begin
              if (write) begin
                bank_write <= 1'b1;
                bank_index <= addr[4:0];
                bank_value <= merged;
              end
              cfg_rdata   <= write ? 32'd0 : template_value;
              cfg_ack     <= 1'b1;
              entry_ready <= 1'b0;
              state       <= IDLE;
            end
          end else begin
            if (write) begin
              case (addr)
                7'h00: enable        <= data[0];
                7'h01: threshold     <= data;
                7'h02: template_addr <= data[10:0];
                default: ;
              endcase
            end
            cfg_rdata <= write ? 32'd0 : register_value;
            cfg_ack   <= 1'b1;
            state     <= IDLE;
          end
        end

        WINDOW: begin
          if (window_grant) begin
            template_addr <= template_addr + 11'd1;
            read_macro    <= template_addr[10];
            read_high     <= template_addr[0];
            if (write) begin
              cfg_rdata <= 32'd0;
              cfg_ack   <= 1'b1;
              state     <= IDLE;
            end else begin
              state <= WINDOW_WAIT;
            end
          end
        end

        WINDOW_WAIT: begin
          state <= WINDOW_DATA;
        end

        WINDOW_DATA: begin
          cfg_rdata <= read_high ? window_word[63:32] : window_word[31:0];
          cfg_ack   <= 1'b1;
          state     <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
