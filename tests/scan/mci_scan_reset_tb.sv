// -----------------------------------------------------------------------------
// mci_scan_reset_tb.sv    Core reset after scan shift, SRAM ports checked
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// =============================================================================
// Results of the port checks
// =============================================================================

package mci_scan_reset_pkg;

  localparam real PERIOD_NS = 40.0;
  localparam int  ROUNDS = 2;

  event   shift_done;
  event   idle_done;
  event   run_done;
  int     round = 0;
  int     macros = 0;
  string  unknown_after_shift [$];
  string  never_open [$];
  string  open_after_idle [$];
  string  tripped [$];
  string  silent [$];
  string  summary [$];

  // The first items of a list, and how many more there are
  function automatic string joined(input string items [$], input int limit = 0);
    string text = "";
    foreach (items[item])
      if (limit == 0 || item < limit) text = item == 0 ? items[item] : {text, ", ", items[item]};
    if (limit > 0 && items.size() > limit) text = $sformatf("%s and %0d more", text, items.size() - limit);
    return text;
  endfunction

endpackage

// =============================================================================
// Probe beside each macro's port check
// =============================================================================

// The probe reads the state of the port check bound to the same macro, so a
// build without the port check fails to elaborate instead of passing.
module mci_scan_reset_probe;

  import mci_scan_reset_pkg::*;

  string  macro_name;
  string  after_shift [ROUNDS][2];
  string  after_idle [ROUNDS][2];
  int     errors;

  // Name without the bench and DUT scopes
  initial begin
    string  path;
    int     dots;
    int     first;
    int     last;

    path = $sformatf("%m");
    dots = 0;
    first = 0;
    last = path.len() - 1;
    while (last > 0 && path[last] != ".") last--;
    while (first < last && dots < 2) begin
      if (path[first] == ".") dots++;
      first++;
    end
    macro_name = path.substr(first, last - 1);
    macros++;
  end

  always @(shift_done)
    for (int port = 0; port < 2; port++) begin
      after_shift[round][port] = u_port_check.select_state[port].name();
      if (after_shift[round][port] != "OPEN" && after_shift[round][port] != "CLOSED")
        unknown_after_shift.push_back($sformatf("%s port %0d round %0d", macro_name, port, round + 1));
    end

  always @(idle_done)
    for (int port = 0; port < 2; port++) begin
      after_idle[round][port] = u_port_check.select_state[port].name();
      if (after_idle[round][port] != "CLOSED")
        open_after_idle.push_back($sformatf("%s port %0d round %0d", macro_name, port, round + 1));
    end

  always @(run_done) begin
    errors = 0;
    for (int port = 0; port < 2; port++) begin
      if (after_shift[0][port] != "OPEN" && after_shift[1][port] != "OPEN")
        never_open.push_back($sformatf("%s port %0d", macro_name, port));
      for (int rule = 1; rule <= 2; rule++)
        if (u_port_check.reported[rule][port]) begin
          tripped.push_back($sformatf("%s port %0d rule %0d", macro_name, port, rule));
          errors++;
        end
      if (u_port_check.last_rise[port] == 0.0)
        silent.push_back($sformatf("%s port %0d saw no edge", macro_name, port));
    end
    if (u_port_check.period_ns != PERIOD_NS)
      silent.push_back($sformatf("%s timed at %.3f ns", macro_name, u_port_check.period_ns));
    summary.push_back($sformatf("macro %s  shift %7s %7s  idle %7s %7s  shift %7s %7s  idle %7s %7s  rule errors %0d",
                                macro_name, after_shift[0][0], after_shift[0][1], after_idle[0][0], after_idle[0][1],
                                after_shift[1][0], after_shift[1][1], after_idle[1][0], after_idle[1][1], errors));
  end

endmodule

bind sky130_sram_1kbyte_1rw1r_32x256_8 mci_scan_reset_probe u_scan_reset_probe ();

// =============================================================================
// Bench
// =============================================================================

