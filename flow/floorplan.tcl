source flow/common/platform.tcl
source flow/common/query.tcl
source flow/common/checks.tcl
source flow/common/power.tcl
source flow/scan/scan.tcl
source flow/$env(BLOCK)/setup.tcl

# NETLIST AND CONSTRAINTS
read_verilog $env(NETLIST)
link_design $design
read_sdc $env(FLOW_SDC)

# FLOORPLAN, GRID AND SCAN FLOPS
source flow/$design/floorplan.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
source flow/$design/pdn.tcl
swap_scan_flops

# REGISTERS AT THEIR PINS
if {[info exists pin_registers]} {
  foreach {pattern port} $pin_registers {
    set placed 0
    foreach inst [[block] getInsts] {
      if {[string match $pattern [$inst getName]]} {
        place_at_pin $inst $port
        puts "Floorplan: [$inst getName] beside $port"
        incr placed
      }
    }
    if {!$placed} {
      error "no register matches $pattern"
    }
  }
}
global_connect

# CHECKS
check_macros $macro_orients
check_supplies {VDD VSS}

write_feed_points $env(BLOCK_DIR)/power_sources.toml
save_stage floorplan
