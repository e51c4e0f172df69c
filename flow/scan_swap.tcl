# Scan flop swap

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

# Flat names may carry escapes for the dots and brackets of the RTL hierarchy
proc scan_plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

# Register bit as the RTL names it, without the cell type that synthesis appends
proc scan_register_name {inst} {
    regsub {\$_[A-Z]+_[A-Z0-9]+_$} [string map {/ .} [scan_plain_name $inst]] "" name
    return $name
}

# Role of a master in the clock and scan logic, from its Liberty timing arcs
proc scan_cell_role {master} {
    global scan_roles
    set name [$master getName]
    if {[info exists scan_roles($name)]} {
        return $scan_roles($name)
    }
    set role [dict create kind logic clock "" asynchronous {}]
    set cell [sta::find_liberty_cell $name]
    if {[$master isBlock]} {
        dict set role kind macro
    } elseif {$cell eq "NULL"} {
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] ne "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                error "scan_swap: master $name drives signals but has no Liberty view"
            }
        }
        dict set role kind physical
    } elseif {[$cell is_buffer]} {
        dict set role kind buffer
    } elseif {[$cell is_inverter]} {
        dict set role kind inverter
    } else {
        set checked {}
        set passed {}
        foreach arcs [$cell timing_arc_sets] {
            set from [[$arcs from] name]
            switch -- [$arcs role] {
                "Reg Clk to Q" {
                    dict set role kind flop
                    dict set role clock $from
                }
                "Reg Set/Clr" {
                    dict set role asynchronous [lsort -unique [concat [dict get $role asynchronous] $from]]
                }
                "Latch En to Q" {
                    if {[dict get $role kind] ne "flop"} {
                        dict set role kind latch
                    }
                }
                setup {
                    lappend checked $from
                }
                combinational {
                    lappend passed $from
                }
            }
        }

        # A clock gate checks its enable against the clock that it passes
        if {[dict get $role kind] eq "logic"} {
            foreach pin $checked {
                if {$pin in $passed} {
                    dict set role kind gate
                    dict set role clock $pin
                }
            }
        }
    }
    set scan_roles($name) $role
    return $role
}

proc scan_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return "NULL"
    }
    $iterm getNet
}

proc scan_input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Follow a clock back through buffers, inverters and clock gates to its root
proc scan_clock_root {net} {
    global scan_root_of
    set key [$net getName]
    if {[info exists scan_root_of($key)]} {
        return $scan_root_of($key)
    }
    set root $net
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set role [scan_cell_role [$inst getMaster]]
        set inputs [scan_input_nets $inst]
        if {[dict get $role kind] in {buffer inverter} && [llength $inputs] == 1} {
            set root [scan_clock_root [lindex $inputs 0]]
        } elseif {[dict get $role kind] eq "gate"} {
            set clock_net [scan_pin_net $inst [dict get $role clock]]
            if {$clock_net ne "NULL"} {
                set root [scan_clock_root $clock_net]
            }
        }
    }
    set scan_root_of($key) $root
    return $root
}

# Read the synchronizer stages that the RTL's wrappers hold
proc scan_read_stages {path} {
    set channel [open $path]
    set header [gets $channel]
    if {$header ne "flop\twrapper\twidth\tstage"} {
        close $channel
        error "scan_swap: $path does not start with the header of a synchronizer stage list"
    }
    set stages [dict create]
    while {[gets $channel line] >= 0} {
        if {[string trim $line] eq ""} {
            continue
        }
        set fields [split $line "\t"]
        if {[llength $fields] != 4} {
            close $channel
            error "scan_swap: unparsed line in $path: $line"
        }
        dict set stages [lindex $fields 0] [lrange $fields 1 end]
    }
    close $channel
    if {[dict size $stages] == 0} {
        error "scan_swap: $path lists no synchronizer stage"
    }
    return $stages
}

