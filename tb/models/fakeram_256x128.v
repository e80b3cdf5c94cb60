// ============================================================================
// fakeram_256x128.v  Simulation model of the 256 x 128-bit macro
// ============================================================================

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  // Plain writes, and a read during a write returns the old word. The output
  // is unknown after a cycle without ce_in, as at the macro pins.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
