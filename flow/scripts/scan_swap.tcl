# scan flop swap
# Every DFFHQN flop becomes the SDFH of the same drive and threshold. SDFH has only QN, like DFFHQN, so the data
# path keeps its polarity; the scan path inverts at each flop. The scan enable joins every SE pin here, and the scan
# inputs are left open until the chains are stitched by place (scan_stitch.tcl).
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$scan_enable eq "NULL"} {
  error "scan swap: no port $::env(SCAN_ENABLE_PORT)"
}
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $scan_enable connect $enable_net
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF} $name] && ![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $name]} {
    error "scan swap: [$inst getName] is a $name, which has no scan twin"
  }
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $name -> drive threshold]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${threshold}]
  if {$scan_master eq "NULL"} {
    error "scan swap: no SDFHx${drive}_ASAP7_75t_${threshold} for [$inst getName]"
  }
  # SDFH has two pins more than DFFHQN, which swapMaster refuses, so the flop is made anew under its name.
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename "${name}_swapped"
  set scan [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable_net
  incr swapped
}
puts "scan swap: $swapped flops swapped to SDFH"
