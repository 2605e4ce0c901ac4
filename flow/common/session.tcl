# WIRES
source $env(PLATFORM_DIR)/setRC.tcl
set_dont_use $env(LAYOUT_DONT_USE)
set_thread_count $env(THREADS)

proc save_stage {name} {
  write_db $::env(BLOCK_DIR)/$name.odb
  write_def $::env(BLOCK_DIR)/$name.def
}
