# Pin placement of the 1.25 GHz grade

# Take every signal pin of release 1.1 from its pin table, so that the grade
# drops into the same slice floorplan. The supply pins come from the grid.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set table $::env(PIN_TABLE)

set handle [open $table]
set lines [split [read $handle] "\n"]
close $handle

# Place each pin on its released shape
set placed 0
foreach line $lines {
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  if { [llength $line] != 6 } {
    utl::error FLW 921 "Unreadable line in $table: $line"
  }
  lassign $line name layer_name x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 922 "Pin $name of $table is not a port of the netlist."
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  $bpin setPlacementStatus FIRM
  incr placed
}

# Check that every signal port has its released pin
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$bterm getBPins]] != 1 } {
    utl::error FLW 923 "Port [$bterm getName] has no pin in $table."
  }
}
puts "pins: $placed pins placed from $table"
