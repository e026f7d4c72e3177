# -----------------------------------------------------------------------------
# mci_shift.sdc    Scan shift mode constraints of the interpolator
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -setup 0.75 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

# =============================================================================
# Mode
# =============================================================================

# Shift mode: the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_mode]

# Shift mode: every flop loads SCD and the clock gates are open
set_case_analysis 1 [get_ports scan_en]

# Shift mode: the core reset is held inactive by the tester
set_case_analysis 1 [get_ports rst_n]

# Shift mode: the APB reset is held inactive by the tester
set_case_analysis 1 [get_ports presetn]

# =============================================================================
# Drivers, loads and derates
# =============================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load         0.020 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# The SRAM Liberty limits address and mask slew to 0.04 ns, which no cell
# meets. Those pins are held to this design limit instead, which stays under
# the cells' own 1.5 ns.
set_max_transition 1.0 [current_design]

# =============================================================================
# clk: chains 0 to 14 and the functional ports
# =============================================================================

set core [at_mean_arrival clk]

set core_chains  {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_inputs  [get_ports [concat {m_axi_arready m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid
                                     vec_valid vec_data* vec_sof m_axis_tready rst_n scan_mode scan_en} \
                                    [lmap chain $core_chains { format {scan_in[%d]} $chain }]]]
set core_outputs [get_ports [concat {m_axi_araddr* m_axi_arlen* m_axi_arvalid m_axi_rready vec_ready
                                     m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser} \
                                    [lmap chain $core_chains { format {scan_out[%d]} $chain }]]]
set_input_delay  {*}$core -max 10.0 $core_inputs
set_input_delay  {*}$core -min 0.0  $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0  $core_outputs

# =============================================================================
# pclk: chain 15 and the APB port
# =============================================================================

set apb [at_mean_arrival pclk]

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* presetn scan_in[15]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq scan_out[15]}]
set_input_delay  {*}$apb -max 10.0 $apb_inputs
set_input_delay  {*}$apb -min 0.0  $apb_inputs
set_output_delay {*}$apb -max 10.0 $apb_outputs
set_output_delay {*}$apb -min 0.0  $apb_outputs

# =============================================================================
# Clock crossings
# =============================================================================

# clk and pclk stay asynchronous in shift. No chain mixes them, and what
# crosses functionally is synchronized, so crossings keep a bound of one
# shift period and no hold check.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
