// Amplitudes of one template pass, written to the score map.
module shank_amplitude #(
  parameter LANES = 16
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        abort,
  input  wire        job_start,
  input  wire [4:0]  job_template,
  input  wire        job_pass,
  input  wire [15:0] scale,          // R of job_template, in the cycle after job_start
  input  wire [5:0]  shift,
  input  wire [23:0] energy,
  input  wire [5:0]  channel,        // first channel of job_template
  output wire [4:0]  result_index,
  input  wire [31:0] result_value,
  output wire        multiply_load,
  output wire [31:0] multiply_operand,
  output wire [15:0] multiply_scale,
  input  wire        multiply_busy,
  input  wire        multiply_done,
  input  wire [47:0] product,
  output reg         score_write,
  output reg  [7:0]  score_addr,
  output reg  [31:0] score_data,
  output reg  [31:0] score_mask,
  input  wire [4:0]  guard_index,
  output wire        guard_clear,    // a[t][15] >= |g[t]|
  output wire        early_write,    // a[t][-1] settled
  output wire [4:0]  early_template,
  output wire [15:0] early_amplitude,
  output wire        cross_load,     // E x g is on the product
  output reg  [4:0]  cross_template,
  output reg  [5:0]  cross_channel,
  output reg  [15:0] cross_value,    // g
  output reg         cross_valid,    // g > |a[t][15]|
  input  wire        cross_done,
  output wire        busy
);

  localparam integer PASS_COUNT = 16 / LANES - 1;
  localparam integer LANE_COUNT = (PASS_COUNT == 0) ? LANES + 2 : LANES + 1;
  localparam integer EARLY_LANE = LANE_COUNT - 1;
  localparam [0:0]   LAST_PASS  = PASS_COUNT[0:0];
  localparam [4:0]   LANE_LAST  = EARLY_LANE[4:0];
  localparam [4:0]   GUARD_LANE = LANES[4:0];
  localparam [4:0]   PASS_BASE  = LANES[4:0];

  function [16:0] magnitude;
    input [15:0] value;
    begin
      magnitude = value[15] ? (17'd0 - {1'b1, value}) : {1'b0, value};
    end
  endfunction

  reg        active;
  reg        loads_done;
  reg [4:0]  template;
  reg        pass;
  reg        parameters_due;          // the template's parameters arrive in this cycle
  reg [15:0] factor;                  // R, or g for a crossing score
  reg [5:0]  shift_held;
  reg [23:0] energy_held;
  reg [5:0]  channel_held;
  reg [4:0]  next_lane;
  reg [4:0]  flight_lane;
  reg [15:0] last_amplitude;          // offset 15, waiting for the guard lane
  reg [31:0] operand;                 // correlation of next_lane, or E
  reg        operand_ready;
  reg [31:0] guard_flags;

  // CROSSING SCORE STEPS
  reg        cross_due;               // the guard has settled
  reg        cross_armed;             // operand and factor hold E and g
  reg        cross_running;           // E x g on the shared multiplier
  reg        cross_square;            // x g in the map read's multiplier

  wire conversion_load = active && !loads_done && !multiply_busy && operand_ready;
  wire cross_arm       = cross_due && !active && !multiply_busy;

  // The correlation is registered before the multiplier takes it, which
  // keeps the result multiplexer out of the multiplier's first addition.
  assign multiply_load    = conversion_load || cross_armed;
  assign multiply_operand = operand;
  assign multiply_scale   = factor;
  assign result_index     = next_lane;
  assign cross_load       = cross_running && multiply_done;

  // SHIFT AND SATURATE
  wire signed [47:0] shifted    = $signed(product) >>> shift_held;
  wire               above      = !shifted[47] && (|shifted[46:15]);
  wire               below      = shifted[47] && !(&shifted[46:15]);
  wire [15:0]        amplitude  = above ? 16'h7fff : below ? 16'h8000 : shifted[15:0];
  wire [4:0]         offset     = (pass ? PASS_BASE : 5'd0) + flight_lane;
  wire               guard_lane = flight_lane == GUARD_LANE && pass == LAST_PASS;
  wire               early_lane = flight_lane == LANE_LAST && !pass;
  wire               finished   = multiply_done && active && !abort;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand       <= 32'd0;
      operand_ready <= 1'b0;
    end else begin
      operand       <= cross_arm ? {8'd0, energy_held} : result_value;
      operand_ready <= !(job_start || multiply_load);
    end
  end

  // JOB CONTROL
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      loads_done  <= 1'b0;
      template    <= 5'd0;
      pass        <= 1'b0;
      next_lane   <= 5'd0;
      flight_lane <= 5'd0;
    end else if (abort) begin
      active     <= 1'b0;
      loads_done <= 1'b0;
    end else if (job_start) begin
      active     <= 1'b1;
      loads_done <= 1'b0;
      template   <= job_template;
      pass       <= job_pass;
      next_lane  <= 5'd0;
    end else begin
      if (conversion_load) begin
        flight_lane <= next_lane;
        next_lane   <= next_lane + 5'd1;
        if (next_lane == LANE_LAST)
          loads_done <= 1'b1;
      end
      if (finished && flight_lane == LANE_LAST)
        active <= 1'b0;
    end
  end

  // The template's parameters come one cycle after the job start. The
  // first load waits for a refreshed operand, so it never sees them late.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parameters_due <= 1'b0;
      factor         <= 16'd0;
      shift_held     <= 6'd0;
      energy_held    <= 24'd0;
      channel_held   <= 6'd0;
    end else begin
      parameters_due <= job_start && !abort;
      if (parameters_due) begin
        factor       <= scale;
        shift_held   <= shift;
        energy_held  <= energy;
        channel_held <= channel;
      end else if (cross_arm) begin
        factor <= cross_value;
      end
    end
  end

  // SETTLED AMPLITUDE
  // The saturated amplitude is registered with its place before it is
  // written or compared, since the shift and the comparison together do
  // not fit in a cycle.
  reg        settled;
  reg        settled_guard;
  reg        settled_early;
  reg [4:0]  settled_template;
  reg [3:0]  settled_offset;
  reg [15:0] settled_amplitude;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled           <= 1'b0;
      settled_guard     <= 1'b0;
      settled_early     <= 1'b0;
      settled_template  <= 5'd0;
      settled_offset    <= 4'd0;
      settled_amplitude <= 16'd0;
    end else begin
      settled <= finished;
      if (finished) begin
        settled_guard     <= guard_lane;
        settled_early     <= early_lane;
        settled_template  <= template;
        settled_offset    <= offset[3:0];
        settled_amplitude <= amplitude;
      end
    end
  end

  // WRITES
  // The guard amplitude is needed only to compare with a[t][15], which
  // the same pass computes, and to form the crossing score, so only the
  // outcome and the score's operands are kept.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_write    <= 1'b0;
      score_addr     <= 8'd0;
      score_data     <= 32'd0;
      score_mask     <= 32'd0;
      last_amplitude <= 16'd0;
      guard_flags    <= 32'd0;
      cross_template <= 5'd0;
      cross_channel  <= 6'd0;
      cross_value    <= 16'd0;
      cross_valid    <= 1'b0;
    end else begin
      score_write <= 1'b0;
      if (settled) begin
        if (settled_guard) begin
          guard_flags[settled_template] <= !last_amplitude[15] &&
                                           {1'b0, last_amplitude} >= magnitude(settled_amplitude);
          cross_template <= settled_template;
          cross_channel  <= channel_held;
          cross_value    <= settled_amplitude;
          cross_valid    <= !settled_amplitude[15] &&
                            {1'b0, settled_amplitude} > magnitude(last_amplitude);
        end else if (!settled_early) begin
          score_write <= 1'b1;
          score_addr  <= {settled_template, settled_offset[3:1]};
          score_data  <= {settled_amplitude, settled_amplitude};
          score_mask  <= settled_offset[0] ? 32'hffff0000 : 32'h0000ffff;
        end
        last_amplitude <= settled_amplitude;
      end
    end
  end

  assign guard_clear = guard_flags[guard_index];

  // CROSSING SCORE
  // After the guard, the multiplier forms E x g, and the map read's own
  // multiplier takes it times g. A template pass takes 256 cycles, so the
  // conversions and these products end long before the next pass starts.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_due     <= 1'b0;
      cross_armed   <= 1'b0;
      cross_running <= 1'b0;
      cross_square  <= 1'b0;
    end else if (abort) begin
      cross_due     <= 1'b0;
      cross_armed   <= 1'b0;
      cross_running <= 1'b0;
      cross_square  <= 1'b0;
    end else begin
      if (job_start)
        assert (!(cross_due || cross_armed || cross_running || cross_square));
      if (settled && settled_guard)
        cross_due <= 1'b1;
      else if (cross_arm)
        cross_due <= 1'b0;
      cross_armed <= cross_arm;
      if (cross_armed)
        cross_running <= 1'b1;
      else if (cross_load)
        cross_running <= 1'b0;
      if (cross_load)
        cross_square <= 1'b1;
      else if (cross_done)
        cross_square <= 1'b0;
    end
  end

  // OFFSET -1
  // The map read keeps a[t][-1] only for the templates that the block
  // before held back.
  assign early_write     = settled && settled_early;
  assign early_template  = settled_template;
  assign early_amplitude = settled_amplitude;

  assign busy = active | settled | score_write | cross_due | cross_armed | cross_running | cross_square;

endmodule
