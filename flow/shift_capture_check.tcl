source flow/flat_netlists.tcl

# SHIFT CAPTURE OF THE CROSSBAR AND TX PCS INPUTS
# In shift every register that these inputs reach takes its scan input if
# every end that they reach, through both levels, is the D pin of a scan
# flop whose scan enable is driven from scan_en alone, through buffers,
# inverters and delay cells; make scan-shift-ananke_pcs shows that every
# chain shifts with scan_en at 1, these flops among them.
# SHIFT_CAPTURE_INPUTS names other inputs, to see the check fail on one
# that reaches more than scan flops' D pins (test_mode does).
set input_names {xbar_rx_credit* xbar_tx_valid* xbar_tx_flit* pcs_tx_credit*}
if {[info exists env(SHIFT_CAPTURE_INPUTS)]} {
  set input_names $env(SHIFT_CAPTURE_INPUTS)
}
set inputs [get_ports $input_names]
set ends [get_fanout -from $inputs -flat -endpoints_only -trace_arcs all]
set faults 0
set flops 0
set enables [dict create]
foreach pin $ends {
  set cell [get_cells -quiet -of_objects $pin]
  if {![llength $cell] || [catch {list [get_property $cell ref_name] [get_property $pin lib_pin_name]} names]} {
    puts "Shift capture: [get_full_name $pin] is not a pin of a library cell"
    incr faults
    continue
  }
  lassign $names master name
  if {![string match SDF* $master] || $name ne "D"} {
    puts "Shift capture: [get_full_name $pin] ($master) is not the D pin of a scan flop"
    incr faults
    continue
  }
  incr flops
  set enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
  set starts [get_fanin -to $enable -flat -startpoints_only -trace_arcs all]
  set drivers [get_fanin -to $enable -flat -only_cells -trace_arcs all]
  set start_names [lsort -unique [lmap start $starts { get_full_name $start }]]
  set other {}
  foreach driver $drivers {
    set ref [get_property $driver ref_name]
    if {[get_full_name $driver] eq [get_full_name $cell] || [get_property $driver is_hierarchical]} continue
    if {![string match BUF* $ref] && ![string match INV* $ref] && ![string match HB* $ref]} {
      lappend other $ref
    }
  }
  if {$start_names ne "scan_en" || [llength $other]} {
    puts "Shift capture: the scan enable of [get_full_name $cell] comes from {$start_names} through {$other}"
    incr faults
  }
}
puts "Shift capture: [llength $ends] ends reached from [llength $inputs] inputs, $flops scan flop D pins, $faults faults"
if {$faults || !$flops} {
  exit 1
}
