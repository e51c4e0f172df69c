# Functional ECO on the routed layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/eco_route.tcl
read_db $::env(ECO_DB_IN)
source $::env(ECO_CONES)

set block [ord::get_db_block]
set db [ord::get_db]
set report_prefix $::env(REPORTS_DIR)/eco_patch

# Netlist names against layout names
# The layout escapes the brackets of flat register names.
proc eco_layout_name { name } {
  string map {[ \\[ ] \\]} $name
}

# A register of an earlier ECO keeps the name that synthesis gave it then,
# whose cell-type suffix can differ from today's, so registers are also
# found by their RTL name alone.
proc eco_short_name { name } {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} $name] "" short
  return $short
}

proc eco_find_inst { block name } {
  set inst [$block findInst [eco_layout_name $name]]
  if { $inst eq "NULL" } {
    set inst [$block findInst $name]
  }
  if { $inst eq "NULL" } {
    if { ![info exists ::eco_short_names] } {
      set ::eco_short_names [dict create]
      foreach candidate [$block getInsts] {
        if { [regexp {^(DFF|SDF|ASYNC)} [[$candidate getMaster] getName]] } {
          dict set ::eco_short_names [eco_short_name [$candidate getName]] $candidate
        }
      }
    }
    set short [eco_short_name $name]
    if { [dict exists $::eco_short_names $short] } {
      set inst [dict get $::eco_short_names $short]
    }
  }
  if { $inst eq "NULL" } {
    utl::error FLW 970 "ECO: no cell $name in the layout."
  }
  return $inst
}

proc eco_center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance { a b } {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Read a net behind the buffer that is its only load, so that a port or a
# weak driver keeps the load it had in the release
proc eco_behind_buffer { net } {
  set sinks [$net getITerms]
  set sinks [lmap iterm $sinks { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if { [llength $sinks] != 1 || [llength [$net getBTerms]] > 1 } {
    return $net
  }
  set buffer [[lindex $sinks 0] getInst]
  if { ![string match BUF* [[$buffer getMaster] getName]] } {
    return $net
  }
  foreach iterm [$buffer getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return $net
}

set before [eco_begin $block]

# Nets of the copied cones
# A leaf net is the net that a released register, macro pin or port drives
# now, buffers included.
set nets [dict create]
set created_nets 0
foreach entry $eco_nets {
  lassign $entry id kind owner pin
  switch $kind {
    new {
      set net [odb::dbNet_create $block $id]
      incr created_nets
    }
    port {
      set bterm [$block findBTerm $owner]
      if { $bterm eq "NULL" } {
        utl::error FLW 971 "ECO: no port $owner in the layout."
      }
      set net [eco_behind_buffer [$bterm getNet]]
    }
    pin {
      set owner_inst [eco_find_inst $block $owner]
      set iterm [$owner_inst findITerm $pin]
      set net [$iterm getNet]

      # A cell that the RTL places by name keeps its size and place; a repair
      # buffers its new loads instead
      if { ![regexp {^(DFF|SDF|ASYNC|DHL|DLL|fake)} [[$owner_inst getMaster] getName]] } {
        $owner_inst setDoNotTouch 1
      }
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block $id]
        $iterm connect $net
        incr created_nets
      } else {
        set net [eco_behind_buffer $net]
      }
    }
    default {
      utl::error FLW 972 "ECO: unknown net kind $kind."
    }
  }
  dict set nets $id $net
}

# Gates of the copied cones
set new_insts {}
foreach entry $eco_gates {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 973 "ECO: no master $master_name."
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin id} $pins {
    [$inst findITerm $pin] connect [dict get $nets $id]
  }
  lappend new_insts $inst
}

# New registers, as scan flops like every functional flop of the release
# Flops with an asynchronous set or clear and the stages of synchronizer
# wrappers stay plain and off the chains, as the scan swap leaves them. The
# stages come from the wrapper list of the patched RTL.
set sync_stages [dict create]
set channel [open $::env(ECO_SYNC_STAGES)]
gets $channel
while { [gets $channel line] >= 0 } {
  dict set sync_stages [lindex [split $line "\t"] 0] 1
}
close $channel

proc eco_plain_flop { name master_name } {
  if { [regexp {^(ASYNC|DFFASR)} $master_name] } {
    return 1
  }
  return [dict exists $::sync_stages [eco_short_name $name]]
}

set new_registers {}
set plain_registers {}
foreach entry $eco_registers {
  lassign $entry name master_name group pins
  set plain [eco_plain_flop $name $master_name]
  if { $plain } {
    set master [$db findMaster $master_name]
  } elseif { [regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt] } {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  } else {
    utl::error FLW 974 "ECO: register $name on $master_name has no scan twin."
  }
  set inst [odb::dbInst_create $block $master [eco_layout_name $name]]
  foreach {pin id} $pins {
    [$inst findITerm $pin] connect [dict get $nets $id]
  }
  lappend new_insts $inst
  if { $plain } {
    lappend plain_registers [list $inst $name $group]
  } else {
    lappend new_registers [list $inst $name $group]
  }
}

# Changed registers take their new next state
set old_inputs {}
set removed_outputs {}
foreach entry $eco_changed {
  lassign $entry name pins
  set inst [eco_find_inst $block $name]
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach {pin id} $pins {
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $nets $id]
    if { $old_net ne "NULL" } {
      lappend old_inputs $old_net
    }
  }
  $inst setDoNotTouch $dont_touch
}

