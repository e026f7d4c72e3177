// -----------------------------------------------------------------------------
// mci_shift_entry_tb.sv    Scan shift entered in mid-frame, ports checked
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// =============================================================================
// Results of the port checks
// =============================================================================

package mci_shift_entry_pkg;

  event   count_open;
  event   idle_done;
  event   run_done;
  int     macros = 0;
  string  open_ports [$];
  string  open_after_idle [$];
  string  tripped [$];
  string  silent [$];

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

// The probe reads the port check bound to the same macro, so a build without
// the port check fails to elaborate instead of passing.
module mci_shift_entry_probe;

  import mci_shift_entry_pkg::*;

  string  macro_name;

  // Name between the DUT scope and the probe's own
  initial begin
    string  path;
    int     first;
    int     last;

    path = $sformatf("%m");
    first = 0;
    while (first + 4 < path.len() && path.substr(first, first + 3) != "dut.") first++;
    last = first;
    while (last + 20 < path.len() && path.substr(last, last + 19) != ".u_shift_entry_probe") last++;
    macro_name = path.substr(first + 4, last - 1);
    macros++;
  end

  always @(count_open)
    for (int port = 0; port < 2; port++)
      if (u_port_check.select_state[port].name() == "OPEN")
        open_ports.push_back($sformatf("%s port %0d", macro_name, port));

  always @(idle_done)
    for (int port = 0; port < 2; port++)
      if (u_port_check.select_state[port].name() != "CLOSED")
        open_after_idle.push_back($sformatf("%s port %0d", macro_name, port));

  always @(run_done)
    for (int port = 0; port < 2; port++) begin
      for (int rule = 1; rule <= 2; rule++)
        if (u_port_check.reported[rule][port])
          tripped.push_back($sformatf("%s port %0d rule %0d", macro_name, port, rule));
      if (u_port_check.last_rise[port] == 0.0)
        silent.push_back($sformatf("%s port %0d saw no edge", macro_name, port));
    end

endmodule

bind sky130_sram_1kbyte_1rw1r_32x256_8 mci_shift_entry_probe u_shift_entry_probe ();

// =============================================================================
// Bench
// =============================================================================

