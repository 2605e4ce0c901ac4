source flow/common/corners.tcl
source flow/common/query.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/$env(BLOCK)/setup.tcl

read_db $env(BLOCK_DIR)/clock_tree.odb
read_sdc $env(BLOCK_DIR)/clock_tree.sdc
set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
report_stage clock_tree

# SETUP AT THE SLOW CORNER
repair_timing -setup -setup_margin $setup_margin

# HOLD AT THE FAST CORNER
# Delay cells are freed for hold alone: the lane data, whose tree is later
# than their 60 ps minimum at the pin, and the SRAM inputs.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# SLVT SHARE
# Setup repair swaps cells to SLVT. Where the share comes within a point of
# its limit, power recovery on a fifth of the paths with slack swaps some
# back, keeping the setup margin.
if {[flavour_share SL] > $slvt_share_limit - 0.01} {
  repair_timing -recover_power 20 -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}

join_regions
detailed_placement
check_placement

# CHECKS
check_macros $macro_orients
check_supplies {VDD VSS}
check_flavour_share SL $slvt_share_limit
estimate_parasitics -placement
report_stage cts
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -scenes slow > $env(BLOCK_DIR)/cts.setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -scenes fast > $env(BLOCK_DIR)/cts.hold.txt

write_sdc $env(BLOCK_DIR)/cts.sdc
save_stage cts
