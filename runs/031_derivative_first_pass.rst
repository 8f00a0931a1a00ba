Run 031: six-entry derivative, trial and first full pass
========================================================

The derivative ``msch_e6`` (ENTRIES = 6, 128-word SRAMs, ``clk`` at 1.25 ns)
was built in the head's checkout with ``VARIANT=e6``, beside the 900 MHz
grade's folders, from synthesis to GDS at both levels, and both levels were run
whole through sign-off. Every step was a make target of the variant; the
commits are 922033c (the define), 6d5d150 (the variant plumbing, flow and
configurations) and e79a4c3 (the partition's record rows).

Synthesis and floorplan
-----------------------

Synthesis at six entries gives 41,483 cells (6,514 flops, 100 clock gates,
27,814 logic cells, 7,050 buffers and inverters) and 5,737.1 um2 of cells, with
561.8 um2 of SRAMs. The core is sized from that at 52%, 0.94 as high as wide.

.. code-block:: text

   floorplan: cells 5737.1 um2, macros 561.8 um2, starting utilization 0.5188,
     core 113.562 x 106.920 um, die 0 0 115.722 109.080
   floorplan size: partition 115.722 x 109.080 um, strip 4.050, spine 19.980, die 0 0 503.226 246.240

The partition's floorplan check first failed with ``kept M6 bands are not
evenly spaced: [1536, 5120]``. The die's top edge lies 72 nm above the last M6
track, and the check counted a track position there, where no track can stand,
as a kept band. The check now counts only positions with half a pitch of room
below the top edge; it passes on both variants' placed partitions.

Placement
---------

Placed at SS with ideal clocks, scan flops, clock gates, 5% OCV and the
uncertainties in, the partition met 1.25 ns with +2.7 ps. The worst path runs
from an entry's rank through the bank picker of six entries into the channel
picker (``u_queue_state.entry_rank[339]`` to
``u_channel_picker.first_upper[239]``, 1,176.6 ps). That is within the 62 ps
bound set for the trial, so the RTL was left as it is, and the base's netlists
stay release 2.0's. After the clock tree the flow's timing repair took the
partition to +96.4 ps. The top on the partition's abstract placed with +172.4
ps.

First routes and what was fixed
-------------------------------

==========================================  ===========================  ==================================
Seen                                        Cause                        Fix, result
==========================================  ===========================  ==================================
271 router violations at the east SRAM's    no M3 track crossed the      the east SRAM moves west until an
pins (shorts and spacing to its M4 rails)   24 nm pins at the corner     M3 track lies 17 nm behind the
                                                                         pins' outer end: 18 nm here, 0 in
                                                                         the base; 0 violations
top spares: every kind 29.9 to 33.1 um      repair put port buffers at   a cluster in every box of the
from ``output2187`` at the spine's east     the east end after the       spine: reach 18.0 um, but spares
end                                         spares were placed           2.00% of the cell area
spares 2.00%, over the plan's 2%            31 boxes of 16 um            17 um boxes (30): 1.95%, reach
                                                                         within 20 um
==========================================  ===========================  ==================================

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL msch_channel_e6 (not signed off): 29 passed; failed: record; ...
     runs/signoff.csv has no row for msch_channel_e6: run once with --record, and commit it
   SIGNOFF PASS msch_channel_e6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   partition power: sign-off run 8.0578 mW, top configuration 8.0600 mW
   SIGNOFF FAIL msch_e6 (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, rebuilt

The partition's second whole run, with ``--record``, passed and wrote its rows.
The top's one failing item is ``record``: ``runs/signoff.csv`` has no row for
``msch_e6``, and its first run with ``--record`` is left to the derivative's
closure. Every other check of both levels passed, among them slack at both
corners and modes, DRC, LVS, IR drop, coverage, mutants and the faults.

The partition's first whole run left one mutant survivor
(``u_queue_state.g_bank[3].g_slot[5].source[1]`` stuck at 1 in the marking
unit's comparison of sources); its second run caught all 30 and 20. The block's
run caught 28 of 30 and 19 of 20, which the mutant check passes, and left three
survivors that need better tests: a bit of ``act_wait`` in the decrement of
``msch_bank_timers``, the test enable of a clock gate stuck at 1, and
``winner_command == CMD_WR`` stuck at 1 in the channel picker's ``hold_write``.
Coverage is 100% of lines and branches in the partition, and 100% of lines and
99.5% of branches in the block. Static IR drop is 0.310% in the partition and
0.599% in the top.

========================================  =====================  ==============
Figure                                    ``msch_channel_e6``    ``msch_e6``
========================================  =====================  ==============
setup, func SS (sign-off)                 +102.0 ps              +62.7 ps
hold, worst corner (sign-off)             +9.4 ps                +2.8 ps
power at TT on the workload               8.06 mW                66.9 mW
synthesized cells                         41,483                 9,070
placed cells, spares included             50,293                 17,857
die                                       12,623 um2             123,914 um2
========================================  =====================  ==============

Testbench changes
-----------------

The testbench is no longer held in the lock. Against release 2.0 (commit
7d4a7b5), ``tb/`` and ``tests/cases/`` changed as below (commit 0206929); no
check was removed, narrowed or made to skip, and every run of the base's design
files keeps its outcome.

======================================  ================================================================
Change                                  Reason
======================================  ================================================================
``tb/msch_channel_tb.sv``: ENTRIES      the bench ran three entries whatever the RTL held (review item E3)
from ``msch_pkg::QUEUE_ENTRIES``
accept run fills 16 x ENTRIES entries   the accept figure must span the full queue at either setting
order run writes a request in a row     ``+test=order +seed=4`` never reached that case at six entries
conflict's PRE cycle, and requires it
marking vectors of four to six          the vectors held at most three a bank; each is replayed where
requests a bank, one of each depth      the queue holds it, and a six-entry run must replay each depth
required at six entries
oldest request in the top slot, eight   added after the first run's survivor at six entries (slot 5's
rounds                                  source in the marking unit's comparison)
``tb/msch_tb.sv``: ID from              the ID was a constant of the bench (review item E5)
``msch_pkg::BLOCK_ID``; conditions
with function calls kept apart
``tb/msch_channel_model.sv``: a         the simulator may evaluate a function call in a condition
condition's function call kept apart    whatever the cheaper terms give, which slowed six-entry runs
``tests/cases/marking.hex`` and its     32 deep vectors (four to six requests a bank) added, generated
README                                  by ``model/generate_cases.py``
======================================  ================================================================

The block's workload measured turnover on 7 batches at both settings, and the
partition's order run wrote a request in its bank's PRE cycle once at six
entries and seven times at three.

Own checks
----------

========================================  =====================================  ========
Check                                     Figure                                 Verdict
========================================  =====================================  ========
partition insertion delay / skew at SS    255.1 ps / 52.5 ps (budget 250 ps)     FAIL
partition floorplan, layout, SLVT         51.9%; trunk 99.4% on M5 and M6; 2.0%  pass
partition spares                          1.56%, worst reach 15.7 um             pass
block flat setup, func SS / FF            +63.8 ps / +376.7 ps                   pass
block flat hold, func SS / FF             +38.8 ps / +10.2 ps                    pass
block flat insertion / skew from ``clk``  470.8 ps / 61.3 ps                     pass
SLVT share, block / partition / top       1.9% / 2.0% / 0.2%                     pass
top floorplan, channels                   9.99 um                                pass
top trunk layers, kept M7, padding        all on M6 and M7; none; none           pass
top spares                                1.95%, worst reach 18.6 um, 9 pclk     pass
                                          flops by the APB slave
power sources                             50 bumps a rail, from the final DEF    pass
scan flush and four-state, both levels    every chain; no unknown output         pass
partition power at the top                8.06 mW against the run's 8.0578       pass
top refuses the other variant's views     stamp and one site wider both fail     pass
========================================  =====================================  ========

The partition's own insertion budget of 250 ps is missed by 5.1 ps: its trunk
is longer in the larger core, and the leaf balance aims at 232 ps. The block's
flat insertion, the specification's target, is 470.8 ps against 600 ps. The
block's hierarchical hold at FF, timed on the partition's views in the
project's flat script, read -0.8 ps at ``cmd_ready[2]`` into the partition,
where flat timing reads +10.2 ps and sign-off +2.8 ps; the top's hold margin
is thin and is work for the closure.

Not run here: the release runs (``--release``), the read-back of the
derivative's hand-off views (``check-views``), and an abstract comparison,
since the derivative has no release yet.
