# ROUTED PARASITICS
# The routed wires are extracted by OpenROAD from the DEF that the stage has
# just saved, as the sign-off extracts them. The layout tool's own
# extraction of the same partition DEF gave 9% more capacitance (13% on
# clock nets), which moved the mean clock arrival that the port budgets
# count from.
proc extract_routed {stage} {
  set def $::env(BLOCK_DIR)/$stage.def
  set block_lefs [expr {[info exists ::block_lefs] ? $::block_lefs : {}}]
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$::env(BLOCK_DIR)/$stage.spef EXTRACT_BLOCK_LEFS=$block_lefs \
    openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/extract.tcl > $::env(BLOCK_DIR)/$stage.extract.log 2>@1
  puts "Parasitics: $stage extracted"
}

proc read_parasitics {stage} {
  set spef $::env(BLOCK_DIR)/$stage.spef
  if {[sta::multi_corner]} {
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}
