#!/bin/sh
top=$1
clocks=$2
resets=$3
findings=$4
shift 4

quote() {
  sep=""
  for word in "$@"; do
    printf "%s'%s'" "$sep" "$word"
    sep=", "
  done
}

held() {
  sep=""
  for word in "$@"; do
    printf "%s'%s': 0" "$sep" "$word"
    sep=", "
  done
}

# Where the reference holds x (reads past an array's end, undriven bits,
# full or parallel cases), the netlist may take any value there.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$findings"; then
  golden_x=dont_care
fi

cat <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(quote "$@")]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$(quote $clocks)]
reset: {$(held $resets)}
reset_cycles: 8
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: 1800
report_json: report.json
JOB
