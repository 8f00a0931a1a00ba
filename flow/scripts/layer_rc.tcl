# wire values
# Clock nets are estimated as M5 wire, where the trunk and the upper tree levels run, not at the platform's
# average clock value, which is nearly three times as resistive.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
