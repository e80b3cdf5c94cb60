// ============================================================================
// scan_shift_tb.sv  Shift of all scan chains on a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real HALF_PERIOD_NS = 5.0;
  localparam real REG_OFFSET_NS  = 3.7;

  logic        core_clk = 1'b0;
  logic        reg_clk  = 1'b0;
  logic [14:0] core_in  = '0;
  logic        reg_in   = 1'b0;
  logic [15:0] scan_out;
  logic        core_done = 1'b0;
  logic        reg_done  = 1'b0;
  int          cycles;
  int          seed;

  braniewo_cmd dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .reg_clk    (reg_clk),
    .reg_rst_n  (1'b1),
    .bs_data    (64'd0),
    .bs_row     (1'b0),
    .bs_last    (1'b0),
    .bs_first   (1'b0),
    .bs_valid   (1'b0),
    .bs_ready   (),
    .hp_data    (128'd0),
    .hp_row     (1'b0),
    .hp_first   (1'b0),
    .hp_valid   (1'b0),
    .hp_ready   (),
    .lat_data   (),
    .lat_first  (),
    .lat_valid  (),
    .lat_ready  (1'b0),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (1'b1),
    .scan_in    ({reg_in, core_in}),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  always #(HALF_PERIOD_NS) core_clk = ~core_clk;

  initial begin
    #(REG_OFFSET_NS);
    forever #(HALF_PERIOD_NS) reg_clk = ~reg_clk;
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Each line gives the output seen before a rising edge and the input
  // that the edge shifts in.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 2000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
  end

  initial begin
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      core_in = 15'($urandom);
      $display("core %0d %04h %04h", cycle, core_in, scan_out[14:0]);
    end
    core_done = 1'b1;
  end

  initial begin
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge reg_clk);
      reg_in = 1'($urandom);
      $display("reg %0d %01h %01h", cycle, reg_in, scan_out[15]);
    end
    reg_done = 1'b1;
  end

  initial begin
    wait (core_done && reg_done);
    $finish;
  end

endmodule
