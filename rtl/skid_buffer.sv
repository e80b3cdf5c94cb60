// ============================================================================
// skid_buffer.sv  Two-entry input register with a registered ready
// ============================================================================

module skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_pop
);

  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;
  logic             write_slot;
  logic             read_slot;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             push;

  assign push = in_valid & in_ready;

  always_comb begin
    count_next = count;
    if (push & ~out_pop)
      count_next = count + 2'd1;
    else if (out_pop & ~push)
      count_next = count - 2'd1;
  end

  // Entries
  always_ff @(posedge clk) begin
    if (push & ~write_slot)
      entry0 <= in_data;
    if (push & write_slot)
      entry1 <= in_data;
  end

  // Pointers and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      count      <= 2'd0;
      in_ready   <= 1'b0;
    end
    else begin
      write_slot <= write_slot ^ push;
      read_slot  <= read_slot ^ out_pop;
      count      <= count_next;
      in_ready   <= ~count_next[1];
    end
  end

  assign out_valid = |count;
  assign out_data  = read_slot ? entry1 : entry0;

endmodule
