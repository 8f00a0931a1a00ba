# partition placement
# Channels 0 to 3 stand left to right in the upper row at R0, with their outer edge north. Channels 4 to 7 stand in
# the lower row mirrored about the x axis, channel c + 4 under channel c, so both rows face the spine with their
# batch pins. The placement snaps each copy to the tracks, so the mirrored copies keep their pins on track too.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
for {set channel 0} {$channel < 8} {incr channel} {
  set inst [$block findInst u_channel$channel]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "partition placement: no partition u_channel$channel"
  }
  set x [lindex $::partition_columns [expr {$channel % 4}]]
  set y [lindex $::partition_rows [expr {$channel / 4}]]
  set orientation [expr {$channel < 4 ? "R0" : "MX"}]
  place_macro -macro_name u_channel$channel -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "partition placement: u_channel%d at %.3f %.3f %s" $channel \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}

# channels between neighbouring partitions of a row
for {set column 0} {$column < 3} {incr column} {
  set left [[$block findInst u_channel$column] getBBox]
  set right [[$block findInst u_channel[expr {$column + 1}]] getBBox]
  puts [format "partition placement: channel %d-%d is %.3f um wide" $column [expr {$column + 1}] \
    [expr {double([$right xMin] - [$left xMax]) / $dbu}]]
}
