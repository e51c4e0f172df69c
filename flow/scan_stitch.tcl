# Scan chain stitching by location

set scan_block [ord::get_db_block]
set scan_max_chains 0
while {$scan_max_chains < 24 && [$scan_block findBTerm "scan_in\[$scan_max_chains\]"] ne "NULL"} {
    incr scan_max_chains
}
set scan_max_length 700
set scan_leaf_fanout 24
set scan_trunk_fanout 12

proc scan_plain_name {inst} {
    string map {\\ "" / .} [$inst getName]
}

proc scan_driver {net} {
    set first [$net getFirstOutput]
    if {$first ne "NULL"} {
        return $first
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Trace a clock net back through buffers, inverters and clock gates to its root
proc scan_domain {net} {
    global scan_domain_of
    if {$net eq "NULL"} {
        return ""
    }
    set key [$net getName]
    if {[info exists scan_domain_of($key)]} {
        return $scan_domain_of($key)
    }
    set domain ""
    set driver [scan_driver $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set name [scan_plain_name $inst]
        set master [[$inst getMaster] getName]
        if {[string match u_occ_core.* $name]} {
            set domain core
        } elseif {[string match u_occ_mem.* $name]} {
            set domain mem
        } elseif {[string match u_hclk_mux.* $name]} {
            set domain hclk
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set domain [scan_domain [[$inst findITerm A] getNet]]
        } elseif {[regexp {^ICG} $master]} {
            set domain [scan_domain [[$inst findITerm CLK] getNet]]
        }
    }
    set scan_domain_of($key) $domain
    return $domain
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[scan_plain_name $inst]_qn"]
        $iterm connect $net
    }
    return $net
}

proc scan_new_inst {master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Remove the tie cell, and any port buffer after it, that held a scan output low
proc scan_remove_cone {net} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
        return
    }
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
        error "scan_stitch: [$net getName] is driven by [scan_plain_name $inst], not by a tie cell"
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
        if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
            scan_remove_cone $input
            odb::dbNet_destroy $input
        }
    }
}

# Collect the scan flops by clock domain
set domains {core mem hclk}
foreach domain $domains {
    set flops($domain) {}
}
set lost {}
set unplaced 0
foreach inst [$scan_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
    }
    set domain [scan_domain [[$inst findITerm CLK] getNet]]
    if {$domain eq ""} {
        lappend lost [scan_plain_name $inst]
        continue
    }
    lappend flops($domain) [list $inst {*}[scan_center $inst]]
}
if {$unplaced} {
    error "scan_stitch: $unplaced scan flops are not placed; stitch after global placement"
}
if {[llength $lost]} {
    error "scan_stitch: no clock root found for [llength $lost] flops, such as [lindex $lost 0]"
}

# Give each domain its least chain count, then a chain at a time to the longest
set chain_total 0
foreach domain $domains {
    set count($domain) [expr {([llength $flops($domain)] + $scan_max_length - 1) / $scan_max_length}]
    incr chain_total $count($domain)
}
if {$chain_total > $scan_max_chains} {
    error "scan_stitch: $chain_total chains of at most $scan_max_length flops are needed, more than $scan_max_chains"
}
while {$chain_total < $scan_max_chains} {
    set longest ""
    set longest_length 1
    foreach domain $domains {
        set size [llength $flops($domain)]
        if {$count($domain) == 0 || $count($domain) >= $size} {
            continue
        }
        set length [expr {($size + $count($domain) - 1) / $count($domain)}]
        if {$length > $longest_length} {
            set longest $domain
            set longest_length $length
        }
    }
    if {$longest eq ""} {
        break
    }
    incr count($longest)
    incr chain_total
}

# Cut each domain into strips of equal count, west to east; each chain runs up
# the west half of its strip and down the east half, so that both ends lie south.
set chains {}
foreach domain $domains {
    set sorted [lsort -integer -index 1 $flops($domain)]
    set size [llength $sorted]
    set start 0
    for {set strip 0} {$strip < $count($domain)} {incr strip} {
        set length [expr {$size / $count($domain) + ($strip < $size % $count($domain))}]
        set members [lrange $sorted $start [expr {$start + $length - 1}]]
        incr start $length
        set half [expr {($length + 1) / 2}]
        set west [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
        set east [lsort -integer -decreasing -index 2 [lrange $members $half end]]
        set order [lmap entry [concat $west $east] { lindex $entry 0 }]
        lappend chains [list $domain [lindex $members 0 1] $order]
    }
}

# Pair chains with scan ports from west to east
proc scan_port_x {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set box [$bterm getBBox]
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        return 0
    }
    expr {[$box xMin]}
}
set ports {}
for {set index 0} {$index < $scan_max_chains} {incr index} {
    lappend ports [list $index [scan_port_x "scan_in\[$index\]"]]
}
set ports [lsort -integer -index 1 [lsort -integer -index 0 $ports]]
set chains [lsort -integer -index 1 $chains]

