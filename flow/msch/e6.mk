# top settings of the six-entry derivative
# Timing repair after placement puts port and repair buffers at the east end of the spine, where no logic stood
# when the spares were placed, so every box along the spine gets a cluster.
export SPARE_EVERY_BOX = 1
# The boxes are 17 um long, so the 30 of the longer spine keep the spares under 2% of the top's cell area while no
# spine cell lies farther than 20 um from a spare of each kind.
export SPARE_PITCH_X = 17
