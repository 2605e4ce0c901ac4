set design $env(BLOCK)
set corner $env(VIEW_CORNER)
set mode $env(HANDOFF_MODE)

# ONE MODE AT ONE CORNER
source flow/common/views.tcl
read_corner_views $corner $env(VIEW_BLOCK_LEFS) $env(VIEW_BLOCK_LIBS)
read_db $env(BLOCK_DIR)/final.odb
read_spef $env(BLOCK_DIR)/final.spef

# CONSTRAINTS
# The budgets count from the mean clock arrival on this layout at this
# corner, and the neighbours' lead scales with the corner that SIGNOFF_ROLE
# names, as in a sign-off session. The written file gives each budget its
# reference register by name, so it reads without the helper.
set source constraints/$design/$mode.sdc
set ::SIGNOFF_ROLE $corner
set ::clock_tree_built 1
read_sdc $source
set_propagated_clock [all_clocks]

set sdc $env(VIEW_DIR)/${design}_${mode}_$corner.sdc
write_sdc -no_timestamp $sdc

# The written file loses the comments, so it names its source, where every
# exception has its reason.
set file [open $sdc r]
set text [read $file]
close $file
set file [open $sdc w]
puts $file "# $design, mode $mode, $corner corner: written by make handoff from $source on the final layout."
puts $file "# The reason for each exception and case analysis stands in that file."
puts -nonewline $file $text
close $file
