// Spike sorter partition for one shank.
module shank_sorter #(
  parameter LANES = 8
) (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        cfg_req,
  input  wire        cfg_write,
  input  wire [6:0]  cfg_addr,
  input  wire [31:0] cfg_wdata,
  output wire        cfg_ack,
  output wire [31:0] cfg_rdata,
  output wire        evt_valid,
  input  wire        evt_ready,
  output wire [31:0] evt_data,
  input  wire        clk_smp,
  input  wire        rst_smp_n,
  input  wire [9:0]  smp_data,
  input  wire        smp_valid,
  input  wire        smp_frame,
  input  wire        scan_mode,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  localparam ROUNDS     = 10 / (16 / LANES);
  localparam LANE_COUNT = (LANES < 16) ? LANES + 1 : LANES + 2;

  // chains are stitched after synthesis
  assign scan_out = 4'd0;

  // RESETS
  // Each side of the sample FIFO is also cleared by the other side's reset, so the
  // pointers always restart together. The other side's reset arrives as a level
  // through a two-stage synchronizer and clears only on this side's clock edge,
  // so that it never clears part of a running domain between two edges.
  wire smp_in_core_n;
  wire core_in_smp_n;

  cw_sync2 u_smp_in_core (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_smp_n),
    .q     (smp_in_core_n)
  );

  cw_sync2 u_core_in_smp (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .d     (rst_core_n),
    .q     (core_in_smp_n)
  );

  wire smp_restart  = !scan_mode && !smp_in_core_n;
  wire fifo_restart = !scan_mode && !core_in_smp_n;

  // SAMPLE FIFO
  wire [135:0] fifo_words;
  wire [2:0]   write_gray;
  wire [2:0]   write_gray_core;
  wire [2:0]   read_gray;
  wire [2:0]   read_gray_smp;

  shank_sample_front u_sample_front (
    .clk_smp    (clk_smp),
    .rst_smp_n  (rst_smp_n),
    .restart    (fifo_restart),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .smp_frame  (smp_frame),
    .read_gray  (read_gray_smp),
    .write_gray (write_gray),
    .fifo_words (fifo_words)
  );

  // A reset clears a pointer at once, in several bits, and the other side must not see
  // that before its own clear, which takes two or three edges, so each view has a third stage.
  shank_gray_sync #(
    .STAGES (3)
  ) u_write_pointer_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .gray_in  (write_gray),
    .gray_out (write_gray_core)
  );

  shank_gray_sync #(
    .STAGES (3)
  ) u_read_pointer_sync (
    .clk      (clk_smp),
    .rst_n    (rst_smp_n),
    .gray_in  (read_gray),
    .gray_out (read_gray_smp)
  );

  // RING WRITER
  wire        ring_store;
  wire        ring_bank;
  wire [8:0]  ring_addr;
  wire [15:0] ring_residual;
  wire [1:0]  ring_lane;
  wire        ring_running;
  wire        block_complete;
  wire [11:0] complete_block;
  wire        round_open;
  wire [7:0]  block_missing;
  wire [1:0]  fill_slot;
  wire        slip_seen;
  wire        missing_seen;

  shank_ring_writer u_ring_writer (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .restart        (smp_restart),
    .fifo_words     (fifo_words),
    .write_gray     (write_gray_core),
    .read_gray      (read_gray),
    .store_valid    (ring_store),
    .store_bank     (ring_bank),
    .store_addr     (ring_addr),
    .store_residual (ring_residual),
    .store_lane     (ring_lane),
    .running        (ring_running),
    .block_complete (block_complete),
    .complete_block (complete_block),
    .round_open     (round_open),
    .block_missing  (block_missing),
    .fill_slot      (fill_slot),
    .slip_seen      (slip_seen),
    .missing_seen   (missing_seen)
  );

  // ROUND GUARD
  // A paired map read takes 16 cycles a template, so a round then starts
  // only while at least 15 slots of the filling block are still to be
  // stored. The slot is taken from the writer's store, a cycle after the
  // writer's own guard, so the bound is one slot tighter than that lag.
  wire       crossing_listed;
  wire [9:0] stored_slot = {ring_addr[1:0], ring_lane, ring_bank, ring_addr[8:4]};
  reg        long_open;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      long_open <= 1'b1;
    else if (smp_restart)
      long_open <= 1'b1;
    else if (ring_store)
      long_open <= stored_slot == 10'h3ff || stored_slot <= 10'd1007;
  end

  wire round_guard = round_open && (long_open || !crossing_listed);

  // MEMORY READ REGISTERS
  wire [63:0] tmpl0_rdata;
  wire [63:0] tmpl1_rdata;
  wire [63:0] resid0_rdata;
  wire [63:0] resid1_rdata;
  wire [31:0] score_rdata;
  reg  [63:0] tmpl0_q;
  reg  [63:0] tmpl1_q;
  reg  [63:0] resid0_q;
  reg  [63:0] resid1_q;
  reg  [31:0] score_q;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tmpl0_q  <= 64'd0;
      tmpl1_q  <= 64'd0;
      resid0_q <= 64'd0;
      resid1_q <= 64'd0;
      score_q  <= 32'd0;
    end else begin
      tmpl0_q  <= tmpl0_rdata;
      tmpl1_q  <= tmpl1_rdata;
      resid0_q <= resid0_rdata;
      resid1_q <= resid1_rdata;
      score_q  <= score_rdata;
    end
  end

  // CONFIGURATION
  wire        enable;
  wire [31:0] threshold;
  wire        bank_write;
  wire [4:0]  bank_index;
  wire [51:0] bank_value;
  wire [4:0]  cfg_bank_index;
  wire        window_request;
  wire        window_write;
  wire        window_macro;
  wire [8:0]  window_addr;
  wire        window_high;
  wire [31:0] window_data;
  wire        window_grant;
  wire        scan_started;
  wire        count_blocks;
  wire        count_events;
  wire        count_deadline;
  wire        count_limit;
  wire        count_wide;
  wire        count_queue_wait;
  wire        cycles_valid;
  wire [15:0] block_cycles;
  wire        port_claim;
  wire [51:0] port_value;

  shank_config #(
    .LANES (LANES)
  ) u_config (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .enable           (enable),
    .threshold        (threshold),
    .bank_write       (bank_write),
    .bank_index       (bank_index),
    .bank_value       (bank_value),
    .bank_read_index  (cfg_bank_index),
    .bank_read_busy   (port_claim),
    .bank_read_value  (port_value),
    .window_request   (window_request),
    .window_write     (window_write),
    .window_macro     (window_macro),
    .window_addr      (window_addr),
    .window_high      (window_high),
    .window_data      (window_data),
    .window_grant     (window_grant),
    .tmpl0_q          (tmpl0_q),
    .tmpl1_q          (tmpl1_q),
    .ring_running     (ring_running),
    .scan_started     (scan_started),
    .count_blocks     (count_blocks),
    .count_events     (count_events),
    .count_deadline   (count_deadline),
    .count_limit      (count_limit),
    .count_wide       (count_wide),
    .count_queue_wait (count_queue_wait),
    .count_slip       (slip_seen),
    .count_missing    (missing_seen),
    .cycles_valid     (cycles_valid),
    .block_cycles     (block_cycles)
  );

  // TEMPLATE PARAMETERS
  // Port B serves the amplitude unit at a job start and the map read once
  // per template. The configuration bus takes the cycles between. The read
  // data are registered, so each user takes them a cycle after its claim.
  wire        result_load;
  wire [4:0]  result_template;
  wire        energy_claim;
  wire [4:0]  energy_index;
  wire [4:0]  channel_index;
  wire [5:0]  first_channel;
  wire [4:0]  port_index;

  assign port_claim = result_load | energy_claim;
  assign port_index = result_load  ? result_template :
                      energy_claim ? energy_index : cfg_bank_index;

  shank_template_bank u_template_bank (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .write         (bank_write),
    .write_index   (bank_index),
    .write_value   (bank_value),
    .channel_index (channel_index),
    .first_channel (first_channel),
    .read_index    (port_index),
    .read_value    (port_value)
  );

  // SCHEDULER
  wire        queue_free;
  wire        queue_held;
  wire        queue_open;
  wire [11:0] queue_block;
  wire        queue_push;
  wire [3:0]  push_offset;
  wire        push_early;
  wire [4:0]  push_template;
  wire [8:0]  push_amplitude;
  wire        queue_close;
  wire [1:0]  close_flags;
  wire        run_start;
  wire [31:0] run_mask;
  wire [1:0]  block_slot;
  wire        abort;
  wire        sequencer_busy;
  wire        amplitude_busy;
  wire [4:0]  fetch_template;
  wire        map_start;
  wire        map_busy;
  wire        block_start;
  wire        block_follows;
  wire        held_commit;
  wire        winner_valid;
  wire [4:0]  winner_template;
  wire [3:0]  winner_offset;
  wire        winner_early;
  wire [15:0] winner_amplitude;
  wire        subtract_start;
  wire [5:0]  subtract_channel;
  wire        subtract_busy;
  wire        subtract_changed;

  shank_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .restart          (smp_restart),
    .enable           (enable),
    .ring_running     (ring_running),
    .block_complete   (block_complete),
    .complete_block   (complete_block),
    .round_open       (round_guard),
    .block_missing    (block_missing),
    .queue_free       (queue_free),
    .queue_held       (queue_held),
    .queue_open       (queue_open),
    .queue_block      (queue_block),
    .queue_push       (queue_push),
    .push_offset      (push_offset),
    .push_early       (push_early),
    .push_template    (push_template),
    .push_amplitude   (push_amplitude),
    .queue_close      (queue_close),
    .close_flags      (close_flags),
    .run_start        (run_start),
    .run_mask         (run_mask),
    .block_slot       (block_slot),
    .abort            (abort),
    .run_busy         (sequencer_busy | amplitude_busy),
    .fetch_template   (fetch_template),
    .channel_index    (channel_index),
    .first_channel    (first_channel),
    .map_start        (map_start),
    .map_busy         (map_busy),
    .block_start      (block_start),
    .block_follows    (block_follows),
    .held_commit      (held_commit),
    .winner_valid     (winner_valid),
    .winner_template  (winner_template),
    .winner_offset    (winner_offset),
    .winner_early     (winner_early),
    .winner_amplitude (winner_amplitude),
    .subtract_start   (subtract_start),
    .subtract_channel (subtract_channel),
    .subtract_busy    (subtract_busy),
    .subtract_changed (subtract_changed),
    .scan_started     (scan_started),
    .count_blocks     (count_blocks),
    .count_events     (count_events),
    .count_deadline   (count_deadline),
    .count_limit      (count_limit),
    .count_wide       (count_wide),
    .count_queue_wait (count_queue_wait),
    .cycles_valid     (cycles_valid),
    .block_cycles     (block_cycles)
  );

  // SCAN ARRAY
  wire        lane_clock_enable;
  wire        lane_clk;
  wire        shadow_full;
  wire        shadow_open;
  wire        stream_space;
  wire        fetch_request;
  wire        fetch_grant;
  wire        fetch_bank;
  wire [8:0]  fetch_addr;
  wire        fetch_shadow;
  wire [2:0]  fetch_word;
  wire        weight_read;
  wire        weight_macro;
  wire [8:0]  weight_addr;
  wire        word_load;
  wire        word_macro;
  wire        byte_valid;
  wire [2:0]  byte_index;
  wire        window_valid;
  wire [4:0]  window_step;
  wire        window_pass;
  wire        product_first;
  wire        result_pass;
  wire [LANE_COUNT*16-1:0] taps;
  wire [4:0]  result_index;
  wire [31:0] result_value;

  cw_clock_gate u_lane_gate (
    .clk         (clk_core),
    .enable      (lane_clock_enable),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  shank_scan_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .run_start       (run_start),
    .run_mask        (run_mask),
    .block_slot      (block_slot),
    .abort           (abort),
    .channel_index   (fetch_template),
    .first_channel   (first_channel),
    .shadow_full     (shadow_full),
    .shadow_open     (shadow_open),
    .stream_space    (stream_space),
    .fetch_request   (fetch_request),
    .fetch_grant     (fetch_grant),
    .fetch_bank      (fetch_bank),
    .fetch_addr      (fetch_addr),
    .fetch_shadow    (fetch_shadow),
    .fetch_word      (fetch_word),
    .weight_read     (weight_read),
    .weight_macro    (weight_macro),
    .weight_addr     (weight_addr),
    .word_load       (word_load),
    .word_macro      (word_macro),
    .byte_valid      (byte_valid),
    .byte_index      (byte_index),
    .window_valid    (window_valid),
    .window_step     (window_step),
    .window_pass     (window_pass),
    .product_first   (product_first),
    .result_load     (result_load),
    .result_template (result_template),
    .result_pass     (result_pass),
    .busy            (sequencer_busy),
    .clock_enable    (lane_clock_enable)
  );

  shank_window #(
    .LANES (LANES)
  ) u_window (
    .clk          (clk_core),
    .lane_clk     (lane_clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .abort        (abort),
    .fetch_issue  (fetch_request & fetch_grant),
    .fetch_bank   (fetch_bank),
    .fetch_shadow (fetch_shadow),
    .fetch_word   (fetch_word),
    .resid0_q     (resid0_q),
    .resid1_q     (resid1_q),
    .window_valid (window_valid),
    .window_step  (window_step),
    .window_pass  (window_pass),
    .taps         (taps),
    .shadow_full  (shadow_full),
    .shadow_open  (shadow_open),
    .stream_space (stream_space)
  );

  shank_mac_array #(
    .LANES (LANES)
  ) u_mac_array (
    .clk           (clk_core),
    .lane_clk      (lane_clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .tmpl0_q       (tmpl0_q),
    .tmpl1_q       (tmpl1_q),
    .word_load     (word_load),
    .word_macro    (word_macro),
    .byte_valid    (byte_valid),
    .byte_index    (byte_index),
    .taps          (taps),
    .product_first (product_first),
    .result_load   (result_load),
    .result_index  (result_index),
    .result_value  (result_value)
  );

  // AMPLITUDES
  // One serial multiplier serves the amplitudes and the first product of
  // the crossing scores during a scan, and the first product of the scores
  // during a map read.
  wire        score_write;
  wire [7:0]  score_write_addr;
  wire [31:0] score_data;
  wire [31:0] score_mask;
  wire [4:0]  guard_index;
  wire        guard_clear;
  wire        early_write;
  wire [4:0]  early_template;
  wire [15:0] early_amplitude;
  wire        cross_load;
  wire [4:0]  cross_template;
  wire [5:0]  cross_channel;
  wire [15:0] cross_value;
  wire        cross_valid;
  wire        cross_done;
  wire        amplitude_load;
  wire [31:0] amplitude_operand;
  wire [15:0] amplitude_scale;
  wire        energy_load;
  wire [31:0] energy_operand;
  wire [15:0] energy_scale;
  wire        product_busy;
  wire        product_done;
  wire [47:0] product;

  shank_serial_multiplier #(
    .WIDTH (32)
  ) u_product (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .clear        (abort),
    .load         (amplitude_load | energy_load),
    .multiplicand (map_busy ? energy_operand : amplitude_operand),
    .multiplier   (map_busy ? energy_scale : amplitude_scale),
    .product      (product),
    .busy         (product_busy),
    .done         (product_done)
  );

  shank_amplitude #(
    .LANES (LANES)
  ) u_amplitude (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .abort            (abort),
    .job_start        (result_load),
    .job_template     (result_template),
    .job_pass         (result_pass),
    .scale            (port_value[45:30]),
    .shift            (port_value[29:24]),
    .energy           (port_value[23:0]),
    .channel          (port_value[51:46]),
    .result_index     (result_index),
    .result_value     (result_value),
    .multiply_load    (amplitude_load),
    .multiply_operand (amplitude_operand),
    .multiply_scale   (amplitude_scale),
    .multiply_busy    (product_busy),
    .multiply_done    (product_done),
    .product          (product),
    .score_write      (score_write),
    .score_addr       (score_write_addr),
    .score_data       (score_data),
    .score_mask       (score_mask),
    .guard_index      (guard_index),
    .guard_clear      (guard_clear),
    .early_write      (early_write),
    .early_template   (early_template),
    .early_amplitude  (early_amplitude),
    .cross_load       (cross_load),
    .cross_template   (cross_template),
    .cross_channel    (cross_channel),
    .cross_value      (cross_value),
    .cross_valid      (cross_valid),
    .cross_done       (cross_done),
    .busy             (amplitude_busy)
  );

  // MAP READ
  wire       score_read;
  wire [7:0] score_read_addr;

  shank_map_read u_map_read (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .start            (map_start),
    .abort            (abort),
    .score_read       (score_read),
    .score_addr       (score_read_addr),
    .score_q          (score_q),
    .guard_index      (guard_index),
    .guard_clear      (guard_clear),
    .energy_claim     (energy_claim),
    .energy_index     (energy_index),
    .energy           (port_value[23:0]),
    .energy_channel   (port_value[51:46]),
    .multiply_load    (energy_load),
    .multiply_operand (energy_operand),
    .multiply_scale   (energy_scale),
    .multiply_done    (product_done),
    .product          (product),
    .threshold        (threshold),
    .early_write      (early_write),
    .early_template   (early_template),
    .early_amplitude  (early_amplitude),
    .cross_load       (cross_load),
    .cross_template   (cross_template),
    .cross_channel    (cross_channel),
    .cross_value      (cross_value),
    .cross_valid      (cross_valid),
    .cross_done       (cross_done),
    .block_start      (block_start),
    .block_follows    (block_follows),
    .held_commit      (held_commit),
    .crossing_listed  (crossing_listed),
    .busy             (map_busy),
    .winner_valid     (winner_valid),
    .winner_template  (winner_template),
    .winner_offset    (winner_offset),
    .winner_early     (winner_early),
    .winner_amplitude (winner_amplitude)
  );

  // SUBTRACTOR
  wire        subtract_template_read;
  wire        subtract_template_macro;
  wire [8:0]  subtract_template_addr;
  wire        subtract_request;
  wire        subtract_write;
  wire        subtract_bank;
  wire [8:0]  subtract_addr;
  wire [63:0] subtract_data;
  wire [63:0] subtract_mask;

  shank_subtractor u_subtractor (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .restart        (smp_restart),
    .start          (subtract_start),
    .template       (winner_template),
    .offset         (winner_offset),
    .early          (winner_early),
    .amplitude      (winner_amplitude),
    .first_channel  (subtract_channel),
    .block_slot     (block_slot),
    .freeze         (ring_store),
    .template_read  (subtract_template_read),
    .template_macro (subtract_template_macro),
    .template_addr  (subtract_template_addr),
    .template_q     (subtract_template_macro ? tmpl1_q : tmpl0_q),
    .resid_request  (subtract_request),
    .resid_write    (subtract_write),
    .resid_bank     (subtract_bank),
    .resid_addr     (subtract_addr),
    .resid_data     (subtract_data),
    .resid_mask     (subtract_mask),
    .resid0_q       (resid0_q),
    .resid1_q       (resid1_q),
    .busy           (subtract_busy),
    .changed        (subtract_changed)
  );

  // EVENT QUEUE
  shank_event_queue #(
    .ROUNDS (ROUNDS)
  ) u_event_queue (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .restart        (smp_restart),
    .scan_en        (scan_en),
    .open           (queue_open),
    .open_block     (queue_block),
    .push           (queue_push),
    .push_offset    (push_offset),
    .push_early     (push_early),
    .push_template  (push_template),
    .push_amplitude (push_amplitude),
    .close          (queue_close),
    .close_flags    (close_flags),
    .collect_free   (queue_free),
    .both_held      (queue_held),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_data       (evt_data)
  );

  // TEMPLATE STORE ACCESS
  // The weight stream and the subtractor never run together. A window
  // access waits for a cycle that neither uses on its macro, and for the
  // whole subtract, whose frozen steps rely on the held read data.
  wire stream0 = weight_read && !weight_macro;
  wire stream1 = weight_read && weight_macro;
  wire sub0    = subtract_template_read && !subtract_template_macro;
  wire sub1    = subtract_template_read && subtract_template_macro;

  assign window_grant = window_request && !subtract_busy &&
                        !(weight_read && weight_macro == window_macro);

  wire        window0     = window_grant && !window_macro;
  wire        window1     = window_grant && window_macro;
  wire [63:0] window_word = {window_data, window_data};
  wire [63:0] window_mask = window_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  cw_sram_512x64 u_tmpl0 (
    .clk    (clk_core),
    .enable (stream0 | sub0 | window0),
    .write  (window0 & window_write),
    .addr   (stream0 ? weight_addr : sub0 ? subtract_template_addr : window_addr),
    .wdata  (window_word),
    .wmask  (window_mask),
    .rdata  (tmpl0_rdata)
  );

  cw_sram_512x64 u_tmpl1 (
    .clk    (clk_core),
    .enable (stream1 | sub1 | window1),
    .write  (window1 & window_write),
    .addr   (stream1 ? weight_addr : sub1 ? subtract_template_addr : window_addr),
    .wdata  (window_word),
    .wmask  (window_mask),
    .rdata  (tmpl1_rdata)
  );

  // RESIDUAL RING ACCESS
  // A ring store takes the whole residual store for its cycle. The fetch
  // then retries and the subtractor freezes.
  assign fetch_grant = !ring_store;

  wire        core_resid   = !ring_store && (subtract_request || fetch_request);
  wire        core_bank    = subtract_request ? subtract_bank : fetch_bank;
  wire        core_write   = subtract_request && subtract_write;
  wire [8:0]  core_addr    = subtract_request ? subtract_addr : fetch_addr;
  wire [63:0] ring_data    = {4{ring_residual}};
  wire [63:0] ring_mask    = {{16{ring_lane == 2'd3}}, {16{ring_lane == 2'd2}},
                              {16{ring_lane == 2'd1}}, {16{ring_lane == 2'd0}}};
  wire [8:0]  resid_addr   = ring_store ? ring_addr : core_addr;
  wire [63:0] resid_wdata  = ring_store ? ring_data : subtract_data;
  wire [63:0] resid_wmask  = ring_store ? ring_mask : subtract_mask;
  wire        resid_write  = ring_store | core_write;

  cw_sram_512x64 u_resid0 (
    .clk    (clk_core),
    .enable ((ring_store && !ring_bank) || (core_resid && !core_bank)),
    .write  (resid_write),
    .addr   (resid_addr),
    .wdata  (resid_wdata),
    .wmask  (resid_wmask),
    .rdata  (resid0_rdata)
  );

  cw_sram_512x64 u_resid1 (
    .clk    (clk_core),
    .enable ((ring_store && ring_bank) || (core_resid && core_bank)),
    .write  (resid_write),
    .addr   (resid_addr),
    .wdata  (resid_wdata),
    .wmask  (resid_wmask),
    .rdata  (resid1_rdata)
  );

  // SCORE MAP ACCESS
  cw_sram_256x32 u_score (
    .clk    (clk_core),
    .enable (score_write | score_read),
    .write  (score_write),
    .addr   (score_write ? score_write_addr : score_read_addr),
    .wdata  (score_data),
    .wmask  (score_mask),
    .rdata  (score_rdata)
  );

  // RING GUARD
  // No core store may reach the ring slot that the writer is filling.
  always @(posedge clk_core) begin
    if (ring_running && core_resid && core_write)
      assert (subtract_addr[3:2] != fill_slot);
  end

endmodule
