source flow/common/query.tcl
source flow/common/parasitics.tcl
set budget_stage $env(BUDGET_STAGE)
set budget_mode $env(BUDGET_MODE)
set budget_corner $env(BUDGET_CORNER)

# BUDGETS ON THE ROUTED WIRES
# The port budgets count from the mean clock arrival at the registers, which
# the clock tree stage could only estimate. They are read again here on the
# routed stage's extraction, from each mode's own constraints, one mode and
# corner in a session, as the sign-off reads them.
read_db $env(BLOCK_DIR)/$budget_stage.odb
set cell_libs [dict get [list slow $env(SLOW_CELL_LIBS) fast $env(FAST_CELL_LIBS)] $budget_corner]
foreach lib [concat $cell_libs $env(SRAM_LIBS) $env(BUDGET_BLOCK_LIBS)] {
  read_liberty $lib
}
read_parasitics $budget_stage
set ::SIGNOFF_ROLE $budget_corner
set ::clock_tree_built 1
read_sdc constraints/$env(BLOCK)/$budget_mode.sdc
set_propagated_clock [all_clocks]
set mean_clock [expr {$budget_mode eq "shift" ? "SCAN_CLK" : "CORE_CLK"}]
puts [format "Budgets: mean arrival at the registers %s %.1f ps (%s %s, %s)" \
  $mean_clock [mean_clock_arrival $mean_clock] $budget_mode $budget_corner $budget_stage]
set written $env(BLOCK_DIR)/$budget_stage.$budget_mode.$budget_corner.read.sdc
write_sdc $written

# PORT DELAYS FROM THE CLOCK SOURCE
# The sign-off's timer takes a reference pin's late arrival for a setup
# check and its early one for a hold check. The layout tool's timer took
# another arrival, in a session with both corners the fast corner's for a
# setup check too, and read an output of the routed top 39 ps worse than
# the sign-off. The later stages therefore read each such delay counted
# from the clock source, with the reference pin's arrival at this corner
# added, in a scene of this mode and corner's own.
set arrivals [dict create]
set out [open $env(BLOCK_DIR)/$budget_stage.$budget_mode.$budget_corner.sdc w]
set file [open $written]
set converted 0
foreach line [split [read $file] "\n"] {
  if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) (-add_delay )?-reference_pin \[get_pins \{(.+)\}\] (\[get_ports .*\])$} \
      $line -> direction value clock side add pin ports]} {
    puts $out $line
    continue
  }
  set key [list $pin $clock]
  if {![dict exists $arrivals $key]} {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "no $clock arrival at $pin"
    }
    dict set arrivals $key [list $early $late]
  }
  lassign [dict get $arrivals $key] early late
  set arrival [expr {$side eq "-max" ? $late : $early}]
  set delay [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
  puts $out [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] %s %s%s" $direction $delay $clock $side $add $ports]
  incr converted
}
close $file
close $out
puts "Budgets: $converted port delays counted from the clock source ([dict size $arrivals] reference pins)"
