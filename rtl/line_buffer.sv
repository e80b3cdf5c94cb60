// ============================================================================
// line_buffer.sv  Decoded row store of both engines, port arbitration
// ============================================================================

module line_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   read_req,
  input  logic [7:0]   read_col_upper,
  input  logic [7:0]   read_col_lower,
  input  logic [1:0]   read_zero,
  output logic [1:0]   read_grant,
  output logic [1:0]   push_valid,
  output logic [255:0] push_even,
  output logic [255:0] push_odd,

  input  logic [1:0]   write_req,
  input  logic [7:0]   write_col_upper,
  input  logic [7:0]   write_col_lower,
  input  logic [255:0] write_data_upper,
  input  logic [255:0] write_data_lower,
  output logic [1:0]   write_grant,

  input  logic         lba_rd_req,
  input  logic [7:0]   lba_rd_col,
  output logic         lba_rd_grant,
  output logic         lba_rd_valid,
  output logic [255:0] lba_rd_data
);

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  // A window read takes both slots, because its two rows lie one in each. A
  // read of a column outside the image uses no port and passes at once.
  logic       upper_ports;
  logic       lower_ports;
  logic       reads_busy;
  logic [7:0] read_col;

  assign upper_ports   = read_req[0] & ~read_zero[0];
  assign lower_ports   = read_req[1] & ~read_zero[1];
  assign read_grant[0] = read_req[0];
  assign read_grant[1] = read_req[1] & ~(upper_ports & lower_ports);
  assign reads_busy    = upper_ports | lower_ports;
  assign read_col      = upper_ports ? read_col_upper : read_col_lower;

  assign write_grant[0] = write_req[0] & ~reads_busy;
  assign write_grant[1] = write_req[1] & ~reads_busy;
  assign lba_rd_grant   = lba_rd_req & ~reads_busy & ~write_req[0];

  // --------------------------------------------------------------------------
  // Macro pins
  // --------------------------------------------------------------------------

  logic       even_enable;
  logic       even_write;
  logic [7:0] even_address;
  logic       odd_enable;
  logic       odd_write;
  logic [7:0] odd_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_enable <= 1'b0;
      even_write  <= 1'b0;
      odd_enable  <= 1'b0;
      odd_write   <= 1'b0;
    end else begin
      even_enable <= reads_busy | write_grant[0] | lba_rd_grant;
      even_write  <= write_grant[0];
      odd_enable  <= reads_busy | write_grant[1];
      odd_write   <= write_grant[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reads_busy) begin
      even_address <= read_col;
      odd_address  <= read_col;
    end else begin
      even_address <= write_grant[0] ? write_col_upper : lba_rd_col;
      odd_address  <= write_col_lower;
    end
  end

  // Write data comes from the engines' finished-position registers, which hold
  // still until the write is granted and taken.
  sram_256x128 u_lb0 (
    .clk   (clk),
    .ce    (even_enable),
    .we    (even_write),
    .addr  (even_address),
    .wdata (write_data_upper[127:0]),
    .rdata (push_even[127:0])
  );

  sram_256x128 u_lb1 (
    .clk   (clk),
    .ce    (even_enable),
    .we    (even_write),
    .addr  (even_address),
    .wdata (write_data_upper[255:128]),
    .rdata (push_even[255:128])
  );

  sram_256x128 u_lb2 (
    .clk   (clk),
    .ce    (odd_enable),
    .we    (odd_write),
    .addr  (odd_address),
    .wdata (write_data_lower[127:0]),
    .rdata (push_odd[127:0])
  );

  sram_256x128 u_lb3 (
    .clk   (clk),
    .ce    (odd_enable),
    .we    (odd_write),
    .addr  (odd_address),
    .wdata (write_data_lower[255:128]),
    .rdata (push_odd[255:128])
  );

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------

  logic [1:0] push_pins;
  logic       output_pins;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_pins    <= '0;
      push_valid   <= '0;
      output_pins  <= 1'b0;
      lba_rd_valid <= 1'b0;
    end else begin
      push_pins    <= read_grant;
      push_valid   <= push_pins;
      output_pins  <= lba_rd_grant;
      lba_rd_valid <= output_pins;
    end
  end

  assign lba_rd_data = push_even;

endmodule