# Wire each chain from scan_in through SI and QN to scan_out
set scan_en_net [[$scan_block findBTerm scan_en] getNet]
set test_mode_net [[$scan_block findBTerm test_mode] getNet]
set record {}
set leaf_groups {}
foreach chain $chains port $ports {
    if {$chain eq ""} {
        break
    }
    lassign $chain domain first_x order
    set index [lindex $port 0]
    set in_bterm [$scan_block findBTerm "scan_in\[$index\]"]
    set in_net [$in_bterm getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $scan_block "scan_in_$index"]
        $in_bterm connect $in_net
    }

    set previous $in_net
    set position 0
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net $inst]
        lappend record [list $index $domain "scan_in\[$index\]" "scan_out\[$index\]" $position [scan_plain_name $inst]]
        incr position
    }

    set out_net [[$scan_block findBTerm "scan_out\[$index\]"] getNet]
    set driver [scan_driver $out_net]
    if {$driver ne ""} {
        set cone_net [odb::dbNet_create $scan_block "scan_out_tie_$index"]
        $driver disconnect
        $driver connect $cone_net
        scan_remove_cone $cone_net
        odb::dbNet_destroy $cone_net
    }
    # Hold scan_out low in functional mode, as the interface promises
    lassign [scan_center [lindex $order end]] x y
    set gate [scan_new_inst AND2x2_ASAP7_75t_R "scan_out_gate_$index" $x $y]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm Y] connect $out_net

    for {set start 0} {$start < [llength $order]} {incr start $scan_leaf_fanout} {
        lappend leaf_groups [lrange $order $start [expr {$start + $scan_leaf_fanout - 1}]]
    }
    puts [format "scan_stitch: chain %2d  %-4s  %4d flops" $index $domain [llength $order]]
}

# Build the scan enable tree: a leaf buffer per group of SE pins, a trunk buffer per group of leaves
set leaves {}
set number 0
foreach group $leaf_groups {
    set xs [lmap inst $group { lindex [scan_center $inst] 0 }]
    set ys [lmap inst $group { lindex [scan_center $inst] 1 }]
    set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
    set leaf [scan_new_inst BUFx4_ASAP7_75t_R "scan_en_leaf_buffer_$number" $x $y]
    set leaf_net [odb::dbNet_create $scan_block "scan_en_leaf_$number"]
    [$leaf findITerm Y] connect $leaf_net
    foreach inst $group {
        [$inst findITerm SE] connect $leaf_net
    }
    lappend leaves [list $leaf $x $y]
    incr number
}
set number 0
for {set start 0} {$start < [llength $leaves]} {incr start $scan_trunk_fanout} {
    set group [lrange $leaves $start [expr {$start + $scan_trunk_fanout - 1}]]
    set x [expr {([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]]) / [llength $group]}]
    set y [expr {([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]]) / [llength $group]}]
    set trunk [scan_new_inst BUFx8_ASAP7_75t_R "scan_en_trunk_buffer_$number" $x $y]
    set trunk_net [odb::dbNet_create $scan_block "scan_en_trunk_$number"]
    [$trunk findITerm A] connect $scan_en_net
    [$trunk findITerm Y] connect $trunk_net
    foreach entry $group {
        [[lindex $entry 0] findITerm A] connect $trunk_net
    }
    incr number
}

# Write the chain list for the scan check
if {[info exists ::env(SCAN_CHAIN_FILE)]} {
    set chain_path $::env(SCAN_CHAIN_FILE)
} else {
    set chain_path $::env(RESULTS_DIR)/scan_chains.tsv
}
set channel [open $chain_path w]
puts $channel "chain\tdomain\tscan_in\tscan_out\tposition\tinstance"
foreach entry $record {
    puts $channel [join $entry "\t"]
}
close $channel

# Connect the supplies of the new buffers
global_connect

foreach domain $domains {
    puts "scan_stitch: $domain  [llength $flops($domain)] flops in $count($domain) chains"
}
puts "scan_stitch: [llength $chains] chains, [llength $leaves] scan enable leaf buffers, chain list in $chain_path"
