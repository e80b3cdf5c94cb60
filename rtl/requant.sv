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
  // Nibble products
  // --------------------------------------------------------------------------

  logic [35:0] nibble_product [CLUSTERS][4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < CLUSTERS; k++) begin
      for (int i = 0; i < 4; i++) begin
        nibble_product[k][i] <= 36'($signed(in_sum[32 * k +: 32]) * $signed({1'b0, in_mult[16 * k + 4 * i +: 4]}));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Byte products
  // --------------------------------------------------------------------------

  logic [39:0] byte_product [CLUSTERS][2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < CLUSTERS; k++) begin
      for (int i = 0; i < 2; i++) begin
        byte_product[k][i] <= {{4{nibble_product[k][2 * i][35]}}, nibble_product[k][2 * i]}
                            + {nibble_product[k][2 * i + 1], 4'd0};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Product with rounding
  // --------------------------------------------------------------------------

  logic [48:0] round_bit [CLUSTERS];
  logic [48:0] rounded   [CLUSTERS];

  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      round_bit[k] = '0;
      if (stage_shift[1][k] != 5'd0) begin
        round_bit[k][6'(stage_shift[1][k]) - 6'd1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CLUSTERS; k++) begin
      rounded[k] <= {{9{byte_product[k][0][39]}}, byte_product[k][0]}
                  + {{1{byte_product[k][1][39]}}, byte_product[k][1], 8'd0}
                  + round_bit[k];
    end
  end

  // --------------------------------------------------------------------------
  // Shift, clamp and the feature and hidden registers
  // --------------------------------------------------------------------------

  logic [48:0] shifted [CLUSTERS];
  logic [6:0]  clamped [CLUSTERS];

  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      shifted[k] = 49'($signed(rounded[k]) >>> stage_shift[2][k]);
      if (shifted[k][48]) begin
        clamped[k] = 7'd0;
      end else if (shifted[k][47:7] != '0) begin
        clamped[k] = 7'd127;
      end else begin
        clamped[k] = shifted[k][6:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CLUSTERS; k++) begin
      if (stage_valid[2][k]) begin
        case ({stage_layer[2][k], stage_row[2]})
          2'b00:   feat_upper[8 * stage_index[2][k] +: 8] <= {1'b0, clamped[k]};
          2'b01:   feat_lower[8 * stage_index[2][k] +: 8] <= {1'b0, clamped[k]};
          2'b10:   hid_upper[8 * stage_index[2][k] +: 8]  <= {1'b0, clamped[k]};
          default: hid_lower[8 * stage_index[2][k] +: 8]  <= {1'b0, clamped[k]};
        endcase
      end
    end
  end

endmodule
