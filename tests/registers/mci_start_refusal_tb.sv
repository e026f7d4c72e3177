// -----------------------------------------------------------------------------
// mci_start_refusal_tb.sv    Configuration writes just after START
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module mci_start_refusal_tb;

  localparam real PCLK_NS      = 25.0;
  localparam int  FIRST        = 2;
  localparam int  LAST         = 8;
  localparam int  REGISTERS    = 6;
  localparam real TRIAL_NS     = 4000.0;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS  = 12'h004;

  // Configuration registers with the idle value and the value written after START
  localparam logic [11:0] ADDRESS [REGISTERS] = '{12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024};
  localparam string       NAME    [REGISTERS] = '{"PREV_BASE", "NEXT_BASE", "PITCH", "SIZE", "PHASE", "CONFIDENCE"};
  localparam logic [31:0] IDLE    [REGISTERS] = '{32'h1000_0000, 32'h1010_0000, 32'h0000_0400,
                                                  32'h0000_0404, 32'h0000_0003, 32'h0000_0110};
  localparam logic [31:0] CHANGED [REGISTERS] = '{32'h1020_0000, 32'h1030_0000, 32'h0000_0800,
                                                  32'h0000_0302, 32'h0000_0005, 32'h0000_0225};

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real      period_ns = 9.433;
  real      clk_high_ns;
  logic     clk = 1'b0;
  logic     pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 9.433;
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - clk_high_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // pclk runs free at its rated period. To set its phase, one low phase is
  // stretched until a chosen time after a clk edge, which is the only
  // departure from the rated period and falls outside every trial.
  bit   align_request = 0;
  real  align_offset_ns;

  initial begin
    #7.3;
    forever begin
      pclk = 1'b1;
      #(PCLK_NS / 2.0) pclk = 1'b0;
      #(PCLK_NS / 2.0);
      if (align_request) begin
        @(posedge clk);
        #(align_offset_ns);
        align_request = 0;
      end
    end
  end

  // Returns 1 ns after the rising pclk edge placed offset ns after a clk edge
  task automatic align_pclk(input real offset);
    align_offset_ns = offset;
    align_request = 1;
    wait (!align_request);
    #1;
  endtask

  // ===========================================================================
  // Design
  // ===========================================================================

  // The memory never takes a burst and the estimator offers no record, so a
  // started frame stays busy until the core reset.
  logic          rst_n = 1'b1;
  logic          presetn = 1'b1;

  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;

  wire  [31:0]   m_axi_araddr;
  wire  [7:0]    m_axi_arlen;
  wire           m_axi_arvalid;
  wire           m_axi_rready;
  wire           vec_ready;
  wire  [63:0]   m_axis_tdata;
  wire           m_axis_tvalid;
  wire           m_axis_tlast;
  wire           m_axis_tuser;
  wire           irq;
  wire  [15:0]   scan_out;

  mci dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b0),
    .m_axi_rdata   (256'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .vec_valid     (1'b0),
    .vec_ready     (vec_ready),
    .vec_data      (32'd0),
    .vec_sof       (1'b0),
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
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // APB manager
  // ===========================================================================

  string  faults [$];

  // Entered and left 1 ns after a rising pclk edge, so that two calls in a
  // row make back-to-back transfers. Every output comes from a flop, so the
  // response is sampled at the falling edge of the access phase, clear of the
  // edge that completes it.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit refused, output realtime completed);
    bit ready;

    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1 apb_penable = 1'b1;
    for (int waits = 0; ; waits++) begin
      @(negedge pclk);
      ready = apb_pready;
      refused = apb_pslverr;
      rdata = apb_prdata;
      @(posedge pclk);
      if (ready) break;
      if (waits == 200) begin
        faults.push_back($sformatf("apb_pready stays low at offset %03h", address));
        break;
      end
    end
    completed = $realtime;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value, output bit refused);
    logic [31:0] rdata;
    realtime completed;
    apb_access(1'b1, address, value, rdata, refused, completed);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit refused;
    realtime completed;
    apb_access(1'b0, address, '0, value, refused, completed);
    if (refused) faults.push_back($sformatf("read of offset %03h refused", address));
  endtask

  // ===========================================================================
  // Trials
  // ===========================================================================

  int  refused_count [FIRST:LAST];
  int  taken_count [FIRST:LAST];
  int  trial_count [FIRST:LAST];

  // Both resets together, held 200 ns, then STATUS polled until it reads 0.
  // presetn clears the START request and BUSY, and the configuration
  // registers keep their values through it.
  task automatic return_to_idle();
    logic [31:0] status;

    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (8) @(posedge pclk);
    #3.1 presetn = 1'b1;
    @(posedge clk);
    #2.3 rst_n = 1'b1;
    @(posedge pclk);
    #1;
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_register(STATUS, status);
      if (status[2:0] == 3'b000) return;
    end
    faults.push_back($sformatf("STATUS reads %03b after the resets", status[2:0]));
  endtask

  task automatic configure();
    bit refused;
    for (int index = 0; index < REGISTERS; index++) begin
      write_register(ADDRESS[index], IDLE[index], refused);
      if (refused) faults.push_back($sformatf("%s refused while idle", NAME[index]));
    end
  endtask

  // START, then a write to one register completing distance pclk edges
  // after the START's completing edge
  task automatic run_trial(input int offset, input real offset_ns, input int distance, input int index,
                           output bit refused);
    logic [31:0] rdata;
    logic [31:0] expected;
    bit          start_refused;
    realtime     start_done;
    realtime     write_done;
    int          measured;
    string       trial;

    refused = 0;
    trial = $sformatf("offset %0d (%.3f ns) N=%0d %s", offset, offset_ns, distance, NAME[index]);
    return_to_idle();
    configure();
    read_register(ADDRESS[index], rdata);
    if (rdata !== IDLE[index])
      faults.push_back($sformatf("%s: reads %08h before START, wrote %08h", trial, rdata, IDLE[index]));

    align_pclk(offset_ns);
    apb_access(1'b1, CONTROL, 32'd1, rdata, start_refused, start_done);
    if (start_refused) begin
      faults.push_back($sformatf("%s: START refused", trial));
      return;
    end
    repeat (distance - 2) begin
      @(posedge pclk);
      #1;
    end
    apb_access(1'b1, ADDRESS[index], CHANGED[index], rdata, refused, write_done);

    measured = int'((write_done - start_done) / PCLK_NS);
    if (measured != distance)
      faults.push_back($sformatf("%s: write completed %0d pclk cycles after START", trial, measured));

    expected = refused ? IDLE[index] : CHANGED[index];
    read_register(ADDRESS[index], rdata);
    if (rdata !== expected)
      faults.push_back($sformatf("%s: %s, reads %08h, expected %08h", trial,
                                 refused ? "refused" : "taken", rdata, expected));
    read_register(STATUS, rdata);
    if (rdata[0] !== 1'b1) faults.push_back($sformatf("%s: BUSY reads 0 after START", trial));
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  int     offsets;
  int     refused_until;
  int     taken_from;
  string  outcomes [FIRST:LAST];

  initial begin
    if (!$value$plusargs("offsets=%d", offsets)) offsets = 48;
    #(TRIAL_NS * offsets * (LAST - FIRST + 1) * REGISTERS + 10000.0);
    $display("START REFUSAL FAIL no verdict by %.0f ns", $realtime);
    $fatal(1, "watchdog");
  end

  initial begin
    bit    refused;
    bit    any_refused;
    bit    any_taken;
    real   step_ns;
    string verdicts [$];

    if (!$value$plusargs("offsets=%d", offsets)) offsets = 48;
    if (!$value$plusargs("refused_until=%d", refused_until)) refused_until = 3;
    if (!$value$plusargs("taken_from=%d", taken_from)) taken_from = 5;
    step_ns = period_ns / offsets;
    $display("clk %.3f ns, pclk %.1f ns, %0d offsets of %.4f ns, %0d registers, refused up to N=%0d, taken from N=%0d",
             period_ns, PCLK_NS, offsets, step_ns, REGISTERS, refused_until, taken_from);

    // Sweep
    for (int distance = FIRST; distance <= LAST; distance++) outcomes[distance] = "";
    for (int offset = 0; offset < offsets; offset++)
      for (int distance = FIRST; distance <= LAST; distance++) begin
        any_refused = 0;
        any_taken = 0;
        for (int index = 0; index < REGISTERS; index++) begin
          run_trial(offset, offset * step_ns, distance, index, refused);
          trial_count[distance]++;
          if (refused) refused_count[distance]++;
          else taken_count[distance]++;
          any_refused |= refused;
          any_taken |= !refused;
        end
        outcomes[distance] = {outcomes[distance], any_refused ? (any_taken ? "M" : "R") : "T"};
      end

    // Table
    $display("");
    $display("distance  refused  taken  trials");
    for (int distance = FIRST; distance <= LAST; distance++)
      $display("N=%0d       %7d  %5d  %6d", distance, refused_count[distance], taken_count[distance],
               trial_count[distance]);
    $display("");
    $display("outcome by offset, first to last (R refused, T taken, M both)");
    for (int distance = FIRST; distance <= LAST; distance++)
      $display("N=%0d  %s", distance, outcomes[distance]);
    $display("");

    // Judge
    for (int distance = FIRST; distance <= LAST; distance++) begin
      if (trial_count[distance] != offsets * REGISTERS)
        verdicts.push_back($sformatf("N=%0d has %0d trials", distance, trial_count[distance]));
      if (distance <= refused_until && taken_count[distance] > 0)
        verdicts.push_back($sformatf("N=%0d taken in %0d of %0d trials", distance, taken_count[distance],
                                     trial_count[distance]));
      if (distance >= taken_from && refused_count[distance] > 0)
        verdicts.push_back($sformatf("N=%0d refused in %0d of %0d trials", distance, refused_count[distance],
                                     trial_count[distance]));
    end
    if (faults.size() > 0)
      verdicts.push_front($sformatf("%0d faults, first: %s", faults.size(), faults[0]));

    foreach (verdicts[line]) $display("%s", verdicts[line]);
    if (verdicts.size() == 0) begin
      $display("START REFUSAL PASS");
    end else begin
      $display("START REFUSAL FAIL");
      $fatal(1, "start refusal failed");
    end
    $finish;
  end

endmodule
