source flow/common/platform.tcl
source flow/common/query.tcl
source flow/common/clock.tcl
source flow/$env(BLOCK)/setup.tcl

read_db $env(BLOCK_DIR)/place.odb
read_sdc $env(FLOW_SDC)
set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_estimate_layer

# CLOCK STRUCTURE
source flow/$design/clock.tcl
set detached [detach_macro_clocks $macro_clock_pins]

# TREES
clock_tree_synthesis {*}$cts_args
foreach bterm [[block] getBTerms] {
  if {[matches_any [$bterm getName] $functional_clock_ports]} {
    collapse_port_buffers [$bterm getName]
  }
}

# SRAM CLOCKS
# Pins of one SRAM on one tree share a buffer.
set groups {}
foreach item $detached {
  lassign $item iterm net
  dict lappend groups [list [[$iterm getInst] getName] [$net getName]] $iterm
}
dict for {key iterms} $groups {
  hang_macro_clock $iterms [[block] findNet [lindex $key 1]] $macro_clock_levels $macro_clock_buffer
}

# BALANCE
# A level with hardened blocks joins their clock pins to its trees here.
if {[file exists flow/$design/balance.tcl]} {
  source flow/$design/balance.tcl
}
set_dont_touch [concat $clock_muxes $clock_gates]
detailed_placement
check_placement

# BUDGETS AFTER THE TREE
# The port budgets follow the tree's mean arrival at the registers. The
# constraints take that mean at one corner, so they are read again in this
# session of the slow corner alone, and the sessions with both corners read
# them as written here. The first reading's port delays carry no reference
# pin, and those given with -add_delay would stay beside the new ones, so
# they are removed first.
estimate_parasitics -placement
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
puts [format "Clock: mean arrival at the registers CORE_CLK %.1f ps, CFG_CLK %.1f ps (slow)" \
  [mean_clock_arrival CORE_CLK] [mean_clock_arrival CFG_CLK]]
report_clock_latency -digits 1
report_worst_slack -max
report_tns

write_sdc $env(BLOCK_DIR)/clock_tree.sdc
save_stage clock_tree