# Output ports take their new cones behind their port buffers
foreach entry $eco_ports {
  lassign $entry port id
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } {
    utl::error FLW 979 "ECO: no port $port in the layout."
  }
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
    utl::error FLW 980 "ECO: port $port has no port buffer."
  }
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] } {
      lappend old_inputs [$iterm getNet]
      $iterm disconnect
      $iterm connect [dict get $nets $id]
    }
  }
}

# Remove the registers that the patch drops, taking each out of its chain
set chain_links [dict create]
foreach entry $eco_removed {
  set inst [eco_find_inst $block $entry]
  set scan_in [$inst findITerm SI]
  if { $scan_in ne "NULL" } {
    set link_in [$scan_in getNet]
    foreach sink [[[$inst findITerm QN] getNet] getITerms] {
      if { [[$sink getMTerm] getName] eq "SI" } {
        $sink disconnect
        $sink connect $link_in
      }
    }
    foreach bterm [[[$inst findITerm QN] getNet] getBTerms] {
      utl::error FLW 981 "ECO: removed flop $entry drives the scan output [$bterm getName]."
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    if { $pin eq "D" } {
      lappend old_inputs $net
    } elseif { [$iterm isOutputSignal] } {
      lappend removed_outputs [$net getName]
    }
  }
  odb::dbInst_destroy $inst
  dict set chain_links [eco_short_name $entry] 1
}
puts "eco: [llength $eco_removed] registers removed"

# Sweep the old cones where nothing reads them any more
proc eco_sinks { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# The work list holds net names, since a net met twice may be gone by then
set swept 0
set work {}
foreach net $old_inputs {
  if { [lsearch -exact $work [$net getName]] < 0 } {
    lappend work [$net getName]
  }
}
while { [llength $work] } {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if { $net eq "NULL" || [eco_sinks $net] > 0 } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" || [regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG|fake)} [[$driver getMaster] getName]] } {
    if { $driver eq "" && [llength [$net getITerms]] == 0 } {
      odb::dbNet_destroy $net
    }
    continue
  }
  set outputs_free 1
  foreach iterm [$driver getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco_sinks [$iterm getNet]] > 0 } {
      set outputs_free 0
    }
  }
  if { !$outputs_free } {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if { $input_net ne "NULL" && [$iterm isInputSignal] } {
      lappend inputs $input_net
    }
  }
  foreach iterm [$driver getITerms] {
    set output_net [$iterm getNet]
    if { [$iterm isOutputSignal] && $output_net ne "NULL" } {
      $iterm disconnect
      if { [llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0 } {
        odb::dbNet_destroy $output_net
      }
    }
  }
  odb::dbInst_destroy $driver
  incr swept
  foreach input_net $inputs {
    set input_name [$input_net getName]
    if { [lsearch -exact $work $input_name] < 0 } {
      lappend work $input_name
    }
  }
}
puts "eco: $created_nets nets and [llength $new_insts] cells created, $swept cells swept"

