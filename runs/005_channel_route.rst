Run 005: the partition routed to GDS
====================================

After the tree the SDC is read again, so the port budgets follow the clock's
arrival, and setup and hold are repaired at SS and FF. Global and detailed
routing use M2 to M6 with the kept M6 bands free.

The first routed layout failed the project's trunk check: 18 trunk wires lay on
M3 and M4 away from pins, 16 of them on the gate-tap nets, because the router's
clock layer range covers only nets that reach registers. Every net of the trunk
is now held to M5 and M6 before routing. The first sign-off run then stopped in
the netlist reader on a cell and a net of one name (``clock_gate_tap_*``), so
trunk nets are named ``clock_net_*``. A second run was void, because a layout
stage rebuilt from newer RTL while it ran; it also showed two scan outputs with
no port buffer, and each chain now ends in a buffer at its pin.

The third sign-off run passed every layout and timing check but two:

.. code-block:: text

   FAIL  ir     drop/VDD: 0.51057 % (at most 0.5), 3.57 mV at clock_tap_east_north
   FAIL  clocks slew/func/TT: 63.346 ps (at most 60), 66 of 4625 pins over

The slew misses were the two leaf nets that also carried the SRAM clock pins
(20.7 um of extra wire to 25 fF pins); each SRAM now has a clock buffer of its
own. The drop sat at two large tap buffers in adjacent sites and then at the new
SRAM buffer beside the macro's halo, where the rails are fed from one side; the
buffers were moved apart and the M5 straps halved to a 2.7 um pitch. The SRAM's
run-time Liberty still carried 128.9 uW of leakage each, which made the macro
share 2.666 mW against the review's 2.4 mW; its leakage is now 0 too.

=========================================  ===============  ===============
Figure                                     Third run        Seventh run
=========================================  ===============  ===============
static drop, worst rail                    0.511%           0.187%
clock slew at TT, worst register           63.3 ps          30.0 ps
SRAM power (two macros)                    2.666 mW         2.409 mW
setup slack at SS                          +111.5 ps        +97.9 ps
hold slack at FF                           +10.3 ps         +10.9 ps
insertion and skew at SS (own script)      215.5, 79.9 ps   215.9, 81.2 ps
=========================================  ===============  ===============

Global routing ended with no overflow and detailed routing with no violation.
Of the 4,480 um of trunk wire 99.3% lies on M5 and M6; the rest is pin access
and short jogs, one of them on M4 inside a kept M6 band where M6 has no track.
No shape lies on the 18 kept M6 bands and no padded cell breaks its padding.
The SLVT share is 1.4% of 30,380 cells. Each of these own checks was seen to
fail on a bad layout (``make clock-channel-fails layout-channel-fails
slvt-channel-fails``).
