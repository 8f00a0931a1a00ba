# core of the 900 MHz grade
# The core is release 1.3's, which synthesis sized at 52% utilization. It stays fixed, and the floorplan check
# holds the netlist to that starting utilization on it.
export FLOORPLAN_CORE_WIDTH = 90.396
export FLOORPLAN_CORE_HEIGHT = 85.050
