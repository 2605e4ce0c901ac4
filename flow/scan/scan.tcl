# SCAN TWINS
# The kit's scan flops have QN only, like the plain flops that synthesis may
# use, so a swap keeps every functional pin and the chains invert at each flop.
proc scan_twin {name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $name -> edge drive flavour]} {
    return SDF${edge}x${drive}_ASAP7_75t_$flavour
  }
  return ""
}

# The scan flop has two pins more, which odb's own swap refuses, so a new
# instance of the same name takes over every connection.
proc replace_master {inst master} {
  set name [$inst getName]
  $inst rename "${name}.plain"
  set scan [odb::dbInst_create [block] $master $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan findITerm $pin] connect $net
  }
  # a placement group or region that held the flop holds its twin
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group removeInst $inst
    $group addInst $scan
  }
  odb::dbInst_destroy $inst
  return $scan
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc swap_scan_flops {} {
  set enable [[block] findNet $::scan_enable_port]
  set count 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      if {[is_register $inst] && ![is_scan_flop $inst]} {
        error "[$inst getName] ([$master getName]) has no scan twin"
      }
      continue
    }
    set scan [replace_master $inst [[ord::get_db] findMaster $twin]]
    [$scan findITerm SE] connect $enable
    incr count
  }
  puts "Scan: $count flops swapped for scan flops"
  return $count
}

# DATA SOURCES
# Registers, macros and input ports that reach a net through logic alone.
proc data_sources {net depth} {
  global data_source_memo
  if {$net eq "NULL" || $depth == 0} {
    return {}
  }
  set key [$net getName]
  if {[info exists data_source_memo($key)]} {
    return $data_source_memo($key)
  }
  set data_source_memo($key) {}
  set sources {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend sources [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend sources [list register [$inst getName]]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend sources [list macro [$inst getName]]
    } else {
      foreach input [input_iterms $inst] {
        lappend sources {*}[data_sources [$input getNet] [expr {$depth - 1}]]
      }
    }
  }
  set data_source_memo($key) [lsort -unique $sources]
  return $data_source_memo($key)
}

# A synchronizer's first stage samples another clock's register or an
# asynchronous input.
proc is_first_stage {inst tree} {
  foreach source [data_sources [[$inst findITerm D] getNet] 8] {
    lassign $source kind name
    if {$kind eq "port"} {
      foreach pattern $::asynchronous_inputs {
        if {[string match $pattern $name]} {
          return 1
        }
      }
    }
    if {$kind eq "register"} {
      set driver [[block] findInst $name]
      if {[functional_clock [$driver findITerm CLK]] ne $tree} {
        return 1
      }
    }
  }
  return 0
}

# A run of one tree that ends on a lock-up latch or the scan output must not
# end on a synchronizer's first stage, which would then feed more than its
# second stage. The last register that is not a first stage moves to the end.
proc end_on_plain {flops tree} {
  set end [expr {[llength $flops] - 1}]
  while {$end >= 0 && [is_first_stage [lindex $flops $end] $tree]} {
    incr end -1
  }
  if {$end < 0} {
    error "a run of $tree holds only first stages"
  }
  set last [lindex $flops $end]
  return [concat [lreplace $flops $end $end] [list $last]]
}

# SNAKE ORDER
# Vertical stripes from west to east, up one stripe and down the next.
proc snake_order {flops stripes left width} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set stripe [expr {min($stripes - 1, int(($x - $left) / $width * $stripes))}]
    set along [expr {$stripe % 2 ? -$y : $y}]
    lappend keyed [list $stripe $along [$inst getName] $inst]
  }
  set keyed [lsort -index 2 $keyed]
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed { lindex $item 3 }]
}

proc connect_port {name iterm} {
  $iterm connect [[block] findNet $name]
}

proc new_net {name} {
  return [odb::dbNet_create [block] $name]
}

