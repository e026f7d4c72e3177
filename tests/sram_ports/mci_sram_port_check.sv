// -----------------------------------------------------------------------------
// mci_sram_port_check.sv    Port select rule of every SRAM macro
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// =============================================================================
// Core clock
// =============================================================================

package mci_sram_port_pkg;

  bit       in_shift = 0;
  realtime  clock_interval = 0.0;

endpackage

// Last interval between clk edges, and the test mode
module mci_sram_port_clock (
  input logic clk,
  input logic scan_mode
);

  realtime  last_edge = 0.0;

  always @(posedge clk) begin
    if (last_edge > 0.0) mci_sram_port_pkg::clock_interval = $realtime - last_edge;
    last_edge = $realtime;
  end

  // The mode is read at every edge as well, because a simulator need not
  // give an event for a scan_mode set from time 0
  always @(scan_mode or posedge clk) mci_sram_port_pkg::in_shift = scan_mode === 1'b1;

endmodule

bind mci mci_sram_port_clock u_port_clock (
  .clk       (clk),
  .scan_mode (scan_mode)
);

// =============================================================================
// Port check
// =============================================================================

module mci_sram_port_check (
  input logic       clk0,
  input logic       csb0,
  input logic [7:0] addr0,
  input logic       clk1,
  input logic       csb1,
  input logic [7:0] addr1
);

  typedef enum logic [1:0] {CLOSED, OPEN, UNKNOWN} select_state_t;

  real           period_ns = 9.433;
  real           shift_period_ns = 40.0;
  select_state_t select_state [2] = '{UNKNOWN, UNKNOWN};
  realtime       last_rise [2] = '{0.0, 0.0};
  logic [7:0]    held_address [2];
  bit            reported [1:2][2];

  // =============================================================================
  // Select flops
  // =============================================================================

  // An X or Z select leaves the flop unknown, as at power-up
  function automatic void rise(input int port, input logic select_n, input logic [7:0] address);
    last_rise[port]    = $realtime;
    held_address[port] = address;
    case (select_n)
      1'b0:    select_state[port] = OPEN;
      1'b1:    select_state[port] = CLOSED;
      default: select_state[port] = UNKNOWN;
    endcase
  endfunction

  always @(posedge clk0) rise(0, csb0, addr0);
  always @(posedge clk1) rise(1, csb1, addr1);

  // =============================================================================
  // Rule 1: a port closes on its next edge
  // =============================================================================

  // The timer runs on its own because the fault it looks for is a port clock
  // that has stopped.

  // The period is the longer of the mode's (shift_period_ns while scan_mode
  // is high) and the last interval between clk edges. The clock slows for
  // shift only after scan_mode rises, and it can stay slow after scan_mode
  // falls, so neither alone holds across a mode change.
  function automatic real clock_period();
    real period = mci_sram_port_pkg::in_shift ? shift_period_ns : period_ns;
    return mci_sram_port_pkg::clock_interval > period ? mci_sram_port_pkg::clock_interval : period;
  endfunction

  int port;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 9.433;
    if (!$value$plusargs("shift_period_ns=%f", shift_period_ns)) shift_period_ns = 40.0;
    forever begin
      #(period_ns / 4.0);
      for (port = 0; port < 2; port++)
        if (select_state[port] != CLOSED && $realtime - last_rise[port] > 1.5 * clock_period()
            && !reported[1][port]) begin
          reported[1][port] = 1;
          $error("SRAM port rule: %m at %.3f ns: rule 1, port %0d left %s with no edge since %.3f ns, address 8'h%h",
                 $realtime, port, select_state[port].name(), last_rise[port], held_address[port]);
        end
    end
  end

  // =============================================================================
  // Rule 2: no access against a held port
  // =============================================================================

  // Both port clocks rise in one time step when they run together, in either
  // order, so the edges are compared by their recorded times.
  function automatic bit held_against(input int port);
    realtime apart = last_rise[1 - port] - last_rise[port];
    return select_state[1 - port] != CLOSED && (apart > period_ns / 4.0 || apart < -period_ns / 4.0);
  endfunction

  always @(negedge clk0)
    if (select_state[0] == OPEN && held_against(0) && !reported[2][0]) begin
      reported[2][0] = 1;
      $error("SRAM port rule: %m at %.3f ns: rule 2, port 0 access meets port 1 held %s since %.3f ns, address 8'h%h",
             $realtime, select_state[1].name(), last_rise[1], held_address[1]);
    end

  always @(negedge clk1)
    if (select_state[1] == OPEN && held_against(1) && !reported[2][1]) begin
      reported[2][1] = 1;
      $error("SRAM port rule: %m at %.3f ns: rule 2, port 1 access meets port 0 held %s since %.3f ns, address 8'h%h",
             $realtime, select_state[0].name(), last_rise[0], held_address[0]);
    end

endmodule

bind sky130_sram_1kbyte_1rw1r_32x256_8 mci_sram_port_check u_port_check (
  .clk0  (clk0),
  .csb0  (csb0),
  .addr0 (addr0),
  .clk1  (clk1),
  .csb1  (csb1),
  .addr1 (addr1)
);
