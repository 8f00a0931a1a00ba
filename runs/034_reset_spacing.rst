Run 034: command spacing across a core reset, both variants laid out anew and signed off
========================================================================================

A bank claimed through ``bank_blocked`` across a core reset came back closed
and known, so its first command was an ACT, and the channel counters of the
bank timers were reset to 0: that ACT waited for no spacing from the commands
before the reset. The 63 cycles of ``pre_wait`` after a reset only held back
banks whose first command is a PRE. ``rrd_wait`` now resets to 63 with its flag
low (commit 7f46f3f), so every ACT after a reset waits at least 63 cycles; that
covers tRRD and tFAW from the ACTs before the reset and, since every RD or WR
after the reset follows an ACT of its bank, tCCD, tWTR and tRTW too. Both
variants take the change, both were laid out again from synthesis at both
levels on an empty ``build/`` of this machine, and every level was signed off
whole. The figures below are this run's, from the layouts of commit 02f5d57
(900 MHz grade) and commit 51af52f (derivative).

Benches
-------

Both testbenches' reset runs now end with three claims held across a core reset
of two edges (specification, section Testbenches). On the old bank timers, with
the old shared partition model, both fail on every case; on the new ones both
pass at both variants:

.. code-block:: text

   partition bench, +test=reset +seed=1, old bank timers:
     tRRD: command at 2084, allowed from 2102      ACT 22 cycles after the ACT before the reset, tRRD 40
     tFAW: command at 2461, allowed from 2485      fifth ACT 36 cycles after the first of four, tFAW 60
     tWTR: command at 2825, allowed from 2854      RD 21 cycles after the WR before the reset, tWTR 50
   block bench, +test=core_reset, old bank timers: the same three in each of the 8 channels
     (26, 41 and 43 cycles in channel 0; 24 bench errors, 24 back-end errors)
   new bank timers: 79, 93 and 78 cycles (partition); 82, 97 and 82 cycles (block); BENCH PASS

The back end model gained ``keep_claims``, which holds a claim across a core
reset, and the block bench now leaves its reset zone only after every partition
has shown ``req_ready`` low, since a reset of two edges reaches the partitions
after ``rst_n`` has risen again; before, it left the zone at once and failed
its own intake model. Every run of both benches at both variants passed in the
project's simulator before the layout runs.

In sign-off's own simulation of the 900 MHz block, the backpressure run then
failed its coverage check: its 2,500 cycles of random claims gave channel 7 no
cycle with a bank claimed while its winner was ready (the other simulator
reached every channel). The change of the reset shifted that run's traffic.
The claims now go on in steps of 250 cycles, at most 7,500 more, until every
channel has shown the case (commit 6879e18); the check is unchanged.

Function sign-off (lock, design, bench, coverage, mutants), on the final
benches:

.. code-block:: text

   msch_channel_900  bench 15 of 15; coverage 3 of 3; mutants 2 of 2 items
   msch_channel_e6   bench 15 of 15; coverage 3 of 3; mutants 2 of 2 items
   msch_900          bench 16 of 16; lines 100 % (669 of 669), branches 99.533 % (213 of 214)
                     mutants 100 % (30 of 30 caught), control 100 % (20 of 20)
   msch_e6           bench 16 of 16; lines 100 % (669 of 669), branches 99.533 % (213 of 214)
                     mutants 93.333 % (28 of 30 caught), control 100 % (20 of 20)
                     survivor 1: u_channel4.u_bank_timers.act_wait[50] stuck at 0 (pin B, bit 2 of 6)
                     survivor 15: test_enable stuck at 1 at pin SE of u_column2.u_cfg_gate.gate

The derivative's two survivors are run 033's, and ``make mutant-proofs`` on the
changed bank timers still proves both unobservable, with both failing cases
failing.

Configuration after a core reset
--------------------------------

