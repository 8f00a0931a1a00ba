# supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 strap place
# One VDD and VSS pair of M7 straps stands in the middle of the free part of every second period of the kept
# M7 bands, so no strap touches a kept track. The offset counts from the core's west edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer $::env(KEPT_TRACK_LAYER)]
set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternX 0] first_free_track - step
set step [expr {double($step) / $dbu}]
set period [expr {$::env(KEPT_BAND_PERIOD) * $step}]
set free [expr {($::env(KEPT_BAND_PERIOD) - $::env(KEPT_BAND_TRACKS)) * $step}]
set strap_width 0.544
set strap_spacing 0.192
set pair [expr {2 * $strap_width + $strap_spacing}]
set free_start [expr {double($first_free_track) / $dbu - $step / 2}]
set core_west [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set offset [expr {$free_start + ($free - $pair) / 2 - $core_west}]
set offset [expr {round($offset * 1000) / 1000.0}]

# block grid
# The spine and the edge strips get rails and M5 and M6 straps of their own. M7 straps run over the whole die
# outside the kept bands, and the M8 and M9 mesh over everything. M6, M7 and M8 are joined only where their straps
# cross, never through stacks along an overlap, which would land on kept M7 tracks.
define_pdn_grid -name block -voltage_domains CORE -pins M9
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid block -layer M7 -width $strap_width -spacing $strap_spacing -pitch [expr {2 * $period}] \
  -offset $offset
add_pdn_stripe -grid block -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid block -layer M9 -width 1.6 -spacing 1.6 -pitch 10.24 -offset 2.0
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
# V6 cuts 45 nm apart, as the rule deck wants; the technology LEF allows 34
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M7 M8}
# V8 cuts on a wider pitch, or the streamed vias break the wire rules
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# partition grid
# Each partition's M6 supply pins meet the M7 straps where they cross.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells {msch_channel} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
