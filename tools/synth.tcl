# Flat synthesis at the slow corner

set top        [expr {[info exists env(SYNTH_TOP)] ? $env(SYNTH_TOP) : "adj_resolver"}]
set out_dir    [file normalize $env(SYNTH_DIR)]
set sdc        [file normalize $env(SYNTH_SDC)]
set rtl_files  [lmap path $env(SYNTH_RTL) { file normalize $path }]
set vt_list    [expr {[info exists env(SYNTH_VT)] ? $env(SYNTH_VT) : "RVT LVT"}]
set lib_dir    $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the standard cells, one set per threshold
foreach vt $vt_list {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}

# Read the macros last, because the first library sets the time unit
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# Bar the platform's cells and every flop without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# One tie cell per constant port, so that the scan outputs can be rewired
set_tie_cells -per_port

read_rtl -top $top $rtl_files

# Registers keep their RTL names and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_thread_count 4
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 30 -group_path_count 30 > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt
report_tns > $out_dir/tns.rpt
