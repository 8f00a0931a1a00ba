Run 002: partition placed at full size
======================================

The partition at ENTRIES = 3 was synthesized (``make synth-channel``, 8
threads) and placed through detailed placement (``make place-channel``) on its
designed floorplan, with every flop swapped to a scan flop after the floorplan
and the four chains stitched by location after global placement.

=========================  ==========================================
Item                       Result
=========================  ==========================================
synthesized cells          26,221 (4,625 flops, 52 clock gates)
cell area                  3,528 um2, SRAMs 468 um2
core                       90.45 x 85.05 um, starting utilization 51.9%
placed instances           28,345 with the SRAMs, taps aside
area with scan and repair  4,516 um2 (59% of the core)
scan chains                4, of 1,156 to 1,157 flops
``scan_en`` tree           9 levels, largest fan-out 36
kept M6 tracks             20.2%, no strap in a band
SLVT share                 1.0% of cells after placement
=========================  ==========================================

Timing at SS with the scan flops, the clock gates, 5% derate and 40 ps setup
uncertainty, ideal clocks and placement parasitics:

======  =========  ===  =========  ===================  =================
Mode    Setup WNS  TNS  Hold WNS   Worst from inputs    Worst to outputs
======  =========  ===  =========  ===================  =================
func    +101.4 ps  0    +3.7 ps    +188.1 ps            +363.1 ps
shift   +4,429 ps  0    +3.7 ps    +4,429 ps            +4,650 ps
======  =========  ===  =========  ===================  =================

The worst paths run from ``u_queue_state.entry_rank`` and ``entry_hit`` into
the registered channel-order matrix ``u_channel_picker.first_upper``, which is
the winner stage ahead of the pick loop. The worst input path is ``cmd_ready``
into the bank timers' stall hold (+188 ps). The figures are before the clock
tree, so skew will take part of the margin.

The floorplan check (``make check-channel``) passed, and failed as it should on
a copy with one SRAM turned away from the logic and one pin moved off its edge
(``make check-channel-fails``). The placed, scan-stitched netlist was proved
equal to the RTL with ``scan_en`` held at 0 (``make equivalence-channel``).
Early sign-off passed (lock, placement, exceptions, constrained, sdc). Not run:
the fast corner, the clock tree and routing.
