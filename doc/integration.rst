Lomma-MSCH integration notes
============================

The block ``msch`` is handed over as a hard macro with its GDS, abstract LEF,
gate netlist, parasitics (SPEF), Liberty views at the SS, TT and FF corners and
its constraints for the functional and scan-shift modes. ``make`` rebuilds every
view from the repository. This note lists what the chip must provide and what it
can rely on.

Placement and routing
---------------------

The block is 410.508 x 202.500 um, with its origin at the south-west corner. It
routes signals on M2 to M7, and M8 and M9 carry its power mesh.

=====  ===========================================  ======  =====================
Edge   Pins                                         Count   Span (um)
=====  ===========================================  ======  =====================
north  channel 0: ``req_*``, ``cmd_*``,             260     x 16.764 to 86.172
       ``bank_blocked`` of the channel
north  channel 1                                    260     x 119.148 to 188.556
north  channel 2                                    260     x 221.964 to 291.372
north  channel 3                                    260     x 324.348 to 393.756
south  channels 4 to 7, at the x spans of 0 to 3    1,040   as on the north edge
west   ``pclk``, ``presetn``, APB                   85      y 110.172 down to 101.388
west   ``clk``, ``rst_n``                           2       y 101.244, 101.052
west   ``scan_en``, ``scan_in``, ``scan_out``       39      y 100.812 down to 92.364
=====  ===========================================  ======  =====================

Each channel's pins lie above (or, for channels 4 to 7, below) its partition,
in the order of the partition's own pins. The east edge has no pins.

A quarter of the M7 tracks over the block is kept for the chip's routing. The
M7 tracks are vertical at a pitch of 0.064 um from x = 0.016 um. Of every 64
tracks, the first 16 are kept, so the block offers 101 bands of 1.024 um at a
pitch of 4.096 um, the first starting at x = 0.016 um (1,616 of 6,422 tracks).
The block has no shape of any net on these tracks, power included, and the
abstract LEF leaves them open over the whole height of the block.

Power
-----

The block has one supply, VDD, and one ground, VSS. It expects a VDD and a VSS
bump on a 50 um grid each, landing on its M9 straps. Its static drop is limited to
1.5% of the supply in the top and 0.5% inside each partition, so the chip's grid
above M9 must keep its own share within the rest of the chip's budget.

Clocks and resets
-----------------

=============  ==================================================================
Signal         Requirement
=============  ==================================================================
``clk``        900 MHz (800 MHz in releases 1.x); 10 ns in scan shift.
               Insertion delay to every register is at most 600 ps at SS, so
               the fabric and back end can balance to it.
``pclk``       100 MHz, asynchronous to ``clk``
``rst_n``      asynchronous, active low, held for at least two ``clk`` edges
``presetn``    asynchronous, active low, held for at least two ``pclk`` edges
=============  ==================================================================

At power-up both resets must be applied, and ``rst_n`` must not rise before
the third ``pclk`` edge after ``presetn`` falls. The APB side's transfer request
is reset only at that edge, behind its synchronizer, and a core that leaves
reset earlier can take the request's power-up state and load the transfer
copy, which has no reset, until the next transfer.

Each reset can be applied alone; *Lomma-MSCH specification*, section
Configuration, gives the outcome of each. After a core reset the block
precharges every bank before its first ACT, because the DRAM may still hold rows
that were open before the reset.

Interfaces
----------

Each channel's request port takes one request per cycle while ``req_ready`` is
high; ``req_ready`` comes from a register. The command port is valid/ready, and
``cmd_ready`` is used in the cycle in which it is sampled, so the back end must
meet the 450 ps budget on it. The back end raises ``bank_blocked[b]`` to take
bank b (for a refresh), must execute the commands for that bank that appear in
the next three cycles plus any stalled cycles, then precharges the bank itself,
and lowers the signal only with the bank precharged and tRP met.

========================  ============================
Port                      Budget outside the block
========================  ============================
``req_*``                 550 ps
``cmd_*``                 450 ps
``bank_blocked``          500 ps
``apb_*``                 5 ns each way
every port in shift       5 ns each way
========================  ============================

Every port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load.

Configuration
-------------

The configuration resets to values that are safe for LPDDR5X-8533 with ``clk``
at 800 MHz and for LPDDR5X-9600 with ``clk`` at 900 MHz, so traffic can start
as soon as ``rst_n`` is released. Software may change them over APB; the
registers are in *Lomma-MSCH interface*, section Registers. Timing parameters
are in core cycles.

==========  ===========  ===========
Parameter   Reset value  Release 1.3
==========  ===========  ===========
cap         4            4
timeout     1024         1024
tRCD        17           15
tRP         17           15
tRAS        39           34
tRRD        5            4
tFAW        19           16
tCCD        4            3
tWR         32           28
tRTP        7            6
tWTR        12           10
tRTW        12           10
==========  ===========  ===========

