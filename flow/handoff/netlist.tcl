# Netlists for integration

read_db $::env(DB_FILE)

# Find the physical cells: fill, decap and taps
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} } {
      lappend physical [$master getName]
    }
  }
}
puts "netlist: [llength $physical] physical masters left out of the logical netlist"

# Write the logical netlist for timing and simulation
write_verilog -remove_cells $physical $::env(LOGICAL_NETLIST)

# Write the physical netlist with supplies for LVS
write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST)
