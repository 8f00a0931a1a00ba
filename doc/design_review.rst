Lomma-MSCH design review
========================

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below has a failing case worked through
the plan, its severity, the fix or the reason for none, and the test or run that
covers it. Bench runs are named by their plusargs; ``channel`` runs belong to the
partition's testbench and ``block`` runs to the block's.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Bank 5 closed; ACT to row 0x100 fires in cycle t. Request B (source 1,
       row 0x100, RD) written in t would take hit = 0 from the closed bank,
       and C (same source and address, WR) written in t+2 takes hit = 1, so
       C would overtake B.
     - serious
     - A request written in the cycle of an ACT or PRE to its bank takes its
       hit bit from the bank's state after that command.
     - channel ``+test=order``; pick-loop model
   * - R2
     - Bank full, fifth request waiting. Slot (5,2) issues in t and is
       reallocated in t+1, so word 22 is written on the edge at which the
       command output reads it; the RD leaves with the new request's tag.
     - serious
     - A slot stays out of allocation until its word has been read (reserved
       bit). The SRAM models give X on a same-word read and write.
     - channel ``+test=fullqueue``; pick-loop model (reserved bit)
   * - R3
     - A flopped ``cmd_ready`` shows a taken command again in the next cycle,
       or drops a refused one.
     - serious
     - ``cmd_ready`` stalls the output and the pick loop in the cycle it is
       sampled; it is the one unregistered input.
     - channel ``+test=stall``; block ``+test=backpressure``
   * - R4
     - tCCD = 3; RD A picked in cycle 10 and RD B in 13; ``cmd_ready`` low from
       11 to 20; A would leave at 21 and B at 22, one cycle apart.
     - serious
     - In a stalled cycle the pick, every counter and every output stage hold,
       so commands leave as far apart as they were picked.
     - channel ``+test=stall``; block ``+test=backpressure`` (every timing rule checked at
       the port)
   * - R5
     - After a mark the new "not drained" flags take about six cycles to reach
       the controller, which would start a batch in each of those cycles; with
       cap = 1 three requests of one source and bank would share one batch.
     - serious
     - ``batch_mark`` carries a parity bit that each channel echoes with
       ``batch_drained``; only a matching echo counts.
     - block ``+test=cap1``; batch model
   * - R6
     - With a toggle handshake, ``presetn`` alone returns the toggle to 0 and the
       core loads the APB reset values, or not, depending on how many writes
       came before.
     - serious
     - Four-phase request and acknowledge, no request raised by any reset, and
       a stated outcome for each reset alone.
     - block ``+test=apb_reset``
   * - R7
     - ``rst_n`` held while software rewrites tRP; a core copy taken after reset
       samples the APB registers in mid-change.
     - serious
     - APB writes always complete and mark the registers dirty; only the
       ``pclk``-side transfer copy crosses under the handshake; after its reset
       the core asks for a full transfer.
     - block ``+test=core_reset``
   * - R8
     - One source point per bump overstates the top's static drop (2.0 to 2.5%
       against the top's 1.5%).
     - serious
     - Power sources spread over each bump's 16 um pad footprint on the M9
       straps.
     - top sign-off ``ir``; first power run record
   * - R9
     - The kit's fakeregfile Liberty gives about 4.4 mW per macro at 800 MHz,
       so adding 1.2 mW would judge 5.6 mW.
     - serious
     - Run-time copy of the Liberty without internal power; 1.2 mW per
       instance added in the sign-off configuration; figures are estimates.
     - partition sign-off ``power`` (macro share 2.4 mW)
   * - R10
     - M8 reaches a partition's M6 pins only through V6, M7 and V7 stacks, which
       would cross every kept M7 band.
     - serious
     - M7 power straps only outside the kept bands; M6, M7 and M8 joined only
       where straps cross.
     - kept-track script on the top's routed layout
   * - R11
     - The size check allows 1.5 times ``cells``, so a partition twice the
       planned size would pass.
     - note
     - Not changed: ``cells`` is a ceiling at twice the estimate; the planned
       sizes stand in the specification and ENTRIES is set from the first
       synthesis's count.
     - cell-count rows of the README's target table

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - tCCD = 3, tRTW = 10. A marked write hit waits in bank 0 while unmarked
       read hits in other banks issue every three cycles; each read reloads
       tRTW, so the write never issues and the channel never drains.
     - serious
     - Turnaround hold: a marked column winner that waits only for tRTW or tWTR
       bars later column commands of the other direction.
     - channel ``+test=starve``; pick-loop model
   * - S2
     - Bank 3 open at row R with a queued hit; the back end blocks the bank
       and precharges it. The partition still believes R is open and sends RD
       without ACT.
     - serious
     - Commands already picked leave first; the back end then precharges. While
       a bank is blocked the partition marks it closed and clears its hit bits.
     - channel ``+test=blocked``
   * - S3
     - Core reset alone in mid-traffic: the DRAM keeps bank 2 open, the
       partition forgets it and later sends ACT to an active bank.
     - serious
     - After reset every bank is open to an unknown row with 63 cycles of
       precharge wait; its first command is PRE.
     - channel ``+test=reset``; block ``+test=core_reset``
   * - S4
     - A rank update in cycle t moves source 5 from rank 1 to 9; Q2, a newer
       write of source 5 to the address of Q1, is written in t with the old
       rank 1 and overtakes Q1.
     - serious
     - A request written in the cycle of a rank update takes its source's new
       rank.
     - channel ``+test=order``
   * - S5
     - ``presetn`` rises and a write starts in the same cycle; ``apb_pready`` is
       high while the registers are still in reset, so the write is acknowledged
       and lost.
     - serious
     - ``apb_pready`` is low while the synchronized APB reset is active.
     - block ``+test=apb_reset``

