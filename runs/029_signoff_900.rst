Run 029: release 2.0 built and signed off at 900 MHz
====================================================

``make signoff`` ran at commit a5621a5 on the working build, with every whole
sign-off run taken one at a time (``SIGNOFF="flock /tmp/signoff.lock
signoff"``). It built the partition with run 028's clock balance and setup
margin from synthesis to GDS, ran its own checks, and its whole sign-off. That
run passed every check but ``record``, since ``runs/signoff.csv`` had no row for
the grade's configurations yet. The partition's whole run was then made again
with ``--record`` (commit 7dc9db1 holds its rows), and the rest of ``make
signoff`` ran step by step in its order: the partition's hand-off views, the
check that the top counts the partition's own power, the top to GDS on those
views, the block's own checks, the scan flush and four-state runs on the final
netlists, the top's whole sign-off with ``--record`` (its rows are in commit
60c8a9f), the top's hand-off views and their read-back. The release runs of
both levels followed on the same layouts.

.. code-block:: text

   signoff: started 2026-12-23 03:15:51 at commit a5621a5
   SIGNOFF FAIL msch_channel_900 (not signed off): 29 passed; failed: record; ...
     runs/signoff.csv has no row for msch_channel_900: run once with --record, and commit it
   SIGNOFF PASS msch_channel_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   partition power: sign-off run 7.4932 mW, top configuration 7.4900 mW
   partition power check: passed
   SIGNOFF PASS msch_900: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS msch_channel_900: 30 passed; not applicable: frozen, antenna, rebuilt, levels   (--release)
   SIGNOFF PASS msch_900: 31 passed; not applicable: frozen, antenna, rebuilt                   (--release)

Both release runs (``signoff run ... --release --out build/signoff/release-NAME``,
at commits 7dc9db1 and 60c8a9f on the same layouts) compared their figures with
the rows just written (``record``) and found nothing pending.

Sign-off figures
----------------

