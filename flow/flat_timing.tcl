source flow/flat_netlists.tcl

# CONSTRAINTS
# The top's constraints of one mode, with each partition read as its
# netlist, so that they also bound the partitions' lane crossings.
read_sdc $env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The partitions' reset pins are asynchronous: each is caught by a two-flop
# synchronizer inside, and the partition's constraints check no hold on it
# (its section RESETS), which the crossings check of its sign-off holds to
# its list of reset crossings. The top's constraints see these pins only as
# the partition's inputs, so the flat view carries the same exception.
foreach {line instance} $block_instances {
  set_false_path -hold -through [get_pins [list $instance/core_rst_n $instance/cfg_rst_n $instance/rx_lane_rst_n*]]
}

# Each partition's core_clk and cfg_clk test muxes are OA222 cells of the
# same form: with test_mode at 1 they give scan & (scan | func), which is the
# scan clock whatever the functional input does. In shift the partitions'
# core_clk and cfg_clk pins carry the scan clock from the top's test muxes,
# which reach them about 50 ps after the scan_clk pins at FF once the top's
# registers are balanced in shift, so the timer would take that late edge
# through the functional input for the partitions' core registers and find
# hold misses from their lane registers that the cells cannot show. The
# arcs from the functional input to the output are disabled in shift.
proc pin_names {pins} {
  return [lmap pin $pins { get_full_name $pin }]
}
if {$flat_mode eq "shift"} {
  foreach {line instance} $block_instances {
    set scan_pins [pin_names [get_fanout -from [get_pins $instance/scan_clk] -flat -levels 16 -trace_arcs all]]
    foreach port {core_clk cfg_clk} {
      set func_pins [pin_names [get_fanout -from [get_pins $instance/$port] -flat -levels 4 -trace_arcs all]]
      set muxes {}
      foreach cell [get_fanout -from [get_pins $instance/$port] -flat -only_cells -levels 4 -trace_arcs all] {
        if {![string match OA222* [get_property $cell ref_name]]} continue
        set scan_inputs 0
        set func_inputs {}
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
          set name [get_full_name $pin]
          if {$name in $scan_pins} {
            incr scan_inputs
          } elseif {$name in $func_pins} {
            lappend func_inputs [get_property $pin lib_pin_name]
          }
        }
        if {$scan_inputs == 2 && [llength $func_inputs] == 2} {
          lappend muxes $cell
          foreach input $func_inputs {
            set_disable_timing -from $input -to Y $cell
          }
          puts "Flat: arcs from [join $func_inputs { and }] of [get_full_name $cell] behind $instance/$port disabled"
        }
      }
      if {[llength $muxes] != 1} {
        error "[llength $muxes] test muxes found behind $instance/$port"
      }
    }
  }
}

# REPORTS
set report $env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report.setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.txt

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set figures [format "Flat: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $flat_mode $flat_corner $setup [sta::total_negative_slack -max] $hold [sta::total_negative_slack -min]]
puts $figures
set file [open $report.txt w]
puts $file $figures
close $file

if {$setup < 0 || $hold < 0} {
  puts "Flat: $flat_mode $flat_corner misses timing"
  exit 1
}
