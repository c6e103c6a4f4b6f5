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
  output wire       core_up_reg,       // core out of reset, synchronous to clk_reg
  output wire       merge_restart      // sample reset, synchronous to clk_core
);

  wire core_sync_n;
  wire smp_sync_n;
  wire core_in_reg_n;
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

  // CROSS-DOMAIN VIEWS
  // A reset seen from another clock domain is a level through a two-stage synchronizer
  // and acts there only as a synchronous clear, so that it never clears part of a running
  // domain between two of its edges. The register side sees the core leave reset two
  // clk_reg edges after rst_core_n rises, later than the core's three clk_core edges.
  cw_sync2 u_core_in_reg (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (rst_core_n),
    .q     (core_in_reg_n)
  );

  cw_sync2 u_smp_in_core (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (rst_smp_n),
    .q     (smp_in_core_n)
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

  assign core_up_reg = scan_mode | core_in_reg_n;
  assign merge_restart = ~scan_mode & ~smp_in_core_n;

endmodule
