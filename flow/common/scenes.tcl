# VIEWS OF BOTH MODES AT TWO CORNERS
# The routed stages time both modes at the slow and the fast corner in one
# session, each with the constraints whose port delays were counted from
# its own clock arrivals.
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(SRAM_LEFS)] {
  read_lef $lef
}
set scene_corners {slow fast}
foreach lib [concat $env(SLOW_CELL_LIBS) $env(FAST_CELL_LIBS) $env(SRAM_LIBS)] {
  read_liberty $lib
}

source flow/common/session.tcl

# A scene for each mode at each corner, from the budget stage's
# constraints, and the stage's extracted wires in all. A later call reads
# new wires into the same modes. Setup is repaired in the slow scenes and
# hold in the fast ones, as the sign-off checks them in both modes.
set scene_modes {func shift}
proc define_routed_scenes {budget_stage parasitics_stage {read_constraints 1}} {
  set block_libs [expr {[info exists ::block_libs] ? $::block_libs : {}}]
  read_spef -name $parasitics_stage $::env(BLOCK_DIR)/$parasitics_stage.spef
  foreach mode $::scene_modes {
    foreach corner $::scene_corners cell_libs [list $::env(SLOW_CELL_LIBS) $::env(FAST_CELL_LIBS)] {
      set scene ${mode}_$corner
      if {$read_constraints} {
        read_sdc -mode $scene $::env(BLOCK_DIR)/$budget_stage.$mode.$corner.sdc
      }
      set libs [concat $cell_libs $::env(SRAM_LIBS)]
      if {[dict exists $block_libs $corner]} {
        lappend libs [dict get $block_libs $corner]
      }
      define_scene $scene -mode $scene -liberty $libs -spef $parasitics_stage
    }
  }
}
