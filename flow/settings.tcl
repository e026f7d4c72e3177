# -----------------------------------------------------------------------------
# settings.tcl    Layout settings of the interpolator, by stage
# -----------------------------------------------------------------------------

# Names in capitals are the OpenROAD flow's own variables

set DESIGN_NAME          mci
set PLATFORM_DIR         $::env(FLOW_HOME)/platforms/sky130hd
set threads              $::env(THREADS)

# =============================================================================
# Corners
# =============================================================================

set corners              {ss ff}
set corner_files         {ss ss_100C_1v60  ff ff_n40C_1v95}
set setup_corner         ss

# Cells that repair and the tree must not use: probes, and low-power cells
# that need a second supply
set dont_use_cells       {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

# =============================================================================
# Floorplan
# =============================================================================

set PLACE_SITE           unithd
set TAP_CELL_NAME        sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance         14
set sram_master          sky130_sram_1kbyte_1rw1r_32x256_8

# Outline frozen with the RTL, in um, with a 10 um margin around the core
set DIE_AREA             {0 0 3194.92 2005.60}
set CORE_AREA            {10 10 3184.92 1995.60}
set CORE_ASPECT_RATIO    1.6
set MACRO_PLACE_HALO     {10.0 10.0}

# Start utilization of cells, taps and macros with halos, in percent, and the
# drift in points that the floorplan accepts from the netlist
set CORE_UTILIZATION     58
set utilization_drift    1.0

# Channels between macros, and strips between the end macros and the core edge
set channel_least        40.0
set channel_most         60.0
set edge_strip           30.0

# Rows between a halo and the core edge get taps only from 14 um on
set row_min_width        15.0

# Port register channels along the north and south edges
set north_channel        70.0
set south_channel        70.0

# Macro top edges 0.8 um above a multiple of 6.9 um
set macro_grid           6.9
set macro_grid_offset    0.8

# =============================================================================
# Power grid
# =============================================================================

set rail_width           0.48
set strap_width          1.6
set met4_pitch           27.14
set met4_offset          13.57
set met5_pitch           27.2
set met5_offset          13.6
set supply_pin_length    4.0

# =============================================================================
# Placement and routing layers
# =============================================================================

set PLACE_DENSITY        0.50

# Seed of the global placement. The clk tree that the tree builder makes on
# a placement moves by up to 0.8 ns of insertion between placements of one
# netlist that differ only in their seed. On release 1.4's netlist seeds 1 to
# 6 put the latest leaf at ss between 3.74 and 4.51 ns, and only seed 3 kept
# it before release 1.0's 3.96 ns (run L1). Release 1.2 took seed 2 (run T3).
set place_seed           3
set MIN_ROUTING_LAYER    met1
set MAX_ROUTING_LAYER    met4
set MIN_CLK_ROUTING_LAYER met3

# =============================================================================
# Scan
# =============================================================================

set scan_chains          16
set scan_pclk_chain      15
set scan_enable_fanout   24
set scan_enable_buffer   sky130_fd_sc_hd__buf_8
set scan_lane_width      120.0

# =============================================================================
# Clock tree
# =============================================================================

# Leaves: a copy of a clock gate, or a leaf buffer, for each cluster of at
# most this many flops within this span (width and height together, um).
# Sign-off holds the clock pins' slew to 150 ps at tt, and an sdlclkp_4 or
# clkbuf_4 meets that with 0.035 pF, about eight flops and their wire.
set clock_leaf_cluster   8
set clock_leaf_span      60.0
set clock_leaf_buffer    sky130_fd_sc_hd__clkbuf_4

set cts_root_buffer      sky130_fd_sc_hd__clkbuf_16
set cts_buffers          {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_cluster_size     24
set cts_cluster_diameter 100

# Skew bound of the routed clk tree over its flops and SRAM clock pins
set clock_skew_limit     0.25

# Leaves early after the tree: two leaves of one gate, or two leaf buffers of
# free flops, within clock_merge_span (um) are merged into one while the
# merged leaf's load (pF) stays within clock_merge_load and its arrival at
# ss stays clock_merge_margin (ns) ahead of the latest leaf
set clock_merge_span     160.0
set clock_merge_load     0.035
set clock_merge_margin   0.05
set clock_flop_pin_load  0.0018
set clock_wire_load      0.00018

# Sizes that routed leaves are levelled with, and the slew at ss that their
# clock pins are held to (150 ps at tt, with margin)
set clock_leaf_sizes     {{sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
                          {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
                           sky130_fd_sc_hd__clkbuf_16}}
set clock_leaf_slew      0.21
set clock_tree_slew      0.35

# Delay cell for early leaves of the routed tree and its delay at ss, the
# distance below the latest leaf that is left as it is, the passes, and the
# most tree buffers made larger to bring the latest leaf forward
set clock_delay_cell     sky130_fd_sc_hd__clkbuf_1
set clock_delay          0.24
set clock_level_tolerance 0.03
set clock_level_passes   3
set clock_latest_steps   24

# Slew and load limits keep this share in hand, in percent, since sign-off
# extracts the slow corner with larger capacitance than the flow's rules
set design_margin        10

# Hold is repaired with this margin at every corner, and setup with the next.
# On one layout the flow's hold at ff read up to 0.105 ns better than
# sign-off's at the same endpoints, 0.06 ns for 99% of those under 0.25 ns,
# and still up to 0.076 ns with the kit's minimum rules, so 0.08 stays.
set hold_margin          0.08
set setup_margin         0.05

# The last routed repair keeps this much setup in hand at ss. Sign-off read
# 0.20 ns less than the flow on a fill-data path of 16 cells and long wires
# (run R6: -0.146 against the flow's +0.056 ns), from its slower clock and
# wires at ss.
set eco_setup_margin     0.30

# =============================================================================
# Routing
# =============================================================================

# Share of each layer's tracks that global routing leaves to detailed routing
set layer_adjustments    {met1 0.45 met2 0.35 met3 0.15 met4 0.15}
set antenna_diode        sky130_fd_sc_hd__diode_2
set antenna_margin       30
set route_threads        $threads

# =============================================================================
# Fill
# =============================================================================

set fill_cells           {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2
                          sky130_fd_sc_hd__fill_1}
