#!/bin/sh
top=$1
clocks=$2
shift 2

quote() {
  sep=""
  for word in "$@"; do
    printf "%s'%s'" "$sep" "$word"
    sep=", "
  done
}

cat <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(quote "$@")]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(quote $clocks)]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: 1800
report_json: report.json
JOB
