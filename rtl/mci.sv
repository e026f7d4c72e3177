// -----------------------------------------------------------------------------
// mci.sv    Motion-compensated picture interpolator top level
// -----------------------------------------------------------------------------

module mci
  import mci_pkg::*;
(
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // AXI4 read manager
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // Vector link
  input  logic         vec_valid,
  output logic         vec_ready,
  input  logic [31:0]  vec_data,
  input  logic         vec_sof,

  // Output stream
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,

  // APB register port
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  // Scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic apb_rst_n;

  mci_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  mci_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Registers and frame control
  // ---------------------------------------------------------------------------

  logic        frame_start;
  logic        frame_done;
  logic [31:5] cfg_prev_base;
  logic [31:5] cfg_next_base;
  logic [15:5] cfg_pitch;
  logic [4:0]  cfg_tiles;
  logic [7:0]  cfg_rows;
  logic [3:0]  cfg_phase;
  logic [5:0]  cfg_conf_low;
  logic [1:0]  cfg_conf_slope;
  logic        cfg_class3_fallback;
  logic [15:0] axi_error_count;
  logic [15:0] class3_count;
  logic [7:0]  latency_min;
  logic [7:0]  latency_max;

  mci_registers u_registers (
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .irq             (irq),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .frame_start     (frame_start),
    .frame_done      (frame_done),
    .cfg_prev_base   (cfg_prev_base),
    .cfg_next_base   (cfg_next_base),
    .cfg_pitch       (cfg_pitch),
    .cfg_tiles       (cfg_tiles),
    .cfg_rows        (cfg_rows),
    .cfg_phase       (cfg_phase),
    .cfg_conf_low    (cfg_conf_low),
    .cfg_conf_slope  (cfg_conf_slope),
    .cfg_class3_fallback (cfg_class3_fallback),
    .axi_error_count (axi_error_count),
    .class3_count    (class3_count),
    .latency_min     (latency_min),
    .latency_max     (latency_max)
  );

  // ---------------------------------------------------------------------------
  // Vector conditioner
  // ---------------------------------------------------------------------------

  logic        vector_valid;
  logic        vector_ready;
  logic [31:0] vector_data;

  mci_vector_conditioner u_conditioner (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .frame_start  (frame_start),
    .cfg_tiles    (cfg_tiles),
    .cfg_rows     (cfg_rows),
    .vec_valid    (vec_valid),
    .vec_ready    (vec_ready),
    .vec_data     (vec_data),
    .vec_sof      (vec_sof),
    .vector_valid (vector_valid),
    .vector_ready (vector_ready),
    .vector_data  (vector_data),
    .class3_count (class3_count)
  );

  // ---------------------------------------------------------------------------
  // Tile fetcher and frame windows
  // ---------------------------------------------------------------------------

  logic         group_release;
  logic         group_filled;
  logic [5:0]   prev_wr_enable;
  logic [47:0]  prev_wr_address;
  logic [191:0] prev_wr_data;
  logic [5:0]   next_wr_enable;
  logic [47:0]  next_wr_address;
  logic [191:0] next_wr_data;
  logic [5:0]   prev_rd_enable;
  logic [47:0]  prev_rd_address;
  logic [191:0] prev_rd_data;
  logic [5:0]   next_rd_enable;
  logic [47:0]  next_rd_address;
  logic [191:0] next_rd_data;

  mci_tile_fetcher u_fetcher (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .cfg_prev_base   (cfg_prev_base),
    .cfg_next_base   (cfg_next_base),
    .cfg_pitch       (cfg_pitch),
    .cfg_tiles       (cfg_tiles),
    .cfg_rows        (cfg_rows),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .prev_wr_enable  (prev_wr_enable),
    .prev_wr_address (prev_wr_address),
    .prev_wr_data    (prev_wr_data),
    .next_wr_enable  (next_wr_enable),
    .next_wr_address (next_wr_address),
    .next_wr_data    (next_wr_data),
    .group_release   (group_release),
    .group_filled    (group_filled),
    .axi_error_count (axi_error_count)
  );

  mci_window u_prev_window (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .wr_enable  (prev_wr_enable),
    .wr_address (prev_wr_address),
    .wr_data    (prev_wr_data),
    .rd_enable  (prev_rd_enable),
    .rd_address (prev_rd_address),
    .rd_data    (prev_rd_data)
  );

  mci_window u_next_window (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .wr_enable  (next_wr_enable),
    .wr_address (next_wr_address),
    .wr_data    (next_wr_data),
    .rd_enable  (next_rd_enable),
    .rd_address (next_rd_address),
    .rd_data    (next_rd_data)
  );

  // ---------------------------------------------------------------------------
  // Block stager
  // ---------------------------------------------------------------------------

  logic                 advance;
  logic                 block_read_start;
  logic [LINE_BITS-1:0] prev_top_line;
  logic [LINE_BITS-1:0] prev_bottom_line;
  logic [LINE_BITS-1:0] next_top_line;
  logic [LINE_BITS-1:0] next_bottom_line;
  logic [63:0]          prev_colocated;
  logic [63:0]          next_colocated;
  logic [63:0]          prev_taps;
  logic [63:0]          next_taps;
  logic [2:0]           prev_fx;
  logic [2:0]           prev_fy;
  logic [3:0]           prev_chroma_weight;
  logic [2:0]           next_fx;
  logic [2:0]           next_fy;
  logic [3:0]           next_chroma_weight;
  logic [3:0]           beat_phase;
  logic [1:0]           beat_class;
  logic [4:0]           beat_mix_weight;
  logic                 beat_valid;
  logic                 beat_block_last;
  logic                 beat_frame_first;
  logic                 beat_frame_last;

  mci_block_stager u_stager (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .frame_start        (frame_start),
    .cfg_tiles          (cfg_tiles),
    .cfg_rows           (cfg_rows),
    .cfg_phase          (cfg_phase),
    .cfg_conf_low       (cfg_conf_low),
    .cfg_conf_slope     (cfg_conf_slope),
    .cfg_class3_fallback (cfg_class3_fallback),
    .vector_valid       (vector_valid),
    .vector_ready       (vector_ready),
    .vector_data        (vector_data),
    .group_release      (group_release),
    .group_filled       (group_filled),
    .prev_rd_enable     (prev_rd_enable),
    .prev_rd_address    (prev_rd_address),
    .prev_rd_data       (prev_rd_data),
    .next_rd_enable     (next_rd_enable),
    .next_rd_address    (next_rd_address),
    .next_rd_data       (next_rd_data),
    .advance            (advance),
    .block_read_start   (block_read_start),
    .prev_top_line      (prev_top_line),
    .prev_bottom_line   (prev_bottom_line),
    .next_top_line      (next_top_line),
    .next_bottom_line   (next_bottom_line),
    .prev_colocated     (prev_colocated),
    .next_colocated     (next_colocated),
    .prev_taps          (prev_taps),
    .next_taps          (next_taps),
    .prev_fx            (prev_fx),
    .prev_fy            (prev_fy),
    .prev_chroma_weight (prev_chroma_weight),
    .next_fx            (next_fx),
    .next_fy            (next_fy),
    .next_chroma_weight (next_chroma_weight),
    .beat_phase         (beat_phase),
    .beat_class         (beat_class),
    .beat_mix_weight    (beat_mix_weight),
    .beat_valid         (beat_valid),
    .beat_block_last    (beat_block_last),
    .beat_frame_first   (beat_frame_first),
    .beat_frame_last    (beat_frame_last)
  );

  // ---------------------------------------------------------------------------
  // Pixel lanes
  // ---------------------------------------------------------------------------

  logic [BEAT_BITS-1:0] lane_pixels;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mci_pixel_lane u_lane (
      .clk                (clk),
      .scan_en            (scan_en),
      .advance            (advance),
      .prev_top_line      (prev_top_line),
      .prev_bottom_line   (prev_bottom_line),
      .next_top_line      (next_top_line),
      .next_bottom_line   (next_bottom_line),
      .prev_colocated     (prev_colocated[16*lane +: 16]),
      .next_colocated     (next_colocated[16*lane +: 16]),
      .prev_taps          (prev_taps[16*lane +: 16]),
      .next_taps          (next_taps[16*lane +: 16]),
      .prev_fx            (prev_fx),
      .prev_fy            (prev_fy),
      .prev_chroma_weight (prev_chroma_weight),
      .next_fx            (next_fx),
      .next_fy            (next_fy),
      .next_chroma_weight (next_chroma_weight),
      .phase              (beat_phase),
      .block_class        (beat_class),
      .mix_weight         (beat_mix_weight),
      .pixel              (lane_pixels[16*lane +: 16])
    );
  end

  // ---------------------------------------------------------------------------
  // Output packer
  // ---------------------------------------------------------------------------

  mci_output_packer u_packer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .beat_valid       (beat_valid),
    .beat_block_last  (beat_block_last),
    .beat_frame_first (beat_frame_first),
    .beat_frame_last  (beat_frame_last),
    .lane_pixels      (lane_pixels),
    .block_read_start (block_read_start),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (m_axis_tuser),
    .latency_min      (latency_min),
    .latency_max      (latency_max),
    .frame_done       (frame_done)
  );

  // ---------------------------------------------------------------------------
  // Scan outputs
  // ---------------------------------------------------------------------------

  // Chains are stitched after placement; the ports stand here so that the
  // netlist and the RTL keep one port list.
  assign scan_out = '0;

endmodule
