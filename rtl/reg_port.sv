// ============================================================================
// reg_port.sv  Register port, clock crossing and configuration registers
// ============================================================================

module reg_port #(
  parameter int COND = 0
) (
  input  logic          reg_clk,
  input  logic          reg_rst_n,
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  input  logic          clk,
  input  logic          rst_n,
  input  logic          raw_core_rst_n,
  input  logic          scan_en,

  input  logic          busy,
  input  logic          err_stall,
  input  logic [1:0]    err_sync,
  input  logic [15:0]   loop_max,
  input  logic [31:0]   positions,
  output logic          loop_clear,
  output logic          reg_hold,

  output logic          tbl_req,
  output logic          tbl_we,
  output logic [1:0]    tbl_sel,
  output logic [5:0]    tbl_word,
  output logic          tbl_half,
  output logic [255:0]  tbl_wdata,
  input  logic          tbl_ack,
  input  logic [255:0]  tbl_rdata,

  output logic [8:0]    cfg_width,
  output logic [10:0]   cfg_height,
  output logic [4:0]    cfg_ctx_shift,
  output logic [4:0]    cfg_l1_shift,
  output logic [4:0]    cfg_mean_shift,
  output logic [4:0]    cfg_scale_shift,
  output logic [15:0]   cfg_mean_mult,
  output logic [1007:0] cfg_thr,
  output logic          cfg_cond_en,
  output logic [4:0]    cfg_cond_mean_shift,
  output logic [4:0]    cfg_cond_scale_shift
);

  localparam logic [31:0] ID_VALUE = 32'h4243_4D44;

  // ==========================================================================
  // Register clock domain
  // ==========================================================================

  logic        req_in;
  logic        we_in;
  logic [11:0] addr_in;
  logic [31:0] wdata_in;
  logic        req_out;
  logic        ack_sync;
  logic        engaged_sync;
  logic        core_ack;
  logic        core_engaged;
  logic [31:0] core_rdata;
  logic        core_rst_reg_n;
  logic [1:0]  core_rst_delay;
  logic        core_ready;
  logic        take_ack;
  logic        reg_idle;

  assign reg_idle = ~req_out & ~reg_ack;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n)
      req_in <= 1'b0;
    else
      req_in <= reg_req;
  end

  // The input registers also hold the request for the core. They freeze on
  // the edge that samples reg_req high and stay frozen through a reg reset,
  // so they are stable whenever the core can sample them.
  always_ff @(posedge reg_clk) begin
    if (reg_rst_n & reg_idle & ~req_in) begin
      we_in    <= reg_we;
      addr_in  <= reg_addr;
      wdata_in <= reg_wdata;
    end
  end

  sync_2ff u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  // A request cut by a reg reset may still be running in the core, with its
  // acknowledge not yet raised. The next request waits until the core has
  // returned to idle, so that it never takes the old acknowledge.
  sync_2ff u_engaged_sync (
    .clk (reg_clk),
    .d   (core_engaged),
    .q   (engaged_sync)
  );

  // Core reset seen in reg_clk
  sync_2ff u_core_rst_reg_sync (
    .clk (reg_clk),
    .d   (raw_core_rst_n),
    .q   (core_rst_reg_n)
  );

  always_ff @(posedge reg_clk) begin
    core_rst_delay <= {core_rst_delay[0], core_rst_reg_n};
  end

  // A core reset withdraws the request. Its release is held two cycles longer
  // than its assertion, so that the request returns no earlier than a reg
  // reset that overlapped the core reset takes effect. A request cut by both
  // resets is then never issued again.
  assign core_ready = core_rst_reg_n & core_rst_delay[0] & core_rst_delay[1];

  assign take_ack = req_out & ack_sync & core_ready;

  // Four-phase handshake, host side
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      req_out <= 1'b0;
      reg_ack <= 1'b0;
    end
    else begin
      if (~core_ready)
        req_out <= 1'b0;
      else if (reg_idle & req_in & ~ack_sync & ~engaged_sync)
        req_out <= 1'b1;
      else if (ack_sync)
        req_out <= 1'b0;

      if (take_ack)
        reg_ack <= 1'b1;
      else if (~req_in)
        reg_ack <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (take_ack)
      reg_rdata <= core_rdata;
  end

  // ==========================================================================
  // Core clock domain
  // ==========================================================================

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_TABLE,
    STATE_ACK
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        req_armed;
  logic        req_valid;
  logic        cmd_we;
  logic [11:0] cmd_addr;
  logic [31:0] cmd_wdata;

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req_out),
    .q   (req_sync)
  );

  // After a core reset the request must be seen low once before it is taken.
  // A request that is still high then was issued before the reset, and the
  // register side withdraws it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      req_armed <= 1'b0;
    else if (~req_sync)
      req_armed <= 1'b1;
  end

  assign req_valid = req_sync & req_armed;

  always_ff @(posedge clk) begin
    if ((state == STATE_IDLE) & req_valid) begin
      cmd_we    <= we_in;
      cmd_addr  <= addr_in;
      cmd_wdata <= wdata_in;
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic       decode;
  logic       is_id;
  logic       is_status;
  logic       is_image;
  logic       is_shifts;
  logic       is_mean_mult;
  logic       is_cond;
  logic       is_loop_max;
  logic       is_positions;
  logic       is_thr;
  logic       is_table;
  logic       blocked;
  logic       write;
  logic       read;
  logic [5:0] thr_index;
  logic [2:0] lane;

  assign decode       = (state == STATE_DECODE);
  assign is_id        = (cmd_addr == 12'h000);
  assign is_status    = (cmd_addr == 12'h001);
  assign is_image     = (cmd_addr == 12'h002);
  assign is_shifts    = (cmd_addr == 12'h003);
  assign is_mean_mult = (cmd_addr == 12'h004);
  assign is_cond      = (cmd_addr == 12'h005);
  assign is_loop_max  = (cmd_addr == 12'h008);
  assign is_positions = (cmd_addr == 12'h009);
  assign is_thr       = (cmd_addr[11:6] == 6'b000001) & (cmd_addr[5:0] != 6'h3F);
  assign is_table     = (cmd_addr[11:10] != 2'b00);
  assign thr_index    = cmd_addr[5:0];
  assign lane         = cmd_addr[2:0];

  assign blocked = busy & (is_table | is_thr | is_image | is_shifts | is_mean_mult | is_cond);
  assign write   = decode & cmd_we & ~blocked;
  assign read    = decode & ~cmd_we & ~blocked;

  // --------------------------------------------------------------------------
  // Transfer sequence
  // --------------------------------------------------------------------------

  logic table_start;

  // A write of the last dword of a half sends the gather register, whose
  // lane 7 loads on the same edge as tbl_req.
  assign table_start = is_table & (read | (write & (lane == 3'd7)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= STATE_IDLE;
      core_ack     <= 1'b0;
      core_engaged <= 1'b0;
      tbl_req      <= 1'b0;
    end
    else begin
      tbl_req      <= table_start;
      core_engaged <= (state != STATE_IDLE) | req_sync;

      case (state)
        STATE_IDLE: begin
          if (req_valid)
            state <= STATE_DECODE;
        end
        STATE_DECODE: begin
          if (table_start) begin
            state <= STATE_TABLE;
          end
          else begin
            state    <= STATE_ACK;
            core_ack <= 1'b1;
          end
        end
        STATE_TABLE: begin
          if (tbl_ack) begin
            state    <= STATE_ACK;
            core_ack <= 1'b1;
          end
        end
        default: begin
          if (!req_sync) begin
            state    <= STATE_IDLE;
            core_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  assign reg_hold = (state == STATE_DECODE) | (state == STATE_TABLE);

  assign tbl_we    = cmd_we;
  assign tbl_sel   = cmd_addr[11:10] - 2'd1;
  assign tbl_word  = cmd_addr[9:4];
  assign tbl_half  = cmd_addr[3];

  // --------------------------------------------------------------------------
  // Gather register
  // --------------------------------------------------------------------------

  for (genvar g = 0; g < 8; g++) begin : gen_gather
    logic        gather_clk;
    logic [31:0] dword;

    clock_gate u_cg (
      .clk         (clk),
      .enable      (write & is_table & (lane == 3'(g))),
      .test_enable (scan_en),
      .gated_clk   (gather_clk)
    );

    always_ff @(posedge gather_clk) begin
      dword <= cmd_wdata;
    end

    assign tbl_wdata[32 * g +: 32] = dword;
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic        image_clk;
  logic        shifts_clk;
  logic        mean_mult_clk;
  logic [8:0]  width_field;
  logic [10:0] height_field;
  logic [8:0]  width_value;
  logic [10:0] height_value;

  // Out-of-range sizes are stored as written and act as the maximum.
  assign width_field  = cmd_wdata[8:0];
  assign height_field = cmd_wdata[26:16];
  assign width_value  = ((width_field == 9'd0) | (width_field > 9'd256)) ? 9'd256 : width_field;
  assign height_value = ((height_field == 11'd0) | (height_field > 11'd1024)) ? 11'd1024 : height_field;

  logic [8:0]  width_raw;
  logic [10:0] height_raw;

  clock_gate u_image_cg (
    .clk         (clk),
    .enable      ((write & is_image) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (image_clk)
  );

  always_ff @(posedge image_clk) begin
    if (!rst_n) begin
      width_raw  <= 9'd256;
      height_raw <= 11'd2;
      cfg_width  <= 9'd256;
      cfg_height <= 11'd2;
    end
    else begin
      width_raw  <= width_field;
      height_raw <= height_field;
      cfg_width  <= width_value;
      cfg_height <= height_value;
    end
  end

  clock_gate u_shifts_cg (
    .clk         (clk),
    .enable      ((write & is_shifts) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (shifts_clk)
  );

  always_ff @(posedge shifts_clk) begin
    if (!rst_n) begin
      cfg_ctx_shift   <= 5'd0;
      cfg_l1_shift    <= 5'd0;
      cfg_mean_shift  <= 5'd0;
      cfg_scale_shift <= 5'd0;
    end
    else begin
      cfg_ctx_shift   <= cmd_wdata[4:0];
      cfg_l1_shift    <= cmd_wdata[12:8];
      cfg_mean_shift  <= cmd_wdata[20:16];
      cfg_scale_shift <= cmd_wdata[28:24];
    end
  end

  clock_gate u_mean_mult_cg (
    .clk         (clk),
    .enable      ((write & is_mean_mult) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (mean_mult_clk)
  );

  always_ff @(posedge mean_mult_clk) begin
    if (!rst_n)
      cfg_mean_mult <= 16'd0;
    else
      cfg_mean_mult <= cmd_wdata[15:0];
  end

  logic [31:0] cond_value;

  if (COND != 0) begin : gen_cond
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cfg_cond_en          <= 1'b0;
        cfg_cond_mean_shift  <= 5'd0;
        cfg_cond_scale_shift <= 5'd0;
      end
      else if (write & is_cond) begin
        cfg_cond_en          <= cmd_wdata[0];
        cfg_cond_mean_shift  <= cmd_wdata[12:8];
        cfg_cond_scale_shift <= cmd_wdata[20:16];
      end
    end

    assign cond_value = {11'd0, cfg_cond_scale_shift, 3'd0, cfg_cond_mean_shift, 7'd0, cfg_cond_en};
  end
  else begin : gen_no_cond
    assign cfg_cond_en          = 1'b0;
    assign cfg_cond_mean_shift  = 5'd0;
    assign cfg_cond_scale_shift = 5'd0;
    assign cond_value           = 32'd0;
  end

  // Thresholds, one clock gate per word
  for (genvar t = 0; t < 63; t++) begin : gen_thr
    logic        thr_clk;
    logic [15:0] threshold;

    clock_gate u_cg (
      .clk         (clk),
      .enable      ((write & is_thr & (thr_index == 6'(t))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (thr_clk)
    );

    always_ff @(posedge thr_clk) begin
      if (!rst_n)
        threshold <= 16'd0;
      else
        threshold <= cmd_wdata[15:0];
    end

    assign cfg_thr[16 * t +: 16] = threshold;
  end

  // --------------------------------------------------------------------------
  // Status and counters
  // --------------------------------------------------------------------------

  logic [3:0] sticky;
  logic [3:0] sticky_set;
  logic [3:0] sticky_clear;

  // A new event in the cycle of a clearing write is kept.
  assign sticky_set   = {err_stall, decode & blocked, err_sync};
  assign sticky_clear = (write & is_status) ? cmd_wdata[11:8] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky     <= 4'd0;
      loop_clear <= 1'b0;
    end
    else begin
      sticky     <= (sticky & ~sticky_clear) | sticky_set;
      loop_clear <= decode & cmd_we & is_loop_max;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (is_id)
      read_value = ID_VALUE;
    if (is_status)
      read_value = {20'd0, sticky, 7'd0, busy};
    if (is_image)
      read_value = {5'd0, height_raw, 7'd0, width_raw};
    if (is_shifts)
      read_value = {3'd0, cfg_scale_shift, 3'd0, cfg_mean_shift, 3'd0, cfg_l1_shift, 3'd0, cfg_ctx_shift};
    if (is_mean_mult)
      read_value = {16'd0, cfg_mean_mult};
    if (is_cond)
      read_value = cond_value;
    if (is_loop_max)
      read_value = {16'd0, loop_max};
    if (is_positions)
      read_value = positions;
    if (is_thr)
      read_value = {16'd0, cfg_thr[16 * thr_index +: 16]};
  end

  always_ff @(posedge clk) begin
    if (decode) begin
      if (read)
        core_rdata <= read_value;
      else
        core_rdata <= 32'd0;
    end
    else if ((state == STATE_TABLE) & tbl_ack & ~cmd_we) begin
      core_rdata <= tbl_rdata[32 * lane +: 32];
    end
  end

endmodule
