# ------------------------------------------------------------------------------
# mci.toml    Sign-off configuration of the interpolator
# ------------------------------------------------------------------------------

include = "signoff/mci.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------------------
# Built views
# ------------------------------------------------------------------------------

[files]
synth = "build/synth/mci.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Total power of release 1.1 on the sign-off workload at tt
[[goal]]
figure = "power_mw"
max    = 240.0

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mci_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mci_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's own model prints every access, which floods the bench log. The
# port-control model beside it checks the macro's port rule in every run.
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v", "tests/sram_ports/mci_sram_port_check.sv"]
lef   = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The SRAM Liberty limits address and mask slew to 0.04 ns, which no cell
# meets; the SDC's design limit holds these pins
[[timing.macro_pin]]
name   = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM view's 0.04 ns slew limit lies beyond every cell of the kit"

# ------------------------------------------------------------------------------
# Scan and constant outputs
# ------------------------------------------------------------------------------

# The scan inputs carry no data in func, but they are timed there with the AXI
# ports' budget so that each chain's first SCD pin keeps its checks
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 4.7]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains by place"

[[allow]]
what   = "constant_output"
names  = ["m_axi_arlen[1]", "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]",
          "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
          "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]"]
reason = "bursts are one or two beats and addresses are 32-byte aligned"

[[allow]]
what   = "unread_input"
names  = ["m_axi_rlast"]
reason = "the burst queue knows each burst's length, so beats are counted and the last-beat flag is not needed"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide and word aligned, so the byte address bits are ignored"

# ------------------------------------------------------------------------------
# Clock and reset crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes  = ["func"]
reason = "asynchronous core reset, asserted at once and released through a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset.first_stage", "u_apb_reset.second_stage"]
modes  = ["func"]
reason = "asynchronous APB reset, asserted at once and released through a two-flop synchronizer on pclk"

[[crossing]]
scheme = "reset"
from   = ["u_registers.core_alive"]
modes  = ["func"]
reason = "the core's reset level, taken on pclk by its own two-flop synchronizer with the APB reset as clear"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.start_request", "u_registers.start_ack", "u_registers.core_running",
          "u_registers.done_request", "u_registers.done_ack"]
reason = "four-phase start and done handshakes and the running level, one bit each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.prev_base", "u_registers.next_base", "u_registers.pitch", "u_registers.tiles",
          "u_registers.rows", "u_registers.phase", "u_registers.conf_low", "u_registers.conf_slope",
          "u_registers.class3_fallback"]
reason = "frame configuration, whose writes are refused while a START request waits, taken on clk only by the start that follows the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.core_axi_errors", "u_registers.core_class3_records",
          "u_registers.core_latency_least", "u_registers.core_latency_greatest"]
reason = "counter snapshot held while the done request stands, taken on pclk only when the synchronized done request arrives"
