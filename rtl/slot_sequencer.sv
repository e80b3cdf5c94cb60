// ============================================================================
// slot_sequencer.sv  Period and slot sequencing of one row engine
// ============================================================================

module slot_sequencer #(
  parameter int ROW   = 0,
  parameter int SLOTS = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [8:0]  cfg_width,
  input  logic [10:0] cfg_height,
  input  logic        image_start,

  input  logic        phase_match,
  output logic        issue,
  output logic [5:0]  slot,
  output logic        p_valid,
  output logic        n_valid,
  output logic        hp_pop_slot,

  input  logic        sym_valid,
  input  logic        pos_done,
  input  logic        window_ready,
  input  logic        write_idle,
  input  logic        hp_avail,
  output logic        hp_wait,

  output logic        shift,
  output logic        shift_write,
  output logic [7:0]  shift_x,
  output logic [18:0] shift_index,
  output logic [7:0]  p_x,
  output logic [7:0]  n_x,

  output logic        load_start,
  output logic [10:0] load_row,
  output logic [7:0]  load_x,
  output logic [18:0] load_index,

  output logic        done
);

  localparam logic [5:0] LAST_SLOT = 6'(SLOTS - 1);

  // --------------------------------------------------------------------------
  // Wait codes of the next slot
  // --------------------------------------------------------------------------

  logic       code_hp_wait;
  logic       code_hp_pop;
  logic       code_above_last;
  logic       code_group_wait;
  logic [2:0] code_group;
  logic       rom_hp_wait;
  logic       rom_hp_pop;
  logic       rom_above_last;
  logic       rom_group_wait;
  logic [2:0] rom_group;

  logic [383:0] unused_operands;
  logic [5:0]   unused_valid;
  logic [11:0]  unused_kind;
  logic [5:0]   unused_next;
  logic [5:0]   unused_first;
  logic [5:0]   unused_last;
  logic [35:0]  unused_index;
  logic [17:0]  unused_local;

  slot_program u_codes (
    .slot        (slot),
    .vectors     ('0),
    .operands    (unused_operands),
    .valid       (unused_valid),
    .kind        (unused_kind),
    .next        (unused_next),
    .first       (unused_first),
    .last        (unused_last),
    .index       (unused_index),
    .local_index (unused_local),
    .hp_wait     (rom_hp_wait),
    .hp_pop      (rom_hp_pop),
    .above_last  (rom_above_last),
    .group_wait  (rom_group_wait),
    .group       (rom_group)
  );

  // A row issues at most every other cycle, so the code registered one cycle
  // after a slot change is in place before the next issue.
  always_ff @(posedge clk) begin
    code_hp_wait    <= rom_hp_wait;
    code_hp_pop     <= rom_hp_pop;
    code_above_last <= rom_above_last;
    code_group_wait <= rom_group_wait;
    code_group      <= rom_group;
  end

  // --------------------------------------------------------------------------
  // Position feed
  // --------------------------------------------------------------------------

  logic        feed_valid;
  logic [10:0] feed_row;
  logic [7:0]  feed_x;
  logic [18:0] feed_index;
  logic        feed_row_end;
  logic        chain;

  logic        cur_p_valid;
  logic        cur_n_valid;
  logic [10:0] cur_n_row;
  logic [7:0]  cur_n_x;
  logic [18:0] cur_n_index;
  logic [7:0]  cur_p_x;
  logic [18:0] cur_p_index;

  logic        next_p_valid;
  logic        next_n_valid;
  logic [7:0]  next_p_x;
  logic [18:0] next_p_index;
  logic [10:0] next_n_row;
  logic [7:0]  next_n_x;
  logic [18:0] next_n_index;

  assign feed_row_end = feed_x == 8'(cfg_width - 9'd1);

  // Rows chain without a gap from a width of ten on.
  assign chain = feed_valid & (~cur_n_valid | (feed_row == cur_n_row) | (cfg_width >= 9'd10));

  // --------------------------------------------------------------------------
  // Period state
  // --------------------------------------------------------------------------

  logic        between;
  logic        settle;
  logic        shifted;
  logic        closing_valid;
  logic [7:0]  closing_x;
  logic [18:0] closing_index;
  logic        closing_done;
  logic [5:0]  decoded;
  logic        ready_slot;
  logic        ready_start;
  logic        wrap;

  // A period closes once its last slot has read its operands, its position has
  // decoded and the position before it is written. The finished position then
  // moves into the write register.
  assign shift       = between & ~shifted & ~settle & (~closing_valid | closing_done) & write_idle & ~done;
  assign shift_write = closing_valid;
  assign shift_x     = closing_x;
  assign shift_index = closing_index;

  assign ready_start = between & (shifted | shift) & (~next_n_valid | window_ready) & ~done;
  assign ready_slot  = ~between
                     & (~code_group_wait | ~cur_p_valid | ~cur_n_valid | (decoded[5:2] > {1'b0, code_group}))
                     & (~code_hp_wait | ~cur_n_valid | hp_avail);
  assign issue       = phase_match & (between ? ready_start & (next_p_valid | next_n_valid) : ready_slot);
  assign wrap        = issue & ~between & (slot == LAST_SLOT);

  assign p_valid     = between ? next_p_valid : cur_p_valid;
  assign n_valid     = between ? next_n_valid : cur_n_valid;
  assign hp_pop_slot = ~between & code_hp_pop & cur_n_valid;
  assign hp_wait     = ~between & code_hp_wait & cur_n_valid & ~hp_avail;
  assign p_x         = cur_p_x;
  assign n_x         = cur_n_x;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      between       <= 1'b1;
      settle        <= 1'b0;
      shifted       <= 1'b1;
      closing_valid <= 1'b0;
      closing_done  <= 1'b0;
      done          <= 1'b1;
      slot          <= '0;
      decoded       <= '0;
      feed_valid    <= 1'b0;
      next_p_valid  <= 1'b0;
      next_n_valid  <= 1'b0;
      cur_p_valid   <= 1'b0;
      cur_n_valid   <= 1'b0;
      load_start    <= 1'b0;
    end else if (image_start) begin
      between       <= 1'b1;
      settle        <= 1'b0;
      shifted       <= 1'b0;
      closing_valid <= 1'b0;
      closing_done  <= 1'b0;
      done          <= 1'b0;
      slot          <= '0;
      decoded       <= '0;
      cur_p_valid   <= 1'b0;
      cur_n_valid   <= 1'b0;
      next_p_valid  <= 1'b0;
      next_n_valid  <= cfg_height > 11'(ROW);
      feed_valid    <= (cfg_height > 11'(ROW)) & ((cfg_width > 9'd1) | (cfg_height > 11'(ROW + 2)));
      load_start    <= cfg_height > 11'(ROW);
    end else begin
      settle     <= wrap;
      load_start <= issue & ~between & code_above_last & chain;

      if (pos_done) begin
        closing_done <= 1'b1;
      end

      if (shift) begin
        shifted <= 1'b1;
      end

      if (sym_valid) begin
        decoded <= decoded + 6'd1;
      end

      if (between && !next_p_valid && !next_n_valid && shifted && write_idle) begin
        done <= 1'b1;
      end

      if (issue && between) begin
        between      <= 1'b0;
        slot         <= 6'd1;
        cur_p_valid  <= next_p_valid;
        cur_n_valid  <= next_n_valid;
        decoded      <= '0;
        closing_done <= 1'b0;
      end else if (wrap) begin
        between       <= 1'b1;
        shifted       <= 1'b0;
        slot          <= '0;
        closing_valid <= cur_p_valid;
        next_p_valid  <= cur_n_valid;
        next_n_valid  <= chain;
      end else if (issue) begin
        slot <= slot + 6'd1;
      end

      if (wrap && chain) begin
        feed_valid <= (feed_row_end ? (feed_row + 11'd2 < cfg_height) : 1'b1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Positions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (image_start) begin
      next_n_row   <= 11'(ROW);
      next_n_x     <= '0;
      next_n_index <= '0;
      feed_row     <= (cfg_width == 9'd1) ? 11'(ROW + 2) : 11'(ROW);
      feed_x       <= (cfg_width == 9'd1) ? 8'd0 : 8'd1;
      feed_index   <= 19'd1;
      load_row     <= 11'(ROW);
      load_x       <= '0;
      load_index   <= '0;
    end else begin
      if (issue && between) begin
        cur_p_x     <= next_p_x;
        cur_p_index <= next_p_index;
        cur_n_row   <= next_n_row;
        cur_n_x     <= next_n_x;
        cur_n_index <= next_n_index;
      end
      if (wrap) begin
        closing_x     <= cur_p_x;
        closing_index <= cur_p_index;
        next_p_x      <= cur_n_x;
        next_p_index  <= cur_n_index;
        next_n_row    <= feed_row;
        next_n_x      <= feed_x;
        next_n_index  <= feed_index;
      end
      if (wrap && chain) begin
        feed_row   <= feed_row_end ? feed_row + 11'd2 : feed_row;
        feed_x     <= feed_row_end ? 8'd0 : feed_x + 8'd1;
        feed_index <= feed_index + 19'd1;
      end
      if (issue && !between && code_above_last) begin
        load_row   <= feed_row;
        load_x     <= feed_x;
        load_index <= feed_index;
      end
    end
  end

endmodule
