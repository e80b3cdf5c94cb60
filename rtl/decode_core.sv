// ============================================================================
// decode_core.sv  Row engines, context array and decoders
// ============================================================================

module decode_core #(
  parameter int LANES = 48,
  parameter int COND  = 0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [8:0]    cfg_width,
  input  logic [10:0]   cfg_height,
  input  logic [4:0]    cfg_ctx_shift,
  input  logic [4:0]    cfg_l1_shift,
  input  logic [4:0]    cfg_mean_shift,
  input  logic [4:0]    cfg_scale_shift,
  input  logic [15:0]   cfg_mean_mult,
  input  logic [1007:0] cfg_thr,
  input  logic          cfg_cond_en,
  input  logic [4:0]    cfg_cond_mean_shift,
  input  logic [4:0]    cfg_cond_scale_shift,

  input  logic          image_start,
  input  logic          abandon,
  output logic          image_active,

  input  logic [1:0]    fifo_push,
  input  logic [63:0]   fifo_word,
  input  logic          fifo_last,
  output logic [1:0]    fifo_full,
  output logic [1:0]    dec_starved,
  output logic [1:0]    row_stuck,

  input  logic [1:0]    hp_avail,
  input  logic [1:0]    hp_blocked,
  input  logic [127:0]  hp_head0,
  input  logic [127:0]  hp_head1,
  output logic [1:0]    hp_pop,

  output logic          ro_wr,
  output logic [7:0]    ro_col,
  output logic [255:0]  ro_data,
  output logic [18:0]   upper_done,
  output logic [18:0]   lower_done,
  input  logic [18:0]   out_upper_sent,
  input  logic [18:0]   out_lower_sent,

  input  logic          lba_rd_req,
  input  logic [7:0]    lba_rd_col,
  output logic          lba_rd_grant,
  output logic          lba_rd_valid,
  output logic [255:0]  lba_rd_data,

  input  logic          tbl_req,
  input  logic          tbl_we,
  input  logic [1:0]    tbl_sel,
  input  logic [5:0]    tbl_word,
  input  logic          tbl_half,
  input  logic [255:0]  tbl_wdata,
  output logic          tbl_ack,
  output logic [255:0]  tbl_rdata,

  output logic [1:0]    err_sync,
  output logic [15:0]   loop_max,
  output logic [31:0]   positions,
  input  logic          loop_clear
);

  localparam int CLUSTERS = LANES / 8;
  localparam int SLOTS    = (288 + CLUSTERS - 1) / CLUSTERS;
  localparam int VECTORS  = 54;

  // --------------------------------------------------------------------------
  // Row phase
  // --------------------------------------------------------------------------

  logic phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // --------------------------------------------------------------------------
  // Decoder outputs
  // --------------------------------------------------------------------------

  logic [1:0]  sym_valid;
  logic [4:0]  sym_channel [2];
  logic [7:0]  sym_latent  [2];
  logic [1:0]  pos_first_sym;
  logic [1:0]  pos_done;
  logic [15:0] loop_cycles [2];
  logic [1:0]  tbl_ack_dec;
  logic [255:0] tbl_rdata_dec [2];
  logic [4:0]  cond_channel [2];
  logic [63:0] cond_weights [2];

  // --------------------------------------------------------------------------
  // Weight bank copy
  // --------------------------------------------------------------------------

  logic         copy_read;
  logic [5:0]   copy_word;
  logic         copy_hold;
  logic [511:0] weight_data;

  // --------------------------------------------------------------------------
  // Row engines
  // --------------------------------------------------------------------------

  logic [1:0]  issue;
  logic [5:0]  slot        [2];
  logic [1:0]  p_valid;
  logic [1:0]  n_valid;
  logic [1:0]  hp_pop_slot;
  logic [1:0]  shift;
  logic [1:0]  shift_write;
  logic [7:0]  shift_x     [2];
  logic [18:0] shift_index [2];
  logic [7:0]  p_x         [2];
  logic [7:0]  n_x         [2];
  logic [1:0]  load_start;
  logic [10:0] load_row    [2];
  logic [7:0]  load_x      [2];
  logic [18:0] load_index  [2];
  logic [1:0]  engine_done;
  logic [1:0]  window_ready;
  logic [1:0]  other_wait;
  logic [1:0]  hp_wait;
  logic [1:0]  write_idle;
  logic [18:0] written     [2];
  logic [1:0]  read_req;
  logic [7:0]  read_col    [2];
  logic [1:0]  read_zero;
  logic [1:0]  read_grant;
  logic [1:0]  push_valid;
  logic [255:0] push_even;
  logic [255:0] push_odd;
  logic [1:0]  write_req;
  logic [7:0]  write_col   [2];
  logic [255:0] write_data [2];
  logic [1:0]  write_grant;
  logic [3071:0] window_vectors [2];
  logic [18:0] out_sent    [2];

  assign out_sent[0] = out_upper_sent;
  assign out_sent[1] = out_lower_sent;

  for (genvar row = 0; row < 2; row++) begin : g_engine
    slot_sequencer #(
      .ROW   (row),
      .SLOTS (SLOTS)
    ) u_sequencer (
      .clk           (clk),
      .rst_n         (rst_n),
      .cfg_width     (cfg_width),
      .cfg_height    (cfg_height),
      .image_start   (image_start),
      .phase_match   ((phase == 1'(row)) & ~copy_hold),
      .issue         (issue[row]),
      .slot          (slot[row]),
      .p_valid       (p_valid[row]),
      .n_valid       (n_valid[row]),
      .hp_pop_slot   (hp_pop_slot[row]),
      .sym_valid     (sym_valid[row]),
      .pos_done      (pos_done[row]),
      .window_ready  (window_ready[row]),
      .write_idle    (write_idle[row]),
      .hp_avail      (hp_avail[row]),
      .hp_wait       (hp_wait[row]),
      .shift         (shift[row]),
      .shift_write   (shift_write[row]),
      .shift_x       (shift_x[row]),
      .shift_index   (shift_index[row]),
      .p_x           (p_x[row]),
      .n_x           (n_x[row]),
      .load_start    (load_start[row]),
      .load_row      (load_row[row]),
      .load_x        (load_x[row]),
      .load_index    (load_index[row]),
      .done          (engine_done[row])
    );

    context_window #(
      .ROW (row)
    ) u_window (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .cfg_width     (cfg_width),
      .image_start   (image_start),
      .shift         (shift[row]),
      .shift_write   (shift_write[row]),
      .shift_x       (shift_x[row]),
      .shift_index   (shift_index[row]),
      .p_x           (p_x[row]),
      .n_x           (n_x[row]),
      .load_start    (load_start[row]),
      .load_row      (load_row[row]),
      .load_x        (load_x[row]),
      .load_index    (load_index[row]),
      .window_ready  (window_ready[row]),
      .other_wait    (other_wait[row]),
      .sym_valid     (sym_valid[row]),
      .sym_channel   (sym_channel[row]),
      .sym_latent    (sym_latent[row]),
      .read_req      (read_req[row]),
      .read_col      (read_col[row]),
      .read_zero     (read_zero[row]),
      .read_grant    (read_grant[row]),
      .push_valid    (push_valid[row]),
      .push_even     (push_even),
      .push_odd      (push_odd),
      .write_req     (write_req[row]),
      .write_col     (write_col[row]),
      .write_data    (write_data[row]),
      .write_grant   (write_grant[row]),
      .write_idle    (write_idle[row]),
      .written       (written[row]),
      .other_written (written[1 - row]),
      .out_sent      (out_sent[row]),
      .vectors       (window_vectors[row])
    );
  end

  assign upper_done = written[0];
  assign lower_done = written[1];

  // --------------------------------------------------------------------------
  // Line buffer
  // --------------------------------------------------------------------------

  line_buffer u_lb (
    .clk              (clk),
    .rst_n            (rst_n),
    .read_req         (read_req),
    .read_col_upper   (read_col[0]),
    .read_col_lower   (read_col[1]),
    .read_zero        (read_zero),
    .read_grant       (read_grant),
    .push_valid       (push_valid),
    .push_even        (push_even),
    .push_odd         (push_odd),
    .write_req        (write_req),
    .write_col_upper  (write_col[0]),
    .write_col_lower  (write_col[1]),
    .write_data_upper (write_data[0]),
    .write_data_lower (write_data[1]),
    .write_grant      (write_grant),
    .lba_rd_req       (lba_rd_req),
    .lba_rd_col       (lba_rd_col),
    .lba_rd_grant     (lba_rd_grant),
    .lba_rd_valid     (lba_rd_valid),
    .lba_rd_data      (lba_rd_data)
  );

  // The reorder store takes the lower row with the same write as slot B.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_wr <= 1'b0;
    end else begin
      ro_wr <= write_grant[1];
    end
  end

  always_ff @(posedge clk) begin
    if (write_grant[1]) begin
      ro_col <= write_col[1];
    end
  end

  assign ro_data = write_data[1];

  // --------------------------------------------------------------------------
  // Context array
  // --------------------------------------------------------------------------

  logic [127:0] feat [2];
  logic [127:0] hid  [2];
  logic [64*VECTORS-1:0] row_vectors [2];

  assign row_vectors[0] = {hid[0], hp_head0, feat[0], window_vectors[0]};
  assign row_vectors[1] = {hid[1], hp_head1, feat[1], window_vectors[1]};

  logic [CLUSTERS-1:0]    last_valid;
  logic [CLUSTERS-1:0]    last_layer;
  logic                   last_row;
  logic [4*CLUSTERS-1:0]  last_index;
  logic [32*CLUSTERS-1:0] last_sum;
  logic [16*CLUSTERS-1:0] last_mult;
  logic [2:0]             l2_valid;
  logic                   l2_row;
  logic [5:0]             l2_index [3];
  logic [31:0]            l2_sum   [3];
  logic                   tbl_ack_weight;
  logic [255:0]           tbl_rdata_weight;

  mac_array #(
    .CLUSTERS (CLUSTERS),
    .VECTORS  (VECTORS),
    .COND     (COND)
  ) u_array (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .issue            (|issue),
    .issue_row        (phase),
    .issue_slot       (phase ? slot[1] : slot[0]),
    .issue_p_valid    (phase ? p_valid[1] : p_valid[0]),
    .issue_n_valid    (phase ? n_valid[1] : n_valid[0]),
    .vectors_upper    (row_vectors[0]),
    .vectors_lower    (row_vectors[1]),
    .tbl_req          (tbl_req),
    .tbl_we           (tbl_we),
    .tbl_sel          (tbl_sel),
    .tbl_word         (tbl_word),
    .tbl_half         (tbl_half),
    .tbl_wdata        (tbl_wdata),
    .tbl_ack_weight   (tbl_ack_weight),
    .tbl_rdata_weight (tbl_rdata_weight),
    .copy_read        (copy_read),
    .copy_word        (copy_word),
    .weight_data      (weight_data),
    .last_valid       (last_valid),
    .last_layer       (last_layer),
    .last_row         (last_row),
    .last_index       (last_index),
    .last_sum         (last_sum),
    .last_mult        (last_mult),
    .l2_valid         (l2_valid),
    .l2_row           (l2_row),
    .l2_index0        (l2_index[0]),
    .l2_index1        (l2_index[1]),
    .l2_index2        (l2_index[2]),
    .l2_sum0          (l2_sum[0]),
    .l2_sum1          (l2_sum[1]),
    .l2_sum2          (l2_sum[2])
  );

  requant #(
    .CLUSTERS (CLUSTERS)
  ) u_requant (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_ctx_shift (cfg_ctx_shift),
    .cfg_l1_shift  (cfg_l1_shift),
    .in_valid      (last_valid),
    .in_layer      (last_layer),
    .in_row        (last_row),
    .in_index      (last_index),
    .in_sum        (last_sum),
    .in_mult       (last_mult),
    .feat_upper    (feat[0]),
    .feat_lower    (feat[1]),
    .hid_upper     (hid[0]),
    .hid_lower     (hid[1])
  );

  // --------------------------------------------------------------------------
  // Hyperprior queue pops
  // --------------------------------------------------------------------------

  // The head is popped once the operand register has taken it, two cycles
  // after the issue of the slot that reads it last.
  logic [1:0] pop_issued;
  logic [1:0] pop_pins;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_issued <= '0;
      pop_pins   <= '0;
      hp_pop     <= '0;
    end else begin
      pop_issued <= issue & hp_pop_slot;
      pop_pins   <= pop_issued;
      hp_pop     <= pop_pins;
    end
  end

  // --------------------------------------------------------------------------
  // Parameter quantizer
  // --------------------------------------------------------------------------

  logic [2:0] pq_valid;
  logic       pq_row;
  logic [4:0] pq_channel [3];
  logic [2:0] pq_is_scale;
  logic [7:0] pq_value   [3];

  param_quant u_pq (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_mean_mult   (cfg_mean_mult),
    .cfg_mean_shift  (cfg_mean_shift),
    .cfg_scale_shift (cfg_scale_shift),
    .cfg_thr         (cfg_thr),
    .l2_valid        (l2_valid),
    .l2_row          (l2_row),
    .l2_index0       (l2_index[0]),
    .l2_index1       (l2_index[1]),
    .l2_index2       (l2_index[2]),
    .l2_sum0         (l2_sum[0]),
    .l2_sum1         (l2_sum[1]),
    .l2_sum2         (l2_sum[2]),
    .pq_valid        (pq_valid),
    .pq_row          (pq_row),
    .pq_channel0     (pq_channel[0]),
    .pq_channel1     (pq_channel[1]),
    .pq_channel2     (pq_channel[2]),
    .pq_is_scale     (pq_is_scale),
    .pq_value0       (pq_value[0]),
    .pq_value1       (pq_value[1]),
    .pq_value2       (pq_value[2])
  );

  // --------------------------------------------------------------------------
  // Substream FIFOs and decoders
  // --------------------------------------------------------------------------

  logic [1:0]  take;
  logic [1:0]  drop_word;
  logic [1:0]  unit_valid;
  logic [15:0] unit [2];
  logic [1:0]  unit_last_of_word;
  logic [1:0]  unit_word_last;
  logic [1:0]  err_sync_dec;
  logic [1:0]  starved;
  logic [1:0]  rows_done;
  logic [1:0]  states_ready;

  substream_fifo u_fifo0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .flush             (image_start),
    .push              (fifo_push[0]),
    .word              (fifo_word),
    .last              (fifo_last),
    .full              (fifo_full[0]),
    .take              (take[0]),
    .unit_valid        (unit_valid[0]),
    .unit              (unit[0]),
    .unit_last_of_word (unit_last_of_word[0]),
    .unit_word_last    (unit_word_last[0]),
    .drop_word         (drop_word[0])
  );

  substream_fifo u_fifo1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .flush             (image_start),
    .push              (fifo_push[1]),
    .word              (fifo_word),
    .last              (fifo_last),
    .full              (fifo_full[1]),
    .take              (take[1]),
    .unit_valid        (unit_valid[1]),
    .unit              (unit[1]),
    .unit_last_of_word (unit_last_of_word[1]),
    .unit_word_last    (unit_word_last[1]),
    .drop_word         (drop_word[1])
  );

  rans_decoder #(
    .ROW  (0),
    .COND (COND)
  ) u_dec0 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .cfg_width            (cfg_width),
    .cfg_height           (cfg_height),
    .cfg_cond_en          (cfg_cond_en),
    .cfg_cond_mean_shift  (cfg_cond_mean_shift),
    .cfg_cond_scale_shift (cfg_cond_scale_shift),
    .cond_weights         (cond_weights[0]),
    .cond_channel         (cond_channel[0]),
    .image_start          (image_start),
    .abandon              (abandon),
    .pq_valid             (pq_valid),
    .pq_row               (pq_row),
    .pq_channel0          (pq_channel[0]),
    .pq_channel1          (pq_channel[1]),
    .pq_channel2          (pq_channel[2]),
    .pq_is_scale          (pq_is_scale),
    .pq_value0            (pq_value[0]),
    .pq_value1            (pq_value[1]),
    .pq_value2            (pq_value[2]),
    .take                 (take[0]),
    .drop_word            (drop_word[0]),
    .unit_valid           (unit_valid[0]),
    .unit                 (unit[0]),
    .unit_last_of_word    (unit_last_of_word[0]),
    .unit_word_last       (unit_word_last[0]),
    .starved              (starved[0]),
    .rows_done            (rows_done[0]),
    .tbl_req              (tbl_req),
    .tbl_we               (tbl_we),
    .tbl_sel              (tbl_sel),
    .tbl_word             (tbl_word),
    .tbl_half             (tbl_half),
    .tbl_wdata            (tbl_wdata),
    .tbl_ack_dec          (tbl_ack_dec[0]),
    .tbl_rdata_dec        (tbl_rdata_dec[0]),
    .sym_valid            (sym_valid[0]),
    .sym_channel          (sym_channel[0]),
    .sym_latent           (sym_latent[0]),
    .pos_first_sym        (pos_first_sym[0]),
    .pos_done             (pos_done[0]),
    .err_sync             (err_sync_dec[0]),
    .loop_cycles_max      (loop_cycles[0]),
    .loop_clear           (loop_clear),
    .row_states_ready     (states_ready[0])
  );

  rans_decoder #(
    .ROW  (1),
    .COND (COND)
  ) u_dec1 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .cfg_width            (cfg_width),
    .cfg_height           (cfg_height),
    .cfg_cond_en          (cfg_cond_en),
    .cfg_cond_mean_shift  (cfg_cond_mean_shift),
    .cfg_cond_scale_shift (cfg_cond_scale_shift),
    .cond_weights         (cond_weights[1]),
    .cond_channel         (cond_channel[1]),
    .image_start          (image_start),
    .abandon              (abandon),
    .pq_valid             (pq_valid),
    .pq_row               (pq_row),
    .pq_channel0          (pq_channel[0]),
    .pq_channel1          (pq_channel[1]),
    .pq_channel2          (pq_channel[2]),
    .pq_is_scale          (pq_is_scale),
    .pq_value0            (pq_value[0]),
    .pq_value1            (pq_value[1]),
    .pq_value2            (pq_value[2]),
    .take                 (take[1]),
    .drop_word            (drop_word[1]),
    .unit_valid           (unit_valid[1]),
    .unit                 (unit[1]),
    .unit_last_of_word    (unit_last_of_word[1]),
    .unit_word_last       (unit_word_last[1]),
    .starved              (starved[1]),
    .rows_done            (rows_done[1]),
    .tbl_req              (tbl_req),
    .tbl_we               (tbl_we),
    .tbl_sel              (tbl_sel),
    .tbl_word             (tbl_word),
    .tbl_half             (tbl_half),
    .tbl_wdata            (tbl_wdata),
    .tbl_ack_dec          (tbl_ack_dec[1]),
    .tbl_rdata_dec        (tbl_rdata_dec[1]),
    .sym_valid            (sym_valid[1]),
    .sym_channel          (sym_channel[1]),
    .sym_latent           (sym_latent[1]),
    .pos_first_sym        (pos_first_sym[1]),
    .pos_done             (pos_done[1]),
    .err_sync             (err_sync_dec[1]),
    .loop_cycles_max      (loop_cycles[1]),
    .loop_clear           (loop_clear),
    .row_states_ready     (states_ready[1])
  );

  assign err_sync    = err_sync_dec;
  assign dec_starved = starved;

  // Row r is stuck when its engine waits on the other row while the other
  // engine has no write pending, either for a column that no write will bring
  // or for its own hyperprior beat, which sits behind a beat of the other row
  // at a full queue. A pending write is left out because the output port
  // decides how long it waits, and it lets the other decoder run one position
  // past the unwritten column. A row whose decoder has no row left is stuck too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_stuck <= '0;
    end else begin
      row_stuck[0] <= ((other_wait[0] | (hp_wait[0] & hp_blocked[1])) & write_idle[1]) | rows_done[0];
      row_stuck[1] <= ((other_wait[1] | (hp_wait[1] & hp_blocked[0])) & write_idle[0]) | rows_done[1];
    end
  end

  // --------------------------------------------------------------------------
  // Conditioning weight bank
  // --------------------------------------------------------------------------

  if (COND != 0) begin : gen_cond
    cond_bank #(
      .FIRST_WORD (SLOTS)
    ) u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .image_start   (image_start),
      .copy_read     (copy_read),
      .copy_word     (copy_word),
      .copy_hold     (copy_hold),
      .weight_data   (weight_data),
      .channel_upper (cond_channel[0]),
      .channel_lower (cond_channel[1]),
      .weights_upper (cond_weights[0]),
      .weights_lower (cond_weights[1])
    );
  end else begin : gen_no_cond
    logic [511:0] unused_weight_data;
    logic [9:0]   unused_cond_channel;

    assign copy_read           = 1'b0;
    assign copy_word           = '0;
    assign copy_hold           = 1'b0;
    assign cond_weights[0]     = '0;
    assign cond_weights[1]     = '0;
    assign unused_weight_data  = weight_data;
    assign unused_cond_channel = {cond_channel[1], cond_channel[0]};
  end

  // --------------------------------------------------------------------------
  // Table access
  // --------------------------------------------------------------------------

  assign tbl_ack   = tbl_ack_weight | tbl_ack_dec[0] | tbl_ack_dec[1];
  assign tbl_rdata = tbl_ack_dec[0] ? tbl_rdata_dec[0]
                   : tbl_ack_dec[1] ? tbl_rdata_dec[1]
                   : tbl_rdata_weight;

  // --------------------------------------------------------------------------
  // Image state and status
  // --------------------------------------------------------------------------

  logic [1:0] unused_first_sym;
  logic [1:0] unused_states_ready;

  assign unused_first_sym    = pos_first_sym;
  assign unused_states_ready = states_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      image_active <= 1'b0;
      positions    <= '0;
      loop_max     <= '0;
    end else begin
      if (image_start) begin
        image_active <= 1'b1;
      end else if (&engine_done && &rows_done) begin
        image_active <= 1'b0;
      end
      positions <= positions + {31'd0, pos_done[0]} + {31'd0, pos_done[1]};
      loop_max  <= (loop_cycles[0] > loop_cycles[1]) ? loop_cycles[0] : loop_cycles[1];
    end
  end

endmodule
