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

# ELECTRICAL LIMITS
# Slew, capacitance and fanout against Liberty's and the constraints' limits
# on the extracted wires. The final stage follows the last repair, so a
# violation here stops the flow.
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
puts $limits
set electrical 0
foreach line [split $limits "\n"] {
  if {[string match "*(VIOLATED)*" $line]} {
    incr electrical
  }
}
puts "Final: $electrical pins over a slew, capacitance or fanout limit"

# NETLIST
write_verilog -remove_cells [concat $fill_cells $tap_cell] $env(BLOCK_DIR)/final.v
if {$electrical > 0} {
  error "$electrical pins over a slew, capacitance or fanout limit"
}
