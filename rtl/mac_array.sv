// ============================================================================
// mac_array.sv  INT8 cluster array, weight macros and accumulators
// ============================================================================

module mac_array #(
  parameter int CLUSTERS     = 6,
  parameter int VECTORS      = 54,
  parameter int ACCUMULATORS = 5,
  parameter int COND         = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       issue,
  input  logic                       issue_row,
  input  logic [5:0]                 issue_slot,
  input  logic                       issue_p_valid,
  input  logic                       issue_n_valid,
  input  logic [64*VECTORS-1:0]      vectors_upper,
  input  logic [64*VECTORS-1:0]      vectors_lower,

  input  logic                       tbl_req,
  input  logic                       tbl_we,
  input  logic [1:0]                 tbl_sel,
  input  logic [5:0]                 tbl_word,
  input  logic                       tbl_half,
  input  logic [255:0]               tbl_wdata,
  output logic                       tbl_ack_weight,
  output logic [255:0]               tbl_rdata_weight,

  // Only the weight bank of the final drop reads the macros outside a slot.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       copy_read,
  input  logic [5:0]                 copy_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [511:0]               weight_data,

  output logic [CLUSTERS-1:0]        last_valid,
  output logic [CLUSTERS-1:0]        last_layer,
  output logic                       last_row,
  output logic [4*CLUSTERS-1:0]      last_index,
  output logic [32*CLUSTERS-1:0]     last_sum,
  output logic [16*CLUSTERS-1:0]     last_mult,

  output logic [2:0]                 l2_valid,
  output logic                       l2_row,
  output logic [5:0]                 l2_index0,
  output logic [5:0]                 l2_index1,
  output logic [5:0]                 l2_index2,
  output logic [31:0]                l2_sum0,
  output logic [31:0]                l2_sum1,
  output logic [31:0]                l2_sum2
);

  localparam logic [1:0] KIND_CTX = 2'd0;
  localparam logic [1:0] KIND_L2  = 2'd2;
  localparam int         PAIRS    = CLUSTERS / 2;

  // --------------------------------------------------------------------------
  // Issue stage and weight macros
  // --------------------------------------------------------------------------

  logic         table_hit;
  logic         weight_enable;
  logic         weight_write_low;
  logic         weight_write_high;
  logic [5:0]   weight_address;
  logic [255:0] weight_low;
  logic [255:0] weight_high;

  logic         issued_valid;
  logic         issued_row;
  logic [5:0]   issued_slot;
  logic         issued_p_valid;
  logic         issued_n_valid;
  logic         staged_valid;
  logic         staged_row;
  logic [5:0]   staged_slot;
  logic         staged_p_valid;
  logic         staged_n_valid;

  logic         slot_read;
  logic [5:0]   slot_address;

  assign table_hit = tbl_req & (tbl_sel == 2'd0);

  if (COND != 0) begin : gen_copy
    assign slot_read    = issue | copy_read;
    assign slot_address = copy_read ? copy_word : issue_slot;
  end else begin : gen_no_copy
    assign slot_read    = issue;
    assign slot_address = issue_slot;
  end

  // The macro takes the address one edge after the issue and returns the word
  // in the next cycle, so the slot waits one stage beside it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_enable     <= 1'b0;
      weight_write_low  <= 1'b0;
      weight_write_high <= 1'b0;
      issued_valid      <= 1'b0;
      staged_valid      <= 1'b0;
    end else begin
      weight_enable     <= slot_read | table_hit;
      weight_write_low  <= table_hit & tbl_we & ~tbl_half;
      weight_write_high <= table_hit & tbl_we & tbl_half;
      issued_valid      <= issue;
      staged_valid      <= issued_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (table_hit) begin
      weight_address <= tbl_word;
    end else if (slot_read) begin
      weight_address <= slot_address;
    end
    issued_row     <= issue_row;
    issued_slot    <= issue_slot;
    issued_p_valid <= issue_p_valid;
    issued_n_valid <= issue_n_valid;
    staged_row     <= issued_row;
    staged_slot    <= issued_slot;
    staged_p_valid <= issued_p_valid;
    staged_n_valid <= issued_n_valid;
  end

  // Write data comes straight from the register port's gather register, which
  // holds still until the access is acknowledged.
  sram_64x256 u_w0 (
    .clk   (clk),
    .ce    (weight_enable),
    .we    (weight_write_low),
    .addr  (weight_address),
    .wdata (tbl_wdata),
    .rdata (weight_low)
  );

  sram_64x256 u_w1 (
    .clk   (clk),
    .ce    (weight_enable),
    .we    (weight_write_high),
    .addr  (weight_address),
    .wdata (tbl_wdata),
    .rdata (weight_high)
  );

  // --------------------------------------------------------------------------
  // Table read return
  // --------------------------------------------------------------------------

  logic table_read_pins;
  logic table_half_pins;
  logic table_half_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_read_pins <= 1'b0;
      tbl_ack_weight  <= 1'b0;
    end else begin
      table_read_pins <= table_hit;
      tbl_ack_weight  <= table_read_pins;
    end
  end

  always_ff @(posedge clk) begin
    table_half_pins <= tbl_half;
    table_half_data <= table_half_pins;
  end

  assign tbl_rdata_weight = table_half_data ? weight_high : weight_low;

  // --------------------------------------------------------------------------
  // Slot program and operand select
  // --------------------------------------------------------------------------

  logic [64*VECTORS-1:0]  vectors;
  logic [64*CLUSTERS-1:0] operands;
  logic [CLUSTERS-1:0]    program_valid;
  logic [2*CLUSTERS-1:0]  program_kind;
  logic [CLUSTERS-1:0]    program_next;
  logic [CLUSTERS-1:0]    program_first;
  logic [CLUSTERS-1:0]    program_last;
  logic [6*CLUSTERS-1:0]  program_index;
  logic [3*CLUSTERS-1:0]  program_local;
  logic                   unused_hp_wait;
  logic                   unused_hp_pop;
  logic                   unused_above_last;
  logic                   unused_group_wait;
  logic [2:0]             unused_group;

  assign vectors = staged_row ? vectors_lower : vectors_upper;

  slot_program u_program (
    .slot        (staged_slot),
    .vectors     (vectors),
    .operands    (operands),
    .valid       (program_valid),
    .kind        (program_kind),
    .next        (program_next),
    .first       (program_first),
    .last        (program_last),
    .index       (program_index),
    .local_index (program_local),
    .hp_wait     (unused_hp_wait),
    .hp_pop      (unused_hp_pop),
    .above_last  (unused_above_last),
    .group_wait  (unused_group_wait),
    .group       (unused_group)
  );

  // --------------------------------------------------------------------------
  // Operand and weight registers
  // --------------------------------------------------------------------------

  logic [511:0]        weight_word;
  logic [CLUSTERS-1:0] operand_valid;
  logic                operand_row;
  logic [63:0]         operand        [CLUSTERS];
  logic [63:0]         weight         [CLUSTERS];
  logic [15:0]         operand_field  [CLUSTERS];
  logic [1:0]          operand_kind   [CLUSTERS];
  logic [CLUSTERS-1:0] operand_first;
  logic [CLUSTERS-1:0] operand_last;
  logic [5:0]          operand_index  [CLUSTERS];
  logic [2:0]          operand_local  [CLUSTERS];

  assign weight_word = {weight_high, weight_low};
  assign weight_data = weight_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= '0;
    end else begin
      for (int k = 0; k < CLUSTERS; k++) begin
        operand_valid[k] <= staged_valid & program_valid[k]
                          & (program_next[k] ? staged_n_valid : staged_p_valid);
      end
    end
  end

  always_ff @(posedge clk) begin
    operand_row   <= staged_row;
    operand_first <= program_first;
    operand_last  <= program_last;
    for (int k = 0; k < CLUSTERS; k++) begin
      operand[k]       <= operands[64 * k +: 64];
      weight[k]        <= weight_word[64 * k +: 64];
      operand_field[k] <= weight_word[384 + 16 * k +: 16];
      operand_kind[k]  <= program_kind[2 * k +: 2];
      operand_index[k] <= program_index[6 * k +: 6];
      operand_local[k] <= program_local[3 * k +: 3];
    end
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  logic [CLUSTERS-1:0] product_valid;
  logic                product_row;
  logic [15:0]         product        [CLUSTERS][8];
  logic [15:0]         product_field  [CLUSTERS];
  logic [1:0]          product_kind   [CLUSTERS];
  logic [CLUSTERS-1:0] product_first;
  logic [CLUSTERS-1:0] product_last;
  logic [5:0]          product_index  [CLUSTERS];
  logic [2:0]          product_local  [CLUSTERS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= '0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_row   <= operand_row;
    product_first <= operand_first;
    product_last  <= operand_last;
    for (int k = 0; k < CLUSTERS; k++) begin
      for (int t = 0; t < 8; t++) begin
        product[k][t] <= 16'($signed(operand[k][8 * t +: 8]) * $signed(weight[k][8 * t +: 8]));
      end
      product_field[k] <= operand_field[k];
      product_kind[k]  <= operand_kind[k];
      product_index[k] <= operand_index[k];
      product_local[k] <= operand_local[k];
    end
  end

  // --------------------------------------------------------------------------
  // Cluster sums
  // --------------------------------------------------------------------------

  logic [CLUSTERS-1:0] sum_valid;
  logic                sum_row;
  logic [18:0]         sum        [CLUSTERS];
  logic [18:0]         sum_next   [CLUSTERS];
  logic [16:0]         pair_term  [CLUSTERS][4];
  logic [17:0]         quad_term  [CLUSTERS][2];
  logic [15:0]         sum_field  [CLUSTERS];
  logic [1:0]          sum_kind   [CLUSTERS];
  logic [CLUSTERS-1:0] sum_first;
  logic [CLUSTERS-1:0] sum_last;
  logic [5:0]          sum_index  [CLUSTERS];
  logic [2:0]          sum_local  [CLUSTERS];
  logic [31:0]         sum_held   [CLUSTERS];

  logic [31:0] accumulator [2][CLUSTERS][ACCUMULATORS];

  // balanced adder tree
  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      for (int i = 0; i < 4; i++) begin
        pair_term[k][i] = {product[k][2 * i][15], product[k][2 * i]}
                        + {product[k][2 * i + 1][15], product[k][2 * i + 1]};
      end
      for (int i = 0; i < 2; i++) begin
        quad_term[k][i] = {pair_term[k][2 * i][16], pair_term[k][2 * i]}
                        + {pair_term[k][2 * i + 1][16], pair_term[k][2 * i + 1]};
      end
      sum_next[k] = {quad_term[k][0][17], quad_term[k][0]} + {quad_term[k][1][17], quad_term[k][1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= '0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  // The accumulator is read one stage ahead of the add. Entries of one output
  // in one row are two cycles apart, so the read already sees the last write.
  always_ff @(posedge clk) begin
    sum_row   <= product_row;
    sum_first <= product_first;
    sum_last  <= product_last;
    for (int k = 0; k < CLUSTERS; k++) begin
      sum[k]       <= sum_next[k];
      sum_field[k] <= product_field[k];
      sum_kind[k]  <= product_kind[k];
      sum_index[k] <= product_index[k];
      sum_local[k] <= product_local[k];
      sum_held[k]  <= accumulator[product_row][k][product_local[k]];
    end
  end

  // --------------------------------------------------------------------------
  // Accumulators, one bank per row
  // --------------------------------------------------------------------------

  logic [31:0]         total      [CLUSTERS];
  logic [31:0]         base       [CLUSTERS];
  logic [CLUSTERS-1:0] accumulate;

  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      base[k]       = sum_first[k] ? {{16{sum_field[k][15]}}, sum_field[k]} : sum_held[k];
      total[k]      = base[k] + {{13{sum[k][18]}}, sum[k]};
      accumulate[k] = sum_valid[k] & (sum_kind[k] != KIND_L2);
    end
  end

  // Each accumulator loads at most every other cycle, so it gets its own clock
  // gate instead of a load multiplexer on 32 flops.
  for (genvar row = 0; row < 2; row++) begin : g_bank
    for (genvar k = 0; k < CLUSTERS; k++) begin : g_cluster
      for (genvar entry = 0; entry < ACCUMULATORS; entry++) begin : g_entry
        logic        entry_load;
        logic        entry_clk;
        logic [31:0] entry_value;

        assign entry_load = accumulate[k] & ~sum_last[k] & (sum_row == 1'(row)) & (sum_local[k] == 3'(entry));

        clock_gate u_gate (
          .clk         (clk),
          .enable      (entry_load),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          entry_value <= total[k];
        end

        assign accumulator[row][k][entry] = entry_value;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Finished sums
  // --------------------------------------------------------------------------

  // Lane 0 takes the first mean of a slot, lane 1 the first scale and lane 2
  // the one left over, so the quantizer builds a multiplier on lanes 0 and 2
  // and threshold compares on lanes 1 and 2 only. No slot carries three means
  // or three scales.
  logic [31:0]      pair_total [PAIRS];
  logic [PAIRS-1:0] pair_layer2;
  logic [PAIRS-1:0] pair_scale;
  logic [PAIRS-1:0] mean_pick;
  logic [PAIRS-1:0] scale_pick;
  logic [PAIRS-1:0] rest_pick;
  logic [31:0]      lane_total [3];
  logic [5:0]       lane_index [3];
  logic [31:0]      pair_sum   [3];
  logic [5:0]       pair_index [3];

  always_comb begin
    for (int m = 0; m < PAIRS; m++) begin
      pair_total[m]  = {{13{sum[2 * m][18]}}, sum[2 * m]} + {{13{sum[2 * m + 1][18]}}, sum[2 * m + 1]};
      pair_layer2[m] = sum_valid[2 * m] & (sum_kind[2 * m] == KIND_L2);
      pair_scale[m]  = sum_index[2 * m][0];
    end
    mean_pick  = first_set(pair_layer2 & ~pair_scale);
    scale_pick = first_set(pair_layer2 & pair_scale);
    rest_pick  = pair_layer2 & ~mean_pick & ~scale_pick;
    for (int lane = 0; lane < 3; lane++) begin
      lane_total[lane] = '0;
      lane_index[lane] = '0;
    end
    for (int m = 0; m < PAIRS; m++) begin
      lane_total[0] = lane_total[0] | (pair_total[m] & {32{mean_pick[m]}});
      lane_total[1] = lane_total[1] | (pair_total[m] & {32{scale_pick[m]}});
      lane_total[2] = lane_total[2] | (pair_total[m] & {32{rest_pick[m]}});
      lane_index[0] = lane_index[0] | (sum_index[2 * m] & {6{mean_pick[m]}});
      lane_index[1] = lane_index[1] | (sum_index[2 * m] & {6{scale_pick[m]}});
      lane_index[2] = lane_index[2] | (sum_index[2 * m] & {6{rest_pick[m]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= '0;
      l2_valid   <= '0;
    end else begin
      last_valid <= accumulate & sum_last;
      l2_valid   <= {|rest_pick, |scale_pick, |mean_pick};
    end
  end

  always_ff @(posedge clk) begin
    last_row <= sum_row;
    l2_row   <= sum_row;
    for (int k = 0; k < CLUSTERS; k++) begin
      last_layer[k]             <= sum_kind[k] != KIND_CTX;
      last_index[4 * k +: 4]    <= sum_index[k][3:0];
      last_sum[32 * k +: 32]    <= total[k];
      last_mult[16 * k +: 16]   <= sum_field[k];
    end
    for (int lane = 0; lane < 3; lane++) begin
      pair_sum[lane]   <= lane_total[lane];
      pair_index[lane] <= lane_index[lane];
    end
  end

  assign l2_index0 = pair_index[0];
  assign l2_index1 = pair_index[1];
  assign l2_index2 = pair_index[2];
  assign l2_sum0   = pair_sum[0];
  assign l2_sum1   = pair_sum[1];
  assign l2_sum2   = pair_sum[2];

  function automatic logic [PAIRS-1:0] first_set(input logic [PAIRS-1:0] bits);
    logic [PAIRS-1:0] seen;
    first_set = '0;
    seen      = '0;
    for (int m = 0; m < PAIRS; m++) begin
      first_set[m] = bits[m] & ~|seen;
      seen[m]      = bits[m];
    end
  endfunction

endmodule
