# trunk nets held to their layers
# The router's clock layer range (set_routing_layers -clock) leaves out nets that reach a clock gate, which it
# counts among the registers, so every clock net that reaches no register or macro is given the trunk layers by
# name with set_net_routing.
set block [ord::get_db_block]
set waiting [list [[$block findBTerm clk] getNet]]
set trunk {}
while {[llength $waiting]} {
  set net [lindex $waiting end]
  set waiting [lrange $waiting 0 end-1]
  set leaf 0
  set next {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master] || [[$inst getMaster] isBlock]} {
      set leaf 1
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      lappend next [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      lappend next [[$inst findITerm GCLK] getNet]
    }
  }
  if {!$leaf} {
    lappend trunk [$net getName]
  }
  foreach net $next {
    if {$net ne "NULL"} {
      lappend waiting $net
    }
  }
}
set_net_routing -layers $::env(TRUNK_LAYERS) [get_nets $trunk]
puts "trunk routing: [llength $trunk] clock nets held to $::env(TRUNK_LAYERS)"