Release 1.1 changes two registers. ID reads 0x4D530101 (0x4D530100 in release
1.0), so software can tell the releases apart. A write of 1 to 6 to TIMEOUT
stores 7, the shortest timeout with which the batch controller still takes
drained reports; in release 1.0 such a write was stored as written and left
every batch to the timeout. Writes of 0 and of 7 to 65,535 behave as before.
Ports, pins, timing and the views' interfaces are unchanged.

Release 1.3 changes two registers again. ID reads 0x4D530103. A write of 0, 1 or
2 to tCCD (TIMING1[5:0]) stores 3, so the command port never shows two column
commands of one channel closer than one burst (three core cycles at
LPDDR5X-8533); the other TIMING1 fields are stored as written. Release 1.3 is a
metal-only change of release 1.2's routed top (section Spare cells below).

Release 2.0 changes the reset values of TIMING0 and TIMING1 for a 900 MHz
speed grade (``clk`` at 1.111 ns, for LPDDR5X-9600), and ID reads 0x4D530200.
The earlier values counted LPDDR5X-8533 timings in 1.25 ns cycles and are too
short at 1.111 ns, where a tRCD of 15 lasts 16.7 ns instead of 18.75 ns. Each
timing value is now the least number of 1.111 ns cycles that lasts at least as
long as its release 1.3 value did at 1.25 ns, so the reset values are safe at
both speed grades. The table above lists both sets. Software that writes
TIMING0 and TIMING1 before traffic starts is not affected. The tCCD floor stays
at 3, since three cycles at 900 MHz (3.33 ns) still hold one BL32 burst on x16
at LPDDR5X-9600. CAP, TIMEOUT and the other registers are unchanged.

Scan
----

The block has 19 scan chains. Shift runs at 10 ns with ``scan_en`` at 1 and both
clocks running. No chain mixes clocks. The scan flops of ASAP7 have an
inverting output, so a chain may invert; the lengths and polarities are printed
by ``make scan-flush-top``.

=========  ========  =====================================================
Chain      Clock     Path
=========  ========  =====================================================
0 to 15    ``clk``   chain k mod 4 of the upper partition of column k div 4,
                     then the same chain of the lower partition
16, 17     ``clk``   the top's core registers
18         ``pclk``  the top's APB registers
=========  ========  =====================================================

Spare cells
-----------

Both levels carry spare cells for metal-only changes (specification, section
Spare cells). They are in the netlists, the SPEF and the GDS of both levels and
change nothing at the abstract: outline, pins, pin layers and the kept M7 bands
are those of release 1.1. Each spare is named ``spare_<cluster>_<kind><n>``,
and each cluster's tie net ``spare_<cluster>_tie_low``.

The spare flops are scan flops on the chains of their clock, so chain lengths
differ from release 1.1, and ``make scan-flush-top`` prints them. They shift
like any other flop and hold a constant in the functional mode. The spare gates
draw leakage alone, which the power figures include.

A metal-only change takes its cells from the nearest cluster, lifts
``dont_touch`` from those cells alone, and keeps every other mark of the base
layout. The tie nets of the clusters that it uses lose their marks for the edit
and get them back with the rest, by name from the start layout
(``flow/msch/metal_eco.tcl`` after the edit, ``flow/msch/metal_final.tcl`` after
the trip through DEF). Release 1.3 uses 24 spares of five APB clusters: the
start layout has 312 marked cells and 30 marked nets, the result 288 and 30.

Release 1.3 hands over a new top netlist, SPEF and GDS. Its GDS differs from
release 1.2's on M2, M3, M4, V1, V2 and V3 alone, the layers whose masks
change; every cell, the fill, the clock tree and every wire on M1 and from V4
up are release 1.2's. The partition is release 1.2's in every file, and both abstracts (LEF)
are byte for byte those of release 1.2. The used spares are listed, with the
patch gate that each one carries, in the ECO's record
(``build/msch_metal/assignment.txt``).

Release 2.0 (900 MHz) lays out both levels anew and places the spares anew with
the same plan. Each of the APB slave's four gate clusters now also holds two
spare flops, and the nine spare flops within 20 um of its registers take
``pclk``, so a change there with state needs no synchronizer. Release 2.0 hands
over new netlists, SPEF, Liberty views, constraints and GDS of both levels; both
abstracts (LEF), and with them every pin, are byte for byte release 1.3's
(``make abstract-release``).

Views
-----

