// Subtraction of the winning template, scaled by its amplitude, from the residual ring.
module shank_subtractor (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        restart,         // sample reset, synchronous
  input  wire        start,
  input  wire [4:0]  template,
  input  wire [3:0]  offset,
  input  wire        early,           // offset -1, given as offset 15 of the block before
  input  wire [15:0] amplitude,
  input  wire [5:0]  first_channel,
  input  wire [1:0]  block_slot,
  input  wire        freeze,          // the ring writer holds the residual store
  output wire        template_read,
  output wire        template_macro,
  output wire [8:0]  template_addr,
  input  wire [63:0] template_q,
  output wire        resid_request,
  output wire        resid_write,
  output wire        resid_bank,
  output wire [8:0]  resid_addr,
  output wire [63:0] resid_data,
  output wire [63:0] resid_mask,
  input  wire [63:0] resid0_q,
  input  wire [63:0] resid1_q,
  output reg         busy,
  output reg         changed          // a stored sample differs from its value before
);

  // Every residual word takes two steps. The first fetches weights and
  // writes back the word three places further down the pipeline, the
  // second reads the word. A ring store freezes all steps, which is safe
  // because a store never changes the read outputs of the macros.
  //
  // Offset -1 runs as offset 15 of the block before with weight column 0
  // left out. Column 0 is alone in the first word of each channel, which
  // lies in the slot that the writer fills, so that word is neither read
  // nor written, though it still takes its steps and its template fetch.

  reg [4:0]  held_template;
  reg [3:0]  held_offset;
  reg [15:0] held_amplitude;
  reg [1:0]  held_slot;
  reg        held_early;
  reg        phase;

  // word feed, channel slot and word of the span, with the residual
  // channel and ring position kept as registers for the store address
  reg        feeding;
  reg [2:0]  feed_slot;
  reg [3:0]  feed_word;
  reg [5:0]  feed_channel;
  reg [3:0]  feed_position;

  wire [1:0] alignment  = held_offset[1:0];
  wire [3:0] last_word  = (alignment == 2'd0) ? 4'd7 : 4'd8;
  wire [3:0] span_start = {held_slot, held_offset[3:2]};

  function [3:0] lanes_of;            // lanes of residual word m that hold span samples
    input [3:0] word;
    input [1:0] align;
    input       skip;                 // weight column 0 is left out
    integer i;
    reg [5:0] position;
    begin
      for (i = 0; i < 4; i = i + 1) begin
        position    = {word, 2'b00} + i[5:0];
        lanes_of[i] = (position >= {4'd0, align} + {5'd0, skip}) && (position <= {4'd0, align} + 6'd31);
      end
    end
  endfunction

  // stages after the feed
  reg        load_valid;
  reg [3:0]  load_word;
  reg        multiply_valid;
  reg [3:0]  multiply_lanes;
  reg [9:0]  multiply_target;
  reg        write_valid;
  reg [3:0]  write_lanes;
  reg [9:0]  write_target;       // {bank, address}
  reg [9:0]  load_target;

  wire step      = busy && !freeze;
  wire skip_read = held_early && feed_word == 4'd0;
  wire skip_load = held_early && load_word == 4'd0;

  assign template_macro = held_template[4];
  assign template_read  = busy && !phase && feeding && !feed_word[0] && feed_word != 4'd8;
  assign template_addr  = {held_template[3:0], feed_slot, feed_word[2:1]};
  assign resid_request  = busy && (phase ? feeding && !skip_read : write_valid);
  assign resid_write    = !phase;
  assign resid_bank     = phase ? feed_channel[5] : write_target[9];
  assign resid_addr     = phase ? {feed_channel[4:0], feed_position} : write_target[8:0];

  // CONTROL
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy            <= 1'b0;
      held_template   <= 5'd0;
      held_offset     <= 4'd0;
      held_amplitude  <= 16'd0;
      held_slot       <= 2'd0;
      held_early      <= 1'b0;
      phase           <= 1'b0;
      feeding         <= 1'b0;
      feed_slot       <= 3'd0;
      feed_word       <= 4'd0;
      feed_channel    <= 6'd0;
      feed_position   <= 4'd0;
      load_valid      <= 1'b0;
      load_word       <= 4'd0;
      load_target     <= 10'd0;
      multiply_valid  <= 1'b0;
      multiply_lanes  <= 4'd0;
      multiply_target <= 10'd0;
      write_valid     <= 1'b0;
      write_lanes     <= 4'd0;
      write_target    <= 10'd0;
    end else if (restart) begin
      busy           <= 1'b0;
      feeding        <= 1'b0;
      load_valid     <= 1'b0;
      multiply_valid <= 1'b0;
      write_valid    <= 1'b0;
    end else if (start && !busy) begin
      busy           <= 1'b1;
      held_template  <= template;
      held_offset    <= offset;
      held_amplitude <= amplitude;
      held_slot      <= block_slot - {1'b0, early};
      held_early     <= early;
      phase          <= 1'b0;
      feeding        <= 1'b1;
      feed_slot      <= 3'd0;
      feed_word      <= 4'd0;
      feed_channel   <= first_channel;
      feed_position  <= {block_slot - {1'b0, early}, offset[3:2]};
      load_valid     <= 1'b0;
      multiply_valid <= 1'b0;
      write_valid    <= 1'b0;
    end else if (step) begin
      phase <= !phase;
      if (phase) begin
        write_valid     <= multiply_valid;
        write_lanes     <= multiply_lanes;
        write_target    <= multiply_target;
        multiply_valid  <= load_valid && !skip_load;
        multiply_lanes  <= lanes_of(load_word, alignment, held_early);
        multiply_target <= load_target;
        load_valid      <= feeding;
        load_word       <= feed_word;
        load_target     <= {feed_channel[5], feed_channel[4:0], feed_position};
        if (feeding) begin
          if (feed_word == last_word) begin
            feed_word     <= 4'd0;
            feed_position <= span_start;
            if (feed_slot == 3'd7) begin
              feeding <= 1'b0;
            end else begin
              feed_slot    <= feed_slot + 3'd1;
              feed_channel <= feed_channel + 6'd1;
            end
          end else begin
            feed_word     <= feed_word + 4'd1;
            feed_position <= feed_position + 4'd1;
          end
        end
        if (!feeding && !load_valid && !multiply_valid)
          busy <= 1'b0;
      end
    end
  end

  // DATAPATH
  // byte b of chunk h is weight 8h + b - alignment
  reg  [63:0] chunk;
  reg  [23:0] previous_top;       // top three weights of the word before
  reg  [63:0] residual_word;
  reg  [11:0] digits_low;
  reg  [11:0] digits_high;
  reg  [29:0] product_low;        // {carry, upper >>> 4, lower >>> 8}
  reg  [29:0] product_high;
  reg  [63:0] result_word;
  reg  [3:0]  result_differs;     // lanes of result_word that differ from their residual

  wire [63:0]  fetched = (load_word == 4'd8) ? 64'd0 : template_q;
  wire [63:0]  earlier = (load_word == 4'd0) ? 64'd0 : {previous_top, 40'd0};
  wire [127:0] joined  = {fetched, earlier} << (8 * alignment);

  // The weight pair of the next step is selected and recoded one step
  // ahead. Lanes 0 and 1 of an even word come from the chunk that is
  // loaded in the same step.
  wire [15:0]  next_pair = phase        ? (load_word[0] ? chunk[63:48] : chunk[31:16]) :
                           load_word[0] ? chunk[47:32] : joined[79:64];
  wire [11:0]  next_low;
  wire [11:0]  next_high;
  wire [39:0]  scaled_low;
  wire [39:0]  scaled_high;

  shank_booth_digits u_digits_low (
    .weight (next_pair[7:0]),
    .digits (next_low)
  );

  shank_booth_digits u_digits_high (
    .weight (next_pair[15:8]),
    .digits (next_high)
  );

  // A product p = lower + 16 upper comes from two half products, where
  // lower and upper hold weight bits 3:0 and 7:4. The rounded value
  // floor((p + 128) / 256) is registered as the three terms that sum to
  // it, so neither stage holds the product's and the subtract's carry.
  shank_booth_product u_product_low_lower (
    .digits  (digits_low[5:0]),
    .value   (held_amplitude),
    .product (scaled_low[19:0])
  );

  shank_booth_product u_product_low_upper (
    .digits  (digits_low[11:6]),
    .value   (held_amplitude),
    .product (scaled_low[39:20])
  );

  shank_booth_product u_product_high_lower (
    .digits  (digits_high[5:0]),
    .value   (held_amplitude),
    .product (scaled_high[19:0])
  );

  shank_booth_product u_product_high_upper (
    .digits  (digits_high[11:6]),
    .value   (held_amplitude),
    .product (scaled_high[39:20])
  );

  function [29:0] rounding_terms;      // {carry, upper >>> 4, lower >>> 8}
    input [39:0] halves;               // {upper, lower}
    reg   [9:0]  below;
    begin
      below          = {2'd0, halves[7:0]} + {2'd0, halves[23:20], 4'd0} + 10'd128;
      rounding_terms = {below[9:8], halves[39:24], halves[19:8]};
    end
  endfunction

  function [15:0] subtract;            // saturate(r - ((p + 128) >>> 8))
    input [15:0] residual;
    input [29:0] terms;
    reg   [16:0] difference;
    begin
      difference = {residual[15], residual} - {terms[27], terms[27:12]} -
                   {{5{terms[11]}}, terms[11:0]} - {15'd0, terms[29:28]};
      if (difference[16] != difference[15])
        subtract = difference[16] ? 16'h8000 : 16'h7fff;
      else
        subtract = difference[15:0];
    end
  endfunction

  // Lanes 0 and 1 are subtracted in the first step of a word, 2 and 3 in
  // the second, after the upper half of the word has moved down.
  wire [15:0] new_low  = subtract(residual_word[15:0], product_low);
  wire [15:0] new_high = subtract(residual_word[31:16], product_high);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk         <= 64'd0;
      previous_top  <= 24'd0;
      residual_word <= 64'd0;
      digits_low    <= 12'd0;
      digits_high   <= 12'd0;
      product_low   <= 30'd0;
      product_high  <= 30'd0;
      result_word   <= 64'd0;
      result_differs <= 4'd0;
    end else if (step) begin
      digits_low   <= next_low;
      digits_high  <= next_high;
      product_low  <= rounding_terms(scaled_low);
      product_high <= rounding_terms(scaled_high);
      if (!phase) begin
        if (load_valid && !load_word[0]) begin
          chunk         <= joined[127:64];
          previous_top  <= fetched[63:40];
        end
        residual_word[31:0] <= residual_word[63:32];
        result_word[31:0]   <= {new_high, new_low};
        result_differs[1:0] <= {new_high != residual_word[31:16], new_low != residual_word[15:0]};
      end else begin
        residual_word       <= load_target[9] ? resid1_q : resid0_q;
        result_word[63:32]  <= {new_high, new_low};
        result_differs[3:2] <= {new_high != residual_word[31:16], new_low != residual_word[15:0]};
      end
    end
  end

  // CHANGE FLAG
  // A winner whose subtract stores no changed sample ends the round loop.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      changed <= 1'b0;
    else if (start && !busy)
      changed <= 1'b0;
    else if (step && !phase && write_valid)
      changed <= changed | |(result_differs & write_lanes);
  end

  assign resid_data = result_word;
  assign resid_mask = {{16{write_lanes[3]}}, {16{write_lanes[2]}},
                       {16{write_lanes[1]}}, {16{write_lanes[0]}}};

endmodule
