source flow/common/corners.tcl
source flow/common/query.tcl
source flow/common/reports.tcl
source flow/$env(BLOCK)/setup.tcl

read_db $env(BLOCK_DIR)/$env(FINAL_SOURCE).odb
read_sdc $env(BLOCK_DIR)/cts.sdc

# PARASITICS
# The platform has one set of extraction rules, used at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(BLOCK_DIR)/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $env(BLOCK_DIR)/final.spef
}

# TIMING
report_stage final
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -scenes slow > $env(BLOCK_DIR)/final.setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -scenes fast > $env(BLOCK_DIR)/final.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# DATABASE AND NETLIST
save_stage final
write_verilog -remove_cells [concat $fill_cells $tap_cell] $env(BLOCK_DIR)/final.v
