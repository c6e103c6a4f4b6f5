// Map read that picks the round's winner from the score map.
module shank_map_read (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire        abort,
  output wire        score_read,
  output wire [7:0]  score_addr,
  input  wire [31:0] score_q,
  output wire [4:0]  guard_index,
  input  wire        guard_clear,
  output wire        energy_claim,
  output wire [4:0]  energy_index,
  input  wire [23:0] energy,
  output wire        multiply_load,    // first product E * a, on the shared multiplier
  output wire [31:0] multiply_operand,
  output wire [15:0] multiply_scale,
  input  wire        multiply_done,
  input  wire [47:0] product,
  input  wire [31:0] threshold,
  output reg         busy,
  output reg         winner_valid,
  output reg  [4:0]  winner_template,
  output reg  [3:0]  winner_offset,
  output reg  [15:0] winner_amplitude
);

  function [16:0] magnitude;
    input [15:0] value;
    begin
      magnitude = value[15] ? (17'd0 - {1'b1, value}) : {1'b0, value};
    end
  endfunction

  // READ
  reg       reading;
  reg [7:0] read_addr;

  assign score_read = reading;
  assign score_addr = read_addr;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading   <= 1'b0;
      read_addr <= 8'd0;
    end else if (abort) begin
      reading <= 1'b0;
    end else if (start) begin
      reading   <= 1'b1;
      read_addr <= 8'd0;
    end else if (reading) begin
      read_addr <= read_addr + 8'd1;
      if (read_addr == 8'hff)
        reading <= 1'b0;
    end
  end

  // WORD PIPELINE
  reg       word1_valid;
  reg [7:0] word1_addr;
  reg       word_valid;
  reg [7:0] word_addr;
  reg       flush;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word1_valid <= 1'b0;
      word1_addr  <= 8'd0;
      word_valid  <= 1'b0;
      word_addr   <= 8'd0;
      flush       <= 1'b0;
    end else if (abort) begin
      word1_valid <= 1'b0;
      word_valid  <= 1'b0;
      flush       <= 1'b0;
    end else begin
      word1_valid <= reading;
      word1_addr  <= read_addr;
      word_valid  <= word1_valid;
      word_addr   <= word1_addr;
      flush       <= word_valid && word_addr == 8'hff;
    end
  end

  // CANDIDATES
  // Each word brings a[2m] and a[2m+1]. Offset 2m-1 of the word before
  // is judged now that its right neighbour is known. Offset 15 waits for
  // the next template's first word, or for the flush after the last one.
  wire [4:0]  word_template = word_addr[7:3];
  wire [2:0]  word_index    = word_addr[2:0];
  wire [15:0] even_value    = score_q[15:0];
  wire [15:0] odd_value     = score_q[31:16];
  wire        closing       = flush || (word_valid && word_index == 3'd0 && word_template != 5'd0);

  reg  [15:0] previous_even;
  reg  [15:0] previous_odd;
  reg         best_valid;
  reg  [3:0]  best_offset;
  reg  [15:0] best_value;
  reg         guard_held;
  reg  [23:0] energy_held;

  wire [16:0] odd_magnitude   = {1'b0, previous_odd};
  wire        right_clear     = (word_index == 3'd0 || flush) ? guard_held :
                                odd_magnitude >= magnitude(even_value);
  wire        odd_candidate   = !previous_odd[15] && previous_odd != 16'd0 && right_clear &&
                                odd_magnitude >= magnitude(previous_even);
  wire [16:0] even_magnitude  = {1'b0, even_value};
  wire        even_candidate  = !even_value[15] && even_value != 16'd0 &&
                                even_magnitude >= magnitude(odd_value) &&
                                (word_index == 3'd0 || even_magnitude >= magnitude(previous_odd));
  wire        odd_better      = odd_candidate && (!best_valid || previous_odd > best_value);
  wire        after_valid     = best_valid || odd_candidate;
  wire [3:0]  after_offset    = odd_better ? {word_index - 3'd1, 1'b1} : best_offset;
  wire [15:0] after_value     = odd_better ? previous_odd : best_value;
  wire        even_better     = even_candidate && (!after_valid || even_value > after_value);

  assign guard_index  = word_template;
  assign energy_claim = word_valid && word_index == 3'd7;
  assign energy_index = word_template;

  // completed template, handed to the score
  reg        closed_valid;
  reg [4:0]  closed_template;
  reg [3:0]  closed_offset;
  reg [15:0] closed_value;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_even   <= 16'd0;
      previous_odd    <= 16'd0;
      best_valid      <= 1'b0;
      best_offset     <= 4'd0;
      best_value      <= 16'd0;
      guard_held      <= 1'b0;
      energy_held     <= 24'd0;
      closed_valid    <= 1'b0;
      closed_template <= 5'd0;
      closed_offset   <= 4'd0;
      closed_value    <= 16'd0;
    end else begin
      closed_valid <= 1'b0;
      if (!abort && closing) begin
        closed_valid    <= after_valid;
        closed_template <= flush ? 5'd31 : word_template - 5'd1;
        closed_offset   <= odd_better ? 4'd15 : best_offset;
        closed_value    <= odd_better ? previous_odd : best_value;
      end
      if (!abort && word_valid) begin
        previous_even <= even_value;
        previous_odd  <= odd_value;
        if (word_index == 3'd0) begin
          best_valid  <= even_candidate;
          best_offset <= 4'd0;
          best_value  <= even_value;
        end else begin
          best_valid  <= after_valid || even_candidate;
          best_offset <= even_better ? {word_index, 1'b0} : after_offset;
          best_value  <= even_better ? even_value : after_value;
        end
        if (word_index == 3'd7) begin
          guard_held  <= guard_clear;
          energy_held <= energy;
        end
      end
    end
  end

  // SCORE floor(a * a * E / 65536) IN TWO SERIAL PRODUCTS
  reg                first_pending;
  wire               first_done = multiply_done && first_pending;
  wire               second_busy;
  wire               second_done;
  wire signed [56:0] second_product;

  reg  [4:0]  first_template;
  reg  [3:0]  first_offset;
  reg  [15:0] first_value;
  reg  [4:0]  second_template;
  reg  [3:0]  second_offset;
  reg  [15:0] second_value;
  reg  [37:0] winner_score;

  assign multiply_load    = closed_valid;
  assign multiply_operand = {8'd0, energy_held};
  assign multiply_scale   = closed_value;

  shank_serial_multiplier #(
    .WIDTH (41)
  ) u_square_product (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (abort),
    .load         (first_done),
    .multiplicand (product[40:0]),
    .multiplier   (first_value),
    .product      (second_product),
    .busy         (second_busy),
    .done         (second_done)
  );

  wire [37:0] score = second_product[53:16];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending    <= 1'b0;
      first_template   <= 5'd0;
      first_offset     <= 4'd0;
      first_value      <= 16'd0;
      second_template  <= 5'd0;
      second_offset    <= 4'd0;
      second_value     <= 16'd0;
      winner_valid     <= 1'b0;
      winner_template  <= 5'd0;
      winner_offset    <= 4'd0;
      winner_amplitude <= 16'd0;
      winner_score     <= 38'd0;
    end else begin
      if (closed_valid)
        first_pending <= 1'b1;
      else if (first_done || abort)
        first_pending <= 1'b0;
      if (closed_valid) begin
        first_template <= closed_template;
        first_offset   <= closed_offset;
        first_value    <= closed_value;
      end
      if (first_done) begin
        second_template <= first_template;
        second_offset   <= first_offset;
        second_value    <= first_value;
      end
      if (start) begin
        winner_valid <= 1'b0;
      end else if (second_done && !abort) begin
        if (score > {6'd0, threshold} && (!winner_valid || score > winner_score)) begin
          winner_valid     <= 1'b1;
          winner_template  <= second_template;
          winner_offset    <= second_offset;
          winner_amplitude <= second_value;
          winner_score     <= score;
        end
      end
    end
  end

  // BUSY
  wire working = reading | word1_valid | word_valid | flush | closed_valid |
                 first_pending | second_busy | second_done;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      busy <= 1'b0;
    else if (abort)
      busy <= 1'b0;
    else if (start)
      busy <= 1'b1;
    else if (!working)
      busy <= 1'b0;
  end

endmodule
