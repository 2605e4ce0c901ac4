read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(SRAM_LEFS) $env(READBACK_LEFS)] {
  read_lef $lef
}
foreach lib [concat $env(READBACK_CELL_LIBS) $env(SRAM_LIBS) $env(READBACK_LIBS)] {
  read_liberty $lib
}
read_verilog $env(READBACK_NETLIST)
link_design $env(READBACK_DESIGN)
read_spef $env(READBACK_SPEF)
read_sdc $env(READBACK_SDC)

# PARASITICS
# An output that drives nothing has no wire, so the SPEF has no net for it,
# and an output left open has no net at all; every driver with a load must
# be annotated.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated 0
set loaded {}
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  incr unannotated
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name is not a pin or port of the netlist"
  }
  if {[llength $net] == 0 || $net eq "NULL"} {
    puts "Readback unconnected: $name"
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] > 0} {
    lappend loaded $name
  }
}
puts "Readback parasitics: $unannotated unannotated drivers, [llength $loaded] of them with loads"
foreach name [lrange $loaded 0 19] {
  puts "Readback unannotated: $name"
}

# TIMING, FOR THE RECORD
puts "Readback clocks: [llength [all_clocks]]"
puts [format "Readback slack: setup %.1f hold %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]
