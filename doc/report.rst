Lomma-MSCH implementation report
================================

This report gives, for each target of *Lomma-MSCH specification*, how it was
met: the decision in the design or the floorplan, the script that sets or checks
it, the measured figure and the run that gave it. The sections up to the last
describe release 1.3:
release 1.2's layout of both levels, with spare cells designed in (section
Spare cells), and a metal-only change of the top (section Metal-only ECO of
release 1.3). The partition's figures come from run 017 and the top's and the
block's from run 020 unless another run is named. The records of the runs are
in ``runs/``. The last section, The 900 MHz grade, gives release 2.0's
figures and what changed for them.

Timing
------

**Setup at SS with 5% OCV.** The partition is timed alone against port delays
derived from the block's budgets, with the core period split half and half
between a partition and the spine (specification, section Partition budgets).
Both levels synthesize with LVT, RVT and SLVT cells mixed, repair timing after
placement and again after the clock tree with the port delays measured from the
mean register arrival, and repair at two corners. The derates of 0.95 and 1.05
stand in every mode's constraints. Sign-off read +71.9 ps of setup slack in
the partition and +83.4 ps in the top, each the worst of both modes and three
corners. The block timed flat, with both netlists and sign-off's parasitics of
both levels in one session (``make flat-top``, ``scripts/flat_timing.tcl``),
read +56.8 ps. The partition gave up 26 ps against release 1.1 (+97.9 ps). Its
worst path runs in the pick loop, from the channel picker's issue register to
the bank timers' CCD flag, launched from the east-north clock tap and captured
at the east-south tap 32 ps earlier. The spare flops load the leaf nets, and
the scan input buffers moved chain 0's hold buffers, so the tree and the
placement came out otherwise than in release 1.1. The top gained 36 ps on
release 1.1 (+47.6 ps).

**Hold at SS and FF.** The flow repairs hold at both corners with a margin of
15 ps in the partition and 10 ps in the top. Each timing view of the partition
is written in a session with one corner loaded and from constraints without the
clock port's driving cell, so the top sees the fast clock-to-output at FF.
Sign-off read +12.0 ps in the partition and +9.8 ps in the top; flat timing
read +10.1 ps, which also holds the paths inside each partition against the
top's real clock arrivals.

**Insertion delay at most 600 ps and skew at most 100 ps.** Both levels build
their own clock trunk (``flow/scripts/clock_trunk.tcl`` in the partition,
``flow/msch/clock_trunk.tcl`` in the top). The top's trunk feeds a pin buffer
under each partition clock pin, and the spine's registers are balanced to the
partitions' mean register arrival from the partition's timing view. The figure
that the target names, from ``clk`` to every register of the block at SS, is
measured flat by ``make clock-top`` (``scripts/flat_clock.tcl``): 402.0 ps
of insertion delay and 61.7 ps of skew. Sign-off's own clock skew of the top
reads 98.7 ps, because it counts the ``pclk`` registers with the
``clk`` ones; it is not the target's figure and no limit of sign-off is missed.

**Channel pick and bank-state update in one cycle.** The pick loop (sixteen bank
winners, their timers and the channel picker) is one register-to-register
stage in the RTL, and it meets setup at SS with the rest of the partition. The
worst path of the partition at SS runs from the channel picker's issue register
to the bank timers' CCD flag.

**Port budgets.** The block's budgets (550 ps request, 450 ps command, 500 ps
bank blocked, 5 ns APB) are the delays of ``constraints/msch.func.sdc``.
Sign-off holds them against the registers' mean arrival at every corner, and the
hand-off views carry the same budgets with the arrivals as numbers. The views
are written from sign-off's extraction, and the arrivals are the reference
register's early and late arrivals measured on it. ``make check-views`` times
each level's Liberty view with its hand-off constraints in both modes and
compares every port's setup and hold slack with the routed netlist's: a view
may read at most 5 ps better and 25 ps worse. On the layouts of release 1.2 the
worst view read 3.4 ps better and 3.3 ps worse. The top's layout, its sign-off
and the flat timing read the partition's views and parasitics from the
partition's own sign-off run, which are the ones handed over, so the block is
timed on one partition model. The first read-back of the spare base found the
partition's view 6.4 ps optimistic on input hold at ``scan_in[0]``, whose chain
starts 78 um from its pin; a buffer at each scan input pin keeps that wire
inside the view. Release 1.0's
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
access at the clock pin and the taps, where a way in from a trunk track may
run up to 1 um and end over its buffer) and all of the top's on M6 and M7; no wire
lies on a kept track and no padding is violated, at either level.

