// ============================================================================
// bs_frontend.sv  Bitstream input register, row steering and image control
// ============================================================================

module bs_frontend (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] bs_data,
  input  logic        bs_row,
  input  logic        bs_last,
  input  logic        bs_first,
  input  logic        bs_valid,
  output logic        bs_ready,

  output logic [1:0]  fifo_push,
  output logic [63:0] fifo_word,
  output logic        fifo_last,
  input  logic [1:0]  fifo_full,
  input  logic [1:0]  dec_starved,
  input  logic [1:0]  row_stuck,

  input  logic        image_active,
  input  logic        image_done,
  input  logic        reg_hold,
  output logic        image_start,
  output logic        abandon,
  output logic        busy,
  output logic        err_stall
);

  localparam int STALL_LIMIT = 64;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic [66:0] head;
  logic        head_valid;
  logic        head_pop;
  logic [63:0] head_word;
  logic        head_row;
  logic        head_last;
  logic        head_first;

  skid_buffer #(
    .WIDTH (67)
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   ({bs_first, bs_last, bs_row, bs_data}),
    .in_valid  (bs_valid),
    .in_ready  (bs_ready),
    .out_data  (head),
    .out_valid (head_valid),
    .out_pop   (head_pop)
  );

  assign head_word  = head[63:0];
  assign head_row   = head[64];
  assign head_last  = head[65];
  assign head_first = head[66];

  // --------------------------------------------------------------------------
  // Steering
  // --------------------------------------------------------------------------

  logic first_pending;
  logic accepting;
  logic want_push;
  logic push;
  logic drop;
  logic can_start;

  // Words go to the FIFOs only while the decoders run the image. image_active
  // rises the cycle after image_start, so no push meets the FIFO flush.
  assign accepting = busy & image_active & ~abandon;
  assign want_push = head_valid & accepting & (~head_first | first_pending);
  assign push      = want_push & ~fifo_full[head_row];
  assign drop      = head_valid & ~head_first & ~accepting;
  assign can_start = head_valid & head_first & ~busy & ~reg_hold;
  assign head_pop  = push | drop;

  assign fifo_push = {push & head_row, push & ~head_row};
  assign fifo_word = head_word;
  assign fifo_last = head_last;

  // --------------------------------------------------------------------------
  // Stall detector
  // --------------------------------------------------------------------------

  logic       blocked_full;
  logic       blocked_next;
  logic       stall;
  logic [5:0] stall_count;

  // A full row counts only while it is stuck on the starved row, which a legal
  // stream never allows, so no wait at a port reaches the count. A bs_first
  // word of the next image behind a starved decoder is also a stall, because
  // no further word of the current image can arrive.
  assign blocked_full = want_push & fifo_full[head_row] & row_stuck[head_row] & dec_starved[~head_row];
  assign blocked_next = head_valid & head_first & busy & image_active & ~first_pending & (|dec_starved);
  assign stall        = (blocked_full | blocked_next) & ~abandon;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stall_count <= 6'd0;
    else if (stall)
      stall_count <= stall_count + 6'd1;
    else
      stall_count <= 6'd0;
  end

  // --------------------------------------------------------------------------
  // Image state
  // --------------------------------------------------------------------------

  logic stall_limit;

  assign stall_limit = stall & (stall_count == 6'(STALL_LIMIT - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      image_start   <= 1'b0;
      busy          <= 1'b0;
      first_pending <= 1'b0;
      abandon       <= 1'b0;
      err_stall     <= 1'b0;
    end
    else begin
      image_start <= can_start;
      err_stall   <= stall_limit;

      if (can_start)
        busy <= 1'b1;
      else if (image_done)
        busy <= 1'b0;

      if (can_start)
        first_pending <= 1'b1;
      else if (push)
        first_pending <= 1'b0;

      if (stall_limit)
        abandon <= 1'b1;
      else if (image_done)
        abandon <= 1'b0;
    end
  end

endmodule
