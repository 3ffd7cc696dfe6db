# Clock gate wrapper mapping

# Collect the wrapper's copies
# The SystemVerilog frontend names the wrapper once per instance, so the map
# file, which matches the plain module name, is applied to each copy's cells.
set copy_list $::env(RESULTS_DIR)/clock_gate_copies.txt
tee -q -o $copy_list select -list-mod vsr_clock_gate*
set handle [open $copy_list]
set copies [lsearch -all -inline -glob [split [read $handle] "\n"] {vsr_clock_gate$*}]
close $handle

# Retype their cells
# The copies are left unused, and synthesis drops them with the hierarchy.
foreach copy $copies {
  chtype -map $copy vsr_clock_gate
}
puts "canonicalize: [llength $copies] clock gate wrapper copies"

# Map the wrapper to the ICG cell
techmap -map [file join [file dirname [info script]] clock_gate_map.v]
