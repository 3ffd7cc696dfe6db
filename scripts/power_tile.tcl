# Tile power from simulated activity

# Read the typical libraries and the netlist
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)

# Read constraints in functional mode
set ::env(SIGNOFF_MODE) func
read_sdc $::env(POWER_SDC)

# Read parasitics when given
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "power: parasitics from $::env(POWER_SPEF)"
} else {
  puts "power: no parasitics, pin loads only"
}

# Annotate activity from the window
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# Report totals
report_power -digits 6