Every figure is sign-off's, at 1.111 ns with 5% OCV and the locked
uncertainties, on extracted parasitics; power at TT on the sign-off workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition (``msch_channel_900``)
     - Top (``msch_900``)
   * - setup, func SS / FF
     - +76.0 / +287.8 ps
     - +56.1 / +318.2 ps
   * - setup, shift SS / FF
     - +4,476.4 / +4,697.3 ps
     - +742.0 / +922.6 ps
   * - hold, func and shift, SS / FF
     - +41.9 / +11.6 ps
     - +25.2 / +6.4 ps
   * - worst setup path (func SS)
     - ``cfg_timing[8]`` to ``load_value[11]``
     - ``cmd_ready[5]`` into ``u_channel5``
   * - worst hold path, SS
     - ``rank_valid_in`` to ``u_queue_state.rank_table[33]``
     - ``u_pair_combine0.load_total[9]`` to ``u_column1.lower_max_q[2]``
   * - worst hold path, FF
     - ``u_queue_state.g_bank[14].g_slot[0].write`` to
       ``u_queue_state.entry_hit[42]``
     - ``u_pair_combine0.load_total[9]`` to ``u_column1.lower_max_q[2]``
   * - power at TT (clock, SRAMs or partitions, leakage)
     - 7.49 mW (1.68, 2.71, 0.019)
     - 62.13 mW for the block (0.61, 8 x 7.49, 0.010)
   * - static IR drop
     - 0.221% (limit 0.5%)
     - 0.636% (limit 1.5%)
   * - cells placed / in synthesis, cell area
     - 31,884 / 25,982, 4,402.4 um2
     - 17,434 / 9,222, 2,485.2 um2
   * - clock (sign-off's own figures)
     - skew 21.3 ps, mean arrival 207.3 ps
     - skew 101.1 ps, counting ``pclk`` with ``clk``
   * - DRC, router violations
     - 0, 0
     - 0, 0

Each level's worst hold path is the same in both modes, since shift only sets
``scan_en`` and holds the same clocks.

Own checks
----------

All of these ran on the final layouts at 1.111 ns and passed:

.. code-block:: text

   partition clock   registers 4671  insertion_delay_ps 224.7  mean 215.9  skew_ps 21.2
   partition layout  trunk_share_on_m5_m6 0.992, layout check: passed (way in 0.5 um)
   partition SLVT    cells 31884  RVT 29147 (91.4%)  LVT 2256 (7.1%)  SLVT 481 (1.5%)
   partition spares  46 clusters, 644 cells, share 1.66 %, worst reach 15.63 um (flop)
   floorplan         cells 3517.4 um2, starting utilization 0.5184, core 90.396 x 85.050 um
   func ss setup: flat 62.5 ps, hierarchical 58.3 ps; hold: flat 26.2 ps
   func ff setup: flat 281.6 ps;                      hold: flat 7.6 ps; inside the partitions 11.6 ps
   shift ss setup: flat 726.5 ps;                     hold: flat 26.2 ps
   shift ff setup: flat 909.9 ps;                     hold: flat 7.6 ps
   flat clock        insertion_delay_ps 414.9  skew_ps 42.0
   block SLVT        block cells 272506, SLVT 4064, slvt_share 1.5% (top 1.2%, partition 1.5%)
   top layout        trunk: 8 nets, 711.8 um of wire, 0.000 um longer than 0.5 um off M6/M7
   top spares        30 clusters, 346 cells, share 1.73 %; near the APB slave: flop 9 of 8 needed on pclk
   power sources     signoff/msch.sources.toml matches the final layout
   scan flush        SCAN FLUSH PASS (partition, 4 chains; block, 19 chains of 3064 flops in the top)
   four-state        XCHECK PASS on the RTL and the final netlists of both levels, 0 unknown
   views read-back   72 comparisons within bounds, at most 3.7 ps better and 3.6 ps worse
   abstracts         build/handoff/msch/msch.lef: OK, build/handoff/msch_channel/msch_channel.lef: OK

Flat timing reads the top's and the partitions' netlists with sign-off's
parasitics of both levels in one session, so its worst slacks bound every path
of the block, the spine's register-to-register paths and those between the
partitions and the spine among them: each has at least +62.5 ps of setup at SS
and +7.6 ps of hold at FF, in both modes.

The trunk checks of both levels now allow 0.5 um of lower metal for a way in
(the partition's check passed even with none), so the 1 um allowance of release
1.2 is gone. The abstracts are compared by SHA-256 with release 1.3's hand-off
LEFs from run 025 (``make abstract-release``): both are byte for byte release
1.3's, so no pin moved. The top's setup margin of 30 ps made the repair use
more SLVT cells in the top (216, 1.2%, against 0.2% in release 1.3); the
partition has fewer (1.5% against 1.8%).

Release 1.3 at 800 MHz against release 2.0 at 900 MHz
-----------------------------------------------------

Release 1.3's figures are run 025's (the clean rebuild of commit e880247, equal
to run 020), release 2.0's this run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, 1.25 ns
     - Release 2.0, 1.111 ns
   * - partition setup func SS / shift SS
     - +71.9 / +4,340.2 ps
     - +76.0 / +4,476.4 ps
   * - partition hold SS / FF
     - +41.2 / +12.0 ps
     - +41.9 / +11.6 ps
   * - top setup func SS / shift SS
     - +83.4 / +883.1 ps
     - +56.1 / +742.0 ps
   * - top hold SS / FF
     - +30.5 / +9.8 ps
     - +25.2 / +6.4 ps
   * - flat setup SS / hold FF
     - +56.8 / +10.1 ps
     - +62.5 / +7.6 ps
   * - flat insertion / skew from ``clk``
     - 402.0 / 61.7 ps
     - 414.9 / 42.0 ps
   * - partition skew (own check, routed)
     - 55.9 ps (sign-off's)
     - 21.2 ps (21.3 sign-off's)
   * - SLVT share, block (partition, top)
     - 1.7% (1.8%, 0.2%)
     - 1.5% (1.5%, 1.2%)
   * - cells placed, partition / top
     - 31,170 / 17,155
     - 31,884 / 17,434
   * - cells in synthesis, partition / top
     - 26,031 / 9,054
     - 25,982 / 9,222
   * - cell area, partition / top
     - 4,331.1 / 2,465.4 um2
     - 4,402.4 / 2,485.2 um2
   * - power at TT, partition / block
     - 6.68 / 55.55 mW (SRAMs at 1.2 mW)
     - 7.49 / 62.13 mW (SRAMs at 1.35 mW)
   * - leakage at TT, partition / top
     - 0.027 / 0.005 mW
     - 0.019 / 0.010 mW
   * - static IR drop, partition / top
     - 0.177% / 0.569%
     - 0.221% / 0.636%
   * - spares, share, partition / top
     - 1.65% / 1.62%
     - 1.66% / 1.73%
   * - spare flops on ``pclk`` within 20 um of the APB slave
     - 2
     - 9
   * - outline, partition / block
     - 8,071.8 / 83,127.9 um2
     - the same, both LEFs byte for byte

The clean rebuild from a fresh clone is run 030.