``make config-reset-probe`` (``tests/probes/config_reset_probe.sv``) drives
random core resets of 2 to 400 edges with APB writes before and during them
and measures, from ``rst_n`` rising at the block's port, when every column
node's configuration outputs and the batch controller's TIMEOUT hold the APB
registers' values. In 1,000 rounds each (seed 11 at 1.111 ns, 12 at 1.25 ns,
13 at six entries) the worst was 6.88 ``pclk`` cycles, within the 12 that the
specification's section Configuration now counts from that rise; rounds with a
write after the rise took up to 19.4 cycles and are not held to the bound.
``config-reset-probe-fails`` asks for 4 cycles and fails, as it must.

Layout
------

Partitions: the flows reran from synthesis on the changed RTL with unchanged
settings. Their own checks passed, ``clock-channel`` of the derivative among
them: its insertion delay is now 238.1 ps (run 033: 255.1 ps, over the 250 ps
budget).

The 900 MHz top's first layout failed the spare check: timing repair put a
scan-out buffer of channel 7 at the east end of the spine, 20.06 um from the
nearest spare TIEHI and 20.33 um from the nearest spare flop, in a grid box that
held no logic when the spares were placed. The grade now places a cluster in
every box along the spine, as the derivative does (commit 02f5d57): 31
clusters, every kind within 18.25 um.

The 900 MHz top then passed its whole sign-off but for ``record``: cell area
2,593.1 um2 against 2,485.2 (4.3%). Release 2.0's top, rebuilt here from
commit 656bf5f on the same machine, gave 17,434 cells as in run 029; the new top
has 17,879. The difference is hold buffers (2,985 to 3,380), 11 spare cells
and 26 clock leaf buffers. The tree stage inserted 2,694 and 2,710 hold
buffers; the global-route stage's hold repair inserted 288 and 667, spending
about twenty rounds while its worst endpoint, a partition's ``cmd_ready`` pin,
stayed at 9.6 ps under the 10 ps margin. The partition's new FF view asks up to
4 ps less hold at its request pins than the old one, so the views did not
cause it. The run was repeated with ``--record`` (commit 8d6d2b0 holds the
rows).

The derivative's partition passed its whole sign-off but for ``record``: power
8.25 mW against 8.06 mW (2.4%); it was repeated with ``--record``, and the
top's figure for the partition follows (8.25 mW). The derivative's top then
failed sign-off hold by 0.6 ps at FF, from ``cmd_ready[2]`` to ``u_channel2``
(4 of 8,369 endpoints, all ``cmd_ready``). The route stage's repair had stopped
at -0.085 ps there: those paths have about 41 ps of setup slack at SS, and a
hold buffer would take them under the 30 ps that the repair keeps. A hold-only
pass after it may now spend setup slack down to 10 ps where a variant sets
``TOP_HOLD_SETUP_MARGIN``; the derivative sets it (commit 51af52f). The
pass inserted 147 buffers and ended at +10.9 ps; sign-off then read +6.6 ps of
hold and +33.0 ps of setup.

The derivative's top places 25,486 cells (3,168.4 um2) against run 033's
17,857 (2,571.7 um2), in both of this run's layouts: the route stage's timing
repair ends with a step that sizes all cells together, and here it inserted
7,596 buffers, on the scan-enable, data and scan pins of the column nodes' and
rank sorter's registers, on paths that met (setup +35.3 to +51.4 ps at that
stage). The 900 MHz top's same step resized 998 cells and inserted none. Its
SLVT share is 3.3% (run 033: 0.2%) and the block draws 68.5 mW (66.9 mW).
Sign-off passes; why the step chose so was not found, and the item is open for
the derivative's closure.

Sign-off
--------

