# Clock tree completion and timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc tree_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc tree_is_repeater { inst } {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc tree_is_inverter { inst } {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# Walk a tree from its root net through buffers and inverters, and sort its
# nets into trunk nets (repeaters only) and leaf nets (registers) of the
# root's polarity.
proc tree_nets { root_net } {
  set trunk {}
  set leaves {}
  set queue [list [list $root_net 0]]
  while { $queue != {} } {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    set has_register 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [tree_is_repeater $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [list [$output getNet] [expr {$inverted ^ [tree_is_inverter $inst]}]]
          }
        }
      } elseif { [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } {
        set has_register 1
      }
    }
    if { $has_register } {
      if { !$inverted } {
        lappend leaves $net
      }
    } else {
      lappend trunk $net
    }
  }
  return [list $trunk $leaves]
}

proc box_center { box } {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect each tree's nets
foreach {clock pin} $::clock_roots {
  set root_net($clock) [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
  lassign [tree_nets $root_net($clock)] trunk_nets($clock) leaf_nets($clock)
  puts "post_cts: $clock has [llength $trunk_nets($clock)] trunk nets and [llength $leaf_nets($clock)] leaf nets"
}

# Hang the macros on the register tree
# Each macro gets a buffer of its own beside its clock pins, driven from the
# net that feeds the nearest leaf buffer, so the macro is clocked with the
# registers around it. A long wire from a leaf straight to the pins came
# 120 ps late.
set macro_pins [dict create]
foreach entry $::clock_macro_pins {
  lassign $entry clock inst_name pin_name
  dict lappend macro_pins [list $clock $inst_name] $pin_name
}
set macro_buffers {}
dict for {key pin_names} $macro_pins {
  lassign $key clock inst_name
  set inst [$block findInst $inst_name]
  set iterms [lmap name $pin_names { $inst findITerm $name }]
  lassign [box_center [[lindex $iterms 0] getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach net $leaf_nets($clock) {
    lassign [box_center [[[tree_driver $net] getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 941 "No leaf net of $clock for $inst_name."
  }
  set leaf_buffer [[tree_driver $best] getInst]
  set feed ""
  foreach iterm [$leaf_buffer getITerms] {
    if { [$iterm isInputSignal] } {
      set feed [$iterm getNet]
    }
  }
  foreach iterm $iterms {
    $iterm connect $feed
  }
  set x [expr {double($pin_x) / $dbu - 3.0}]
  set y [expr {double($pin_y) / $dbu}]
  set buffer [insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] \
    -load_pins [lmap name $pin_names { string cat $inst_name / $name }] \
    -location [list $x $y] -buffer_name clkbuf_macro -net_name clknet_macro]
  lappend macro_buffers [list [get_full_name $buffer] $inst_name [lindex $pin_names 0] $best]
}

# Move a macro buffer one level up where the macro comes late
# A macro clock pin loads 25 fF, so its buffer is slower than a leaf, and
# a macro buffer on the leaf's own feed clocks the macro about one stage
# after the registers beside it.
estimate_parasitics -placement
foreach entry $macro_buffers {
  lassign $entry buffer_name inst_name pin_name leaf
  set buffer [$block findInst $buffer_name]
  set macro_arrival [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
  set register_arrivals {}
  foreach iterm [$leaf getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend register_arrivals [get_property \
        [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }
  }
  set register_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
  set late [expr {$macro_arrival - $register_arrival}]
  set input [$buffer findITerm A]
  set feed [$input getNet]
  set feed_driver [tree_driver $feed]
  set upper ""
  if { $feed_driver != "" && [tree_is_repeater [$feed_driver getInst]] } {
    set upper [[[$feed_driver getInst] findITerm A] getNet]
  }
  if { $late > 20 && $upper != "" && $upper != $root_net(core_clk) } {
    $input disconnect
    $input connect $upper
    set moved "moved to [$upper getName]"
  } else {
    set moved "left on [$feed getName]"
  }
  puts [format "post_cts: %s %.1f ps after its registers, buffer %s" $inst_name $late $moved]
}

# Put each root buffer beside its controller
# A single buffer on the root net carries the whole tree, so its place moves
# every sink alike and the skew stays.
foreach {clock pin} $::clock_roots {
  set source [[tree_driver $root_net($clock)] getInst]
  set loads {}
  foreach iterm [$root_net($clock) getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads [$iterm getInst]
    }
  }
  if { [llength $loads] != 1 || ![tree_is_repeater [lindex $loads 0]] } {
    puts "post_cts: $clock root drives [llength $loads] cells, left in place"
    continue
  }
  set buffer [lindex $loads 0]
  set box [$source getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "post_cts: $clock root buffer [$buffer getName] beside [$source getName]"
}

# Balance the trees for scan shift
# In shift every domain runs on scan_clk, and the paths between domains are
# timed for hold. The memory and hclk trees are shorter than the core tree,
# so their roots are delayed until each tree reaches its registers within a
# few ps of the core tree on average at FF, where hold binds. The delay
# buffers are LVT like the trees, so that the balance also holds at SS. The
# hclk tree also makes up for the controller's clock gate and mux, which its
# own test mux lacks.
proc tree_mean_arrival { root_pin leaves property } {
  set arrivals {}
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
        lappend arrivals [get_property \
          [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $property]
      }
    }
  }
  set root_arrival [get_property [get_pins $root_pin] $property]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $root_arrival}]
}

# Take the late arrival as SS and the early one as FF.
estimate_parasitics -placement
set core_root [dict get $::clock_roots core_clk]
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
  set controller_delay($corner) [expr {[get_property [get_pins $core_root] $property] -
    [get_property [get_pins u_occ_core.u_pll_gate.u_cell/CLK] $property]}]
  set core_mean($corner) [tree_mean_arrival $core_root $leaf_nets(core_clk) $property]
}
foreach clock {mem_clk hclk} {
  set root_pin [dict get $::clock_roots $clock]
  set source [[tree_driver $root_net($clock)] getInst]
  lassign [box_center [$source getBBox]] x y
  set added 0
  while { 1 } {
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
      set offset [expr {$clock == "hclk" ? $controller_delay($corner) : 0.0}]
      set target($corner) [expr {$core_mean($corner) + $offset}]
      set short($corner) [expr {$target($corner) - [tree_mean_arrival $root_pin $leaf_nets($clock) $property]}]
    }
    if { $short(fast) < 5 || $added >= 24 } {
      break
    }
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects [get_pins $root_pin]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkdelay -net_name clkdelay_net]
    set_dont_touch $buffer
    incr added
    estimate_parasitics -placement
  }
  puts [format "post_cts: %s delayed by %d buffers, %.1f ps short of the core tree's %.1f ps at FF, %.1f ps of %.1f ps at SS" \
    $clock $added $short(fast) $target(fast) $short(slow) $target(slow)]
}

# Buffer the ports that meet logic
# The scan ports were wired after the flow's port buffering, and inputs held
# by case analysis are skipped by it. The buffers are kept out of repair.
# The scan inputs have a hold check only in shift, which the repair does not
# time, so each gets three buffers in a row, about 50 ps at SS.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [regexp {^(BUF|HB|TIE)} [$master getName]] } {
      continue
    }
    if { [$bterm getIoType] == "INPUT" || [$iterm isOutputSignal] } {
      set logic 1
    }
  }
  if { !$logic } {
    continue
  }
  set port [get_ports [string map {[ \\[ ] \\]} [$bterm getName]]]
  set count [expr {[string match scan_in* [$bterm getName]] ? 3 : 1}]
  for { set index 0 } { $index < $count } { incr index } {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects $port] \
      -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    incr port_buffers
  }
}
puts "post_cts: $port_buffers port buffers"

# Time the tree
# The constraints are read again with the tree standing, so that the port
# delays follow the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Give the trunks double spacing
# The router writes a doubled width back to the least width on every layer
# from M2 to M7, because the cuts below would have to be as wide, so the rule
# widens only the spacing. The nets at the registers keep the default rule,
# which the pin access needs.
create_ndr -name clock_trunk -spacing *2
set ruled 0
foreach {clock pin} $::clock_roots {
  lassign [tree_nets $root_net($clock)] trunk_nets($clock) leaf_nets($clock)
  foreach net $trunk_nets($clock) {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr ruled
  }
}
puts "post_cts: clock_trunk rule on $ruled nets"
