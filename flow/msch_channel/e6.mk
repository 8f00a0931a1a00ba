# core of the six-entry derivative
# The core is sized from the synthesized netlist at the starting utilization, its height 0.94 of its width as in
# the base, so the two rows of the block keep their proportions.
export FLOORPLAN_ASPECT_RATIO = 0.94
