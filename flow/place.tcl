source flow/common/platform.tcl
source flow/common/query.tcl
source flow/common/checks.tcl
source flow/scan/scan.tcl
source flow/$env(BLOCK)/setup.tcl

read_db $env(BLOCK_DIR)/floorplan.odb
read_sdc $env(FLOW_SDC)
set_routing_layers -signal $routing_layers -clock $clock_layers

# FIRST GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS BY LOCATION
stitch_scan_chains $env(BLOCK_DIR)/scan_chains.txt
global_connect

# PORT BUFFERS AND DESIGN RULES
# Sign-off wants a buffer at every port that switches, so the nets between
# input ports and their buffers are kept from later repairs, which would
# otherwise put hold cells ahead of the buffer. Outputs stay free: kept, their
# buffers were resized into delay cells too weak for the pin's load. Repair
# then builds the scan_en tree along with every other net over its limits.
buffer_ports -inputs -outputs
foreach port [[block] getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 1} continue
  if {[string match BUF* [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design

# PLACEMENT WITH THE CHAINS
global_placement -timing_driven -incremental -density $place_density
join_regions
detailed_placement
estimate_parasitics -placement
repair_timing -setup
join_regions
detailed_placement
check_placement

# CHECKS
check_macros $macro_orients
check_supplies {VDD VSS}
check_flavour_share SL $slvt_share_limit
estimate_parasitics -placement
check_constraints $env(BLOCK_DIR)/place.unconstrained.txt

# TIMING AT THE SLOW CORNER
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $env(BLOCK_DIR)/place.timing.txt
report_checks -path_delay max -group_path_count 1

save_stage place
write_verilog $env(BLOCK_DIR)/place.v
