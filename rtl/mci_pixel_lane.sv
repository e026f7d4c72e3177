// -----------------------------------------------------------------------------
// mci_pixel_lane.sv    Bilinear samples, blend, fallback and mix
// -----------------------------------------------------------------------------

module mci_pixel_lane
  import mci_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  advance,

  // Shifted-footprint lines and co-located pixels
  input  logic [LINE_BITS-1:0]  prev_top_line,
  input  logic [LINE_BITS-1:0]  prev_bottom_line,
  input  logic [LINE_BITS-1:0]  next_top_line,
  input  logic [LINE_BITS-1:0]  next_bottom_line,
  input  logic [PIXEL_BITS-1:0] prev_colocated,
  input  logic [PIXEL_BITS-1:0] next_colocated,

  // Tap indices and fractions
  input  logic [15:0]           prev_taps,
  input  logic [15:0]           next_taps,
  input  logic [2:0]            prev_fx,
  input  logic [2:0]            prev_fy,
  input  logic [3:0]            prev_chroma_weight,
  input  logic [2:0]            next_fx,
  input  logic [2:0]            next_fy,
  input  logic [3:0]            next_chroma_weight,

  // Block fields
  input  logic [3:0]            phase,
  input  logic [1:0]            block_class,
  input  logic [4:0]            mix_weight,

  output logic [PIXEL_BITS-1:0] pixel
);

  localparam int FRAMES      = 2;
  localparam int ROWS        = 2;
  localparam int COMPONENTS  = 2;
  localparam int TAP_ENTRIES = 16;

  // Weighted pair (8 - f) * a + f * b, built as a plus one row for each bit
  // of f that holds b where the bit is set and a where it is clear. Four rows
  // of 2:1 muxes add up faster than two products.
  function automatic logic [14:0] weigh_eighths(
    input logic [11:0] a,
    input logic [11:0] b,
    input logic [2:0]  f
  );
    logic [14:0] sum;
    sum = 15'(a);
    for (int i = 0; i < 3; i++) begin
      sum = sum + (15'(f[i] ? b : a) << i);
    end
    return sum;
  endfunction

  // Weighted pair (16 - f) * a + f * b, as above
  function automatic logic [15:0] weigh_sixteenths(
    input logic [11:0] a,
    input logic [11:0] b,
    input logic [3:0]  f
  );
    logic [15:0] sum;
    sum = 16'(a);
    for (int i = 0; i < 4; i++) begin
      sum = sum + (16'(f[i] ? b : a) << i);
    end
    return sum;
  endfunction

  // Median of three from three parallel compares, so that one stage holds
  // a whole median. Ties pick an operand of the same value.
  function automatic logic [7:0] median3(
    input logic [7:0] a,
    input logic [7:0] b,
    input logic [7:0] c
  );
    logic a_below_b;
    logic b_below_c;
    logic a_below_c;
    a_below_b = a < b;
    b_below_c = b < c;
    a_below_c = a < c;
    if (a_below_b == b_below_c) begin
      return b;
    end
    if (a_below_b != a_below_c) begin
      return a;
    end
    return c;
  endfunction

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic stage_clock;

  mci_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clock (stage_clock)
  );

  // ---------------------------------------------------------------------------
  // Stage 1: tap select and horizontal products
  // ---------------------------------------------------------------------------

  // Indexed by frame (0 previous, 1 next) and row (0 top, 1 bottom)
  logic [LINE_BITS-1:0] line [FRAMES][ROWS];
  logic [15:0]          taps [FRAMES];
  logic [2:0]           fx   [FRAMES];
  logic [2:0]           fy   [FRAMES];
  logic [3:0]           wc   [FRAMES];

  assign line[0][0] = prev_top_line;
  assign line[0][1] = prev_bottom_line;
  assign line[1][0] = next_top_line;
  assign line[1][1] = next_bottom_line;
  assign taps[0]    = prev_taps;
  assign taps[1]    = next_taps;
  assign fx[0]      = prev_fx;
  assign fx[1]      = next_fx;
  assign fy[0]      = prev_fy;
  assign fy[1]      = next_fy;
  assign wc[0]      = prev_chroma_weight;
  assign wc[1]      = next_chroma_weight;

  logic [10:0] luma_row_s1   [FRAMES][ROWS];
  logic [11:0] chroma_row_s1 [FRAMES][ROWS];
  logic [2:0]  fy_s1         [FRAMES];
  logic [7:0]  zero_s1       [COMPONENTS];
  logic [3:0]  phase_s1;
  logic [1:0]  class_s1;
  logic [4:0]  weight_s1;

  for (genvar frame = 0; frame < FRAMES; frame++) begin : g_horizontal
    logic [3:0] luma_left;
    logic [3:0] luma_right;
    logic [3:0] chroma_left;
    logic [3:0] chroma_right;

    assign luma_left    = taps[frame][3:0];
    assign luma_right   = taps[frame][7:4];
    assign chroma_left  = taps[frame][11:8];
    assign chroma_right = taps[frame][15:12];

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      logic [PIXEL_BITS-1:0] pixels [TAP_ENTRIES];
      logic [7:0]            y0;
      logic [7:0]            y1;
      logic [7:0]            c0;
      logic [7:0]            c1;

      // Indices 12 to 15 never occur. They read pixels 8 to 11, which gives
      // every index a defined value and lets the upper half of the mux
      // ignore index bit 2.
      for (genvar i = 0; i < TAP_ENTRIES; i++) begin : g_pixel
        localparam int SOURCE = (i < LINE_PIXELS) ? i : i - 4;
        assign pixels[i] = line[frame][row][PIXEL_BITS*SOURCE +: PIXEL_BITS];
      end

      assign y0 = pixels[luma_left][7:0];
      assign y1 = pixels[luma_right][7:0];
      assign c0 = pixels[chroma_left][15:8];
      assign c1 = pixels[chroma_right][15:8];

      always_ff @(posedge stage_clock) begin
        luma_row_s1[frame][row]   <= 11'(weigh_eighths(12'(y0), 12'(y1), fx[frame]));
        chroma_row_s1[frame][row] <= 12'(weigh_sixteenths(12'(c0), 12'(c1), wc[frame]));
      end
    end
  end

  // The zero-vector average is taken where the co-located pixels arrive, so
  // that one byte per component rides down the pipeline instead of two
  always_ff @(posedge stage_clock) begin
    fy_s1      <= fy;
    zero_s1[0] <= 8'((9'(prev_colocated[7:0]) + 9'(next_colocated[7:0]) + 9'd1) >> 1);
    zero_s1[1] <= 8'((9'(prev_colocated[15:8]) + 9'(next_colocated[15:8]) + 9'd1) >> 1);
    phase_s1   <= phase;
    class_s1   <= block_class;
    weight_s1  <= mix_weight;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: vertical products
  // ---------------------------------------------------------------------------

  // Only the bits from one below the rounding point up are kept. Adding one
  // to them and halving in the next stage equals adding the half step to the
  // full sum.
  logic [8:0] luma_sum_s2   [FRAMES];
  logic [8:0] chroma_sum_s2 [FRAMES];
  logic [7:0] zero_s2       [COMPONENTS];
  logic [3:0] phase_s2;
  logic [1:0] class_s2;
  logic [4:0] weight_s2;

  for (genvar frame = 0; frame < FRAMES; frame++) begin : g_vertical
    logic [14:0] luma_sum;
    logic [14:0] chroma_sum;

    assign luma_sum   = weigh_eighths(12'(luma_row_s1[frame][0]), 12'(luma_row_s1[frame][1]), fy_s1[frame]);
    assign chroma_sum = weigh_eighths(chroma_row_s1[frame][0], chroma_row_s1[frame][1], fy_s1[frame]);

    always_ff @(posedge stage_clock) begin
      luma_sum_s2[frame]   <= 9'(luma_sum >> 5);
      chroma_sum_s2[frame] <= 9'(chroma_sum >> 6);
    end
  end

  always_ff @(posedge stage_clock) begin
    zero_s2   <= zero_s1;
    phase_s2  <= phase_s1;
    class_s2  <= class_s1;
    weight_s2 <= weight_s1;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: rounding of the samples
  // ---------------------------------------------------------------------------

  // Samples by frame (0 is P, 1 is N) and component (0 luma, 1 chroma)
  logic [7:0] sample_s3 [FRAMES][COMPONENTS];
  logic [7:0] zero_s3   [COMPONENTS];
  logic [3:0] phase_s3;
  logic [1:0] class_s3;
  logic [4:0] weight_s3;

  for (genvar frame = 0; frame < FRAMES; frame++) begin : g_round
    always_ff @(posedge stage_clock) begin
      sample_s3[frame][0] <= 8'((10'(luma_sum_s2[frame]) + 10'd1) >> 1);
      sample_s3[frame][1] <= 8'((10'(chroma_sum_s2[frame]) + 10'd1) >> 1);
    end
  end

  always_ff @(posedge stage_clock) begin
    zero_s3   <= zero_s2;
    phase_s3  <= phase_s2;
    class_s3  <= class_s2;
    weight_s3 <= weight_s2;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: phase mean
  // ---------------------------------------------------------------------------

  logic [7:0] previous_s4 [COMPONENTS];
  logic [7:0] next_s4     [COMPONENTS];
  logic [7:0] mean_s4     [COMPONENTS];
  logic [7:0] zero_s4     [COMPONENTS];
  logic [1:0] class_s4;
  logic [4:0] weight_s4;

  for (genvar component = 0; component < COMPONENTS; component++) begin : g_mean
    logic [14:0] mean_sum;
    logic [7:0]  mean;

    // Phase 8 is the next sample itself and the only one with bit 3 set
    assign mean_sum = weigh_eighths(12'(sample_s3[0][component]), 12'(sample_s3[1][component]), phase_s3[2:0]) + 15'd4;
    assign mean     = phase_s3[3] ? sample_s3[1][component] : 8'(mean_sum >> 3);

    always_ff @(posedge stage_clock) begin
      previous_s4[component] <= sample_s3[0][component];
      next_s4[component]     <= sample_s3[1][component];
      mean_s4[component]     <= mean;
    end
  end

  always_ff @(posedge stage_clock) begin
    zero_s4   <= zero_s3;
    class_s4  <= class_s3;
    weight_s4 <= weight_s3;
  end

  // ---------------------------------------------------------------------------
  // Stages 5 and 6: fallback medians and class select
  // ---------------------------------------------------------------------------

  logic [7:0] inner_s5    [COMPONENTS];
  logic [7:0] mean_s5     [COMPONENTS];
  logic [7:0] zero_s5     [COMPONENTS];
  logic [7:0] motion_s5   [COMPONENTS];
  logic [4:0] weight_s5;
  logic [7:0] fallback_s6 [COMPONENTS];
  logic [7:0] motion_s6   [COMPONENTS];
  logic [4:0] weight_s6;

  for (genvar component = 0; component < COMPONENTS; component++) begin : g_fallback
    logic [7:0] motion;

    // Covered blocks take P, uncovered N, the rest (class 3 too) the mean
    always_comb begin
      case (class_s4)
        2'd1:    motion = previous_s4[component];
        2'd2:    motion = next_s4[component];
        default: motion = mean_s4[component];
      endcase
    end

    always_ff @(posedge stage_clock) begin
      inner_s5[component]    <= median3(previous_s4[component], next_s4[component], zero_s4[component]);
      mean_s5[component]     <= mean_s4[component];
      zero_s5[component]     <= zero_s4[component];
      motion_s5[component]   <= motion;
      fallback_s6[component] <= median3(inner_s5[component], mean_s5[component], zero_s5[component]);
      motion_s6[component]   <= motion_s5[component];
    end
  end

  always_ff @(posedge stage_clock) begin
    weight_s5 <= weight_s4;
    weight_s6 <= weight_s5;
  end

  // ---------------------------------------------------------------------------
  // Stages 7 and 8: confidence mix
  // ---------------------------------------------------------------------------

  // The mix sum is cut one bit below its rounding point, as the samples are
  logic [8:0] mix_sum_s7 [COMPONENTS];

  for (genvar component = 0; component < COMPONENTS; component++) begin : g_mix
    logic [15:0] mix_sum;
    logic [8:0]  mix;

    // Weight 16 is the motion-compensated value alone and the only one with
    // bit 4 set
    assign mix_sum = weigh_sixteenths(12'(fallback_s6[component]), 12'(motion_s6[component]), weight_s6[3:0]);
    assign mix     = weight_s6[4] ? {motion_s6[component], 1'b0} : 9'(mix_sum >> 3);

    always_ff @(posedge stage_clock) begin
      mix_sum_s7[component]   <= mix;
      pixel[8*component +: 8] <= 8'((10'(mix_sum_s7[component]) + 10'd1) >> 1);
    end
  end

endmodule
