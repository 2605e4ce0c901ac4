source flow/common/query.tcl
source flow/common/parasitics.tcl
source flow/common/clock.tcl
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
#
# A port delay of a generated clock counts from that clock's source pin,
# which the clock reaches after its own source latency, so that latency is
# taken back out: late for a launch and early for a capture in a setup
# check, and the other way in a hold check.
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no $clock arrival at $pin"
  }
  return [list $early $late]
}

proc clock_source {clock} {
  set clock [get_clocks $clock]
  if {![get_property $clock is_generated]} {
    return ""
  }
  return [get_full_name [lindex [get_property $clock sources] 0]]
}

# A clock's own source latency (a partition's CFG_CLK takes the lead that
# the top gives its pin) is in the reference pin's arrival and is added at
# the port once more, so it is taken back out as a generated clock's is.
set source_latency [dict create]
set file [open $written]
foreach line [split [read $file] "\n"] {
  if {![string match set_clock_latency* $line]} continue
  if {![regexp {^set_clock_latency -source (-?[0-9.]+) \[get_clocks \{(\S+)\}\]$} $line -> latency clock]} {
    error "unparsed clock latency in $written: $line"
  }
  dict set source_latency $clock $latency
}
close $file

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
  foreach {name point} [list reference $pin source [clock_source $clock]] {
    set key [list $point $clock]
    if {$point ne "" && ![dict exists $arrivals $key]} {
      dict set arrivals $key [clock_arrival $point $clock]
    }
  }
  lassign [dict get $arrivals [list $pin $clock]] early late
  set source_early 0.0
  set source_late 0.0
  if {[clock_source $clock] ne ""} {
    lassign [dict get $arrivals [list [clock_source $clock] $clock]] source_early source_late
  } elseif {[dict exists $source_latency $clock]} {
    set source_early [dict get $source_latency $clock]
    set source_late $source_early
  }
  if {$direction eq "input"} {
    set delay [expr {$side eq "-max" ? $value + $late - $source_late : $value + $early - $source_early}]
  } else {
    set delay [expr {$side eq "-max" ? $value - $late + $source_early : $value - $early + $source_late}]
  }
  puts $out [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] %s %s%s" $direction $delay $clock $side $add $ports]
  incr converted
}
close $file

# The layout tool's timer takes the CFG_CLK test mux for a clock gate in
# shift and checks the divider's output against the scan clock's other edge
# (-1,941 ps at FF on the routed top of the 2:1 outline). With test_mode at
# 1 the mux gives scan & (scan | divider), which is the scan clock whatever
# the divider does, and the sign-off's timer infers no such check, so the
# flow's own scenes disable it on that cell.
set cfg_source [[block] findNet clock_trunk_cfg_source]
if {$budget_mode eq "shift" && $cfg_source ne "NULL"} {
  set mux [[driver_of $cfg_source] getInst]
  puts $out "set_disable_inferred_clock_gating \[get_cells {[$mux getName]}\]"
}
close $out
puts "Budgets: $converted port delays counted from the clock source ([dict size $arrivals] reference pins)"
