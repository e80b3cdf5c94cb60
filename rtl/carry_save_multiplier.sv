// ============================================================================
// carry_save_multiplier.sv  16-bit multiply plus addend as carry-save rows
// ============================================================================

module carry_save_multiplier #(
  parameter int IN_WIDTH = 32,
  parameter int WIDTH    = 48,
  parameter bit SIGNED   = 1'b0
) (
  input  logic [IN_WIDTH-1:0] multiplicand,
  input  logic [15:0]         multiplier,
  input  logic [WIDTH-1:0]    addend,
  output logic [WIDTH-1:0]    sum_row,
  output logic [WIDTH-1:0]    carry_row
);

  localparam int ROWS   = 17;
  localparam int LEVELS = 6;

  logic [WIDTH-1:0] extended;

  assign extended = SIGNED ? WIDTH'($signed(multiplicand)) : WIDTH'(multiplicand);

  assign {carry_row, sum_row} = reduce(extended, multiplier, addend);

  // Sixteen partial products and the addend, reduced to two rows by six
  // levels of 3:2 compressors. A function rather than an always_comb block,
  // because Icarus re-triggers a block that reads what it writes.
  function automatic logic [2 * WIDTH - 1:0] reduce(input logic [WIDTH-1:0] value, input logic [15:0] factor,
                                                    input logic [WIDTH-1:0] extra);
    logic [WIDTH-1:0] tree [LEVELS + 1][ROWS];
    int               rows;
    int               groups;
    for (int level = 0; level <= LEVELS; level++) begin
      for (int row = 0; row < ROWS; row++) begin
        tree[level][row] = '0;
      end
    end
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (factor[bit_index]) begin
        tree[0][bit_index] = value << bit_index;
      end
    end
    tree[0][16] = extra;

    rows = ROWS;
    for (int level = 0; level < LEVELS; level++) begin
      groups = rows / 3;
      for (int group = 0; group < 5; group++) begin
        if (group < groups) begin
          tree[level + 1][2 * group]     = tree[level][3 * group] ^ tree[level][3 * group + 1] ^ tree[level][3 * group + 2];
          tree[level + 1][2 * group + 1] = ((tree[level][3 * group] & tree[level][3 * group + 1])
                                          | (tree[level][3 * group] & tree[level][3 * group + 2])
                                          | (tree[level][3 * group + 1] & tree[level][3 * group + 2])) << 1;
        end
      end
      for (int rest = 0; rest < 2; rest++) begin
        if (rest < rows % 3) begin
          tree[level + 1][2 * groups + rest] = tree[level][3 * groups + rest];
        end
      end
      rows = 2 * groups + rows % 3;
    end
    return {tree[LEVELS][1], tree[LEVELS][0]};
  endfunction

endmodule
