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
  output reg         energy_claim,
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

  // value >= |other|, with value taken as unsigned. A negative other is
  // added rather than negated, so each case is a single carry chain.
  function covers;
    input [15:0] value;
    input [15:0] other;
    reg   [16:0] total;
    begin
      total  = {1'b0, value} + {1'b0, other};
      covers = other[15] ? total[16] : (value >= other);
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
      word1_valid  <= 1'b0;
      word1_addr   <= 8'd0;
      word_valid   <= 1'b0;
      word_addr    <= 8'd0;
      flush        <= 1'b0;
      energy_claim <= 1'b0;
    end else if (abort) begin
      word1_valid  <= 1'b0;
      word_valid   <= 1'b0;
      flush        <= 1'b0;
      energy_claim <= 1'b0;
    end else begin
      word1_valid  <= reading;
      word1_addr   <= read_addr;
      word_valid   <= word1_valid;
      word_addr    <= word1_addr;
      flush        <= word_valid && word_addr == 8'hff;
      energy_claim <= word1_valid && word1_addr[2:0] == 3'd7;
    end
  end

  // CANDIDATES
  // Each word brings a[2m] and a[2m+1]. Offset 2m-1 of the word before
  // is judged now that its right neighbour is known. Offset 15 waits for
  // the next template's first word, or for the flush after the last one.
  // The comparisons within the words are registered first, and the
  // running best of the template is updated in the cycle after.
  wire [4:0]  word_template = word_addr[7:3];
  wire [2:0]  word_index    = word_addr[2:0];
  wire [15:0] even_value    = score_q[15:0];
  wire [15:0] odd_value     = score_q[31:16];
  wire        boundary      = flush || word_index == 3'd0;
  wire        closing       = flush || (word_valid && word_index == 3'd0 && word_template != 5'd0);

  reg  [15:0] previous_even;
  reg  [15:0] previous_odd;
  reg         guard_held;
  reg         energy_due;         // the energy claimed in the cycle before arrives
  reg  [23:0] energy_held;

  // offset 15 still needs its guard
  wire        odd_local     = !previous_odd[15] && previous_odd != 16'd0 &&
                              covers(previous_odd, previous_even) &&
                              (boundary || covers(previous_odd, even_value));
  wire        even_local    = !even_value[15] && even_value != 16'd0 &&
                              covers(even_value, odd_value) &&
                              (word_index == 3'd0 || covers(even_value, previous_odd));

  assign guard_index  = word_template;
  assign energy_index = word_template;

  // JUDGED WORD
  reg         judge_word;
  reg         judge_flush;
  reg         judge_closing;
  reg         judge_boundary;
  reg  [4:0]  judge_template;
  reg  [2:0]  judge_index;
  reg         judge_odd;
  reg         judge_even;
  reg         judge_even_above;   // even value above the odd value of the word before
  reg  [15:0] judge_odd_value;
  reg  [15:0] judge_even_value;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_even    <= 16'd0;
      previous_odd     <= 16'd0;
      guard_held       <= 1'b0;
      energy_due       <= 1'b0;
      energy_held      <= 24'd0;
      judge_word       <= 1'b0;
      judge_flush      <= 1'b0;
      judge_closing    <= 1'b0;
      judge_boundary   <= 1'b0;
      judge_template   <= 5'd0;
      judge_index      <= 3'd0;
      judge_odd        <= 1'b0;
      judge_even       <= 1'b0;
      judge_even_above <= 1'b0;
      judge_odd_value  <= 16'd0;
      judge_even_value <= 16'd0;
    end else begin
      judge_word       <= !abort && word_valid;
      judge_flush      <= !abort && flush;
      judge_closing    <= !abort && closing;
      judge_boundary   <= boundary;
      judge_template   <= word_template;
      judge_index      <= word_index;
      judge_odd        <= odd_local;
      judge_even       <= even_local;
      judge_even_above <= even_value > previous_odd;
      judge_odd_value  <= previous_odd;
      judge_even_value <= even_value;
      energy_due       <= !abort && energy_claim;
      if (energy_due)
        energy_held <= energy;
      if (!abort && word_valid) begin
        previous_even <= even_value;
        previous_odd  <= odd_value;
        if (word_index == 3'd7)
          guard_held <= guard_clear;
      end
    end
  end

  // RUNNING BEST
  reg         best_valid;
  reg  [3:0]  best_offset;
  reg  [15:0] best_value;

  wire        odd_candidate = judge_odd && (!judge_boundary || guard_held);
  wire        odd_better    = odd_candidate && (!best_valid || judge_odd_value > best_value);
  wire        after_valid   = best_valid || odd_candidate;
  wire [3:0]  after_offset  = odd_better ? {judge_index - 3'd1, 1'b1} : best_offset;
  wire [15:0] after_value   = odd_better ? judge_odd_value : best_value;
  wire        even_above    = odd_better ? judge_even_above : judge_even_value > best_value;
  wire        even_better   = judge_even && (!after_valid || even_above);

  // completed template, handed to the score
  reg        closed_valid;
  reg [4:0]  closed_template;
  reg [3:0]  closed_offset;
  reg [15:0] closed_value;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid      <= 1'b0;
      best_offset     <= 4'd0;
      best_value      <= 16'd0;
      closed_valid    <= 1'b0;
      closed_template <= 5'd0;
      closed_offset   <= 4'd0;
      closed_value    <= 16'd0;
    end else begin
      closed_valid <= 1'b0;
      if (!abort && judge_closing) begin
        closed_valid    <= after_valid;
        closed_template <= judge_flush ? 5'd31 : judge_template - 5'd1;
        closed_offset   <= odd_better ? 4'd15 : best_offset;
        closed_value    <= after_value;
      end
      if (!abort && judge_word) begin
        if (judge_index == 3'd0) begin
          best_valid  <= judge_even;
          best_offset <= 4'd0;
          best_value  <= judge_even_value;
        end else begin
          best_valid  <= after_valid || judge_even;
          best_offset <= even_better ? {judge_index, 1'b0} : after_offset;
          best_value  <= even_better ? judge_even_value : after_value;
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
  wire working = reading | word1_valid | word_valid | flush | judge_word | judge_flush |
                 closed_valid | first_pending | second_busy | second_done;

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
