Lomma-MSCH implementation report
================================

This report gives, for each target of *Lomma-MSCH specification*, how it was
met: the decision in the design or the floorplan, the script that sets or checks
it, the measured figure and the run that gave it. The block is release 1.1: the
partition and the top's layout of release 1.0 (run 012, one rebuild of both
levels from a fresh checkout of commit 7c04454), with a functional ECO of the
top's configuration registers (run 014). The partition's figures come from run
012 and the top's and the block's from run 014, unless another run is named.
The records of the runs are in ``runs/``.

Timing
------

**Setup at SS with 5% OCV.** The partition is timed alone against port delays
derived from the block's budgets, with the core period split half and half
between a partition and the spine (specification, section Partition budgets).
Both levels synthesize with LVT, RVT and SLVT cells mixed, repair timing after
placement and again after the clock tree with the port delays measured from the
mean register arrival, and repair at two corners. The derates of 0.95 and 1.05
stand in every mode's constraints. Sign-off read +97.9 ps of setup slack in
the partition and +47.6 ps in the top, each the worst of both modes and three
corners. The block timed flat, with both netlists and their parasitics in one
session (``make flat-top``, ``scripts/flat_timing.tcl``), read +36.8 ps.

**Hold at SS and FF.** The flow repairs hold at both corners with a margin of
15 ps in the partition and 10 ps in the top. Each timing view of the partition
is written in a session with one corner loaded and from constraints without the
clock port's driving cell, so the top sees the fast clock-to-output at FF.
Sign-off read +10.9 ps in the partition and +5.8 ps in the top; flat timing
read +11.3 ps, which also holds the paths inside each partition against the
top's real clock arrivals.

**Insertion delay at most 600 ps and skew at most 100 ps.** Both levels build
their own clock trunk (``flow/scripts/clock_trunk.tcl`` in the partition,
``flow/msch/clock_trunk.tcl`` in the top). The top's trunk feeds a pin buffer
under each partition clock pin, and the spine's registers are balanced to the
partitions' mean register arrival from the partition's timing view. The figure
that the target names, from ``clk`` to every register of the block at SS, is
measured flat by ``make clock-top`` (``scripts/flat_clock.tcl``): 404.6 ps
of insertion delay and 83.8 ps of skew. Sign-off's own clock skew of the top
reads 107 ps, because it counts the ``pclk`` registers with the
``clk`` ones; it is not the target's figure and no limit of sign-off is missed.

**Channel pick and bank-state update in one cycle.** The pick loop (sixteen bank
winners, their timers and the channel picker) is one register-to-register
stage in the RTL, and it meets setup at SS with the rest of the partition. The
worst path of the partition at SS runs from the channel picker's issue register
to the command output's row register.

**Port budgets.** The block's budgets (550 ps request, 450 ps command, 500 ps
bank blocked, 5 ns APB) are the delays of ``constraints/msch.func.sdc``.
Sign-off holds them against the registers' mean arrival at every corner, and the
hand-off views carry the same budgets with the arrivals as numbers. The views
are written from sign-off's extraction, and the arrivals are the reference
register's early and late arrivals measured on it. ``make check-views`` times
each level's Liberty view with its hand-off constraints in both modes and
compares every port's setup and hold slack with the routed netlist's: a view
may read at most 5 ps better and 25 ps worse. On the layouts of release 1.1 the
worst view read 3.0 ps better and 2.8 ps worse. Release 1.0's
views, written from the router's extraction with the mean arrival scaled by
0.95 and 1.05, read up to 37.6 ps better at the top and 19.0 ps in the
partition by the same measure.

Floorplan and layout rules
--------------------------

**Starting utilization of 52% in the partitions.** The core of the partition is
sized from the synthesized cell area and the two SRAMs at 52%
(``flow/scripts/floorplan_size.tcl``), then fixed as the outline at RTL freeze
(8,071.8 um2 against the goal of at most 8,100 um2). ``make check-channel``
(``scripts/check_floorplan.py``) holds the placed partition to it, along with
keep-outs, pin sides, macro orientation, scan chains and routing layers:
52.0%.

**Channels between partitions at most 12 um.** The top places two rows of four
partitions, the lower row flipped, with the spine between them
(``flow/msch/floorplan.tcl``, ``flow/msch/partitions.tcl``). ``make
floorplan-check-top`` (``scripts/top_floorplan.py``) measures every channel
from the placed partitions' outlines: 10.26 um at the widest. The block's
die is 83,127.9 um2 against the goal of at most 83,500 um2.

**Trunk layers, kept tracks and padding.** The trunks are drawn on M5 and M6 in
the partition and on M6 and M7 at the top, with double spacing. Kept tracks are
removed from the router's track grid (``flow/scripts/kept_tracks.tcl``,
``flow/msch/kept_tracks.tcl``), and the power grid keeps its straps out of the
kept bands. Padding is set before every legalisation
(``flow/scripts/padding.tcl``). ``make layout-channel`` and ``make layout-top``
(``scripts/check_layout.py``, ``scripts/top_layout.py``) read the routed DEF:
99.3% of the partition's trunk length is on M5 and M6 (the rest is pin
access at the clock pin and the taps) and all of the top's on M6 and M7; no wire
lies on a kept track and no padding is violated, at either level.

