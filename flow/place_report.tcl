# Placement report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DB_FILE)
read_sdc $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Report area
report_design_area

# Report setup slack per clock at the slow corner
puts [format "%-14s %10s %12s %10s" clock "wns (ps)" "tns (ps)" endpoints]
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set ends [find_timing_paths -path_delay max -corner slow -path_group $clock \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  set total 0.0
  foreach end $ends {
    set slack [get_property $end slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
    if { $slack < 0 } {
      set total [expr {$total + $slack}]
    }
  }
  if { $worst == "" } {
    set worst "-"
  } else {
    set worst [format "%.1f" $worst]
  }
  puts [format "%-14s %10s %12.1f %10d" $clock $worst $total [llength $ends]]
}
puts "Whole design at the slow corner"
report_worst_slack -max
report_tns -max

# Report the worst path
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew}

# Report congestion from a trial global route
global_route -allow_congestion -congestion_report_file $::env(REPORT_DIR)/place_congestion.rpt -verbose
