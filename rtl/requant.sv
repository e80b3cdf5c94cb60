// ============================================================================
// requant.sv  Requantization of finished sums, feature and hidden registers
// ============================================================================

module requant #(
  parameter int CLUSTERS = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [4:0]               cfg_ctx_shift,
  input  logic [4:0]               cfg_l1_shift,
  input  logic [CLUSTERS-1:0]      in_valid,
  input  logic [CLUSTERS-1:0]      in_layer,
  input  logic                     in_row,
  input  logic [4*CLUSTERS-1:0]    in_index,
  input  logic [32*CLUSTERS-1:0]   in_sum,
  input  logic [16*CLUSTERS-1:0]   in_mult,
  output logic [127:0]             feat_upper,
  output logic [127:0]             feat_lower,
  output logic [127:0]             hid_upper,
  output logic [127:0]             hid_lower
);

  localparam int STAGES = 3;

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------

  logic [CLUSTERS-1:0] stage_valid [STAGES];
  logic [CLUSTERS-1:0] stage_layer [STAGES];
  logic                stage_row   [STAGES];
  logic [3:0]          stage_index [STAGES][CLUSTERS];
  logic [4:0]          stage_shift [STAGES][CLUSTERS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        stage_valid[s] <= '0;
      end
    end else begin
      stage_valid[0] <= in_valid;
      for (int s = 1; s < STAGES; s++) begin
        stage_valid[s] <= stage_valid[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_layer[0] <= in_layer;
    stage_row[0]   <= in_row;
    for (int k = 0; k < CLUSTERS; k++) begin
      stage_index[0][k] <= in_index[4 * k +: 4];
      stage_shift[0][k] <= in_layer[k] ? cfg_l1_shift : cfg_ctx_shift;
    end
    for (int s = 1; s < STAGES; s++) begin
      stage_layer[s] <= stage_layer[s - 1];
      stage_row[s]   <= stage_row[s - 1];
      stage_index[s] <= stage_index[s - 1];
      stage_shift[s] <= stage_shift[s - 1];
    end
  end

  // --------------------------------------------------------------------------
  // Product rows
  // --------------------------------------------------------------------------

  // A negative sum enters as zero. The multiplier is unsigned, so a negative
  // sum gives a product of at most zero, which clamps to zero like a zero one.
  logic [30:0] magnitude      [CLUSTERS];
  logic [4:0]  entry_shift    [CLUSTERS];
  logic [47:0] rounding       [CLUSTERS];
  logic [47:0] row_sum_next   [CLUSTERS];
  logic [47:0] row_carry_next [CLUSTERS];
  logic [47:0] row_sum        [CLUSTERS];
  logic [47:0] row_carry      [CLUSTERS];

  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      magnitude[k]   = in_sum[32 * k + 31] ? '0 : in_sum[32 * k +: 31];
      entry_shift[k] = in_layer[k] ? cfg_l1_shift : cfg_ctx_shift;
      rounding[k]    = '0;
      if (entry_shift[k] != 5'd0) begin
        rounding[k][6'(entry_shift[k]) - 6'd1] = 1'b1;
      end
    end
  end

  for (genvar k = 0; k < CLUSTERS; k++) begin : g_product
    carry_save_multiplier #(
      .IN_WIDTH (31),
      .WIDTH    (48),
      .SIGNED   (1'b0)
    ) u_product (
      .multiplicand (magnitude[k]),
      .multiplier   (in_mult[16 * k +: 16]),
      .addend       (rounding[k]),
      .sum_row      (row_sum_next[k]),
      .carry_row    (row_carry_next[k])
    );
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CLUSTERS; k++) begin
      row_sum[k]   <= row_sum_next[k];
      row_carry[k] <= row_carry_next[k];
    end
  end

  // --------------------------------------------------------------------------
  // Rounded product
  // --------------------------------------------------------------------------

  logic [47:0] rounded [CLUSTERS];

  always_ff @(posedge clk) begin
    for (int k = 0; k < CLUSTERS; k++) begin
      rounded[k] <= row_sum[k] + row_carry[k];
    end
  end

  // --------------------------------------------------------------------------
  // Shift and clamp
  // --------------------------------------------------------------------------

  logic [47:0] shifted      [CLUSTERS];
  logic [6:0]  clamped_next [CLUSTERS];
  logic [6:0]  clamped      [CLUSTERS];

  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      shifted[k]      = rounded[k] >> stage_shift[1][k];
      clamped_next[k] = (shifted[k][47:7] != '0) ? 7'd127 : shifted[k][6:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CLUSTERS; k++) begin
      clamped[k] <= clamped_next[k];
    end
  end

  // --------------------------------------------------------------------------
  // Feature and hidden registers
  // --------------------------------------------------------------------------

  // Banks in the order feat_upper, feat_lower, hid_upper, hid_lower. Bit 7 of
  // a result is always zero and is not stored.
  logic [6:0] result [4][16];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar byte_index = 0; byte_index < 16; byte_index++) begin : g_byte
      logic       byte_load;
      logic [6:0] byte_data;
      logic [6:0] byte_value;

      always_comb begin
        byte_load = 1'b0;
        byte_data = '0;
        for (int k = 0; k < CLUSTERS; k++) begin
          if (stage_valid[2][k] && {stage_layer[2][k], stage_row[2]} == 2'(bank) && stage_index[2][k] == 4'(byte_index)) begin
            byte_load = 1'b1;
            byte_data = byte_data | clamped[k];
          end
        end
      end

      always_ff @(posedge clk) begin
        if (byte_load) begin
          byte_value <= byte_data;
        end
      end

      assign result[bank][byte_index] = byte_value;
    end
  end

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      feat_upper[8 * b +: 8] = {1'b0, result[0][b]};
      feat_lower[8 * b +: 8] = {1'b0, result[1][b]};
      hid_upper[8 * b +: 8]  = {1'b0, result[2][b]};
      hid_lower[8 * b +: 8]  = {1'b0, result[3][b]};
    end
  end

endmodule
