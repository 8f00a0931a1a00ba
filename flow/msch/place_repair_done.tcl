# slew and load after the placement's timing repair
# Timing repair can leave a long new wire behind a small rebuffer, which no later step repairs for slew, so slew and
# load are mended here with the margin that placement keeps.
source $::env(FLOW_SCRIPTS)/padding.tcl
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
detailed_placement
estimate_parasitics -placement
