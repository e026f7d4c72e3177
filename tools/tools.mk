# -----------------------------------------------------------------------------
# tools.mk    Tools of the flow and their command lines
# -----------------------------------------------------------------------------

SYNTH_TOOL    := gatesyn
PNR_TOOL      := laypnr
SIM_TOOL      := poppy
EQUIV_TOOL    := eqcheck

THREADS       ?= 8

# Synthesis: tools/synth.tcl takes DESIGN_TOP, DESIGN_FILES, SYNTH_SDC,
# KIT_DIR, SYNTH_DIR and THREADS from the environment
RUN_SYNTH     = $(SYNTH_TOOL) tools/synth.tcl

# Layout: one flow script a call, OpenROAD commands only
RUN_PNR       = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# Steps of the layout tool beyond OpenROAD's commands, sourced by flow/load.tcl
FLOW_HOOKS    = tools/pnr_hooks.tcl

# Simulation of a file list against a C model
RUN_SIM       = $(SIM_TOOL) sim

# Equivalence from a job file
RUN_EQUIV     = $(EQUIV_TOOL) --config

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; \
                $(SIM_TOOL) --version; $(EQUIV_TOOL) --version

# Slow-corner Liberty (cells first) and the technology and cell LEF
KIT_LIBERTY    = $(shell cat $(KIT_DIR)/liberty_ss_100C_1v60.list)
KIT_LEF        = $(wordlist 1,2,$(shell cat $(KIT_DIR)/lef.list))

.PHONY: tool-versions synth-lane equiv-synth

tool-versions:
	@$(TOOL_VERSIONS)

# =============================================================================
# One pixel lane on its own, for its cell count
# =============================================================================

LANE_DIR       = $(SYNTH_DIR)/lane

synth-lane: $(KIT_DIR)/lef.list
	mkdir -p $(LANE_DIR)
	$(SYNTH_TOOL) --top mci_pixel_lane $(addprefix --lib ,$(KIT_LIBERTY)) $(addprefix --lef ,$(KIT_LEF)) \
	    --period 9433 --registers keep --same-polarity --threads $(THREADS) \
	    --dont-use 'sky130_fd_sc_hd__sdf*' --dont-use 'sky130_fd_sc_hd__sedf*' --dont-use 'sky130_fd_sc_hd__edf*' \
	    --stat $(LANE_DIR)/cells.rpt -o $(LANE_DIR)/mci_pixel_lane.v $(DESIGN_FILES) > $(LANE_DIR)/synth.log 2>&1
	@grep -h "FLOW-040" $(LANE_DIR)/synth.log

# =============================================================================
# Equivalence of build/synth with the RTL
# =============================================================================

# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder behind build/, with its inputs one level down.
EQUIV_DIR      = $(realpath $(BUILD))/synth/equiv

# equiv_synth FILES, NETLIST, STAGES, FOLDER: the netlist against the RTL
# of FILES, with synthesis's stage hints
define equiv_synth
	rm -rf $(4) && mkdir -p $(4)/in
	$(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(KIT_LIBERTY)) \
	    --findings $(4)/in/ref.found -o $(4)/in/ref.v $(1) \
	    > $(4)/ref.log 2>&1
	cp $(2) $(4)/in/net.v
	cp -r $(3) $(4)/in/stages
	tools/eqcheck_job.sh $(DESIGN_TOP) $(KIT_DIR)/liberty_ss_100C_1v60.list > $(4)/job.yaml
	cd $(4) && $(RUN_EQUIV) job.yaml > equiv.log 2>&1; \
	    status=$$?; tail -2 equiv.log; exit $$status
endef

equiv-synth: $(NETLIST)
	$(call equiv_synth,$(DESIGN_FILES),$(NETLIST),$(SYNTH_DIR)/stages,$(EQUIV_DIR))

# =============================================================================
# Four-state check of the control outputs after each reset
# =============================================================================

# XCHECK_FILES may name another RTL list, as the checks' bad input does, or a
# netlist, with +scan_data in XCHECK_ARGS
XCHECK_DIR     = $(BUILD)/xcheck
XCHECK_FILES  ?= $(DESIGN_FILES)
XCHECK_ARGS   ?=
XCHECK_MODELS  = tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
                 $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                 $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

