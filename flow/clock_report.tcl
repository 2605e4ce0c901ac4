source flow/common/corners.tcl
source flow/common/query.tcl
source flow/common/clock.tcl
source flow/$env(BLOCK)/setup.tcl

read_db $env(BLOCK_DIR)/final.odb
read_sdc $env(BLOCK_DIR)/cts.sdc
# Arrivals count from the clock pins: a partition's constraints give
# CFG_CLK the top's lead at its pin as a source latency, which stays out.
unset_clock_latency -source [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $env(BLOCK_DIR)/final.spef
}

# The first gate or mux above a clock pin names its region.
proc clock_region {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return undriven
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [$inst getName]
    }
    set net [[lindex [input_iterms $inst] 0] getNet]
  }
  return undriven
}

# Early and late arrival of each clock's rising edge at a pin, per corner.
proc rising_arrivals {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
      dict set found $clock [list $early $late]
    }
  }
  return $found
}

# PORT REGISTERS
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
# Clocks, resets, the scan enable and test_mode reach every register and
# are no data ports.
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_sources && ![matches_any $name [concat $asynchronous_inputs $test_clock_ports $scan_enable_port]]} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  dict set port_registers [get_full_name $cell] 1
}

# ARRIVALS
set out [open $env(CLOCK_ARRIVALS) w]
puts $out [join {kind pin master region clock corner early late port} \t]
set root_gates [first_clock_gates [[block] findNet $root_clock_port]]
set gate_pins {}
foreach gate [instances_of ICG*] {
  lappend gate_pins [get_pins [$gate getName]/CLK]
}
foreach pin [concat [all_registers -clock_pins] $gate_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$inst in $root_gates} {
    set kind root_gate
  } elseif {[string match ICG* $master]} {
    set kind gate
  } elseif {[[$inst getMaster] isBlock]} {
    set kind sram
  } else {
    set kind register
  }
  set port [dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]
  foreach corner {slow fast} {
    dict for {clock times} [rising_arrivals $pin $corner] {
      puts $out [join [list $kind [get_full_name $pin] $master [clock_region $iterm] $clock $corner {*}$times $port] \t]
    }
  }
}
close $out
puts "Clock: arrivals written to $env(CLOCK_ARRIVALS)"
