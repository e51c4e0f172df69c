# Clock tree preparation

# Estimate clock wires on M5, where the trunks run, rather than at the
# platform's average of all layers, which is nearly three times as resistive.
set_wire_rc -clock -layer M5

# Find the roots
# Each tree starts at its controller's output, or at the hclk test mux.
set ::clock_roots {}
foreach {clock pattern} {core_clk u_occ_core.u_out_mux.u_cell/Y mem_clk u_occ_mem.u_out_mux.u_cell/Y
                         hclk u_hclk_mux.u_cell/Y} {
  set pin [get_pins $pattern]
  if { [llength $pin] != 1 } {
    utl::error FLW 940 "No single root pin $pattern for $clock."
  }
  dict set ::clock_roots $clock [get_full_name $pin]
}

set block [ord::get_db_block]

# Take the macros off their root nets
# The tree builder puts macro clock pins on a macro tree of their own, which
# clocks them well before the registers. They are hung on the register tree
# once it stands.
set ::clock_macro_pins {}
dict for {clock pin} $::clock_roots {
  set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    lappend ::clock_macro_pins [list $clock [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock_tree: [llength $::clock_macro_pins] macro clock pins taken off their roots"

# Build trees on the clock sources alone
# Listing the nets keeps each controller's own flops on a small tree of the
# PLL clock. Without the list the builder balances them against the whole
# domain and delays them by its insertion, which breaks the half-cycle path
# into the controller's clock gate.
set tree_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [get_full_name [get_nets -of_objects $source]]
    if { [lsearch -exact $tree_nets $net] < 0 } {
      lappend tree_nets $net
    }
  }
}
puts "clock_tree: trees on [join $tree_nets {, }]"
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets [list $tree_nets]"
