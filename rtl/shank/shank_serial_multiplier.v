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
  output reg  signed [WIDTH+15:0] product,
  output reg                      busy,
  output reg                      done         // product valid in this cycle
);

  reg signed [WIDTH-1:0] held;
  reg [13:0]             rest;
  reg [2:0]              count;

  // The load cycle already adds the first digit, so a new load may
  // come in the cycle that shows the previous product.
  wire signed [WIDTH-1:0]  operand  = load ? multiplicand : held;
  wire [1:0]               digit    = load ? multiplier[15:14] : rest[13:12];
  wire signed [WIDTH+15:0] extended = {{16{operand[WIDTH-1]}}, operand};
  wire signed [WIDTH+15:0] base     = load ? {(WIDTH+16){1'b0}} : (product <<< 2);
  wire signed [WIDTH+15:0] once     = digit[0] ? extended : {(WIDTH+16){1'b0}};
  wire signed [WIDTH+15:0] twice    = digit[1] ? (extended <<< 1) : {(WIDTH+16){1'b0}};
  wire signed [WIDTH+15:0] sum      = base + once + twice;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= {(WIDTH+16){1'b0}};
      held    <= {WIDTH{1'b0}};
      rest    <= 14'd0;
      count   <= 3'd0;
      busy    <= 1'b0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      if (clear) begin
        busy  <= 1'b0;
        count <= 3'd0;
      end else if (load) begin
        product <= sum;
        held    <= multiplicand;
        rest    <= multiplier[13:0];
        count   <= 3'd7;
        busy    <= 1'b1;
      end else if (busy) begin
        product <= sum;
        rest    <= rest << 2;
        count   <= count - 3'd1;
        if (count == 3'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
