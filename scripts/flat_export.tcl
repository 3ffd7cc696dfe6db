# Netlist and estimated parasitics of a placed level

# Check the inputs
foreach name {FLAT_ODB FLAT_LIBERTY FLAT_NETLIST FLAT_SPEF FLAT_RC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_export: FAIL $name is not set"
    exit 1
  }
}
foreach path [concat $::env(FLAT_ODB) $::env(FLAT_LIBERTY) $::env(FLAT_RC)] {
  if {![file readable $path]} {
    puts "flat_export: FAIL missing file $path"
    exit 1
  }
}

# Load the placed database
puts "flat_export: reading $::env(FLAT_ODB)"
read_db $::env(FLAT_ODB)
foreach path $::env(FLAT_LIBERTY) {
  read_liberty $path
}
set block [ord::get_db_block]
puts "flat_export: [llength [$block getInsts]] instances in [$block getName]"

# Estimate wires from placement
# The estimate uses the platform's layer RC along Steiner trees, and the clock nets have no tree yet.
source $::env(FLAT_RC)
file mkdir [file dirname $::env(FLAT_SPEF)] [file dirname $::env(FLAT_NETLIST)]
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
puts "flat_export: estimated parasitics in $::env(FLAT_SPEF)"

# Write the netlist without taps and fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match "CORE_WELLTAP" [$master getType]] || [string match "CORE_SPACER" [$master getType]]
        || [string match "ENDCAP*" [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
puts "flat_export: netlist in $::env(FLAT_NETLIST)"
