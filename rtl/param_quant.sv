// ============================================================================
// param_quant.sv  Mean offset and CDF row quantizer, four-stage pipeline
// ============================================================================

module param_quant (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [15:0]   cfg_mean_mult,
  input  logic [4:0]    cfg_mean_shift,
  input  logic [4:0]    cfg_scale_shift,
  input  logic [1007:0] cfg_thr,
  input  logic [2:0]    l2_valid,
  input  logic          l2_row,
  input  logic [5:0]    l2_index0,
  input  logic [5:0]    l2_index1,
  input  logic [5:0]    l2_index2,
  input  logic [31:0]   l2_sum0,
  input  logic [31:0]   l2_sum1,
  input  logic [31:0]   l2_sum2,
  output logic [2:0]    pq_valid,
  output logic          pq_row,
  output logic [4:0]    pq_channel0,
  output logic [4:0]    pq_channel1,
  output logic [4:0]    pq_channel2,
  output logic [2:0]    pq_is_scale,
  output logic [7:0]    pq_value0,
  output logic [7:0]    pq_value1,
  output logic [7:0]    pq_value2
);

  localparam int LANES      = 3;
  localparam int THRESHOLDS = 63;

  // ---------------------------------------------------------------------------
  // Control pipeline
  // ---------------------------------------------------------------------------

  logic [5:0]  l2_index [LANES];
  logic [31:0] l2_sum   [LANES];

  assign l2_index[0] = l2_index0;
  assign l2_index[1] = l2_index1;
  assign l2_index[2] = l2_index2;
  assign l2_sum[0]   = l2_sum0;
  assign l2_sum[1]   = l2_sum1;
  assign l2_sum[2]   = l2_sum2;

  logic [LANES-1:0] stage_valid [3];
  logic             stage_row   [3];
  logic [5:0]       stage_index [3][LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[0] <= '0;
      stage_valid[1] <= '0;
      stage_valid[2] <= '0;
      pq_valid       <= '0;
    end else begin
      stage_valid[0] <= l2_valid;
      stage_valid[1] <= stage_valid[0];
      stage_valid[2] <= stage_valid[1];
      pq_valid       <= stage_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    stage_row[0] <= l2_row;
    stage_row[1] <= stage_row[0];
    stage_row[2] <= stage_row[1];
    pq_row       <= stage_row[2];
    for (int lane = 0; lane < LANES; lane++) begin
      stage_index[0][lane] <= l2_index[lane];
      stage_index[1][lane] <= stage_index[0][lane];
      stage_index[2][lane] <= stage_index[1][lane];
    end
  end

  // ---------------------------------------------------------------------------
  // Shared constants
  // ---------------------------------------------------------------------------

  logic [47:0] rounding_row;
  logic [15:0] threshold [THRESHOLDS];

  assign rounding_row = (cfg_mean_shift == 5'd0) ? 48'd0 : (48'd1 << (cfg_mean_shift - 5'd1));

  for (genvar t = 0; t < THRESHOLDS; t++) begin : g_threshold
    assign threshold[t] = cfg_thr[16 * t +: 16];
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [7:0] lane_value [LANES];

  // Lane 0 carries only means and lane 1 only scales, so each builds one half.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam bit MEANS  = lane != 1;
    localparam bit SCALES = lane != 0;

    logic [7:0] offset;
    logic [5:0] cdf_row;

    if (MEANS) begin : g_mean

      // Stage 1: mean product as carry-save rows with the rounding term
      logic [47:0] mean_sum_next;
      logic [47:0] mean_carry_next;
      logic [47:0] mean_sum;
      logic [47:0] mean_carry;

      carry_save_multiplier #(
        .IN_WIDTH (32),
        .WIDTH    (48),
        .SIGNED   (1'b1)
      ) u_mean_product (
        .multiplicand (l2_sum[lane]),
        .multiplier   (cfg_mean_mult),
        .addend       (rounding_row),
        .sum_row      (mean_sum_next),
        .carry_row    (mean_carry_next)
      );

      always_ff @(posedge clk) begin
        mean_sum   <= mean_sum_next;
        mean_carry <= mean_carry_next;
      end

      // Stage 2: product
      logic [47:0] mean_product;

      always_ff @(posedge clk) begin
        mean_product <= mean_sum + mean_carry;
      end

      // Stage 3: shift and saturate
      logic [47:0] mean_shifted;
      logic        mean_in_range;

      assign mean_shifted  = $signed(mean_product) >>> cfg_mean_shift;
      assign mean_in_range = (mean_shifted[47:7] == '0) | (mean_shifted[47:7] == '1);

      always_ff @(posedge clk) begin
        offset <= mean_in_range ? mean_shifted[7:0] : {mean_shifted[47], {7{~mean_shifted[47]}}};
      end

    end else begin : g_no_mean
      assign offset = '0;
    end

    if (SCALES) begin : g_scale

      // Stage 1: scale shift and clamp
      logic [31:0] scale_shifted;
      logic        scale_in_range;
      logic [15:0] scale_clamped;
      logic [15:0] scale_value;

      assign scale_shifted  = $signed(l2_sum[lane]) >>> cfg_scale_shift;
      assign scale_in_range = (scale_shifted[31:15] == '0) | (scale_shifted[31:15] == '1);
      assign scale_clamped  = scale_in_range ? scale_shifted[15:0] : {scale_shifted[31], {15{~scale_shifted[31]}}};

      always_ff @(posedge clk) begin
        scale_value <= scale_clamped;
      end

      // Stage 2: threshold compares
      logic [THRESHOLDS-1:0] at_or_above;

      always_ff @(posedge clk) begin
        for (int t = 0; t < THRESHOLDS; t++) begin
          at_or_above[t] <= $signed(scale_value) >= $signed(threshold[t]);
        end
      end

      // Stage 3: partial counts of 16 compares
      logic [4:0]  partial_count      [4];
      logic [4:0]  partial_count_next [4];
      logic [63:0] compare_bits;

      assign compare_bits = {1'b0, at_or_above};

      for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
        assign partial_count_next[quarter] = count_ones(compare_bits[16 * quarter +: 16]);
      end

      always_ff @(posedge clk) begin
        for (int quarter = 0; quarter < 4; quarter++) begin
          partial_count[quarter] <= partial_count_next[quarter];
        end
      end

      assign cdf_row = 6'(partial_count[0] + partial_count[1]) + 6'(partial_count[2] + partial_count[3]);

    end else begin : g_no_scale
      assign cdf_row = '0;
    end

    // Stage 4: result select
    always_ff @(posedge clk) begin
      if (!SCALES) begin
        lane_value[lane] <= offset;
      end else if (!MEANS) begin
        lane_value[lane] <= {2'b00, cdf_row};
      end else begin
        lane_value[lane] <= stage_index[2][lane][0] ? {2'b00, cdf_row} : offset;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    pq_channel0 <= stage_index[2][0][5:1];
    pq_channel1 <= stage_index[2][1][5:1];
    pq_channel2 <= stage_index[2][2][5:1];
    pq_is_scale <= {stage_index[2][2][0], 1'b1, 1'b0};
  end

  assign pq_value0 = lane_value[0];
  assign pq_value1 = lane_value[1];
  assign pq_value2 = lane_value[2];

  // ---------------------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------------------

  // Pairwise adder tree, kept explicit so that synthesis sees a balanced count
  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [1:0] pairs   [8];
    logic [2:0] fours   [4];
    logic [3:0] eights  [2];
    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, bits[2 * i]} + {1'b0, bits[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      fours[i] = {1'b0, pairs[2 * i]} + {1'b0, pairs[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      eights[i] = {1'b0, fours[2 * i]} + {1'b0, fours[2 * i + 1]};
    end
    return {1'b0, eights[0]} + {1'b0, eights[1]};
  endfunction

endmodule
