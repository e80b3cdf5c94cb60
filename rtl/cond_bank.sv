// ============================================================================
// cond_bank.sv  Conditioning weight bank, loaded at image start
// ============================================================================

module cond_bank #(
  parameter int FIRST_WORD = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         image_start,

  output logic         copy_read,
  output logic [5:0]   copy_word,
  output logic         copy_hold,
  input  logic [511:0] weight_data,

  input  logic [4:0]   channel_upper,
  input  logic [4:0]   channel_lower,
  output logic [63:0]  weights_upper,
  output logic [63:0]  weights_lower
);

  localparam int HALVES = 7;

  // --------------------------------------------------------------------------
  // Copy reads
  // --------------------------------------------------------------------------

  // Words FIRST_WORD to FIRST_WORD+3 are read in the cycle of image_start and
  // the three after it. Each word reaches the bank two edges after its
  // address is loaded, and no slot issues until the last one is in.
  logic       read_more;
  logic [1:0] read_count;
  logic [1:0] read_index;
  logic       pins_valid;
  logic [1:0] pins_index;
  logic       data_valid;
  logic [1:0] data_index;

  assign read_index = image_start ? 2'd0 : read_count;
  assign copy_read  = image_start | read_more;
  assign copy_word  = 6'(FIRST_WORD) + {4'd0, read_index};
  assign copy_hold  = copy_read | pins_valid | data_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_more  <= 1'b0;
      read_count <= '0;
      pins_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      if (image_start) begin
        read_more  <= 1'b1;
        read_count <= 2'd1;
      end else if (read_more) begin
        read_more  <= read_count != 2'd3;
        read_count <= read_count + 2'd1;
      end
      pins_valid <= copy_read;
      data_valid <= pins_valid;
    end
  end

  always_ff @(posedge clk) begin
    pins_index <= read_index;
    data_index <= pins_index;
  end

  // --------------------------------------------------------------------------
  // Bank
  // --------------------------------------------------------------------------

  // Half h holds group h+1. The eighth entry stands for group 7, whose
  // symbols correct nothing.
  logic [255:0] half [8];

  for (genvar h = 0; h < HALVES; h++) begin : g_half
    logic         half_clk;
    logic [255:0] half_value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (data_valid & (data_index == 2'(h >> 1))),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      half_value <= weight_data[256 * (h & 1) +: 256];
    end

    assign half[h] = half_value;
  end

  assign half[HALVES] = '0;

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------

  assign weights_upper = select_weights(half[channel_upper[4:2]], channel_upper[1:0]);
  assign weights_lower = select_weights(half[channel_lower[4:2]], channel_lower[1:0]);

  // Dword j of a half holds the four weights of term j, and byte i of it is
  // the weight of input symbol i of the group.
  function automatic logic [63:0] select_weights(input logic [255:0] group_half, input logic [1:0] index);
    logic [63:0] selected;
    for (int j = 0; j < 8; j++) begin
      selected[8 * j +: 8] = group_half[32 * j + 8 * index +: 8];
    end
    return selected;
  endfunction

endmodule
