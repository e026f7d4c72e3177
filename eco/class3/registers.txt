# -----------------------------------------------------------------------------
# registers.txt    Registers whose next state the class 3 patch changes
# -----------------------------------------------------------------------------

# Register (netlist name, * for any text)          Kind     Sibling for place, clock and chain
u_registers.class3_fallback$_DFFE_PP_              new      u_registers.conf_low[0]$_DFFE_PP_
u_registers.cfg_class3_fallback$_DFFE_PP_          new      u_registers.cfg_conf_low[0]$_DFFE_PP_

# CONFIDENCE writes with bit 12 set are now taken
u_registers.conf_low[*]$_DFFE_PP_                  changed
u_registers.conf_slope[*]$_DFFE_PP_                changed
u_registers.apb_pslverr$_DFF_PP0_                  changed

# Read-back of bit 12
u_registers.apb_prdata[12]$_DFF_PP0_               changed

# Weight 0 for class 3 blocks while the bit is set
u_stager.mix_weight[*]$_DFF_P_                     changed
