// ============================================================================
// cond_stage.sv  Channel-group conditioning of one row decoder
// ============================================================================

module cond_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        image_start,
  input  logic        cfg_enable,
  input  logic [4:0]  cfg_mean_shift,
  input  logic [4:0]  cfg_scale_shift,

  input  logic        commit,
  input  logic [4:0]  channel,
  input  logic [4:0]  symbol,
  input  logic [63:0] weights,

  input  logic [4:0]  issue_channel,
  output logic        issue_ready,
  output logic [6:0]  issue_scale,

  input  logic [4:0]  fetch_channel,
  output logic [9:0]  fetch_mean
);

  localparam int MEMBERS = 4;
  localparam int TERMS   = 2 * MEMBERS;

  // --------------------------------------------------------------------------
  // Shifts and rounding
  // --------------------------------------------------------------------------

  // Shifts above 15 act as 15, because every sum in range then rounds to 0.
  logic [3:0]  mean_shift;
  logic [3:0]  scale_shift;
  logic [15:0] mean_round;
  logic [15:0] scale_round;

  assign mean_shift  = (cfg_mean_shift > 5'd15) ? 4'd15 : cfg_mean_shift[3:0];
  assign scale_shift = (cfg_scale_shift > 5'd15) ? 4'd15 : cfg_scale_shift[3:0];
  assign mean_round  = (mean_shift == 4'd0) ? 16'd0 : 16'd1 << (mean_shift - 4'd1);
  assign scale_round = (scale_shift == 4'd0) ? 16'd0 : 16'd1 << (scale_shift - 4'd1);

  // --------------------------------------------------------------------------
  // Residual and its weights
  // --------------------------------------------------------------------------

  // Group 7 corrects nothing, so its symbols add no terms.
  logic        residual_valid;
  logic [4:0]  residual;
  logic        residual_last;
  logic [2:0]  residual_group;
  logic [63:0] residual_weights;

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      residual_valid <= 1'b0;
    end else begin
      residual_valid <= commit & cfg_enable & (channel[4:2] != 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    residual         <= {~symbol[4], symbol[3:0]};
    residual_last    <= channel[1:0] == 2'd3;
    residual_group   <= channel[4:2] + 3'd1;
    residual_weights <= weights;
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  // The terms are packed, because synthesis widens an unpacked array of
  // registers into memory words and the netlist then names each bit by word.
  logic                   product_valid;
  logic                   product_last;
  logic [2:0]             product_group;
  logic [TERMS-1:0][12:0] product;

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= residual_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_last  <= residual_last;
    product_group <= residual_group;
    for (int j = 0; j < TERMS; j++) begin
      product[j] <= 13'($signed(residual_weights[8 * j +: 8]) * $signed(residual));
    end
  end

  // --------------------------------------------------------------------------
  // Sums
  // --------------------------------------------------------------------------

  // Term j is the mean (even j) or scale (odd j) of member j >> 1. A cleared
  // sum starts at its rounding constant, so a completed sum is already rounded
  // before the shift.
  logic                   group_complete;
  logic [TERMS-1:0][15:0] sum;
  logic [15:0]            complete [TERMS];
  logic [15:0]            shifted  [TERMS];

  assign group_complete = product_valid & product_last;

  always_comb begin
    for (int j = 0; j < TERMS; j++) begin
      complete[j] = sum[j] + {{3{product[j][12]}}, product[j]};
      shifted[j]  = $signed(complete[j]) >>> ((j & 1) != 0 ? scale_shift : mean_shift);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < TERMS; j++) begin
      if (!rst_n || image_start || group_complete) begin
        sum[j] <= ((j & 1) != 0) ? scale_round : mean_round;
      end else if (product_valid) begin
        sum[j] <= complete[j];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Corrections
  // --------------------------------------------------------------------------

  logic [9:0] mean  [MEMBERS];
  logic [6:0] scale [MEMBERS];

  always_comb begin
    for (int m = 0; m < MEMBERS; m++) begin
      mean[m]  = saturate_mean(shifted[2 * m]);
      scale[m] = saturate_scale(shifted[2 * m + 1]);
    end
  end

  // The corrections of a group are held until its last channel has left
  // stage C, so a channel issued again after a stall still finds them.
  logic       held_valid;
  logic [2:0] held_group;
  logic [9:0] held_mean  [MEMBERS];
  logic [6:0] held_scale [MEMBERS];

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      held_valid <= 1'b0;
    end else if (group_complete) begin
      held_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (group_complete) begin
      held_group <= product_group;
      for (int m = 0; m < MEMBERS; m++) begin
        held_mean[m]  <= mean[m];
        held_scale[m] <= scale[m];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue and fetch
  // --------------------------------------------------------------------------

  // Channels issue in order, so only the first channel of a group can issue in
  // the cycle in which its sums complete, and the bypass carries member 0 alone.
  logic [2:0] issue_group;
  logic       issue_plain;
  logic       issue_bypass;
  logic       fetch_plain;

  assign issue_group  = issue_channel[4:2];
  assign issue_plain  = ~cfg_enable | (issue_group == 3'd0);
  assign issue_bypass = group_complete & (product_group == issue_group);
  assign issue_ready  = issue_plain | issue_bypass | (held_valid & (held_group == issue_group));
  assign issue_scale  = issue_plain  ? 7'd0
                      : issue_bypass ? scale[0]
                      : held_scale[issue_channel[1:0]];

  assign fetch_plain = ~cfg_enable | (fetch_channel[4:2] == 3'd0);
  assign fetch_mean  = fetch_plain ? 10'd0 : held_mean[fetch_channel[1:0]];

  // --------------------------------------------------------------------------
  // Functions
  // --------------------------------------------------------------------------

  function automatic logic [9:0] saturate_mean(input logic [15:0] value);
    if ($signed(value) > 16'sd511) begin
      return 10'h1ff;
    end else if ($signed(value) < -16'sd512) begin
      return 10'h200;
    end
    return value[9:0];
  endfunction

  function automatic logic [6:0] saturate_scale(input logic [15:0] value);
    if ($signed(value) > 16'sd63) begin
      return 7'h3f;
    end else if ($signed(value) < -16'sd64) begin
      return 7'h40;
    end
    return value[6:0];
  endfunction

endmodule
