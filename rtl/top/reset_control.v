// Reset synchronizers, the partitions' common release stage and the register port's cross-domain views.
module reset_control (
  input  wire       clk_core,
  input  wire       clk_smp,
  input  wire       clk_reg,
  input  wire       rst_core_n,
  input  wire       rst_smp_n,
  input  wire       rst_reg_n,
  input  wire       scan_mode,
  output wire       core_rst_n,        // top core logic
  output wire [3:0] shank_core_rst_n,
  output wire [3:0] shank_smp_rst_n,
  output wire       reg_rst_n,         // register side of the port
  output wire       core_up_reg,       // core out of reset, on clk_reg
  output wire       link_reg_rst_n,    // register side or core in reset, on clk_reg
  output wire       link_core_rst_n,   // core or register side in reset, on clk_core
  output wire       merge_rst_n        // core or sample reset, on clk_core
);

  wire core_sync_n;
  wire smp_sync_n;
  wire core_in_reg_n;
  wire reg_in_core_n;
  wire smp_in_core_n;

  // SYNCHRONIZERS
  cw_reset_sync u_core_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_sync_n)
  );

  cw_reset_sync u_smp_sync (
    .clk       (clk_smp),
    .rst_n_in  (rst_smp_n),
    .scan_mode (scan_mode),
    .rst_n_out (smp_sync_n)
  );

  cw_reset_sync u_reg_sync (
    .clk       (clk_reg),
    .rst_n_in  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_n_out (reg_rst_n)
  );

  // The register side releases two clk_reg edges after rst_core_n rises, which is later
  // than the core's three clk_core edges, so it never forwards into a core still in reset.
  cw_reset_sync u_core_in_reg (
    .clk       (clk_reg),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_in_reg_n)
  );

  cw_reset_sync u_reg_in_core (
    .clk       (clk_core),
    .rst_n_in  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_n_out (reg_in_core_n)
  );

  // A sample reset restarts the block numbers, so the merge restarts with them.
  cw_reset_sync u_smp_in_core (
    .clk       (clk_core),
    .rst_n_in  (rst_smp_n),
    .scan_mode (scan_mode),
    .rst_n_out (smp_in_core_n)
  );

  // RELEASE STAGE
  // One register for each partition and one for the top, so that all leave reset on the
  // same edge. They are kept apart through synthesis so that each can sit at its load.
  genvar shank;
  generate
    for (shank = 0; shank < 4; shank = shank + 1) begin : release_stages
      reg core_released;
      reg smp_released;

      (* keep *)
      always @(posedge clk_core or negedge core_sync_n) begin
        if (!core_sync_n) begin
          core_released <= 1'b0;
        end else begin
          core_released <= 1'b1;
        end
      end

      (* keep *)
      always @(posedge clk_smp or negedge smp_sync_n) begin
        if (!smp_sync_n) begin
          smp_released <= 1'b0;
        end else begin
          smp_released <= 1'b1;
        end
      end

      assign shank_core_rst_n[shank] = scan_mode ? 1'b1 : core_released;
      assign shank_smp_rst_n[shank] = scan_mode ? 1'b1 : smp_released;
    end
  endgenerate

  reg top_released;

  (* keep *)
  always @(posedge clk_core or negedge core_sync_n) begin
    if (!core_sync_n) begin
      top_released <= 1'b0;
    end else begin
      top_released <= 1'b1;
    end
  end

  assign core_rst_n = scan_mode ? 1'b1 : top_released;

  // PORT VIEWS
  assign core_up_reg = core_in_reg_n;
  assign link_reg_rst_n = reg_rst_n & core_in_reg_n;
  assign link_core_rst_n = core_rst_n & reg_in_core_n;
  assign merge_rst_n = core_rst_n & smp_in_core_n;

endmodule