.PHONY: xcheck

xcheck:
	mkdir -p $(XCHECK_DIR)
	$(RUN_SIM) --top mci_xcheck_tb --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --threads 2 \
	    $(XCHECK_MODELS) $(XCHECK_FILES) tests/xcheck/mci_xcheck_tb.sv $(XCHECK_ARGS) > $(XCHECK_DIR)/xcheck.log 2>&1; \
	    status=$$?; grep -m 3 "XCHECK" $(XCHECK_DIR)/xcheck.log; \
	    grep -q "^XCHECK PASS" $(XCHECK_DIR)/xcheck.log && [ $$status -eq 0 ]

# =============================================================================
# Scan shift through every chain of a placed or routed netlist, and the core
# reset after it
# =============================================================================

# The flops take one unit of clock-to-output here instead of none. The clock
# buffers and gates of the models have no delay, so every flop samples before
# any neighbour moves, however deep its branch of the clock tree.
SCAN_DIR       = $(BUILD)/scan
SCAN_NETLIST  ?= $(FLOW_DIR)/final.v
SCAN_CHAINS   ?= $(FLOW_DIR)/reports/scan_chains.txt

.PHONY: scan-shift scan-reset

scan-shift:
	mkdir -p $(SCAN_DIR) && rm -f $(SCAN_DIR)/scan.log
	flops=$$(grep -cE '^ *sky130_fd_sc_hd__(sdf|sedf)' $(SCAN_NETLIST)); \
	$(RUN_SIM) --top mci_scan_tb --timescale 1ns/1ps -DFUNCTIONAL '-DUNIT_DELAY=#1' --threads 4 \
	    $(XCHECK_MODELS) $(SCAN_NETLIST) tests/scan/mci_scan_tb.sv \
	    +chains=$(SCAN_CHAINS) +scan_flops=$$flops > $(SCAN_DIR)/scan.log 2>&1; \
	    status=$$?; grep -E "^(chain|SCAN) " $(SCAN_DIR)/scan.log; \
	    [ "$$(grep "^SCAN " $(SCAN_DIR)/scan.log | tail -1)" = "SCAN PASS" ] && [ $$status -eq 0 ]

# Shift, a core reset and idle cycles in func mode, twice, with the SRAM port
# check bound to every macro and timed at the shift period. A pass needs the
# verdict, exit status 0 (an $error gives 1) and no port rule error in the
# log. SCAN_RESET_ARGS holds the bench's plusargs, such as +reset_cycles=0.
SCAN_RESET_ARGS ?=

scan-reset:
	mkdir -p $(SCAN_DIR) && rm -f $(SCAN_DIR)/scan_reset.log
	$(RUN_SIM) --top mci_scan_reset_tb --timescale 1ns/1ps -DFUNCTIONAL '-DUNIT_DELAY=#1' --threads 4 \
	    $(XCHECK_MODELS) tests/sram_ports/mci_sram_port_check.sv $(SCAN_NETLIST) tests/scan/mci_scan_reset_tb.sv \
	    +chains=$(SCAN_CHAINS) +period_ns=40 $(SCAN_RESET_ARGS) > $(SCAN_DIR)/scan_reset.log 2>&1; \
	    status=$$?; grep -E "^(shift|macro|SCAN RESET) " $(SCAN_DIR)/scan_reset.log; \
	    grep -m 5 "SRAM port rule:" $(SCAN_DIR)/scan_reset.log; \
	    [ "$$(grep "^SCAN RESET " $(SCAN_DIR)/scan_reset.log | tail -1)" = "SCAN RESET PASS" ] && [ $$status -eq 0 ] \
	        && ! grep -q "SRAM port rule:" $(SCAN_DIR)/scan_reset.log

# =============================================================================
# Clock sinks and static IR drop of a layout
# =============================================================================

# CHECK_SPEF names each corner's SPEF, with % for ss, tt or ff where there is
# one a corner. The flow writes one a corner, extracted with the kit's rules
# as sign-off extracts that corner. Set it empty for a placed design, whose
# wires are estimated from the placement.
CHECK_DIR      = $(BUILD)/checks
CHECK_DEF     ?= $(FLOW_DIR)/final.def
CHECK_SPEF    ?= $(FLOW_DIR)/final_%.spef
CHECK_ENV      = KIT_DIR=$(KIT_DIR) SDC=$(SDC_FUNC) THREADS=$(THREADS) CHECK_DEF=$(CHECK_DEF)

