# metal-only ECO, database
# The spliced DEF becomes the fill stage of the ECO's flow variant. Marks do not survive a trip through DEF, so
# every mark of the start layout comes back by name, except those of the spares that now carry the patch.
foreach name {METAL_LEFS METAL_DEF METAL_MARKS METAL_NETS METAL_ODB} {
  if {![info exists ::env($name)]} {
    error "metal final: $name is not set"
  }
}
set lefs $::env(METAL_LEFS)
read_lef [lindex $lefs 0]
foreach lef [lrange $lefs 1 end] {
  read_lef -library $lef
}
read_def $::env(METAL_DEF)
set block [ord::get_db_block]

set used {}
set handle [open $::env(METAL_NETS)]
while {[gets $handle line] >= 0} {
  if {[string match "used: *" $line]} {
    set used [lrange [split $line " "] 1 end]
  }
}
close $handle
if {![llength $used]} {
  error "metal final: $::env(METAL_NETS) names no used spare"
}

set cells 0
set nets 0
set handle [open $::env(METAL_MARKS)]
while {[gets $handle line] >= 0} {
  lassign [split $line " "] kind name
  if {$kind eq "cell" && [lsearch -exact $used $name] < 0} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "metal final: marked cell $name is not in the layout"
    }
    $inst setDoNotTouch 1
    incr cells
  } elseif {$kind eq "net"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "metal final: marked net $name is not in the layout"
    }
    $net setDoNotTouch 1
    incr nets
  }
}
close $handle
puts "metal final: marks restored on $cells cells and $nets nets, [llength $used] used spares left unmarked"
write_db $::env(METAL_ODB)
