source flow/common/corners.tcl
source flow/common/query.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/$env(BLOCK)/setup.tcl

read_db $env(BLOCK_DIR)/route.odb
read_sdc $env(BLOCK_DIR)/cts.sdc
set_routing_layers -signal $routing_layers -clock $clock_layers

# EXTRACTED TIMING
# The last misses show only on the routed wires, so they are read from the
# same extraction as the final stage's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(BLOCK_DIR)/eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $env(BLOCK_DIR)/eco_before.spef
}
report_stage eco_before

# STARTING POINT
# Every cell placed so far is locked, so that only new and resized cells
# move. Each net's pins and each cell's master are noted, to find the nets
# whose wires must go.
remove_fillers
set locked {}
set masters [dict create]
foreach inst [[block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
}
set pins [dict create]
foreach net [[block] getNets] {
  dict set pins [$net getName] [net_pins $net]
}

# REPAIR
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
# Hold repair keeps the setup margin too: on the routed top of commit 930cf24
# it inserted 1,013 hold buffers where 9 ends missed, and two of them on an
# intake path left that path 1.5 ps short of setup in the sign-off (run
# record ananke_pcs whole sign-off 2).
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
set_dont_use $hold_cells
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# WIRES TO REDO
# A net whose pins changed, or that touches a cell of a new master, loses
# its wires, and the incremental routes take it again. The repairs already
# take the wires off most of the nets that they change.
set redo {}
foreach net [[block] getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $masters [$inst getName]] || [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend redo $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "ECO: [llength $redo] nets changed, routed again"
global_route -end_incremental
detailed_route -output_drc $env(BLOCK_DIR)/eco.drc.rpt -bottom_routing_layer [lindex [split $routing_layers -] 0] \
  -top_routing_layer [lindex [split $routing_layers -] 1] -verbose 1

# FILL AND CHECKS
filler_placement $fill_cells
global_connect
check_placement
check_supplies {VDD VSS}
set markers 0
set report [open $env(BLOCK_DIR)/eco.drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $report
puts "ECO: $markers router violations"

extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(BLOCK_DIR)/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $env(BLOCK_DIR)/eco.spef
}
report_stage eco
save_stage eco
if {$markers > 0} {
  error "$markers router violations, see $env(BLOCK_DIR)/eco.drc.rpt"
}
