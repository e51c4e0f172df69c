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
set macro_gap   2.16
set ahb_gap     21.6
set tag_channel 16.2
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

# Data macros along the north edge
# R90 lays the 84 um side east-west with the pins on the south edge. The
# AHB pins enter through the gap between banks 1 and 2.
set data_macros [find_macros_of fakeram7_256x256]
set data_height [[[lindex $data_macros 0] getMaster] getWidth]
set data_width  [[[lindex $data_macros 0] getMaster] getHeight]
set data_height [expr {double($data_height) / $dbu}]
set data_width  [expr {double($data_width) / $dbu}]
set data_y [expr {$core_top - $data_height}]

set x $core_left
foreach inst $data_macros {
  set bank [bank_of $inst]
  place_on_grid $inst $x $data_y R90 0 -1 0
  set data_box($bank) [macro_box $inst]
  set x [expr {[lindex $data_box($bank) 2] + ($bank == 1 ? $ahb_gap : $macro_gap)}]
}

# Tag macros under their data macros
# Turned with the pins north, toward the compare logic in the channel
# below the data macro's read port (its east half).
foreach inst [find_macros_of fakeram7_256x32] {
  set bank [bank_of $inst]
  set tag_width  [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set tag_height [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  lassign $data_box($bank) data_left data_bottom data_right
  set x [expr {$data_right - $tag_width}]
  set y [expr {$data_bottom - $tag_channel - $tag_height}]
  place_on_grid $inst $x $y R270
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

# ROB files at the east end
# Upright, with their pins facing west, in columns from the east edge. A
# column takes as many files as its height holds, the first flush with the
# north edge and the next flush with the south edge.
set file_width  [expr {double([[[lindex $rob_files 0] getMaster] getWidth]) / $dbu}]
set file_height [expr {double([[[lindex $rob_files 0] getMaster] getHeight]) / $dbu}]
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
# It stands below the tag macros where the band leaves room, else in the
# gap between the tags of banks 1 and 2.
set tag_boxes [lsort -real -index 0 [lmap inst [find_macros_of fakeram7_256x32] { macro_box $inst }]]
set tag_bottom [tcl::mathfunc::min {*}[lmap box $tag_boxes { lindex $box 1 }]]
foreach inst $context_files {
  if { $tag_bottom - $core_bottom >= $file_height + 4 * $halo } {
    set x [expr {$core_left + $core_width / 2 - $file_width / 2}]
    set y [expr {$core_bottom + ($tag_bottom - $core_bottom - $file_height) / 2}]
  } else {
    set x [expr {([lindex $tag_boxes 1 2] + [lindex $tag_boxes 2 0] - $file_width) / 2}]
    set y [expr {$core_bottom + ([lindex $data_box(0) 1] - $core_bottom - $file_height) / 2}]
  }
  place_on_grid $inst $x $y R0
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
