# Checks of the placed layout

# The early sign-off run holds the constraints; this script holds the macros
# and supplies, which that run does not judge before routing.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DB_FILE)
set block [ord::get_db_block]

# Find cells and macros that are not placed legally
set illegal 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    puts "Not placed: [$inst getName]"
    incr illegal
  }
}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "Macro outside the core: [$inst getName]"
    incr illegal
  }
}
if { [catch {check_placement -verbose} message] } {
  puts $message
  incr illegal
}
puts "Illegal instances: $illegal"

# Find supply pins that are not on their net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set type [$mterm getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      puts "Unconnected supply pin: [$inst getName]/[$mterm getName]"
      incr unconnected
    }
  }
}
foreach net {VDD VSS} {
  if { [catch {check_power_grid -net $net} message] } {
    puts $message
    incr unconnected
  }
}
puts "Unconnected supply pins or nets: $unconnected"

if { $illegal + $unconnected > 0 } {
  utl::error FLW 931 "Placement checks failed."
}
puts "Placement checks passed."
