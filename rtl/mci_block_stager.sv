// -----------------------------------------------------------------------------
// mci_block_stager.sv    Block window reads, staging and lane feed
// -----------------------------------------------------------------------------

module mci_block_stager
  import mci_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       frame_start,
  input  logic [4:0]                 cfg_tiles,
  input  logic [7:0]                 cfg_rows,
  input  logic [3:0]                 cfg_phase,
  input  logic [5:0]                 cfg_conf_low,
  input  logic [1:0]                 cfg_conf_slope,
  input  logic                       cfg_class3_fallback,
  input  logic                       vector_valid,
  output logic                       vector_ready,
  input  logic [31:0]                vector_data,
  output logic                       group_release,
  input  logic                       group_filled,
  output logic [BANKS-1:0]           prev_rd_enable,
  output logic [BANKS*8-1:0]         prev_rd_address,
  input  logic [BANKS*WORD_BITS-1:0] prev_rd_data,
  output logic [BANKS-1:0]           next_rd_enable,
  output logic [BANKS*8-1:0]         next_rd_address,
  input  logic [BANKS*WORD_BITS-1:0] next_rd_data,
  input  logic                       advance,
  output logic                       block_read_start,
  output logic [LINE_BITS-1:0]       prev_top_line,
  output logic [LINE_BITS-1:0]       prev_bottom_line,
  output logic [LINE_BITS-1:0]       next_top_line,
  output logic [LINE_BITS-1:0]       next_bottom_line,
  output logic [63:0]                prev_colocated,
  output logic [63:0]                next_colocated,
  output logic [63:0]                prev_taps,
  output logic [63:0]                next_taps,
  output logic [2:0]                 prev_fx,
  output logic [2:0]                 prev_fy,
  output logic [3:0]                 prev_chroma_weight,
  output logic [2:0]                 next_fx,
  output logic [2:0]                 next_fy,
  output logic [3:0]                 next_chroma_weight,
  output logic [3:0]                 beat_phase,
  output logic [1:0]                 beat_class,
  output logic [4:0]                 beat_mix_weight,
  output logic                       beat_valid,
  output logic                       beat_block_last,
  output logic                       beat_frame_first,
  output logic                       beat_frame_last
);

  // Index 0 of every frame array is the previous frame, index 1 the next
  localparam int FRAMES      = 2;
  localparam int READ_SLOTS  = 17;
  localparam int WINDOW_BITS = BANKS * WORD_BITS;

  // Schedule slots (slot 17 reads nothing) and precompute steps
  localparam logic [4:0] IDLE_SLOT    = 5'd17;
  localparam logic [4:0] LAST_SLOT    = 5'd16;
  localparam logic [4:0] ROW_START    = 5'd5;
  localparam logic [3:0] PRECOMPUTED  = 4'd8;

  // ===========================================================================
  // Frame position of the next record
  // ===========================================================================

  logic        vector_accept;
  logic [2:0]  block_in_tile;
  logic [4:0]  tiles_left;
  logic        first_tile;
  logic [7:0]  rows_left;
  logic        top_row;
  logic [13:0] fill_threshold;
  logic [13:0] start_threshold;
  logic        frame_first;
  logic [3:0]  coloc_quotient;
  logic [1:0]  coloc_half;
  logic        last_tile;
  logic        bottom_row;
  logic        tile_end;
  logic        row_end;
  logic [2:0]  half_sum;
  logic        half_carry;
  logic        position_step;
  logic [3:0]  precompute_step;

  assign last_tile  = tiles_left == 5'd0;
  assign bottom_row = rows_left == 8'd0;
  assign tile_end   = block_in_tile == 3'd7;
  assign row_end    = tile_end & last_tile;
  assign frame_first = top_row & first_tile & (block_in_tile == 3'd0);

  // Co-located window column kept as quotient by 6 (bank address) and half
  // the remainder (bank / 2), since the column is always even. It steps by 4
  // columns a block and by 20 from the last block of a tile row to the first
  // of the next.
  assign half_sum   = {1'b0, coloc_half} + (row_end ? 3'd1 : 3'd2);
  assign half_carry = half_sum >= 3'd3;

  // The position moves on in the cycle after the record is taken, off the
  // handshake path
  assign position_step = precompute_step == 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_in_tile   <= '0;
      tiles_left      <= '0;
      first_tile      <= 1'b0;
      rows_left       <= '0;
      top_row         <= 1'b0;
      fill_threshold  <= '0;
      start_threshold <= '0;
      coloc_quotient  <= '0;
      coloc_half      <= '0;
    end else if (frame_start) begin
      block_in_tile   <= '0;
      tiles_left      <= cfg_tiles - 5'd1;
      first_tile      <= 1'b1;
      rows_left       <= cfg_rows - 8'd1;
      top_row         <= 1'b1;
      fill_threshold  <= 14'd3;
      start_threshold <= (cfg_rows != 8'd1 || cfg_tiles >= 5'd3) ? 14'd6 : 14'({cfg_tiles, 1'b1});
      coloc_quotient  <= 4'd1;
      coloc_half      <= 2'd1;
    end else if (position_step) begin
      block_in_tile   <= block_in_tile + 3'd1;
      coloc_half      <= half_carry ? 2'(half_sum - 3'd3) : half_sum[1:0];
      coloc_quotient  <= coloc_quotient + (row_end ? 4'd3 : 4'd0) + {3'b0, half_carry};
      if (tile_end) begin
        first_tile     <= last_tile;
        tiles_left     <= last_tile ? cfg_tiles - 5'd1 : tiles_left - 5'd1;
        fill_threshold <= fill_threshold + (last_tile ? 14'd3 : 14'd2);
        if (last_tile) begin
          rows_left <= rows_left - 8'd1;
          top_row   <= 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Record register
  // ===========================================================================

  logic               queued_valid;
  logic               vector_clock;
  logic signed [11:0] vector_x;
  logic signed [11:0] vector_y;
  logic [5:0]         vector_confidence;
  logic [1:0]         vector_class;
  logic [2:0]         vector_block;
  logic               vector_first_tile;
  logic               vector_last_tile;
  logic               vector_top;
  logic               vector_bottom;
  logic               vector_frame_first;
  logic               vector_frame_last;
  logic [13:0]        vector_threshold;
  logic [3:0]         vector_coloc_quotient;
  logic [1:0]         vector_coloc_half;

  // Groups filled before a block's reads. Blocks 0 to 3 never reach a
  // tile's third group, so they wait for the first two only. The frame's
  // first block waits until the ring is full, which gives the narrow
  // pictures their lead on the fetch.
  logic [13:0] threshold;

  always_comb begin
    if (frame_first) begin
      threshold = start_threshold;
    end else if (block_in_tile[2]) begin
      threshold = fill_threshold;
    end else begin
      threshold = fill_threshold - 14'd1;
    end
  end

  // One record at a time runs through the precompute stages
  assign vector_ready  = (precompute_step == 4'd0) & ~queued_valid;
  assign vector_accept = vector_valid & vector_ready;

  mci_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (vector_accept),
    .test_enable (scan_en),
    .gated_clock (vector_clock)
  );

  always_ff @(posedge vector_clock) begin
    vector_x               <= vector_data[11:0];
    vector_y               <= vector_data[23:12];
    vector_confidence      <= vector_data[29:24];
    vector_class           <= vector_data[31:30];
    vector_block           <= block_in_tile;
    vector_first_tile      <= first_tile;
    vector_last_tile       <= last_tile;
    vector_top             <= top_row;
    vector_bottom          <= bottom_row;
    vector_frame_first     <= frame_first;
    vector_frame_last      <= row_end & bottom_row;
    vector_threshold       <= threshold;
    vector_coloc_quotient  <= coloc_quotient;
    vector_coloc_half      <= coloc_half;
  end

  // Step 1 holds the record, steps 2 to 8 the stages below
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      precompute_step <= '0;
    end else if (vector_accept) begin
      precompute_step <= 4'd1;
    end else if (precompute_step == PRECOMPUTED) begin
      precompute_step <= 4'd0;
    end else if (precompute_step != 4'd0) begin
      precompute_step <= precompute_step + 4'd1;
    end
  end

  // ===========================================================================
  // Offsets, footprints and columns
  // ===========================================================================

  // The record register holds still while a record is in these stages, so a
  // stage may read any earlier one.
  logic                           precompute_clock;
  logic [3:0]                     phase_weight [FRAMES];
  logic signed [14:0]             partial_low_x [FRAMES];
  logic signed [14:0]             partial_low_y [FRAMES];
  logic signed [15:0]             partial_high_x [FRAMES];
  logic signed [15:0]             partial_high_y [FRAMES];
  logic signed [16:0]             product_x [FRAMES];
  logic signed [16:0]             product_y [FRAMES];
  logic signed [6:0]              confidence_excess;
  logic [8:0]                     excess_shifted;
  logic [4:0]                     mix_weight;
  logic                           mix_fallback;
  logic signed [14:0]             offset_x [FRAMES];
  logic signed [14:0]             offset_y [FRAMES];
  logic signed [7:0]              clamped_x [FRAMES];
  logic signed [5:0]              clamped_y [FRAMES];
  logic signed [4:0]              integer_x [FRAMES];
  logic signed [4:0]              integer_x_less [FRAMES];
  logic signed [3:0]              raw_delta [FRAMES];
  logic                           low_active;
  logic                           high_active;
  logic signed [3:0]              low_bound;
  logic signed [3:0]              high_bound;
  logic                           at_left [FRAMES];
  logic                           at_right [FRAMES];
  logic signed [3:0]              word_delta [FRAMES];
  logic signed [4:0]              remainder_delta [FRAMES];
  logic signed [5:0]              tap_offset [FRAMES];
  logic signed [2:0]              quotient_carry [FRAMES];
  logic [2:0]                     shift_rotation [FRAMES];
  logic [3:0]                     shift_quotient [FRAMES];

  mci_clock_gate u_precompute_gate (
    .clk         (clk),
    .enable      (precompute_step != 4'd0),
    .test_enable (scan_en),
    .gated_clock (precompute_clock)
  );

  // Mix weight
  assign confidence_excess = $signed({1'b0, vector_confidence}) - $signed({1'b0, cfg_conf_low});
  assign excess_shifted    = {3'b0, confidence_excess[5:0]} << cfg_conf_slope;
  assign mix_fallback      = confidence_excess[6] | (cfg_class3_fallback & (vector_class == 2'd3));

  always_ff @(posedge precompute_clock) begin
    mix_weight <= mix_fallback ? 5'd0 : (excess_shifted >= 9'd16 ? 5'd16 : excess_shifted[4:0]);
  end

  // dp = (1 - k v) >> 2 and dn = dp + 2 v = (1 + (8 - k) v) >> 2. PHASE is
  // at most 8, so bits 3 and 2 of each weight are never both set.
  assign phase_weight[0] = cfg_phase;
  assign phase_weight[1] = 4'd8 - cfg_phase;

  for (genvar frame = 0; frame < FRAMES; frame++) begin : g_offset
    localparam logic signed [16:0] ROUNDING = (frame == 0) ? 17'sd2 : 17'sd1;

    // Stage 2: partial products
    always_ff @(posedge precompute_clock) begin
      partial_low_x[frame]  <= (phase_weight[frame][0] ? 15'(vector_x) : 15'sd0)
                               + (phase_weight[frame][1] ? 15'(vector_x) <<< 1 : 15'sd0);
      partial_low_y[frame]  <= (phase_weight[frame][0] ? 15'(vector_y) : 15'sd0)
                               + (phase_weight[frame][1] ? 15'(vector_y) <<< 1 : 15'sd0);
      if (phase_weight[frame][3]) begin
        partial_high_x[frame] <= 16'(vector_x) <<< 3;
        partial_high_y[frame] <= 16'(vector_y) <<< 3;
      end else if (phase_weight[frame][2]) begin
        partial_high_x[frame] <= 16'(vector_x) <<< 2;
        partial_high_y[frame] <= 16'(vector_y) <<< 2;
      end else begin
        partial_high_x[frame] <= 16'sd0;
        partial_high_y[frame] <= 16'sd0;
      end
    end

    // Stage 3: products, inverted for the previous frame (-k v - 1)
    if (frame == 0) begin : g_inverted
      always_ff @(posedge precompute_clock) begin
        product_x[frame] <= ~(17'(partial_high_x[frame]) + 17'(partial_low_x[frame]));
        product_y[frame] <= ~(17'(partial_high_y[frame]) + 17'(partial_low_y[frame]));
      end
    end else begin : g_plain
      always_ff @(posedge precompute_clock) begin
        product_x[frame] <= 17'(partial_high_x[frame]) + 17'(partial_low_x[frame]);
        product_y[frame] <= 17'(partial_high_y[frame]) + 17'(partial_low_y[frame]);
      end
    end

    // Stage 4: rounding
    always_ff @(posedge precompute_clock) begin
      offset_x[frame] <= 15'((product_x[frame] + ROUNDING) >>> 2);
      offset_y[frame] <= 15'((product_y[frame] + ROUNDING) >>> 2);
    end

    // Stage 5: clamps to the window
    always_ff @(posedge precompute_clock) begin
      if (offset_x[frame] < 15'(OFFSET_X_MIN)) begin
        clamped_x[frame] <= 8'(OFFSET_X_MIN);
      end else if (offset_x[frame] > 15'(OFFSET_X_MAX)) begin
        clamped_x[frame] <= 8'(OFFSET_X_MAX);
      end else begin
        clamped_x[frame] <= offset_x[frame][7:0];
      end
      if (offset_y[frame] < 15'(OFFSET_Y_MIN)) begin
        clamped_y[frame] <= 6'(OFFSET_Y_MIN);
      end else if (offset_y[frame] > 15'(OFFSET_Y_MAX)) begin
        clamped_y[frame] <= 6'(OFFSET_Y_MAX);
      end else begin
        clamped_y[frame] <= offset_y[frame][5:0];
      end
    end

    // Stage 6: first footprint word relative to the block, (dxi - 1) >> 1,
    // clamped at the picture edges
    assign integer_x[frame]      = clamped_x[frame][7:3];
    assign integer_x_less[frame] = integer_x[frame] - 5'sd1;
    assign raw_delta[frame]      = integer_x_less[frame][4:1];

    always_ff @(posedge precompute_clock) begin
      at_left[frame]  <= low_active & (raw_delta[frame] <= low_bound);
      at_right[frame] <= high_active & (raw_delta[frame] >= high_bound);
      if (low_active && raw_delta[frame] <= low_bound) begin
        word_delta[frame] <= low_bound;
      end else if (high_active && raw_delta[frame] >= high_bound) begin
        word_delta[frame] <= high_bound;
      end else begin
        word_delta[frame] <= raw_delta[frame];
      end
    end

    // Stage 7: shifted column remainder and tap offset bx + dxi - fs
    always_ff @(posedge precompute_clock) begin
      remainder_delta[frame] <= $signed({2'b00, vector_coloc_half, 1'b0}) + 5'(word_delta[frame]);
      tap_offset[frame]      <= 6'(integer_x[frame]) - 6'(word_delta[frame] * 2);
    end

    // Stage 8: shifted column quotient and bank of its first word
    always_comb begin
      if (remainder_delta[frame] < -5'sd6) begin
        quotient_carry[frame] = -3'sd2;
      end else if (remainder_delta[frame] < 5'sd0) begin
        quotient_carry[frame] = -3'sd1;
      end else if (remainder_delta[frame] < 5'sd6) begin
        quotient_carry[frame] = 3'sd0;
      end else begin
        quotient_carry[frame] = 3'sd1;
      end
    end

    always_ff @(posedge precompute_clock) begin
      shift_rotation[frame] <= 3'(remainder_delta[frame] - 5'(quotient_carry[frame] * 6));
      shift_quotient[frame] <= vector_coloc_quotient + 4'(quotient_carry[frame]);
    end
  end

  // Only the first two blocks of a row's first tile and the last two of its
  // last tile can meet the picture edge
  assign low_active  = vector_first_tile & (vector_block[2:1] == 2'b00);
  assign high_active = vector_last_tile & (vector_block[2:1] == 2'b11);
  assign low_bound   = vector_block[0] ? -4'sd4 : 4'sd0;
  assign high_bound  = vector_block[0] ? -4'sd2 : 4'sd2;

  // ===========================================================================
  // Queued block
  // ===========================================================================

  logic                           queued_clock;
  logic [BANKS-1:0][3:0]          queued_shift_column [FRAMES];
  logic [BANKS-1:0][3:0]          queued_coloc_column;
  logic [2:0]                     queued_first_line [FRAMES];
  logic [2:0]                     queued_fraction_x [FRAMES];
  logic [2:0]                     queued_fraction_y [FRAMES];
  logic                           queued_odd [FRAMES];
  logic [2:0]                     queued_rotation [FRAMES];
  logic signed [5:0]              queued_tap_offset [FRAMES];
  logic                           queued_left [FRAMES];
  logic                           queued_right [FRAMES];
  logic [1:0]                     queued_coloc_half;
  logic                           queued_top;
  logic                           queued_bottom;
  logic [1:0]                     queued_class;
  logic [4:0]                     queued_mix_weight;
  logic                           queued_frame_first;
  logic                           queued_frame_last;
  logic [1:0]                     queued_release;
  logic [13:0]                    queued_threshold;
  logic                           queue_load;
  logic                           block_start;
  logic [13:0]                    filled_count;
  logic [13:0]                    filled_next;
  logic                           window_ready;

  assign queue_load = precompute_step == PRECOMPUTED;

  mci_clock_gate u_queued_gate (
    .clk         (clk),
    .enable      (queue_load),
    .test_enable (scan_en),
    .gated_clock (queued_clock)
  );

  // A footprint line starts at the bank of its first word. Banks below that
  // one hold the line's wrapped words, one address further on.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_queued_column
    for (genvar frame = 0; frame < FRAMES; frame++) begin : g_frame
      always_ff @(posedge queued_clock) begin
        if (3'(bank) >= shift_rotation[frame]) begin
          queued_shift_column[frame][bank] <= shift_quotient[frame];
        end else begin
          queued_shift_column[frame][bank] <= shift_quotient[frame] + 4'd1;
        end
      end
    end

    always_ff @(posedge queued_clock) begin
      if (3'(bank) >= {vector_coloc_half, 1'b0}) begin
        queued_coloc_column[bank] <= vector_coloc_quotient;
      end else begin
        queued_coloc_column[bank] <= vector_coloc_quotient + 4'd1;
      end
    end
  end

  for (genvar frame = 0; frame < FRAMES; frame++) begin : g_queued
    always_ff @(posedge queued_clock) begin
      queued_first_line[frame] <= {~clamped_y[frame][5], clamped_y[frame][4:3]};
      queued_fraction_x[frame] <= clamped_x[frame][2:0];
      queued_fraction_y[frame] <= clamped_y[frame][2:0];
      queued_odd[frame]        <= clamped_x[frame][3];
      queued_rotation[frame]   <= shift_rotation[frame];
      queued_tap_offset[frame] <= tap_offset[frame];
      queued_left[frame]       <= at_left[frame];
      queued_right[frame]      <= at_right[frame];
    end
  end

  always_ff @(posedge queued_clock) begin
    queued_coloc_half     <= vector_coloc_half;
    queued_top            <= vector_top;
    queued_bottom         <= vector_bottom;
    queued_class          <= vector_class;
    queued_mix_weight     <= mix_weight;
    queued_frame_first    <= vector_frame_first;
    queued_frame_last     <= vector_frame_last;
    queued_threshold      <= vector_threshold;
    if (vector_block == 3'd3) begin
      queued_release <= 2'd1;
    end else if (vector_block == 3'd7) begin
      queued_release <= vector_last_tile ? 2'd2 : 2'd1;
    end else begin
      queued_release <= 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_valid <= 1'b0;
    end else if (queue_load) begin
      queued_valid <= 1'b1;
    end else if (advance && block_start) begin
      queued_valid <= 1'b0;
    end
  end

  // Window fill
  // The count takes a group filled in this cycle. A block's first read
  // then still reaches its macro four edges after the group's last write.
  assign filled_next = frame_start ? '0 : filled_count + 14'(group_filled);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled_count <= '0;
      window_ready <= 1'b0;
    end else begin
      filled_count <= filled_next;
      window_ready <= queued_valid & (filled_next >= queued_threshold);
    end
  end

  // ===========================================================================
  // Read schedule
  // ===========================================================================

  // Slots in order S0 S1 C0 S2 C1 ... S8 C7 and the idle slot: slot 0 and the
  // odd slots read shifted lines, the even slots from 2 co-located lines.
  logic              advance_clock;
  logic              reading_clock;
  logic              busy;
  logic [4:0]        slot;
  logic [3:0]        shift_line [FRAMES];
  logic              slot_boundary;
  logic              slot_issue;
  logic              shift_slot;
  logic [3:0]        shift_window_line [FRAMES];
  logic [3:0]        coloc_window_line;

  logic [BANKS-1:0][3:0] reading_shift_column [FRAMES];
  logic [BANKS-1:0][3:0] reading_coloc_column;
  logic              reading_top;
  logic              reading_bottom;
  logic [1:0]        reading_release;
  logic [2:0]        reading_fraction_x [FRAMES];
  logic [2:0]        reading_fraction_y [FRAMES];
  logic              reading_odd [FRAMES];
  logic [2:0]        reading_rotation [FRAMES];
  logic signed [5:0] reading_tap_offset [FRAMES];
  logic              reading_left [FRAMES];
  logic              reading_right [FRAMES];
  logic [1:0]        reading_coloc_half;
  logic [1:0]        reading_class;
  logic [4:0]        reading_mix_weight;
  logic              reading_frame_first;
  logic              reading_frame_last;

  assign slot_boundary = ~busy | (slot == IDLE_SLOT);
  assign block_start   = slot_boundary & queued_valid & window_ready;
  assign slot_issue    = busy & (slot != IDLE_SLOT);
  assign shift_slot    = (slot == 5'd0) | slot[0];

  mci_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clock (advance_clock)
  );

  mci_clock_gate u_reading_gate (
    .clk         (clk),
    .enable      (advance & block_start),
    .test_enable (scan_en),
    .gated_clock (reading_clock)
  );

  always_ff @(posedge advance_clock or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      slot          <= '0;
      shift_line[0] <= '0;
      shift_line[1] <= '0;
    end else if (slot_boundary) begin
      busy <= block_start;
      slot <= '0;
      if (block_start) begin
        shift_line[0] <= {1'b0, queued_first_line[0]};
        shift_line[1] <= {1'b0, queued_first_line[1]};
      end
    end else begin
      slot <= slot + 5'd1;
      if (shift_slot) begin
        shift_line[0] <= shift_line[0] + 4'd1;
        shift_line[1] <= shift_line[1] + 4'd1;
      end
    end
  end

  for (genvar frame = 0; frame < FRAMES; frame++) begin : g_reading
    always_ff @(posedge reading_clock) begin
      reading_shift_column[frame] <= queued_shift_column[frame];
      reading_fraction_x[frame]   <= queued_fraction_x[frame];
      reading_fraction_y[frame]   <= queued_fraction_y[frame];
      reading_odd[frame]          <= queued_odd[frame];
      reading_rotation[frame]     <= queued_rotation[frame];
      reading_tap_offset[frame]   <= queued_tap_offset[frame];
      reading_left[frame]         <= queued_left[frame];
      reading_right[frame]        <= queued_right[frame];
    end

    // Shifted line i is picture line by + dyi + i clamped to the picture, so
    // that output row r always takes staging lines r and r + 1
    always_comb begin
      if (reading_top && shift_line[frame] < 4'd4) begin
        shift_window_line[frame] = 4'd4;
      end else if (reading_bottom && shift_line[frame] > 4'd11) begin
        shift_window_line[frame] = 4'd11;
      end else begin
        shift_window_line[frame] = shift_line[frame];
      end
    end
  end

  always_ff @(posedge reading_clock) begin
    reading_coloc_column   <= queued_coloc_column;
    reading_top            <= queued_top;
    reading_bottom         <= queued_bottom;
    reading_release        <= queued_release;
    reading_coloc_half     <= queued_coloc_half;
    reading_class          <= queued_class;
    reading_mix_weight     <= queued_mix_weight;
    reading_frame_first    <= queued_frame_first;
    reading_frame_last     <= queued_frame_last;
  end

  // Co-located line r is window line r + 4, read in slot 2 r + 2
  assign coloc_window_line = slot[4:1] + 4'd3;

  // ===========================================================================
  // Read requests and landing
  // ===========================================================================

  logic                  request_clock;
  logic                  read_issue;
  logic [BANKS-1:0][7:0] request_address [FRAMES];
  logic [4:0]            request_slot;
  logic                  request_release;
  logic [READ_SLOTS-1:0] capture_next;
  logic [READ_SLOTS-1:0] capture;

  mci_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (advance & slot_issue),
    .test_enable (scan_en),
    .gated_clock (request_clock)
  );

  for (genvar frame = 0; frame < FRAMES; frame++) begin : g_request
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      always_ff @(posedge request_clock) begin
        if (shift_slot) begin
          request_address[frame][bank] <= {shift_window_line[frame], reading_shift_column[frame][bank]};
        end else begin
          request_address[frame][bank] <= {coloc_window_line, reading_coloc_column[bank]};
        end
      end
    end
  end

  // A tile's first and second groups are last read by shifted line S8, one
  // slot before the last. The third group of a row's last tile also holds
  // the co-located line C7, so it goes with the last slot.
  always_ff @(posedge request_clock) begin
    request_slot    <= slot;
    if (slot == LAST_SLOT - 5'd1) begin
      request_release <= reading_release != 2'd0;
    end else if (slot == LAST_SLOT) begin
      request_release <= reading_release == 2'd2;
    end else begin
      request_release <= 1'b0;
    end
  end

  // The macros latch a request two cycles after it leaves here, whatever
  // advance does, so the landing stages run on the free clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issue      <= 1'b0;
      capture_next    <= '0;
      capture         <= '0;
    end else begin
      read_issue      <= advance & slot_issue;
      capture_next    <= read_issue ? READ_SLOTS'(1) << request_slot : '0;
      capture         <= capture_next;
    end
  end

  assign prev_rd_enable   = {BANKS{read_issue}};
  assign next_rd_enable   = {BANKS{read_issue}};
  assign prev_rd_address  = request_address[0];
  assign next_rd_address  = request_address[1];
  assign block_read_start = capture[0];

  // Release with the last request that can touch the group rather than two
  // cycles later, when the banks latch it. A fill of the freed group needs
  // at least an address beat, a data beat, the input and buffer registers
  // and the bank's pin register, so its first write lands after this read.
  // The earlier release gives row starts their margin at a memory latency
  // of 75 cycles.
  assign group_release = read_issue & request_release;

  // ===========================================================================
  // Staging lines
  // ===========================================================================

  // Each line loads its banks' read data straight from the macros, picked by
  // its own clock gate, because the data arrives after the falling edge.
  logic [WINDOW_BITS-1:0] read_data [FRAMES];
  logic [WINDOW_BITS-1:0] staged [FRAMES][READ_SLOTS];

  assign read_data[0] = prev_rd_data;
  assign read_data[1] = next_rd_data;

  for (genvar frame = 0; frame < FRAMES; frame++) begin : g_staging
    for (genvar line = 0; line < READ_SLOTS; line++) begin : g_line
      logic                   line_clock;
      logic [WINDOW_BITS-1:0] line_words;

      mci_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (capture[line]),
        .test_enable (scan_en),
        .gated_clock (line_clock)
      );

      always_ff @(posedge line_clock) begin
        line_words <= read_data[frame];
      end

      assign staged[frame][line] = line_words;
    end
  end

  // ===========================================================================
  // Beat sequence
  // ===========================================================================

  logic              feeding_clock;
  logic [2:0]        feeding_fraction_x [FRAMES];
  logic [2:0]        feeding_fraction_y [FRAMES];
  logic              feeding_odd [FRAMES];
  logic [2:0]        feeding_rotation [FRAMES];
  logic signed [5:0] feeding_tap_offset [FRAMES];
  logic              feeding_left [FRAMES];
  logic              feeding_right [FRAMES];
  logic [1:0]        feeding_coloc_half;
  logic [1:0]        feeding_class;
  logic [4:0]        feeding_mix_weight;
  logic              feeding_frame_first;
  logic              feeding_frame_last;
  logic              row_start;
  logic              row_valid;
  logic [3:0]        row_beat;
  logic              select_valid;
  logic [3:0]        select_beat;

  // Row select of beat 0 runs in the tick after slot 5 was issued, when C0
  // has landed
  assign row_start = busy & (slot == ROW_START);

  mci_clock_gate u_feeding_gate (
    .clk         (clk),
    .enable      (advance & row_start),
    .test_enable (scan_en),
    .gated_clock (feeding_clock)
  );

  for (genvar frame = 0; frame < FRAMES; frame++) begin : g_feeding
    always_ff @(posedge feeding_clock) begin
      feeding_fraction_x[frame] <= reading_fraction_x[frame];
      feeding_fraction_y[frame] <= reading_fraction_y[frame];
      feeding_odd[frame]        <= reading_odd[frame];
      feeding_rotation[frame]   <= reading_rotation[frame];
      feeding_tap_offset[frame] <= reading_tap_offset[frame];
      feeding_left[frame]       <= reading_left[frame];
      feeding_right[frame]      <= reading_right[frame];
    end
  end

  always_ff @(posedge feeding_clock) begin
    feeding_coloc_half     <= reading_coloc_half;
    feeding_class          <= reading_class;
    feeding_mix_weight     <= reading_mix_weight;
    feeding_frame_first    <= reading_frame_first;
    feeding_frame_last     <= reading_frame_last;
  end

  always_ff @(posedge advance_clock or negedge rst_n) begin
    if (!rst_n) begin
      row_valid        <= 1'b0;
      row_beat         <= '0;
      select_valid     <= 1'b0;
      select_beat      <= '0;
      beat_valid       <= 1'b0;
      beat_block_last  <= 1'b0;
      beat_frame_first <= 1'b0;
      beat_frame_last  <= 1'b0;
    end else begin
      if (row_start) begin
        row_valid <= 1'b1;
        row_beat  <= '0;
      end else if (row_valid) begin
        row_valid <= row_beat != 4'd15;
        row_beat  <= row_beat + 4'd1;
      end
      select_valid     <= row_valid;
      select_beat      <= row_beat;
      beat_valid       <= select_valid;
      beat_block_last  <= select_valid & (select_beat == 4'd15);
      beat_frame_first <= select_valid & (select_beat == 4'd0) & feeding_frame_first;
      beat_frame_last  <= select_valid & (select_beat == 4'd15) & feeding_frame_last;
    end
  end

  // ===========================================================================
  // Row select
  // ===========================================================================

  // Row r takes shifted lines r and r + 1 (slots 0, 1, 3, ... 15) and
  // co-located line r (slot 2 r + 2)
  logic [WINDOW_BITS-1:0] top_choice [FRAMES][8];
  logic [WINDOW_BITS-1:0] bottom_choice [FRAMES][8];
  logic [WINDOW_BITS-1:0] coloc_choice [FRAMES][8];
  logic [1:0]             select_clock;
  logic [WINDOW_BITS-1:0] select_top [FRAMES];
  logic [WINDOW_BITS-1:0] select_bottom [FRAMES];
  logic [WINDOW_BITS-1:0] select_coloc [FRAMES];
  logic signed [6:0]      select_luma_base [FRAMES];
  logic signed [6:0]      select_chroma_base [FRAMES];
  logic [1:0]             select_coloc_half;
  logic [1:0]             coloc_half_sum;
  logic [2:0]             row;

  assign row            = row_beat[3:1];
  assign coloc_half_sum = feeding_coloc_half + {1'b0, row_beat[0]};

  for (genvar frame = 0; frame < FRAMES; frame++) begin : g_select
    for (genvar index = 0; index < 8; index++) begin : g_choice
      assign top_choice[frame][index]    = staged[frame][index == 0 ? 0 : 2 * index - 1];
      assign bottom_choice[frame][index] = staged[frame][2 * index + 1];
      assign coloc_choice[frame][index]  = staged[frame][2 * index + 2];
    end

    mci_clock_gate u_select_gate (
      .clk         (clk),
      .enable      (advance & row_valid),
      .test_enable (scan_en),
      .gated_clock (select_clock[frame])
    );

    logic [WINDOW_BITS-1:0] top_words;
    logic [WINDOW_BITS-1:0] bottom_words;
    logic [WINDOW_BITS-1:0] coloc_words;
    logic signed [6:0]      luma_base;
    logic signed [6:0]      chroma_base;

    // Tap bases: bx + dxi - fs + 4h for luma, less o for chroma
    always_ff @(posedge select_clock[frame]) begin
      top_words    <= top_choice[frame][row];
      bottom_words <= bottom_choice[frame][row];
      coloc_words  <= coloc_choice[frame][row];
      luma_base    <= 7'(feeding_tap_offset[frame]) + {4'b0000, row_beat[0], 2'b00};
      chroma_base  <= 7'(feeding_tap_offset[frame]) + {4'b0000, row_beat[0], 2'b00}
                      - {6'b000000, feeding_odd[frame]};
    end

    assign select_top[frame]         = top_words;
    assign select_bottom[frame]      = bottom_words;
    assign select_coloc[frame]       = coloc_words;
    assign select_luma_base[frame]   = luma_base;
    assign select_chroma_base[frame] = chroma_base;
  end

  // Half the bank of co-located word 2h
  always_ff @(posedge select_clock[0]) begin
    select_coloc_half <= coloc_half_sum == 2'd3 ? 2'd0 : coloc_half_sum;
  end

  // ===========================================================================
  // Alignment and tap indices
  // ===========================================================================

  // Clamp of a tap index that is active only when the footprint sits on
  // the picture edge
  function automatic logic [3:0] edge_clamp(input logic signed [6:0] index,
                                            input logic              left,
                                            input logic              right,
                                            input logic [3:0]        low,
                                            input logic [3:0]        high);
    if (left && index < $signed({3'b000, low})) begin
      edge_clamp = low;
    end else if (right && index > $signed({3'b000, high})) begin
      edge_clamp = high;
    end else begin
      edge_clamp = index[3:0];
    end
  endfunction

  // Word i of the result is word (first + i) mod 6 of the input
  function automatic logic [WINDOW_BITS-1:0] rotate_words(input logic [WINDOW_BITS-1:0] words,
                                                          input logic [2:0]             first);
    rotate_words = WINDOW_BITS'({words, words} >> {first, 5'b00000});
  endfunction

  logic [1:0]             align_clock;
  logic [LINE_BITS-1:0]   aligned_top [FRAMES];
  logic [LINE_BITS-1:0]   aligned_bottom [FRAMES];
  logic [WINDOW_BITS-1:0] coloc_rotated [FRAMES];
  logic [63:0]            aligned_coloc [FRAMES];
  logic [63:0]            lane_taps [FRAMES];
  logic [63:0]            aligned_taps [FRAMES];

  for (genvar frame = 0; frame < FRAMES; frame++) begin : g_align
    assign coloc_rotated[frame] = rotate_words(select_coloc[frame], {select_coloc_half, 1'b0});

    // Lane j indices from the low nibble: l0, l1, c0, c1
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      localparam logic [3:0] PARITY = 4'(lane % 2);

      assign lane_taps[frame][16*lane +: 4]      = edge_clamp(select_luma_base[frame] + 7'(lane),
                                                              feeding_left[frame], feeding_right[frame],
                                                              4'd0, 4'd11);
      assign lane_taps[frame][16*lane + 4 +: 4]  = edge_clamp(select_luma_base[frame] + 7'(lane + 1),
                                                              feeding_left[frame], feeding_right[frame],
                                                              4'd0, 4'd11);
      assign lane_taps[frame][16*lane + 8 +: 4]  = edge_clamp(select_chroma_base[frame] + 7'(lane),
                                                              feeding_left[frame], feeding_right[frame],
                                                              PARITY, 4'd10 + PARITY);
      assign lane_taps[frame][16*lane + 12 +: 4] = edge_clamp(select_chroma_base[frame] + 7'(lane + 2),
                                                              feeding_left[frame], feeding_right[frame],
                                                              PARITY, 4'd10 + PARITY);
    end

    mci_clock_gate u_align_gate (
      .clk         (clk),
      .enable      (advance & select_valid),
      .test_enable (scan_en),
      .gated_clock (align_clock[frame])
    );

    logic [LINE_BITS-1:0] top_line;
    logic [LINE_BITS-1:0] bottom_line;
    logic [63:0]          colocated;
    logic [63:0]          taps;

    always_ff @(posedge align_clock[frame]) begin
      top_line    <= rotate_words(select_top[frame], feeding_rotation[frame]);
      bottom_line <= rotate_words(select_bottom[frame], feeding_rotation[frame]);
      colocated   <= coloc_rotated[frame][63:0];
      taps        <= lane_taps[frame];
    end

    assign aligned_top[frame]    = top_line;
    assign aligned_bottom[frame] = bottom_line;
    assign aligned_coloc[frame]  = colocated;
    assign aligned_taps[frame]   = taps;
  end

  // ===========================================================================
  // Lane outputs
  // ===========================================================================

  assign prev_top_line      = aligned_top[0];
  assign prev_bottom_line   = aligned_bottom[0];
  assign next_top_line      = aligned_top[1];
  assign next_bottom_line   = aligned_bottom[1];
  assign prev_colocated     = aligned_coloc[0];
  assign next_colocated     = aligned_coloc[1];
  assign prev_taps          = aligned_taps[0];
  assign next_taps          = aligned_taps[1];
  assign prev_fx            = feeding_fraction_x[0];
  assign prev_fy            = feeding_fraction_y[0];
  assign prev_chroma_weight = {feeding_odd[0], feeding_fraction_x[0]};
  assign next_fx            = feeding_fraction_x[1];
  assign next_fy            = feeding_fraction_y[1];
  assign next_chroma_weight = {feeding_odd[1], feeding_fraction_x[1]};
  assign beat_phase         = cfg_phase;
  assign beat_class         = feeding_class;
  assign beat_mix_weight    = feeding_mix_weight;

endmodule
