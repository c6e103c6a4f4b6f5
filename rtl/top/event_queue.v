// Sixteen-entry queue of one partition's event entries.
module event_queue (
  input  wire        clk_core,
  input  wire        core_rst_n,
  input  wire        in_valid,
  input  wire [31:0] in_data,
  output reg         in_ready,
  input  wire        pop,
  input  wire        flush,
  output reg  [31:0] head,
  output reg         present
);

  reg  [3:0]   write_pointer;
  reg  [3:0]   read_pointer;
  reg  [4:0]   count;
  reg  [31:0]  selected;
  wire [511:0] storage;
  integer      slot;

  wire        push = in_valid & in_ready;
  wire [15:0] write_select = {15'd0, push} << write_pointer;
  wire [15:0] read_select = 16'd1 << read_pointer;

  // STORAGE
  // Entries are load-enabled flops rather than gated, which keeps the number of
  // clock domains in simulation small.
  genvar index;
  generate
    for (index = 0; index < 16; index = index + 1) begin : entries
      reg [31:0] value;

      always @(posedge clk_core) begin
        if (write_select[index]) begin
          value <= in_data;
        end
      end

      assign storage[index*32 +: 32] = value;
    end
  endgenerate

  always @(*) begin
    selected = 32'd0;
    for (slot = 0; slot < 16; slot = slot + 1) begin
      selected = selected | (storage[slot*32 +: 32] & {32{read_select[slot]}});
    end
  end

  // POINTERS
  // A flush also drops an entry pushed in the same cycle.
  wire [4:0] count_next = flush ? 5'd0 : count + {4'd0, push} - {4'd0, pop};

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
      in_ready <= 1'b0;
      head <= 32'd0;
      present <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end

      if (flush) begin
        read_pointer <= write_pointer + {3'd0, push};
      end else if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end

      count <= count_next;
      in_ready <= count_next != 5'd16;

      // The head is read every cycle, so it follows a pop or a push into an empty queue one cycle later.
      head <= selected;
      present <= count != 5'd0;
    end
  end

endmodule