Spare-cell review
-----------------

The plan for the spare cells of release 1.2 was read against the flow scripts of
release 1.1 before any layout was built with it. These faults were found, and
each is fixed in the specification (sections Spare cells, Clocking and Scan) or
the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Spare flops made after the scan stitch, or kept out of it, stand
       outside every chain. The floorplan check holds every flop to a chain
       and fails, and the flops can't be tested.
     - serious
     - Spare flops are made as scan flops at global placement, ahead of the
       stitch, with data tied and the enable on ``scan_en``, and the stitch
       chains them like any other flop.
     - ``make spares-channel``, ``spares-top`` (every flop on one chain);
       ``check-channel``; scan flush through every chain (``make
       sim-checks``); run 017
   * - C2
     - The 20 um reach rule at the top also covers the port buffers in the
       north and south strips. Clusters there would cost more than 2% of the
       top's cell area and branch the clock tree 87 um up the channels.
     - minor
     - The rule covers the spine's logic. The strips, clock-tree cells, taps
       and fill are outside it.
     - ``make spares-top`` and ``spares-top-fails`` (a cluster removed); run
       017
   * - C3
     - The top's layout and sign-off read partition views from the router's
       extraction, while the partition's hand-off views waited on the top's
       own sign-off report. Built from the signed-off views, the top would wait
       on its own sign-off.
     - serious
     - Each level's views are written from its own sign-off run, the
       partition's right after its run, and the top is laid out on them.
     - ``make signoff`` order (partition, its sign-off and views, top);
       ``check-views``; runs 017 and 019
   * - C4
     - Spares marked ``dont_touch`` before ``global_connect`` stay off VDD and
       VSS, because ``global_connect`` skips a ``dont_touch`` cell.
     - serious
     - Supplies are joined first and the marks set after; the flow stops on
       a spare pin that is not on its supply.
     - ``make spares-channel``, ``spares-top`` (every spare's VDD and VSS
       pins on the supply nets); run 017
   * - C5
     - A spare flop on ``clk`` where an APB change needs ``pclk``: the change
       would cross clock domains without a synchronizer or put a ``pclk`` flop
       into a ``clk`` chain.
     - serious
     - Each spare flop takes the clock of the functional flop nearest to it,
       so those near the APB registers are on ``pclk`` and chained with them.
     - ``make spares-top`` (each spare flop's clock against its nearest
       functional flop, no chain mixes clocks); run 017

Metal-only ECO review
---------------------

