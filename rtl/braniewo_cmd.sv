// ============================================================================
// braniewo_cmd.sv  Context-model latent decoder slice, top level
// ============================================================================

// The bench selects the final drop by define, since it may not override the
// top's parameters. Synthesis sets COND directly.
`ifndef BRANIEWO_CMD_COND
`define BRANIEWO_CMD_COND 0
`endif

module braniewo_cmd #(
  parameter int LANES = 48,
  parameter int COND  = `BRANIEWO_CMD_COND
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic [63:0]  bs_data,
  input  logic         bs_row,
  input  logic         bs_last,
  input  logic         bs_first,
  input  logic         bs_valid,
  output logic         bs_ready,

  input  logic [127:0] hp_data,
  input  logic         hp_row,
  input  logic         hp_first,
  input  logic         hp_valid,
  output logic         hp_ready,

  output logic [63:0]  lat_data,
  output logic         lat_first,
  output logic         lat_valid,
  input  logic         lat_ready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  // Scan chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic       core_rst_sync_n;
  logic [1:0] core_rst_tree;
  logic       core_rst_int_n;
  logic       reg_rst_sync_n;
  logic       reg_rst_int_n;

  reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .rst_n     (core_rst_sync_n)
  );

  // Two register stages give the reset tree a full cycle at each level.
  always_ff @(posedge core_clk) begin
    core_rst_tree <= {core_rst_tree[0], core_rst_sync_n};
  end

  assign core_rst_int_n = core_rst_tree[1];

  reset_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .raw_rst_n (reg_rst_n),
    .rst_n     (reg_rst_sync_n)
  );

  always_ff @(posedge reg_clk) begin
    reg_rst_int_n <= reg_rst_sync_n;
  end

  // ==========================================================================
  // Internal nets
  // ==========================================================================

  // Configuration
  logic [8:0]    cfg_width;
  logic [10:0]   cfg_height;
  logic [4:0]    cfg_ctx_shift;
  logic [4:0]    cfg_l1_shift;
  logic [4:0]    cfg_mean_shift;
  logic [4:0]    cfg_scale_shift;
  logic [15:0]   cfg_mean_mult;
  logic [1007:0] cfg_thr;
  logic          cfg_cond_en;
  logic [4:0]    cfg_cond_mean_shift;
  logic [4:0]    cfg_cond_scale_shift;

  // Image control
  logic          image_start;
  logic          image_active;
  logic          image_done;
  logic          abandon;
  logic          busy;
  logic          err_stall;
  logic          reg_hold;

  // Bitstream FIFOs
  logic [1:0]    fifo_push;
  logic [63:0]   fifo_word;
  logic          fifo_last;
  logic [1:0]    fifo_full;
  logic [1:0]    dec_starved;
  logic [1:0]    row_stuck;

  // Hyperprior queues
  logic [1:0]    hp_avail;
  logic [1:0]    hp_blocked;
  logic [127:0]  hp_head0;
  logic [127:0]  hp_head1;
  logic [1:0]    hp_pop;

  // Output
  logic          ro_wr;
  logic [7:0]    ro_col;
  logic [255:0]  ro_data;
  logic [18:0]   upper_done;
  logic [18:0]   lower_done;
  logic [18:0]   out_upper_sent;
  logic [18:0]   out_lower_sent;
  logic          lba_rd_req;
  logic [7:0]    lba_rd_col;
  logic          lba_rd_grant;
  logic          lba_rd_valid;
  logic [255:0]  lba_rd_data;

  // Table port and status
  logic          tbl_req;
  logic          tbl_we;
  logic [1:0]    tbl_sel;
  logic [5:0]    tbl_word;
  logic          tbl_half;
  logic [255:0]  tbl_wdata;
  logic          tbl_ack;
  logic [255:0]  tbl_rdata;
  logic [1:0]    err_sync;
  logic [15:0]   loop_max;
  logic [31:0]   positions;
  logic          loop_clear;

  // ==========================================================================
  // Blocks
  // ==========================================================================

  bs_frontend u_frontend (
    .clk          (core_clk),
    .rst_n        (core_rst_int_n),
    .bs_data      (bs_data),
    .bs_row       (bs_row),
    .bs_last      (bs_last),
    .bs_first     (bs_first),
    .bs_valid     (bs_valid),
    .bs_ready     (bs_ready),
    .fifo_push    (fifo_push),
    .fifo_word    (fifo_word),
    .fifo_last    (fifo_last),
    .fifo_full    (fifo_full),
    .dec_starved  (dec_starved),
    .row_stuck    (row_stuck),
    .image_active (image_active),
    .image_done   (image_done),
    .reg_hold     (reg_hold),
    .image_start  (image_start),
    .abandon      (abandon),
    .busy         (busy),
    .err_stall    (err_stall)
  );

  skew_buffer u_skew (
    .clk        (core_clk),
    .rst_n      (core_rst_int_n),
    .hp_data    (hp_data),
    .hp_row     (hp_row),
    .hp_first   (hp_first),
    .hp_valid   (hp_valid),
    .hp_ready   (hp_ready),
    .image_done (image_done),
    .hp_avail   (hp_avail),
    .hp_blocked (hp_blocked),
    .hp_head0   (hp_head0),
    .hp_head1   (hp_head1),
    .hp_pop     (hp_pop)
  );

  decode_core #(
    .LANES (LANES),
    .COND  (COND)
  ) u_core (
    .clk                  (core_clk),
    .rst_n                (core_rst_int_n),
    .scan_en              (scan_en),
    .cfg_width            (cfg_width),
    .cfg_height           (cfg_height),
    .cfg_ctx_shift        (cfg_ctx_shift),
    .cfg_l1_shift         (cfg_l1_shift),
    .cfg_mean_shift       (cfg_mean_shift),
    .cfg_scale_shift      (cfg_scale_shift),
    .cfg_mean_mult        (cfg_mean_mult),
    .cfg_thr              (cfg_thr),
    .cfg_cond_en          (cfg_cond_en),
    .cfg_cond_mean_shift  (cfg_cond_mean_shift),
    .cfg_cond_scale_shift (cfg_cond_scale_shift),
    .image_start          (image_start),
    .abandon              (abandon),
    .image_active         (image_active),
    .fifo_push            (fifo_push),
    .fifo_word            (fifo_word),
    .fifo_last            (fifo_last),
    .fifo_full            (fifo_full),
    .dec_starved          (dec_starved),
    .row_stuck            (row_stuck),
    .hp_avail             (hp_avail),
    .hp_blocked           (hp_blocked),
    .hp_head0             (hp_head0),
    .hp_head1             (hp_head1),
    .hp_pop               (hp_pop),
    .ro_wr                (ro_wr),
    .ro_col               (ro_col),
    .ro_data              (ro_data),
    .upper_done           (upper_done),
    .lower_done           (lower_done),
    .out_upper_sent       (out_upper_sent),
    .out_lower_sent       (out_lower_sent),
    .lba_rd_req           (lba_rd_req),
    .lba_rd_col           (lba_rd_col),
    .lba_rd_grant         (lba_rd_grant),
    .lba_rd_valid         (lba_rd_valid),
    .lba_rd_data          (lba_rd_data),
    .tbl_req              (tbl_req),
    .tbl_we               (tbl_we),
    .tbl_sel              (tbl_sel),
    .tbl_word             (tbl_word),
    .tbl_half             (tbl_half),
    .tbl_wdata            (tbl_wdata),
    .tbl_ack              (tbl_ack),
    .tbl_rdata            (tbl_rdata),
    .err_sync             (err_sync),
    .loop_max             (loop_max),
    .positions            (positions),
    .loop_clear           (loop_clear)
  );

  out_reorder u_out (
    .clk            (core_clk),
    .rst_n          (core_rst_int_n),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .image_start    (image_start),
    .image_active   (image_active),
    .image_done     (image_done),
    .ro_wr          (ro_wr),
    .ro_col         (ro_col),
    .ro_data        (ro_data),
    .upper_done     (upper_done),
    .lower_done     (lower_done),
    .out_upper_sent (out_upper_sent),
    .out_lower_sent (out_lower_sent),
    .lba_rd_req     (lba_rd_req),
    .lba_rd_col     (lba_rd_col),
    .lba_rd_grant   (lba_rd_grant),
    .lba_rd_valid   (lba_rd_valid),
    .lba_rd_data    (lba_rd_data),
    .lat_data       (lat_data),
    .lat_first      (lat_first),
    .lat_valid      (lat_valid),
    .lat_ready      (lat_ready)
  );

  reg_port #(
    .COND (COND)
  ) u_regs (
    .reg_clk              (reg_clk),
    .reg_rst_n            (reg_rst_int_n),
    .reg_req              (reg_req),
    .reg_we               (reg_we),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .clk                  (core_clk),
    .rst_n                (core_rst_int_n),
    .raw_core_rst_n       (core_rst_n),
    .scan_en              (scan_en),
    .busy                 (busy),
    .err_stall            (err_stall),
    .err_sync             (err_sync),
    .loop_max             (loop_max),
    .positions            (positions),
    .loop_clear           (loop_clear),
    .reg_hold             (reg_hold),
    .tbl_req              (tbl_req),
    .tbl_we               (tbl_we),
    .tbl_sel              (tbl_sel),
    .tbl_word             (tbl_word),
    .tbl_half             (tbl_half),
    .tbl_wdata            (tbl_wdata),
    .tbl_ack              (tbl_ack),
    .tbl_rdata            (tbl_rdata),
    .cfg_width            (cfg_width),
    .cfg_height           (cfg_height),
    .cfg_ctx_shift        (cfg_ctx_shift),
    .cfg_l1_shift         (cfg_l1_shift),
    .cfg_mean_shift       (cfg_mean_shift),
    .cfg_scale_shift      (cfg_scale_shift),
    .cfg_mean_mult        (cfg_mean_mult),
    .cfg_thr              (cfg_thr),
    .cfg_cond_en          (cfg_cond_en),
    .cfg_cond_mean_shift  (cfg_cond_mean_shift),
    .cfg_cond_scale_shift (cfg_cond_scale_shift)
  );

  assign scan_out = 16'd0;

endmodule
