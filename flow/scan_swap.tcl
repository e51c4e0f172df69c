# Scan flop swap

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

# Flat names may carry escapes for the dots and brackets of the RTL hierarchy
proc scan_plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

# Controllers, reset synchronizers and data synchronizers stay plain flops
proc scan_exclusion {name} {
    foreach level [split $name "./"] {
        if {[string match u_occ_* $level]} { return controller }
        if {[string match u_rsync_* $level]} { return reset_synchronizer }
        if {[string match u_sync_* $level]} { return data_synchronizer }
    }
    return ""
}

if {[info exists ::env(SCAN_EXCLUDED_FILE)]} {
    set excluded_path $::env(SCAN_EXCLUDED_FILE)
} else {
    set excluded_path $::env(RESULTS_DIR)/scan_excluded.tsv
}

set swapped 0
set excluded {}
set unswappable {}

foreach inst [$scan_block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)\w*_ASAP7_} $master_name]} {
        continue
    }
    set name [scan_plain_name $inst]

    set reason [scan_exclusion $name]
    if {$reason ne ""} {
        lappend excluded [list $name $master_name $reason]
        continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
        if {![string match SDFH* $master_name]} {
            lappend unswappable [list $name $master_name]
        }
        continue
    }

    # Rebuild the instance on the scan master, because the pin sets differ
    set scan_master [$scan_db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set raw_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $scan_block $scan_master $raw_name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
    }
    $scan_inst setDoNotTouch $dont_touch
    incr swapped
}

# Record the plain flops for the scan check and the stitcher
set channel [open $excluded_path w]
puts $channel "instance\tmaster\treason"
foreach entry [lsort -index 0 $excluded] {
    puts $channel [join $entry "\t"]
}
foreach entry [lsort -index 0 $unswappable] {
    puts $channel "[join $entry "\t"]\tno_scan_twin"
}
close $channel

puts "scan_swap: $swapped flops swapped to SDFH, [llength $excluded] left plain by name, [llength $unswappable] without a scan twin"
foreach entry [lsort -index 0 $unswappable] {
    puts "scan_swap: no scan twin for [lindex $entry 0] ([lindex $entry 1])"
}
if {[llength $unswappable]} {
    error "scan_swap: [llength $unswappable] functional flops have no scan twin"
}
