// ============================================================================
// substream_fifo.sv  Row substream buffer, 64-bit words in, 16-bit units out
// ============================================================================

module substream_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        push,
  input  logic [63:0] word,
  input  logic        last,
  output logic        full,
  input  logic        take,
  output logic        unit_valid,
  output logic [15:0] unit,
  output logic        unit_last_of_word,
  output logic        unit_word_last,
  input  logic        drop_word
);

  localparam int DEPTH = 16;

  logic [63:0] words [DEPTH];
  logic        word_last [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [1:0]  unit_pointer;
  logic [4:0]  count;
  logic [4:0]  count_next;
  logic        push_accepted;
  logic        pop;
  logic        unit_step;

  // ---------------------------------------------------------------------------
  // Pointers and level
  // ---------------------------------------------------------------------------

  assign push_accepted = push & ~full;
  assign unit_step     = unit_valid & take;
  assign pop           = unit_valid & (drop_word | (take & (unit_pointer == 2'd3)));

  always_comb begin
    if (flush) begin
      count_next = {4'd0, push_accepted};
    end else begin
      count_next = count + {4'd0, push_accepted} - {4'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      unit_pointer  <= '0;
      count         <= '0;
      full          <= 1'b0;
      unit_valid    <= 1'b0;
    end else begin
      count      <= count_next;
      full       <= count_next[4];
      unit_valid <= count_next != 5'd0;

      if (push_accepted) begin
        write_pointer <= write_pointer + 4'd1;
      end

      if (flush) begin
        read_pointer <= write_pointer;
        unit_pointer <= '0;
      end else if (pop) begin
        read_pointer <= read_pointer + 4'd1;
        unit_pointer <= '0;
      end else if (unit_step) begin
        unit_pointer <= unit_pointer + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word storage
  // ---------------------------------------------------------------------------

  // Every entry loads once per 16 pushes, so each one gets its own clock gate
  // instead of a load multiplexer on 65 flops.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic        entry_load;

    assign entry_load = push_accepted & (write_pointer == 4'(entry));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [63:0] entry_word;
    logic        entry_last;

    always_ff @(posedge entry_clk) begin
      entry_word <= word;
      entry_last <= last;
    end

    assign words[entry]     = entry_word;
    assign word_last[entry] = entry_last;
  end

  // ---------------------------------------------------------------------------
  // Unit read
  // ---------------------------------------------------------------------------

  assign unit              = words[read_pointer][16 * unit_pointer +: 16];
  assign unit_last_of_word = unit_pointer == 2'd3;
  assign unit_word_last    = word_last[read_pointer];

endmodule
