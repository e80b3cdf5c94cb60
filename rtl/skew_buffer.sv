// ============================================================================
// skew_buffer.sv  Hyperprior queues of the upper and lower rows
// ============================================================================

module skew_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] hp_data,
  input  logic         hp_row,
  input  logic         hp_first,
  input  logic         hp_valid,
  output logic         hp_ready,

  input  logic         image_done,

  output logic [1:0]   hp_avail,
  output logic [1:0]   hp_blocked,
  output logic [127:0] hp_head0,
  output logic [127:0] hp_head1,
  input  logic [1:0]   hp_pop
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic [129:0] beat;
  logic         beat_valid;
  logic         beat_pop;
  logic [127:0] beat_data;
  logic         beat_row;
  logic         beat_first;

  skid_buffer #(
    .WIDTH (130)
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   ({hp_first, hp_row, hp_data}),
    .in_valid  (hp_valid),
    .in_ready  (hp_ready),
    .out_data  (beat),
    .out_valid (beat_valid),
    .out_pop   (beat_pop)
  );

  assign beat_data  = beat[127:0];
  assign beat_row   = beat[128];
  assign beat_first = beat[129];

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------

  logic [1:0] full;
  logic       stream_open;
  logic       start;
  logic       push;
  logic       drop;
  logic       flush;
  logic [1:0] push_queue;

  // An hp_first beat waits while a stream is open, also while idle, because
  // the open stream can belong to an image whose bs_first word has not come
  // yet. Accepting it empties both queues, and so does the end of an image,
  // so that surplus beats never reach the next image.
  assign start      = beat_valid & beat_first & ~stream_open;
  assign push       = start | (beat_valid & ~beat_first & stream_open & ~full[beat_row]);
  assign drop       = beat_valid & ~beat_first & ~stream_open;
  assign beat_pop   = push | drop;
  assign flush      = start | image_done;
  assign push_queue = {2{push & (start | ~image_done)}} & {beat_row, ~beat_row};
  assign hp_blocked = {2{beat_valid & ~beat_first & stream_open}} & full & {beat_row, ~beat_row};

  always_ff @(posedge clk) begin
    if (!rst_n)
      stream_open <= 1'b0;
    else if (start)
      stream_open <= 1'b1;
    else if (image_done)
      stream_open <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Upper row queue
  // --------------------------------------------------------------------------

  logic         sk0_ce;
  logic         sk0_we;
  logic [5:0]   sk0_addr;
  logic [255:0] sk0_wdata;
  logic [255:0] sk0_rdata;

  hp_queue u_q0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (flush),
    .push       (push_queue[0]),
    .push_data  (beat_data),
    .full       (full[0]),
    .head_valid (hp_avail[0]),
    .head_data  (hp_head0),
    .pop        (hp_pop[0]),
    .mem_ce     (sk0_ce),
    .mem_we     (sk0_we),
    .mem_addr   (sk0_addr),
    .mem_wdata  (sk0_wdata),
    .mem_rdata  (sk0_rdata)
  );

  sram_64x256 u_sk0 (
    .clk   (clk),
    .ce    (sk0_ce),
    .we    (sk0_we),
    .addr  (sk0_addr),
    .wdata (sk0_wdata),
    .rdata (sk0_rdata)
  );

  // --------------------------------------------------------------------------
  // Lower row queue
  // --------------------------------------------------------------------------

  logic         sk1_ce;
  logic         sk1_we;
  logic [5:0]   sk1_addr;
  logic [255:0] sk1_wdata;
  logic [255:0] sk1_rdata;

  hp_queue u_q1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (flush),
    .push       (push_queue[1]),
    .push_data  (beat_data),
    .full       (full[1]),
    .head_valid (hp_avail[1]),
    .head_data  (hp_head1),
    .pop        (hp_pop[1]),
    .mem_ce     (sk1_ce),
    .mem_we     (sk1_we),
    .mem_addr   (sk1_addr),
    .mem_wdata  (sk1_wdata),
    .mem_rdata  (sk1_rdata)
  );

  sram_64x256 u_sk1 (
    .clk   (clk),
    .ce    (sk1_ce),
    .we    (sk1_we),
    .addr  (sk1_addr),
    .wdata (sk1_wdata),
    .rdata (sk1_rdata)
  );

endmodule
