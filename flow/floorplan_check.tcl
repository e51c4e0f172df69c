# Floorplan check

read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]

# Check each supply net
foreach net {VDD VSS} {
  puts "Grid check of $net"
  check_power_grid -net $net -floorplanning -error_file $::env(CHECK_DIR)/grid_$net.rpt
}

# Count the grid's vias that land on each macro's supply pins
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set count 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] } {
          continue
        }
        if { [$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] &&
             [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax] } {
          incr count
        }
      }
    }
    if { $count == 0 } {
      utl::error FLW 921 "No via joins $net_name to [$inst getName]."
    }
    puts [format "%-30s %-4s %s %5d vias" [$inst getName] [$inst getOrient] $net_name $count]
  }
}

# Find access points for every placed pin
puts "Pin access"
pin_access
