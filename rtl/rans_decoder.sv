// ============================================================================
// rans_decoder.sv  Interleaved rANS symbol decoder for one row
// ============================================================================

module rans_decoder #(
  parameter int ROW  = 0,
  parameter int COND = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [8:0]   cfg_width,
  input  logic [10:0]  cfg_height,
  // Only the conditioning of the final drop reads these.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         cfg_cond_en,
  input  logic [4:0]   cfg_cond_mean_shift,
  input  logic [4:0]   cfg_cond_scale_shift,
  input  logic [63:0]  cond_weights,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]   cond_channel,
  input  logic         image_start,
  input  logic         abandon,
  input  logic [2:0]   pq_valid,
  input  logic         pq_row,
  input  logic [4:0]   pq_channel0,
  input  logic [4:0]   pq_channel1,
  input  logic [4:0]   pq_channel2,
  input  logic [2:0]   pq_is_scale,
  input  logic [7:0]   pq_value0,
  input  logic [7:0]   pq_value1,
  input  logic [7:0]   pq_value2,
  output logic         take,
  output logic         drop_word,
  input  logic         unit_valid,
  input  logic [15:0]  unit,
  input  logic         unit_last_of_word,
  input  logic         unit_word_last,
  output logic         starved,
  output logic         rows_done,
  input  logic         tbl_req,
  input  logic         tbl_we,
  input  logic [1:0]   tbl_sel,
  input  logic [5:0]   tbl_word,
  input  logic         tbl_half,
  input  logic [255:0] tbl_wdata,
  output logic         tbl_ack_dec,
  output logic [255:0] tbl_rdata_dec,
  output logic         sym_valid,
  output logic [4:0]   sym_channel,
  output logic [7:0]   sym_latent,
  output logic         pos_first_sym,
  output logic         pos_done,
  output logic         err_sync,
  output logic [15:0]  loop_cycles_max,
  input  logic         loop_clear,
  output logic         row_states_ready
);

  localparam logic [1:0]  TABLE_SELECT = 2'(ROW + 1);
  localparam logic        ROW_TAG      = 1'(ROW);
  localparam logic [31:0] FINAL_STATE  = 32'h0001_0000;
  localparam int          LANES        = 3;


  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    LOAD    = 3'd1,
    RUN     = 3'd2,
    ROW_END = 3'd3,
    DRAIN   = 3'd4
  } phase_t;

  phase_t      phase;
  logic [10:0] row_number;
  logic [2:0]  load_count;
  logic        row_error;
  logic        word_open;
  logic        word_was_last;
  logic        stream_done;
  logic [31:0] state [4];

  // ---------------------------------------------------------------------------
  // Unit source
  // ---------------------------------------------------------------------------

  logic        unit_from_fifo;
  logic        unit_ready;
  logic [15:0] unit_value;
  logic        load_step;
  logic        renorm_step;
  logic        unit_step;

  logic        stall;
  logic        advance;
  logic        e2_valid;
  logic        e2_renorm;
  logic        e2_commit;

  assign unit_from_fifo = unit_valid & ~abandon & ~stream_done;
  assign unit_ready     = unit_valid | abandon | stream_done;
  assign unit_value     = unit_from_fifo ? unit : 16'd0;

  assign stall       = e2_valid & e2_renorm & ~unit_ready;
  assign advance     = ~stall;
  assign e2_commit   = e2_valid & advance;
  assign load_step   = (phase == LOAD) & unit_ready;
  assign renorm_step = e2_commit & e2_renorm;
  assign unit_step   = load_step | renorm_step;
  assign take        = unit_step & unit_from_fifo;

  // ---------------------------------------------------------------------------
  // Parameter store
  // ---------------------------------------------------------------------------

  logic [4:0] pq_channel [LANES];
  logic [7:0] pq_value   [LANES];

  assign pq_channel[0] = pq_channel0;
  assign pq_channel[1] = pq_channel1;
  assign pq_channel[2] = pq_channel2;
  assign pq_value[0]   = pq_value0;
  assign pq_value[1]   = pq_value1;
  assign pq_value[2]   = pq_value2;

  logic [31:0] have_offset;
  logic [31:0] have_row;
  logic [7:0]  offset_store [32];
  logic [5:0]  row_store    [32];
  logic [31:0] offset_write;
  logic [31:0] row_write;
  logic [7:0]  offset_data [32];
  logic [5:0]  row_data    [32];
  logic        c_valid;
  logic [4:0]  c_channel;
  logic        c_commit;

  always_comb begin
    offset_write = '0;
    row_write    = '0;
    for (int channel = 0; channel < 32; channel++) begin
      offset_data[channel] = '0;
      row_data[channel]    = '0;
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (pq_valid[lane] && pq_row == ROW_TAG && pq_channel[lane] == 5'(channel)) begin
          if (pq_is_scale[lane]) begin
            row_write[channel] = 1'b1;
            row_data[channel]  = pq_value[lane][5:0];
          end else begin
            offset_write[channel] = 1'b1;
            offset_data[channel]  = pq_value[lane];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 32; channel++) begin
      if (offset_write[channel]) begin
        offset_store[channel] <= offset_data[channel];
      end
      if (row_write[channel]) begin
        row_store[channel] <= row_data[channel];
      end
    end
  end

  assign c_commit = c_valid & advance;

  // Stages C to E2 hold together on a stall.
  logic stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      have_offset <= '0;
      have_row    <= '0;
    end else begin
      for (int channel = 0; channel < 32; channel++) begin
        if (offset_write[channel]) begin
          have_offset[channel] <= 1'b1;
        end else if (c_commit && c_channel == 5'(channel)) begin
          have_offset[channel] <= 1'b0;
        end
        if (row_write[channel]) begin
          have_row[channel] <= 1'b1;
        end else if (c_commit && c_channel == 5'(channel)) begin
          have_row[channel] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  logic [4:0] issue_channel;
  logic [7:0] issue_position;
  logic       issue_open;
  logic       issue;
  logic       issue_ready;
  logic       state_busy;
  logic [5:0] issue_row;
  logic [7:0] last_position;
  logic       issue_row_last;
  logic       issue_cond_ready;
  logic [5:0] issue_address;

  logic       a_valid;
  logic [4:0] a_channel;
  logic [7:0] a_position;
  logic       a_row_last;
  logic       b_valid;
  logic [4:0] b_channel;
  logic [7:0] b_position;
  logic       b_row_last;
  logic       d_valid;
  logic [1:0] d_index;

  assign last_position  = 8'(cfg_width - 9'd1);
  assign issue_row_last = (issue_channel == 5'd31) & (issue_position == last_position);
  assign issue_row      = row_write[issue_channel] ? row_data[issue_channel] : row_store[issue_channel];
  assign issue_ready    = (have_row[issue_channel] | row_write[issue_channel])
                        & (have_offset[issue_channel] | offset_write[issue_channel]);

  // State c & 3 is free once its previous symbol has left stage D
  assign state_busy = (a_valid & (a_channel[1:0] == issue_channel[1:0]))
                    | (b_valid & (b_channel[1:0] == issue_channel[1:0]))
                    | (c_valid & (c_channel[1:0] == issue_channel[1:0]))
                    | (d_valid & (d_index == issue_channel[1:0]));

  assign issue = (phase == RUN) & issue_open & issue_ready & issue_cond_ready & ~state_busy & advance;

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      issue_channel  <= '0;
      issue_position <= '0;
      issue_open     <= 1'b0;
    end else if (stall && (a_valid || b_valid)) begin
      issue_channel  <= b_valid ? b_channel : a_channel;
      issue_position <= b_valid ? b_position : a_position;
      issue_open     <= 1'b1;
    end else if (phase == LOAD) begin
      issue_channel  <= '0;
      issue_position <= '0;
      issue_open     <= 1'b1;
    end else if (issue) begin
      issue_channel  <= issue_channel + 5'd1;
      issue_position <= issue_position + {7'd0, issue_channel == 5'd31};
      issue_open     <= ~issue_row_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage A, CDF address on the macro pins and state fetch
  // ---------------------------------------------------------------------------

  logic         table_hit;
  logic [5:0]   cdf_address;
  logic         cdf_enable_a;
  logic         cdf_enable_b;
  logic         cdf_write_a;
  logic         cdf_write_b;
  logic [255:0] cdf_data_a;
  logic [255:0] cdf_data_b;

  assign table_hit = tbl_req & (tbl_sel == TABLE_SELECT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cdf_enable_a <= 1'b0;
      cdf_enable_b <= 1'b0;
      cdf_write_a  <= 1'b0;
      cdf_write_b  <= 1'b0;
    end else begin
      cdf_enable_a <= issue | (table_hit & ~tbl_half);
      cdf_enable_b <= issue | (table_hit & tbl_half);
      cdf_write_a  <= table_hit & tbl_we & ~tbl_half;
      cdf_write_b  <= table_hit & tbl_we & tbl_half;
    end
  end

  always_ff @(posedge clk) begin
    if (table_hit) begin
      cdf_address <= tbl_word;
    end else if (issue) begin
      cdf_address <= issue_address;
    end
  end

  // Write data comes straight from the gather register, which holds still
  // until the access is acknowledged.
  sram_64x256 u_cda (
    .clk   (clk),
    .ce    (cdf_enable_a),
    .we    (cdf_write_a),
    .addr  (cdf_address),
    .wdata (tbl_wdata),
    .rdata (cdf_data_a)
  );

  sram_64x256 u_cdb (
    .clk   (clk),
    .ce    (cdf_enable_b),
    .we    (cdf_write_b),
    .addr  (cdf_address),
    .wdata (tbl_wdata),
    .rdata (cdf_data_b)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      a_channel  <= issue_channel;
      a_position <= issue_position;
      a_row_last <= issue_row_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage B, slot compare against the 32 CDF entries
  // ---------------------------------------------------------------------------

  logic [31:0]  b_state;
  logic [7:0]   b_offset;
  logic [31:0]  state_new;
  logic [1:0]   e2_index;
  logic [511:0] cdf_entries;
  logic [31:0]  entry_at_or_below;
  logic [31:0]  symbol_onehot;

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid & advance;
    end
  end

  // A state written back in this cycle is forwarded, since its next symbol may
  // issue as its update completes.
  always_ff @(posedge clk) begin
    b_channel  <= a_channel;
    b_position <= a_position;
    b_row_last <= a_row_last;
    b_offset   <= offset_store[a_channel];
    if (e2_valid && e2_index == a_channel[1:0]) begin
      b_state <= state_new;
    end else begin
      b_state <= state[a_channel[1:0]];
    end
  end

  assign cdf_entries = {cdf_data_b, cdf_data_a};

  assign entry_at_or_below[0] = 1'b1;

  for (genvar i = 1; i < 32; i++) begin : g_compare
    assign entry_at_or_below[i] = cdf_entries[16 * i +: 16] <= b_state[15:0];
  end

  // The symbol is taken where the comparisons step from 1 to 0, which equals
  // the count of entries at or below the slot only for non-decreasing rows.
  assign symbol_onehot = entry_at_or_below & ~{1'b0, entry_at_or_below[31:1]};

  // ---------------------------------------------------------------------------
  // Stage C, entry select, frequency and latent
  // ---------------------------------------------------------------------------

  logic         c_capture;
  logic         c_clk;
  logic [511:0] c_entries;
  logic [31:0]  c_onehot;
  logic [31:0]  c_state;
  logic [7:0]   c_offset;
  logic         c_row_last;
  logic         table_read_data;

  assign c_capture = (b_valid & advance) | table_read_data;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (c_capture),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_entries <= cdf_entries;
    c_onehot  <= symbol_onehot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      c_valid <= 1'b0;
    end else if (advance) begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    c_channel  <= b_channel;
    c_row_last <= b_row_last;
    c_state    <= b_state;
    c_offset   <= b_offset;
  end

  logic [15:0] lower_bound;
  logic [16:0] upper_bound;
  logic [4:0]  symbol;
  logic [16:0] frequency;
  logic [16:0] slot_excess;
  logic [9:0]  latent_sum;
  logic [7:0]  latent;
  logic [7:0]  latent_out;

  assign {symbol, upper_bound, lower_bound} = select_bounds(c_onehot, c_entries);

  assign frequency   = upper_bound - {1'b0, lower_bound};
  assign slot_excess = {1'b0, c_state[15:0]} - {1'b0, lower_bound};
  assign latent_sum  = {5'd0, symbol} - 10'd16 + {{2{c_offset[7]}}, c_offset};

  always_comb begin
    if ($signed(latent_sum) > 10'sd127) begin
      latent = 8'h7f;
    end else if ($signed(latent_sum) < -10'sd128) begin
      latent = 8'h80;
    end else begin
      latent = latent_sum[7:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Conditioning
  // ---------------------------------------------------------------------------

  if (COND != 0) begin : gen_cond
    logic [6:0]  issue_scale;
    logic [7:0]  row_sum;
    logic [9:0]  fetch_mean;
    logic [10:0] b_offset_total;
    logic [10:0] c_offset_total;
    logic [10:0] latent_total;
    logic [7:0]  unused_latent;

    cond_stage u_cond (
      .clk             (clk),
      .rst_n           (rst_n),
      .image_start     (image_start),
      .cfg_enable      (cfg_cond_en),
      .cfg_mean_shift  (cfg_cond_mean_shift),
      .cfg_scale_shift (cfg_cond_scale_shift),
      .commit          (c_commit),
      .channel         (c_channel),
      .symbol          (symbol),
      .weights         (cond_weights),
      .issue_channel   (issue_channel),
      .issue_ready     (issue_cond_ready),
      .issue_scale     (issue_scale),
      .fetch_channel   (a_channel),
      .fetch_mean      (fetch_mean)
    );

    assign cond_channel  = c_channel;
    assign unused_latent = latent;

    // Row plus scale correction, clamped to 0 to 63
    assign row_sum       = {2'b00, issue_row} + {issue_scale[6], issue_scale};
    assign issue_address = row_sum[7] ? 6'd0 : row_sum[6] ? 6'd63 : row_sum[5:0];

    // The mean correction joins the offset in stage A, so stage C keeps a
    // single add in front of the latent clamp.
    always_ff @(posedge clk) begin
      b_offset_total <= {{3{offset_store[a_channel][7]}}, offset_store[a_channel]} + {fetch_mean[9], fetch_mean};
    end

    always_ff @(posedge stage_clk) begin
      c_offset_total <= b_offset_total;
    end

    assign latent_total = {6'd0, symbol} - 11'd16 + c_offset_total;

    always_comb begin
      if ($signed(latent_total) > 11'sd127) begin
        latent_out = 8'h7f;
      end else if ($signed(latent_total) < -11'sd128) begin
        latent_out = 8'h80;
      end else begin
        latent_out = latent_total[7:0];
      end
    end
  end else begin : gen_no_cond
    assign issue_cond_ready = 1'b1;
    assign issue_address    = issue_row;
    assign latent_out       = latent;
    assign cond_channel     = '0;
  end

  // ---------------------------------------------------------------------------
  // Stage D, frequency times the state high half
  // ---------------------------------------------------------------------------

  logic [16:0] d_frequency;
  logic [16:0] d_slot_excess;
  logic [15:0] d_state_high;
  logic        d_row_last;

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      d_valid <= 1'b0;
    end else if (advance) begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    d_index       <= c_channel[1:0];
    d_row_last    <= c_row_last;
    d_frequency   <= frequency;
    d_slot_excess <= slot_excess;
    d_state_high  <= c_state[31:16];
  end

  logic [31:0] product_sum;
  logic [31:0] product_carry;

  carry_save_multiplier #(
    .IN_WIDTH (17),
    .WIDTH    (32),
    .SIGNED   (1'b0)
  ) u_state_product (
    .multiplicand (d_frequency),
    .multiplier   (d_state_high),
    .addend       ({{15{d_slot_excess[16]}}, d_slot_excess}),
    .sum_row      (product_sum),
    .carry_row    (product_carry)
  );

  // ---------------------------------------------------------------------------
  // Stage E1, state sum and renormalization test
  // ---------------------------------------------------------------------------

  logic        e1_valid;
  logic [1:0]  e1_index;
  logic        e1_row_last;
  logic [31:0] e1_sum;
  logic [31:0] e1_carry;
  logic [31:0] e1_state;

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      e1_valid <= 1'b0;
    end else if (advance) begin
      e1_valid <= d_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    e1_index    <= d_index;
    e1_row_last <= d_row_last;
    e1_sum      <= product_sum;
    e1_carry    <= product_carry;
  end

  assign e1_state = e1_sum + e1_carry;

  // ---------------------------------------------------------------------------
  // Stage E2, renormalization and state write
  // ---------------------------------------------------------------------------

  logic        e2_row_last;
  logic [31:0] e2_state;

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      e2_valid <= 1'b0;
    end else if (advance) begin
      e2_valid <= e1_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    e2_index    <= e1_index;
    e2_row_last <= e1_row_last;
    e2_state    <= e1_state;
    e2_renorm   <= e1_state[31:16] == 16'd0;
  end

  assign state_new = e2_renorm ? {e2_state[15:0], unit_value} : e2_state;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (load_step && load_count[2:1] == 2'(j)) begin
        if (load_count[0]) begin
          state[j][31:16] <= unit_value;
        end else begin
          state[j][15:0] <= unit_value;
        end
      end else if (e2_commit && e2_index == 2'(j)) begin
        state[j] <= state_new;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row sequencing
  // ---------------------------------------------------------------------------

  logic        states_final;
  logic        row_check;
  logic        row_failed;
  logic        drop_open_word;
  logic        drain_word;
  logic        word_ends_row;
  logic        next_row;
  logic [10:0] following_row;

  assign states_final = (state[0] == FINAL_STATE) & (state[1] == FINAL_STATE)
                      & (state[2] == FINAL_STATE) & (state[3] == FINAL_STATE);

  // A row end inside a word drops the rest of that word, and a row end away
  // from a bs_last word drops on up to the next one.
  assign drop_open_word = (phase == ROW_END) & ~abandon & word_open & unit_valid;
  assign drain_word     = (phase == DRAIN) & ~abandon & unit_valid;
  assign drop_word      = drop_open_word | drain_word;

  assign word_ends_row = word_open ? unit_word_last : word_was_last;
  assign row_check     = (phase == ROW_END) & (abandon | ~word_open | unit_valid);
  // An abandoned image still reports a row whose states did not return to
  // the start value, so the stall is not the only trace of a lost row.
  assign row_failed    = abandon ? ~states_final : (row_error | ~states_final | ~word_ends_row);
  assign next_row      = (row_check & (abandon | word_ends_row))
                       | ((phase == DRAIN) & (abandon | (unit_valid & unit_word_last)));

  assign following_row = row_number + 11'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= IDLE;
      row_number <= '0;
      load_count <= '0;
    end else if (image_start) begin
      row_number <= 11'(ROW);
      load_count <= '0;
      if (11'(ROW) < cfg_height) begin
        phase <= LOAD;
      end else begin
        phase <= IDLE;
      end
    end else begin
      case (phase)
        LOAD: begin
          if (load_step) begin
            load_count <= load_count + 3'd1;
            if (load_count == 3'd7) begin
              phase <= RUN;
            end
          end
        end
        RUN: begin
          if (e2_commit && e2_row_last) begin
            phase <= ROW_END;
          end
        end
        ROW_END, DRAIN: begin
          if (next_row && following_row < cfg_height) begin
            phase      <= LOAD;
            row_number <= following_row;
            load_count <= '0;
          end else if (next_row) begin
            phase      <= IDLE;
            row_number <= following_row;
          end else if (row_check) begin
            phase <= DRAIN;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || image_start || next_row) begin
      row_error     <= 1'b0;
      word_open     <= 1'b0;
      word_was_last <= 1'b0;
      stream_done   <= 1'b0;
    end else begin
      if (unit_step && stream_done && !abandon) begin
        row_error <= 1'b1;
      end
      if (take) begin
        word_open     <= ~unit_last_of_word;
        word_was_last <= unit_word_last;
        stream_done   <= unit_last_of_word & unit_word_last;
      end
    end
  end

  assign row_states_ready = phase == RUN;

  // ---------------------------------------------------------------------------
  // Table port
  // ---------------------------------------------------------------------------

  logic table_access;
  logic table_read_pins;
  logic table_access_data;
  logic table_half_pins;
  logic table_half_data;
  logic table_half_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_access      <= 1'b0;
      table_read_pins   <= 1'b0;
      table_access_data <= 1'b0;
      table_read_data   <= 1'b0;
      tbl_ack_dec       <= 1'b0;
    end else begin
      table_access      <= table_hit;
      table_read_pins   <= table_hit & ~tbl_we;
      table_access_data <= table_access;
      table_read_data   <= table_read_pins;
      tbl_ack_dec       <= table_access_data;
    end
  end

  always_ff @(posedge clk) begin
    table_half_pins <= tbl_half;
    table_half_data <= table_half_pins;
    table_half_ack  <= table_half_data;
  end

  assign tbl_rdata_dec = table_half_ack ? c_entries[511:256] : c_entries[255:0];

  // ---------------------------------------------------------------------------
  // Symbol output
  // ---------------------------------------------------------------------------

  logic sym_row_last;

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      sym_valid     <= 1'b0;
      pos_first_sym <= 1'b0;
      pos_done      <= 1'b0;
    end else begin
      sym_valid     <= c_commit;
      pos_first_sym <= c_commit & (c_channel == 5'd0);
      pos_done      <= c_commit & (c_channel == 5'd31);
    end
  end

  always_ff @(posedge clk) begin
    if (c_commit) begin
      sym_channel  <= c_channel;
      sym_latent   <= latent_out;
      sym_row_last <= c_row_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  // The image ends only once both decoders have checked the end of their last
  // rows, so that check never depends on when the output finishes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_done <= 1'b1;
    end else if (image_start) begin
      rows_done <= 11'(ROW) >= cfg_height;
    end else if (row_check && following_row >= cfg_height) begin
      rows_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_sync <= 1'b0;
      starved  <= 1'b0;
    end else begin
      err_sync <= row_check & row_failed;
      starved  <= ~unit_valid & ~abandon & ~rows_done
                & (((phase == LOAD) & ~stream_done) | (e2_valid & e2_renorm & ~stream_done) | (phase == DRAIN));
    end
  end

  // ---------------------------------------------------------------------------
  // Loop measurement
  // ---------------------------------------------------------------------------

  logic        loop_running;
  logic [15:0] loop_count;

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      loop_running <= 1'b0;
      loop_count   <= '0;
    end else if (pos_done && !sym_row_last) begin
      loop_running <= 1'b1;
      loop_count   <= 16'd1;
    end else if (pos_first_sym) begin
      loop_running <= 1'b0;
    end else if (loop_running && loop_count != 16'hffff) begin
      loop_count <= loop_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || loop_clear) begin
      loop_cycles_max <= '0;
    end else if (pos_first_sym && loop_running && loop_count > loop_cycles_max) begin
      loop_cycles_max <= loop_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------------------

  function automatic logic [37:0] select_bounds(input logic [31:0] onehot, input logic [511:0] entries);
    logic [15:0] lower;
    logic [16:0] upper;
    logic [4:0]  index;
    lower = '0;
    upper = {onehot[31], 16'd0};
    index = '0;
    for (int i = 0; i < 32; i++) begin
      lower = lower | (entries[16 * i +: 16] & {16{onehot[i]}});
      index = index | (5'(i) & {5{onehot[i]}});
    end
    for (int i = 0; i < 31; i++) begin
      upper = upper | ({1'b0, entries[16 * (i + 1) +: 16]} & {17{onehot[i]}});
    end
    return {index, upper, lower};
  endfunction

endmodule
