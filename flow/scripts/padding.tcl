# placement padding
# One site on each side of every flop, clock gate and cell with four or more inputs, found by their pins in the
# libraries, so cells that repair resizes later keep it. The placer forgets padding between steps, so every step
# that places or legalizes sources this first.
set padded {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock] || ![$master isCore]} {
      continue
    }
    set inputs 0
    set clocked 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK CK GCLK}} {
        set clocked 1
      }
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        incr inputs
      }
    }
    if {$clocked || [$master isSequential] || $inputs >= 4} {
      lappend padded $master
    }
  }
}
set_placement_padding -masters $padded -left 1 -right 1
puts "padding: [llength $padded] masters padded by one site a side"
