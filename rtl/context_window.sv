// ============================================================================
// context_window.sv  Causal taps of one row engine and their loader
// ============================================================================

module context_window #(
  parameter int ROW = 0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [8:0]    cfg_width,
  input  logic          image_start,

  input  logic          shift,
  input  logic          shift_write,
  input  logic [7:0]    shift_x,
  input  logic [18:0]   shift_index,
  input  logic [7:0]    p_x,
  input  logic [7:0]    n_x,

  input  logic          load_start,
  input  logic [10:0]   load_row,
  input  logic [7:0]    load_x,
  input  logic [18:0]   load_index,
  output logic          window_ready,
  output logic          other_wait,

  input  logic          sym_valid,
  input  logic [4:0]    sym_channel,
  input  logic [7:0]    sym_latent,

  output logic          read_req,
  output logic [7:0]    read_col,
  output logic          read_zero,
  input  logic          read_grant,
  input  logic          push_valid,
  input  logic [255:0]  push_even,
  input  logic [255:0]  push_odd,

  output logic          write_req,
  output logic [7:0]    write_col,
  output logic [255:0]  write_data,
  input  logic          write_grant,
  output logic          write_idle,
  output logic [18:0]   written,

  input  logic [18:0]   other_written,
  input  logic [18:0]   out_sent,

  output logic [3071:0] vectors
);

  localparam int COLUMNS = 5;

  // --------------------------------------------------------------------------
  // Loader
  // --------------------------------------------------------------------------

  // Each column pushed into the window waits until both of its rows are in the
  // line buffer. Indexes count positions of one row parity from the image start.
  logic               loading;
  logic signed [9:0]  load_col;
  logic signed [9:0]  load_end;
  logic               far_exists;
  logic               near_exists;
  logic signed [20:0] far_index;
  logic signed [20:0] near_index;
  logic [2:0]         outstanding;
  logic               held_valid;
  logic [10:0]        held_row;
  logic [7:0]         held_x;
  logic               next_in_row;
  logic signed [20:0] start_offset;

  logic               column_outside;
  logic               far_zero;
  logic               near_zero;
  logic               far_ready;
  logic               near_ready;
  logic               pushed;

  assign next_in_row  = held_valid & (load_row == held_row) & (load_x == held_x + 8'd1);
  assign start_offset = next_in_row ? 21'sd2 : -21'sd2;

  assign column_outside = (load_col < 0) | (load_col >= $signed({1'b0, cfg_width}));
  assign far_zero       = column_outside | ~far_exists;
  assign near_zero      = column_outside | ~near_exists;
  assign far_ready      = far_zero | ($signed({2'b0, written}) > far_index);

  // For narrow images the next pair's upper row starts only once the whole
  // lower row above it is in the line buffer.
  if (ROW == 0) begin : g_pair_wait
    logic signed [20:0] near_row_end;

    always_ff @(posedge clk) begin
      if (load_start) begin
        near_row_end <= $signed({2'b0, load_index}) - $signed({13'b0, load_x}) - 21'sd1;
      end
    end

    assign near_ready = near_zero | ((cfg_width < 9'd10) ? ($signed({2'b0, other_written}) > near_row_end)
                                                         : ($signed({2'b0, other_written}) > near_index));
  end else begin : g_column_wait
    assign near_ready = near_zero | ($signed({2'b0, other_written}) > near_index);
  end

  assign read_req   = loading & far_ready & near_ready;
  assign other_wait = loading & ~near_ready;
  assign read_col   = load_col[7:0];
  assign read_zero  = far_zero & near_zero;
  assign pushed     = read_req & read_grant;

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      loading      <= 1'b0;
      held_valid   <= 1'b0;
      outstanding  <= '0;
      window_ready <= 1'b0;
    end else begin
      if (load_start) begin
        loading      <= 1'b1;
        held_valid   <= 1'b1;
        window_ready <= 1'b0;
      end else if (pushed && load_col == load_end) begin
        loading <= 1'b0;
      end
      outstanding <= outstanding + {2'd0, pushed} - {2'd0, push_valid};
      if (!loading && !load_start && outstanding == 3'd1 && push_valid) begin
        window_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      held_row     <= load_row;
      held_x       <= load_x;
      load_end     <= $signed({2'b0, load_x}) + 10'sd2;
      load_col     <= $signed({2'b0, load_x}) + 10'(start_offset);
      far_exists   <= load_row >= 11'd2;
      near_exists  <= load_row >= 11'd1;
      far_index    <= $signed({2'b0, load_index}) - $signed({12'b0, cfg_width}) + start_offset;
      if (ROW == 0) begin
        near_index <= $signed({2'b0, load_index}) - $signed({12'b0, cfg_width}) + start_offset;
      end else begin
        near_index <= $signed({2'b0, load_index}) + start_offset;
      end
    end else if (pushed) begin
      load_col   <= load_col + 10'sd1;
      far_index  <= far_index + 21'sd1;
      near_index <= near_index + 21'sd1;
    end
  end

  // --------------------------------------------------------------------------
  // Window columns
  // --------------------------------------------------------------------------

  logic         zero_far_pins;
  logic         zero_near_pins;
  logic         zero_far_data;
  logic         zero_near_data;
  logic [255:0] far_data;
  logic [255:0] near_data;
  logic [255:0] far_column  [COLUMNS];
  logic [255:0] near_column [COLUMNS];
  logic         window_clk;

  always_ff @(posedge clk) begin
    zero_far_pins  <= far_zero;
    zero_near_pins <= near_zero;
    zero_far_data  <= zero_far_pins;
    zero_near_data <= zero_near_pins;
  end

  if (ROW == 0) begin : g_upper_rows
    assign far_data  = zero_far_data ? '0 : push_even;
    assign near_data = zero_near_data ? '0 : push_odd;
  end else begin : g_lower_rows
    assign far_data  = zero_far_data ? '0 : push_odd;
    assign near_data = zero_near_data ? '0 : push_even;
  end

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (push_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int j = 0; j < COLUMNS - 1; j++) begin
      far_column[j]  <= far_column[j + 1];
      near_column[j] <= near_column[j + 1];
    end
    far_column[COLUMNS - 1]  <= far_data;
    near_column[COLUMNS - 1] <= near_data;
  end

  // --------------------------------------------------------------------------
  // Same-row latents
  // --------------------------------------------------------------------------

  logic [255:0] current;
  logic [255:0] previous;
  logic [31:0]  older;
  logic         shift_clk;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 32; c++) begin
      if (sym_valid && sym_channel == 5'(c)) begin
        current[8 * c +: 8] <= sym_latent;
      end
    end
  end

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    previous <= current;
    older    <= previous[255:224];
  end

  // --------------------------------------------------------------------------
  // Line buffer write of the finished position
  // --------------------------------------------------------------------------

  logic        write_pending;
  logic [18:0] write_index;

  assign write_data = previous;
  assign write_idle = ~write_pending;
  assign write_req  = write_pending & ({1'b0, out_sent} + {11'd0, cfg_width} > {1'b0, write_index});

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      write_pending <= 1'b0;
      written       <= '0;
    end else begin
      if (shift && shift_write) begin
        write_pending <= 1'b1;
      end else if (write_grant) begin
        write_pending <= 1'b0;
      end
      if (write_grant) begin
        written <= written + 19'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift && shift_write) begin
      write_col   <= shift_x;
      write_index <= shift_index;
    end
  end

  // --------------------------------------------------------------------------
  // Operand vectors
  // --------------------------------------------------------------------------

  logic [255:0] tap [10];
  logic [31:0]  next_left;
  logic [31:0]  next_right;

  always_comb begin
    for (int j = 0; j < COLUMNS; j++) begin
      tap[j]           = far_column[j];
      tap[COLUMNS + j] = near_column[j];
    end
    next_left  = (n_x < 8'd2) ? '0 : 32'hffff_ffff;
    next_right = (n_x < 8'd1) ? '0 : 32'hffff_ffff;
  end

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      for (int n = 0; n < COLUMNS; n++) begin
        vectors[64 * (5 * g + n) +: 64] = {tap[2 * n + 1][32 * g +: 32], tap[2 * n][32 * g +: 32]};
      end
    end
    for (int g = 0; g < 7; g++) begin
      vectors[64 * (40 + g) +: 64] = {current[32 * g +: 32] & next_right, previous[32 * g +: 32] & next_left};
    end
    vectors[64 * 47 +: 64] = {(p_x < 8'd1) ? 32'd0 : previous[255:224], (p_x < 8'd2) ? 32'd0 : older};
  end

endmodule
