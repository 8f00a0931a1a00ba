Run 007: the block top routed and merged
========================================

The top's clock trunk runs from a root buffer beside ``clk`` at the west end of
the spine along the spine on M6, to one buffer in the middle of each half and a
column buffer between the two clock pins of each column, with M7 drops to a pin
buffer below each partition clock pin. The spine's registers are balanced to the
partitions' mean arrival, read from the partition view's clock-tree paths.

Global routing
--------------

======  =============================================  ====================  ============
Try     Change                                         Overflow              Setup (SS)
======  =============================================  ====================  ============
grt1    platform layer adjustments                     1,651 tracks          
grt2    own adjustments (spine is 9.4% cells)          608 tracks            
grt3    flow's crosstalk repair off, own timing        84 tracks             +88.7 ps
        repair after global route
grt5    column nodes out of placement boxes, pair      1 track (stale)       +77.7 ps
        combines under the channels
grt9    stale markers cleared, hold margin 10 ps,      0                     +68.4 ps
        M2 adjustment 0.10
======  =============================================  ====================  ============

The flow's repair after global routing put 10,548 buffers on 9,885 nets
("net(s) into or over blocks that need sharper edges"), a crosstalk repair that
no limit asks for, and overflowed the spine; a repair of timing alone replaced
it. The remaining overflow sat at the edges of the column nodes' placement
boxes, which were then removed: the placer put each column register between the
two partition pins it serves.

Detailed routing and clock
--------------------------

======  ========================================================  ==============  =========
Try     Change                                                    Flat skew (ps)  DRC
======  ========================================================  ==============  =========
final1  first route                                               193.6           0
final3  own register tap for the spine's ungated flops, every      83.7            2 (M7)
        gate and tap padded to the target
final4  delay buffers at the taps' outputs, least-width drops      82.9            0
final6  six buffers on scan_out[16] and [17]                      83.6            0
======  ========================================================  ==============  =========

The spine's ungated flops (reset synchronizers, column parity, batch control)
arrived 209 to 242 ps against 296 to 412 ps elsewhere, a gate and a tree level
ahead; a register tap of their own fixed the skew. The router took the column
nets' drops on M5 because its trunk-layer rule covers only clock nets that reach
no block; a pin buffer below each partition clock pin made the drops trunk nets.
A 0.16 um M7 wire broke M7's rectangles-only rule at the drops' turns, so, as in
the partition, the trunk keeps double spacing at the least width and double width
is not met.

Flat timing of the whole block (every partition's netlist and SPEF read per
instance) first showed hold misses at FF on ``scan_out[17]`` (-31.6 ps) and
``scan_out[16]`` (-13.6 ps), which the top's own view did not see: flat timing
takes the output budget from the mean arrival over all 39,831 registers. Six
buffers on each port fixed them.

=================================  ================  ===========
Check on the routed block          Figure            Limit
=================================  ================  ===========
insertion delay, flat SS           408.4 ps          600 ps
skew, flat SS                      83.6 ps           100 ps
setup, flat (func SS)              +27.4 ps          0
hold, flat (FF, both modes)        +12.7 ps          0
SLVT share                         1.4% (top 0.2%)   28%
channels between partitions        10.26 um widest   12 um
trunk wire off M6/M7               none beyond pins  0
shapes on kept M7 tracks           0 of 1,614        0
padding violations                 0 of 4,957        0
=================================  ================  ===========

Each of these own checks was seen to fail on a bad input (``make
checks-top-fails``). The merged GDS holds eight instances of the partition.