The plan for release 1.3, a metal-only change of release 1.2's routed top, was
read against the flow scripts of release 1.2 before the change was made. These
faults were found, and each is fixed in the specification (sections
Configuration and Spare cells) or the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The database refuses to take a pin off a ``dont_touch`` net. With only
       the used spares' marks lifted, their inputs can't leave the clusters'
       tie nets.
     - serious
     - The edit lifts the marks of the used spares and of their clusters'
       tie nets, and restores every mark but the used spares' own by name from
       the start layout, after the edit and again after the trip through DEF.
     - ``make final-metal`` (mark counts before and after in the ECO's
       record); ``spares-metal`` and its failing case (a used spare left
       marked); run 020
   * - F2
     - Cutting a replaced gate's output leaves the inputs of the next gate in
       its chain undriven, a floating gate that sign-off's ``structure`` check
       fails; tying them would take the tie nets.
     - serious
     - Old nets are cut only at the register pins that the patch takes over,
       and every left-behind gate stays on its own input and output nets.
     - sign-off ``structure`` and ``frozen`` (no cell removed); run 020
   * - F3
     - Tie-net metal held in place on a used spare's input shorts that input
       to its new driver.
     - serious
     - The tie net of each cluster with a used spare is routed again whole,
       so it reaches only the pins that stay on it.
     - sign-off ``lvs`` and ``drc``; ``spares-metal`` and its failing case (a
       used spare's input on its tie net); run 020
   * - F4
     - Two GDS streams of one layout differ in the time stamps of their
       headers, so a byte comparison can't show that the base is release
       1.2's layout.
     - minor
     - DEF and LEF are compared byte for byte, the GDS by what it draws
       (KLayout's LayoutDiff).
     - ``make base-compare`` and ``base-compare-fails`` (one shape removed)
       in release 1.3 (commit e880247); run 020
   * - F5
     - The floor's mutant ``< 3`` made ``<= 3`` stores 3 for a write of 3
       either way, so no test can catch it, while other floor mutants must be
       caught.
     - minor
     - It is listed as an equivalent mutant. The tccd test reads back writes
       of 0 to 4 and 63 and measures the column spacing after writes of 0, 1
       and 2.
     - block ``+test=tccd``; ``make floor-mutants`` (``< 2`` and ``< 1``
       fail it, ``<= 3`` passes); bench fault 19 (``make
       bench-selftest-block``); runs 020 and 024

900 MHz grade review
--------------------

The plan for release 2.0, a 900 MHz grade of both levels (``clk`` at 1.111 ns
for LPDDR5X-9600, release 1.3's function, the same block abstract), was read
against the release 1.3 sources, constraints and scripts, and the block's
testbench was run at the new period. G1 to G6 were found so; G7 to G11 came up
when both testbenches ran at the grade (run 026), and G12 when the partition was
closed at the grade (run 028).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Block ``+test=timeout +then=timeout_values`` at 1.111 ns: "batch period
       at timeout 149 to 150 cycles, programmed 150". A mark that no pick
       placed in cycle 1080 or 1081 was kept as two classes, and the period
       check took the spread over both as two measured periods. The design
       marked once, 150 cycles apart.
     - serious
     - The testbench measures a timed-out batch's period only where every live
       class places its mark in one cycle; the check itself is unchanged.
       Bench fault 20 starts one timed-out batch a cycle early and must fail it.
     - every block run at 1.111, 1.25, 1.0, 1.1 and 1.2 ns; ``make
       bench-selftest-block`` (fault 20); run 026
   * - G2
     - After a core reset alone the channels run on the reset values for up to
       12 ``pclk`` cycles; at 1.111 ns release 1.3's tRCD of 15 covers 16.7 ns
       where more than 17.5 ns is needed, and tRAS, tFAW, tWR, tWTR and tRTW
       fall short alike.
     - serious
     - Each timing reset value is the least count of 1.111 ns cycles that
       covers release 1.3's value at 1.25 ns, safe at both grades; ID
       0x4D530200 (specification, section Configuration).
     - block ``+test=core_reset`` and ``apb_reset`` (every command spacing
       after each reset on the values the bench's register model holds) and
       the register reads of every block run; reference model tests of the
       ID and of every reset value against the rule
   * - G3
     - The partition's core was sized from its synthesized area at 52%, with
       28 um2 under the 8,100 um2 outline goal, so a synthesis that grows by
       0.4% moves the outline and the block's abstract.
     - serious
     - The core is fixed at release 1.3's 90.396 x 85.050 um; the floorplan
       check holds the outline and the starting utilization on it.
     - ``make check-channel`` (51.8% on the fixed core) and
       ``check-channel-fails`` (die one site wider); run 027
   * - G4
     - The four-state testbenches ran at a literal 1.25 ns period.
     - minor
     - They read the period from the design files and stop without one.
     - ``make sim-checks`` at the grade
   * - G5
     - The top's one-period bound on crossings and asynchronous inputs binds
       every mode, and the shift constraints kept 1,250 ps bounds.
     - serious
     - Functional constraints take 1,111 ps; the shift constraints keep 10 ns
       clocks and 5 ns port delays, with crossing and reset bounds at 1,111 ps.
     - sign-off ``sdc`` and ``slack`` in both modes; run 027 (shift's worst
       path is the ``pclk`` to ``clk`` crossing, +743.0 ps)
   * - G6
     - Once the head holds release 1.3's change in its sources, release 1.3
       is rebuilt only from its own commit.
     - minor
     - The README names commit e880247, whose ``make signoff`` rebuilt
       release 1.3 (run 025).
     - the README's section Releases
   * - G7
     - Channel ``config +seed=7`` with the release 2.0 reset values: a WR
       picked under tWTR 12, then tWTR written to 2 and a second WR reloaded
       the channel's shared wait with 2, so a RD reached the port 9 cycles
       after the first WR (interface manual, section Command timing at the
       port). tRTW has the same form.
     - serious
     - The channel's tWTR and tRTW waits load the larger of the running count
       and the new value, as the bank's precharge wait does.
     - channel ``config +seed=7`` (fails on the old bank timers); run 026
   * - G8
     - The block testbench had no time scale, so every run by make rounded
       the half period to 1 ns and ran ``clk`` at 2 ns whatever the period
       asked; only sign-off's runs had the design file's period.
     - serious
     - The testbench has a time scale and both testbenches stop without a
       period.
     - cycle counts and results of the block runs at five periods; run 026
   * - G9
     - Both resets released together after 16 core cycles at 1.111 ns span
       only two ``pclk`` edges, so the core leaves reset while the APB side's
       transfer request is not yet reset, and loads the unreset transfer copy.
     - serious
     - Integration rule: ``rst_n`` rises no earlier than the third ``pclk``
       edge after ``presetn`` falls (integration notes, section Clocks and
       resets). The testbench's start-up keeps to it at any period.
     - block start-up at every period; run 026
   * - G10
     - Block ``config`` at the new reset values: tFAW never limited a pick
       (tFAW at most four times tRRD), so bench fault 10 (a shortened tFAW in
       the block model) escaped.
     - minor
     - The config test writes tFAW 16 with tRRD 3.
     - ``make bench-selftest-block`` (fault 10)
   * - G11
     - With tCCD resetting to 4, a workload on the reset values measures one
       column command per 4 cycles on row-hit streams, where the target is 3.
     - minor
     - Both workloads program tCCD 3, one burst at 900 MHz, as software does
       for LPDDR5X-9600.
     - ``bench_hit_column_interval`` of both levels (3.0)
   * - G12
     - The partition's clock plan feeds four register taps and four clock-gate
       taps from one trunk, and the tree builder balances each tree under a
       tap or a gate only within itself: at the grade's first tree the
       registers behind clock gates arrived at 174 to 220 ps and the others at
       159 to 177 ps, and the worst path launched behind a gate and was
       captured beside one (59.9 ps of skew).
     - moderate
     - Every leaf net is balanced to the latest leaf's mean arrival, at most
       232 ps, by buffers placed as high in the tree as every leaf below
       allows and, for the last few ps, the leaf driver's LVT form
       (``flow/scripts/clock_balance.tcl``); the specification's section
       Clocking says so.
     - ``make clock-stages-channel`` (skew 18.4 ps at the tree, 21.2 ps routed,
       run 028); ``make clock-channel`` (limit 100 ps)

Six-entry derivative review
---------------------------

The plan for the six-entry derivative ``msch_e6`` (ENTRIES = 6, 96 entries a
channel, 128-word SRAMs, ``clk`` at 1.25 ns), built from the same sources while
release 2.0 stays buildable, was read against the requirements, the head's RTL,
testbenches, flow, constraints, design files and sign-off configurations. Two
syntheses and about 40 short simulations were run in scratch copies.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan sized the partition from about 5,400 um2 of cells and SRAMs.
       Synthesis at six entries gives 5,737.1 um2 of cells (41,483 cells) and
       561.8 um2 of SRAMs, which would start at 61.2% in the planned core and
       at 82% in the base's fixed core, where the floorplan check wants 52%.
     - serious
     - The derivative's core is sized from its own synthesized netlist at 52%,
       0.94 as high as wide (its own core setting); the specification's sizes
       follow synthesis.
     - ``make check-channel VARIANT=e6`` (51.9%) and ``floorplan-check-top``;
       run 031
   * - E2
     - A make variable or a parameter of ``msch`` never reaches sign-off,
       which elaborates each level at its defaults and instantiates the
       hardened block without an override: ``msch_channel_e6`` would run its
       bench, coverage and mutants on three entries while its netlists hold
       six, and the design files fix 1.111 ns and 64-word SRAMs.
     - serious
     - One define, ``MSCH_ENTRIES``, gives the partition's default ENTRIES and
       the ID to the RTL, both testbenches, synthesis and the equivalence
       reference; the derivative's design files set it, with 1.25 ns, the
       128-word SRAMs and their own constraints at 1,250 ps.
     - sign-off ``lock``, ``design``, ``bench`` and ``equiv`` of both
       derivative levels; run 031
   * - E3
     - The testbenches assume three entries: at six the block workload measures
       turnover on 3 or 4 batches, the channel order run never writes a request
       in its bank's PRE cycle, the ID is a constant of the testbench, the
       reference model and its tests, and the marking vectors hold at most three
       requests a bank.
     - serious
     - The testbenches and the reference model take ENTRIES and the ID from the
       package; each case is made to hold at both settings, and the base's runs
       keep their outcome.
     - every run of both testbenches at both settings; ``make model-test``;
       run 031
   * - E4
     - Every build, stamp, sign-off and hand-off folder was named by its level
       alone, so a six-entry partition build rewrites the base's folder and
       the top then sizes its die from the other variant's views.
     - serious
     - ``VARIANT`` keys every folder by its level name (``msch_channel_900``,
       ``msch_channel_e6``) and selects design files, constraints, flow
       settings and configurations; hand-off files carry the level's name, and
       the top refuses partition views whose stamp or size is the other
       variant's.
     - ``make views-variant`` and ``views-variant-fails``; both variants built
       in one checkout (run 031)
   * - E5
     - ID 0x4D530300 takes the base's next major revision, so a base 3.0
       would read the same.
     - minor
     - 0x4D53E600: 0xE6 in bits 15:8 names the derivative, bits 7:0 its
       revision.
     - the block testbench's ID reads and the four-state run at both settings
   * - E6
     - Keeping the partition's ``cells`` bound at the base's 48,000, which
       41,483 synthesized cells meet, was proposed.
     - minor
     - Not taken: each level's bound is twice its own planned size, and the
       derivative's partition is planned at 41,000 cells, so it is 82,000.
     - sign-off ``size`` of ``msch_channel_e6``

Model checking
--------------

The Murphi models of the batch protocol and of the pick loop found these
faults in earlier versions of the specification. Each old behaviour is kept as a
run of ``make model-fail`` that must go on failing.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - TIMEOUT = 5 on an idle block: the timeout starts a batch before the
       last mark's drained flags return, and a flag from two batches back,
       with the current parity again, starts a third batch a cycle later.
     - serious
     - The controller takes a drained report only from the seventh cycle
       after each mark pulse, the round trip of a fresh flag.
     - batch model (``batch_short_timeout`` fails without the rule); block
       ``+test=timeout``
   * - M2
     - A one-cycle synchronized core reset: a mark sent just before it passes
       the column node, which is already out of reset, and reaches the
       partitions after theirs with the old parity.
     - serious
     - The batch controller, load combines and rank sorter are in reset while
       any of three retime flops is low.
     - batch model (``batch_short_reset``)
   * - M3
     - ``bank_blocked[b]`` high for one cycle: the winner registered in that
       cycle was chosen from the open bank and fires after the block, a PRE or
       RD to a bank that the back end has closed.
     - serious
     - A bank's winner chosen in the cycle in which its block arrives is chosen
       as if the bank were closed.
     - pick model (``pick_block_one_cycle``); channel ``+test=blocked``
   * - M4
     - A load report sent in a partition's last cycle before a one-cycle core
       reset passes the column node and reaches the partitions as a rank order
       after the reset.
     - minor
     - The column nodes' report valid flags take the controller's reset.
     - batch model (``batch_column_report_reset``)
