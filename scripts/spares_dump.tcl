# dont_touch marks and supply nets of the spare cells, for the spare check
foreach name {DUMP_ODB DUMP_OUT} {
  if {![info exists ::env($name)]} {
    error "spares dump: $name is not set"
  }
}
read_db $::env(DUMP_ODB)
set block [ord::get_db_block]

proc supply_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "-"
  }
  [$iterm getNet] getName
}

set out [open $::env(DUMP_OUT) w]
puts $out "# written by scripts/spares_dump.tcl from $::env(DUMP_ODB)"
puts $out "# inst NAME MASTER DONT_TOUCH VDD_NET VSS_NET, net NAME DONT_TOUCH"
set insts 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  puts $out [format "inst %s %s %d %s %s" [$inst getName] [[$inst getMaster] getName] [$inst isDoNotTouch] \
    [supply_net $inst VDD] [supply_net $inst VSS]]
  incr insts
}
set nets 0
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if {[string match spare_*_tie_low [$net getName]]} {
    puts $out [format "net %s %d" [$net getName] [$net isDoNotTouch]]
    incr nets
  }
}
close $out
if {!$insts} {
  error "spares dump: no spare instances in $::env(DUMP_ODB)"
}
puts "spares dump: $insts instances, $nets tie nets"
