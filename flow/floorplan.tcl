# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set core_width  [expr {$core_right - $core_left}]

set site [lindex [[lindex [$block getRows] 0] getSite] 0]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Spacing, in um
set macro_gap    2.16
set west_band   20.0
set pin_channel 20.0
set rob_channel 16.2

proc find_macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  if { $found == {} } {
    utl::error FLW 901 "No instance of $master_name in the netlist."
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names { a b } {
  return [string compare [$a getName] [$b getName]]
}

proc bank_of { inst } {
  if { ![regexp {u_bank(\d+)} [$inst getName] -> bank] } {
    utl::error FLW 902 "Macro [$inst getName] belongs to no bank."
  }
  return $bank
}

proc track_grid { layer_name axis } {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { $axis == "x" } {
    set lines [$grid getGridX]
  } else {
    set lines [$grid getGridY]
  }
  return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

# Smallest step along the placement grid that brings a pin centre onto a
# routing track, in the given direction (-1 or 1) or either (0). Where the
# macro's size rules that out (the tag macro's 8.36 um side on the row
# grid), the step falls to the manufacturing grid.
proc grid_shift { center origin pitch step direction } {
  foreach grid [list $step 1] {
    for { set k 0 } { $k <= $pitch } { incr k } {
      foreach sign {1 -1} {
        if { $direction != 0 && $sign != $direction } {
          continue
        }
        set shift [expr {$sign * $k * $grid}]
        if { (($center + $shift - $origin) % $pitch) == 0 } {
          return $shift
        }
      }
    }
  }
}

# Place one macro on the site and row grid, with its pins on the M4 tracks
# (their own layer) and the M5 tracks (their access from above). All pins
# of a macro share one pitch, so the first pin stands for all.
proc place_on_grid { inst x y orient { direction_x 0 } { direction_y 0 } { on_rows 1 } } {
  global dbu core_left core_bottom site_width row_height
  set step_x [expr {round($site_width * $dbu)}]
  set step_y [expr {$on_rows ? round($row_height * $dbu) : 1}]
  set x0 [expr {round($core_left * $dbu) + round(($x - $core_left) / $site_width) * $step_x}]
  set y0 [expr {round($core_bottom * $dbu) + round(($y - $core_bottom) * $dbu / $step_y) * $step_y}]
  $inst setOrient $orient
  $inst setLocation $x0 $y0

  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] == "SIGNAL" } {
      set pin [$iterm getBBox]
      break
    }
  }
  lassign [track_grid M5 x] origin_x pitch_x
  lassign [track_grid M4 y] origin_y pitch_y
  set shift_x [grid_shift [expr {([$pin xMin] + [$pin xMax]) / 2}] $origin_x $pitch_x $step_x $direction_x]
  set shift_y [grid_shift [expr {([$pin yMin] + [$pin yMax]) / 2}] $origin_y $pitch_y $step_y $direction_y]
  $inst setLocation [expr {$x0 + $shift_x}] [expr {$y0 + $shift_y}]
  $inst setPlacementStatus FIRM
}

