source flow/common/platform.tcl
read_db $env(BLOCK_DIR)/place.odb

# The reference has no scan outputs; their ports go, the nets stay.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $env(EQUIVALENCE_NETLIST)
