// Time-ordered merge of the four partitions' event entries.
module event_merge (
  input  wire         clk_core,
  input  wire         core_rst_n,
  input  wire         restart,        // sample reset, synchronous to clk_core
  input  wire [3:0]   shank_valid,
  input  wire [127:0] shank_data,
  output wire [3:0]   shank_ready,
  input  wire [3:0]   shank_enable,
  input  wire [19:0]  timeout,
  input  wire         output_ready,
  output wire         send,
  output wire [31:0]  send_data,
  output wire [11:0]  merge_block,
  output wire         merge_open,
  output reg  [3:0]   lane_lost_set,
  output reg  [3:0]   missing_set,
  output reg  [3:0]   dropped_increment
);

  wire [127:0] head;
  wire [3:0]   present;
  wire [3:0]   pop;
  wire [3:0]   flush;

  reg  [1:0]   phase;
  reg  [3:0]   taken;          // enables taken at the last block change
  reg  [3:0]   taken_before;   // enables taken at the block change before
  reg  [3:0]   skip;           // skipped for the current block after the timeout
  reg  [19:0]  timer;
  reg          expired;

  reg  [3:0]   class_present;
  reg  [3:0]   class_done;
  reg  [3:0]   class_current;  // head belongs to the current block
  reg  [3:0]   class_older;
  reg  [19:0]  class_order;    // {not early, offset}, so early entries come before offset 0
  wire [47:0]  distance;
  integer      shank;
  integer      marker;

  wire [11:0]  current_block;
  wire         open;
  wire [15:0]  stamp;

  // QUEUES
  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : queues
      event_queue u_queue (
        .clk_core   (clk_core),
        .core_rst_n (core_rst_n),
        .in_valid   (shank_valid[index]),
        .in_data    (shank_data[index*32 +: 32]),
        .in_ready   (shank_ready[index]),
        .pop        (pop[index]),
        .flush      (flush[index]),
        .head       (head[index*32 +: 32]),
        .present    (present[index])
      );

      assign distance[index*12 +: 12] = head[index*32 + 18 +: 12] - current_block;
    end
  endgenerate

  // HEAD CLASSIFICATION
  // Blocks compare modulo 4096, and a head 2048 or more behind the current block is older.
  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      class_present <= 4'd0;
      class_done <= 4'd0;
      class_current <= 4'd0;
      class_older <= 4'd0;
      class_order <= 20'd0;
    end else begin
      for (shank = 0; shank < 4; shank = shank + 1) begin
        class_present[shank] <= present[shank];
        class_done[shank] <= present[shank] & head[shank*32 + 30];
        class_current[shank] <= present[shank] & (distance[shank*12 +: 12] == 12'd0);
        class_older[shank] <= present[shank] & distance[shank*12 + 11];
        class_order[shank*5 +: 5] <= present[shank] ? {~head[shank*32 + 31], head[shank*32 + 14 +: 4]} : 5'd0;
      end
    end
  end

  // DECISION
  // One decision every four cycles, so that the classification has caught up with the
  // previous decision's pops and block change before it is used again.
  wire decide = (phase == 2'd3) & ~restart;

  wire [3:0] active = taken & ~skip;
  wire [3:0] droppable = taken & (class_older | (skip & class_current));
  wire [3:0] empty = active & ~class_present;
  wire [3:0] waiting_event = active & class_current & ~class_done;
  wire [3:0] closing_marker = active & class_current & class_done;
  wire [3:0] showing = active & class_present & ~class_older;

  // Entries of a block that a shank was not taken for are discarded without a count. That
  // covers a shank left out of the open block and the older entries of a shank just taken again.
  wire [3:0] joined = taken & ~taken_before;
  wire [3:0] stale = ~taken & class_present & (class_older | class_current);
  wire [3:0] silent = joined & class_older;

  wire any_drop = |droppable;
  wire all_present = ~|empty;
  wire any_event = |waiting_event;

  wire do_drop = decide & open & any_drop;
  wire do_skip = decide & open & ~any_drop & ~all_present & expired & |showing;
  wire do_send = decide & open & ~any_drop & all_present & any_event & output_ready;
  wire do_move = decide & open & ~any_drop & all_present & ~any_event;
  wire do_refresh = decide & ~open;
  wire [3:0] candidates = shank_enable & class_present;
  wire do_open = do_refresh & |candidates;

  // LOWEST OFFSET
  // Ties go to the lower shank.
  wire [4:0] order0 = class_order[4:0];
  wire [4:0] order1 = class_order[9:5];
  wire [4:0] order2 = class_order[14:10];
  wire [4:0] order3 = class_order[19:15];

  wire       low_pick1 = waiting_event[1] & (~waiting_event[0] | (order1 < order0));
  wire       high_pick3 = waiting_event[3] & (~waiting_event[2] | (order3 < order2));
  wire [4:0] low_order = low_pick1 ? order1 : order0;
  wire [4:0] high_order = high_pick3 ? order3 : order2;
  wire       low_valid = |waiting_event[1:0];
  wire       high_valid = |waiting_event[3:2];
  wire       pick_high = high_valid & (~low_valid | (high_order < low_order));

  wire [1:0] chosen = pick_high ? {1'b1, high_pick3} : {1'b0, low_pick1};
  wire [3:0] chosen_select = 4'b0001 << chosen;
  wire [4:0] chosen_order = pick_high ? high_order : low_order;

  reg [13:0] chosen_payload;
  reg [11:0] first_block;
  reg [3:0]  first_select;
  integer    first;
  integer    source;

  // First candidate when the merge opens, lowest shank first.
  always @(*) begin
    first_select = 4'd0;
    for (first = 3; first >= 0; first = first - 1) begin
      if (candidates[first]) begin
        first_select = 4'b0001 << first;
      end
    end
  end

  always @(*) begin
    chosen_payload = 14'd0;
    first_block = 12'd0;
    for (source = 0; source < 4; source = source + 1) begin
      chosen_payload = chosen_payload | (head[source*32 +: 14] & {14{chosen_select[source]}});
      first_block = first_block | (head[source*32 + 18 +: 12] & {12{first_select[source]}});
    end
  end

  // QUEUE CONTROL
  // A shank disabled at a block change, or while no block is open, is flushed, and every
  // queue is flushed while the sample reset holds.
  assign pop = ({4{do_drop}} & droppable) | ({4{do_send}} & chosen_select) | ({4{do_move}} & closing_marker) |
               ({4{decide & open}} & stale);
  assign flush = ({4{do_move | do_refresh}} & ~shank_enable) | {4{restart}};

  assign send = do_send;
  assign send_data = {stamp, chosen, chosen_payload};

  // CURRENT BLOCK
  timestamp u_timestamp (
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .clear       (restart),
    .load        (do_open),
    .first_block (first_block),
    .advance     (do_move),
    .close       (do_move & ~|shank_enable),
    .early       (~chosen_order[4]),
    .offset      (chosen_order[3:0]),
    .block       (current_block),
    .open        (open),
    .stamp       (stamp)
  );

  assign merge_block = current_block;
  assign merge_open = open;

  // TIMEOUT
  // The timer runs while an enabled shank is empty and another already shows the block
  // or a later one. It restarts whenever that wait ends.
  wire waiting = open & ~all_present & |showing;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      timer <= 20'd0;
      expired <= 1'b0;
    end else if (restart) begin
      timer <= 20'd0;
      expired <= 1'b0;
    end else begin
      if (~waiting | do_move | do_skip) begin
        timer <= 20'd0;
      end else if (~expired) begin
        timer <= timer + 20'd1;
      end

      expired <= waiting & ~do_move & ~do_skip & (timer >= timeout);
    end
  end

  // MERGE STATE
  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= 2'd0;
      taken <= 4'd0;
      taken_before <= 4'd0;
      skip <= 4'd0;
      lane_lost_set <= 4'd0;
      missing_set <= 4'd0;
      dropped_increment <= 4'd0;
    end else begin
      phase <= phase + 2'd1;

      if (restart) begin
        taken <= 4'd0;
        taken_before <= 4'd0;
      end else if (do_move) begin
        taken <= shank_enable;
        taken_before <= taken;
      end else if (do_refresh) begin
        taken <= shank_enable;
        taken_before <= shank_enable;
      end

      if (restart | do_move | do_refresh) begin
        skip <= 4'd0;
      end else if (do_skip) begin
        skip <= skip | empty;
      end

      lane_lost_set <= {4{do_skip}} & empty;
      dropped_increment <= {4{do_drop}} & droppable & ~class_done & ~silent;

      for (marker = 0; marker < 4; marker = marker + 1) begin
        missing_set[marker] <= shank_valid[marker] & shank_ready[marker] & shank_data[marker*32 + 30] & shank_data[marker*32];
      end
    end
  end

endmodule