**SLVT at most 28% of cells.** Synthesis maps to RVT, LVT and SLVT cells, and
timing repair adds faster cells only on paths that miss, so few SLVT cells are
needed at 800 MHz. ``make slvt-channel`` and ``make slvt-top`` count them in the
routed netlists: 1.7% of the block's cells.

Power
-----

**Static IR drop at most 2% per rail, at 1.2 mW per SRAM.** The drop is shared
as 0.5% inside a partition and 1.5% in the top. The partition has M5 and M6
straps and its supply pins on M6; the top adds M7 straps outside the kept bands
and an M8 and M9 mesh (``flow/scripts/pdn.tcl``, ``flow/msch/pdn.tcl``).
Sign-off takes its power sources as points over each bump's 16 um pad on the M9
straps (``scripts/top_power_sources.py``, which writes
``signoff/msch.sources.toml``). Sign-off read 0.177% in the partition and
0.569% in the top, with the spares' leakage in. The SRAMs draw exactly 1.2 mW each, from a run-time copy of
the kit's Liberty without internal power and 1.2 mW added per instance in the
configuration. The SRAMs have typical views only, so the power (55.5 mW for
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
clock trees, hold buffers, port buffers and the spare flops are in every path:
four chains and 4,670 flops in the partition, 19 chains and 40,416 flops in the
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

Spare cells
-----------

**Mix, amount and places.** ``flow/scripts/spares.tcl`` places the clusters
after global placement and ahead of the scan stitch, from the settings of each
level's ``config.mk`` (specification, section Spare cells). It finds the logic
cells, the blocks, the spine and the units' registers by query. The legalizer
had pushed the clusters out of the spine's middle, where a placement region
keeps other cells out of the batch controller's box, so a cluster that falls in
a region joins its group.

.. list-table::
   :header-rows: 1
   :widths: 30 30 30

   * - Figure
     - Partition
     - Top
   * - clusters
     - 45: 37 on the grid, 5 at the pick loop, 3 at the bank timers
     - 30: 25 on the grid, 1 at the batch controller, 4 APB clusters
   * - spare cells
     - 630
     - 338
   * - spare flops
     - 45, on ``clk``
     - 26, 25 on ``clk`` and 1 on ``pclk``
   * - spare area
     - 70.20 um2
     - 39.37 um2
   * - cell area without spares
     - 4,260.86 um2
     - 2,426.02 um2
   * - share of the cell area
     - 1.65%
     - 1.62%
   * - cells without and with spares
     - 30,540 and 31,170
     - 16,817 and 17,155
   * - worst reach, any kind
     - 15.42 um
     - 17.98 um

The starting utilization of the partition stays 52.0%, since it counts the
synthesized netlist. Sign-off's utilization of the routed partition is 62.8%
with the spares, of which they take 0.9 points of the core.

**Sized by release 1.1's change.** ``make spare-mapping`` maps the 32 cells of
release 1.1's patch (kept as generated data in ``tests/spares``) onto the spare
kinds alone by synthesis with a library of those kinds, and proves the result
equal to the patch: 8 NAND2, 13 NOR2, 4 inverters, 1 AOI22, 4 OAI22 and 6 AND2,
36 cells and no flop. The spares within 20 um of the APB registers hold 10
NAND2, 18 NOR2, 6 inverters, 6 AOI22, 6 OAI22 and 10 AND2 (``make
spares-top``).

**The check.** ``make spares-channel`` and ``make spares-top``
(``scripts/check_spares.py``, with ``scripts/spares_dump.tcl`` for what the DEF
does not carry) read the routed layout and hold it to the plan: the mix of
every cluster, the share, the 20 um reach of each kind from every logic cell,
ties and open outputs, every flop on exactly one chain with one clock, each
spare flop on its nearest functional flop's clock and on ``scan_en``, every
spare's supply pins on VDD and VSS, and ``dont_touch`` on gates, ties and tie
nets but not on flops. ``spares-channel-fails`` and ``spares-top-fails`` remove
one cluster and must fail on reach (26.7 um and 24.8 um). Timing repair may
resize a spare flop, which the check accepts within the SDFH family and
reports; none was resized in the final layouts. On a top after a metal-only
ECO, ``make spares-metal`` checks the spares that the ECO took as logic, and
``spares-metal-fails`` leaves a used spare marked and moves one input of it
onto its tie net. Padding and kept tracks are
held for the spares by the layout checks, as for any cell, and the scan flush
shifts through every spare flop.

**The ECO stage on the new base.** ``flow/msch/eco.tcl`` now gives back the
start layout's ``dont_touch`` marks after its repair, where it set them on every
held cell before. A trial ECO on the new base (ID changed in a scratch copy,
not kept) first stopped on a net that two moved register pins had left, which
the sweep now takes by name. On the final top it then added 23 cells, removed
8, routed 60 nets again and gave back all 312 marked spare gates and ties and
all 30 tie nets; the spare check passed on its layout. The trial held the top's
synthesized netlist with ``make -o``, since the top's layout flow synthesizes
the current RTL.

Metal-only ECO of release 1.3
-----------------------------

Release 1.3 (tCCD stored as at least 3, ID 0x4D530103) is made on release 1.2's
routed top in spare cells and wiring alone (specification, section Spare
cells). The figures come from run 020.

**Base held by the flow.** Release 1.3's sources held release 1.2's RTL,
bench and model as frozen, so the top's layout flow rebuilt release 1.2's
routed top, and the change was a patch applied to a copy under ``build/``,
which the ECO's reference synthesis, the release's bench, model tests and
sign-off read (run 024). A build of the base had its DEF and both LEFs byte
for byte those of a build of commit acd32f5, and its GDS equal by KLayout's
LayoutDiff, since the two streams differ in the time stamps of their headers
(run 022). Release 2.0 took the patch into the sources, so release 1.3 is
rebuilt by ``make signoff`` in a checkout of commit e880247 (run 025).

**Patch.** Equivalence of the two syntheses names three changed registers
(``apb_prdata[1]``, ``reg_timing1[1:0]``). Their cones of the new synthesis (22
cells) are mapped onto the spare kinds alone by synthesis with a library of
those kinds and proved equal (``make mapping-metal``): 4 NAND2, 7 NOR2, 5
inverters, 2 AOI22, 2 OAI22 and 4 AND2, 24 gates and no flop. The spares within
20 um of the APB registers held 10, 18, 6, 6, 6 and 10 of those kinds.

**Assignment and edit.** ``flow/scripts/spare_assign.py`` gives each mapped
gate the free spare of its master nearest to the pins that it connects, in
rounds that follow the spares already chosen for its neighbours. All 24 come
from the five APB clusters, each within 9.0 um of its farthest load
(``build/msch_metal/assignment.txt``). ``flow/msch/metal_eco.tcl`` connects
them, cuts the old data nets only at the three register pins and leaves every
left-behind gate on its own nets. It lifts the marks of the 24 used spares and
of the five clusters' tie nets and restores every other mark by name: 312 cells
and 30 nets before, 288 cells and 30 nets after.

**Routing.** ``flow/msch/metal_route.tcl`` routes only the 53 nets whose pin
lists change, on M2 to M4, in a scratch session from DEF in which the other
21,234 nets are special nets with their wires held: 24 new nets, five tie nets
and three cut nets routed again whole, 14 nets that gain a patch input and stay
within M1 to M4 routed again whole, and seven that gain one and run above M4
(APB port buffers' outputs) given a branch from the new pins to their nearest
M2 to M4 segment. ``flow/scripts/def_splice.py`` puts the wiring into the
patched DEF and stops on any router violation except those that a branch's pin
shows against its own net's held wiring (63, all on the seven branch nets).
``make wire-change-metal`` counts the change against release 1.2: M2, M3, M4,
V1, V2 and V3 change, 283.6 um of wire more.

**Nothing in the base layers changes.** Sign-off's ``frozen`` check holds
``base_layers``, ``clock_tree``, ``ports``, ``pins``, ``pin_order``,
``outline`` and M5 to M9 with V4 to V9 to the base: 0 cells added, removed,
resized or moved, 53 nets rerouted.

**Sign-off and hand-off.** The top's whole run passed with ``frozen``,
``equiv`` against the new RTL's synthesis and ``rtl`` against the new RTL, and
renewed the record (run 020); its release run passed with the record compared
(run 021). Against release 1.2 the top's setup slack stayed +83.4 ps and its
hold slack went from +10.1 to +9.8 ps, on a ``pclk`` path outside the patch;
power (55.55 mW) and drop (0.569%) did not move, and the flat timing, clock,
SLVT, floorplan, trunk, kept-track, padding and power-source checks, the scan
flush and the four-state runs passed as before. The top's views read back within
the bounds, and both LEFs are byte for byte release 1.2's. The free spares near
the APB slave after the change are listed in the specification, section Spare
cells, as the budget of the next change.

The 900 MHz grade
-----------------

Release 2.0 runs ``clk`` at 1.111 ns and was signed off in run 029. The
sections above describe release 1.3 at 800 MHz; this one says how each target
was met at 900 MHz, and what changed for it. Every figure is run 029's unless
another run is named; the head's layout, with command spacing held across a
core reset, is described at the end of this section.

**Constraints and outline.** The constraints take the new period, with the
partition's spine-edge ports at half of it (specification, section Partition
budgets); the shift mode keeps its 10 ns clocks and 5 ns port delays, with the
crossing and reset bounds at 1,111 ps. The partition's core stays at release
1.3's 90.396 x 85.050 um and its pins where release 1.3 has them, so the outline
goals hold by construction; the grade's synthesis starts at 51.8% on it. Both
hand-off LEFs are byte for byte release 1.3's (``make abstract-release``).

**Setup at SS with 5% OCV.** The first trial with release 1.3's settings met
1.111 ns with +24.4 ps at the partition's tree (run 027), which left no room for
what routing takes. Run 028 read the paths: the worst launched behind a clock
gate and was captured beside one, 75 ps apart with the derates, and once the
tree was balanced the worst path was still logic, eight RVT AO/OA cells of 59
to 70 ps, because the flow's repair stopped as soon as slack was positive.
Setup is now repaired to a margin of 60 ps in the partition and 30 ps in the
top (``SETUP_SLACK_MARGIN``), which has the repair give the pick loop faster
thresholds and drive: 6,292 cells resized at the tree, 4,957 of them to another
threshold. The partition read +61.9 ps at its tree, +74.5 ps at global route and
+76.0 ps at sign-off; the top +56.1 ps at sign-off, on its ``cmd_ready`` ports
into the partitions (621 ps inside after 490 ps outside). The flat block read
+62.5 ps at SS. Neither regions for the units nor a designed buffer tree for
``cmd_ready`` were needed: at the tree the intake-to-hit-bits path had +72.4 ps,
the pick loop +91.1 and +94.8 ps and ``cmd_ready`` +125.6 ps.

**Hold at SS and FF.** Hold is repaired at both corners to 15 ps in the
partition and 10 ps in the top, with the views written one corner a session.
Sign-off read +11.6 ps in the partition and +6.4 ps in the top at FF; flat
timing read +7.6 ps at FF, and +11.6 ps for the paths inside the partitions. The
worst hold paths of each level and mode are listed in run 029.

**Insertion delay and skew.** The partition's trunk is release 1.3's. Once the
tree builder has built the trees under the taps and the clock gates, every leaf
net is brought to one aim (``flow/scripts/clock_balance.tcl``, review item
G12): 62 buffers in the tree and 267 leaf drivers in LVT took the partition's
skew from 64.4 to 17.5 ps at the tree, with insertion held to 233 ps, under the
250 ps of the partition's share. Routed, the partition has 224.7 ps of
insertion and 21.2 ps of skew (``make clock-stages-channel``), and the block,
measured flat from ``clk``, 414.9 ps and 42.0 ps against 600 and 100 ps.

**SLVT share.** 1.5% of the block's cells are SLVT (the partition 1.5%, the top
1.2%), against 28% and release 1.3's 1.7%. The threshold moves of the repair
went mostly to LVT (7.1% of the partition). Leakage at TT is 0.019 mW in each
partition and 0.010 mW in the top, 0.164 mW for the block against release 1.3's
0.223 mW.