.. code-block:: text

   msch_channel_900  SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, levels
                     (record compared, 16 of 16)
   msch_900          first run: SIGNOFF FAIL, failed: record (cell area 2593.1 against 2485.2)
                     with --record: SIGNOFF PASS: 30 passed; n/a: frozen, antenna, rebuilt, record
   msch_channel_e6   first run: SIGNOFF FAIL, failed: record (power 8.2528 against 8.0578 mW)
                     with --record: SIGNOFF PASS: 29 passed; n/a: frozen, antenna, rebuilt, levels, record
   msch_e6           first layout, with --record: slack failed (hold/func/FF and hold/shift/FF
                     -0.6 ps, cmd_ready[2] to u_channel2); the run was stopped there
                     second layout, with --record: SIGNOFF PASS: 30 passed; n/a: frozen, antenna,
                     rebuilt, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``msch_channel_900``
     - ``msch_900``
     - ``msch_channel_e6``
     - ``msch_e6``
   * - setup, func SS
     - +88.7 ps
     - +73.5 ps
     - +108.2 ps
     - +33.0 ps
   * - hold, worst corner (FF)
     - +13.0 ps
     - +6.0 ps
     - +10.3 ps
     - +6.6 ps
   * - static IR drop
     - 0.216%
     - 0.639%
     - 0.299%
     - 0.614%
   * - power at TT on the workload
     - 7.51 mW
     - 62.50 mW
     - 8.25 mW
     - 68.5 mW
   * - synthesized / placed cells
     - 26,038 / 31,868
     - 9,226 / 17,879
     - 41,416 / 49,773
     - 9,069 / 25,486
   * - cell area
     - 4,429.4 um2
     - 2,593.1 um2
     - 7,004.7 um2
     - 3,168.4 um2

Own checks of the tops (flat timing through both levels, with the partitions'
SPEF): 900 MHz grade flat setup +73.5 ps at SS, flat hold +12.7 ps at FF
(hierarchical reading +4.4 ps), insertion 410.4 ps, skew 41.5 ps; derivative
flat setup +43.7 ps, flat hold +9.9 ps (hierarchical +2.6 ps), insertion
455.7 ps, skew 54.7 ps. Partitions at their own clock check: 221.1 ps and 23.7
ps (900 MHz), 238.1 ps and 36.5 ps (derivative). SLVT share of the block 0.9%
and 1.2%. Spares: partitions 1.65% and 1.56% of cell area, every kind within
15.7 and 16.0 um; tops 1.71% and 1.57%, within 18.25 and 18.93 um; nine spare
flops on ``pclk`` within 20 um of the APB slave at both. Trunk on M5 and M6 in
the partitions 99.1% and 99.4%, the rest pin access; no wire on a kept track
and no padding violation at any level. Scan flush and four-state runs passed
at both levels of both variants.

Hand-off views read back
------------------------

900 MHz grade: both levels within bounds in every mode and corner (the routed
sessions' worst output slacks within 1.7 ps of sign-off's), and both abstracts
(LEF) are byte for byte release 1.3's (``make abstract-release``).
Derivative: both levels within bounds in every mode and corner, at most 4.3 ps
better and 5.0 ps worse than the layout, and the routed sessions' worst output
slacks within the 2 ps agreement. The partition's read-back at TT, which failed
in run 033 (5.2 ps optimistic at ``req_mask[11]``), passes on the new layout;
the near tie in the choice of the reference register that caused it was not
changed, so it may return with another layout.

Release runs
------------

The 900 MHz grade's release runs, on the same layouts, each with its own
``--out``:

.. code-block:: text

   signoff run signoff/msch_channel_900.toml --release   SIGNOFF PASS: 30 passed; n/a: frozen, antenna, rebuilt, levels
   signoff run signoff/msch_900.toml --release           SIGNOFF PASS: 31 passed; n/a: frozen, antenna, rebuilt

The derivative's release runs were not made.

The route stage of the head's flow differs from commit 02f5d57's only by the
derivative's hold-only pass, which the 900 MHz grade does not set. ``make
final-top`` at the head reran the 900 MHz top's global-route stage, whose
database came out the same, so no later stage reran and the final DEF, netlist
and GDS kept their checksums.

CI
--

``bash .ci/run`` in a fresh clone of commit 2e10c78, ``HOME`` unset, beside the
900 MHz top's release run: passed in 1,140 s. Its first try, at commit 51af52f
and beside two whole sign-off runs, failed: the proof of the held ``act_wait``
bit reached its 600 s bound (it takes about four minutes alone since
``rrd_wait`` resets to 63). The bound is now 30 minutes a proof (commit
2e10c78).
