// ============================================================================
// out_reorder.sv  Raster-order latent output from line buffer and reorder store
// ============================================================================

module out_reorder (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [8:0]   cfg_width,
  input  logic [10:0]  cfg_height,
  input  logic         image_start,
  input  logic         image_active,
  output logic         image_done,

  input  logic         ro_wr,
  input  logic [7:0]   ro_col,
  input  logic [255:0] ro_data,
  input  logic [18:0]  upper_done,
  input  logic [18:0]  lower_done,
  output logic [18:0]  out_upper_sent,
  output logic [18:0]  out_lower_sent,

  output logic         lba_rd_req,
  output logic [7:0]   lba_rd_col,
  input  logic         lba_rd_grant,
  input  logic         lba_rd_valid,
  input  logic [255:0] lba_rd_data,

  output logic [63:0]  lat_data,
  output logic         lat_first,
  output logic         lat_valid,
  input  logic         lat_ready
);

  // --------------------------------------------------------------------------
  // Fetch position
  // --------------------------------------------------------------------------

  logic        fetching;
  logic [7:0]  column;
  logic [9:0]  row;
  logic [18:0] upper_index;
  logic [18:0] lower_index;
  logic        row_upper;
  logic        last_column;
  logic        last_row;
  logic        written;

  assign row_upper   = ~row[0];
  assign last_column = ({1'b0, column} == cfg_width - 9'd1);
  assign last_row    = ({1'b0, row} == cfg_height - 11'd1);
  assign written     = row_upper ? (upper_done > upper_index) : (lower_done > lower_index);

  // --------------------------------------------------------------------------
  // Fetch control
  // --------------------------------------------------------------------------

  logic         buffer_valid;
  logic         lba_waiting;
  logic         ro_pending;
  logic         ro_returning;
  logic         fetch_free;
  logic         issue;
  logic         ro_issue;

  // The reorder store has one port and decode_core writes it without a
  // handshake, so a read waits for a cycle without ro_wr.
  assign fetch_free = fetching & ~buffer_valid & ~lba_rd_req & ~lba_waiting & ~ro_pending & ~ro_returning;
  assign issue      = fetch_free & written & (row_upper | ~ro_wr);
  assign ro_issue   = issue & ~row_upper;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetching     <= 1'b0;
      lba_rd_req   <= 1'b0;
      lba_waiting  <= 1'b0;
      ro_pending   <= 1'b0;
      ro_returning <= 1'b0;
    end
    else begin
      if (image_start)
        fetching <= 1'b1;
      else if (issue & last_column & last_row)
        fetching <= 1'b0;

      if (issue & row_upper)
        lba_rd_req <= 1'b1;
      else if (lba_rd_grant)
        lba_rd_req <= 1'b0;

      if (lba_rd_req & lba_rd_grant)
        lba_waiting <= 1'b1;
      else if (lba_rd_valid)
        lba_waiting <= 1'b0;

      ro_pending   <= ro_issue;
      ro_returning <= ro_pending;
    end
  end

  // Position counters
  always_ff @(posedge clk) begin
    if (image_start) begin
      column      <= 8'd0;
      row         <= 10'd0;
      upper_index <= 19'd0;
      lower_index <= 19'd0;
    end
    else if (issue) begin
      if (last_column) begin
        column <= 8'd0;
        row    <= row + 10'd1;
      end
      else begin
        column <= column + 8'd1;
      end

      if (row_upper)
        upper_index <= upper_index + 19'd1;
      else
        lower_index <= lower_index + 19'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue & row_upper)
      lba_rd_col <= column;
  end

  // --------------------------------------------------------------------------
  // Reorder store
  // --------------------------------------------------------------------------

  logic         mem_ce;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [255:0] mem_wdata;
  logic [255:0] mem_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end
    else begin
      mem_ce <= ro_wr | ro_issue;
      mem_we <= ro_wr;
    end
  end

  always_ff @(posedge clk) begin
    if (ro_wr)
      mem_addr <= ro_col;
    else if (ro_issue)
      mem_addr <= column;

    if (ro_wr)
      mem_wdata <= ro_data;
  end

  sram_256x128 u_ro0 (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata[127:0]),
    .rdata (mem_rdata[127:0])
  );

  sram_256x128 u_ro1 (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata[255:128]),
    .rdata (mem_rdata[255:128])
  );

  // --------------------------------------------------------------------------
  // Position buffer
  // --------------------------------------------------------------------------

  logic [255:0] buffer;
  logic         buffer_upper;
  logic         buffer_first;
  logic         buffer_end;
  logic [1:0]   beat;
  logic         out_free;
  logic         out_load;
  logic         lba_arrival;

  assign out_free    = ~lat_valid | lat_ready;
  assign out_load    = buffer_valid & out_free;
  assign lba_arrival = lba_waiting & lba_rd_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      beat         <= 2'd0;
    end
    else begin
      if (lba_arrival | ro_returning)
        buffer_valid <= 1'b1;
      else if (out_load & (beat == 2'd3))
        buffer_valid <= 1'b0;

      if (out_load)
        beat <= beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (lba_arrival)
      buffer <= lba_rd_data;
    else if (ro_returning)
      buffer <= mem_rdata;

    if (issue) begin
      buffer_upper <= row_upper;
      buffer_first <= (column == 8'd0) & (row == 10'd0);
      buffer_end   <= last_column & last_row;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic out_position_end;
  logic out_upper;
  logic out_image_end;
  logic out_accept;

  assign out_accept = lat_valid & lat_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lat_valid <= 1'b0;
      lat_first <= 1'b0;
    end
    else if (out_load) begin
      lat_valid <= 1'b1;
      lat_first <= buffer_first & (beat == 2'd0);
    end
    else if (lat_ready) begin
      lat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      lat_data         <= buffer[64 * beat +: 64];
      out_position_end <= (beat == 2'd3);
      out_upper        <= buffer_upper;
      out_image_end    <= buffer_end & (beat == 2'd3);
    end
  end

  // Positions that have left the output. The counts follow one cycle after
  // the beat is taken, to keep lat_ready off the counter carry chains. The
  // image ends once its last beat has left and the decoders have finished.
  logic sent_upper;
  logic sent_lower;
  logic image_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_upper     <= 1'b0;
      sent_lower     <= 1'b0;
      out_upper_sent <= 19'd0;
      out_lower_sent <= 19'd0;
      image_sent     <= 1'b0;
      image_done     <= 1'b0;
    end
    else begin
      sent_upper <= out_accept & out_position_end & out_upper;
      sent_lower <= out_accept & out_position_end & ~out_upper;
      image_done <= image_sent & ~image_active & ~image_done;

      if (image_done)
        image_sent <= 1'b0;
      else if (out_accept & out_image_end)
        image_sent <= 1'b1;

      if (image_start) begin
        out_upper_sent <= 19'd0;
        out_lower_sent <= 19'd0;
      end
      else begin
        if (sent_upper)
          out_upper_sent <= out_upper_sent + 19'd1;
        if (sent_lower)
          out_lower_sent <= out_lower_sent + 19'd1;
      end
    end
  end

endmodule
