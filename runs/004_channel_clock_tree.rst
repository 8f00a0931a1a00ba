Run 004: the partition's clock tree
===================================

The partition's clock trunk is the project's own hook: the SRAM clock pins are
taken off the clock net, a root buffer stands beside the clock pin at the middle
of the spine edge, one M5/M6 trunk net runs to four register taps, every
register and clock gate moves to the tap of its quarter, and the tree builder
works only under the taps and the 52 gated nets.

=====  ============================================  ==============  ===========
Try    Change                                        Insertion (ps)  Skew (ps)
=====  ============================================  ==============  ===========
C1     RVT trunk, branch buffers, gates at leaves    179 to 418      239
C2     SLVT clock cells, root drives the four taps   282             169
C3     clock gates on gate taps of their own         250             130
C4     tree builder's skew bound set to 0            237             99.6
C5     two buffers in series at register taps,       224             65.4
       one at gate taps; SLVT clock gates
=====  ============================================  ==============  ===========

In C1 the clock gates sat under two tree levels and grew three-level trees of
their own; the worst register was behind the gate of the 768 load-count
registers, and hold repair then added 3,912 buffers, most on scan inputs across
the skew. The tree builder does not balance trees under separate roots against
one another, so the balance between gated and free branches is built into the
trunk: a register tap has two buffers in series and a gate tap one. C4 showed
that the builder keeps skew on purpose unless its bound is 0.

The rule "double width and double spacing" could not be drawn: ASAP7's M5 and
M6 width tables have no legal width of twice the minimum (M5 0.024 then 0.12 um,
M6 0.032 then 0.16 um), and the router wrote 169 um of the trunk as taper at the
least width. The trunk now keeps double spacing at the least width. Double width
is listed as not met.
