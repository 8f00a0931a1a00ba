# top settings of the 900 MHz grade
# Timing repair after placement can put repair buffers at the east end of the spine, where no logic stood when the
# spares were placed (a scan-out buffer of channel 7 lay 20.06 um from the nearest spare TIEHI after the bank timers'
# reset change), so every box along the spine gets a cluster, as in the derivative.
export SPARE_EVERY_BOX = 1
