#!/bin/sh
# -----------------------------------------------------------------------------
# eqcheck_job.sh    Job file of the synthesis equivalence check
# -----------------------------------------------------------------------------

set -eu
top=$1
liberty_list=$2

libraries=$(while read -r lib; do printf "'%s'," "$(realpath "$lib")"; done < "$liberty_list")
libraries=${libraries%,}

# golden_x is dont_care because the reference holds x where the RTL reads
# past an array's end, which synthesis may fill with any value
cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
reset: {rst_n: 0, presetn: 0}
reset_cycles: 4
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
threads: 8
budget_wall_s: 1800
report_json: report.json
JOB
