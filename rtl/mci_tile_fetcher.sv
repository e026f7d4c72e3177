// -----------------------------------------------------------------------------
// mci_tile_fetcher.sv    AXI4 read manager filling both frame windows
// -----------------------------------------------------------------------------

module mci_tile_fetcher
  import mci_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Frame configuration
  input  logic                       frame_start,
  input  logic [31:5]                cfg_prev_base,
  input  logic [31:5]                cfg_next_base,
  input  logic [15:5]                cfg_pitch,
  input  logic [4:0]                 cfg_tiles,
  input  logic [7:0]                 cfg_rows,

  // AXI4 read manager
  output logic [31:0]                m_axi_araddr,
  output logic [7:0]                 m_axi_arlen,
  output logic                       m_axi_arvalid,
  input  logic                       m_axi_arready,
  input  logic [255:0]               m_axi_rdata,
  input  logic [1:0]                 m_axi_rresp,
  // Beats are counted from the burst queue, so rlast is not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       m_axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                       m_axi_rvalid,
  output logic                       m_axi_rready,

  // Window write ports
  output logic [BANKS-1:0]           prev_wr_enable,
  output logic [BANKS*8-1:0]         prev_wr_address,
  output logic [BANKS*WORD_BITS-1:0] prev_wr_data,
  output logic [BANKS-1:0]           next_wr_enable,
  output logic [BANKS*8-1:0]         next_wr_address,
  output logic [BANKS*WORD_BITS-1:0] next_wr_data,

  // Stager handshake and status
  input  logic                       group_release,
  output logic                       group_filled,
  output logic [15:0]                axi_error_count
);

  localparam int RING_GROUPS = RING_COLUMNS / 16;
  localparam int FILL_DEPTH  = 3;
  localparam int DATA_BITS   = 8 * WORD_BITS;

  // Burst queue entry
  typedef struct packed {
    logic       frame;
    logic [3:0] line;
    logic [3:0] octet;
    logic       two_beats;
    logic       group_end;
  } burst_t;

  // Beat descriptor, window columns 8 * octet to 8 * octet + 7
  typedef struct packed {
    logic       frame;
    logic [3:0] line;
    logic [3:0] octet;
    logic       group_end;
    logic       burst_end;
  } beat_t;

  // Fill buffer entry tag
  typedef struct packed {
    logic [3:0] line;
    logic [3:0] octet;
    logic       group_end;
  } fill_tag_t;

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_OFFSET,
    FETCH_ADDRESS,
    FETCH_CLAIM,
    FETCH_ISSUE
  } fetch_state_t;

  // ---------------------------------------------------------------------------
  // Group claims
  // ---------------------------------------------------------------------------

  fetch_state_t state;
  logic [2:0]   groups_in_use;
  logic         ring_free;
  logic         claim;

  // A release frees its ring group in the same cycle. The third group of a
  // row's first tile has one tile and four blocks from that release to its
  // first use.
  assign ring_free = (groups_in_use != 3'(RING_GROUPS)) || group_release;
  assign claim     = (state == FETCH_CLAIM) && ring_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      groups_in_use <= '0;
    end else if (frame_start) begin
      groups_in_use <= '0;
    end else begin
      groups_in_use <= groups_in_use + {2'b0, claim} - {2'b0, group_release};
    end
  end

  // ---------------------------------------------------------------------------
  // Burst sequence
  // ---------------------------------------------------------------------------

  // Each line takes the previous frame's burst and then the next frame's, so
  // that the two windows receive beats in turn. The first burst of a group
  // leaves in its claim cycle.

  logic [7:0]  rows_left;
  logic        first_row;
  logic [5:0]  groups_left;
  logic        first_group;
  logic [2:0]  ring_group;
  logic [3:0]  line;
  logic        frame_select;
  logic        split_second;
  logic [5:0]  outstanding;
  logic [1:0]  ar_count;

  logic        last_row;
  logic        last_line;
  logic        wide;
  logic        crossing;
  logic        burst_final;
  logic        issuing;
  logic        allocate;
  logic        line_done;
  logic        group_done;
  logic        row_done;
  logic        burst_done;

  logic [21:2] row_offset;
  logic [21:2] row_offset_next;
  logic [6:0]  column_offset;
  logic [21:0] group_offset;
  logic [26:0] prev_line_address;
  logic [26:0] next_line_address;
  logic [26:0] line_address;
  logic [26:7] split_page;
  logic [26:0] burst_address;
  burst_t      burst;

  assign last_row     = rows_left == '0;
  assign last_line    = line == (last_row ? 4'd11 : 4'd15);
  assign wide         = !first_group && (groups_left != '0);
  assign line_address = frame_select ? next_line_address : prev_line_address;

  // Split at a 4 KB boundary
  assign crossing    = wide && (&line_address[6:0]);
  assign burst_final = !crossing || split_second;

  // A burst's last beat frees its place for an allocation in the same
  // cycle. The memory counts the burst out at that beat, a cycle before the
  // new address can reach it.
  assign issuing    = (state == FETCH_ISSUE) || claim;
  assign allocate   = issuing && ((outstanding != 6'(MAX_BURSTS)) || burst_done) && (ar_count != 2'd2);
  assign line_done  = allocate && burst_final && frame_select;
  assign group_done = line_done && last_line;
  assign row_done   = group_done && (groups_left == '0);

  assign burst.frame     = frame_select;
  assign burst.line      = line;
  assign burst.octet     = {ring_group, 1'b0} + {3'b0, first_group || split_second};
  assign burst.two_beats = wide && !crossing;
  assign burst.group_end = last_line && burst_final;
  assign burst_address   = split_second ? {split_page, 7'b0} : line_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= FETCH_IDLE;
      rows_left    <= '0;
      first_row    <= 1'b0;
      groups_left  <= '0;
      first_group  <= 1'b0;
      ring_group   <= '0;
      line         <= '0;
      frame_select <= 1'b0;
      split_second <= 1'b0;
    end else if (frame_start) begin
      state        <= FETCH_OFFSET;
      rows_left    <= cfg_rows - 8'd1;
      first_row    <= 1'b1;
      groups_left  <= {cfg_tiles, 1'b0};
      first_group  <= 1'b1;
      ring_group   <= '0;
    end else begin
      unique case (state)
        FETCH_OFFSET: begin
          state <= FETCH_ADDRESS;
        end
        FETCH_ADDRESS: begin
          state <= FETCH_CLAIM;
          line  <= first_row ? 4'd4 : 4'd0;
        end
        FETCH_CLAIM: begin
          if (claim) begin
            state <= FETCH_ISSUE;
          end
        end
        default: begin
        end
      endcase

      if (allocate) begin
        split_second <= !burst_final;
        if (burst_final) begin
          frame_select <= !frame_select;
        end
        if (line_done) begin
          line <= line + 4'd1;
        end
      end

      if (group_done) begin
        ring_group  <= (ring_group == 3'(RING_GROUPS - 1)) ? 3'd0 : ring_group + 3'd1;
        first_group <= row_done;
        state       <= (row_done && last_row) ? FETCH_IDLE : FETCH_OFFSET;
        if (row_done) begin
          groups_left <= {cfg_tiles, 1'b0};
          first_row   <= 1'b0;
          rows_left   <= rows_left - 8'd1;
        end else begin
          groups_left <= groups_left - 6'd1;
        end
      end
    end
  end

  // Addresses in 32-byte units. The row offset (first fetched line times
  // the pitch) is a multiple of four pitches. The next row offset and the
  // page after the line address are registered to keep adders off the paths
  // through allocate.
  always_ff @(posedge clk) begin
    if (frame_start) begin
      row_offset    <= '0;
      column_offset <= '0;
    end else if (row_done) begin
      row_offset    <= row_offset_next;
      column_offset <= '0;
    end else if (group_done) begin
      column_offset <= first_group ? 7'd1 : column_offset + 7'd2;
    end

    row_offset_next <= row_offset + (first_row ? 20'(cfg_pitch) : 20'({cfg_pitch, 1'b0}));
    group_offset    <= {row_offset, 2'b0} + 22'(column_offset);
    split_page      <= line_address[26:7] + 20'd1;

    if (state == FETCH_ADDRESS) begin
      prev_line_address <= cfg_prev_base + 27'(group_offset);
      next_line_address <= cfg_next_base + 27'(group_offset);
    end else if (line_done) begin
      prev_line_address <= prev_line_address + 27'(cfg_pitch);
      next_line_address <= next_line_address + 27'(cfg_pitch);
    end
  end

  // Bursts from allocation to their last beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {5'b0, allocate} - {5'b0, burst_done};
    end
  end

  // ---------------------------------------------------------------------------
  // Address channel
  // ---------------------------------------------------------------------------

  // A burst goes straight to the output register when it is free and waits
  // in a two-entry buffer otherwise. arready reaches only these registers.

  logic [26:0] ar_address [2];
  logic        ar_two_beats [2];
  logic        ar_write_pointer;
  logic        ar_read_pointer;
  logic        ar_take;
  logic        ar_pop;
  logic        ar_bypass;
  logic        ar_push;
  logic [26:0] araddr_q;
  logic        arlen_q;

  assign ar_take   = !m_axi_arvalid || m_axi_arready;
  assign ar_pop    = ar_take && (ar_count != 2'd0);
  assign ar_bypass = ar_take && (ar_count == 2'd0);
  assign ar_push   = allocate && !ar_bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_count         <= '0;
      ar_write_pointer <= 1'b0;
      ar_read_pointer  <= 1'b0;
      m_axi_arvalid    <= 1'b0;
    end else begin
      ar_count <= ar_count + {1'b0, ar_push} - {1'b0, ar_pop};
      if (ar_push) begin
        ar_write_pointer <= !ar_write_pointer;
      end
      if (ar_pop) begin
        ar_read_pointer <= !ar_read_pointer;
      end
      if (ar_take) begin
        m_axi_arvalid <= (ar_count != 2'd0) || allocate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_push) begin
      ar_address[ar_write_pointer]   <= burst_address;
      ar_two_beats[ar_write_pointer] <= burst.two_beats;
    end
    if (ar_pop) begin
      araddr_q <= ar_address[ar_read_pointer];
      arlen_q  <= ar_two_beats[ar_read_pointer];
    end else if (ar_bypass && allocate) begin
      araddr_q <= burst_address;
      arlen_q  <= burst.two_beats;
    end
  end

  assign m_axi_araddr = {araddr_q, 5'b0};
  assign m_axi_arlen  = {7'b0, arlen_q};

  // ---------------------------------------------------------------------------
  // Burst queue and beat expansion
  // ---------------------------------------------------------------------------

  burst_t     burst_queue [MAX_BURSTS];
  logic [5:0] queue_write_pointer;
  logic [5:0] queue_read_pointer;
  logic [5:0] queue_count;
  logic       expand_second;
  burst_t     expand_burst;
  beat_t      expand_beat;
  logic       expand_take;
  logic       expand_done;

  always_ff @(posedge clk) begin
    if (allocate) begin
      burst_queue[queue_write_pointer] <= burst;
    end
  end

  assign expand_burst          = burst_queue[queue_read_pointer];
  assign expand_beat.frame     = expand_burst.frame;
  assign expand_beat.line      = expand_burst.line;
  assign expand_beat.octet     = expand_burst.octet + {3'b0, expand_second};
  assign expand_beat.burst_end = !expand_burst.two_beats || expand_second;
  assign expand_beat.group_end = expand_burst.group_end && expand_beat.burst_end;
  assign expand_done           = expand_take && expand_beat.burst_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
      queue_count         <= '0;
      expand_second       <= 1'b0;
    end else begin
      queue_count <= queue_count + {5'b0, allocate} - {5'b0, expand_done};
      if (allocate) begin
        queue_write_pointer <= (queue_write_pointer == 6'(MAX_BURSTS - 1)) ? 6'd0 : queue_write_pointer + 6'd1;
      end
      if (expand_take) begin
        expand_second <= !expand_beat.burst_end;
      end
      if (expand_done) begin
        queue_read_pointer <= (queue_read_pointer == 6'(MAX_BURSTS - 1)) ? 6'd0 : queue_read_pointer + 6'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // Beats are captured straight into the fill buffer of their window. A beat
  // is known to have come only in the cycle after its edge, so descriptors
  // of the next two beats are held ahead, current and following.

  logic       beat_valid;
  logic [1:0] beat_response;
  beat_t      current_beat;
  beat_t      following_beat;
  logic       current_valid;
  logic       following_valid;
  logic       keep_current;
  logic       keep_following;
  beat_t      arriving_beat;
  logic       arriving_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= m_axi_rvalid && m_axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    if (m_axi_rready) begin
      beat_response <= m_axi_rresp;
    end
  end

  // Current beat captured at the last edge when beat_valid is set
  assign burst_done     = beat_valid && current_beat.burst_end;
  assign keep_current   = beat_valid ? following_valid : current_valid;
  assign keep_following = !beat_valid && following_valid;
  assign expand_take    = (queue_count != '0) && !keep_following;
  assign arriving_beat  = beat_valid ? following_beat : current_beat;
  assign arriving_valid = keep_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid   <= 1'b0;
      following_valid <= 1'b0;
    end else begin
      current_valid   <= keep_current || expand_take;
      following_valid <= keep_following || (expand_take && keep_current);
    end
  end

  always_ff @(posedge clk) begin
    current_beat <= keep_current ? arriving_beat : expand_beat;
    if (!keep_following) begin
      following_beat <= expand_beat;
    end
  end

  // Error beats of the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_error_count <= '0;
    end else if (frame_start) begin
      axi_error_count <= '0;
    end else if (beat_valid && (beat_response != 2'b00) && (axi_error_count != 16'hffff)) begin
      axi_error_count <= axi_error_count + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill buffers and window writes
  // ---------------------------------------------------------------------------

  // A beat is written as two half beats of four columns in four banks

  logic [BANKS-1:0]           wr_enable [2];
  logic [BANKS*8-1:0]         wr_address [2];
  logic [BANKS*WORD_BITS-1:0] wr_data [2];
  logic [1:0]                 room;
  logic [1:0]                 window_done;

  for (genvar frame = 0; frame < 2; frame++) begin : g_fill

    logic [DATA_BITS-1:0] entry_data [FILL_DEPTH];
    fill_tag_t            entry_tag [FILL_DEPTH];
    logic [1:0]           write_pointer;
    logic [1:0]           read_pointer;
    logic [1:0]           count;
    logic                 half;
    logic                 arrived;
    logic                 capture;
    logic [1:0]           capture_pointer;
    logic [1:0]           level;
    logic                 active;
    logic                 pop;
    logic [1:0]           count_next;
    logic [DATA_BITS-1:0] head_data;
    fill_tag_t            head_tag;
    logic [4:0]           quad;
    logic [2:0]           quad_row;
    logic [1:0]           quad_phase;

    // Count without the beat captured at the last edge
    assign arrived         = beat_valid && (current_beat.frame == 1'(frame));
    assign capture         = m_axi_rready && arriving_valid && (arriving_beat.frame == 1'(frame));
    assign capture_pointer = !arrived ? write_pointer
                           : (write_pointer == 2'(FILL_DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
    assign level           = count + {1'b0, arrived};
    assign active          = level != 2'd0;
    assign pop             = active && half;
    assign count_next      = level - {1'b0, pop};

    // Entries
    for (genvar entry = 0; entry < FILL_DEPTH; entry++) begin : g_entry
      logic                 entry_clock;
      logic [DATA_BITS-1:0] data;
      fill_tag_t            tag;

      mci_clock_gate u_gate (
        .clk         (clk),
        .enable      (capture && (capture_pointer == 2'(entry))),
        .test_enable (scan_en),
        .gated_clock (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        data <= m_axi_rdata;
        tag  <= {arriving_beat.line, arriving_beat.octet, arriving_beat.group_end};
      end

      assign entry_data[entry] = data;
      assign entry_tag[entry]  = tag;
    end

    // Pointers and occupancy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        count         <= '0;
        half          <= 1'b0;
      end else begin
        write_pointer <= capture_pointer;
        count         <= count_next;
        if (pop) begin
          read_pointer <= (read_pointer == 2'(FILL_DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
        end
        if (active) begin
          half <= !half;
        end
      end
    end

    // Room for a beat at the coming edge and one at the edge after, as
    // rready is a register
    assign room[frame] = ({1'b0, count_next} + {2'b0, m_axi_rready}) < 3'(FILL_DEPTH);

    // Half beat placement. Quad q covers columns 4q to 4q+3, starting in bank
    // 0, 4 or 2 as q mod 3 is 0, 1 or 2, at address 2 * (q div 3) or one
    // above for the banks below the first.
    assign head_data  = entry_data[read_pointer];
    assign head_tag   = entry_tag[read_pointer];
    assign quad       = {head_tag.octet, half};
    assign quad_row   = 3'(quad / 5'd3);
    assign quad_phase = 2'(quad % 5'd3);

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      logic [2:0] word;
      logic       carry;

      always_comb begin
        unique case (quad_phase)
          2'd1: begin
            word  = 3'((bank + 2) % BANKS);
            carry = 1'(bank < 4);
          end
          2'd2: begin
            word  = 3'((bank + 4) % BANKS);
            carry = 1'b1;
          end
          default: begin
            word  = 3'(bank);
            carry = 1'b0;
          end
        endcase
      end

      assign wr_enable[frame][bank]                      = active && !word[2];
      assign wr_address[frame][8*bank +: 8]              = {head_tag.line, {quad_row, 1'b0} + {3'b0, carry}};
      assign wr_data[frame][WORD_BITS*bank +: WORD_BITS] = head_data[WORD_BITS*{half, word[1:0]} +: WORD_BITS];
    end

    assign window_done[frame] = pop && head_tag.group_end;
  end

  assign prev_wr_enable  = wr_enable[0];
  assign prev_wr_address = wr_address[0];
  assign prev_wr_data    = wr_data[0];
  assign next_wr_enable  = wr_enable[1];
  assign next_wr_address = wr_address[1];
  assign next_wr_data    = wr_data[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_rready <= 1'b0;
    end else begin
      m_axi_rready <= &room;
    end
  end

  // ---------------------------------------------------------------------------
  // Group fill
  // ---------------------------------------------------------------------------

  // A group is filled once both windows have written its last beat. The
  // windows are never more than one group apart, so a pending flag per
  // window pairs them.

  logic [1:0] window_pending;
  logic       fill;

  assign fill = (window_done[0] && (window_done[1] || window_pending[1]))
             || (window_done[1] && window_pending[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending <= '0;
      group_filled   <= 1'b0;
    end else begin
      group_filled <= fill;
      if (window_done[0] && !window_done[1]) begin
        window_pending <= window_pending[1] ? 2'b00 : 2'b01;
      end else if (window_done[1] && !window_done[0]) begin
        window_pending <= window_pending[0] ? 2'b00 : 2'b10;
      end
    end
  end

endmodule
