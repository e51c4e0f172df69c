# Incremental routing of a change on a routed layout

# Record each cell's master and place, and each signal net's pins
proc eco_snapshot { block } {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [lsearch {POWER GROUND} [$net getSigType]] >= 0 } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Open a change: fillers out, incremental global routing on
proc eco_begin { block } {
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  return [eco_snapshot $block]
}

# Close a change: strip and route again only the nets whose pins changed
# or moved, then fill. Returns the counts of added, removed, resized and
# moved cells and of rerouted nets.
proc eco_finish { block before report_prefix } {
  lassign $before cells_before nets_before
  lassign [eco_snapshot $block] cells_after nets_after

  set added {}
  set resized {}
  set moved {}
  dict for {name cell} $cells_after {
    if { ![dict exists $cells_before $name] } {
      lappend added $name
      continue
    }
    set old [dict get $cells_before $name]
    if { [lindex $old 0] ne [lindex $cell 0] } {
      lappend resized $name
    }
    if { [lrange $old 1 end] ne [lrange $cell 1 end] } {
      lappend moved $name
    }
  }
  set removed {}
  dict for {name cell} $cells_before {
    if { ![dict exists $cells_after $name] } {
      lappend removed $name
    }
  }

  # Nets with other pins, and nets on every pin of a new, resized or moved cell
  set reroute [dict create]
  dict for {name pins} $nets_after {
    if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins } {
      dict set reroute $name 1
    }
  }
  foreach name [concat $added $resized $moved] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [lsearch {POWER GROUND} [$net getSigType]] < 0 } {
        dict set reroute [$net getName] 1
      }
    }
  }

  # Strip their wires
  set stripped 0
  foreach name [dict keys $reroute] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr stripped
    }
  }
  set channel [open ${report_prefix}_nets.txt w]
  puts $channel [join [lsort [dict keys $reroute]] "\n"]
  close $channel
  set channel [open ${report_prefix}_cells.txt w]
  foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
    foreach name [lsort $names] {
      puts $channel "$kind\t$name"
    }
  }
  close $channel
  puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized,\
    [llength $moved] moved; [dict size $reroute] nets to route, $stripped of them stripped"

  if { [dict size $reroute] > 0 } {
    global_route -end_incremental -congestion_report_file ${report_prefix}_congestion.rpt
    detailed_route -output_drc ${report_prefix}_drc.rpt -verbose 1
    if { [file size ${report_prefix}_drc.rpt] > 0 } {
      utl::error FLW 980 "ECO: the router left violations, see ${report_prefix}_drc.rpt."
    }

    # Long new wires can break the antenna rule: add diodes and route again
    if { [repair_antennas] } {
      detailed_route -output_drc ${report_prefix}_drc.rpt -verbose 1
    }
    check_antennas -report_file ${report_prefix}_antennas.rpt
  }

  # Every net of two pins or more must have its wires
  set unrouted 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [lsearch {POWER GROUND} [$net getSigType]] >= 0 } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL" } {
      incr unrouted
    }
  }
  if { $unrouted } {
    utl::error FLW 981 "ECO: $unrouted nets are left without wires."
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  return [list [llength $added] [llength $removed] [llength $resized] [llength $moved] [dict size $reroute]]
}