module mci_shift_entry_tb;

  import mci_shift_entry_pkg::*;

  localparam real SHIFT_NS    = 40.0;
  localparam real PCLK_NS     = 25.0;
  localparam int  MACROS      = 14;
  localparam int  LATENCY     = 12;
  localparam real WATCHDOG_NS = 200000.0;

  localparam logic [11:0] CONTROL    = 12'h000;
  localparam logic [11:0] STATUS     = 12'h004;
  localparam logic [11:0] PREV_BASE  = 12'h010;
  localparam logic [11:0] NEXT_BASE  = 12'h014;
  localparam logic [11:0] PITCH      = 12'h018;
  localparam logic [11:0] SIZE       = 12'h01C;
  localparam logic [11:0] PHASE      = 12'h020;
  localparam logic [11:0] CONFIDENCE = 12'h024;

  // Four tiles by four rows, 128 blocks
  localparam int          BLOCKS     = 128;
  localparam logic [31:0] FRAME_SIZE = 32'h0000_0404;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real   period_ns = 9.433;
  real   clk_high_ns;
  real   clk_low_ns;
  real   pclk_half_ns = PCLK_NS / 2.0;
  logic  clk = 1'b0;
  logic  pclk = 1'b0;

  task automatic set_core_clock(input real period);
    clk_high_ns = $floor(period * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period - clk_high_ns;
  endtask

  // Each phase takes the half period in force when it begins, so a change
  // made while the clock is high shows from the next low phase on.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 9.433;
    set_core_clock(period_ns);
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #7.3;
    forever begin
      pclk = 1'b1;
      #(pclk_half_ns) pclk = 1'b0;
      #(pclk_half_ns);
    end
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  logic          rst_n = 1'b1;
  logic          presetn = 1'b1;
  logic          scan_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;

  wire  [31:0]   m_axi_araddr;
  wire  [7:0]    m_axi_arlen;
  wire           m_axi_arvalid;
  logic [255:0]  m_axi_rdata = '0;
  logic          m_axi_rlast = 1'b0;
  logic          m_axi_rvalid = 1'b0;
  wire           m_axi_rready;

  logic          vec_valid = 1'b0;
  wire           vec_ready;
  logic [31:0]   vec_data = '0;
  logic          vec_sof = 1'b0;

  wire  [63:0]   m_axis_tdata;
  wire           m_axis_tvalid;
  wire           m_axis_tlast;
  wire           m_axis_tuser;

  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;
  wire           irq;

  mci dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b1),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .vec_valid     (vec_valid),
    .vec_ready     (vec_ready),
    .vec_data      (vec_data),
    .vec_sof       (vec_sof),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Neighbours
  // ===========================================================================

  // The neighbours drive on the falling edge. Every output of the block comes
  // from a flop, so a ready seen there holds through the next rising edge,
  // and a beat or record offered with it is taken at that edge.
  longint  cycle = 0;
  int      beats_out = 0;

  // Memory
  // Every burst is taken at once and answered LATENCY cycles later with
  // random data.
  longint  burst_due [$];
  int      burst_beats [$];
  int      beat = 0;
  bit      beat_taken = 0;

  always @(negedge clk) begin
    cycle++;
    if (!rst_n) begin
      burst_due.delete();
      burst_beats.delete();
      beat = 0;
      beat_taken = 0;
      m_axi_rvalid = 1'b0;
      m_axi_rlast = 1'b0;
    end else begin
      if (beat_taken) begin
        beat++;
        if (beat == burst_beats[0]) begin
          burst_due.pop_front();
          burst_beats.pop_front();
          beat = 0;
        end
        for (int word = 0; word < 8; word++) m_axi_rdata[32 * word +: 32] = $urandom();
      end

      if (m_axi_arvalid) begin
        burst_due.push_back(cycle + LATENCY);
        burst_beats.push_back(int'(m_axi_arlen) + 1);
      end

      m_axi_rvalid = burst_due.size() > 0 && burst_due[0] <= cycle;
      m_axi_rlast = m_axi_rvalid && beat == burst_beats[0] - 1;
      beat_taken = m_axi_rvalid && m_axi_rready;
    end
  end

  // Estimator
  // Short random vectors of classes 0 to 2, the first record marked
  bit  frame_open = 0;
  int  records = 0;
  bit  record_taken = 0;

  function automatic logic [31:0] random_record();
    logic [11:0] vx = 12'($signed($urandom_range(0, 63)) - 32);
    logic [11:0] vy = 12'($signed($urandom_range(0, 15)) - 8);
    return {2'($urandom_range(0, 2)), 6'($urandom_range(0, 63)), vy, vx};
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      frame_open = 0;
      record_taken = 0;
      vec_valid = 1'b0;
    end else begin
      if (record_taken) begin
        records++;
        vec_data = random_record();
      end
      vec_valid = frame_open && records < BLOCKS;
      vec_sof = records == 0;
      record_taken = vec_valid && vec_ready;
    end
  end

  // Display, always ready
  always @(negedge clk)
    if (rst_n && m_axis_tvalid) beats_out++;

  // ===========================================================================
  // APB manager
  // ===========================================================================

  string  faults [$];

  // Signals change 1 ns after the pclk edge, as in the top-level testbench,
  // because the simulator lets a flop see a value driven at the edge that
  // resumed the driving process.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits = 0;

    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1 apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready) break;
      waits++;
      if (waits > 200) begin
        faults.push_back($sformatf("apb_pready stays low at offset %03h", address));
        break;
      end
    end
    rdata = apb_prdata;
    if (apb_pslverr) faults.push_back($sformatf("access to offset %03h refused", address));
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    apb_access(1'b1, address, value, rdata);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    apb_access(1'b0, address, '0, value);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  int      entry_beats;
  int      shift_cycles;
  int      reset_cycles;
  int      idle_cycles;
  real     pause_ns;
  realtime entry_time;
  realtime last_fast_edge;
  realtime first_slow_edge;
  int      open_at_entry;

  task automatic wait_core_clock(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Names of the ports that the rising edge just passed left open
  task automatic sample_open_ports();
    open_ports.delete();
    #0.01;
    -> count_open;
    #0.01;
  endtask

  task automatic power_up();
    logic [31:0] status;

    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (8) @(posedge pclk);
    #3.1 presetn = 1'b1;
    repeat (4) @(posedge clk);
    #2.3 rst_n = 1'b1;
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_register(STATUS, status);
      if (!status[2]) return;
    end
    faults.push_back("STATUS.CORE_RESET stays 1 after power-up");
  endtask

  task automatic start_frame();
    write_register(PREV_BASE, 32'h1000_0000);
    write_register(NEXT_BASE, 32'h1010_0000);
    write_register(PITCH, 32'h0000_0400);
    write_register(SIZE, FRAME_SIZE);
    write_register(PHASE, 32'd3);
    write_register(CONFIDENCE, 32'h0000_0110);
    frame_open = 1;
    write_register(CONTROL, 32'd1);
  endtask

  // Shift entry in mid-frame
  // scan_mode and scan_en rise together inside a clock cycle, two more edges
  // come at the functional period, and the core clock then slows to the
  // shift period while it is high.
  task automatic enter_shift();
    for (int wait_cycles = 0; beats_out < entry_beats && wait_cycles < 40 * BLOCKS; wait_cycles++)
      @(negedge clk);
    if (beats_out < entry_beats) begin
      faults.push_back($sformatf("%0d output beats before the shift entry, expected %0d", beats_out, entry_beats));
      return;
    end

    @(posedge clk);
    #(period_ns * 0.4);
    entry_time = $realtime;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    @(posedge clk);
    @(posedge clk);
    last_fast_edge = $realtime;
    set_core_clock(SHIFT_NS);
    pclk_half_ns = SHIFT_NS / 2.0;
    sample_open_ports();
    open_at_entry = open_ports.size();
    @(posedge clk);
    first_slow_edge = $realtime;
    $display("shift entry at %.3f ns in block %0d, last edge at %.3f ns, next at %.3f ns, %0d ports open: %s",
             entry_time, beats_out / 16, last_fast_edge, first_slow_edge, open_at_entry, joined(open_ports, 4));
  endtask

  // A held clock with a port open, which rule 1 must report
  task automatic hold_clock();
    realtime held_edge;

    for (int attempt = 0; attempt < shift_cycles; attempt++) begin
      @(posedge clk);
      held_edge = $realtime;
      sample_open_ports();
      if (open_ports.size() > 0) begin
        $display("clock held low for %.1f ns after the edge at %.3f ns, %0d ports open: %s",
                 pause_ns, held_edge, open_ports.size(), joined(open_ports, 4));
        clk_low_ns = SHIFT_NS / 2.0 + pause_ns;
        @(posedge clk);
        set_core_clock(SHIFT_NS);
        return;
      end
    end
    faults.push_back("no port open in shift to hold the clock on");
  endtask

  // Shift, then the core reset with scan_en still high, the mode change and
  // the functional clock back inside the reset
  task automatic shift_and_reset();
    for (int shift = 0; shift < shift_cycles; shift++) begin
      @(negedge clk);
      scan_in = 16'($urandom());
      if (pause_ns > 0.0 && shift == shift_cycles / 2) hold_clock();
    end

    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    scan_en = 1'b0;
    @(negedge clk);
    scan_mode = 1'b0;
    scan_in = '0;
    wait_core_clock(reset_cycles);
    set_core_clock(period_ns);
    pclk_half_ns = PCLK_NS / 2.0;
    wait_core_clock(reset_cycles);
    rst_n = 1'b1;
    wait_core_clock(idle_cycles);
    -> idle_done;
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    #(WATCHDOG_NS);
    $display("SHIFT ENTRY FAIL no verdict by %.0f ns", $realtime);
    $fatal(1, "watchdog");
  end

  initial begin
    logic [31:0] status;

    if (!$value$plusargs("entry_beats=%d", entry_beats)) entry_beats = 40;
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) shift_cycles = 64;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 8;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 50;
    if (!$value$plusargs("pause_ns=%f", pause_ns)) pause_ns = 0.0;
    $display("core clock %.3f ns, shift %.1f ns  entry after %0d beats  shift %0d cycles  reset %0d+%0d cycles  idle %0d cycles%s",
             period_ns, SHIFT_NS, entry_beats, shift_cycles, reset_cycles, reset_cycles, idle_cycles,
             pause_ns > 0.0 ? $sformatf("  hold %.1f ns", pause_ns) : "");

    power_up();
    start_frame();
    enter_shift();
    if (faults.size() == 0) shift_and_reset();

    if (faults.size() == 0) begin
      read_register(STATUS, status);
      if (status[2:0] != 3'b000)
        faults.push_back($sformatf("STATUS reads BUSY %0d DONE %0d CORE_RESET %0d after the core reset",
                                   status[0], status[1], status[2]));
    end

    // Results
    -> run_done;
    #1;
    if (macros != MACROS) faults.push_back($sformatf("%0d SRAM macros, not %0d", macros, MACROS));
    if (faults.size() == 0 && open_at_entry == 0)
      faults.push_back("no port open at the last edge before the shift clock");
    if (silent.size() > 0)
      faults.push_back($sformatf("port check idle (%0d): %s", silent.size(), joined(silent, 4)));
    if (open_after_idle.size() > 0)
      faults.push_back($sformatf("ports open after the idle cycles (%0d): %s", open_after_idle.size(),
                                 joined(open_after_idle, 4)));
    if (tripped.size() > 0)
      faults.push_front($sformatf("SRAM port rule errors (%0d): %s", tripped.size(), joined(tripped, 8)));

    if (faults.size() == 0) begin
      $display("SHIFT ENTRY PASS");
    end else begin
      $display("SHIFT ENTRY FAIL %s", joined(faults));
      $fatal(1, "scan shift entry failed");
    end
    $finish;
  end

endmodule
