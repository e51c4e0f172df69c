# Port budgets resolved to numbers

# Load the routed block at one corner
read_db $::env(DB_FILE)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1

set corner $::env(CORNER_NAME)
set mode_sdc $::env(MODE_SDC)
set lines {}
set references {}
set clock_ports {}
set masters {}
set port_clocks {}

proc emit { line } {
  lappend ::lines $line
}

# Early and late arrival of a clock's rising edge at a register's clock pin
proc pin_arrivals { clock pin } {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2 } {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Inputs other than the clock ports, with buses as one pattern each
proc data_inputs { } {
  set names {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if { $name in $::clock_ports } {
      continue
    }
    regsub {\[[0-9]+\]$} $name {[*]} name
    if { $name ni $names } {
      lappend names $name
    }
  }
  return $names
}

# Port delay against a reference register, as a number against the clock at
# its source port. An input is launched at the register's arrival and an
# output is captured there. A generated clock would add its own source
# latency to the number, so the delay names the master clock of the port.
proc resolved_delay { command variable rest } {
  if { ![dict exists $::references $variable] } {
    error "\$$variable is not set by at_mean_arrival before: $command"
  }
  if { ![regexp {^-(max|min)\s+(\S+)\s+(.+)$} $rest -> side delay objects] } {
    error "can't read the port delay: $command"
  }
  lassign [dict get $::references $variable] clock early late
  if { ![dict exists $::masters $clock] } {
    error "no clock port for $clock: $command"
  }
  set clock [dict get $::masters $clock]
  if { $early eq "" } {
    return [format "%s -clock %s -%s %s %s" $command $clock $side $delay $objects]
  }
  switch -- $command/$side {
    set_input_delay/max { set value [expr {$delay + $late}] }
    set_input_delay/min { set value [expr {$delay + $early}] }
    set_output_delay/max { set value [expr {$delay - $early}] }
    set_output_delay/min { set value [expr {$delay - $late}] }
  }
  return [format "%s -clock %s -%s %.3f %s" $command $clock $side $value $objects]
}

# Run one command of the mode's constraints in this session, and write its
# plain form. Only this session sources the sign-off command's SDC procedures.
proc resolve_command { command } {
  if { [regexp {^source\s+\S+$} $command] } {
    uplevel #0 $command
  } elseif { [regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]$} $command -> variable clock] } {
    set words [uplevel #0 [list at_mean_arrival $clock]]
    uplevel #0 [list set $variable $words]
    set index [lsearch -exact $words -reference_pin]
    if { $index < 0 } {
      dict set ::references $variable [list $clock {} {}]
      emit "# $clock reaches no register in this mode, so its port delays count from the clock's edge."
    } else {
      set pin [lindex $words $index+1]
      lassign [pin_arrivals $clock $pin] early late
      dict set ::references $variable [list $clock $early $late]
      emit [format "# Port delays on %s count from %s, which it reaches at %.1f ps early and %.1f ps late at %s, against %s at its port." \
        $clock [get_full_name $pin] $early $late [string toupper $::corner] [dict get $::masters $clock]]
    }
  } elseif { [regexp {^if\s} $command] } {
    if { [llength $command] != 3 } {
      error "only a plain if can be resolved: $command"
    }
    lassign $command keyword condition body
    if { [uplevel #0 [list expr $condition]] } {
      resolve_text [string trim $body]
    }
  } elseif { [regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.+)$} $command -> name variable rest] } {
    uplevel #0 $command
    emit [resolved_delay $name $variable $rest]
  } elseif { [regexp {^(set_driving_cell\s.*)\[all_inputs\]$} $command -> head] } {
    emit "# Leave the clock ports undriven, because the chip's own tree drives them and a driver here would add to every arc of the model."
    set command "$head\[get_ports {[join [data_inputs]]}\]"
    uplevel #0 $command
    emit $command
  } elseif { [regexp {\$|at_mean_arrival|mean_clock_arrival} $command] } {
    error "can't resolve: $command"
  } else {
    if { [regexp {^create_clock\s+-name\s+(\S+)\s.*\[get_ports\s+(\S+)\]$} $command -> clock port] } {
      lappend ::clock_ports $port
      dict set ::masters $clock $clock
      dict set ::port_clocks $port $clock
    } elseif { [regexp {^create_generated_clock\s+-name\s+(\S+)\s+-source\s+\[get_ports\s+(\S+)\]} $command -> clock port] } {
      dict set ::masters $clock [dict get $::port_clocks $port]
    }
    uplevel #0 $command
    emit $command
  }
}

# Split the constraints into commands, keeping comments and single blank lines
proc resolve_text { text } {
  set command ""
  foreach line [split $text "\n"] {
    set trimmed [string trim $line]
    if { $command eq "" && ($trimmed eq "" || [string index $trimmed 0] eq "#") } {
      if { $trimmed ne "" || [lindex $::lines end] ne "" } {
        emit $trimmed
      }
      continue
    }
    append command $line "\n"
    if { [info complete $command] } {
      resolve_command [string trim $command]
      set command ""
    }
  }
  if { $command ne "" } {
    error "unfinished command at the end: $command"
  }
}

# Resolve the mode's constraints, keeping their comments
set stream [open $mode_sdc]
set text [read $stream]
close $stream
set title [lindex [split $text "\n"] 0]
resolve_text [join [lrange [split $text "\n"] 1 end] "\n"]

# Write the plain constraints
set stream [open $::env(OUT_SDC) w]
puts $stream "$title, [string toupper $corner] corner"
puts $stream "# Generated by flow/handoff/resolve_sdc.tcl from [file tail $mode_sdc] and the routed layout; do not edit."
puts $stream "# Port delays are numbers against the clock's edge at its source port, for a session without the sign-off command's SDC procedures."
puts $stream [string trimright [join $lines "\n"]]
close $stream
puts "resolve_sdc: wrote $::env(OUT_SDC)"

# Record the port slacks under the committed budgets, after the loads
read_spef $::env(SPEF_FILE)
set stream [open $::env(SLACK_FILE) w]
puts $stream "port\tsetup\thold"
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if { $name in $clock_ports } {
    continue
  }
  puts $stream [format "%s\t%s\t%s" $name [get_property $port slack_max] [get_property $port slack_min]]
}
close $stream
puts "resolve_sdc: wrote $::env(SLACK_FILE)"