# Every net that a removed register drove must have lost its readers
foreach name $removed_outputs {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  if { [eco_sinks $net] > 0 } {
    set readers [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]} }]
    utl::error FLW 982 "ECO: a removed register still has readers: [lrange $readers 0 4]"
  }
  odb::dbNet_destroy $net
}

# Place each new cell beside the cells it connects to
# Nets of more than 32 pins (clocks, resets, enables) say little about place,
# so they count only for a cell that has no other placed neighbour, such as
# a new high-fanout inverter.
set unplaced $new_insts
set pin_limit 32
while { [llength $unplaced] } {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [llength [$net getITerms]] > $pin_limit } {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if { $peer ne $inst && [$peer isPlaced] } {
          lassign [eco_center $peer] x y
          lappend xs $x
          lappend ys $y
        }
      }
      foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
          set box [$pin getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if { [llength $xs] == 0 } {
      lappend waiting $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  if { [llength $waiting] == [llength $unplaced] } {
    if { $pin_limit > 32 } {
      utl::error FLW 975 "ECO: [llength $waiting] new cells connect to nothing placed: [lmap inst $waiting { $inst getName }]"
    }
    set pin_limit 1000000
  } else {
    set pin_limit 32
  }
  set unplaced $waiting
}

# Legalize the new cells with every other cell locked
set locked {}
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new $inst 1
}
foreach inst [$block getInsts] {
  if { ![dict exists $is_new $inst] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Clock and scan enable from the nearest released register of the same clock
set clock_peers [dict create]
foreach entry $eco_clock_groups {
  lassign $entry group names
  dict set clock_peers $group [lmap name $names { eco_find_inst $block $name }]
}
foreach entry $plain_registers {
  lassign $entry inst name group
  set here [eco_center $inst]
  set best ""
  foreach peer [dict get $clock_peers $group] {
    set distance [eco_distance $here [eco_center $peer]]
    if { $best eq "" || $distance < $best_distance } {
      set best $peer
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  puts "eco: $name, a plain flop, clocked from the leaf of [$best getName]"
}
foreach entry $new_registers {
  lassign $entry inst name group
  set here [eco_center $inst]
  set best ""
  foreach peer [dict get $clock_peers $group] {
    if { [$peer findITerm SE] eq "NULL" } {
      continue
    }
    set distance [eco_distance $here [eco_center $peer]]
    if { $best eq "" || $distance < $best_distance } {
      set best $peer
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 976 "ECO: no scan flop shares the clock of $name."
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  puts "eco: $name clocked from the leaf of [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

# Stitch the new flops into chains of their own domain
# Each domain's new flops go in as runs of at most 21 (fewer runs where the
# domain has fewer chains), sorted from west to east, each between the two neighbouring flops of a chain that lie nearest to
# it, in nearest-neighbour order. A chain takes one run at most, so that the
# longest chain grows as little as it can.
set chain_max 700
set run_max 21
set channel [open $::env(ECO_CHAINS_IN)]
set header [gets $channel]
set chains [dict create]
set domains [dict create]
while { [gets $channel line] >= 0 } {
  lassign [split $line "\t"] chain domain scan_in scan_out position name
  if { [dict exists $chain_links [eco_short_name $name]] } {
    continue
  }
  dict lappend chains $chain [list $domain $scan_in $scan_out $name]
  dict set domains $name $domain
}
close $channel

set by_domain [dict create]
foreach entry $new_registers {
  lassign $entry inst name group
  set peer [lindex [dict get $clock_peers $group] 0]
  set peer_name [string map {\\ ""} [$peer getName]]
  if { ![dict exists $domains $peer_name] } {
    utl::error FLW 977 "ECO: $peer_name is on no chain, so the domain of $name is unknown."
  }
  dict lappend by_domain [dict get $domains $peer_name] [list $inst $name [lindex [eco_center $inst] 0]]
}

set runs {}
dict for {domain members} $by_domain {
  set members [lsort -integer -index 2 $members]
  set domain_chains 0
  dict for {chain entries} $chains {
    if { [lindex $entries 0 0] eq $domain } {
      incr domain_chains
    }
  }
  set count [expr {min(([llength $members] + $run_max - 1) / $run_max, $domain_chains)}]
  set size [expr {([llength $members] + $count - 1) / $count}]
  for {set start 0} {$start < [llength $members]} {incr start $size} {
    lappend runs [list $domain [lrange $members $start [expr {$start + $size - 1}]]]
  }
}

set used {}
foreach run $runs {
  lassign $run domain members
  set xs [lmap member $members { lindex [eco_center [lindex $member 0]] 0 }]
  set ys [lmap member $members { lindex [eco_center [lindex $member 0]] 1 }]
  set center [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

  # Nearest link of a chain of this domain with room
  set best ""
  dict for {chain entries} $chains {
    if { [lindex $entries 0 0] ne $domain || [lsearch -exact $used $chain] >= 0
         || [llength $entries] + [llength $members] > $chain_max } {
      continue
    }
    for {set position 0} {$position + 1 < [llength $entries]} {incr position} {
      set first [eco_find_inst $block [lindex $entries $position 3]]
      set second [eco_find_inst $block [lindex $entries [expr {$position + 1}] 3]]
      set distance [expr {[eco_distance $center [eco_center $first]] + [eco_distance $center [eco_center $second]]}]
      if { $best eq "" || $distance < $best_distance } {
        set best [list $chain $position]
        set best_distance $distance
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 978 "ECO: no $domain chain has room for [llength $members] more flops."
  }
  lassign $best chain position
  lappend used $chain
  set entries [dict get $chains $chain]
  set next [eco_find_inst $block [lindex $entries [expr {$position + 1}] 3]]
  set link [[$next findITerm SI] getNet]

  # Order the new flops from the first neighbour on
  set here [eco_center [eco_find_inst $block [lindex $entries $position 3]]]
  set order {}
  set left $members
  while { [llength $left] } {
    set pick 0
    set pick_distance ""
    for {set index 0} {$index < [llength $left]} {incr index} {
      set distance [eco_distance $here [eco_center [lindex $left $index 0]]]
      if { $pick_distance eq "" || $distance < $pick_distance } {
        set pick $index
        set pick_distance $distance
      }
    }
    lappend order [lindex $left $pick]
    set here [eco_center [lindex $left $pick 0]]
    set left [lreplace $left $pick $pick]
  }

  # Splice them in after the first neighbour
  [$next findITerm SI] disconnect
  set previous $link
  foreach member $order {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  [$next findITerm SI] connect $previous

  lassign [lindex $entries 0] chain_domain scan_in scan_out
  set inserted [lmap member $order { list $chain_domain $scan_in $scan_out [lindex $member 1] }]
  dict set chains $chain [concat [lrange $entries 0 $position] $inserted [lrange $entries [expr {$position + 1}] end]]
  puts "eco: [llength $order] $domain flops into chain $chain after position $position,\
    [llength [dict get $chains $chain]] flops in the chain now"
}

set channel [open $::env(ECO_CHAINS_OUT) w]
puts $channel $header
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach entry [dict get $chains $chain] {
    lassign $entry domain scan_in scan_out name
    puts $channel [join [list $chain $domain $scan_in $scan_out $position $name] "\t"]
    incr position
  }
}
close $channel

# Route the changed nets and fill
set counts [eco_finish $block $before $report_prefix]
write_db $::env(ECO_DB_OUT)
