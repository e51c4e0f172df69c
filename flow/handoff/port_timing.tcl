# Port slacks in a plain timing session

# Load the libraries and the netlist, without the sign-off command's SDC procedures
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
foreach netlist $::env(NETLIST_FILES) {
  read_verilog $netlist
}
link_design $::env(TOP)

# Read the constraints before the parasitics, so that the loads count
read_sdc $::env(SDC_FILE)
if { [info exists ::env(SPEF_FILE)] } {
  read_spef $::env(SPEF_FILE)
}

# Write the worst setup and hold slack through each port but the clocks
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set stream [open $::env(SLACK_FILE) w]
puts $stream "port\tsetup\thold"
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if { $name in $clock_ports } {
    continue
  }
  puts $stream [format "%s\t%s\t%s" $name [get_property $port slack_max] [get_property $port slack_min]]
}
close $stream
puts "port_timing: wrote $::env(SLACK_FILE)"