proc macro_box { inst } {
  global dbu
  set box [$inst getBBox]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Register files
set rob_files {}
set context_files {}
foreach inst [find_macros_of fakeregfile_128x64] {
  if { [string match "*u_rob*" [$inst getName]] } {
    lappend rob_files $inst
  } elseif { [string match "*u_pmt*" [$inst getName]] } {
    lappend context_files $inst
  } else {
    utl::error FLW 903 "Register file [$inst getName] is neither in the ROB nor in the PMT."
  }
}

set data_macros [find_macros_of fakeram7_256x256]
set data_master [[lindex $data_macros 0] getMaster]
set data_width  [expr {double([$data_master getWidth]) / $dbu}]
set data_height [expr {double([$data_master getHeight]) / $dbu}]
set tag_macros [find_macros_of fakeram7_256x32]
set tag_master [[lindex $tag_macros 0] getMaster]
set tag_width  [expr {double([$tag_master getWidth]) / $dbu}]
set tag_height [expr {double([$tag_master getHeight]) / $dbu}]
set file_width  [expr {double([[[lindex $rob_files 0] getMaster] getWidth]) / $dbu}]
set file_height [expr {double([[[lindex $rob_files 0] getMaster] getHeight]) / $dbu}]
if { $core_top - $core_bottom < $data_height } {
  utl::error FLW 904 "The core is lower than an upright data macro ($data_height um)."
}

# Bank pairs
# The macros stand upright, so that their M4 pins meet M4 tracks. In each
# pair the even bank is mirrored (MY) and the odd one is not (R0), so both
# face one channel with their pins. The two tag macros stand back to back
# in that channel, flush with the north edge, each facing its own bank.
# Their read ports then sit at mid-height, level with the data read ports
# in the south half.
set pair_width [expr {2 * $data_width + 2 * $pin_channel + 2 * $tag_width + $macro_gap}]
set rob_width  [expr {2 * $file_width + $rob_channel}]
set centre_width [expr {($core_width - $west_band - 2 * $pair_width - $rob_width) * 0.85}]
set pair_left(0) [expr {$core_left + $west_band}]
set pair_left(1) [expr {$pair_left(0) + $pair_width + $centre_width}]
set data_y [expr {$core_top - $data_height}]
set tag_y  [expr {$core_top - $tag_height}]

foreach inst $data_macros {
  set bank [bank_of $inst]
  set left $pair_left([expr {$bank / 2}])
  if { $bank % 2 == 0 } {
    place_on_grid $inst $left $data_y MY 1 -1 0
  } else {
    place_on_grid $inst [expr {$left + $pair_width - $data_width}] $data_y R0 -1 -1 0
  }
  set data_box($bank) [macro_box $inst]
}

foreach inst $tag_macros {
  set bank [bank_of $inst]
  set left $pair_left([expr {$bank / 2}])
  if { $bank % 2 == 0 } {
    place_on_grid $inst [expr {$left + $data_width + $pin_channel}] $tag_y R0 -1 -1 0
  } else {
    set x [expr {$left + $pair_width - $data_width - $pin_channel - $tag_width}]
    place_on_grid $inst $x $tag_y MY 1 -1 0
  }
}

# ROB files at the east end
# Upright, with their pins facing west, in columns from the east edge. A
# column takes as many files as its height holds, the first flush with the
# north edge and the next flush with the south edge.
set halo [lindex $::env(MACRO_PLACE_HALO) 1]
set per_column [expr {int(($core_top - $core_bottom + 2 * $halo) / ($file_height + 2 * $halo))}]
set per_column [expr {min($per_column, 2)}]
set x [expr {$core_right - $file_width}]
set slot 0
foreach inst [lsort -decreasing -command compare_inst_names $rob_files] {
  if { $slot == $per_column } {
    set x [expr {$x - $rob_channel - $file_width}]
    set slot 0
  }
  if { $slot == 0 } {
    place_on_grid $inst $x [expr {$core_top - $file_height}] R0 -1 -1 0
  } else {
    place_on_grid $inst $x $core_bottom R0 -1 1 0
  }
  incr slot
}

# Context file in the centre
# Against the back of data macro 2, facing west into the PMT, at mid-height.
foreach inst $context_files {
  set x [expr {[lindex $data_box(2) 0] - 2 * $macro_gap - $file_width}]
  set y [expr {$core_bottom + ($core_top - $core_bottom - $file_height) / 2}]
  place_on_grid $inst $x $y R0
}

# Move the register file pins off the M5 tracks
# Their obstruction stops 0.1 um short of the pin edge, so the router
# otherwise drops a via into every pin on the one M5 track above the pin
# column, and those wires short. Half an M5 pitch leaves only the M4
# entry from the west, as the RAMs have.
lassign [track_grid M5 x] origin_x pitch_x
foreach inst [concat $rob_files $context_files] {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - $pitch_x / 2}] $y
  $inst setPlacementStatus FIRM
}

# Check that the macros stay in the core and apart
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach first $macros {
  lassign [macro_box $first] left bottom right top
  if { $left < $core_left - 1e-6 || $bottom < $core_bottom - 1e-6 ||
       $right > $core_right + 1e-6 || $top > $core_top + 1e-6 } {
    utl::error FLW 906 "Macro [$first getName] leaves the core."
  }
  foreach second $macros {
    if { [string compare [$first getName] [$second getName]] >= 0 } {
      continue
    }
    lassign [macro_box $first] left bottom right top
    lassign [macro_box $second] other_left other_bottom other_right other_top
    if { $left < $other_right + $halo && $other_left < $right + $halo &&
         $bottom < $other_top + $halo && $other_bottom < $top + $halo } {
      utl::error FLW 905 "Macros [$first getName] and [$second getName] are closer than $halo um."
    }
  }
}

# Report placement
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lassign [macro_box $inst] left bottom right top
    puts [format "macro %-30s %-20s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] \
      [[$inst getMaster] getName] [$inst getOrient] $left $bottom $right $top]
  }
}
