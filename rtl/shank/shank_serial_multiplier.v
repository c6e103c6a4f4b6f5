// Radix-4 serial multiplier taking eight cycles per product.
module shank_serial_multiplier #(
  parameter WIDTH = 32
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     clear,
  input  wire                     load,
  input  wire signed [WIDTH-1:0]  multiplicand,
  input  wire [15:0]              multiplier,
  output wire signed [WIDTH+15:0] product,
  output reg                      busy,
  output reg                      done         // product valid in this cycle
);

  // The multiplier is taken two bits a cycle from its low end. Each step
  // adds into the upper part and shifts two finished bits into the lower
  // part, so a carry runs only across the multiplicand's width. Each sum
  // is split in two, with the top half formed for both carries out of the
  // bottom half, because the area-mapped adders ripple.
  localparam BOTTOM = (WIDTH + 2) / 2;
  localparam TOP    = WIDTH + 2 - BOTTOM;

  reg signed [WIDTH+1:0] upper;
  reg [15:0]             lower;
  reg signed [WIDTH-1:0] held;
  reg [13:0]             rest;
  reg [2:0]              count;

  // The load cycle already adds the first digit, so a new load may
  // come in the cycle that shows the previous product. That digit has an
  // adder of its own, so the load only selects the result.
  wire [WIDTH+1:0] first       = {{2{multiplicand[WIDTH-1]}}, multiplicand};
  wire [WIDTH+1:0] first_once  = multiplier[0] ? first : {(WIDTH+2){1'b0}};
  wire [WIDTH+1:0] first_twice = multiplier[1] ? {first[WIDTH:0], 1'b0} : {(WIDTH+2){1'b0}};
  wire [BOTTOM:0]  start_low   = {1'b0, first_once[BOTTOM-1:0]} + {1'b0, first_twice[BOTTOM-1:0]};
  wire [TOP-1:0]   start_high  = first_once[WIDTH+1:BOTTOM] + first_twice[WIDTH+1:BOTTOM];
  wire [TOP:0]     start_carry = {first_once[WIDTH+1:BOTTOM], 1'b1} +
                                 {first_twice[WIDTH+1:BOTTOM], 1'b1};
  wire [WIDTH+1:0] start       = {start_low[BOTTOM] ? start_carry[TOP:1] : start_high,
                                  start_low[BOTTOM-1:0]};

  // running sum upper + once + twice, reduced to two terms first
  wire [WIDTH+1:0] extended      = {{2{held[WIDTH-1]}}, held};
  wire [WIDTH+1:0] once          = rest[0] ? extended : {(WIDTH+2){1'b0}};
  wire [WIDTH+1:0] twice         = rest[1] ? {extended[WIDTH:0], 1'b0} : {(WIDTH+2){1'b0}};
  wire [WIDTH+1:0] partial       = upper ^ once ^ twice;
  wire [WIDTH+1:0] carries       = {(upper[WIDTH:0] & once[WIDTH:0]) |
                                    (upper[WIDTH:0] & twice[WIDTH:0]) |
                                    (once[WIDTH:0] & twice[WIDTH:0]), 1'b0};
  wire [BOTTOM:0]  running_low   = {1'b0, partial[BOTTOM-1:0]} + {1'b0, carries[BOTTOM-1:0]};
  wire [TOP-1:0]   running_high  = partial[WIDTH+1:BOTTOM] + carries[WIDTH+1:BOTTOM];
  wire [TOP:0]     running_carry = {partial[WIDTH+1:BOTTOM], 1'b1} + {carries[WIDTH+1:BOTTOM], 1'b1};
  wire [WIDTH+1:0] running       = {running_low[BOTTOM] ? running_carry[TOP:1] : running_high,
                                    running_low[BOTTOM-1:0]};

  wire signed [WIDTH+1:0] sum = load ? start : running;

  assign product = {upper[WIDTH-1:0], lower};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper <= {(WIDTH+2){1'b0}};
      lower <= 16'd0;
      held  <= {WIDTH{1'b0}};
      rest  <= 14'd0;
      count <= 3'd0;
      busy  <= 1'b0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      if (clear) begin
        busy  <= 1'b0;
        count <= 3'd0;
      end else if (load) begin
        upper <= sum >>> 2;
        lower <= {sum[1:0], lower[15:2]};
        held  <= multiplicand;
        rest  <= multiplier[15:2];
        count <= 3'd7;
        busy  <= 1'b1;
      end else if (busy) begin
        upper <= sum >>> 2;
        lower <= {sum[1:0], lower[15:2]};
        rest  <= rest >> 2;
        count <= count - 3'd1;
        if (count == 3'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
