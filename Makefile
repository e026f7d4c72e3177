# -----------------------------------------------------------------------------
# Makefile    Interpolator from RTL to placed layout
# -----------------------------------------------------------------------------

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c

BUILD          := build
KIT_DIR        := $(BUILD)/kit
SYNTH_DIR      := $(BUILD)/synth
FLOW_DIR       := $(BUILD)/flow
PYTHON         ?= python3

FLOW_HOME      ?= /opt/orfs/flow
PDK_ROOT       ?= /opt/pdk
export FLOW_HOME PDK_ROOT

DESIGN_TOP     := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["top"])')
DESIGN_FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC       := constraints/mci_func.sdc
NETLIST        := $(SYNTH_DIR)/$(DESIGN_TOP).v

include tools/tools.mk

.DEFAULT_GOAL  := all

.PHONY: all kit synth floorplan pdn place cts route routed-repair final gds handoff picture check-floorplan check-withdrawn test-checks clean
.DELETE_ON_ERROR:

all: place picture check-floorplan

# =============================================================================
# Content stamps
# =============================================================================

# A stage's stamp holds the digests of its inputs and is rewritten only when
# they change, so stages follow content and not dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

FORCE:

# =============================================================================
# Kit
# =============================================================================

SRAM_SOURCES   := $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/*.lef \
                             $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/*.lib)

kit: $(KIT_DIR)/lef.list

$(KIT_DIR)/kit.inputs: FORCE
	$(call stamp,flow/kit.py $(SRAM_SOURCES))

$(KIT_DIR)/lef.list: $(KIT_DIR)/kit.inputs
	$(PYTHON) flow/kit.py --out $(KIT_DIR)

SRAM_SHAPES    := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
KIT_FILES      := $(addprefix $(KIT_DIR)/,lef.list gds.list liberty_ss_100C_1v60.list liberty_tt_025C_1v80.list \
                    liberty_ff_n40C_1v95.list $(addsuffix .lef,$(SRAM_SHAPES)) \
                    $(addsuffix _TT_1p8V_25C.lib,$(SRAM_SHAPES)))

# =============================================================================
# Synthesis
# =============================================================================

synth: $(NETLIST)

check-withdrawn: $(NETLIST)
	$(PYTHON) flow/kit.py --check $(DESIGN_FILES) $(NETLIST)

$(SYNTH_DIR)/synth.inputs: FORCE | $(KIT_DIR)/lef.list
	$(call stamp,design.json $(DESIGN_FILES) $(SDC_FUNC) tools/synth.tcl $(KIT_FILES),$(RUN_SYNTH))

# synthesize FILES, SDC, FOLDER: the netlist FOLDER/top.v
define synthesize
	$(PYTHON) flow/kit.py --check $(1)
	mkdir -p $(3)
	DESIGN_TOP=$(DESIGN_TOP) DESIGN_FILES="$(1)" SYNTH_SDC=$(2) \
	KIT_DIR=$(KIT_DIR) SYNTH_DIR=$(3) THREADS=$(THREADS) \
	    $(RUN_SYNTH) > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }
	$(PYTHON) flow/kit.py --check $(3)/$(DESIGN_TOP).v
	@grep -h "FLOW-040" $(3)/synth.log
endef

$(NETLIST): $(SYNTH_DIR)/synth.inputs | $(KIT_DIR)/lef.list
	$(call synthesize,$(DESIGN_FILES),$(SDC_FUNC),$(SYNTH_DIR))

# =============================================================================
# Layout stages
# =============================================================================

FLOW_COMMON    := flow/load.tcl flow/settings.tcl flow/scan_chains.tcl $(SDC_FUNC) $(KIT_FILES) $(FLOW_HOOKS)
FLOW_ENV        = FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) NETLIST=$(NETLIST) SDC=$(SDC_FUNC) THREADS=$(THREADS) \
                  FLOW_HOOKS=$(FLOW_HOOKS)

# stage NAME, SCRIPT, INPUT, MORE: runs the script on the input's checkpoint,
# with MORE files that the script reads
define stage
$(FLOW_DIR)/$(1).inputs: FORCE | $(3)
	$$(call stamp,$(3) flow/$(2).tcl $(FLOW_COMMON) $(4),$$(RUN_PNR))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).inputs | $(3)
	@mkdir -p $(FLOW_DIR)/logs
	@rm -f $(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1).def
	$(FLOW_ENV) $$(RUN_PNR) flow/$(2).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }
endef

$(eval $(call stage,1_floorplan,floorplan,$(NETLIST),scripts/start_utilization.py doc/abstract_pins_1.0.txt))
$(eval $(call stage,2_pdn,pdn,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call stage,3_scan_swap,scan_swap,$(FLOW_DIR)/2_pdn.odb))
$(eval $(call stage,4_global_place,global_place,$(FLOW_DIR)/3_scan_swap.odb))
$(eval $(call stage,5_scan_stitch,scan_stitch,$(FLOW_DIR)/4_global_place.odb))
$(eval $(call stage,6_detail_place,detail_place,$(FLOW_DIR)/5_scan_stitch.odb))
$(eval $(call stage,7_cts,cts,$(FLOW_DIR)/6_detail_place.odb))
$(eval $(call stage,8_global_route,global_route,$(FLOW_DIR)/7_cts.odb))
$(eval $(call stage,9_detail_route,detail_route,$(FLOW_DIR)/8_global_route.odb))
$(eval $(call stage,10_eco,eco,$(FLOW_DIR)/9_detail_route.odb))
$(eval $(call stage,final,finish,$(FLOW_DIR)/10_eco.odb))

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
place: $(FLOW_DIR)/6_detail_place.odb
cts: $(FLOW_DIR)/7_cts.odb
route: $(FLOW_DIR)/9_detail_route.odb
routed-repair: $(FLOW_DIR)/10_eco.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

# =============================================================================
# GDS
# =============================================================================

# The final DEF merged with the cells' and macros' layouts by KLayout
GDS_TECH       := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
PYTHON_EXE     ?= /opt/eda/bin/python

$(FLOW_DIR)/final.gds.inputs: FORCE | $(FLOW_DIR)/final.odb
	$(call stamp,$(FLOW_DIR)/final.def flow/stream_gds.py $(KIT_DIR)/lef.list $(KIT_DIR)/gds.list)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.gds.inputs | $(FLOW_DIR)/final.odb
	@rm -f $@
	$(PYTHON_EXE) flow/stream_gds.py --def $(FLOW_DIR)/final.def --top $(DESIGN_TOP) --tech $(GDS_TECH) \
	    --lef-list $(KIT_DIR)/lef.list --gds-list $(KIT_DIR)/gds.list --out $@ \
	    > $(FLOW_DIR)/logs/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(FLOW_DIR)/logs/gds.log

# =============================================================================
# Picture and checks
# =============================================================================

PICTURE        := $(FLOW_DIR)/6_detail_place.png

picture: $(PICTURE)

$(PICTURE).inputs: FORCE | $(FLOW_DIR)/6_detail_place.odb
	$(call stamp,$(FLOW_DIR)/6_detail_place.def flow/picture.tcl)

$(PICTURE): $(PICTURE).inputs | $(FLOW_DIR)/6_detail_place.odb
	@rm -f $@
	KIT_DIR=$(KIT_DIR) PICTURE_DEF=$(FLOW_DIR)/6_detail_place.def PICTURE_PNG=$(abspath $@) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	    > $(FLOW_DIR)/logs/picture.log 2>&1
	@test -s $@ || { echo "picture: no image written"; exit 1; }

FINAL_PICTURE  := $(FLOW_DIR)/final.png

$(FINAL_PICTURE).inputs: FORCE | $(FLOW_DIR)/final.odb
	$(call stamp,$(FLOW_DIR)/final.def flow/picture.tcl)

$(FINAL_PICTURE): $(FINAL_PICTURE).inputs | $(FLOW_DIR)/final.odb
	@rm -f $@
	KIT_DIR=$(KIT_DIR) PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(abspath $@) PICTURE_ROUTES=1 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	    > $(FLOW_DIR)/logs/final_picture.log 2>&1
	@test -s $@ || { echo "picture: no image written"; exit 1; }

CLOCK_PICTURE  := $(FLOW_DIR)/final_clock.png

$(CLOCK_PICTURE).inputs: FORCE | $(FLOW_DIR)/final.odb
	$(call stamp,$(FLOW_DIR)/final.def flow/picture.tcl)

$(CLOCK_PICTURE): $(CLOCK_PICTURE).inputs | $(FLOW_DIR)/final.odb
	@rm -f $@
	KIT_DIR=$(KIT_DIR) PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(abspath $@) PICTURE_ROUTES=1 PICTURE_CLOCK=1 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	    > $(FLOW_DIR)/logs/clock_picture.log 2>&1
	@test -s $@ || { echo "picture: no image written"; exit 1; }

# The README's pictures, scaled down by ImageMagick (Debian package imagemagick)
runs/placed.png: $(PICTURE)
	convert $< -resize 900x -colors 64 $@

runs/final.png: $(FINAL_PICTURE)
	convert $< -resize 900x -colors 64 $@

runs/clock_tree.png: $(CLOCK_PICTURE)
	convert $< -resize 900x -colors 64 $@

check-floorplan: $(FLOW_DIR)/6_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/6_detail_place.def \
	    --settings flow/settings.tcl --lef-list $(KIT_DIR)/lef.list

# Each own check must fail on its bad input
test-checks: $(FLOW_DIR)/6_detail_place.odb $(FLOW_DIR)/reports/gate_shift.log
	tests/run_checks.sh

# =============================================================================
# Hand-off views
# =============================================================================

# GDS with its pins drawn, abstract LEF, a Liberty model and a SPEF a corner
# from that corner's own extraction, shift models at ss and ff on the same
# SPEF, netlist, and the SDC of each mode
HANDOFF_DIR    := $(BUILD)/handoff
HANDOFF_WORK   := $(HANDOFF_DIR)/work
READBACK_DIR   := $(HANDOFF_DIR)/readback
HANDOFF_ENV     = KIT_DIR=$(KIT_DIR) FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_MODELS := $(addprefix $(HANDOFF_DIR)/,mci_ss.lib mci_tt.lib mci_ff.lib mci_shift_ss.lib mci_shift_ff.lib)

.PHONY: handoff handoff-check handoff-pins

# Private, so that the flow stages behind these targets keep their own
# thread count and stamps
handoff handoff-check: private THREADS = 4

# handoff_views FLOW, FOLDER: the views of FLOW's final layout in FOLDER
define handoff_views
	rm -rf $(2) && mkdir -p $(2)/work
	for mode in func shift; do \
	    grep -v '^ *set_driving_cell' constraints/mci_$$mode.sdc > $(2)/work/mci_$$mode.sdc; \
	done
	for corner in ss tt ff; do \
	    KIT_DIR=$(KIT_DIR) FLOW_DIR=$(1) THREADS=$(THREADS) HANDOFF_DIR=$(2) \
	    HANDOFF_CORNER=$$corner HANDOFF_MODE=func HANDOFF_SDC=$(2)/work/mci_func.sdc \
	        $(RUN_PNR) flow/handoff.tcl > $(2)/work/handoff_$$corner.log 2>&1 \
	        || { tail -20 $(2)/work/handoff_$$corner.log; exit 1; }; \
	done
	for corner in ss tt ff; do \
	    KIT_DIR=$(KIT_DIR) FLOW_DIR=$(1) THREADS=$(THREADS) HANDOFF_DIR=$(2) \
	    HANDOFF_CORNER=$$corner HANDOFF_MODE=shift HANDOFF_SDC=$(2)/work/mci_shift.sdc \
	        $(RUN_PNR) flow/handoff.tcl > $(2)/work/handoff_shift_$$corner.log 2>&1 \
	        || { tail -20 $(2)/work/handoff_shift_$$corner.log; exit 1; }; \
	done
	$(PYTHON_EXE) scripts/handoff_gds.py --gds $(1)/final.gds --tech $(GDS_TECH) --out $(2)/mci.gds
	cp $(1)/final.v $(2)/mci.v
	$(PYTHON_EXE) scripts/check_abstract.py --lef $(2)/mci.lef --gds $(2)/mci.gds \
	    --def $(1)/final.def --tech $(GDS_TECH) --lef-list $(KIT_DIR)/lef.list \
	    --liberty $(addprefix $(2)/,mci_ss.lib mci_tt.lib mci_ff.lib mci_shift_ss.lib mci_shift_ff.lib) \
	    > $(2)/work/abstract.txt; \
	    status=$$?; grep -E "^(FAIL|ABSTRACT)" $(2)/work/abstract.txt | tail -20; exit $$status
	ls $(2)
	$(PYTHON) scripts/abstract_pins.py compare $(2)/mci.lef $(PINS_RELEASE)
endef

handoff: $(FLOW_DIR)/final.gds
	$(call handoff_views,$(FLOW_DIR),$(HANDOFF_DIR))

# The abstract's outline, pins and supply pins against release 1.0's, so that
# a chip top placed against the 1.0 abstract takes this one unchanged
PINS_RELEASE   := doc/abstract_pins_1.0.txt
HANDOFF_PINS    = $(PYTHON) scripts/abstract_pins.py compare $(HANDOFF_DIR)/mci.lef $(PINS_RELEASE)

handoff-pins:
	$(HANDOFF_PINS)

# Each model in a wrapper top, against flat timing of the block in the same
# mode on that corner's extraction
READBACK_RUNS  := func:ss func:tt func:ff shift:ss shift:ff

handoff-check: handoff
	rm -rf $(READBACK_DIR) && mkdir -p $(READBACK_DIR)
	for run in $(READBACK_RUNS); do \
	    mode=$${run%:*}; corner=$${run#*:}; \
	    for side in block model; do \
	        log=$(READBACK_DIR)/$${side}_$${mode}_$$corner.log; \
	        $(HANDOFF_ENV) HANDOFF_CORNER=$$corner READBACK_MODE=$$mode READBACK_SIDE=$$side \
	        READBACK_DIR=$(READBACK_DIR) HANDOFF_SDC=$(HANDOFF_WORK)/mci_$$mode.sdc \
	            $(RUN_PNR) flow/readback.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    done; \
	done
	$(PYTHON) scripts/compare_readback.py --readback $(READBACK_DIR) --views $(HANDOFF_DIR) \
	    --corners $(patsubst func:%,%,$(filter func:%,$(READBACK_RUNS))) \
	    --shift-corners $(patsubst shift:%,%,$(filter shift:%,$(READBACK_RUNS))) \
	    --csv $(READBACK_DIR)/arcs.csv | tee $(READBACK_DIR)/arcs.txt

# =============================================================================
# Final layout gate
# =============================================================================

# Macros, supplies, routes, router violations, constraints and slack of the
# final layout in each mode, against the open items in signoff/pending
.PHONY: gate

GATE_SDC_func  := constraints/mci_func.sdc
GATE_SDC_shift := constraints/mci_shift.sdc

$(FLOW_DIR)/reports/gate_%.log: $(FLOW_DIR)/final.odb flow/gate.tcl $(GATE_SDC_func) $(GATE_SDC_shift)
	$(FLOW_ENV) SDC=$(GATE_SDC_$*) GATE_MODE=$* $(RUN_PNR) flow/gate.tcl > $@.new 2>&1 \
	    || { tail -20 $@.new; exit 1; }
	mv -f $@.new $@

gate: $(FLOW_DIR)/reports/gate_func.log $(FLOW_DIR)/reports/gate_shift.log
	$(PYTHON) scripts/check_gate.py --reports $(FLOW_DIR)/reports --pending signoff/pending

clean:
	rm -rf $(KIT_DIR) $(SYNTH_DIR) $(FLOW_DIR)

# =============================================================================
# Verification and sign-off
# =============================================================================

SIGNOFF        := signoff
SIGNOFF_OUT    := $(BUILD)/signoff-make

.PHONY: model-test bench signoff-function signoff-early ci

# Reference model, offset table, footprints and the committed cases
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

# The bench on its own, without the sign-off command
bench:
	tb/run_bench.sh

# The SRAM port rule check on the RTL, and on two bad port gates that it
# must catch
.PHONY: sram-ports

sram-ports:
	tests/sram_ports/run.sh

# The SRAM port rule across the entry into scan shift in mid-frame, and a
# clock held in shift that it must report, on the RTL
.PHONY: sram-ports-shift

sram-ports-shift:
	tests/sram_ports/run_shift_entry.sh

# Block rate at every picture width, with and without a 4 KB split, at a
# memory latency of 75 cycles
.PHONY: rate-sweep

rate-sweep:
	tests/rate/run_rate_sweep.sh

# Block rate at the edges of its stated envelope of picture and memory
# latency, with the runs that must slip beyond it
.PHONY: rate-envelope

rate-envelope:
	tests/rate/run_rate_envelope.sh

# Configuration writes completing 2 to 8 pclk cycles after START, over 48
# phases of pclk against clk, on the RTL
.PHONY: start-refusal

start-refusal:
	tests/registers/run_start_refusal.sh

# CLASS3_FALLBACK runs: the testbench with its class 3 runs added by patch,
# on the RTL
.PHONY: class3-bench

class3-bench:
	tests/class3/run_class3_bench.sh

# Latency and block rate over every phase and the vector corners, on the
# final netlist and on the RTL
.PHONY: netlist-bench

netlist-bench: $(FLOW_DIR)/final.odb
	tests/netlist/run_netlist_bench.sh --rtl
	tests/netlist/run_netlist_bench.sh $(FLOW_DIR)/final.v

signoff-function:
	$(SIGNOFF) run signoff/mci.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Constraints and taps of the placed design in both modes. PARTIAL is the best
# verdict of an early run, and check_early.py fails any other.
EARLY_MODES    := func shift

signoff-early: $(FLOW_DIR)/6_detail_place.odb
	$(SIGNOFF) run signoff/mci.toml --early $(FLOW_DIR)/6_detail_place.def --out $(SIGNOFF_OUT)/early
	$(PYTHON) scripts/check_early.py $(SIGNOFF_OUT)/early/report.json --modes $(EARLY_MODES)

# Continuous integration: function checks, the SRAM port checks, the rate
# sweep and envelope, the refusal after START, the class 3 runs, the flow at
# full size through routing and GDS, the early sign-off on the placed design,
# the gate on the final layout, the own checks, the bench on the final
# netlist and the final netlist against the RTL
ci: model-test signoff-function sram-ports sram-ports-shift rate-sweep rate-envelope start-refusal class3-bench \
    gds check-floorplan signoff-early gate scan-shift scan-reset clock-sinks ir-report netlist-bench test-checks \
    equiv-final

# =============================================================================
# Whole sign-off
# =============================================================================

.PHONY: signoff signoff-own clock-skew

# Clock skew held to its targets at every corner, with no open item excusing
# a miss
clock-skew: clock-sinks
	$(PYTHON) scripts/check_clocks.py $(CHECK_DIR)/clock_sinks.csv

# The own checks run before the hour-long sign-off run, so that their
# failures show early. Every part runs even when an earlier one fails, and
# the summary at the end names the parts that passed. SIGNOFF_ARGS goes to
# the sign-off run, for example --record or --release.
SIGNOFF_PARTS  := sram-ports-shift rate-sweep class3-bench scan-shift scan-reset xcheck clock-skew ir-report \
                  check-floorplan netlist-bench
SIGNOFF_ARGS   ?=
SIGNOFF_RUNS    = --run signoff/mci.toml $(SIGNOFF_OUT)/whole

signoff: gds
	SIGNOFF=$(SIGNOFF) scripts/run_signoff.sh $(SIGNOFF_RUNS) $(SIGNOFF_PARTS) -- $(SIGNOFF_ARGS)

signoff-own: gds
	scripts/run_signoff.sh $(SIGNOFF_PARTS)
