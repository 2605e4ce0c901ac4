source flow/common/platform.tcl
source flow/common/query.tcl
source flow/ananke_pcs/setup.tcl

read_db $env(BLOCK_DIR)/$env(TRUNK_STAGE).odb
read_sdc $env(TRUNK_SDC)

# TAP NETS
# The trees below the taps come with clock tree synthesis, so in this
# session each tap drives its partition's clock pin alone.
set taps {}
foreach inst [[block] getInsts] {
  if {![string match clock_trunk_*_tap_* [$inst getName]]} continue
  lappend taps $inst
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst && ![[$load getMaster] isBlock]} {
      $iterm disconnect
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
  }
}

# TRUNK LATENCY
# Late arrivals at the slow corner with the constraints' derates, over wires
# estimated from placement on the trunk's own layers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The late arrival of the clock's rising edge, as a rise or, behind an odd
# number of inverters, a fall.
proc late_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 2 [get_pins $pin] }
  foreach line [split $text "\n"] {
    if {![regexp {\^\) r (\S+) f (\S+)} $line -> rise fall]} continue
    foreach times [list $rise $fall] {
      if {[regexp {^(-?[0-9.]+):(-?[0-9.]+)$} $times -> early late]} {
        return $late
      }
    }
  }
  error "no arrival of a rising clock edge at $pin"
}

set out [open $env(TRUNK_REPORT) w]
puts $out [format "%-8s %-6s %10s %10s %10s %10s %10s" clock port mux_out root_out centre_out tap_out pin]
foreach clock {core cfg} pin_name {core_clk cfg_clk} {
  set mux_pin [get_full_name [lindex [get_pins -of_objects [get_nets clock_trunk_${clock}_source] -filter "direction == output"] 0]]
  for {set port 0} {$port < $partition_count} {incr port} {
    set row [list $clock $port]
    foreach pin [list $mux_pin clock_trunk_${clock}_root/Y clock_trunk_${clock}_centre/Y clock_trunk_${clock}_tap_$port/Y u_port$port/$pin_name] {
      lappend row [late_arrival $pin]
    }
    puts $out [format "%-8s %-6s %10.1f %10.1f %10.1f %10.1f %10.1f" {*}$row]
  }
}
close $out
puts [read [open $env(TRUNK_REPORT)]]
