set row_height [microns [[[lindex [[block] getRows] 0] getSite] getHeight]]
set die_height [microns [[[block] getDieArea] yMax]]
set core_box [[block] getCoreArea]

# TEST MUXES
# Each functional clock's test mux stands at its pin, in the bottom row under
# a lane's pin and in the top row beside the root gate, so no wire runs
# ahead of the mux. They run in the fastest flavour, since every picosecond
# there adds to each register's insertion.
set clock_muxes {}
foreach bterm [[block] getBTerms] {
  set port [$bterm getName]
  if {![matches_any $port $functional_clock_ports]} continue
  lassign [$bterm getFirstPinLocation] found x y
  set x [microns $x]
  if {[microns $y] < $die_height / 2} {
    set y [microns [$core_box yMin]]
  } else {
    set y [expr {[microns [$core_box yMax]] - $row_height}]
  }
  foreach iterm [net_loads [$bterm getNet]] {
    set mux [$iterm getInst]
    if {$mux in $clock_muxes} continue
    lappend clock_muxes $mux
    regsub {_(R|L|SL)$} [[$mux getMaster] getName] _$clock_path_flavour master
    swap_master $mux $master
    place_in_row $mux $x $y
    puts "Clock: mux [$mux getName] of $port at [format %.3f $x] $y"
  }
}

# REGIONAL GATES
# The root gate stays under the core_clk pin where the floorplan put it. The
# correction gate moves to the centre of its region, and each gate's enable
# register comes beside it.
set root_gates [first_clock_gates [[block] findNet $root_clock_port]]
set clock_gates [instances_of ICG*]
foreach gate $clock_gates {
  regsub {_(R|L|SL)$} [[$gate getMaster] getName] _$clock_path_flavour master
  swap_master $gate $master
  if {$gate ni $root_gates} {
    move_gate_to_sinks $gate $row_height
  }
  place_enable_beside $gate $row_height
}
