// Scan sequencer for weight reads, window fetches and the lane tokens.
module shank_scan_sequencer #(
  parameter LANES = 16
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        run_start,
  input  wire [31:0] run_mask,
  input  wire [1:0]  block_slot,
  input  wire        abort,
  output wire [4:0]  channel_index,    // template of the fetch walk
  input  wire [5:0]  first_channel,
  input  wire        shadow_full,
  input  wire        shadow_open,
  input  wire        stream_space,
  output wire        fetch_request,
  input  wire        fetch_grant,
  output wire        fetch_bank,
  output wire [8:0]  fetch_addr,
  output wire        fetch_shadow,
  output wire [2:0]  fetch_word,
  output wire        weight_read,
  output wire        weight_macro,
  output wire [8:0]  weight_addr,
  output wire        word_load,        // token at the weight word register
  output wire        word_macro,
  output wire        byte_valid,       // token at the weight byte select
  output wire [2:0]  byte_index,
  output wire        window_valid,     // token entering the lanes next cycle
  output wire [4:0]  window_step,
  output wire        window_pass,
  output wire        product_first,    // token at the products starts a template pass
  output reg         result_load,      // last token of a template pass
  output wire [4:0]  result_template,
  output wire        result_pass,
  output wire        busy,
  output reg         clock_enable
);

  localparam integer PASS_COUNT   = 16 / LANES - 1;
  localparam integer SHADOW       = LANES / 4 + 1;
  localparam integer WINDOW_LAST  = LANES / 4 + 7;
  localparam integer PASS_STEP    = LANES / 4;
  localparam [0:0]   LAST_PASS    = PASS_COUNT[0:0];
  localparam [3:0]   SHADOW_WORDS = SHADOW[3:0];
  localparam [3:0]   LAST_WORD    = WINDOW_LAST[3:0];
  localparam [3:0]   PASS_WORDS   = PASS_STEP[3:0];

  function [5:0] lowest_set;           // {found, index}
    input [31:0] bits;
    integer i;
    begin
      lowest_set = 6'd0;
      for (i = 31; i >= 0; i = i - 1)
        if (bits[i])
          lowest_set = {1'b1, i[4:0]};
    end
  endfunction

  reg [31:0] mask;
  reg [1:0]  base_slot;

  wire [5:0] run_first = lowest_set(run_mask);

  // FETCH WALK
  // The channel and ring position of the next fetch are registers, so the
  // residual store's address and enable leave flops. A new template takes
  // one cycle to look up its first channel.
  reg       fetch_active;
  reg       fetch_ready;
  reg [4:0] fetch_template;
  reg       fetch_pass;
  reg [2:0] fetch_channel_slot;
  reg [3:0] fetch_index;
  reg [5:0] fetch_channel;
  reg [3:0] fetch_position;

  wire [5:0] fetch_next      = lowest_set(mask & ~((32'd2 << fetch_template) - 32'd1));
  wire       fetch_in_shadow = fetch_index < SHADOW_WORDS;
  wire       fetch_issue     = fetch_request && fetch_grant;
  wire [3:0] unit_position   = {base_slot, 2'b00} + (fetch_pass ? PASS_WORDS : 4'd0);

  assign fetch_request = fetch_active && fetch_ready &&
                         (fetch_in_shadow ? (fetch_index != 4'd0 || shadow_open) : stream_space);
  assign fetch_bank    = fetch_channel[5];
  assign fetch_addr    = {fetch_channel[4:0], fetch_position};
  assign fetch_shadow  = fetch_in_shadow;
  assign fetch_word    = fetch_index[2:0];
  assign channel_index = fetch_template;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask               <= 32'd0;
      base_slot          <= 2'd0;
      fetch_active       <= 1'b0;
      fetch_ready        <= 1'b0;
      fetch_template     <= 5'd0;
      fetch_pass         <= 1'b0;
      fetch_channel_slot <= 3'd0;
      fetch_index        <= 4'd0;
      fetch_channel      <= 6'd0;
      fetch_position     <= 4'd0;
    end else if (abort) begin
      fetch_active <= 1'b0;
    end else if (run_start) begin
      mask               <= run_mask;
      base_slot          <= block_slot;
      fetch_active       <= run_first[5];
      fetch_ready        <= 1'b0;
      fetch_template     <= run_first[4:0];
      fetch_pass         <= 1'b0;
      fetch_channel_slot <= 3'd0;
      fetch_index        <= 4'd0;
      fetch_position     <= {block_slot, 2'b00};
    end else if (fetch_active && !fetch_ready) begin
      fetch_ready   <= 1'b1;
      fetch_channel <= first_channel;
    end else if (fetch_issue) begin
      if (fetch_index != LAST_WORD) begin
        fetch_index    <= fetch_index + 4'd1;
        fetch_position <= fetch_position + 4'd1;
      end else begin
        fetch_index <= 4'd0;
        if (fetch_channel_slot != 3'd7) begin
          fetch_channel_slot <= fetch_channel_slot + 3'd1;
          fetch_channel      <= fetch_channel + 6'd1;
          fetch_position     <= unit_position;
        end else begin
          fetch_channel_slot <= 3'd0;
          if (fetch_pass != LAST_PASS) begin
            fetch_pass     <= 1'b1;
            fetch_channel  <= fetch_channel - 6'd7;
            fetch_position <= unit_position + PASS_WORDS;
          end else begin
            fetch_pass     <= 1'b0;
            fetch_position <= {base_slot, 2'b00};
            if (fetch_next[5]) begin
              fetch_template <= fetch_next[4:0];
              fetch_ready    <= 1'b0;
            end else begin
              fetch_active <= 1'b0;
            end
          end
        end
      end
    end
  end

  // TOKEN WALK
  reg       token_active;
  reg       token_running;
  reg [4:0] token_template;
  reg       token_pass;
  reg [2:0] token_channel_slot;
  reg [4:0] token_step;

  wire [5:0]  token_next = lowest_set(mask & ~((32'd2 << token_template) - 32'd1));
  wire        token_go   = token_active && (token_running || shadow_full);
  wire [13:0] token      = {token_template, token_pass, token_channel_slot, token_step};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_active       <= 1'b0;
      token_running      <= 1'b0;
      token_template     <= 5'd0;
      token_pass         <= 1'b0;
      token_channel_slot <= 3'd0;
      token_step         <= 5'd0;
    end else if (abort) begin
      token_active  <= 1'b0;
      token_running <= 1'b0;
    end else if (run_start) begin
      token_active       <= run_first[5];
      token_running      <= 1'b0;
      token_template     <= run_first[4:0];
      token_pass         <= 1'b0;
      token_channel_slot <= 3'd0;
      token_step         <= 5'd0;
    end else if (token_go) begin
      token_running <= 1'b1;
      token_step    <= token_step + 5'd1;
      if (token_step == 5'd31) begin
        if (token_channel_slot != 3'd7) begin
          token_channel_slot <= token_channel_slot + 3'd1;
        end else begin
          token_channel_slot <= 3'd0;
          if (token_pass != LAST_PASS) begin
            token_pass <= 1'b1;
          end else begin
            token_pass <= 1'b0;
            if (token_next[5]) begin
              token_template <= token_next[4:0];
            end else begin
              token_active  <= 1'b0;
              token_running <= 1'b0;
            end
          end
        end
      end
    end
  end

  assign weight_read  = token_go && token_step[2:0] == 3'd0;
  assign weight_macro = token_template[4];
  assign weight_addr  = {token_template[3:0], token_channel_slot, token_step[4:3]};

  // TOKEN PIPELINE
  // Stage k holds the token that entered k cycles ago: 2 weight word,
  // 3 byte select, 4 weight copies and window, 5 products, 6 sums, 7 results.
  reg [7:1]    stage_valid;
  reg [14*7-1:0] stage_token;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 7'd0;
      stage_token <= {(14*7){1'b0}};
    end else if (abort) begin
      stage_valid <= 7'd0;
    end else begin
      stage_valid <= {stage_valid[6:1], token_go};
      stage_token <= {stage_token[14*6-1:0], token};
    end
  end

  wire [13:0] token2 = stage_token[14*1 +: 14];
  wire [13:0] token3 = stage_token[14*2 +: 14];
  wire [13:0] token4 = stage_token[14*3 +: 14];
  wire [13:0] token5 = stage_token[14*4 +: 14];
  wire [13:0] token6 = stage_token[14*5 +: 14];
  wire [13:0] token7 = stage_token[14*6 +: 14];

  assign word_load       = stage_valid[2] && token2[2:0] == 3'd0;
  assign word_macro      = token2[13];
  assign byte_valid      = stage_valid[3];
  assign byte_index      = token3[2:0];
  assign window_valid    = stage_valid[4];
  assign window_step     = token4[4:0];
  assign window_pass     = token4[8];
  assign product_first   = token5[7:0] == 8'd0;
  assign result_template = token7[13:9];
  assign result_pass     = token7[8];

  // registered, because it also enables the result bank clock
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      result_load <= 1'b0;
    else
      result_load <= !abort && stage_valid[6] && token6[7:0] == 8'hff;
  end

  assign busy = fetch_active | token_active | (|stage_valid);

  // The lane clock runs from the start of a run until its last token has left.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      clock_enable <= 1'b0;
    else
      clock_enable <= run_start | busy;
  end

endmodule