module mci_scan_reset_tb;

  import mci_scan_reset_pkg::*;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;
  localparam int MACROS = 14;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) pclk = ~pclk;

  mci dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .m_axi_araddr  (),
    .m_axi_arlen   (),
    .m_axi_arvalid (),
    .m_axi_arready (1'b0),
    .m_axi_rdata   (256'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (),
    .vec_valid     (1'b0),
    .vec_ready     (),
    .vec_data      (32'd0),
    .vec_sof       (1'b0),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (),
    .m_axis_tuser  (),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .irq           (),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // =============================================================================
  // Chain report
  // =============================================================================

  string  faults [$];

  function automatic int longest_chain(input string path);
    int     file;
    int     line_number = 0;
    int     chains = 0;
    int     longest = 0;
    string  line;
    int     index;
    int     flops;
    string  clock;
    string  first;
    string  last;
    string  extra;

    file = $fopen(path, "r");
    if (file == 0) begin
      faults.push_back($sformatf("chain report %s cannot be read", path));
      return 0;
    end

    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line_number == 1 && line.substr(0, 4) == "chain") continue;
      if ($sscanf(line, "%s", extra) < 1) continue;
      if ($sscanf(line, "%d %s %d %s %s %s", index, clock, flops, first, last, extra) != 5 || flops < 1) begin
        faults.push_back($sformatf("chain report line %0d unreadable", line_number));
        continue;
      end
      chains++;
      if (flops > longest) longest = flops;
    end
    $fclose(file);

    if (chains != CHAINS) faults.push_back($sformatf("chain report lists %0d chains, not %0d", chains, CHAINS));
    return longest;
  endfunction

  // =============================================================================
  // Shift data
  // =============================================================================

  // Xorshift, so that the pattern depends on the seed alone and not on the
  // simulator's generator
  int unsigned random_state;

  function automatic logic next_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[0];
  endfunction

  // =============================================================================
  // Sequence
  // =============================================================================

  int                 cycles;
  int                 reset_cycles;
  int                 idle_cycles;
  int                 late_cycles;
  logic [CHAINS-1:0]  pattern [$];

  // One round: shift, the mode change inside the core reset, and idle cycles
  // in func mode. The second round shifts the complement of the first, so
  // that every port is left open by one of the two shifts.
  task automatic run_round(input int number);
    logic [CHAINS-1:0] bits;

    @(negedge clk);
    scan_mode = 1'b1;
    scan_en = 1'b1;

    // Shift
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (number == 0) begin
        for (int chain = 0; chain < CHAINS; chain++) bits[chain] = next_bit();
        pattern.push_back(bits);
      end
      scan_in = number == 0 ? pattern[cycle] : ~pattern[cycle];
      @(negedge clk);
    end

    // Mode change
    // The reset falls while scan_en is still high. A func-mode edge before
    // it would let the shifted core state access one port of a macro while
    // the other is held open. With scan_mode high the core reset follows
    // rst_n at once, and it stays low for the two cycles of the mode change
    // and for reset_cycles cycles in func mode. late_cycles moves the fall
    // of rst_n that many cycles after the fall of scan_en, which the chip
    // must never do.
    if (reset_cycles > 0 && late_cycles == 0) rst_n = 1'b0;
    @(negedge clk);
    round = number;
    -> shift_done;
    scan_en = 1'b0;
    repeat (late_cycles) @(negedge clk);
    if (reset_cycles > 0) rst_n = 1'b0;
    @(negedge clk);
    scan_mode = 1'b0;
    scan_in = '0;
    repeat (reset_cycles) @(negedge clk);
    rst_n = 1'b1;

    // Idle
    repeat (idle_cycles) @(negedge clk);
    -> idle_done;
  endtask

  initial begin
    string  report;
    int     seed;

    cycles = 0;
    if (!$value$plusargs("chains=%s", report)) faults.push_back("no +chains=REPORT");
    else cycles = longest_chain(report) + MARGIN;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 8;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 50;
    if (!$value$plusargs("late_cycles=%d", late_cycles)) late_cycles = 0;
    random_state = seed == 0 ? 32'h1 : seed;

    if (faults.size() == 0) begin
      $display("shift %0d cycles  seed %0d  reset %0d cycles  late %0d cycles  idle %0d cycles  %0d rounds",
               cycles, seed, reset_cycles, late_cycles, idle_cycles, ROUNDS);
      for (int number = 0; number < ROUNDS; number++) run_round(number);
      -> run_done;
      #1;

      // Results
      foreach (summary[line]) $display("%s", summary[line]);
      if (macros != MACROS) faults.push_back($sformatf("%0d SRAM macros, not %0d", macros, MACROS));
      if (silent.size() > 0)
        faults.push_back($sformatf("port check idle (%0d): %s", silent.size(), joined(silent, 4)));
      if (unknown_after_shift.size() > 0)
        faults.push_back($sformatf("ports unknown after shift (%0d): %s", unknown_after_shift.size(),
                                   joined(unknown_after_shift, 4)));
      if (never_open.size() > 0)
        faults.push_back($sformatf("ports never open after shift (%0d): %s", never_open.size(), joined(never_open, 4)));
      if (open_after_idle.size() > 0)
        faults.push_back($sformatf("ports open after the idle cycles (%0d): %s", open_after_idle.size(),
                                   joined(open_after_idle, 4)));
      if (tripped.size() > 0)
        faults.push_front($sformatf("SRAM port rule errors (%0d): %s", tripped.size(), joined(tripped, 8)));
    end

    if (faults.size() == 0) begin
      $display("SCAN RESET PASS");
    end else begin
      $display("SCAN RESET FAIL %s", joined(faults));
      $fatal(1, "core reset after scan shift failed");
    end
    $finish;
  end

endmodule