**Power and static IR drop.** Each SRAM is counted at 1.35 mW, release 1.x's
1.2 mW scaled with the clock. The partition draws 7.49 mW at TT on the sign-off
workload (clock network 1.68 mW, SRAMs 2.71 mW), and the top counts each
partition at that figure, held to the partition's run by ``make
partition-power``: the block draws 62.1 mW. The static drop is 0.221% in the
partition and 0.636% in the top, within their 0.5% and 1.5% shares.

**Spare cells.** The plan of release 1.2 stands at both levels: 1.66% of the
partition's cell area and 1.73% of the top's, every logic cell within 15.6 um
and 18.4 um of a spare of each kind. The APB slave's four gate clusters now hold
two spare flops each, which take ``pclk`` from their nearest register: nine
``pclk`` spare flops stand within 20 um of its registers, eight needed, where
release 1.3 left two.

**Layout rules.** The trunk checks of both levels allow 0.5 um of lower metal
for a way into a trunk cell's pin again (release 1.2 had relaxed the
partition's to 1 um); 99.2% of the partition's trunk wire is on M5 and M6 and the
rest is pin access, and the top's trunk has none off M6 and M7 beyond 0.5 um.
No wire lies on a kept track and no padding is broken.

**Function.** The function is release 1.3's with the grade's reset values and ID
and the tWTR and tRTW waits that keep the longer wait (run 026). Both
testbenches are held as commit 474125f has them, and sign-off's bench, coverage
and mutant checks passed at both levels: 100%/100% and 100%/99.5% coverage, all
mutants caught, turnover 22 cycles, one column command per 3 cycles on row-hit
streams and one accepted request per cycle. The scan flush through every chain
and the four-state reset passed on the final netlists of both levels.

