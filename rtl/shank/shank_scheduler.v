// Block scheduler for the scan, the rounds and the block deadline.
module shank_scheduler #(
  parameter LANES = 16
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        restart,         // sample reset, synchronous
  input  wire        enable,
  input  wire        ring_running,
  input  wire        block_complete,
  input  wire [11:0] complete_block,
  input  wire        round_open,
  input  wire [7:0]  block_missing,
  input  wire        queue_free,
  input  wire        queue_held,
  output reg         queue_open,
  output reg  [11:0] queue_block,
  output reg         queue_push,
  output reg  [3:0]  push_offset,
  output reg         push_early,
  output reg  [4:0]  push_template,
  output reg  [8:0]  push_amplitude,
  output reg         queue_close,
  output reg  [1:0]  close_flags,
  output reg         run_start,
  output reg  [31:0] run_mask,
  output wire [1:0]  block_slot,
  output reg         abort,
  input  wire        run_busy,
  input  wire [4:0]  fetch_template,
  output wire [4:0]  channel_index,
  input  wire [5:0]  first_channel,
  output reg         map_start,
  input  wire        map_busy,
  output reg         block_start,
  output reg         block_follows,
  output reg         held_commit,
  input  wire        winner_valid,
  input  wire [4:0]  winner_template,
  input  wire [3:0]  winner_offset,
  input  wire        winner_early,
  input  wire [15:0] winner_amplitude,
  output reg         subtract_start,
  output reg  [5:0]  subtract_channel,
  input  wire        subtract_busy,
  input  wire        subtract_changed,
  output reg         scan_started,
  output reg         count_blocks,
  output reg         count_events,
  output reg         count_deadline,
  output reg         count_limit,
  output reg         count_wide,
  output reg         count_queue_wait,
  output reg         cycles_valid,
  output reg  [15:0] block_cycles
);

  localparam integer ROUND_LIMIT = 10 / (16 / LANES);
  localparam [3:0]   ROUNDS      = ROUND_LIMIT[3:0];

  localparam [3:0] IDLE     = 4'd0;
  localparam [3:0] SCAN     = 4'd1;
  localparam [3:0] CHECK    = 4'd2;
  localparam [3:0] MAP      = 4'd3;
  localparam [3:0] PREPARE  = 4'd4;
  localparam [3:0] SUBTRACT = 4'd5;
  localparam [3:0] RESCAN   = 4'd6;
  localparam [3:0] FINAL    = 4'd7;
  localparam [3:0] CLOSE    = 4'd8;

  reg [3:0]  state;
  reg [11:0] current_block;
  reg [11:0] next_block;
  reg [11:0] ready_block;
  reg        ready_valid;
  reg        deadline_hit;
  reg        close_deadline;
  reg        scanned;
  reg        last_scanned;       // the block before was scanned
  reg        wait_counted;
  reg [3:0]  round;
  reg [5:0]  member_index;
  reg [5:0]  member_count;
  reg        member_valid;       // member_first holds the first channel of member_slot
  reg [4:0]  member_slot;
  reg [5:0]  member_first;

  // Blocks from next_block up to ready_block wait for a buffer. All but the
  // newest have passed their deadline and are closed without a scan.
  wire take      = state == IDLE && ready_valid && queue_free && !block_complete && ring_running;
  wire take_scan = take && next_block == ready_block;
  wire deadline  = deadline_hit || block_complete || !ring_running;
  wire run_done  = !run_busy && !run_start;
  wire map_done  = !map_busy && !map_start;

  wire [6:0] channel_distance = {1'b0, member_first} - {1'b0, subtract_channel};
  wire       member           = (channel_distance[6] ? (7'd0 - channel_distance) : channel_distance) <= 7'd7;

  assign block_slot    = current_block[1:0];
  assign channel_index = (state == PREPARE) ? winner_template :
                         (state == SUBTRACT) ? member_index[4:0] : fetch_template;

  // READY BLOCKS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_valid  <= 1'b0;
      next_block   <= 12'd0;
      ready_block  <= 12'd0;
      wait_counted <= 1'b0;
    end else if (restart) begin
      ready_valid  <= 1'b0;
      next_block   <= 12'd0;
      ready_block  <= 12'd0;
      wait_counted <= 1'b0;
    end else if (!ring_running || !enable) begin
      ready_valid  <= 1'b0;
      wait_counted <= 1'b0;
    end else if (block_complete) begin
      ready_block <= complete_block - 12'd2;
      if (!ready_valid)
        next_block <= complete_block - 12'd2;
      ready_valid <= 1'b1;
    end else if (take) begin
      next_block   <= next_block + 12'd1;
      wait_counted <= 1'b0;
      if (take_scan)
        ready_valid <= 1'b0;
    end else if (state == IDLE && ready_valid && queue_held) begin
      wait_counted <= 1'b1;
    end
  end

  // SEQUENCE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      current_block    <= 12'd0;
      deadline_hit     <= 1'b0;
      close_deadline   <= 1'b0;
      scanned          <= 1'b0;
      last_scanned     <= 1'b0;
      round            <= 4'd0;
      member_index     <= 6'd0;
      member_count     <= 6'd0;
      member_valid     <= 1'b0;
      member_slot      <= 5'd0;
      member_first     <= 6'd0;
      run_start        <= 1'b0;
      run_mask         <= 32'd0;
      abort            <= 1'b0;
      map_start        <= 1'b0;
      block_start      <= 1'b0;
      block_follows    <= 1'b0;
      held_commit      <= 1'b0;
      subtract_start   <= 1'b0;
      subtract_channel <= 6'd0;
      queue_open       <= 1'b0;
      queue_block      <= 12'd0;
      queue_push       <= 1'b0;
      push_offset      <= 4'd0;
      push_early       <= 1'b0;
      push_template    <= 5'd0;
      push_amplitude   <= 9'd0;
      queue_close      <= 1'b0;
      close_flags      <= 2'd0;
      scan_started     <= 1'b0;
      count_blocks     <= 1'b0;
      count_events     <= 1'b0;
      count_deadline   <= 1'b0;
      count_limit      <= 1'b0;
      count_wide       <= 1'b0;
      count_queue_wait <= 1'b0;
      cycles_valid     <= 1'b0;
      block_cycles     <= 16'd0;
    end else begin
      run_start        <= 1'b0;
      abort            <= 1'b0;
      map_start        <= 1'b0;
      block_start      <= 1'b0;
      held_commit      <= 1'b0;
      subtract_start   <= 1'b0;
      queue_open       <= 1'b0;
      queue_push       <= 1'b0;
      queue_close      <= 1'b0;
      count_blocks     <= 1'b0;
      count_events     <= 1'b0;
      count_deadline   <= 1'b0;
      count_limit      <= 1'b0;
      count_wide       <= 1'b0;
      count_queue_wait <= 1'b0;
      cycles_valid     <= 1'b0;

      if (state != IDLE && (block_complete || !ring_running))
        deadline_hit <= 1'b1;

      if (scanned && block_cycles != 16'hffff)
        block_cycles <= block_cycles + 16'd1;

      if (state == IDLE && ready_valid && queue_held && !wait_counted &&
          !block_complete && ring_running && enable)
        count_queue_wait <= 1'b1;

      if (!ring_running)
        scan_started <= 1'b0;

      case (state)
        IDLE: begin
          if (take) begin
            current_block <= next_block;
            queue_open    <= 1'b1;
            queue_block   <= next_block;
            block_start   <= 1'b1;
            block_follows <= last_scanned && next_block == current_block + 12'd1;
            deadline_hit  <= 1'b0;
            round         <= 4'd0;
            if (take_scan) begin
              state        <= SCAN;
              run_start    <= 1'b1;
              run_mask     <= 32'hffffffff;
              scanned      <= 1'b1;
              block_cycles <= 16'd1;
              scan_started <= 1'b1;
            end else begin
              state          <= CLOSE;
              close_deadline <= 1'b1;
              scanned        <= 1'b0;
            end
          end
        end

        SCAN, RESCAN: begin
          if (deadline) begin
            abort          <= 1'b1;
            close_deadline <= 1'b1;
            state          <= CLOSE;
          end else if (run_done) begin
            state <= CHECK;
          end
        end

        CHECK: begin
          if (deadline || (round != ROUNDS && !round_open)) begin
            close_deadline <= 1'b1;
            state          <= CLOSE;
          end else begin
            map_start <= 1'b1;
            state     <= (round == ROUNDS) ? FINAL : MAP;
          end
        end

        MAP: begin
          if (deadline) begin
            abort          <= 1'b1;
            close_deadline <= 1'b1;
            state          <= CLOSE;
          end else if (map_done) begin
            if (winner_valid) begin
              state <= PREPARE;
            end else begin
              held_commit    <= 1'b1;
              close_deadline <= 1'b0;
              state          <= CLOSE;
            end
          end
        end

        PREPARE: begin
          if (deadline) begin
            close_deadline <= 1'b1;
            state          <= CLOSE;
          end else begin
            held_commit      <= 1'b1;
            subtract_start   <= 1'b1;
            subtract_channel <= first_channel;
            member_index     <= 6'd0;
            member_count     <= 6'd0;
            member_valid     <= 1'b0;
            run_mask         <= 32'd0;
            state            <= SUBTRACT;
          end
        end

        // The rescan set is built during the subtract, one template a
        // cycle, with its first channel registered before the comparison.
        SUBTRACT: begin
          member_valid <= !member_index[5];
          if (!member_index[5]) begin
            member_first <= first_channel;
            member_slot  <= member_index[4:0];
            member_index <= member_index + 6'd1;
          end
          if (member_valid) begin
            run_mask[member_slot] <= member;
            member_count          <= member_count + {5'd0, member};
          end
          if (!subtract_busy && !subtract_start && member_index[5] && !member_valid && !subtract_changed) begin
            close_deadline <= deadline;
            state          <= CLOSE;
          end else if (!subtract_busy && !subtract_start && member_index[5] && !member_valid) begin
            queue_push     <= 1'b1;
            push_offset    <= winner_offset;
            push_early     <= winner_early;
            push_template  <= winner_template;
            push_amplitude <= winner_amplitude[14:6];
            count_events   <= 1'b1;
            count_wide     <= member_count > 6'd16;
            round          <= round + 4'd1;
            if (deadline) begin
              close_deadline <= 1'b1;
              state          <= CLOSE;
            end else begin
              run_start <= 1'b1;
              state     <= RESCAN;
            end
          end
        end

        FINAL: begin
          if (deadline) begin
            abort          <= 1'b1;
            close_deadline <= 1'b1;
            state          <= CLOSE;
          end else if (map_done) begin
            held_commit    <= 1'b1;
            count_limit    <= winner_valid;
            close_deadline <= 1'b0;
            state          <= CLOSE;
          end
        end

        CLOSE: begin
          queue_close    <= 1'b1;
          close_flags    <= {close_deadline, block_missing[current_block[2:0]]};
          count_blocks   <= 1'b1;
          count_deadline <= close_deadline;
          cycles_valid   <= scanned;
          last_scanned   <= scanned;
          scanned        <= 1'b0;
          state          <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // Block numbers restart after a sample reset, so no held set passes
      // across one.
      if (!ring_running)
        last_scanned <= 1'b0;

      // A sample reset drops the block in hand without closing it, and stops the
      // scan or map read that runs for it.
      if (restart) begin
        state          <= IDLE;
        scanned        <= 1'b0;
        last_scanned   <= 1'b0;
        scan_started   <= 1'b0;
        abort          <= 1'b1;
        run_start      <= 1'b0;
        map_start      <= 1'b0;
        block_start    <= 1'b0;
        held_commit    <= 1'b0;
        subtract_start <= 1'b0;
        queue_open     <= 1'b0;
        queue_push     <= 1'b0;
        queue_close    <= 1'b0;
        count_blocks   <= 1'b0;
        count_events   <= 1'b0;
        count_deadline <= 1'b0;
        count_limit    <= 1'b0;
        count_wide     <= 1'b0;
        cycles_valid   <= 1'b0;
      end
    end
  end

endmodule
