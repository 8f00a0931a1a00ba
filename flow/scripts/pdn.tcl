# supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 strap place
# One VDD and VSS pair of M6 straps stands in the middle of each period of the kept-track bands, so no strap
# touches a kept track. The offset counts from the core's lower edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer $::env(KEPT_TRACK_LAYER)]
set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternY 0] first_used_track - step
set step [expr {double($step) / $dbu}]
set period [expr {$::env(KEPT_BAND_PERIOD) * $step}]
set kept [expr {$::env(KEPT_BAND_TRACKS) * $step}]
set strap_width 0.288
set strap_spacing 0.096
set pair [expr {2 * $strap_width + $strap_spacing}]
set free_start [expr {double($first_used_track) / $dbu - $step / 2}]
set pair_start [expr {$free_start + ($period - $kept - $pair) / 2}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set offset [expr {fmod($pair_start - $core_bottom + 10 * $period, $period)}]
set offset [expr {round($offset * 1000) / 1000.0}]

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 2.7 um, so no cell stands more than about 1.3 um of rail from a strap: the partition's share of
# the static drop is 0.5%, and clock buffers beside the SRAMs' halos went over it with straps every 5.4 um.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch $period -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# M5 straps over each SRAM cross its M4 supply rails and reach the core's M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_.*} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
