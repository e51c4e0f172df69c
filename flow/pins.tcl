# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set center [expr {$die_width / 2}]

proc ports_matching { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if { $names == {} } {
    utl::error FLW 911 "No port matches $patterns."
  }
  return [lsort -dictionary $names]
}

proc macro_boxes { master_name } {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort -integer -index 0 $boxes]
}

proc span { edge begin end } {
  return [format "%s:%.3f-%.3f" $edge $begin $end]
}

# Keep each bus together, in bit order
proc constrain_buses { names region } {
  set buses {}
  foreach name $names {
    regsub {\[\d+\]$} $name {} bus
    dict lappend buses $bus $name
  }
  set_io_pin_constraint -pin_names $names -region $region
  dict for {bus bits} $buses {
    if { [llength $bits] > 1 } {
      set_io_pin_constraint -group -order -pin_names $bits
    }
  }
}

# FIB input on the west edge
constrain_buses [ports_matching {fib_*}] left:*

# Rewrite output on the east edge, beside the ROB register files
constrain_buses [ports_matching {rw_*}] [span right 2 [expr {$die_height - 2}]]

# AHB-Lite on the north edge, in the gap between data macros 1 and 2
set data_boxes [macro_boxes fakeram7_256x256]
set gap_begin [expr {double([lindex $data_boxes 1 2]) / $dbu + 1}]
set gap_end   [expr {double([lindex $data_boxes 2 0]) / $dbu - 1}]
constrain_buses [ports_matching {ahb_*}] [span top $gap_begin $gap_end]

# Clocks, resets and test in the middle of the south edge
set test_half 8
set clock_ports [ports_matching {*_clk hclk *rst_n test_* scan_*}]
constrain_buses $clock_ports [span bottom [expr {$center - $test_half}] [expr {$center + $test_half}]]

# AXI read address west of them, read data east
set axi_width 45
constrain_buses [ports_matching {axi_ar* axi_rready}] \
  [span bottom [expr {$center - $test_half - $axi_width}] [expr {$center - $test_half - 1}]]
constrain_buses [ports_matching {axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast axi_ruser*}] \
  [span bottom [expr {$center + $test_half + 1}] [expr {$center + $test_half + $axi_width}]]

# Check that every port has an interface
foreach bterm [$block getBTerms] {
  if { ![regexp {^(fib_|rw_|axi_|ahb_|test_|scan_|core_|mem_|hclk|hrst_n)} [$bterm getName]] } {
    utl::error FLW 912 "Port [$bterm getName] belongs to no interface."
  }
}

# Pins on the east and west edges use M4, those on the north and south M5.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Fix the pins, so that the placement steps keep them.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
