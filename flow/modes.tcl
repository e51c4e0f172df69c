# Timing of one mode at one corner

# Run with one corner loaded (CORNERS=slow, typ or fast), since with several
# the controllers' generated clocks take the slow latency at every corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/eco_route.tcl
read_db $::env(DB_FILE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(LAYER_PARASITICS_FILE)

set mode $::env(MODE)
set corner $::env(CORNERS)
set action $::env(MODE_ACTION)
if { [llength $corner] != 1 } {
  utl::error FLW 960 "Give exactly one corner, not '$corner'."
}

# Estimate the wires
# A routed layout is extracted, a placed one estimated from placement.
set routed $::env(MODE_ROUTED)
if { $routed } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(MODE_OUT)].spef
  write_spef $spef
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc endpoint_slacks { kind } {
  set ends [find_timing_paths -path_delay $kind -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0.0]
  return [lmap end $ends { get_property $end slack }]
}

# Report worst slack and failing endpoints
proc report_mode { mode corner file } {
  set line [list $mode $corner]
  foreach kind {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $kind -group_path_count 1] {
      set slack [get_property $path slack]
      if { $worst == "" || $slack < $worst } {
        set worst $slack
      }
    }
    if { $worst == "" } {
      utl::error FLW 962 "No $kind path in $mode at $corner."
    }
    set slacks [endpoint_slacks $kind]
    set total [expr {[llength $slacks] ? [tcl::mathop::+ {*}$slacks] : 0.0}]
    lappend line [format %.1f $worst] [format %.1f $total] [llength $slacks]
  }
  set channel [open $file a]
  puts $channel [join $line "\t"]
  close $channel
  puts "modes: [join $line { }]"
}

# Cell names, masters and places, to find what a repair changed
proc cell_snapshot { block } {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# Repair one kind of miss in this mode
# A placed layout is repaired and legalized. A routed one is repaired on its
# extracted wires as an ECO: fillers out, repair, and legalize with every
# cell that the repair left alone locked. Only the nets whose pins changed or
# moved are then routed again, and the fillers go back.
proc repair_mode { kind routed } {
  set block [ord::get_db_block]
  if { $routed } {
    set before [eco_begin $block]
    set masters [dict create]
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  set before_cells [cell_snapshot $block]

  # Where the settings name a list of released cells, hold those in place
  # through the repair and the legalization, since a resize can otherwise
  # shift its neighbours by a site. The ECO's own cells stay free.
  set held {}
  if { $routed && [info exists ::env(ROUTED_KEEP_PLACES)] && $::env(ROUTED_KEEP_PLACES) ne "" } {
    set released [dict create]
    set channel [open $::env(ROUTED_KEEP_PLACES)]
    while { [gets $channel name] >= 0 } {
      dict set released $name 1
    }
    close $channel
    foreach inst [$block getInsts] {
      if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $released [$inst getName]] } {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
  }

  # On a routed layout the repair moves no cell it keeps, resizes a cell only
  # within its footprint, so that it stays in place, and pads only the ends
  # that miss
  set routed_args [expr {$routed ? {-skip_cell_moves -match_cell_footprint} : {}}]
  if { $kind == "hold" } {
    set hold_margin [expr {[info exists ::env(MODE_HOLD_MARGIN)] ? $::env(MODE_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
    if { $routed } {
      lappend routed_args -hold_missed_only
    }

    # Keep every cell of a routed layout in a hold repair where the settings
    # ask for it, so that the repair pads with new cells only. Swapped for a
    # delay cell, a scan-in buffer on a 90 um net broke the slew limit after
    # routing, which this stage does not time.
    set keep_cells [expr {$routed && [info exists ::env(ROUTED_HOLD_KEEP_SIZES)] && $::env(ROUTED_HOLD_KEEP_SIZES)}]
    if { $keep_cells } {
      set_dont_touch [get_cells *]
    }
    repair_timing -hold -setup_margin 0 -hold_margin $hold_margin {*}$routed_args -verbose
    if { $keep_cells } {
      unset_dont_touch [get_cells *]
    }
  } elseif { $kind == "design" } {
    repair_design -slew_margin 20 -cap_margin 20 {*}[expr {$routed ? {-match_cell_footprint} : {}}] -verbose
  } else {
    set few_args {}
    if { !$routed && [info exists ::env(TREE_SETUP_FEW_CELLS)] && $::env(TREE_SETUP_FEW_CELLS) } {
      set few_args $::env(SETUP_FEW_CELLS_ARGS)
    }
    repair_timing -setup -setup_margin 0 {*}$routed_args {*}$few_args -verbose
  }
  if { $routed } {
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
           && [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst [concat $locked $held] {
      $inst setPlacementStatus PLACED
    }
  } else {
    detailed_placement
  }
  check_placement -verbose
  set after [cell_snapshot $block]
  set changed 0
  dict for {name cell} $after {
    if { ![dict exists $before_cells $name] || [dict get $before_cells $name] != $cell } {
      incr changed
    }
  }
  puts "modes: repair changed $changed cells"
  if { $routed } {
    eco_finish $block $before $::env(REPORTS_DIR)/modes_eco_${kind}_$::env(MODE)_$::env(CORNERS)
  }
}

switch $action {
  report {
    report_mode $mode $corner $::env(MODE_OUT)
  }
  repair_design -
  repair_hold -
  repair_setup {
    set kind [string range $action 7 end]
    set path_delay [expr {$kind == "hold" ? "min" : "max"}]
    puts "modes: repair $kind in $mode at $corner"
    if { $kind == "design" } {
      report_check_types -max_slew -max_capacitance -violators
    } else {
      report_checks -path_delay $path_delay -group_path_count 5 -format end
    }
    repair_mode $kind $routed
    write_db $::env(MODE_OUT)
  }
  default {
    utl::error FLW 961 "Unknown action '$action'."
  }
}
