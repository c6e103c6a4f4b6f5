// Top of the spike sorter: four shank partitions, the event merge and the register port.
module clearwing_sorter (
  input  wire        clk_core,
  input  wire        rst_core_n,
  output wire        evt_valid,
  input  wire        evt_ready,
  output wire [31:0] evt_data,
  input  wire        clk_reg,
  input  wire        rst_reg_n,
  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [9:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output wire        reg_ack,
  output wire [31:0] reg_rdata,
  input  wire        clk_smp,
  input  wire        rst_smp_n,
  input  wire [39:0] smp_data,
  input  wire [3:0]  smp_valid,
  input  wire [3:0]  smp_frame,
  input  wire        scan_mode,
  input  wire        scan_en,
  input  wire [17:0] scan_in,
  output wire [17:0] scan_out
);

  wire         core_rst_n;
  wire [3:0]   shank_core_rst_n;
  wire [3:0]   shank_smp_rst_n;
  wire         reg_rst_n;
  wire         core_up_reg;
  wire         merge_restart;

  wire         port_request;
  wire         port_acknowledge;
  wire         command_write;
  wire [9:0]   command_addr;
  wire [31:0]  command_wdata;

  wire         access_start;
  wire         access_write;
  wire [9:0]   access_addr;
  wire [31:0]  access_wdata;
  wire         access_done;
  wire [31:0]  access_rdata;

  wire [3:0]   cfg_req;
  wire [3:0]   cfg_ack;
  wire [127:0] cfg_rdata;

  wire [3:0]   shank_valid;
  wire [3:0]   shank_ready;
  wire [127:0] shank_data;

  wire [3:0]   shank_enable;
  wire [19:0]  timeout;
  wire [11:0]  merge_block;
  wire         merge_open;
  wire [3:0]   lane_lost_set;
  wire [3:0]   missing_set;
  wire [3:0]   dropped_increment;

  wire         send;
  wire [31:0]  send_data;
  wire         output_ready;

  // RESETS
  reset_control u_reset_control (
    .clk_core         (clk_core),
    .clk_smp          (clk_smp),
    .clk_reg          (clk_reg),
    .rst_core_n       (rst_core_n),
    .rst_smp_n        (rst_smp_n),
    .rst_reg_n        (rst_reg_n),
    .scan_mode        (scan_mode),
    .core_rst_n       (core_rst_n),
    .shank_core_rst_n (shank_core_rst_n),
    .shank_smp_rst_n  (shank_smp_rst_n),
    .reg_rst_n        (reg_rst_n),
    .core_up_reg      (core_up_reg),
    .merge_restart    (merge_restart)
  );

  // REGISTER PORT
  reg_port_reg u_reg_port_reg (
    .clk_reg       (clk_reg),
    .reg_rst_n     (reg_rst_n),
    .core_up       (core_up_reg),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (port_request),
    .command_write (command_write),
    .command_addr  (command_addr),
    .command_wdata (command_wdata),
    .acknowledge   (port_acknowledge),
    .read_data     (access_rdata)
  );

  reg_port_core u_reg_port_core (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .request       (port_request),
    .command_write (command_write),
    .command_addr  (command_addr),
    .command_wdata (command_wdata),
    .acknowledge   (port_acknowledge),
    .access_start  (access_start),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_done   (access_done)
  );

  register_block u_register_block (
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .cfg_req           (cfg_req),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .shank_enable      (shank_enable),
    .timeout           (timeout),
    .merge_block       (merge_block),
    .merge_open        (merge_open),
    .lane_lost_set     (lane_lost_set),
    .missing_set       (missing_set),
    .dropped_increment (dropped_increment)
  );

  // EVENT MERGE
  event_merge u_event_merge (
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .restart           (merge_restart),
    .shank_valid       (shank_valid),
    .shank_data        (shank_data),
    .shank_ready       (shank_ready),
    .shank_enable      (shank_enable),
    .timeout           (timeout),
    .output_ready      (output_ready),
    .send              (send),
    .send_data         (send_data),
    .merge_block       (merge_block),
    .merge_open        (merge_open),
    .lane_lost_set     (lane_lost_set),
    .missing_set       (missing_set),
    .dropped_increment (dropped_increment)
  );

  event_output u_event_output (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .send         (send),
    .send_data    (send_data),
    .output_ready (output_ready),
    .evt_ready    (evt_ready),
    .evt_valid    (evt_valid),
    .evt_data     (evt_data)
  );

  // PARTITIONS
  shank_sorter u_shank0 (
    .clk_core   (clk_core),
    .rst_core_n (shank_core_rst_n[0]),
    .cfg_req    (cfg_req[0]),
    .cfg_write  (access_write),
    .cfg_addr   (access_addr[6:0]),
    .cfg_wdata  (access_wdata),
    .cfg_ack    (cfg_ack[0]),
    .cfg_rdata  (cfg_rdata[31:0]),
    .evt_valid  (shank_valid[0]),
    .evt_ready  (shank_ready[0]),
    .evt_data   (shank_data[31:0]),
    .clk_smp    (clk_smp),
    .rst_smp_n  (shank_smp_rst_n[0]),
    .smp_data   (smp_data[9:0]),
    .smp_valid  (smp_valid[0]),
    .smp_frame  (smp_frame[0]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  shank_sorter u_shank1 (
    .clk_core   (clk_core),
    .rst_core_n (shank_core_rst_n[1]),
    .cfg_req    (cfg_req[1]),
    .cfg_write  (access_write),
    .cfg_addr   (access_addr[6:0]),
    .cfg_wdata  (access_wdata),
    .cfg_ack    (cfg_ack[1]),
    .cfg_rdata  (cfg_rdata[63:32]),
    .evt_valid  (shank_valid[1]),
    .evt_ready  (shank_ready[1]),
    .evt_data   (shank_data[63:32]),
    .clk_smp    (clk_smp),
    .rst_smp_n  (shank_smp_rst_n[1]),
    .smp_data   (smp_data[19:10]),
    .smp_valid  (smp_valid[1]),
    .smp_frame  (smp_frame[1]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  shank_sorter u_shank2 (
    .clk_core   (clk_core),
    .rst_core_n (shank_core_rst_n[2]),
    .cfg_req    (cfg_req[2]),
    .cfg_write  (access_write),
    .cfg_addr   (access_addr[6:0]),
    .cfg_wdata  (access_wdata),
    .cfg_ack    (cfg_ack[2]),
    .cfg_rdata  (cfg_rdata[95:64]),
    .evt_valid  (shank_valid[2]),
    .evt_ready  (shank_ready[2]),
    .evt_data   (shank_data[95:64]),
    .clk_smp    (clk_smp),
    .rst_smp_n  (shank_smp_rst_n[2]),
    .smp_data   (smp_data[29:20]),
    .smp_valid  (smp_valid[2]),
    .smp_frame  (smp_frame[2]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  shank_sorter u_shank3 (
    .clk_core   (clk_core),
    .rst_core_n (shank_core_rst_n[3]),
    .cfg_req    (cfg_req[3]),
    .cfg_write  (access_write),
    .cfg_addr   (access_addr[6:0]),
    .cfg_wdata  (access_wdata),
    .cfg_ack    (cfg_ack[3]),
    .cfg_rdata  (cfg_rdata[127:96]),
    .evt_valid  (shank_valid[3]),
    .evt_ready  (shank_ready[3]),
    .evt_data   (shank_data[127:96]),
    .clk_smp    (clk_smp),
    .rst_smp_n  (shank_smp_rst_n[3]),
    .smp_data   (smp_data[39:30]),
    .smp_valid  (smp_valid[3]),
    .smp_frame  (smp_frame[3]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // TOP CHAINS
  // Chains 16 and 17 are stitched by the flow, so their outputs are tied low here.
  assign scan_out[17:16] = 2'b00;

endmodule
