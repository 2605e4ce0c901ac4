# STAGE FIGURES
# Setup and hold over both corners, in one line that the run table takes.
proc report_stage {stage} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set setup_total [sta::total_negative_slack -max]
  set hold_total [sta::total_negative_slack -min]
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  puts [format "Figures: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, cell area %.1f um2" \
    $stage $setup $setup_total $hold $hold_total $area]
  report_design_area
}
