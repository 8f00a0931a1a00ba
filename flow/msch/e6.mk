# top settings of the six-entry derivative
# Timing repair after placement puts port and repair buffers at the east end of the spine, where no logic stood
# when the spares were placed, so every box along the spine gets a cluster.
export SPARE_EVERY_BOX = 1
# The boxes are 17 um long, so the 30 of the longer spine keep the spares under 2% of the top's cell area while no
# spine cell lies farther than 20 um from a spare of each kind.
export SPARE_PITCH_X = 17
# The cmd_ready paths into the partitions have about 41 ps of setup slack at SS, so the route stage's hold repair,
# which keeps 30 ps, left u_channel2's at -0.6 ps at FF in sign-off; a hold-only pass may spend setup slack down to
# 10 ps (route_repair.tcl).
export TOP_HOLD_SETUP_MARGIN = 10