The views of the block and of its partition ``msch_channel`` are written under
``build/handoff/`` by ``make handoff``, which runs the targets below. Every
folder and file is named after the level of the variant: the table gives release
2.0's (``VARIANT=900``), and the six-entry derivative's are the same with
``msch_e6`` and ``msch_channel_e6`` in place of ``msch_900`` and
``msch_channel_900``. Each partition's views carry a variant stamp
(``msch_channel_900.variant``) with the variant, entries, SRAM and outline, which
the top checks before it reads them. Each
level's views come from its own layout and sign-off run, the partition's right
after its run, and the top is laid out and signed off on the partition's views.
The top's views time the partition through those same views, so the partition's
files are handed over with them.

============  ==========  ==========  ==================================================  ======================
Level         Corner      Mode        File under ``build/handoff/``                       Target
============  ==========  ==========  ==================================================  ======================
msch          all         all         ``msch_900/msch_900.lef``                           handoff-top
msch          SS          functional  ``msch_900/msch_900_ss.lib``                        handoff-top
msch          TT          functional  ``msch_900/msch_900_tt.lib``                        handoff-top
msch          FF          functional  ``msch_900/msch_900_ff.lib``                        handoff-top
msch          all         all         ``msch_900/msch_900.v``                             handoff-layout-top
msch          all         all         ``msch_900/msch_channel_900.v``                     handoff-layout-top
msch          all         all         ``msch_900/msch_900.spef``                          handoff-layout-top
msch          all         all         ``msch_900/msch_channel_900.spef``                  handoff-layout-top
msch          all         all         ``msch_900/msch_900.gds``                           handoff-layout-top
msch          SS, TT, FF  functional  ``msch_900/msch_900.func.sdc``                      handoff-sdc-top
msch          SS, TT, FF  scan shift  ``msch_900/msch_900.shift.sdc``                     handoff-sdc-top
msch_channel  all         all         ``msch_channel_900/msch_channel_900.lef``           handoff-layout-channel
msch_channel  all         all         ``msch_channel_900/msch_channel_900.variant``       handoff-layout-channel
msch_channel  SS          functional  ``msch_channel_900/msch_channel_900_ss.lib``        handoff-channel
msch_channel  TT          functional  ``msch_channel_900/msch_channel_900_tt.lib``        handoff-channel
msch_channel  FF          functional  ``msch_channel_900/msch_channel_900_ff.lib``        handoff-channel
msch_channel  all         all         ``msch_channel_900/msch_channel_900.v``             handoff-layout-channel
msch_channel  all         all         ``msch_channel_900/msch_channel_900.spef``          handoff-layout-channel
msch_channel  all         all         ``msch_channel_900/msch_channel_900.gds``           handoff-layout-channel
msch_channel  SS, TT, FF  functional  ``msch_channel_900/msch_channel_900.func.sdc``      handoff-sdc-channel
msch_channel  SS, TT, FF  scan shift  ``msch_channel_900/msch_channel_900.shift.sdc``     handoff-sdc-channel
============  ==========  ==========  ==================================================  ======================

The top's GDS is merged with the eight partitions' GDS. Its abstract leaves the
kept M7 bands open between strips of obstruction, and offers the M8 and M9
straps of the mesh as the VDD and VSS pins.

Each Liberty view is written from the level's routed database with sign-off's
extraction of it, which is also the SPEF handed over, in a session with one
corner loaded. It is written from the functional constraints without their
driving cells, with the scan enable left free, so it also holds the shift arcs.
The top's view times the partitions through the partition's hand-off views,
which the top's layout, its sign-off and the flat timing of the block read too.
``make handoff-layout-channel`` and ``handoff-layout-top`` stop unless the
level's sign-off report was made on the final layout that is handed over.

One constraint file serves every corner. The corner is set in the Tcl variable
``msch_corner`` (``ss``, ``tt`` or ``ff``) before the file is read, and is SS
when the variable is not set. The port budgets count from the clock at the
port. Each delay includes the clock arrival at the reference register that the
project's constraints pick (the register nearest the mean arrival of the level's
registers), measured on the routed netlist with sign-off's parasitics. A maximum
delay takes the late arrival and a minimum delay the early one, added to an
input delay and subtracted from an output delay, as sign-off counts a delay
against a reference register.

``make check-views`` times each level in both modes at every corner on its
Liberty view and LEF with the hand-off constraints, and on its routed netlist
with the hand-off parasitics and the project's constraints. In every port's
setup and hold slack a view may read at most 5 ps more than the routed netlist
and at most 25 ps less. The routed netlist's worst output slacks must equal
sign-off's within 2 ps. ``check-views-fails`` (the partition's FF view read as
SS) and ``check-views-fails-optimistic`` (its SS view with every clock-to-output
arc 10 ps shorter) must fail. The views model a port net's capacitance at the
pin, without the slew that the wire adds, which leaves up to 3 ps at the inputs.
