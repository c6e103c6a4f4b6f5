// Map read that picks the round's winner from the score map.
module shank_map_read (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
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
  input  wire [5:0]  energy_channel,   // first channel, read with E
  output wire        multiply_load,    // first product E * a, on the shared multiplier
  output wire [31:0] multiply_operand,
  output wire [15:0] multiply_scale,
  input  wire        multiply_done,
  input  wire [47:0] product,
  input  wire [31:0] threshold,
  input  wire        early_write,      // a[t][-1] of the scan
  input  wire [4:0]  early_template,
  input  wire [15:0] early_amplitude,
  input  wire        cross_load,       // E * g of a crossing score is on the product
  input  wire [4:0]  cross_template,
  input  wire [5:0]  cross_channel,
  input  wire [15:0] cross_value,
  input  wire        cross_valid,
  output reg         cross_done,
  input  wire        block_start,      // a block is taken
  input  wire        block_follows,    // and the block before it was scanned
  input  wire        held_commit,      // the scheduler acts on the map read's outcome
  output wire        crossing_listed,  // the next map read takes 16 cycles a template
  output reg         busy,
  output reg         winner_valid,
  output reg  [4:0]  winner_template,
  output reg  [3:0]  winner_offset,
  output reg         winner_early,     // offset -1, given as offset 15 of the block before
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

  // first channels at most 7 apart
  function near;
    input [5:0] first;
    input [5:0] other;
    reg   [6:0] distance;
    begin
      distance = {1'b0, first} - {1'b0, other};
      near     = distance[6:3] == 4'b0000 || (distance[6:3] == 4'b1111 && distance[2:0] != 3'd0);
    end
  endfunction

  // {e, m}: the score truncated to its 11 leading bits, m x 2^e
  function [15:0] short_form;
    input [37:0] value;
    integer i;
    reg [5:0] exponent;
    begin
      exponent = 6'd0;
      for (i = 11; i < 38; i = i + 1)
        if (value[i])
          exponent = i[5:0] - 6'd10;
      short_form = {exponent[4:0], value[exponent +: 11]};
    end
  endfunction

  // THRESHOLD OF THE BLOCK
  reg [31:0] block_threshold;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      block_threshold <= 32'd0;
    else if (block_start)
      block_threshold <= threshold;
  end

  // READ
  // With a crossing in the list, both candidates of a template are scored
  // on the same pair of multipliers, one after the other, so the read
  // pauses for eight cycles after each template, the last one included.
  reg       paired;
  reg       reading;
  reg [7:0] read_addr;
  reg       pausing;
  reg [2:0] pause_count;
  reg       read_end;             // the cycle after the last read or its pause

  wire [3:0] cross_full;

  assign crossing_listed = |cross_full;
  assign score_read      = reading && !pausing;
  assign score_addr      = read_addr;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      paired      <= 1'b0;
      reading     <= 1'b0;
      read_addr   <= 8'd0;
      pausing     <= 1'b0;
      pause_count <= 3'd0;
      read_end    <= 1'b0;
    end else if (abort) begin
      reading  <= 1'b0;
      pausing  <= 1'b0;
      read_end <= 1'b0;
    end else begin
      read_end <= 1'b0;
      if (start) begin
        paired    <= crossing_listed;
        reading   <= 1'b1;
        read_addr <= 8'd0;
        pausing   <= 1'b0;
      end else if (reading && pausing) begin
        pause_count <= pause_count - 3'd1;
        if (pause_count == 3'd0) begin
          pausing <= 1'b0;
          if (read_addr == 8'd0) begin
            reading  <= 1'b0;
            read_end <= 1'b1;
          end
        end
      end else if (reading) begin
        read_addr <= read_addr + 8'd1;
        if (paired && read_addr[2:0] == 3'd7) begin
          pausing     <= 1'b1;
          pause_count <= 3'd7;
        end else if (read_addr == 8'hff) begin
          reading  <= 1'b0;
          read_end <= 1'b1;
        end
      end
    end
  end

  // WORD PIPELINE
  reg       word1_valid;
  reg [7:0] word1_addr;
  reg       word1_end;
  reg       word_valid;
  reg [7:0] word_addr;
  reg       flush;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word1_valid  <= 1'b0;
      word1_addr   <= 8'd0;
      word1_end    <= 1'b0;
      word_valid   <= 1'b0;
      word_addr    <= 8'd0;
      flush        <= 1'b0;
      energy_claim <= 1'b0;
    end else if (abort) begin
      word1_valid  <= 1'b0;
      word1_end    <= 1'b0;
      word_valid   <= 1'b0;
      flush        <= 1'b0;
      energy_claim <= 1'b0;
    end else begin
      word1_valid  <= score_read;
      word1_addr   <= read_addr;
      word1_end    <= read_end;
      word_valid   <= word1_valid;
      word_addr    <= word1_addr;
      flush        <= word1_end;
      energy_claim <= word1_valid && word1_addr[2:0] == 3'd7;
    end
  end

  // HELD LISTS
  // Each list holds up to four templates in the order they were held.
  // The list of the block before also keeps each template's a[t][-1]
  // from the scans of this block.
  reg [19:0] building;            // map read in progress
  reg [2:0]  building_count;
  reg [19:0] completed;           // held list of this block
  reg [2:0]  completed_count;
  reg [19:0] taken;               // held list of the block before
  reg [3:0]  taken_valid;
  wire [63:0] taken_minus;        // a[t][-1] of each taken entry

  // Each a[t][-1] is a latch word behind a gate that pulses in the low
  // phase and closes on the edge where a flip-flop with the same enable
  // would sample. It is written in scans and read in map reads only.
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : taken_entry
      wire minus_clk;

      cw_clock_gate_low u_minus_gate (
        .clk         (clk),
        .enable      (early_write && taken_valid[k] && taken[5*k +: 5] == early_template),
        .test_enable (scan_en),
        .gclk        (minus_clk)
      );

      cw_latch #(
        .WIDTH (16)
      ) u_minus (
        .gate (minus_clk),
        .d    (early_amplitude),
        .q    (taken_minus[16*k +: 16])
      );
    end
  endgenerate

  // The held list of a block is that of the last map read whose outcome the
  // scheduler acted on, and it passes only to the block that follows.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completed       <= 20'd0;
      completed_count <= 3'd0;
      taken           <= 20'd0;
      taken_valid     <= 4'd0;
    end else if (block_start) begin
      completed_count <= 3'd0;
      taken           <= completed;
      taken_valid     <= block_follows ? ~(4'b1111 << completed_count) : 4'd0;
    end else if (held_commit) begin
      completed       <= building;
      completed_count <= building_count;
    end
  end

  // LOOKUPS
  // Offset -1 of the template comes from the matching entry of the list
  // of the block before.
  reg  [15:0] minus_value;
  reg         minus_taken;

  wire [4:0] lookup_template = word1_addr[7:3];
  wire [3:0] lookup_match    = {taken_valid[3] && taken[19:15] == lookup_template,
                                taken_valid[2] && taken[14:10] == lookup_template,
                                taken_valid[1] && taken[9:5] == lookup_template,
                                taken_valid[0] && taken[4:0] == lookup_template};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      minus_value <= 16'd0;
      minus_taken <= 1'b0;
    end else begin
      minus_taken <= |lookup_match;
      minus_value <= ({16{lookup_match[0]}} & taken_minus[15:0]) |
                     ({16{lookup_match[1]}} & taken_minus[31:16]) |
                     ({16{lookup_match[2]}} & taken_minus[47:32]) |
                     ({16{lookup_match[3]}} & taken_minus[63:48]);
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
  wire        even_left     = (word_index == 3'd0) ? (!minus_taken || covers(even_value, minus_value)) :
                                                     covers(even_value, previous_odd);
  wire        even_local    = !even_value[15] && even_value != 16'd0 &&
                              covers(even_value, odd_value) && even_left;
  wire        minus_local   = minus_taken && !minus_value[15] && minus_value != 16'd0 &&
                              covers(minus_value, even_value);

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
  reg         judge_minus;
  reg  [15:0] judge_odd_value;
  reg  [15:0] judge_even_value;
  reg  [15:0] judge_minus_value;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_even     <= 16'd0;
      previous_odd      <= 16'd0;
      guard_held        <= 1'b0;
      energy_due        <= 1'b0;
      energy_held       <= 24'd0;
      judge_word        <= 1'b0;
      judge_flush       <= 1'b0;
      judge_closing     <= 1'b0;
      judge_boundary    <= 1'b0;
      judge_template    <= 5'd0;
      judge_index       <= 3'd0;
      judge_odd         <= 1'b0;
      judge_even        <= 1'b0;
      judge_even_above  <= 1'b0;
      judge_minus       <= 1'b0;
      judge_odd_value   <= 16'd0;
      judge_even_value  <= 16'd0;
      judge_minus_value <= 16'd0;
    end else begin
      judge_word        <= !abort && word_valid;
      judge_flush       <= !abort && flush;
      judge_closing     <= !abort && closing;
      judge_boundary    <= boundary;
      judge_template    <= word_template;
      judge_index       <= word_index;
      judge_odd         <= odd_local;
      judge_even        <= even_local;
      judge_even_above  <= even_value > previous_odd;
      judge_minus       <= minus_local;
      judge_odd_value   <= previous_odd;
      judge_even_value  <= even_value;
      judge_minus_value <= minus_value;
      energy_due        <= !abort && energy_claim;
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

  // CROSSING LIST
  // Four entries of {template, first channel, X'}, X' being the crossing
  // score in short form. An entry with X' = 0 is empty.
  reg  [19:0] cross_templates;
  reg  [23:0] cross_channels;
  reg  [63:0] cross_forms;

  assign cross_full = {|cross_forms[63:48], |cross_forms[47:32], |cross_forms[31:16], |cross_forms[15:0]};

  // The template's first channel arrives with its E, in the cycle before
  // the template closes. Which entries lie on shared channels is
  // registered then, and M[t] is formed from them as the template closes.
  reg  [3:0]  near_entries;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      near_entries <= 4'd0;
    else if (energy_due)
      near_entries <= cross_full & {near(energy_channel, cross_channels[23:18]),
                                    near(energy_channel, cross_channels[17:12]),
                                    near(energy_channel, cross_channels[11:6]),
                                    near(energy_channel, cross_channels[5:0])};
  end

  wire [15:0] near_form0  = near_entries[0] ? cross_forms[15:0] : 16'd0;
  wire [15:0] near_form1  = near_entries[1] ? cross_forms[31:16] : 16'd0;
  wire [15:0] near_form2  = near_entries[2] ? cross_forms[47:32] : 16'd0;
  wire [15:0] near_form3  = near_entries[3] ? cross_forms[63:48] : 16'd0;
  wire [15:0] near_pair0  = (near_form1 > near_form0) ? near_form1 : near_form0;
  wire [15:0] near_pair1  = (near_form3 > near_form2) ? near_form3 : near_form2;
  wire [15:0] crossing_max = (near_pair1 > near_pair0) ? near_pair1 : near_pair0;
  wire        crossing_near = |near_entries;

  // RUNNING BEST
  // The running best before offset 15 is the best among offsets -1 to 14,
  // which the hold test falls back on. With a crossing on shared channels
  // offset 15 needs no guard, and a best candidate there is tested.
  reg         best_valid;
  reg  [3:0]  best_offset;
  reg         best_early;
  reg  [15:0] best_value;

  wire        odd_candidate = judge_odd && (!judge_boundary || guard_held || crossing_near);
  wire        odd_better    = odd_candidate && (!best_valid || judge_odd_value > best_value);
  wire        after_valid   = best_valid || odd_candidate;
  wire [3:0]  after_offset  = odd_better ? {judge_index - 3'd1, 1'b1} : best_offset;
  wire        after_early   = !odd_better && best_early;
  wire [15:0] after_value   = odd_better ? judge_odd_value : best_value;
  wire        even_above    = odd_better ? judge_even_above : judge_even_value > best_value;
  wire        even_better   = judge_even && (!after_valid || even_above);

  // completed template, handed to the scores: the best candidate and the
  // best without offset 15
  reg        closed_valid;
  reg [4:0]  closed_template;
  reg [3:0]  closed_offset;
  reg        closed_early;
  reg [15:0] closed_value;
  reg        closed_tested;       // offset 15 with a crossing on shared channels
  reg        closed_guarded;      // offset 15 meets its own guard
  reg [15:0] closed_limit;        // M[t]
  reg        closed_other_valid;
  reg [3:0]  closed_other_offset;
  reg        closed_other_early;
  reg [15:0] closed_other_value;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid          <= 1'b0;
      best_offset         <= 4'd0;
      best_early          <= 1'b0;
      best_value          <= 16'd0;
      closed_valid        <= 1'b0;
      closed_template     <= 5'd0;
      closed_offset       <= 4'd0;
      closed_early        <= 1'b0;
      closed_value        <= 16'd0;
      closed_tested       <= 1'b0;
      closed_guarded      <= 1'b0;
      closed_limit        <= 16'd0;
      closed_other_valid  <= 1'b0;
      closed_other_offset <= 4'd0;
      closed_other_early  <= 1'b0;
      closed_other_value  <= 16'd0;
    end else begin
      closed_valid <= 1'b0;
      if (!abort && judge_closing) begin
        closed_valid        <= after_valid;
        closed_template     <= judge_flush ? 5'd31 : judge_template - 5'd1;
        closed_offset       <= odd_better ? 4'd15 : best_offset;
        closed_early        <= after_early;
        closed_value        <= after_value;
        closed_tested       <= odd_better && crossing_near;
        closed_guarded      <= guard_held;
        closed_limit        <= crossing_max;
        closed_other_valid  <= best_valid;
        closed_other_offset <= best_offset;
        closed_other_early  <= best_early;
        closed_other_value  <= best_value;
      end
      // Offset -1 and offset 0 are both candidates only when equal, and
      // then offset -1 is taken.
      if (!abort && judge_word) begin
        if (judge_index == 3'd0) begin
          best_valid  <= judge_minus || judge_even;
          best_offset <= judge_minus ? 4'd15 : 4'd0;
          best_early  <= judge_minus;
          best_value  <= judge_minus ? judge_minus_value : judge_even_value;
        end else begin
          best_valid  <= after_valid || judge_even;
          best_offset <= even_better ? {judge_index, 1'b0} : after_offset;
          best_early  <= !even_better && after_early;
          best_value  <= even_better ? judge_even_value : after_value;
        end
      end
    end
  end

  // SCORES floor(a * a * E / 65536) IN TWO SERIAL PRODUCTS EACH
  // The best candidate takes the shared multiplier and then the square
  // multiplier. In a paired map read the best without offset 15 goes
  // first and the best candidate follows it through both, eight cycles
  // behind, so that the template is decided on the square multiplier's
  // own product, as in a map read that is not paired.
  reg                first_pending;
  reg                late_pending;
  reg                square_late;        // the square multiplier holds the best candidate of a pair
  wire               first_done = multiply_done && first_pending;
  wire               late_done  = multiply_done && late_pending;
  wire               late_load  = first_done && paired;
  wire               second_busy;
  wire               second_done;
  wire signed [56:0] second_product;

  reg  [4:0]  first_template;
  reg  [3:0]  first_offset;
  reg         first_early;
  reg  [15:0] first_value;
  reg         first_tested;
  reg         first_guarded;
  reg  [15:0] first_limit;
  reg  [23:0] first_energy;
  reg         first_other_valid;
  reg  [3:0]  first_other_offset;
  reg         first_other_early;
  reg  [15:0] first_other_value;
  reg  [4:0]  second_template;
  reg  [3:0]  second_offset;
  reg         second_early;
  reg  [15:0] second_value;
  reg         second_tested;
  reg         second_guarded;
  reg  [37:0] second_limit;       // M[t] as a score
  reg         second_other_valid;
  reg  [3:0]  second_other_offset;
  reg         second_other_early;
  reg  [15:0] second_other_value;
  reg  [37:0] other_score;        // score of the best without offset 15 in a paired map read
  reg  [37:0] winner_score;
  reg         cross_pending;

  // The read of the next template claims its E while the best candidate
  // of a pair still waits, so that product takes the copy made at the close.
  // The operands are selected by the pending flags, which say which load
  // comes next, so that the multiplier's done is not in front of them.
  wire late_next = paired && first_pending;

  assign multiply_load    = closed_valid || late_load;
  assign multiply_operand = {8'd0, late_next ? first_energy : energy_held};
  assign multiply_scale   = late_next ? first_value : paired ? closed_other_value : closed_value;

  // Between map reads the square multiplier forms the crossing scores.
  shank_serial_multiplier #(
    .WIDTH (41)
  ) u_square_product (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (abort),
    .load         (first_done || late_done || cross_load),
    .multiplicand (product[40:0]),
    .multiplier   (cross_load ? cross_value : late_pending ? second_value :
                   paired ? first_other_value : first_value),
    .product      (second_product),
    .busy         (second_busy),
    .done         (second_done)
  );

  wire [37:0] score       = second_product[53:16];
  wire        above       = score > {6'd0, block_threshold};
  wire        other_above = other_score > {6'd0, block_threshold};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending       <= 1'b0;
      late_pending        <= 1'b0;
      square_late         <= 1'b0;
      first_template      <= 5'd0;
      first_offset        <= 4'd0;
      first_early         <= 1'b0;
      first_value         <= 16'd0;
      first_tested        <= 1'b0;
      first_guarded       <= 1'b0;
      first_limit         <= 16'd0;
      first_energy        <= 24'd0;
      first_other_valid   <= 1'b0;
      first_other_offset  <= 4'd0;
      first_other_early   <= 1'b0;
      first_other_value   <= 16'd0;
      second_template     <= 5'd0;
      second_offset       <= 4'd0;
      second_early        <= 1'b0;
      second_value        <= 16'd0;
      second_tested       <= 1'b0;
      second_guarded      <= 1'b0;
      second_limit        <= 38'd0;
      second_other_valid  <= 1'b0;
      second_other_offset <= 4'd0;
      second_other_early  <= 1'b0;
      second_other_value  <= 16'd0;
      other_score         <= 38'd0;
    end else begin
      if (closed_valid)
        first_pending <= 1'b1;
      else if (first_done || abort)
        first_pending <= 1'b0;
      // An abort wins over a load in the same cycle, so no flag of a pair
      // outlives its map read.
      if (abort || late_done)
        late_pending <= 1'b0;
      else if (late_load)
        late_pending <= 1'b1;
      if (abort || first_done)
        square_late <= 1'b0;
      else if (late_done)
        square_late <= 1'b1;
      if (closed_valid) begin
        first_template     <= closed_template;
        first_offset       <= closed_offset;
        first_early        <= closed_early;
        first_value        <= closed_value;
        first_tested       <= closed_tested;
        first_guarded      <= closed_guarded;
        first_limit        <= closed_limit;
        first_energy       <= energy_held;
        first_other_valid  <= closed_other_valid;
        first_other_offset <= closed_other_offset;
        first_other_early  <= closed_other_early;
        first_other_value  <= closed_other_value;
      end
      if (first_done) begin
        second_template     <= first_template;
        second_offset       <= first_offset;
        second_early        <= first_early;
        second_value        <= first_value;
        second_tested       <= first_tested;
        second_guarded      <= first_guarded;
        second_limit        <= {27'd0, first_limit[10:0]} << first_limit[15:11];
        second_other_valid  <= first_other_valid;
        second_other_offset <= first_other_offset;
        second_other_early  <= first_other_early;
        second_other_value  <= first_other_value;
      end
      if (second_done && paired && !square_late && !cross_pending)
        other_score <= score;
    end
  end


  // HOLD TEST AND WINNER
  // M[t] is above the short form of the offset-15 score exactly when its
  // value is above the score itself. Only a paired map read can test a
  // template, since M[t] is zero with the crossing list empty.
  integer    entry;
  wire       decide     = second_done && !cross_pending && !abort && (!paired || square_late);
  wire       crossed    = second_tested && second_limit > score;
  wire       held       = crossed && building_count != 3'd4;
  wire       use_other  = crossed && (held || !second_guarded);
  wire       main_wins  = above && (!winner_valid || score > winner_score);
  wire       other_wins = second_other_valid && other_above && (!winner_valid || other_score > winner_score);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      building         <= 20'd0;
      building_count   <= 3'd0;
      winner_valid     <= 1'b0;
      winner_template  <= 5'd0;
      winner_offset    <= 4'd0;
      winner_early     <= 1'b0;
      winner_amplitude <= 16'd0;
      winner_score     <= 38'd0;
    end else if (start) begin
      building_count <= 3'd0;
      winner_valid   <= 1'b0;
    end else if (decide) begin
      // Entries are written by a decoded position rather than a variable
      // part-select, which Yosys reads as a shift by a negative offset.
      if (held) begin
        for (entry = 0; entry < 4; entry = entry + 1)
          if (building_count[1:0] == entry)
            building[5*entry +: 5] <= second_template;
        building_count <= building_count + 3'd1;
      end
      if (use_other ? other_wins : main_wins) begin
        winner_valid     <= 1'b1;
        winner_template  <= second_template;
        winner_offset    <= use_other ? second_other_offset : second_offset;
        winner_early     <= use_other ? second_other_early : second_early;
        winner_amplitude <= use_other ? second_other_value : second_value;
        winner_score     <= use_other ? other_score : score;
      end
    end
  end

  // CROSSING SCORES
  // X[u] is u's offset-16 score when its own guard holds it back and that
  // score is above the block's THRESHOLD, and zero otherwise. Its short
  // form is registered, and the list changes in the cycle after.
  reg [4:0]  cross_target;
  reg [5:0]  cross_first;
  reg        cross_allowed;
  reg        cross_enter;
  reg [15:0] cross_form;
  reg [1:0]  smallest;            // entry with the smallest X', lowest position on a tie
  integer    place;

  wire [3:0]  cross_match = cross_full & {cross_templates[19:15] == cross_target,
                                          cross_templates[14:10] == cross_target,
                                          cross_templates[9:5] == cross_target,
                                          cross_templates[4:0] == cross_target};
  wire [1:0]  match_index = cross_match[0] ? 2'd0 : cross_match[1] ? 2'd1 : cross_match[2] ? 2'd2 : 2'd3;
  wire [1:0]  empty_index = !cross_full[0] ? 2'd0 : !cross_full[1] ? 2'd1 : !cross_full[2] ? 2'd2 : 2'd3;
  wire [15:0] form0       = cross_forms[15:0];
  wire [15:0] form1       = cross_forms[31:16];
  wire [15:0] form2       = cross_forms[47:32];
  wire [15:0] form3       = cross_forms[63:48];
  wire        low_pick    = form1 < form0;
  wire        high_pick   = form3 < form2;
  wire [15:0] low_form    = low_pick ? form1 : form0;
  wire [15:0] high_form   = high_pick ? form3 : form2;
  wire [1:0]  low_index   = {1'b0, low_pick};
  wire [1:0]  high_index  = {1'b1, high_pick};
  wire [15:0] cross_least = cross_forms[16*smallest +: 16];

  wire        cross_replace = !(|cross_match) && cross_form != 16'd0;
  wire [1:0]  cross_place   = (|cross_match) ? match_index :
                              (&cross_full) ? smallest : empty_index;
  wire        cross_write   = (|cross_match) || (cross_replace && (!(&cross_full) || cross_form > cross_least));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_pending   <= 1'b0;
      cross_target    <= 5'd0;
      cross_first     <= 6'd0;
      cross_allowed   <= 1'b0;
      cross_enter     <= 1'b0;
      cross_form      <= 16'd0;
      smallest        <= 2'd0;
      cross_done      <= 1'b0;
      cross_templates <= 20'd0;
      cross_channels  <= 24'd0;
      cross_forms     <= 64'd0;
    end else begin
      cross_enter <= 1'b0;
      cross_done  <= cross_enter;
      if (block_start) begin
        cross_forms <= 64'd0;
      end else if (cross_enter && cross_write) begin
        for (place = 0; place < 4; place = place + 1)
          if (cross_place == place) begin
            cross_templates[5*place +: 5] <= cross_target;
            cross_channels[6*place +: 6]  <= cross_first;
            cross_forms[16*place +: 16]   <= cross_form;
          end
      end
      if (abort) begin
        cross_pending <= 1'b0;
      end else if (cross_load) begin
        cross_pending <= 1'b1;
        cross_target  <= cross_template;
        cross_first   <= cross_channel;
        cross_allowed <= cross_valid;
      end else if (cross_pending && second_done) begin
        cross_pending <= 1'b0;
        cross_enter   <= 1'b1;
        cross_form    <= (cross_allowed && above) ? short_form(score) : 16'd0;
        smallest      <= (high_form < low_form) ? high_index : low_index;
      end
    end
  end

  // BUSY
  wire working = reading | read_end | word1_valid | word1_end | word_valid | flush |
                 judge_word | judge_flush | closed_valid | first_pending | late_pending |
                 second_busy | second_done;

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
