// ============================================================================
// reset_sync.sv  Three-flop reset synchronizer, synchronous assert and release
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  // The raw reset is treated as data. ASAP7 scan flops have no asynchronous
  // clear, so assertion also waits for the clock.
  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[1:0], raw_rst_n};
  end

  assign rst_n = stage[2];

endmodule
