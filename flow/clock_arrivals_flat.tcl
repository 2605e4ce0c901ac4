source flow/flat_netlists.tcl

read_sdc $env(FLAT_SDC)
set_propagated_clock [all_clocks]

# PORT REGISTERS
# Clocks, resets, the scan enable and test_mode reach every register and
# are no data ports.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_sources && ![string match *rst_n* $name] && $name ni {scan_clk scan_en test_mode}} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
  dict set port_registers [get_full_name $cell] 1
}

# A register that makes a generated clock is no leaf of a tree.
set dividers {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    foreach cell [get_fanin -to $source -startpoints_only -only_cells -flat] {
      dict set dividers [get_full_name $cell] 1
    }
  }
}
# The lock-up latch on the divider's scan hop shares its clock at the root.
foreach cell [get_cells -quiet scan_lockup_divider] {
  dict set dividers [get_full_name $cell] 1
}

# ARRIVALS
set out [open $env(CLOCK_ARRIVALS) w]
puts $out [join {kind pin master clock corner early late port} \t]
set gate_pins {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  lappend gate_pins [get_pins [get_full_name $gate]/CLK]
}
# The trunk's buffers give its segments.
set trunk_pins [get_pins clock_trunk_*/*]
foreach {group pins} [list sinks [concat [all_registers -clock_pins] $gate_pins] trunk $trunk_pins] {
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$group eq "trunk"} {
      set kind trunk
    } elseif {[string match ICG* $master]} {
      set kind gate
    } elseif {[string match fake* $master]} {
      set kind sram
    } elseif {[dict exists $dividers [get_full_name $cell]]} {
      set kind divider
    } else {
      set kind register
    }
    set port [dict exists $port_registers [get_full_name $cell]]

    # Early and late arrival of each clock's rising edge
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    foreach line [split $text "\n"] {
      if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
        puts $out [join [list $kind [get_full_name $pin] $master $clock $flat_corner $early $late $port] \t]
      }
    }
  }
}
close $out
puts "Clock: flat arrivals written to $env(CLOCK_ARRIVALS)"