# CHAINS
# Registers are grouped by the clock port of their tree. The chains split the
# core into stripes from west to east. Each chain begins and ends on the
# chain-end clock's registers and carries whole trees of the other clocks,
# each between two runs of the chain-end tree, with a lock-up latch on the
# launching tree's clock at every change of tree. No run of one tree, and so
# no chain, ends on a synchronizer's first stage.
proc stitch_scan_chains {report} {
  set core [[block] getCoreArea]
  set left [microns [$core xMin]]
  set width [microns [$core dx]]
  set chains $::scan_chains

  set trees [dict create]
  foreach inst [[block] getInsts] {
    if {![is_scan_flop $inst]} continue
    set tree [functional_clock [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    dict lappend trees $tree [list $inst [microns $x] [microns $y]]
  }
  if {![dict exists $trees $::chain_end_clock]} {
    error "no scan flop on $::chain_end_clock to begin and end the chains"
  }

  # other trees go whole to the chain whose stripe of the core holds their
  # middle, so that lane 0 rides on chain 0 at the west and so on
  set load [lrepeat $chains 0]
  set others [lrepeat $chains {}]
  foreach tree [lsort [dict keys $trees]] {
    if {$tree eq $::chain_end_clock} continue
    set flops [dict get $trees $tree]
    set middle [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 1 }]] / [llength $flops]}]
    set c [expr {min($chains - 1, int(($middle - $left) / $width * $chains))}]
    lset load $c [expr {[lindex $load $c] + [llength $flops]}]
    lset others $c [concat [lindex $others $c] [list $tree]]
  }

  # the chain-end tree fills every chain to the same length
  set core_flops [snake_order [dict get $trees $::chain_end_clock] [expr {4 * $chains}] $left $width]
  set total 0
  dict for {tree flops} $trees {
    incr total [llength $flops]
  }
  set lockups 0
  set start 0
  set lines {}
  # a top's own chains follow its partitions' on the scan ports
  set port_offset [expr {[info exists ::scan_port_offset] ? $::scan_port_offset : 0}]
  for {set c 0} {$c < $chains} {incr c} {
    set length [expr {($total * ($c + 1)) / $chains - ($total * $c) / $chains}]
    set count [expr {$length - [lindex $load $c]}]
    if {$count < [llength [lindex $others $c]] + 2} {
      error "chain $c has room for $count $::chain_end_clock registers"
    }
    set own [lrange $core_flops $start [expr {$start + $count - 1}]]
    incr start $count

    # every other tree sits between two runs of the chain-end tree, so a
    # lock-up only ever joins that tree to another; no run ends on a first
    # stage
    set parts [expr {[llength [lindex $others $c]] + 1}]
    set order {}
    set part 0
    foreach tree [concat [lindex $others $c] [list {}]] {
      set from [expr {($part * [llength $own]) / $parts}]
      set to [expr {(($part + 1) * [llength $own]) / $parts - 1}]
      lappend order {*}[end_on_plain [lrange $own $from $to] $::chain_end_clock]
      if {$tree ne ""} {
        lappend order {*}[end_on_plain [snake_order [dict get $trees $tree] 4 $left $width] $tree]
      }
      incr part
    }

    # stitch
    connect_port "scan_in\[[expr {$c + $port_offset}]\]" [[lindex $order 0] findITerm SI]
    set previous [lindex $order 0]
    set previous_tree $::chain_end_clock
    set segments [list $previous_tree]
    foreach inst [lrange $order 1 end] {
      set tree [functional_clock [$inst findITerm CLK]]
      set data [[$previous findITerm QN] getNet]
      if {$tree ne $previous_tree} {
        set name "scan_lockup_${c}_$lockups"
        set latch [odb::dbInst_create [block] [[ord::get_db] findMaster $::lockup_cell] $name]
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $data
        set data [new_net "${name}_q"]
        [$latch findITerm Q] connect $data
        $latch setLocation {*}[$previous getLocation]
        $latch setPlacementStatus PLACED
        incr lockups
        lappend segments $tree
      }
      [$inst findITerm SI] connect $data
      set previous $inst
      set previous_tree $tree
    }

    # scan out from the last register's own net
    set port [[block] findBTerm "scan_out\[[expr {$c + $port_offset}]\]"]
    set old [$port getNet]
    $port disconnect
    $port connect [[$previous findITerm QN] getNet]
    remove_dead_drivers $old

    lappend lines [format "chain %d: %d registers, trees %s, in %s, out %s" $c [llength $order] $segments \
      [[lindex $order 0] getName] [$previous getName]]
  }
  set file [open $report w]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  puts $file "lockups: $lockups"
  close $file
  puts "Scan: $chains chains, $total registers, $lockups lock-up latches"
}

# The tied-off scan outputs of synthesis leave a buffer and a tie cell that
# now drive nothing.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set inputs [input_iterms $driver]
    set next [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}
