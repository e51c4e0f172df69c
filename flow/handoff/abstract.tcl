# Abstract of the routed block

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set obstructed $::env(OBSTRUCTED_LAYERS)
set supply_layers $::env(SUPPLY_LAYERS)

# Write the stock abstract, each used layer blocked over the whole outline
set stock [file rootname $::env(LEF_FILE)].stock.lef
write_abstract_lef -bloat_occupied_layers $stock

# Collect the supply straps of the pin layers from the special wiring
set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if { $layer ni $supply_layers } {
        continue
      }
      dict lappend straps $net_name $layer [format "        RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire yMin]) / $dbu}] \
        [expr {double([$wire xMax]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
    }
  }
  if { ![dict exists $straps $net_name] } {
    error "abstract: no $net_name straps on $supply_layers"
  }
}

# Keep obstructions on the signal layers alone, and give the supply pins
# every strap of the supply layers. The supply layers carry nothing else.
set stream [open $stock]
set text [read $stream]
close $stream
set out {}
set pin ""
set in_obs 0
set keep 1
foreach line [split [string trimright $text "\n"] "\n"] {
  if { [regexp {^\s*PIN\s+(\S+)} $line -> pin] } {
    set pin_layers {}
  } elseif { $pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
    lappend pin_layers $layer
  } elseif { $pin in {VDD VSS} && [regexp {^\s*END\s*$} $line] } {
    foreach layer $supply_layers {
      if { $layer in $pin_layers } {
        continue
      }
      lappend out "      LAYER $layer ;"
      foreach {strap_layer rect} [dict get $straps $pin] {
        if { $strap_layer eq $layer } {
          lappend out $rect
        }
      }
    }
    set pin_layers [concat $pin_layers $supply_layers]
  } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin } {
    set pin ""
  } elseif { [regexp {^\s*OBS\s*$} $line] } {
    set in_obs 1
  } elseif { $in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
    set keep [expr {$layer in $obstructed}]
  } elseif { $in_obs && [regexp {^\s*END\s*$} $line] } {
    set in_obs 0
    set keep 1
  }
  if { $keep } {
    lappend out $line
  }
}

set stream [open $::env(LEF_FILE) w]
puts $stream [join $out "\n"]
close $stream
file delete $stock
puts "abstract: wrote $::env(LEF_FILE), obstructions on $obstructed, supply pins on $supply_layers"
