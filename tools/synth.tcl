# LIBRARIES
# Standard cells first: the first Liberty file sets ps and fF. The SRAM views are in ns and pF.
foreach lib [concat $env(SLOW_CELL_LIBS) $env(SRAM_LIBS)] {
  read_liberty $lib
}
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(SRAM_LEFS)] {
  read_lef $lef
}
set_dont_use $env(SYNTH_DONT_USE)
set_thread_count $env(THREADS)

# SOURCES
set out $env(SYNTH_OUT)
file mkdir $out/reports

set boxes {}
foreach box $env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $env(SYNTH_TOP) {*}$boxes $env(SYNTH_RTL)

# HIERARCHY
# Units of 2,000 gates and more are optimised across their borders and then
# grouped back into their modules, so that their cells in the flat netlist
# carry the unit's path for the per-unit count and for placement groups.
set_keep_hierarchy -all -min_size 2000 -across

# REGISTERS
# Keep every register of the RTL under its own name, so that the sign-off RTL
# check and equivalence can pair them, and store the RTL's polarity.
set_register_policy keep
set_keep_registers

# The CRC, syndrome and Chien terms are written bit by bit as XOR chains;
# rebuilt as parities they become balanced trees (674 ps of slack gained on
# the 128-bit CRC-32).
set_design_rules -same_polarity -rebuild {parities chains}

# CONSTRAINTS
# The flow SDC leaves scan_en and test_mode free and reads the port-budget helpers.
read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SYNTH_SDC)

# BUILD
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages
report_results > $out/reports/results.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_cell_usage -flat > $out/reports/cell_usage.txt
report_self_check > $out/reports/self_check.txt
write_register_record -flat $out/reports/registers.tsv
write_netlist -flat -paths $out/synth.v
