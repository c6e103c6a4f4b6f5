// Residual sample window that feeds the correlation lanes.
module shank_window #(
  parameter LANES      = 16,
  parameter LANE_COUNT = (LANES < 16) ? LANES + 1 : LANES + 2
) (
  input  wire                   clk,
  input  wire                   lane_clk,       // gated while the array is idle
  input  wire                   rst_n,
  input  wire                   scan_en,
  input  wire                   abort,
  input  wire                   fetch_issue,
  input  wire                   fetch_bank,
  input  wire                   fetch_shadow,
  input  wire [2:0]             fetch_word,
  input  wire [63:0]            resid0_q,
  input  wire [63:0]            resid1_q,
  input  wire                   window_valid,
  input  wire [4:0]             window_step,
  input  wire                   window_pass,
  output wire [LANE_COUNT*16-1:0] taps,
  output wire                   shadow_full,
  output wire                   shadow_open,
  output wire                   stream_space
);

  // The shift register holds LANES+4 samples, so the lanes' taps stay
  // valid through a group of four steps before the next word is added.
  localparam       SHADOW_WORDS = LANES / 4 + 1;
  localparam       TAP_COUNT    = LANES + 4;
  localparam [3:0] SHADOW_COUNT = SHADOW_WORDS[3:0];

  // READS IN FLIGHT
  // The arrival flags are registers of their own, because they also
  // enable the clocks of the shadow and the stream words.
  reg       flight_valid;
  reg       flight_shadow;
  reg [1:0] flight_bank;
  reg       shadow_push;
  reg       stream_push;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid  <= 1'b0;
      flight_shadow <= 1'b0;
      flight_bank   <= 2'd0;
      shadow_push   <= 1'b0;
      stream_push   <= 1'b0;
    end else if (abort) begin
      flight_valid <= 1'b0;
      shadow_push  <= 1'b0;
      stream_push  <= 1'b0;
    end else begin
      flight_valid  <= fetch_issue;
      flight_shadow <= fetch_shadow;
      flight_bank   <= {flight_bank[0], fetch_bank};
      shadow_push   <= flight_valid && flight_shadow;
      stream_push   <= flight_valid && !flight_shadow;
    end
  end

  wire [63:0] arrive_data   = flight_bank[1] ? resid1_q : resid0_q;
  wire        shadow_load   = window_valid && window_step == 5'd0;
  wire        stream_pop    = window_valid && window_step != 5'd0 && window_step[1:0] == 2'b00;

  // WINDOW CONTROL
  // Three stream words let the last of a unit be asked for early enough
  // that the next unit's shadow arrives about six cycles before it is
  // needed, which covers a ring store in between.
  reg [3:0] shadow_count;
  reg       shadow_claimed;
  reg [1:0] stream_count;

  wire [1:0] stream_flight = {1'b0, flight_valid & ~flight_shadow} + {1'b0, stream_push};

  assign shadow_full  = shadow_count == SHADOW_COUNT;
  assign shadow_open  = !shadow_claimed;
  assign stream_space = ({1'b0, stream_count} + {1'b0, stream_flight}) < 3'd3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_count   <= 4'd0;
      shadow_claimed <= 1'b0;
      stream_count   <= 2'd0;
    end else if (abort) begin
      shadow_count   <= 4'd0;
      shadow_claimed <= 1'b0;
      stream_count   <= 2'd0;
    end else begin
      if (shadow_load)
        shadow_count <= shadow_push ? 4'd1 : 4'd0;
      else if (shadow_push)
        shadow_count <= shadow_count + 4'd1;

      if (fetch_issue && fetch_shadow && fetch_word == 3'd0)
        shadow_claimed <= 1'b1;
      else if (shadow_load)
        shadow_claimed <= 1'b0;

      if (stream_push && !stream_pop)
        stream_count <= stream_count + 2'd1;
      else if (stream_pop && !stream_push)
        stream_count <= stream_count - 2'd1;
    end
  end

  // WINDOW DATA
  // Words shift in from the top on their own gated clocks, so the shadow
  // holds the unit's first words in order and the stream's newest word
  // is always stream_last.
  wire shadow_clk;
  wire stream_clk;

  cw_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_push),
    .test_enable (scan_en),
    .gclk        (shadow_clk)
  );

  cw_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (stream_push),
    .test_enable (scan_en),
    .gclk        (stream_clk)
  );

  reg [63:0]                stream_first;
  reg [63:0]                stream_middle;
  reg [63:0]                stream_last;
  reg [SHADOW_WORDS*64-1:0] shadow;
  reg [TAP_COUNT*16-1:0]    shift;

  wire [63:0] stream_head = (stream_count == 2'd3) ? stream_first :
                            (stream_count == 2'd2) ? stream_middle : stream_last;

  always @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n)
      shadow <= {(SHADOW_WORDS*64){1'b0}};
    else
      shadow <= {arrive_data, shadow[SHADOW_WORDS*64-1:64]};
  end

  always @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_first  <= 64'd0;
      stream_middle <= 64'd0;
      stream_last   <= 64'd0;
    end else begin
      stream_first  <= stream_middle;
      stream_middle <= stream_last;
      stream_last   <= arrive_data;
    end
  end

  // One sample leaves the bottom every step, and every fourth step the next
  // word enters the top four places. Outside a run the register shifts
  // freely, since the first step of every unit reloads it.
  wire [TAP_COUNT*16-1:0] shift_next = shadow_load ? shadow :
                                       stream_pop  ? {stream_head, shift[(TAP_COUNT-3)*16-1:16]} :
                                                     {16'd0, shift[TAP_COUNT*16-1:16]};

  always @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n)
      shift <= {(TAP_COUNT*16){1'b0}};
    else
      shift <= shift_next;
  end

  // OFFSET -1 TAP
  // The last lane takes the sample that lane 0 had one step before, and
  // zero at the first step of a channel, so offset -1 leaves weight
  // column 0 out. At 8 lanes the same lane is the guard lane in the second
  // pass. Its sample is selected ahead of its register, which keeps the
  // multiplexer out of the lane's product stage.
  localparam SHIFT_TAPS = LANE_COUNT - 1;

  reg [15:0] last_tap;

  always @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n)
      last_tap <= 16'd0;
    else if (window_pass)
      last_tap <= shift_next[16*LANES +: 16];
    else if (shadow_load)
      last_tap <= 16'd0;
    else
      last_tap <= shift[15:0];
  end

  assign taps = {last_tap, shift[SHIFT_TAPS*16-1:0]};

endmodule
