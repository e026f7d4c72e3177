// -----------------------------------------------------------------------------
// mci_rate_monitor.sv    Longest interval between block starts
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module mci_rate_monitor (
  input logic clk,
  input logic rst_n,
  input logic tvalid,
  input logic tready,
  input logic tuser
);

  localparam int BLOCK_BEATS = 16;

  longint cycle       = 0;
  longint block_cycle = -1;
  int     beat        = 0;
  int     longest     = 0;
  bit     frame_open  = 0;

  // One line for each frame, printed when the next frame starts or the run
  // ends, in the order of the testbench's frame lines
  function automatic void report();
    if (frame_open) $display("blocks longest_interval %0d", longest);
    frame_open = 0;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open = 0;
    end else begin
      cycle++;
      if (tvalid && tready) begin
        if (tuser) begin
          report();
          frame_open  = 1;
          beat        = 0;
          longest     = 0;
          block_cycle = -1;
        end
        if (frame_open && beat % BLOCK_BEATS == 0) begin
          if (block_cycle >= 0 && cycle - block_cycle > longest) longest = int'(cycle - block_cycle);
          block_cycle = cycle;
        end
        beat++;
      end
    end
  end

  final report();

endmodule

bind mci mci_rate_monitor rate_monitor (
  .clk    (clk),
  .rst_n  (rst_n),
  .tvalid (m_axis_tvalid),
  .tready (m_axis_tready),
  .tuser  (m_axis_tuser)
);