**Hand-off views.** The views of both levels were written one corner a session
from each level's sign-off run and read back within 3.7 ps better and 3.6 ps
worse than the routed netlists, against 5 and 25 ps.

**The head's layout (run 034).** The bank timers' ``rrd_wait`` now resets to
63, so no ACT leaves within 63 cycles of a partition's reset; both levels were
laid out again from synthesis with release 2.0's settings, and a spare cluster
now stands in every box along the spine, since timing repair put a buffer at
the spine's east end 20.06 um from the nearest spare TIEHI. The partition reads
+88.7 ps of setup and +13.0 ps of hold at sign-off, 221.1 ps of insertion and
23.7 ps of skew routed; the top +73.5 ps and +6.0 ps; the flat block +73.5 ps at
SS and +12.7 ps at FF, 410.4 ps of insertion and 41.5 ps of skew. The
partition draws 7.51 mW and the block 62.50 mW; the static drop is 0.216% and
0.639%. The top's cell area is 2,593.1 um2, 4.3% above release 2.0's: its hold
repair after global routing inserted 667 buffers, against 288 with release
2.0's views, while a ``cmd_ready`` pin stayed under its 10 ps margin. Both
abstracts are still release 1.3's byte for byte, and the views read back within
2.6 ps better and 2.5 ps worse.

Not checked at 900 MHz: the functional and metal-only ECO stages, which have
not run on release 2.0's layout or the head's, and everything listed under
Estimates and what was not checked above, which holds for the grade too.
