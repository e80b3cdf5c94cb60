// ============================================================================
// fakeram7_64x256.v  Simulation model of the 64 x 256-bit macro
// ============================================================================

module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];

  // Plain writes, and a read during a write returns the old word. The output
  // is unknown after a cycle without ce_in, as at the macro pins.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
