read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(SRAM_LEFS) $env(READBACK_LEFS)] {
  read_lef $lef
}
foreach lib [concat $env(READBACK_CELL_LIBS) $env(SRAM_LIBS) $env(READBACK_LIBS)] {
  read_liberty $lib
}

# PINS AS THE VIEWS GIVE THEM
# One line a pin and view, with its direction, for the check to hold the
# abstract, the model and the netlist against each other.
foreach design $env(READBACK_DESIGNS) {
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "no LEF macro $design"
  }
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  puts [format "Readback size: %s %.3f %.3f" $design \
    [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      puts "Readback supply: $design [$mterm getName] [string tolower $type]"
      continue
    }
    puts "Readback pin: $design lef [$mterm getName] [string tolower [$mterm getIoType]]"
  }

  set cells [get_lib_cells -quiet */$design]
  if {[llength $cells] != 1} {
    error "[llength $cells] Liberty cells named $design"
  }
  foreach pin [get_lib_pins -of_objects $cells] {
    puts "Readback pin: $design lib [get_name $pin] [get_property $pin direction]"
  }
}
