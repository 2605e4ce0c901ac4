source flow/common/scenes.tcl
source flow/common/query.tcl
source flow/common/reports.tcl
source flow/common/parasitics.tcl
source flow/$env(BLOCK)/setup.tcl

read_db $env(BLOCK_DIR)/$env(FINAL_SOURCE).odb

# PARASITICS
save_stage final
extract_routed final
define_routed_scenes route final

# TIMING
report_stage final
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -scenes {func_slow shift_slow} > $env(BLOCK_DIR)/final.setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -scenes {func_fast shift_fast} > $env(BLOCK_DIR)/final.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# NETLIST
write_verilog -remove_cells [concat $fill_cells $tap_cell] $env(BLOCK_DIR)/final.v