**SLVT at most 28% of cells.** Synthesis maps to RVT, LVT and SLVT cells, and
timing repair adds faster cells only on paths that miss, so few SLVT cells are
needed at 800 MHz. ``make slvt-channel`` and ``make slvt-top`` count them in the
routed netlists: 1.4% of the block's cells.

Power
-----

**Static IR drop at most 2% per rail, at 1.2 mW per SRAM.** The drop is shared
as 0.5% inside a partition and 1.5% in the top. The partition has M5 and M6
straps and its supply pins on M6; the top adds M7 straps outside the kept bands
and an M8 and M9 mesh (``flow/scripts/pdn.tcl``, ``flow/msch/pdn.tcl``).
Sign-off takes its power sources as points over each bump's 16 um pad on the M9
straps (``scripts/top_power_sources.py``, which writes
``signoff/msch.sources.toml``). Sign-off read 0.187% in the partition and
0.561% in the top. The SRAMs draw exactly 1.2 mW each, from a run-time copy of
the kit's Liberty without internal power and 1.2 mW added per instance in the
configuration. The SRAMs have typical views only, so the power (55.0 mW for
the block at TT on the workload) and both drops are estimates.

Function and throughput
-----------------------

**Batch turnover at most 30 cycles.** The load reports combine in a tree of
column nodes and pair nodes under the spine, and the rank sorter takes three
cycles (specification, section Batch turnover, 19 cycles by design). The block's
testbench measures 22 cycles from the last marked issue to new marks and
ranks in every channel (``bench_turnover_cycles``, a goal of sign-off).

**One request per cycle and one column command every three cycles.** Both
testbenches measure them on the workload run: an accept interval of 1 cycle
and a row-hit column interval of 3 cycles, at both levels.

**Verification.** The partition's testbench holds a cycle-level model of the
partition and checks every output in every cycle. The block's testbench
models the spine from the specification, steps one partition model per channel
from the block's ports, and compares every output of every channel in every
cycle; only cycles that a configuration write in flight leaves open are not
judged (specification, section Testbenches). Sign-off read line and branch
coverage of 100% and 100% in the partition and 100% and 99.5% in the block, and
every drawn mutant caught at both levels (30 of 30, and 20 of 20 in control
logic). A pattern is shifted through every scan chain, and the four-state reset
runs leave no control output unknown (``make sim-checks``). Both simulate the
final netlists handed over, each written from its level's final database
without taps, fillers and decaps and held equal to the hand-off netlist, so the
clock trees, hold buffers, port buffers and the ECO's cells are in every path:
four chains and 4,625 flops in the partition, 19 chains and 40,030 flops in the
block. They run without cell or wire delays, so they show every chain's length,
order and polarity and the reset values, not shift timing, which rests on
sign-off's timing of the shift mode.

Estimates and what was not checked
----------------------------------

Power and static drop rest on typical-only SRAM views and on the SRAMs' fixed
1.2 mW each, so they are estimates. The SRAMs are timed at SS and FF on their
typical view, with only the constraints' 5% derate. The trunks have double
spacing but not double width, which the kit's width tables cannot draw.

Not checked: the power and drop of the SRAMs beyond their fixed 1.2 mW, glitch
power (activity comes from a simulation without cell delays), the block's
behaviour in the cycles that a configuration write in flight leaves open, shift
timing in simulation, and a TIMEOUT of 65,535 in the block's testbench, which
does not run long enough to see the batch that it starts (the reference model
checks it). Antennas are not judged, because the kit has no antenna rules.

Functional ECO
--------------

Release 1.1 changes TIMEOUT (a write of 1 to 6 stores 7) and ID (0x4D530101)
on the routed top of release 1.0, as a late change to a finished block is made
(``make final-eco``). The top's layout flow builds release 1.0 from its own
RTL, the current sources with ``rtl/release-1.0.patch`` taken back, which
``make release-1.0-check`` holds to the history. The current RTL is synthesized
as a reference only. Equivalence of the two syntheses names the changed
registers (``reg_timeout[2:0]`` and ``apb_prdata[0]``), and
``flow/scripts/eco_cones.py`` copies their data cones from the new netlist,
reusing every old gate of the same structure that the layout still has. The
patch is applied to the old netlist first and proved equal to the new one.
``flow/msch/eco.tcl`` then adds the cells to the routed database, removes those
left driving nothing, legalizes only the new cells with every other cell locked
and routes the touched nets again. Sign-off's ``frozen`` check holds ports,
pins, pin order, outline, clock tree and placement to release 1.0's layout, and
``equiv`` and ``rtl`` prove the result against the new RTL: 32 cells added, 2
removed, none moved or resized, 80 nets rerouted.
