// ============================================================================
// hp_queue.sv  Hyperprior queue of one row over a 64 x 256 macro
// ============================================================================

module hp_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

  input  logic         push,
  input  logic [127:0] push_data,
  output logic         full,

  output logic         head_valid,
  output logic [127:0] head_data,
  input  logic         pop,

  output logic         mem_ce,
  output logic         mem_we,
  output logic [5:0]   mem_addr,
  output logic [255:0] mem_wdata,
  input  logic [255:0] mem_rdata
);

  logic [6:0]   write_ptr;
  logic [6:0]   read_ptr;
  logic [7:0]   count;
  logic         read_pending;
  logic         read_returning;
  logic         read_half;

  logic         odd_push;
  logic         even_push;
  logic         need_fetch;
  logic         in_gather;
  logic         in_flight;
  logic         bypass;
  logic         read_issue;
  logic         fetch;
  logic [127:0] bypass_data;
  logic [127:0] read_data;

  assign full = count[7];

  // --------------------------------------------------------------------------
  // Fetch source of the next head
  // --------------------------------------------------------------------------

  // Entries are written in pairs, so the newest entry can still sit in the
  // gather word, or in a macro write of this cycle. Both are read from the
  // gather word instead of the macro.
  assign odd_push    = push & write_ptr[0] & ~clear;
  assign even_push   = push & ~odd_push;
  assign need_fetch  = ~head_valid & ~read_pending & ~read_returning & (count != 8'd0);
  assign in_gather   = ~read_ptr[0] & (count == 8'd1);
  assign in_flight   = mem_we & (mem_addr == read_ptr[6:1]);
  assign bypass      = need_fetch & ~clear & (in_gather | in_flight);
  assign read_issue  = need_fetch & ~clear & ~in_gather & ~in_flight & ~odd_push;
  assign fetch       = bypass | read_issue;
  assign bypass_data = read_ptr[0] ? mem_wdata[255:128] : mem_wdata[127:0];
  assign read_data   = read_half ? mem_rdata[255:128] : mem_rdata[127:0];

  // --------------------------------------------------------------------------
  // Pointers and head state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr      <= 7'd0;
      read_ptr       <= 7'd0;
      count          <= 8'd0;
      head_valid     <= 1'b0;
      read_pending   <= 1'b0;
      read_returning <= 1'b0;
      mem_ce         <= 1'b0;
      mem_we         <= 1'b0;
    end
    else if (clear) begin
      write_ptr      <= {6'd0, push};
      read_ptr       <= 7'd0;
      count          <= {7'd0, push};
      head_valid     <= 1'b0;
      read_pending   <= 1'b0;
      read_returning <= 1'b0;
      mem_ce         <= 1'b0;
      mem_we         <= 1'b0;
    end
    else begin
      write_ptr <= write_ptr + {6'd0, push};
      read_ptr  <= read_ptr + {6'd0, fetch};
      count     <= count + {7'd0, push} - {7'd0, fetch};

      if (bypass | read_returning)
        head_valid <= 1'b1;
      else if (pop)
        head_valid <= 1'b0;

      read_pending   <= read_issue;
      read_returning <= read_pending;
      mem_ce         <= odd_push | read_issue;
      mem_we         <= odd_push;
    end
  end

  // --------------------------------------------------------------------------
  // Gather word, macro address and head data
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (even_push)
      mem_wdata[127:0] <= push_data;
    if (odd_push)
      mem_wdata[255:128] <= push_data;

    if (odd_push)
      mem_addr <= write_ptr[6:1];
    else if (read_issue)
      mem_addr <= read_ptr[6:1];

    if (read_issue)
      read_half <= read_ptr[0];

    if (bypass)
      head_data <= bypass_data;
    else if (read_returning)
      head_data <= read_data;
  end

endmodule
