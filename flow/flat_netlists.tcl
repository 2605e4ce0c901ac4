set flat_mode $env(FLAT_MODE)
set flat_corner $env(FLAT_CORNER)

source flow/common/views.tcl
read_corner_views $flat_corner

# NETLISTS AND PARASITICS
# Each instance of a hardened block takes the block's own extracted wires.
foreach netlist $env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $env(FLAT_TOP)
read_spef $env(FLAT_SPEF)
# Instances of the block are taken from the top's netlist, because the
# layout tool's get_cells finds only the first of them in a hierarchy.
set file [open [lindex $env(FLAT_NETLISTS) end]]
set block_instances [regexp -all -inline -line "^\\s*$env(FLAT_BLOCK)\\s+(\\S+)\\s*\\(" [read $file]]
close $file
if {![llength $block_instances]} {
  error "no instance of $env(FLAT_BLOCK) in the top's netlist"
}
foreach {line instance} $block_instances {
  read_spef -path $instance $env(FLAT_BLOCK_SPEF)
}

# The constraints scale the neighbours' latency by the corner, and take the
# port budgets from the built trees.
set ::SIGNOFF_ROLE $flat_corner
set ::clock_tree_built 1