.PHONY: clock-sinks ir-report clock-power

clock-sinks ir-report clock-power: THREADS = 4

clock-sinks:
	mkdir -p $(CHECK_DIR) && rm -f $(CHECK_DIR)/clock_sinks*
	for corner in ss tt ff; do \
	    $(CHECK_ENV) CHECK_CORNER=$$corner CHECK_SPEF=$(subst %,$$corner,$(CHECK_SPEF)) \
	    CHECK_CSV=$(CHECK_DIR)/clock_sinks_$$corner.csv \
	        $(RUN_PNR) scripts/report_clock_sinks.tcl > $(CHECK_DIR)/clock_sinks_$$corner.log 2>&1 \
	        || { tail -20 $(CHECK_DIR)/clock_sinks_$$corner.log; exit 1; }; \
	done
	awk 'NR == 1 || FNR > 1' $(CHECK_DIR)/clock_sinks_{ss,tt,ff}.csv > $(CHECK_DIR)/clock_sinks.csv
	$(PYTHON) scripts/check_clocks.py $(CHECK_DIR)/clock_sinks.csv --pending signoff/pending

# Clock network power at tt on the switching activity of the last whole
# sign-off run's workload
CLOCK_ACTIVITY ?= $(BUILD)/signoff-make/whole/activity/activity.tcl

clock-power:
	mkdir -p $(CHECK_DIR)
	$(CHECK_ENV) CHECK_SPEF=$(subst %,tt,$(CHECK_SPEF)) CLOCK_ACTIVITY=$(CLOCK_ACTIVITY) \
	    $(RUN_PNR) scripts/report_clock_power.tcl > $(CHECK_DIR)/clock_power.log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/clock_power.log; exit 1; }
	grep -A7 "^class" $(CHECK_DIR)/clock_power.log

ir-report:
	mkdir -p $(CHECK_DIR) && rm -f $(CHECK_DIR)/ir_*
	$(CHECK_ENV) CHECK_SPEF=$(subst %,tt,$(CHECK_SPEF)) CHECK_OUT=$(CHECK_DIR) \
	    $(RUN_PNR) scripts/report_ir.tcl > $(CHECK_DIR)/ir_report.log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/ir_report.log; exit 1; }
	$(PYTHON) scripts/check_ir.py $(CHECK_DIR)/ir_report.txt

# =============================================================================
# Equivalence of the flow's last netlist with the RTL
# =============================================================================

# Two proofs in a row: the synthesized netlist against the RTL, then the
# final netlist against the synthesized one, register by register. One proof
# of the final netlist against the RTL with free registers ran out of its
# 30 minutes once the clock gates were copied to the leaves, where the pair
# took under a minute. The scan outputs leave both sides, and scan_en and
# scan_mode are held at 0, so the chains and the reset bypass drop out.
EQUIV_FINAL_DIR = $(realpath $(BUILD))/flow/equiv

.PHONY: equiv-final

# equiv_final SYNTHESIZED, FINAL, FOLDER: the final netlist against the
# synthesized one, register by register
define equiv_final
	rm -rf $(3) && mkdir -p $(3)/in
	$(PYTHON) scripts/remove_ports.py $(1) --top $(DESIGN_TOP) --port scan_out \
	    > $(3)/in/synth.v
	$(PYTHON) scripts/remove_ports.py $(2) --top $(DESIGN_TOP) --port scan_out \
	    > $(3)/in/net.v
	tools/eqcheck_netlists_job.sh $(DESIGN_TOP) $(KIT_DIR)/liberty_ss_100C_1v60.list > $(3)/job.yaml
	cd $(3) && $(RUN_EQUIV) job.yaml > equiv.log 2>&1; \
	    status=$$?; tail -2 equiv.log; exit $$status
endef

equiv-final: $(FLOW_DIR)/final.odb equiv-synth
	$(call equiv_final,$(NETLIST),$(FLOW_DIR)/final.v,$(EQUIV_FINAL_DIR))
