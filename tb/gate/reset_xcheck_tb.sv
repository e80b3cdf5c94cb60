// ============================================================================
// reset_xcheck_tb.sv  Unknown control outputs after both resets
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  // Functional clocks, and the minimum reset lengths of the specification
  localparam real CORE_HIGH_NS     = 0.555;
  localparam real CORE_LOW_NS      = 0.556;
  localparam real REG_HALF_NS      = 5.0;
  localparam real REG_OFFSET_NS    = 2.3;
  localparam real ASSERT_NS        = 10.3;
  localparam real CORE_RESET_NS    = 20.0;
  localparam real REG_RESET_NS     = 60.0;

  // Edges after assertion from which the handshake outputs are low
  localparam int  CORE_RESET_EDGES = 6;
  localparam int  REG_RESET_EDGES  = 5;

  logic core_clk   = 1'b0;
  logic reg_clk    = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n  = 1'b1;

  logic        bs_ready;
  logic        hp_ready;
  logic        lat_first;
  logic        lat_valid;
  logic        reg_ack;
  logic [15:0] scan_out;

  braniewo_cmd dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .bs_data    (64'd0),
    .bs_row     (1'b0),
    .bs_last    (1'b0),
    .bs_first   (1'b0),
    .bs_valid   (1'b0),
    .bs_ready   (bs_ready),
    .hp_data    (128'd0),
    .hp_row     (1'b0),
    .hp_first   (1'b0),
    .hp_valid   (1'b0),
    .hp_ready   (hp_ready),
    .lat_data   (),
    .lat_first  (lat_first),
    .lat_valid  (lat_valid),
    .lat_ready  (1'b0),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  always begin
    #(CORE_LOW_NS)  core_clk = 1'b1;
    #(CORE_HIGH_NS) core_clk = 1'b0;
  end

  initial begin
    #(REG_OFFSET_NS);
    forever #(REG_HALF_NS) reg_clk = ~reg_clk;
  end

  initial begin
    #(ASSERT_NS);
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
    #(REG_RESET_NS - CORE_RESET_NS);
    reg_rst_n  = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Samples
  // --------------------------------------------------------------------------

  // Outputs are sampled at the falling edge of their clock. The handshake
  // outputs count from the edge after which they must be low in reset, the
  // others from the end of their reset.
  int  core_edges   = 0;
  int  reg_edges    = 0;
  bit  core_handshake = 1'b0;
  bit  reg_handshake  = 1'b0;
  bit  core_released  = 1'b0;
  bit  reg_released   = 1'b0;

  logic [15:0] scan_unknown = '0;
  int  samples [6];
  int  unknown [6];
  real first_unknown [6];
  string names [6] = '{"bs_ready", "hp_ready", "lat_valid", "reg_ack", "lat_first", "scan_out"};

  task automatic sample(int index, logic [15:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_edges++;
    if (core_edges >= CORE_RESET_EDGES)
      core_handshake = 1'b1;
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n)
      reg_edges++;
    if (reg_edges >= REG_RESET_EDGES)
      reg_handshake = 1'b1;
  end

  always @(posedge core_rst_n) core_released = 1'b1;
  always @(posedge reg_rst_n)  reg_released  = 1'b1;

  always @(negedge core_clk) begin
    if (core_handshake) begin
      sample(0, 16'(bs_ready));
      sample(1, 16'(hp_ready));
      sample(2, 16'(lat_valid));
    end
    if (core_released) begin
      sample(4, 16'(lat_first));
      sample(5, 16'(scan_out[14:0]));
      for (int bit_index = 0; bit_index < 15; bit_index++)
        scan_unknown[bit_index] |= $isunknown(scan_out[bit_index]);
    end
  end

  always @(negedge reg_clk) begin
    if (reg_handshake)
      sample(3, 16'(reg_ack));
    if (reg_released)
      sample(5, 16'(scan_out[15]));
    if (reg_released)
      scan_unknown[15] |= $isunknown(scan_out[15]);
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  int cycles;
  int flops;
  int unknown_flops;

  task automatic count_flops();
    flops = 0;
    unknown_flops = 0;
`include "reset_xcheck_flops.vh"
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 400;
    wait (reg_released);
    repeat (cycles) @(posedge core_clk);
    #0.1;
    for (int index = 0; index < 6; index++)
      $display("output %s samples %0d unknown %0d first %0.3f", names[index], samples[index],
               unknown[index], unknown[index] > 0 ? first_unknown[index] : 0.0);
    $display("scan_out unknown bits %04h", scan_unknown);
    count_flops();
    $display("flops %0d unknown %0d", flops, unknown_flops);
    $display("end %0.3f", $realtime);
    $finish;
  end

endmodule
