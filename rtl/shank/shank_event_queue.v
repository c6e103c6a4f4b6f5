// Event queue with a collect buffer kept in offset order and a release buffer.
module shank_event_queue #(
  parameter ROUNDS = 10
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        restart,         // sample reset, synchronous
  input  wire        scan_en,
  input  wire        open,
  input  wire [11:0] open_block,
  input  wire        push,
  input  wire [3:0]  push_offset,
  input  wire        push_early,
  input  wire [4:0]  push_template,
  input  wire [8:0]  push_amplitude,
  input  wire        close,
  input  wire [1:0]  close_flags,
  output wire        collect_free,
  output wire        both_held,
  output reg         evt_valid,
  input  wire        evt_ready,
  output reg  [31:0] evt_data
);

  localparam [1:0] FREE = 2'd0;
  localparam [1:0] OPEN = 2'd1;
  localparam [1:0] DONE = 2'd2;

  // COLLECT BUFFER
  reg [1:0]  collect_state;
  reg [11:0] collect_block;
  reg [1:0]  collect_flags;
  reg [3:0]  collect_count;

  // An entry is {early, offset, template, amplitude}. Early entries sort
  // before offset 0, so the key inverts the early bit.
  wire [18:0]          push_entry = {push_early, push_offset, push_template, push_amplitude};
  wire [9:0]           push_key   = {!push_early, push_offset, push_template};
  wire [ROUNDS*19-1:0] collect_entries;
  wire [ROUNDS:0]      later;         // entry holds a key above the new event
  wire                 transfer;

  assign later[ROUNDS] = 1'b0;

  genvar i;
  generate
    for (i = 0; i < ROUNDS; i = i + 1) begin : collect
      reg [18:0] entry;

      wire        shift_up = (i > 0) ? later[(i > 0) ? i - 1 : 0] : 1'b0;
      wire [18:0] below    = (i > 0) ? collect_entries[19*((i > 0) ? i - 1 : 0) +: 19] : 19'd0;
      wire [9:0]  key      = {!entry[18], entry[17:9]};

      // events with an equal key keep their order of detection
      assign later[i] = (i < collect_count) && (key > push_key);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          entry <= 19'd0;
        else if (push && collect_state == OPEN) begin
          if (shift_up)
            entry <= below;
          else if (later[i] || i == collect_count)
            entry <= push_entry;
        end
      end

      assign collect_entries[19*i +: 19] = entry;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_state <= FREE;
      collect_block <= 12'd0;
      collect_flags <= 2'd0;
      collect_count <= 4'd0;
    end else if (restart) begin
      collect_state <= FREE;
      collect_count <= 4'd0;
    end else if (open) begin
      collect_state <= OPEN;
      collect_block <= open_block;
      collect_count <= 4'd0;
    end else if (close && collect_state == OPEN) begin
      collect_state <= DONE;
      collect_flags <= close_flags;
    end else if (push && collect_state == OPEN) begin
      collect_count <= collect_count + 4'd1;
    end else if (transfer) begin
      collect_state <= FREE;
    end
  end

  assign collect_free = collect_state == FREE;

  // RELEASE BUFFER
  reg                 release_busy;
  reg [11:0]          release_block;
  reg [1:0]           release_flags;
  reg [3:0]           release_count;
  reg [3:0]           release_index;
  wire [ROUNDS*19-1:0] release_entries;

  // a finished collect buffer that cannot move on while the release buffer drains
  assign both_held = collect_state != FREE && release_busy;

  wire        take_item = release_busy && (!evt_valid || evt_ready);
  wire [18:0] item      = release_entries[19*release_index +: 19];

  assign transfer = collect_state == DONE && !release_busy;

  // The release entries are a latch word that closes on the edge of the
  // transfer, where a flip-flop would sample. They are read from the edge
  // after it.
  wire release_clk;

  cw_clock_gate_low u_release_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gclk        (release_clk)
  );

  cw_latch #(
    .WIDTH (ROUNDS*19)
  ) u_release_entries (
    .gate (release_clk),
    .d    (collect_entries),
    .q    (release_entries)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_busy    <= 1'b0;
      release_block   <= 12'd0;
      release_flags   <= 2'd0;
      release_count   <= 4'd0;
      release_index   <= 4'd0;
      evt_valid       <= 1'b0;
      evt_data        <= 32'd0;
    end else begin
      if (transfer) begin
        release_busy    <= 1'b1;
        release_block   <= collect_block;
        release_flags   <= collect_flags;
        release_count   <= collect_count;
        release_index   <= 4'd0;
      end

      if (take_item) begin
        evt_valid <= 1'b1;
        if (release_index == release_count) begin
          evt_data     <= {2'b01, release_block, 4'd0, 5'd0, 7'd0, release_flags};
          release_busy <= 1'b0;
        end else begin
          evt_data      <= {item[18], 1'b0, release_block, item[17:0]};
          release_index <= release_index + 4'd1;
        end
      end else if (evt_ready) begin
        evt_valid <= 1'b0;
      end

      if (restart) begin
        release_busy <= 1'b0;
        evt_valid    <= 1'b0;
      end
    end
  end

endmodule
