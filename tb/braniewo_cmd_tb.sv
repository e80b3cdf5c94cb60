// ============================================================================
// braniewo_cmd_tb.sv  Self-checking top-level testbench of the slice
// ============================================================================

module braniewo_cmd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int REG_DEPTH    = 16384;
  localparam int BS_DEPTH     = 65536;
  localparam int HP_DEPTH     = 32768;
  localparam int LAT_DEPTH    = 131072;
  localparam int STATUS_DEPTH = 64;
  localparam int IMAGE_MAX    = 64;

  // Revision under test. The bench may not override COND, so the final drop's
  // sign-off configuration passes BRANIEWO_CMD_COND to the RTL and the bench.
`ifdef BRANIEWO_CMD_COND
  localparam bit COND_BUILD = `BRANIEWO_CMD_COND != 0;
`else
  localparam bit COND_BUILD = 1'b0;
`endif

  // Register map
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_STATUS    = 12'h001;
  localparam logic [11:0] ADDR_IMAGE     = 12'h002;
  localparam logic [11:0] ADDR_SHIFTS    = 12'h003;
  localparam logic [11:0] ADDR_MEAN_MULT = 12'h004;
  localparam logic [11:0] ADDR_COND_CTRL = 12'h005;
  localparam logic [11:0] ADDR_LOOP_MAX  = 12'h008;
  localparam logic [11:0] ADDR_POSITIONS = 12'h009;
  localparam logic [11:0] ADDR_THR       = 12'h040;
  localparam logic [11:0] ADDR_WEIGHT    = 12'h400;
  localparam logic [11:0] ADDR_CDF0      = 12'h800;
  localparam logic [11:0] ADDR_CDF1      = 12'hC00;

  // Register values
  localparam logic [31:0] ID_VALUE     = 32'h4243_4D44;
  localparam logic [31:0] IMAGE_RESET  = 32'h0002_0100;
  localparam logic [31:0] BUSY         = 32'h0000_0001;
  localparam logic [31:0] STICKY       = 32'h0000_0F00;
  localparam logic [31:0] ERR_ACCESS   = 32'h0000_0400;
  localparam logic [31:0] IMAGE_MASK   = 32'h07FF_01FF;
  localparam logic [31:0] SHIFTS_MASK  = 32'h1F1F_1F1F;
  localparam logic [31:0] HALF_MASK    = 32'h0000_FFFF;
  localparam logic [31:0] COND_MASK    = 32'h001F_1F01;

  // Minimum reset lengths, and the edges the slice may take to act on a reset
  localparam real CORE_RESET_NS    = 20.0;
  localparam real REG_RESET_NS     = 60.0;
  localparam int  CORE_RESET_EDGES = 8;
  localparam int  REG_RESET_EDGES  = 6;
  localparam int  CORE_ACK_EDGES   = 2;

  // Traffic profiles
  localparam int FREE    = 0;
  localparam int LIGHT   = 1;
  localparam int WORST   = 2;
  localparam int SLOW    = 3;
  localparam int TRICKLE = 4;

  localparam int HP_SLOW_CYCLES = 48;

  // Cycles without an input transfer after which a held output is released
  localparam int QUIET_CYCLES = 1000;

  // Symbol-to-context loop of the sustained workload
  localparam int LOOP_LIMIT  = 40;
  localparam int LOOP_STEADY = 36;

  // Host output delay after the register clock edge
  localparam real HOST_DELAY_NS = 1.0;

  // Reset kinds
  localparam int CORE_ONLY = 0;
  localparam int REG_ONLY  = 1;
  localparam int BOTH      = 2;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_clk    = 1'b0;
  logic reg_rst_n  = 1'b0;

  logic [63:0] bs_data  = '0;
  logic        bs_row   = 1'b0;
  logic        bs_last  = 1'b0;
  logic        bs_first = 1'b0;
  logic        bs_valid = 1'b0;
  logic        bs_ready;

  logic [127:0] hp_data  = '0;
  logic         hp_row   = 1'b0;
  logic         hp_first = 1'b0;
  logic         hp_valid = 1'b0;
  logic         hp_ready;

  logic [63:0] lat_data;
  logic        lat_first;
  logic        lat_valid;
  logic        lat_ready = 1'b0;

  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [11:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        scan_en  = 1'b0;
  logic [15:0] scan_in  = '0;
  logic [15:0] scan_out;

  braniewo_cmd dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .bs_data    (bs_data),
    .bs_row     (bs_row),
    .bs_last    (bs_last),
    .bs_first   (bs_first),
    .bs_valid   (bs_valid),
    .bs_ready   (bs_ready),
    .hp_data    (hp_data),
    .hp_row     (hp_row),
    .hp_first   (hp_first),
    .hp_valid   (hp_valid),
    .hp_ready   (hp_ready),
    .lat_data   (lat_data),
    .lat_first  (lat_first),
    .lat_valid  (lat_valid),
    .lat_ready  (lat_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run selection and verdict
  // ==========================================================================

  string  test_name;
  int     seed           = 0;
  bit     checking       = 0;
  bit     failed         = 0;
  longint core_cycle     = 0;
  longint deadline       = 200000;
  int     core_low_edges = 0;
  int     reg_low_edges  = 0;
  string  phase          = "power-on reset";

  function automatic int name_hash(string text);
    int value;
    value = 17;
    for (int index = 0; index < text.len(); index++)
      value = value * 31 + int'(text[index]);
    return value & 32'h7FFF_FFFF;
  endfunction

  task automatic fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
    end
    $finish;
  endtask

  // Cycle budget of the current phase
  task automatic budget(string name, longint cycles);
    phase = name;
    deadline = core_cycle + cycles;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The register clock starts at an odd phase so that its edges drift across
  // the core clock instead of locking to every ninth core edge.
  initial begin : core_clock_generator
    real period_ns;
    int  period_ps;
    int  high_ps;

    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;

    forever begin
      #((period_ps - high_ps) / 1000.0);
      core_clk = 1'b1;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin : reg_clock_generator
    string name;
    int    phase_ps;

    name = "";
    void'($value$plusargs("test=%s", name));
    phase_ps = 2137 + name_hash(name) % 5000;
    #(phase_ps / 1000.0);

    forever begin
      reg_clk = 1'b1;
      #5.0;
      reg_clk = 1'b0;
      #5.0;
    end
  end

  always @(posedge core_clk) begin : watchdog
    core_cycle <= core_cycle + 1;
    if (core_cycle > deadline)
      fail($sformatf("watchdog: %s did not finish within its cycle budget (cycle %0d)", phase, core_cycle));
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [47:0]  reg_lines    [REG_DEPTH];
  logic [67:0]  bs_lines     [BS_DEPTH];
  logic [131:0] hp_lines     [HP_DEPTH];
  logic [67:0]  lat_lines    [LAT_DEPTH];
  logic [67:0]  mask_lines   [LAT_DEPTH];
  logic [67:0]  alt_lines    [LAT_DEPTH];
  logic [31:0]  status_lines [STATUS_DEPTH];

  int image_count;
  int section_count;
  int status_count;
  int section_begin [IMAGE_MAX];
  int section_end   [IMAGE_MAX];
  int bs_head       [IMAGE_MAX + 1];
  int hp_head       [IMAGE_MAX + 1];
  int lat_head      [IMAGE_MAX + 1];

  // The sweeps of register requests across resets need no image of their own
  function automatic string case_file(string name);
    if (test_name == "regcore" || test_name == "regboth")
      return {"tests/cases/resets/", name};
    return {"tests/cases/", test_name, "/", name};
  endfunction

  task automatic need_file(string name);
    int handle;
    handle = $fopen(case_file(name), "r");
    if (handle == 0)
      fail($sformatf("missing case file %s", case_file(name)));
    $fclose(handle);
  endtask

  task automatic load_case();
    int handle;
    int line;
    int count;

    // Unread lines keep an all-ones pattern, which every file treats as its end.
    // A beat whose lat_mask.hex line is 0 is not compared, and lat_alt.hex holds
    // the beats of the other outcome of an order-free write.
    for (line = 0; line < REG_DEPTH; line++)
      reg_lines[line] = '1;
    for (line = 0; line < BS_DEPTH; line++)
      bs_lines[line] = '1;
    for (line = 0; line < HP_DEPTH; line++)
      hp_lines[line] = '1;
    for (line = 0; line < LAT_DEPTH; line++) begin
      lat_lines[line] = '1;
      mask_lines[line] = '1;
      alt_lines[line] = '1;
    end
    for (line = 0; line < STATUS_DEPTH; line++)
      status_lines[line] = '1;
    for (line = 0; line < 1024; line++)
      config_written[line] = 1'b0;
    for (line = 0; line < 3072; line++)
      table_valid[line] = 1'b0;
    for (line = 0; line < 8; line++)
      gather[line] = '0;

    need_file("regs.hex");
    need_file("bs.hex");
    need_file("hp.hex");
    need_file("lat.hex");
    need_file("status.hex");
    $readmemh(case_file("regs.hex"), reg_lines);
    $readmemh(case_file("bs.hex"), bs_lines);
    $readmemh(case_file("hp.hex"), hp_lines);
    $readmemh(case_file("lat.hex"), lat_lines);
    $readmemh(case_file("status.hex"), status_lines);
    handle = $fopen(case_file("lat_mask.hex"), "r");
    if (handle != 0) begin
      $fclose(handle);
      $readmemh(case_file("lat_mask.hex"), mask_lines);
    end
    handle = $fopen(case_file("lat_alt.hex"), "r");
    if (handle != 0) begin
      $fclose(handle);
      $readmemh(case_file("lat_alt.hex"), alt_lines);
    end

    // Register sections: an op 3 line waits for the images so far, op 0 ends
    section_count = 0;
    section_begin[0] = 0;
    for (line = 0; line < REG_DEPTH; line++) begin
      if (reg_lines[line][47:44] == 4'h0 || reg_lines[line][47:44] == 4'h3) begin
        if (section_count == IMAGE_MAX)
          fail("regs.hex has too many sections");
        section_end[section_count] = line;
        section_count++;
        if (section_count < IMAGE_MAX)
          section_begin[section_count] = line + 1;
        if (reg_lines[line][47:44] == 4'h0)
          break;
      end
    end
    if (line == REG_DEPTH)
      fail("regs.hex has no end line");

    // Images start at first-flagged lines of each stream
    count = 0;
    bs_head[0] = 0;
    for (line = 0; line < BS_DEPTH && !bs_lines[line][67]; line++) begin
      if (bs_lines[line][66]) begin
        if (count == IMAGE_MAX)
          fail("bs.hex has too many images");
        bs_head[count] = line;
        count++;
      end
    end
    if (line == BS_DEPTH)
      fail("bs.hex has no end line or is too long");
    image_count = count;
    bs_head[count] = line;
    if (image_count == 0)
      fail("bs.hex holds no image");

    count = 0;
    hp_head[0] = 0;
    for (line = 0; line < HP_DEPTH && !hp_lines[line][131]; line++) begin
      if (hp_lines[line][129]) begin
        if (count == IMAGE_MAX)
          fail("hp.hex has too many images");
        hp_head[count] = line;
        count++;
      end
    end
    if (line == HP_DEPTH)
      fail("hp.hex has no end line or is too long");
    if (count != image_count)
      fail($sformatf("hp.hex holds %0d images, bs.hex %0d", count, image_count));
    hp_head[count] = line;

    count = 0;
    for (line = 0; line < LAT_DEPTH && !lat_lines[line][67]; line++) begin
      if (lat_lines[line][64]) begin
        if (count == IMAGE_MAX)
          fail("lat.hex has too many images");
        lat_head[count] = line;
        count++;
      end
    end
    if (line == LAT_DEPTH)
      fail("lat.hex has no end line or is too long");
    if (count != image_count || lat_head[0] != 0)
      fail($sformatf("lat.hex holds %0d images, bs.hex %0d", count, image_count));
    lat_head[count] = line;

    status_count = 0;
    while (status_count < STATUS_DEPTH && status_lines[status_count] != '1)
      status_count++;
    if (status_count != 1 && status_count != image_count)
      fail($sformatf("status.hex has %0d lines for %0d images", status_count, image_count));
  endtask

  // Expected STATUS after an image, or all ones when the case gives none
  function automatic logic [31:0] status_for(int image);
    if (status_count == image_count)
      return status_lines[image];
    if (image == image_count - 1)
      return status_lines[0];
    return '1;
  endfunction

  // ==========================================================================
  // Traffic profiles
  // ==========================================================================

  // Returns 1 while the port holds off. Long pauses of the worst profile run
  // for hundreds of cycles.
  function automatic bit hold_off(input int profile, inout int pause);
    int draw;

    if (pause > 0) begin
      pause--;
      return 1'b1;
    end

    draw = $urandom_range(0, 999);
    case (profile)
      LIGHT: begin
        if (draw < 100) begin
          pause = $urandom_range(0, 3);
          return 1'b1;
        end
      end
      WORST: begin
        if (draw < 4) begin
          pause = $urandom_range(100, 600);
          return 1'b1;
        end
        if (draw < 350) begin
          pause = $urandom_range(0, 4);
          return 1'b1;
        end
      end
      TRICKLE:
        pause = $urandom_range(0, 40);
      default: ;
    endcase
    return 1'b0;
  endfunction

  // ==========================================================================
  // Bitstream source
  // ==========================================================================

  int bs_profile     = 0;
  int bs_pause       = 0;
  int bs_index       = 0;
  int bs_limit       = 0;
  int bs_wrap        = -1;
  int bs_jump_to     = 0;
  int bs_jump_count  = 0;
  int bs_jump_done   = 0;
  bit bs_junk        = 0;
  bit bs_offer_junk  = 0;
  int bs_first_taken = 0;
  int case_first     = 0;

  // A word may be withdrawn only while the core reset is asserted
  always @(posedge core_clk) begin : bs_source
    bit accepted;
    bit free;
    int next;

    accepted = bs_valid && bs_ready;
    free = !bs_valid || accepted || !core_rst_n;
    next = bs_index;

    if (accepted) begin
      if (bs_first)
        bs_first_taken <= bs_first_taken + 1;
      if (!bs_offer_junk)
        next = next + 1;
    end

    if (free) begin
      if (bs_jump_done != bs_jump_count && !bs_junk) begin
        next = bs_jump_to;
        bs_jump_done <= bs_jump_count;
      end
      if (bs_wrap >= 0 && next >= bs_limit)
        next = bs_wrap;

      if (bs_junk) begin
        bs_valid <= 1'b1;
        bs_data <= {$urandom, $urandom};
        bs_first <= 1'b0;
        bs_last <= 1'($urandom_range(0, 1));
        bs_row <= 1'($urandom_range(0, 1));
        bs_offer_junk <= 1'b1;
      end
      else if (next < bs_limit && !hold_off(bs_profile, bs_pause)) begin
        bs_valid <= 1'b1;
        bs_data <= bs_lines[next][63:0];
        bs_first <= bs_lines[next][66];
        bs_last <= bs_lines[next][65];
        bs_row <= bs_lines[next][64];
        bs_offer_junk <= 1'b0;
      end
      else begin
        bs_valid <= 1'b0;
        bs_offer_junk <= 1'b0;
      end
    end

    bs_index <= next;
  end

  // ==========================================================================
  // Hyperprior source
  // ==========================================================================

  int     hp_profile    = 0;
  int     hp_pause      = 0;
  int     hp_index      = 0;
  int     hp_limit      = 0;
  int     hp_wrap       = -1;
  int     hp_jump_to    = 0;
  int     hp_jump_count = 0;
  int     hp_jump_done  = 0;
  bit     hp_junk       = 0;
  bit     hp_offer_junk = 0;
  longint hp_last_cycle = -1000;

  always @(posedge core_clk) begin : hp_source
    bit accepted;
    bit free;
    bit wait_slow;
    int next;

    accepted = hp_valid && hp_ready;
    free = !hp_valid || accepted || !core_rst_n;
    next = hp_index;

    if (accepted) begin
      hp_last_cycle <= core_cycle;
      if (!hp_offer_junk)
        next = next + 1;
    end

    // One beat per 48 cycles at most in the slow profile
    wait_slow = hp_profile == SLOW && (accepted || core_cycle + 1 - hp_last_cycle < 64'(HP_SLOW_CYCLES));

    if (free) begin
      if (hp_jump_done != hp_jump_count && !hp_junk) begin
        next = hp_jump_to;
        hp_jump_done <= hp_jump_count;
      end
      if (hp_wrap >= 0 && next >= hp_limit)
        next = hp_wrap;

      if (hp_junk) begin
        hp_valid <= 1'b1;
        hp_data <= {$urandom, $urandom, $urandom, $urandom};
        hp_first <= 1'b0;
        hp_row <= 1'($urandom_range(0, 1));
        hp_offer_junk <= 1'b1;
      end
      else if (next < hp_limit && !wait_slow && !hold_off(hp_profile, hp_pause)) begin
        hp_valid <= 1'b1;
        hp_data <= hp_lines[next][127:0];
        hp_first <= hp_lines[next][129];
        hp_row <= hp_lines[next][128];
        hp_offer_junk <= 1'b0;
      end
      else begin
        hp_valid <= 1'b0;
        hp_offer_junk <= 1'b0;
      end
    end

    hp_index <= next;
  end

  // ==========================================================================
  // Latent sink and checker
  // ==========================================================================

  int          lat_profile       = 0;
  int          lat_pause         = 0;
  int          lat_index         = 0;
  int          lat_limit         = 0;
  int          lat_wrap          = -1;
  int          lat_jump_to       = 0;
  int          lat_jump_count    = 0;
  int          lat_jump_done     = 0;
  bit          lat_allowed       = 1'b1;
  int          lat_hold_at       = -1;
  bit          lat_waiting       = 0;
  logic [63:0] lat_waiting_data  = '0;
  logic        lat_waiting_first = '0;

  int     figure_begin_beat  = -1;
  int     figure_end_beat    = -1;
  longint figure_begin_cycle = -1;
  longint figure_end_cycle   = -1;

  function automatic int image_of_beat(int beat);
    int image;
    image = 0;
    while (image + 1 < image_count && lat_head[image + 1] <= beat)
      image++;
    return image;
  endfunction

  task automatic report_beat(int beat, logic [67:0] expected, logic [63:0] mask);
    int image;
    int offset;
    image = image_of_beat(beat);
    offset = beat - lat_head[image];
    fail($sformatf("lat beat %0d (image %0d, position %0d, beat %0d): expected first %0d data %016h mask %016h, got first %0d data %016h",
                   beat, image, offset / 4, offset % 4, expected[64], expected[63:0], mask, lat_first, lat_data));
  endtask

  always @(posedge core_clk) begin : lat_sink
    int          next;
    logic [67:0] expected;
    logic [63:0] mask;

    // An offered beat stays until it is taken
    if (checking && lat_waiting && core_rst_n && core_low_edges == 0) begin
      if (!lat_valid || lat_data != lat_waiting_data || lat_first != lat_waiting_first)
        fail($sformatf("lat beat %0d withdrawn or changed while lat_ready was low: %016h became %0d/%016h",
                       lat_index, lat_waiting_data, lat_valid, lat_data));
    end

    next = lat_index;
    if (lat_jump_done != lat_jump_count) begin
      next = lat_jump_to;
      lat_jump_done <= lat_jump_count;
    end

    // Beats inside a reset window are reported by the reset monitor
    if (checking && lat_valid && lat_ready && core_low_edges < CORE_RESET_EDGES) begin
      if (!lat_allowed)
        fail($sformatf("lat beat accepted after a core reset and before a new image (cycle %0d)", core_cycle));
      if (lat_wrap >= 0 && next >= lat_limit)
        next = lat_wrap;
      if (next >= lat_limit)
        fail($sformatf("lat beat %0d accepted beyond the %0d beats released so far: data %016h", next, lat_limit, lat_data));
      expected = lat_lines[next];
      mask = mask_lines[next] == '0 ? 64'd0 : '1;
      if (((lat_data ^ expected[63:0]) & mask) != 64'd0 || lat_first != expected[64])
        report_beat(next, expected, mask);
      if (next == figure_begin_beat && figure_begin_cycle < 0)
        figure_begin_cycle <= core_cycle;
      if (next == figure_end_beat && figure_end_cycle < 0)
        figure_end_cycle <= core_cycle;
      next = next + 1;
    end
    lat_index <= next;

    lat_waiting <= lat_valid && !lat_ready;
    lat_waiting_data <= lat_data;
    lat_waiting_first <= lat_first;

    if (lat_hold_at >= 0 && next == lat_hold_at)
      lat_ready <= 1'b0;
    else
      lat_ready <= !hold_off(lat_profile, lat_pause);
  end

  // ==========================================================================
  // Reset monitors
  // ==========================================================================

  // Once a reset has been low for the synchronizer and tree stages, no port of
  // its domain may complete a transfer until it is released.
  always @(posedge core_clk) begin : core_reset_monitor
    if (checking && core_low_edges >= CORE_RESET_EDGES) begin
      if (bs_valid && bs_ready)
        fail($sformatf("bitstream word accepted with core_rst_n low for %0d cycles", core_low_edges));
      if (hp_valid && hp_ready)
        fail($sformatf("hyperprior beat accepted with core_rst_n low for %0d cycles", core_low_edges));
      if (lat_valid && lat_ready)
        fail($sformatf("lat beat accepted with core_rst_n low for %0d cycles", core_low_edges));
    end
    core_low_edges <= core_rst_n ? 0 : core_low_edges + 1;
  end

  logic        reg_ack_before     = '0;
  logic        reg_req_before     = '0;
  logic [31:0] reg_rdata_before   = '0;
  int          core_low_reg_edges = 0;

  // Times of the last core reset and of the last rise of reg_ack
  real core_fall_ns      = 0.0;
  real core_rise_ns      = 0.0;
  real core_fall_edge_ns = 0.0;
  real reg_ack_rise_ns   = 0.0;

  always @(negedge core_rst_n)
    core_fall_ns = $realtime;

  always @(posedge core_rst_n)
    core_rise_ns = $realtime;

  always @(posedge reg_ack)
    reg_ack_rise_ns = $realtime;

  always @(posedge reg_clk) begin : reg_monitor
    if (core_fall_edge_ns < core_fall_ns)
      core_fall_edge_ns = $realtime;
    if (checking) begin
      if (reg_low_edges >= REG_RESET_EDGES && reg_ack)
        fail($sformatf("reg_ack high with reg_rst_n low for %0d cycles", reg_low_edges));
      if (reg_ack && !reg_ack_before && core_low_reg_edges > CORE_ACK_EDGES)
        fail($sformatf("reg_ack rose with core_rst_n low for %0d register cycles", core_low_reg_edges));
      if (reg_ack && !reg_ack_before && !reg_req_before && reg_rst_n)
        fail($sformatf("reg_ack rose with no request at %t", $realtime));
      if (!reg_ack && reg_ack_before && reg_req_before && reg_rst_n)
        fail("reg_ack fell while reg_req was high");
      if (reg_ack && reg_ack_before && reg_rdata != reg_rdata_before && reg_rst_n)
        fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", reg_rdata_before, reg_rdata));
    end
    reg_ack_before <= reg_ack;
    reg_req_before <= reg_req;
    reg_rdata_before <= reg_rdata;
    reg_low_edges <= reg_rst_n ? 0 : reg_low_edges + 1;
    core_low_reg_edges <= core_rst_n ? 0 : core_low_reg_edges + 1;
  end

  // Register clock edge at which reg_ack rose, counted from 1 after the last
  // fall of core_rst_n, or 0 when it rose before the fall
  function automatic int ack_edge_after_core_fall();
    if (reg_ack_rise_ns < core_fall_ns)
      return 0;
    return 1 + int'((reg_ack_rise_ns - core_fall_edge_ns) / 10.0);
  endfunction

  // ==========================================================================
  // Register host
  // ==========================================================================

  int          reg_edges_max         = 0;
  bit          host_acked            = 0;
  logic [31:0] config_shadow  [1024];
  bit          config_written [1024];
  logic [31:0] table_shadow   [3072];
  bit          table_valid    [3072];
  logic [31:0] gather         [8];

  // Events that a register section sets up for its image
  logic [43:0] busy_writes [$];
  bit          reset_next   = 0;
  bit          race_next    = 0;
  logic [11:0] race_address = '0;
  logic [31:0] race_data    = '0;

  // Four-phase transfer. The host samples at the edge and drives a little
  // after it, so that no simulator orders its writes before the slice's flops.
  // A register reset cuts the transfer, and the host drops its request as a
  // host in the same domain would.
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] value, output bit cut);
    int edges;
    int fall_edges;

    cut = 1'b0;
    value = '0;
    edges = 0;

    @(posedge reg_clk);
    while (!reg_rst_n || reg_ack)
      @(posedge reg_clk);
    #(HOST_DELAY_NS);
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'($urandom);
    reg_req = 1'b1;
    host_acked = 1'b0;

    // The host reads reg_ack and reg_rdata just after each edge, so it can
    // drop its request in the cycle in which reg_ack rose
    forever begin
      @(posedge reg_clk);
      edges++;
      #(HOST_DELAY_NS);
      if (!reg_rst_n) begin
        cut = 1'b1;
        break;
      end
      if (reg_ack) begin
        value = reg_rdata;
        host_acked = 1'b1;
        break;
      end
    end

    // Now and then the host keeps its request up for an extra cycle
    if (!cut && $urandom_range(0, 3) == 0) begin
      @(posedge reg_clk);
      edges++;
      #(HOST_DELAY_NS);
      if (!reg_rst_n)
        cut = 1'b1;
    end
    reg_req = 1'b0;

    // reg_ack falls at the 2nd reg_clk edge after reg_req falls, so it reads
    // low in the step of the 3rd
    fall_edges = 0;
    while (!cut) begin
      @(posedge reg_clk);
      edges++;
      fall_edges++;
      if (!reg_rst_n)
        cut = 1'b1;
      else if (!reg_ack)
        break;
    end
    if (!cut && fall_edges != 3)
      fail($sformatf("reg_ack of the access to 0x%03h fell %0d reg_clk edges after reg_req, expected at the 2nd",
                     address, fall_edges - 1));

    if (!cut && edges > reg_edges_max)
      reg_edges_max = edges;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] value;
    bit          cut;
    reg_access(1'b1, address, data, value, cut);
    if (cut)
      fail($sformatf("write of 0x%03h cut by a register reset", address));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    bit cut;
    reg_access(1'b0, address, '0, value, cut);
    if (cut)
      fail($sformatf("read of 0x%03h cut by a register reset", address));
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: read of 0x%03h returned %08h, expected %08h (mask %08h)", what, address, value, expected, mask));
  endtask

  // Shadow of what the host has written while idle, with the gather register
  // of the table port
  function automatic void note_write(logic [11:0] address, logic [31:0] data);
    int base;
    if (address < ADDR_WEIGHT) begin
      config_shadow[address[9:0]] = data;
      config_written[address[9:0]] = 1'b1;
    end
    else begin
      gather[address[2:0]] = data;
      if (address[2:0] == 3'd7) begin
        base = int'(address[11:0]) - int'(ADDR_WEIGHT) - 7;
        for (int lane = 0; lane < 8; lane++) begin
          table_shadow[base + lane] = gather[lane];
          table_valid[base + lane] = 1'b1;
        end
      end
    end
  endfunction

  function automatic logic [31:0] config_value(logic [11:0] address);
    if (address == ADDR_COND_CTRL)
      return COND_BUILD && config_written[address[9:0]] ? config_shadow[address[9:0]] & COND_MASK : 32'd0;
    if (config_written[address[9:0]])
      return config_shadow[address[9:0]];
    if (address == ADDR_IMAGE)
      return IMAGE_RESET;
    return '0;
  endfunction

  // Table writes are left out after a core reset, whose macros keep them
  task automatic play_registers(int section, bit config_only);
    logic [3:0]  op;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] value;

    for (int line = section_begin[section]; line < section_end[section]; line++) begin
      op = reg_lines[line][47:44];
      address = reg_lines[line][43:32];
      data = reg_lines[line][31:0];
      if (config_only && address >= ADDR_WEIGHT)
        continue;
      case (op)
        4'h1: begin
          reg_write(address, data);
          note_write(address, data);
        end
        4'h2: begin
          reg_read(address, value);
          if (value != data)
            fail($sformatf("regs.hex line %0d: read of 0x%03h returned %08h, expected %08h", line + 1, address, value, data));
        end
        4'h4:
          busy_writes.push_back({address, data});
        4'h5:
          reset_next = 1'b1;
        4'h6: begin
          race_next = 1'b1;
          race_address = address;
          race_data = data;
        end
        default:
          fail($sformatf("regs.hex line %0d: unknown operation %0h", line + 1, op));
      endcase
    end
  endtask

  function automatic longint section_budget(int section);
    int lines;
    lines = section_end[section] - section_begin[section];
    return 64'(20000 + 200 * lines);
  endfunction

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================

  task automatic core_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_cycles(20);
    checking = 1'b1;
    #(180.123);
    core_rst_n = 1'b1;
    #(7.77);
    reg_rst_n = 1'b1;
    core_cycles(10);
  endtask

  // Let images up to (not including) last flow on from where the streams are
  task automatic release_images(int last);
    bs_limit = bs_head[last];
    hp_limit = hp_head[last];
    lat_limit = lat_head[last];
  endtask

  // Start an image over from its first words, optionally repeating it
  task automatic restart_image(int image, bit repeat_image);
    bs_limit = bs_head[image + 1];
    bs_wrap = repeat_image ? bs_head[image] : -1;
    bs_jump_to = bs_head[image];
    bs_jump_count = bs_jump_count + 1;
    bs_junk = 1'b0;
    hp_limit = hp_head[image + 1];
    hp_wrap = repeat_image ? hp_head[image] : -1;
    hp_jump_to = hp_head[image];
    hp_jump_count = hp_jump_count + 1;
    hp_junk = 1'b0;
    lat_limit = lat_head[image + 1];
    lat_wrap = repeat_image ? lat_head[image] : -1;
    lat_jump_to = lat_head[image];
    lat_jump_count = lat_jump_count + 1;
    lat_allowed = 1'b1;
    @(posedge core_clk);
    @(posedge core_clk);
  endtask

  task automatic wait_beats(int target);
    while (lat_index < target)
      @(posedge core_clk);
  endtask

  function automatic longint image_budget(int first, int last);
    int beats;
    int words;
    beats = lat_head[last] - lat_head[first];
    words = bs_head[last] - bs_head[first];
    return 64'(30000 + 200 * beats + 100 * words);
  endfunction

  // Sticky bits and busy against the case, then write-one-to-clear
  task automatic check_status(logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    if (value[0])
      fail($sformatf("%s: STATUS %08h still busy after the last beat", what, value));
    if ((value & ~BUSY) != (expected & ~BUSY))
      fail($sformatf("%s: STATUS %08h, expected %08h", what, value, expected));
    reg_write(ADDR_STATUS, STICKY);
    reg_check(ADDR_STATUS, 32'd0, STICKY, {what, ", sticky bits after clearing"});
  endtask

  // Core reset of the given length. Sources offer stray words from assertion
  // on, so that a word is waiting in the first cycle after release.
  task automatic pulse_core_reset(real length_ns);
    core_rst_n = 1'b0;
    bs_junk = 1'b1;
    hp_junk = 1'b1;
    #(length_ns);
    core_rst_n = 1'b1;
    lat_allowed = 1'b0;
  endtask

  // ==========================================================================
  // Image runs
  // ==========================================================================

  // Images without their own register section or status line go back to
  // back, so a first word waits at the input while the slice is busy.
  task automatic run_images(bit access_regions);
    bit per_image;
    int first;
    int last;

    per_image = status_count == image_count && image_count > 1;
    first = 0;
    while (first < image_count) begin
      if (first < section_count) begin
        budget($sformatf("register section %0d", first), section_budget(first));
        play_registers(first, 1'b0);
      end

      last = first + 1;
      if (!per_image)
        while (last < image_count && last >= section_count)
          last++;

      budget($sformatf("images %0d to %0d", first, last - 1), image_budget(first, last));
      if (access_regions && first == 0)
        lat_hold_at = lat_head[1] - 1;
      release_images(last);
      if (access_regions && first == 0) begin
        while (bs_first_taken == case_first)
          @(posedge core_clk);
        access_every_region();
        lat_hold_at = -1;
      end
      wait_beats(lat_head[last]);

      if (per_image)
        check_status(status_for(first) | (access_regions && first == 0 ? ERR_ACCESS : 32'd0),
                     $sformatf("image %0d", first));
      first = last;
    end

    if (!per_image)
      check_status(status_for(image_count - 1) | (access_regions ? ERR_ACCESS : 32'd0), "last image");
  endtask

  // Throughput of image 0, from the first beat of row 1 to the first beat of
  // a later odd row. Odd rows leave in a burst once the row above has been
  // decoded, so both ends sit at the same point of the row-pair pattern and
  // the start-up and drain fall outside. Images of fewer than four rows use
  // their middle half.
  task automatic plan_figure();
    logic [31:0] image;
    int          width;
    int          height;
    int          positions;
    int          first;
    int          last;

    image = IMAGE_RESET;
    for (int line = section_begin[0]; line < section_end[0]; line++)
      if (reg_lines[line][47:44] == 4'h1 && reg_lines[line][43:32] == ADDR_IMAGE)
        image = reg_lines[line][31:0];
    width = int'(image[8:0]);
    height = int'(image[26:16]);
    if (width == 0 || width > 256)
      width = 256;
    if (height == 0)
      height = 1024;
    positions = (lat_head[1] - lat_head[0]) / 4;
    if (positions != width * height)
      fail($sformatf("image 0 has %0d positions in lat.hex, %0d x %0d in IMAGE", positions, width, height));

    if (height >= 4) begin
      first = width;
      last = width + 2 * width * ((height - 2) / 2);
    end
    else begin
      first = positions / 4;
      last = positions - positions / 4;
    end
    figure_begin_beat = 4 * first;
    figure_end_beat = 4 * last;
  endtask

  function automatic real cycles_per_position();
    int positions;
    positions = (figure_end_beat - figure_begin_beat) / 4;
    if (figure_begin_cycle < 0 || figure_end_cycle < 0 || positions <= 0)
      return -1.0;
    return real'(figure_end_cycle - figure_begin_cycle) / real'(positions);
  endfunction

  // The output is held from the first beat on, so the decoders run ahead until
  // the line buffer stops them. Rows read out later show any column that was
  // overwritten before it left.
  task automatic hold_output_until_quiet();
    int quiet;

    lat_hold_at = 0;
    while (bs_first_taken == case_first)
      @(posedge core_clk);
    quiet = 0;
    while (quiet < QUIET_CYCLES) begin
      @(posedge core_clk);
      if ((bs_valid && bs_ready) || (hp_valid && hp_ready))
        quiet = 0;
      else
        quiet++;
    end
    lat_hold_at = -1;
  endtask

  // ==========================================================================
  // Register access while busy
  // ==========================================================================

  logic [11:0] tried [$];

  task automatic probe(logic [11:0] address, bit effect_free);
    reg_check(address, 32'd0, '1, "access while busy");
    reg_write(address, 32'($urandom));
    reg_check(address, 32'd0, '1, "access while busy");
    if (effect_free)
      tried.push_back(address);
  endtask

  task automatic access_every_region();
    logic [11:0] address;

    // Unmapped addresses read 0 and never raise err_access
    probe(12'h006, 1'b0);
    probe(12'h007, 1'b0);
    probe(12'h00A, 1'b0);
    probe(12'h03F, 1'b0);
    probe(12'h07F, 1'b0);
    probe(12'h080, 1'b0);
    probe(12'h3FF, 1'b0);
    probe(12'(12'h081 + $urandom_range(0, 32'h37D)), 1'b0);
    reg_check(ADDR_STATUS, BUSY, BUSY | ERR_ACCESS, "after unmapped accesses while busy");

    // Configuration registers
    probe(ADDR_IMAGE, 1'b1);
    probe(ADDR_SHIFTS, 1'b1);
    probe(ADDR_MEAN_MULT, 1'b1);
    probe(ADDR_COND_CTRL, 1'b1);
    probe(ADDR_THR, 1'b1);
    probe(12'h07E, 1'b1);
    probe(12'(ADDR_THR + $urandom_range(1, 61)), 1'b1);
    reg_check(ADDR_STATUS, BUSY | ERR_ACCESS, BUSY | ERR_ACCESS, "after configuration accesses while busy");

    // Tables, with a whole half written so that the gather register would commit
    for (int region = 0; region < 3; region++) begin
      address = region == 0 ? ADDR_WEIGHT : (region == 1 ? ADDR_CDF0 : ADDR_CDF1);
      probe(address, 1'b1);
      probe(address | 12'h3FF, 1'b1);
      probe(address | 12'($urandom_range(0, 32'h3FF)), 1'b1);
      for (int dword = 0; dword < 8; dword++)
        probe(address | 12'h010 | 12'(dword), 1'b1);
    end
    reg_check(ADDR_STATUS, BUSY | ERR_ACCESS, BUSY | ERR_ACCESS, "after table accesses while busy");
  endtask

  // Registers and tables hold what the host wrote while idle
  task automatic check_untouched();
    logic [31:0] mask;
    logic [31:0] data;
    int          index;

    foreach (tried[entry]) begin
      if (tried[entry] < ADDR_WEIGHT) begin
        case (tried[entry])
          ADDR_IMAGE:     mask = IMAGE_MASK;
          ADDR_SHIFTS:    mask = SHIFTS_MASK;
          ADDR_COND_CTRL: mask = '1;
          default:        mask = HALF_MASK;
        endcase
        reg_check(tried[entry], config_value(tried[entry]), mask, "register after busy writes");
      end
      else begin
        index = int'(tried[entry]) - int'(ADDR_WEIGHT);
        if (table_valid[index])
          reg_check(tried[entry], table_shadow[index], '1, "table after busy writes");
      end
    end

    // An idle write of an unused weight word does take effect
    for (int dword = 0; dword < 8; dword++) begin
      gather[dword] = 32'($urandom);
      reg_write(12'h7F0 | 12'(dword), gather[dword]);
    end
    for (int dword = 0; dword < 8; dword++)
      reg_check(12'h7F0 | 12'(dword), gather[dword], '1, "idle write of weight word 63");

    // COND_CTRL holds its fields on the final drop and reads 0 on the base
    data = 32'($urandom);
    reg_write(ADDR_COND_CTRL, data);
    note_write(ADDR_COND_CTRL, data);
    reg_check(ADDR_COND_CTRL, config_value(ADDR_COND_CTRL), '1, "idle write of COND_CTRL");
  endtask

  // ==========================================================================
  // Truncated stream and core reset in mid-image
  // ==========================================================================

  task automatic run_truncated();
    int clean;
    int middle;

    if (image_count < 2)
      fail("the truncated case needs two images or more");

    budget("register section 0", section_budget(0));
    play_registers(0, 1'b0);

    // A single status line holds image A's bits, as the clean images add none
    budget("image 0", image_budget(0, 1));
    release_images(1);
    wait_beats(lat_head[1]);
    check_status(status_lines[0], "image 0");

    // Core reset alone for exactly its minimum length, half way into image 1
    budget("image 1 up to the core reset", image_budget(1, 2));
    release_images(2);
    middle = lat_head[1] + (lat_head[2] - lat_head[1]) / 2;
    wait_beats(middle);
    core_cycles($urandom_range(0, 3));
    #(0.05 + 0.001 * $urandom_range(0, 1000));
    pulse_core_reset(CORE_RESET_NS);

    // Sticky bits and configuration are back at reset values
    budget("checks after the core reset", 20000);
    reg_check(ADDR_STATUS, 32'd0, '1, "STATUS after the core reset");
    reg_check(ADDR_IMAGE, IMAGE_RESET, IMAGE_MASK, "IMAGE after the core reset");
    reg_check(ADDR_SHIFTS, 32'd0, SHIFTS_MASK, "SHIFTS after the core reset");
    reg_check(ADDR_POSITIONS, 32'd0, '1, "POSITIONS after the core reset");

    budget("register section 0 again", section_budget(0));
    play_registers(0, 1'b0);

    clean = image_count - 1;
    budget($sformatf("clean image %0d", clean), image_budget(clean, clean + 1));
    restart_image(clean, 1'b0);
    wait_beats(lat_head[clean + 1]);
    check_status(status_count == image_count ? status_lines[clean] : 32'd0, "clean image");
  endtask

  // ==========================================================================
  // Missing hyperprior beat behind the next image's first beat
  // ==========================================================================

  // Image A's lower row waits for a beat that is never sent, while the next
  // image's hp_first beat waits at the input behind the full upper queue and
  // A's lower words fill their FIFO. The slice must wait until the core reset.
  task automatic run_hpmissing();
    int quiet;

    if (image_count != 2 || status_count != 2)
      fail("the hpmissing case needs two images with a status line each");

    budget("register section 0", section_budget(0));
    play_registers(0, 1'b0);

    budget("image 0 up to quiet ports", image_budget(0, 2));
    release_images(2);
    while (bs_first_taken == case_first)
      @(posedge core_clk);
    quiet = 0;
    while (quiet < QUIET_CYCLES) begin
      @(posedge core_clk);
      if ((bs_valid && bs_ready) || (hp_valid && hp_ready) || (lat_valid && lat_ready))
        quiet = 0;
      else
        quiet++;
    end
    core_cycles(QUIET_CYCLES);
    reg_check(ADDR_STATUS, status_lines[0], '1, "image 0 waiting for its lower beat");

    // Core reset, the configuration again and image B
    core_cycles($urandom_range(0, 3));
    pulse_core_reset(CORE_RESET_NS);
    budget("checks after the core reset", 20000);
    reg_check(ADDR_STATUS, 32'd0, '1, "STATUS after the core reset");
    budget("register section 0 again", section_budget(0));
    play_registers(0, 1'b0);
    budget("image 1", image_budget(1, 2));
    restart_image(1, 1'b0);
    wait_beats(lat_head[2]);
    check_status(status_lines[1], "image 1");
  endtask

  // ==========================================================================
  // Output stalls
  // ==========================================================================

  localparam int OUTSTALL_CYCLES = 3000;

  // Width set by the last IMAGE write up to the image's register section
  function automatic int image_width(int image);
    logic [31:0] value;
    int          last;

    value = IMAGE_RESET;
    last = image < section_count ? image : section_count - 1;
    for (int line = section_begin[0]; line < section_end[last]; line++)
      if (reg_lines[line][47:44] == 4'h1 && reg_lines[line][43:32] == ADDR_IMAGE)
        value = reg_lines[line][31:0];
    if (value[8:0] == 9'd0 || value[8:0] > 9'd256)
      return 256;
    return int'(value[8:0]);
  endfunction

  // Index of beat 1 of a position, where the output is held
  function automatic int beat_after(int image, int row, int column);
    return lat_head[image] + 4 * (row * image_width(image) + column) + 1;
  endfunction

  task automatic hold_output(int beat);
    lat_hold_at = beat;
    wait_beats(beat);
    core_cycles(OUTSTALL_CYCLES);
    lat_hold_at = -1;
  endtask

  // Images 0 to 2 run one at a time with the output held once. Image 1 has
  // the hyperprior at one beat per 48 cycles as well, and in the narrow image
  // 2 the lower row finishes with its last writes held. Images 3 to 5 follow
  // each other at once. Image 3 is damaged, and in image 4 the output is held
  // while the next image's first word waits and a finished row drops words.
  task automatic run_outstall();
    logic [31:0] value;

    if (image_count != 6 || section_count != 4 || status_count != image_count)
      fail("the outstall case needs six images in four sections with a status line each");

    for (int image = 0; image < 3; image++) begin
      budget($sformatf("register section %0d", image), section_budget(image));
      play_registers(image, 1'b0);

      budget($sformatf("image %0d", image), image_budget(image, image + 1) + OUTSTALL_CYCLES);
      hp_profile = image == 1 ? SLOW : FREE;
      release_images(image + 1);
      case (image)
        0: hold_output(beat_after(image, 0, 20));
        1: hold_output(beat_after(image, 1, 10));
        default: hold_output(beat_after(image, 1, 3));
      endcase
      wait_beats(lat_head[image + 1]);
      check_status(status_for(image), $sformatf("image %0d", image));
    end
    hp_profile = FREE;

    budget("register section 3", section_budget(3));
    play_registers(3, 1'b0);
    budget("images 3 to 5", image_budget(3, 6) + OUTSTALL_CYCLES);
    release_images(6);
    lat_hold_at = beat_after(4, 0, 6);
    wait_beats(lat_head[4] + 1);
    reg_read(ADDR_STATUS, value);
    if ((value & STICKY) != status_for(3))
      fail($sformatf("image 3: STATUS %08h once image 4 had started, expected %08h", value, status_for(3)));
    reg_write(ADDR_STATUS, STICKY);
    hold_output(beat_after(4, 0, 6));
    wait_beats(lat_head[5] + 1);
    reg_read(ADDR_STATUS, value);
    if ((value & STICKY) != status_for(4))
      fail($sformatf("image 4: STATUS %08h once image 5 had started, expected %08h", value, status_for(4)));
    reg_write(ADDR_STATUS, STICKY);
    wait_beats(lat_head[6]);
    check_status(status_for(5), "image 5");
  endtask

  // ==========================================================================
  // Row ends
  // ==========================================================================

  localparam int ROWEND_WAIT_CYCLES = 300;

  // Word that ends the image's row 3 without bs_last. Three more words of the
  // row follow it, the last with bs_last.
  task automatic find_row_end_word(int image, output int word);
    word = bs_head[image + 1] - 4;
    if (word <= bs_head[image] || bs_lines[word][65] || !bs_lines[word + 3][65])
      fail($sformatf("image %0d does not end on a row end word and three more words", image));
    for (int line = word; line < bs_head[image + 1]; line++)
      if (!bs_lines[line][64])
        fail($sformatf("image %0d: bs.hex line %0d is not a lower-row word", image, line + 1));
  endtask

  task automatic run_rowend();
    int          word;
    logic [31:0] held;
    logic [31:0] value;

    if (image_count != 5 || section_count != 3 || status_count != image_count)
      fail("the rowend case needs five images in three sections with a status line each");

    // Row end word after the last beat
    budget("register section 0", section_budget(0));
    play_registers(0, 1'b0);
    budget("image 0", image_budget(0, 1) + 2 * ROWEND_WAIT_CYCLES);
    find_row_end_word(0, word);
    bs_limit = word;
    hp_limit = hp_head[1];
    lat_limit = lat_head[1];
    wait_beats(lat_head[1]);
    core_cycles(ROWEND_WAIT_CYCLES);
    reg_read(ADDR_STATUS, held);
    bs_limit = bs_head[1];
    core_cycles(ROWEND_WAIT_CYCLES);
    check_status(status_for(0), "image 0, row end word after the last beat");
    if ((held & BUSY) == 0)
      fail($sformatf("image 0: STATUS %08h, not busy while its row end word was held", held));

    // The same image with the row end word before the last beat
    budget("register section 1", section_budget(1));
    play_registers(1, 1'b0);
    budget("image 1", image_budget(1, 2) + 2 * ROWEND_WAIT_CYCLES);
    find_row_end_word(1, word);
    lat_hold_at = lat_head[2] - 1;
    release_images(2);
    while (bs_index <= word)
      @(posedge core_clk);
    core_cycles(ROWEND_WAIT_CYCLES);
    lat_hold_at = -1;
    wait_beats(lat_head[2]);
    check_status(status_for(1), "image 1, row end word before the last beat");

    // Rows that stop before their final units, each with the next image at once
    budget("register section 2", section_budget(2));
    play_registers(2, 1'b0);
    budget("images 2 to 4", image_budget(2, 5));
    release_images(5);
    for (int image = 2; image < 4; image++) begin
      wait_beats(lat_head[image + 1] + 1);
      reg_read(ADDR_STATUS, value);
      if ((value & STICKY) != status_for(image))
        fail($sformatf("image %0d: STATUS %08h once image %0d had started, expected %08h",
                       image, value, image + 1, status_for(image)));
      reg_write(ADDR_STATUS, STICKY);
    end
    wait_beats(lat_head[5]);
    check_status(status_for(4), "image 4");
  endtask

  // ==========================================================================
  // Register events during an image
  // ==========================================================================

  // Streams wait at the first words of an image, with the remains of the one
  // before dropped
  task automatic skip_to_image(int image);
    bs_limit = bs_head[image];
    bs_wrap = -1;
    bs_jump_to = bs_head[image];
    bs_jump_count = bs_jump_count + 1;
    bs_junk = 1'b0;
    hp_limit = hp_head[image];
    hp_wrap = -1;
    hp_jump_to = hp_head[image];
    hp_jump_count = hp_jump_count + 1;
    hp_junk = 1'b0;
    lat_limit = lat_head[image];
    lat_wrap = -1;
    lat_jump_to = lat_head[image];
    lat_jump_count = lat_jump_count + 1;
    lat_allowed = 1'b1;
    @(posedge core_clk);
    @(posedge core_clk);
  endtask

  // The first word is offered up to 40 ns after the write starts, which spans
  // the time the request takes to reach the core, so either may be taken
  // first. The outcome shows in err_access, and the first beat is held until
  // the expected beats have been chosen.
  task automatic release_with_race(int image, output bit refused);
    logic [31:0] value;

    lat_hold_at = lat_head[image];
    fork
      reg_write(race_address, race_data);
      begin
        #(0.001 * $urandom_range(0, 40000));
        release_images(image + 1);
      end
    join

    reg_read(ADDR_STATUS, value);
    refused = (value & ERR_ACCESS) != 0;
    $display("write of 0x%03h with the first word of image %0d: %s", race_address, image,
             refused ? "refused" : "taken");
    if (refused) begin
      for (int beat = lat_head[image]; beat < lat_head[image + 1]; beat++) begin
        if (alt_lines[beat] == '1)
          fail("lat_alt.hex does not hold the beats of a refused write");
        lat_lines[beat] = alt_lines[beat];
      end
    end
    else
      note_write(race_address, race_data);
    lat_hold_at = -1;
  endtask

  // Writes while busy are refused. The last beat is held so that they all
  // land within the image.
  task automatic write_while_busy(int image, int started);
    logic [43:0] entry;

    lat_hold_at = lat_head[image + 1] - 1;
    while (bs_first_taken == started)
      @(posedge core_clk);
    while (busy_writes.size() > 0) begin
      entry = busy_writes.pop_front();
      reg_write(entry[43:32], entry[31:0]);
      reg_check(entry[43:32], 32'd0, '1, "read while busy");
    end
    reg_check(ADDR_STATUS, BUSY | ERR_ACCESS, BUSY | ERR_ACCESS, "after writes while busy");
    lat_hold_at = -1;
  endtask

  // Core reset of minimum length half way into the image. The next section
  // configures the slice again.
  task automatic reset_in_image(int image);
    release_images(image + 1);
    wait_beats(lat_head[image] + (lat_head[image + 1] - lat_head[image]) / 2);
    core_cycles($urandom_range(0, 3));
    #(0.05 + 0.001 * $urandom_range(0, 1000));
    pulse_core_reset(CORE_RESET_NS);
    reg_check(ADDR_STATUS, 32'd0, '1, "STATUS after the core reset");
    reg_check(ADDR_LOOP_MAX, 32'd0, '1, "LOOP_MAX after the core reset");
    skip_to_image(image + 1);
  endtask

  task automatic run_events();
    bit          refused;
    int          started;
    int          base;
    logic [11:0] address;

    if (status_count != image_count)
      fail("an event case needs one status line per image");

    for (int image = 0; image < image_count; image++) begin
      busy_writes.delete();
      reset_next = 1'b0;
      race_next = 1'b0;
      if (image < section_count) begin
        budget($sformatf("register section %0d", image), section_budget(image));
        play_registers(image, 1'b0);
      end

      budget($sformatf("image %0d", image), image_budget(image, image + 1));
      if (reset_next) begin
        reset_in_image(image);
        continue;
      end

      started = bs_first_taken;
      refused = 1'b0;
      if (race_next)
        release_with_race(image, refused);
      else
        release_images(image + 1);
      if (busy_writes.size() > 0)
        write_while_busy(image, started);
      wait_beats(lat_head[image + 1]);
      check_status(status_for(image) | (refused ? ERR_ACCESS : 32'd0), $sformatf("image %0d", image));

      // The raced half holds the earlier word or the new one, as the outcome says
      if (race_next) begin
        base = int'(race_address & ~12'h007) - int'(ADDR_WEIGHT);
        for (int lane = 0; lane < 8; lane++) begin
          address = 12'(int'(ADDR_WEIGHT) + base + lane);
          if (table_valid[base + lane])
            reg_check(address, table_shadow[base + lane], '1, "half after the raced commit");
        end
      end
    end
  endtask

  // ==========================================================================
  // Hyperprior ahead of and behind the bitstream
  // ==========================================================================

  localparam int HP_QUIET_CYCLES = 50;
  localparam int READ_OFFSETS    = 32;

  // Images 0 and 1. The hyperprior port sends both images for as long as the
  // slice takes them, and the bitstream follows once the port has been quiet
  // for 50 cycles.
  task automatic hyperprior_ahead();
    int quiet;

    budget("hyperprior ahead of the bitstream", image_budget(0, 2));
    hp_limit = hp_head[2];
    quiet = 0;
    while (quiet < HP_QUIET_CYCLES) begin
      @(posedge core_clk);
      if (hp_valid && hp_ready)
        quiet = 0;
      else
        quiet++;
    end
    bs_limit = bs_head[2];
    lat_limit = lat_head[2];
    wait_beats(lat_head[2]);
  endtask

  // Images 2 to 4 (A, B and C). A runs with the output held, while B's first
  // word and the first beats of B and C wait at the inputs. A STATUS read is
  // raised and the output is released the given number of core cycles later.
  task automatic hyperprior_behind(int offset);
    logic [31:0] value;
    int          first;

    budget($sformatf("hyperprior behind the bitstream, offset %0d", offset), image_budget(2, 5));
    skip_to_image(2);
    lat_hold_at = lat_head[2];
    first = bs_first_taken;
    bs_limit = bs_head[3];
    hp_limit = hp_head[3];
    lat_limit = lat_head[5];
    while (!lat_valid)
      @(posedge core_clk);

    bs_limit = bs_head[5];
    hp_limit = hp_head[5];
    while (bs_first_taken != first + 2 || hp_index != hp_head[5])
      @(posedge core_clk);
    core_cycles(20);

    fork
      reg_read(ADDR_STATUS, value);
      begin
        wait (reg_req);
        core_cycles(offset);
        lat_hold_at = -1;
      end
    join
    wait_beats(lat_head[5]);
  endtask

  // The read offsets span more than one register clock period, so one of them
  // executes the read in the core as A's last beat is taken, whatever the
  // phase of the two clocks.
  task automatic run_hporder();
    if (image_count != 5 || section_count != 3)
      fail("the hporder case needs five images in three sections");

    budget("register section 0", section_budget(0));
    play_registers(0, 1'b0);
    hyperprior_ahead();
    check_status(status_lines[0], "images 0 and 1");

    budget("register sections 1 and 2", section_budget(1) + section_budget(2));
    play_registers(1, 1'b0);
    play_registers(2, 1'b0);
    for (int offset = 0; offset < READ_OFFSETS; offset++)
      hyperprior_behind(offset);
    check_status(status_lines[0], "images 2 to 4");
  endtask

  // ==========================================================================
  // Resets in mid-traffic
  // ==========================================================================

  int          traffic_cycles = 0;
  logic [31:0] traffic_status = '0;

  // Accesses that a decoding image leaves alone and that never set err_access
  task automatic random_register_traffic(int count);
    logic [31:0] value;
    logic [11:0] address;

    repeat (count) begin
      case ($urandom_range(0, 5))
        0: reg_check(ADDR_ID, ID_VALUE, '1, "ID during traffic");
        1: reg_read(ADDR_STATUS, value);
        2: reg_read(ADDR_POSITIONS, value);
        3: reg_read(ADDR_LOOP_MAX, value);
        4: begin
          address = 12'(12'h080 + $urandom_range(0, 32'h37F));
          reg_check(address, 32'd0, '1, "unmapped read during traffic");
        end
        default: reg_write(12'(12'h080 + $urandom_range(0, 32'h37F)), 32'($urandom));
      endcase
    end
  endtask

  task automatic reset_trial(int kind, int offset, bit last_trial);
    bit          marked_write;
    logic [11:0] marked_address;
    logic [31:0] marked_value;
    logic [31:0] image_before;
    logic [31:0] shifts_after;
    logic [31:0] value;
    logic [31:0] follow_value;
    bit          marked_cut;
    bit          follow_cut;
    bit          acked_before;
    bit          pending;
    int          ack_edge;
    string       name;
    string       outcome;

    case (kind)
      CORE_ONLY: name = "core";
      REG_ONLY:  name = "register";
      default:   name = "core and register";
    endcase
    name = $sformatf("%s reset at register cycle %0d of a transfer", name, offset);
    budget(name, 60000 + section_budget(0) + image_budget(0, 1));

    // Traffic before the reset
    core_cycles($urandom_range(50, traffic_cycles));
    random_register_traffic($urandom_range(0, 2));

    // Where the core is reset as well, the marked request writes SHIFTS or
    // reads IMAGE, whose value the reset changes
    marked_write = kind != REG_ONLY && offset % 2 == 1;
    marked_address = kind == REG_ONLY ? ADDR_ID : marked_write ? ADDR_SHIFTS : ADDR_IMAGE;
    marked_value = 32'($urandom) & SHIFTS_MASK;
    image_before = config_value(ADDR_IMAGE) & IMAGE_MASK;
    acked_before = 1'b0;

    fork
      reg_access(marked_write, marked_address, marked_value, value, marked_cut);
      begin
        wait (reg_req);
        repeat (offset)
          @(posedge reg_clk);
        #(0.2 + 0.001 * $urandom_range(0, 9500));
        acked_before = host_acked;
        case (kind)
          CORE_ONLY: pulse_core_reset(CORE_RESET_NS);
          REG_ONLY: begin
            reg_rst_n = 1'b0;
            #(REG_RESET_NS);
            reg_rst_n = 1'b1;
          end
          default: begin
            reg_rst_n = 1'b0;
            pulse_core_reset(CORE_RESET_NS);
            #(REG_RESET_NS - CORE_RESET_NS);
            reg_rst_n = 1'b1;
          end
        endcase
      end
    join

    // Acknowledged in the first register cycles after the fall of the core
    // reset, the request completed before it. Acknowledged later, it was
    // pending and must complete after the reset.
    ack_edge = ack_edge_after_core_fall();
    pending = kind != REG_ONLY && !marked_cut && ack_edge > CORE_ACK_EDGES;
    if (pending && reg_ack_rise_ns < core_rise_ns)
      fail($sformatf("%s: reg_ack rose at register edge %0d after the fall of core_rst_n, before the reset ended",
                     name, ack_edge));

    // Access in the first register cycle the host may use after the reset
    reg_access(1'b0, ADDR_ID, '0, follow_value, follow_cut);
    if (follow_cut || follow_value != ID_VALUE)
      fail($sformatf("%s: first read of ID after the reset returned %08h", name, follow_value));
    if (kind == REG_ONLY && !marked_cut && value != ID_VALUE)
      fail($sformatf("%s: read of ID across the reset returned %08h", name, value));
    if (kind != CORE_ONLY && !marked_cut && !acked_before)
      fail($sformatf("%s: a request in flight was not cut by the register reset", name));

    if (kind == REG_ONLY) begin
      reg_check(ADDR_STATUS, 32'd0, ~traffic_status & ~BUSY, $sformatf("%s: STATUS", name));
      return;
    end

    // A read of IMAGE completed before the reset returns the value then in
    // force, or 0 when an image was running
    if (!marked_write && !marked_cut) begin
      if (pending && value != IMAGE_RESET)
        fail($sformatf("%s: read of IMAGE pending at the core reset returned %08h, expected %08h",
                       name, value, IMAGE_RESET));
      if (!pending && value != image_before && value != 32'd0)
        fail($sformatf("%s: read of IMAGE completed before the core reset returned %08h, expected %08h or 0",
                       name, value, image_before));
    end

    // After a core reset: idle, sticky bits, counters and configuration at
    // reset values
    reg_check(ADDR_STATUS, 32'd0, '1, $sformatf("%s: STATUS", name));
    reg_check(ADDR_LOOP_MAX, 32'd0, '1, $sformatf("%s: LOOP_MAX", name));
    reg_check(ADDR_POSITIONS, 32'd0, '1, $sformatf("%s: POSITIONS", name));
    reg_check(ADDR_IMAGE, IMAGE_RESET, '1, $sformatf("%s: IMAGE", name));
    reg_check(ADDR_MEAN_MULT, 32'd0, '1, $sformatf("%s: MEAN_MULT", name));
    reg_check(ADDR_COND_CTRL, 32'd0, '1, $sformatf("%s: COND_CTRL", name));
    for (int index = 0; index < 63; index++)
      reg_check(12'(ADDR_THR + index), 32'd0, '1, $sformatf("%s: THR[%0d]", name, index));

    // SHIFTS holds the marked write only when it was pending at a core reset
    // alone
    shifts_after = kind == CORE_ONLY && marked_write && pending ? marked_value : 32'd0;
    if (!marked_write)
      outcome = "not written";
    else if (marked_cut)
      outcome = "cut by both resets";
    else if (pending)
      outcome = "pending at the reset";
    else
      outcome = "completed before the reset";
    reg_check(ADDR_SHIFTS, shifts_after, '1, $sformatf("%s: SHIFTS after a write of %08h, %s", name, marked_value, outcome));

    play_registers(0, 1'b1);
    restart_image(0, !last_trial);
  endtask

  task automatic run_resets();
    int offsets;

    budget("register section 0", section_budget(0));
    play_registers(0, 1'b0);
    traffic_status = status_for(0) == '1 ? 32'd0 : status_for(0);
    traffic_cycles = 50 + 12 * (lat_head[1] - lat_head[0]);
    if (traffic_cycles > 20000)
      traffic_cycles = 20000;

    // Random start state
    budget("random traffic", 60000 + image_budget(0, 1));
    restart_image(0, 1'b1);
    random_register_traffic(12);
    core_cycles($urandom_range(0, traffic_cycles));

    // One trial per register clock offset of a transfer, for each kind
    offsets = reg_edges_max + 1;
    if (offsets > 24)
      offsets = 24;
    for (int kind = CORE_ONLY; kind <= BOTH; kind++)
      for (int offset = 0; offset < offsets; offset++)
        reset_trial(kind, offset, kind == BOTH && offset == offsets - 1);
    $display("reset trials: 3 kinds at %0d register cycle offsets", offsets);

    // The last trial restarted a single clean image
    budget("clean image", image_budget(0, 1));
    wait_beats(lat_head[1]);
    check_status(traffic_status, "clean image");
  endtask

  // ==========================================================================
  // Register requests that meet resets
  // ==========================================================================

  localparam logic [31:0] IMAGE_BEFORE  = 32'h0005_0007;
  localparam logic [31:0] SHIFTS_BEFORE = 32'h0101_0101;
  localparam logic [31:0] SHIFTS_NEW    = 32'h030C_0305;

  // A write of SHIFTS or a read of IMAGE on an idle slice, with core_rst_n
  // falling 24 to 60 ns after reg_req in steps of half a core cycle. The
  // sweep starts 50 ps late so that no fall meets a reg_clk edge.
  task automatic run_request_core_reset();
    logic [31:0] value;
    logic [31:0] image_after;
    logic [31:0] shifts_after;
    logic [31:0] expected;
    bit          cut;
    bit          pending;
    bit          ended;
    int          ack_edge;
    int          count;
    int          early;
    int          wrong;
    real         delay_ns;
    string       name;

    count = 0;
    early = 0;
    wrong = 0;
    for (int write = 1; write >= 0; write--) begin
      for (int step = 0; step <= 64; step++) begin
        delay_ns = 24.05 + 0.5555 * step;
        if (write)
          name = $sformatf("write of SHIFTS with core_rst_n falling %0.2f ns after reg_req", delay_ns);
        else
          name = $sformatf("read of IMAGE with core_rst_n falling %0.2f ns after reg_req", delay_ns);
        budget(name, 5000);
        reg_write(ADDR_IMAGE, IMAGE_BEFORE);
        reg_write(ADDR_SHIFTS, SHIFTS_BEFORE);

        fork
          reg_access(write, write ? ADDR_SHIFTS : ADDR_IMAGE, SHIFTS_NEW, value, cut);
          begin
            wait (reg_req);
            #(delay_ns);
            core_rst_n = 1'b0;
            #(CORE_RESET_NS);
            core_rst_n = 1'b1;
          end
        join

        // The outcome follows from the edge at which reg_ack rose
        ack_edge = ack_edge_after_core_fall();
        pending = ack_edge > CORE_ACK_EDGES;
        ended = reg_ack_rise_ns > core_rise_ns;
        reg_read(ADDR_IMAGE, image_after);
        reg_read(ADDR_SHIFTS, shifts_after);

        count++;
        early += !pending;
        if (pending && !ended) begin
          $display("%s: reg_ack rose at register edge %0d after the fall, before the reset ended", name, ack_edge);
          wrong++;
        end
        else if (!write && value != (pending ? IMAGE_RESET : IMAGE_BEFORE)) begin
          $display("%s: returned %08h with reg_ack at register edge %0d after the fall, expected %08h",
                   name, value, ack_edge, pending ? IMAGE_RESET : IMAGE_BEFORE);
          wrong++;
        end
        else if (image_after != IMAGE_RESET || shifts_after != (write && pending ? SHIFTS_NEW : 32'd0)) begin
          expected = write && pending ? SHIFTS_NEW : 32'd0;
          $display("%s: IMAGE %08h and SHIFTS %08h afterwards with reg_ack at register edge %0d after the fall, expected %08h and %08h",
                   name, image_after, shifts_after, ack_edge, IMAGE_RESET, expected);
          wrong++;
        end
      end
    end

    $display("requests across a core reset: %0d, of which %0d completed before it", count, early);
    if (wrong > 0)
      fail($sformatf("%0d of %0d requests across a core reset ended wrong", wrong, count));
  endtask

  // Write of MEAN_MULT that both resets meet. The host drops reg_req at the
  // given register edge of its reset, or earlier on reg_ack.
  task automatic write_across_both_resets(real core_delay_ns, real reg_delay_ns, int drop_edge);
    int low_edges;

    @(posedge reg_clk);
    while (!reg_rst_n || reg_ack)
      @(posedge reg_clk);
    #(HOST_DELAY_NS);
    reg_we = 1'b1;
    reg_addr = ADDR_MEAN_MULT;
    reg_wdata = 32'h0000_4321;
    reg_req = 1'b1;

    fork
      begin
        #(core_delay_ns);
        core_rst_n = 1'b0;
        #(CORE_RESET_NS);
        core_rst_n = 1'b1;
      end
      begin
        #(reg_delay_ns);
        reg_rst_n = 1'b0;
        #(REG_RESET_NS);
        reg_rst_n = 1'b1;
      end
      begin
        low_edges = 0;
        while (low_edges < drop_edge) begin
          @(posedge reg_clk);
          if (reg_ack && reg_rst_n)
            break;
          if (!reg_rst_n)
            low_edges++;
        end
        #(HOST_DELAY_NS);
        reg_req = 1'b0;
      end
    join
  endtask

  // Both resets at the listed pairs of offsets from reg_req, and on a grid of
  // both offsets from 0 to 40 ns where the resets overlap. The host drops its
  // request at the first or the 4th register edge of its reset.
  task automatic run_request_both_resets();
    real         core_ns [$];
    real         reg_ns  [$];
    logic [31:0] value;
    int          count;
    int          wrong;
    string       name;

    core_ns = '{9.4, 7.0, 16.8, 25.4};
    reg_ns  = '{23.0, 17.0, 12.4, 28.4};
    for (int core_step = 0; core_step <= 16; core_step++) begin
      for (int reg_step = 0; reg_step <= 16; reg_step++) begin
        if (2.5 * reg_step < 2.5 * core_step + CORE_RESET_NS) begin
          core_ns.push_back(2.5 * core_step);
          reg_ns.push_back(2.5 * reg_step);
        end
      end
    end

    count = 0;
    wrong = 0;
    foreach (core_ns[index]) begin
      for (int drop_edge = 1; drop_edge <= 4; drop_edge += 3) begin
        name = $sformatf("write of MEAN_MULT with core_rst_n falling %0.1f ns and reg_rst_n %0.1f ns after reg_req, dropped at edge %0d",
                         core_ns[index], reg_ns[index], drop_edge);
        budget(name, 5000);
        reg_write(ADDR_MEAN_MULT, 32'h0000_1234);
        write_across_both_resets(core_ns[index], reg_ns[index], drop_edge);
        reg_read(ADDR_MEAN_MULT, value);
        count++;
        if (value != 32'd0) begin
          $display("%s: MEAN_MULT %08h afterwards, expected 00000000", name, value);
          wrong++;
        end
      end
    end

    $display("writes cut by both resets: %0d", count);
    if (wrong > 0)
      fail($sformatf("%0d of %0d writes cut by both resets took effect", wrong, count));
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Profiles of the three streaming ports
  task automatic choose_profiles();
    bs_profile = LIGHT;
    hp_profile = LIGHT;
    lat_profile = LIGHT;
    case (test_name)
      "workload", "damaged", "condworkload", "hporder", "rowcut", "paircut", "hpmissing": begin
        bs_profile = FREE;
        hp_profile = FREE;
        lat_profile = FREE;
      end
      "hpslow": begin
        bs_profile = FREE;
        hp_profile = SLOW;
        lat_profile = FREE;
      end
      "worst": begin
        bs_profile = WORST;
        hp_profile = WORST;
        lat_profile = WORST;
      end
      "condstall": begin
        bs_profile = TRICKLE;
        hp_profile = WORST;
        lat_profile = WORST;
      end
      "resets": bs_profile = FREE;
      "outstall", "rowend": begin
        bs_profile = FREE;
        hp_profile = FREE;
        lat_profile = FREE;
      end
      "shapes", "narrow", "requant", "regaccess", "truncated", "odd": ;
      "regcore", "regboth": ;
      "condlimits", "condweights", "condcopy", "condctrl": ;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_name.substr(0, 3) == "cond" && !COND_BUILD)
      fail($sformatf("test %s needs the COND = 1 build (define BRANIEWO_CMD_COND=1)", test_name));
  endtask

  // Both resets again between the cases of one run, with the streams rewound
  task automatic next_case_reset();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_cycles(2);
    skip_to_image(0);
    lat_hold_at = -1;
    figure_begin_beat = -1;
    figure_end_beat = -1;
    figure_begin_cycle = -1;
    figure_end_cycle = -1;
    tried.delete();
    load_case();
    core_cycles(20);
    #(180.123);
    core_rst_n = 1'b1;
    #(7.77);
    reg_rst_n = 1'b1;
    core_cycles(10);
  endtask

  task automatic run_test();
    logic [31:0] value;
    real         figure;

    case (test_name)
      "truncated": run_truncated();
      "hpmissing": run_hpmissing();
      "resets": run_resets();
      "regcore": run_request_core_reset();
      "regboth": run_request_both_resets();
      "outstall": run_outstall();
      "rowend": run_rowend();
      "regaccess": begin
        run_images(1'b1);
        check_untouched();
      end
      "workload", "hpslow", "condworkload": begin
        plan_figure();
        run_images(1'b0);
        figure = cycles_per_position();
        if (figure < 0.0)
          fail("throughput window not seen at the output");
        $display("throughput: %0d cycles over %0d positions", figure_end_cycle - figure_begin_cycle,
                 (figure_end_beat - figure_begin_beat) / 4);
        if (test_name != "hpslow") begin
          reg_read(ADDR_LOOP_MAX, value);
          $display("FIGURE cycles_per_position %0.1f", figure);
          $display("FIGURE loop_cycles %0d", value);
          if (value > LOOP_LIMIT)
            fail($sformatf("LOOP_MAX %0d after the workload, over the limit of %0d", value, LOOP_LIMIT));
          if (value != LOOP_STEADY)
            fail($sformatf("LOOP_MAX %0d after the workload, expected the steady-state loop of %0d",
                           value, LOOP_STEADY));
        end
        else
          $display("FIGURE hpslow_cycles_per_position %0.1f", figure);
      end
      "odd": begin
        fork
          hold_output_until_quiet();
        join_none
        run_images(1'b0);
      end
      "condcopy", "condctrl": run_events();
      "hporder": run_hporder();
      default: run_images(1'b0);
    endcase
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // A run takes one case, or several separated by commas, each from both
  // resets on
  initial begin : main
    string tests;
    string names [$];
    int    from;

    if (!$value$plusargs("test=%s", tests))
      tests = "workload";
    seed = name_hash(tests);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    from = 0;
    for (int index = 0; index <= tests.len(); index++) begin
      if (index == tests.len() || tests[index] == ",") begin
        names.push_back(tests.substr(from, index - 1));
        from = index + 1;
      end
    end

    foreach (names[index]) begin
      test_name = names[index];
      choose_profiles();
      if (index == 0) begin
        load_case();
        power_on_reset();
      end
      else
        next_case_reset();
      case_first = bs_first_taken;
      budget("identity read", 20000);
      reg_check(ADDR_ID, ID_VALUE, '1, "ID after reset");
      run_test();
      if (names.size() > 1)
        $display("case %s done at cycle %0d", test_name, core_cycle);
    end

    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
