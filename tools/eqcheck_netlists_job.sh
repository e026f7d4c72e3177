#!/bin/sh
# -----------------------------------------------------------------------------
# eqcheck_netlists_job.sh    Job file of the final against the synthesized netlist
# -----------------------------------------------------------------------------

set -eu
top=$1
liberty_list=$2

libraries=$(while read -r lib; do printf "'%s'," "$(realpath "$lib")"; done < "$liberty_list")
libraries=${libraries%,}

# The flow keeps every register's name, so registers pair one to one. The
# clock gates that the flow copies to the clock leaves power up alike.
cat <<JOB
input_paths: ['in/synth.v', 'in/net.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
registers: paired
cloned_gates: allow
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
threads: 8
budget_wall_s: 1800
report_json: report.json
JOB