# Flops that stay plain, each with its reason
# A flop stays off the chains if it sets or clears asynchronously, if it is
# a stage of a synchronizer wrapper, if its output reaches the clock network
# through logic, or if its clock still passes a clock selector, so that no
# chain's root clocks it. The last two find the controllers' flops.
proc scan_exclusions {block stages} {

    # Collect the flops and the clock pins
    set flops {}
    set work {}
    foreach inst [$block getInsts] {
        set role [scan_cell_role [$inst getMaster]]
        if {[dict get $role kind] in {flop gate}} {
            set net [scan_pin_net $inst [dict get $role clock]]
            if {$net ne "NULL"} {
                lappend work $net
            }
        }
        if {[dict get $role kind] eq "flop"} {
            lappend flops $inst
        }
    }

    # Walk the clock network back from every clock pin of a flop or clock gate
    set seen [dict create]
    set control [dict create]
    set feeding [dict create]
    while {[llength $work]} {
        set net [lindex $work end]
        set work [lrange $work 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set kind [dict get [scan_cell_role [$inst getMaster]] kind]
        if {$kind eq "flop"} {
            dict set control [$inst getName] 1
            continue
        }
        if {$kind ni {gate logic buffer inverter}} {
            continue
        }
        foreach input [scan_input_nets $inst] {
            lappend work $input
            if {$kind eq "logic"} {
                dict set feeding [[scan_clock_root $input] getName] 1
            }
        }
    }

    # Give each flop its first reason
    set reasons [dict create]
    set found [dict create]
    foreach inst $flops {
        set role [scan_cell_role [$inst getMaster]]
        set register [scan_register_name $inst]
        set clock_net [scan_pin_net $inst [dict get $role clock]]
        set reason ""
        if {[llength [dict get $role asynchronous]]} {
            set reason asynchronous_set_clear
        } elseif {[dict exists $stages $register]} {
            set reason synchronizer_stage
        } elseif {[dict exists $control [$inst getName]]} {
            set reason clock_control
        } elseif {$clock_net ne "NULL" && [dict exists $feeding [[scan_clock_root $clock_net] getName]]} {
            set reason unchained_clock
        }
        if {[dict exists $stages $register]} {
            dict set found $register 1
        }
        if {$reason ne ""} {
            dict set reasons [$inst getName] $reason
        }
    }

    # A listed stage that is no flop here belongs to another netlist
    set missing [lmap stage [dict keys $stages] { expr {[dict exists $found $stage] ? [continue] : $stage} }]
    if {[llength $missing]} {
        error "scan_swap: [llength $missing] listed synchronizer stages are no flops of this netlist, such as [lindex $missing 0]"
    }
    return $reasons
}

# Scan twin of a functional flop, if the kit has one
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
        return SDFHx${size}_ASAP7_75t_$vt
    }
    return ""
}

# Rebuild a flop on its scan twin, because the pin sets differ
proc scan_swap_flop {inst twin} {
    set block [ord::get_db_block]
    set scan_master [[ord::get_db] findMaster $twin]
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

    set scan_inst [odb::dbInst_create $block $scan_master $raw_name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
    }
    $scan_inst setDoNotTouch $dont_touch
    return $scan_inst
}

# The functional ECO takes the rule and the swap alone
if {[info exists scan_swap_rule_only] && $scan_swap_rule_only} {
    return
}

# Find the plain flops before the swap changes any instance
if {![info exists ::env(SCAN_SYNC_STAGES)] || ![file readable $::env(SCAN_SYNC_STAGES)]} {
    error "scan_swap: SCAN_SYNC_STAGES names no readable synchronizer stage list of the level's RTL"
}
set stages [scan_read_stages $::env(SCAN_SYNC_STAGES)]
set reasons [scan_exclusions $scan_block $stages]

if {[info exists ::env(SCAN_EXCLUDED_FILE)]} {
    set excluded_path $::env(SCAN_EXCLUDED_FILE)
} else {
    set excluded_path $::env(RESULTS_DIR)/scan_excluded.tsv
}

# Swap every other functional flop
set swapped 0
set excluded {}
set unswappable {}
foreach inst [$scan_block getInsts] {
    if {[dict get [scan_cell_role [$inst getMaster]] kind] ne "flop"} {
        continue
    }
    set master_name [[$inst getMaster] getName]
    set name [scan_plain_name $inst]

    if {[dict exists $reasons [$inst getName]]} {
        lappend excluded [list $name $master_name [dict get $reasons [$inst getName]]]
        continue
    }
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
        if {![string match SDFH* $master_name]} {
            lappend unswappable [list $name $master_name]
        }
        continue
    }
    scan_swap_flop $inst $twin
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

set counts {}
foreach reason {asynchronous_set_clear synchronizer_stage clock_control unchained_clock} {
    lappend counts "[llength [lsearch -all -index 2 $excluded $reason]] $reason"
}
puts "scan_swap: [dict size $stages] synchronizer stages listed in $::env(SCAN_SYNC_STAGES)"
puts "scan_swap: $swapped flops swapped to SDFH, [llength $excluded] left plain ([join $counts {, }]), [llength $unswappable] without a scan twin"
foreach entry [lsort -index 0 $unswappable] {
    puts "scan_swap: no scan twin for [lindex $entry 0] ([lindex $entry 1])"
}
if {[llength $unswappable]} {
    error "scan_swap: [llength $unswappable] functional flops have no scan twin"
}
