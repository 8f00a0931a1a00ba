# drivers without parasitics, counted apart from those on no net
# A driver on no net, such as a spare gate's open output or an SRAM's unread data pin, has no wire to annotate.
# Returns the listed count, the drivers on no net and those on a net; a listed name that can't be found counts as
# on a net.
proc unannotated_drivers {} {
  sta::with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $report -> listed]} {
    return -code error "the parasitic annotation report has no count of unannotated drivers"
  }
  set open 0
  set wired 0
  foreach line [lrange [split $report \n] 1 end] {
    set name [string trim $line]
    if {[string match "Found *" $name]} {
      break
    }
    if {$name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    set nets [expr {[llength $pin] == 1 ? [get_nets -quiet -of_objects $pin] : "unknown"}]
    # the timer gives an empty list or NULL for a pin on no net
    if {$nets eq "" || $nets eq "NULL"} {
      incr open
    } else {
      incr wired
    }
  }
  if {$open + $wired != $listed} {
    return -code error "the parasitic annotation report lists [expr {$open + $wired}] drivers, not $listed"
  }
  list $listed $open $wired
}
