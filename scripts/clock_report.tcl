# Clock insertion and skew report

# Run with one corner loaded (CORNERS=slow or fast): with several, a pin's
# arrival is the worst of all of them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DB_FILE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)

set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  puts "Clock report failed: give exactly one corner, not '$corner'"
  exit 1
}
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(REPORT_DIR)/clock_report_$corner.spef
write_spef $spef
read_spef $spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]

# Collect the sinks of a tree: every pin that is not a buffer's or an
# inverter's, behind the root through buffers and inverters.
proc tree_sinks { root_net } {
  set sinks {}
  set queue [list $root_net]
  while { $queue != {} } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

set failures {}
puts "Clock trees in [file rootname [file tail $::env(FLOW_SDC_FILE)]] mode at $corner"
puts [format "%-10s %-6s %6s %9s %9s %9s %9s %9s" tree corner sinks "min (ps)" "max (ps)" "skew" \
  "west max" "east max"]
foreach {clock root} {core u_occ_core.u_out_mux.u_cell/Y mem u_occ_mem.u_out_mux.u_cell/Y
                      hclk u_hclk_mux.u_cell/Y} {
  set root_pin [get_pins $root]
  set root_arrival [get_property $root_pin arrival_max_rise]
  set root_net [$block findNet [get_full_name [get_nets -of_objects $root_pin]]]

  # Time each sink from the root
  set delays {}
  set west {}
  set east {}
  set worst_sink ""
  foreach iterm [tree_sinks $root_net] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if { ![string is double -strict $arrival] || [string match *INF* $arrival] } {
      lappend failures "$clock: $name has no arrival"
      continue
    }
    set delay [expr {$arrival - $root_arrival}]
    lappend delays $delay
    set x [expr {double([lindex [[$iterm getInst] getLocation] 0]) / $dbu}]
    if { $x < $die_width / 5 } {
      lappend west $delay
    } elseif { $x > 4 * $die_width / 5 } {
      lappend east $delay
    }
    if { $worst_sink == "" || $delay > $worst_delay } {
      set worst_sink $name
      set worst_delay $delay
    }
  }
  if { $delays == {} } {
    lappend failures "$clock: no sinks"
    continue
  }

  set shortest [tcl::mathfunc::min {*}$delays]
  set longest [tcl::mathfunc::max {*}$delays]
  set skew [expr {$longest - $shortest}]
  set west_max [expr {$west == {} ? "-" : [format %.1f [tcl::mathfunc::max {*}$west]]}]
  set east_max [expr {$east == {} ? "-" : [format %.1f [tcl::mathfunc::max {*}$east]]}]
  puts [format "%-10s %-6s %6d %9.1f %9.1f %9.1f %9s %9s" $clock $corner [llength $delays] $shortest \
    $longest $skew $west_max $east_max]
  puts [format "  latest sink %s at %.1f ps" $worst_sink $worst_delay]

  if { $longest > $insertion_limit } {
    lappend failures [format "%s: insertion %.1f ps over %s ps at %s" $clock $longest $insertion_limit $worst_sink]
  }
  if { $skew > $skew_limit } {
    lappend failures [format "%s: skew %.1f ps over %s ps" $clock $skew $skew_limit]
  }
}

if { $failures != {} } {
  foreach failure $failures {
    puts "  $failure"
  }
  puts "Clock report failed at $corner: [llength $failures] misses"
  exit 1
}
puts "Clock report passed at $corner: insertion at most $insertion_limit ps, skew at most $skew_limit ps"
