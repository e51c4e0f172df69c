# Slack of the path classes of the grade review

# Run with one corner loaded. On a routed layout give the extracted wires of
# sign-off (PATH_SPEF); on a placement the wires are estimated and the clocks
# are ideal.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DB_FILE)
if { $::env(PATH_SPEF) != "" } {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
  read_spef $::env(PATH_SPEF)
} else {
  read_sdc $::env(FLOW_SDC_FILE)
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

# Each class: name, then the start and end points of its paths
set classes {
  {"rw_ready into the output buffer"       {-from [get_ports rw_ready]}}
  {"fib_valid into the skid buffer"         {-from [get_ports fib_valid]}}
  {"FIB handshake register into the skid"   {-from [get_cells u_seq.ready_q*] -to [get_cells u_seq.skid*]}}
  {"fib_ready output"                       {-to [get_ports fib_ready]}}
  {"rw_valid and rewrite data outputs"      {-to [get_ports {rw_valid rw_handle* rw_adj*}]}}
  {"counter carries"                        {-to [get_cells {u_stats.low_q* u_stats.high_q* u_stats.carry_q*}]}}
  {"PMT issue arbiter into the request"     {-to [get_cells u_pmt.req_index_q*]}}
  {"ROB head loop"                          {-from [get_cells {u_rob.head_q* u_rob.valid_q*}] -to [get_cells {u_rob.head_q* u_rob.valid_q* u_rob.read_pending_q*}]}}
  {"fill word across the crossing"          {-from [get_cells u_fill_fifo.storage*] -to [get_cells u_pmt.fill_buffer*]}}
  {"PMT match to allocate"                  {-to [get_cells {u_pmt.index* u_pmt.match*}]}}
  {"way mux into the resolve register"      {-to [get_cells u_rob.resolve_data_q*]}}
}

puts [format "%-40s %10s  %s" class "slack (ps)" "worst endpoint"]
set missing 0
foreach class $classes {
  lassign $class name points
  set paths [eval find_timing_paths -path_delay max -group_path_count 1 $points]
  if { [llength $paths] == 0 } {
    puts [format "%-40s %10s  %s" $name "none" "no path matches"]
    incr missing
    continue
  }
  set slack ""
  foreach path $paths {
    if { $slack == "" || [get_property $path slack] < $slack } {
      set slack [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  puts [format "%-40s %10.1f  %s" $name $slack $endpoint]
}
if { $missing } {
  puts "Path classes failed: $missing classes match no path"
  exit 1
}
