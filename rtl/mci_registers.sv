// -----------------------------------------------------------------------------
// mci_registers.sv    APB registers and frame handshakes
// -----------------------------------------------------------------------------

module mci_registers (
  // APB port
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // Byte lanes are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // Core side
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        frame_start,
  input  logic        frame_done,
  output logic [31:5] cfg_prev_base,
  output logic [31:5] cfg_next_base,
  output logic [15:5] cfg_pitch,
  output logic [4:0]  cfg_tiles,
  output logic [7:0]  cfg_rows,
  output logic [3:0]  cfg_phase,
  output logic [5:0]  cfg_conf_low,
  output logic [1:0]  cfg_conf_slope,
  output logic        cfg_class3_fallback,
  input  logic [15:0] axi_error_count,
  input  logic [15:0] class3_count,
  input  logic [7:0]  latency_min,
  input  logic [7:0]  latency_max
);

  // ---------------------------------------------------------------------------
  // Register offsets
  // ---------------------------------------------------------------------------

  localparam logic [11:0] CONTROL      = 12'h000;
  localparam logic [11:0] STATUS       = 12'h004;
  localparam logic [11:0] IRQ_ENABLE   = 12'h008;
  localparam logic [11:0] PREV_BASE    = 12'h010;
  localparam logic [11:0] NEXT_BASE    = 12'h014;
  localparam logic [11:0] PITCH        = 12'h018;
  localparam logic [11:0] SIZE         = 12'h01c;
  localparam logic [11:0] PHASE        = 12'h020;
  localparam logic [11:0] CONFIDENCE   = 12'h024;
  localparam logic [11:0] AXI_ERRORS   = 12'h030;
  localparam logic [11:0] CLASS3_COUNT = 12'h034;
  localparam logic [11:0] LATENCY      = 12'h038;

  // ---------------------------------------------------------------------------
  // Crossings
  // ---------------------------------------------------------------------------

  logic start_request;
  logic start_request_seen;
  logic start_ack;
  logic start_ack_seen;
  logic core_running;
  logic running_seen;
  logic done_request;
  logic done_request_seen;
  logic done_ack;
  logic done_ack_seen;
  logic core_alive;
  logic core_out_of_reset;

  // Counters held under the done request
  logic [15:0] core_axi_errors;
  logic [15:0] core_class3_records;
  logic [7:0]  core_latency_least;
  logic [7:0]  core_latency_greatest;

  mci_sync u_start_request_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (start_request),
    .data_out (start_request_seen)
  );

  mci_sync u_done_ack_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (done_ack),
    .data_out (done_ack_seen)
  );

  mci_sync u_start_ack_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .data_in  (start_ack),
    .data_out (start_ack_seen)
  );

  mci_sync u_running_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .data_in  (core_running),
    .data_out (running_seen)
  );

  mci_sync u_done_request_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .data_in  (done_request),
    .data_out (done_request_seen)
  );

  mci_sync u_core_reset_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .data_in  (core_alive),
    .data_out (core_out_of_reset)
  );

  // ---------------------------------------------------------------------------
  // Ready after reset
  // ---------------------------------------------------------------------------

  // Ready stays low for four cycles after the reset so that the synchronized
  // core state has arrived before the first transfer reads BUSY.
  logic [1:0] wait_count;
  logic       ready_next;

  assign ready_next = apb_pready | (wait_count == 2'd3);

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      wait_count <= 2'd0;
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= ready_next;
      if (!apb_pready)
        wait_count <= wait_count + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer decode
  // ---------------------------------------------------------------------------

  // A transfer is decoded in the cycle before it completes, normally its setup
  // phase, so that read data and the error flag come from registers.
  logic        decode;
  logic        write_transfer;
  logic        hit_control;
  logic        hit_status;
  logic        hit_irq_enable;
  logic        hit_prev_base;
  logic        hit_next_base;
  logic        hit_pitch;
  logic        hit_size;
  logic        hit_phase;
  logic        hit_confidence;
  logic        hit_config;
  logic        hit_counter;
  logic        listed;
  logic        field_ok;
  logic        start_write;
  logic        start_blocked;
  logic        refused;
  logic        accepted;
  logic [31:0] read_value;

  assign decode         = apb_psel & ~(apb_penable & apb_pready) & ready_next;
  assign write_transfer = decode & apb_pwrite;
  assign hit_control    = apb_paddr[11:2] == CONTROL[11:2];
  assign hit_status     = apb_paddr[11:2] == STATUS[11:2];
  assign hit_irq_enable = apb_paddr[11:2] == IRQ_ENABLE[11:2];
  assign hit_prev_base  = apb_paddr[11:2] == PREV_BASE[11:2];
  assign hit_next_base  = apb_paddr[11:2] == NEXT_BASE[11:2];
  assign hit_pitch      = apb_paddr[11:2] == PITCH[11:2];
  assign hit_size       = apb_paddr[11:2] == SIZE[11:2];
  assign hit_phase      = apb_paddr[11:2] == PHASE[11:2];
  assign hit_confidence = apb_paddr[11:2] == CONFIDENCE[11:2];
  assign hit_config     = hit_prev_base | hit_next_base | hit_pitch | hit_size | hit_phase | hit_confidence;
  assign hit_counter    = apb_paddr[11:2] == AXI_ERRORS[11:2]
                        | apb_paddr[11:2] == CLASS3_COUNT[11:2]
                        | apb_paddr[11:2] == LATENCY[11:2];
  assign listed         = hit_control | hit_status | hit_irq_enable | hit_config | hit_counter;

  // Field rules
  always_comb begin
    field_ok = 1'b1;
    if (hit_prev_base || hit_next_base)
      field_ok = apb_pwdata[4:0] == 5'd0;
    else if (hit_pitch)
      field_ok = apb_pwdata[31:16] == 16'd0 && apb_pwdata[4:0] == 5'd0;
    else if (hit_size)
      field_ok = apb_pwdata[31:16] == 16'd0 && apb_pwdata[7:5] == 3'd0
              && apb_pwdata[4:0] >= 5'd1 && apb_pwdata[4:0] <= 5'd30
              && apb_pwdata[15:8] >= 8'd1 && apb_pwdata[15:8] <= 8'd135;
    else if (hit_phase)
      field_ok = apb_pwdata[31:4] == 28'd0 && apb_pwdata[3:0] <= 4'd8;
    else if (hit_confidence)
      field_ok = apb_pwdata[31:13] == 19'd0 && apb_pwdata[11:10] == 2'd0 && apb_pwdata[7:6] == 2'd0;
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic [31:5] prev_base;
  logic [31:5] next_base;
  logic [15:5] pitch;
  logic [4:0]  tiles;
  logic [7:0]  rows;
  logic [3:0]  phase;
  logic [5:0]  conf_low;
  logic [1:0]  conf_slope;
  logic        class3_fallback;
  logic        irq_enable;
  logic        irq_enable_next;
  logic        done;
  logic        done_next;
  logic        frame_busy;
  logic        running_mask;
  logic        core_reset;
  logic        busy;
  logic        pitch_short;
  logic        start_accept;
  logic        done_clear;
  logic        done_take;
  logic [15:0] axi_errors;
  logic [15:0] class3_records;
  logic [7:0]  latency_least;
  logic [7:0]  latency_greatest;

  // BUSY runs from START to the taking of the done request. The running level
  // only matters after presetn, and it is masked from the take until it falls,
  // so that the two synchronizers' skew never shows.
  assign core_reset  = ~core_out_of_reset;
  assign busy        = (frame_busy | (running_seen & ~running_mask)) & ~core_reset;
  assign pitch_short = pitch < {4'd0, tiles, 2'd0};

  assign start_write   = hit_control & apb_pwdata[0];
  assign start_blocked = busy | core_reset | pitch_short;
  assign refused       = ~listed
                       | (apb_pwrite & hit_counter)
                       | (apb_pwrite & hit_config & (start_request | ~field_ok))
                       | (apb_pwrite & start_write & start_blocked);
  assign accepted      = write_transfer & ~refused;

  assign start_accept    = accepted & start_write;
  assign done_clear      = accepted & hit_status & apb_pwdata[1];
  assign done_take       = done_request_seen & ~done_ack;
  assign done_next       = done_take | (done & ~done_clear & ~start_accept);
  assign irq_enable_next = (accepted & hit_irq_enable) ? apb_pwdata[0] : irq_enable;

  // Configuration, kept through presetn
  always_ff @(posedge pclk) begin
    if (accepted && hit_prev_base)
      prev_base <= apb_pwdata[31:5];
    if (accepted && hit_next_base)
      next_base <= apb_pwdata[31:5];
    if (accepted && hit_pitch)
      pitch <= apb_pwdata[15:5];
    if (accepted && hit_size) begin
      tiles <= apb_pwdata[4:0];
      rows  <= apb_pwdata[15:8];
    end
    if (accepted && hit_phase)
      phase <= apb_pwdata[3:0];
    if (accepted && hit_confidence) begin
      conf_low        <= apb_pwdata[5:0];
      conf_slope      <= apb_pwdata[9:8];
      class3_fallback <= apb_pwdata[12];
    end
  end

  // Control and status
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      start_request <= 1'b0;
      frame_busy    <= 1'b0;
      running_mask  <= 1'b0;
      done_ack      <= 1'b0;
      done          <= 1'b0;
      irq_enable    <= 1'b0;
      irq           <= 1'b0;
    end else begin
      start_request <= start_accept | (start_request & ~start_ack_seen & ~core_reset);
      frame_busy    <= start_accept | (frame_busy & ~done_take & ~core_reset);
      running_mask  <= done_take | (running_mask & running_seen & ~start_accept);
      done_ack      <= done_take | (done_ack & done_request_seen);
      done          <= done_next;
      irq_enable    <= irq_enable_next;
      irq           <= done_next & irq_enable_next;
    end
  end

  // Counters of the last completed frame
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      axi_errors       <= 16'd0;
      class3_records   <= 16'd0;
      latency_least    <= 8'd0;
      latency_greatest <= 8'd0;
    end else if (done_take) begin
      axi_errors       <= core_axi_errors;
      class3_records   <= core_class3_records;
      latency_least    <= core_latency_least;
      latency_greatest <= core_latency_greatest;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data and response
  // ---------------------------------------------------------------------------

  always_comb begin
    read_value = 32'd0;
    case (apb_paddr[11:2])
      STATUS[11:2]:       read_value[2:0]   = {core_reset, done, busy};
      IRQ_ENABLE[11:2]:   read_value[0]     = irq_enable;
      PREV_BASE[11:2]:    read_value[31:5]  = prev_base;
      NEXT_BASE[11:2]:    read_value[31:5]  = next_base;
      PITCH[11:2]:        read_value[15:5]  = pitch;
      SIZE[11:2]:         read_value[15:0]  = {rows, 3'd0, tiles};
      PHASE[11:2]:        read_value[3:0]   = phase;
      CONFIDENCE[11:2]:   read_value[12:0]  = {class3_fallback, 2'd0, conf_slope, 2'd0, conf_low};
      AXI_ERRORS[11:2]:   read_value[15:0]  = axi_errors;
      CLASS3_COUNT[11:2]: read_value[15:0]  = class3_records;
      LATENCY[11:2]:      read_value[15:0]  = {latency_greatest, latency_least};
      default:            read_value        = 32'd0;
    endcase
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_prdata  <= 32'd0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_prdata  <= (decode && !apb_pwrite && !refused) ? read_value : 32'd0;
      apb_pslverr <= decode & refused;
    end
  end

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  // The request synchronizer reads low for two cycles after the core reset
  // whatever the request is, so the core arms only once it has refilled.
  // The first of the two refill flops also carries the reset level to the
  // APB side, which then crosses from a register and not from the reset net.
  logic        core_settled;
  logic        armed;
  logic        start_go;

  assign start_go = start_request_seen & armed & ~core_running;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_alive   <= 1'b0;
      core_settled <= 1'b0;
      armed        <= 1'b0;
      start_ack    <= 1'b0;
      core_running <= 1'b0;
      done_request <= 1'b0;
      frame_start  <= 1'b0;
    end else begin
      core_alive   <= 1'b1;
      core_settled <= core_alive;
      armed        <= (armed & ~start_go) | (core_settled & ~start_request_seen);
      start_ack    <= start_go | (start_ack & start_request_seen);
      core_running <= start_go | (core_running & ~(done_request & done_ack_seen));
      done_request <= frame_done | (done_request & ~done_ack_seen);
      frame_start  <= start_go;
    end
  end

  // Configuration sampled at the start, held for the frame
  always_ff @(posedge clk) begin
    if (start_go) begin
      cfg_prev_base  <= prev_base;
      cfg_next_base  <= next_base;
      cfg_pitch      <= pitch;
      cfg_tiles      <= tiles;
      cfg_rows       <= rows;
      cfg_phase      <= phase;
      cfg_conf_low   <= conf_low;
      cfg_conf_slope <= conf_slope;
      cfg_class3_fallback <= class3_fallback;
    end
  end

  // Counter snapshot
  always_ff @(posedge clk) begin
    if (frame_done) begin
      core_axi_errors       <= axi_error_count;
      core_class3_records   <= class3_count;
      core_latency_least    <= latency_min;
      core_latency_greatest <= latency_max;
    end
  end

endmodule
