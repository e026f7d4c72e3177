// -----------------------------------------------------------------------------
// mci_xcheck_tb.sv    Four-state check of control outputs after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps
module mci_xcheck_tb;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_arvalid;
  logic         m_axi_rready;
  logic         vec_ready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic [15:0]  scan_out;
  int           failures = 0;

  always #4.7165 clk = ~clk;
  always #12.5 pclk = ~pclk;

  mci dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b1),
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
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // In a netlist scan_out is each chain's last flop, which has no reset, so
  // +scan_data leaves it out
  bit scan_data;
  initial scan_data = $test$plusargs("scan_data");

  // Control outputs
  // Payload outputs (address, length, data) are judged only under their
  // valid, as the protocols allow, so they are left out here.
  task automatic check(input string when);
    logic [9:0] control;
    control = {m_axi_arvalid, m_axi_rready, vec_ready, m_axis_tvalid, m_axis_tlast,
               m_axis_tuser, apb_pready, apb_pslverr, irq, scan_data ? 1'b0 : ^scan_out};
    if ($isunknown(control)) begin
      $display("XCHECK FAIL %s: arvalid %b rready %b vec_ready %b tvalid %b tlast %b tuser %b pready %b pslverr %b irq %b scan_out %h",
               when, m_axi_arvalid, m_axi_rready, vec_ready, m_axis_tvalid, m_axis_tlast,
               m_axis_tuser, apb_pready, apb_pslverr, irq, scan_out);
      failures++;
    end
  endtask

  task automatic watch(input string when, input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      check(when);
    end
  endtask

  initial begin
    // Both resets
    repeat (2) @(negedge pclk);
    watch("during both resets", 4);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (2) @(negedge pclk);
    watch("after both resets", 40);

    // Core reset alone
    rst_n = 1'b0;
    watch("during rst_n", 6);
    rst_n = 1'b1;
    watch("after rst_n", 20);

    // APB reset alone
    presetn = 1'b0;
    watch("during presetn", 6);
    presetn = 1'b1;
    watch("after presetn", 20);

    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d samples with unknown control outputs", failures);
    end
    $finish;
  end

endmodule
