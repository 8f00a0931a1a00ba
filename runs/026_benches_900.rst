Run 026: both testbenches at the 900 MHz grade
==============================================

Both design files now give ``clk`` 1.111 ns, and the RTL holds release 2.0's
reset values and ID. Every run of both testbenches was made at 1.111 and
1.25 ns, and every run of the block's at 1.0, 1.1 and 1.2 ns as well, with the
simulator through ``make sim-block`` and ``make sim-channel`` (``PERIOD_NS``,
seed 1, the plusargs of each design file). The runs found one fault of the
block testbench, one fault of the design and four smaller faults, each fixed
at its cause (review items G1 and G7 to G11).

Timeout period (G1)
-------------------

Release 1.3's block testbench stopped at 1.111 ns in ``+test=timeout
+then=timeout_values``:

.. code-block:: text

   BENCH FAIL: cycle 1771: batch period at timeout 149 to 150 cycles, programmed 150

A read-only probe of the RTL in that run shows one mark every 150 cycles:

.. code-block:: text

   rtl cycle 927:  batch controller count 150 timeout 150 start 1 (timeout_start 1 drained_start 0)
   rtl cycle 1077: batch controller count 150 timeout 150 start 1 (timeout_start 1 drained_start 0)
   rtl cycle 1080: ... u_channel0.mark_in 1 u_channel3.mark_in 1 u_channel7.mark_in 1
   rtl cycle 1227: batch controller count 150 ... start 1
   rtl cycle 1230: ... u_channel0.mark_in 1 ...

The picks of cycle 1081 still carried the old parity and no channel picked in
1082, so the testbench could place that mark only in 1080 or 1081. It kept one
mark class for each cycle, which is right, but the period check then took the
least and greatest period over both classes as if they were two measured
periods, and 1230 - 1081 gave 149. The design was right and the testbench
wrong. A timed-out batch's period is now measured only when every live class
places its mark in one cycle, and left open otherwise; the check that every
measured period equals the programmed timeout is as strict as before. The
failing run now prints ``batch 17: timed out at 1230, its mark in one of
several cycles`` and ``batch 18: timed out 150 cycles after its mark in 1230``,
and at 1.111 ns 264 periods are measured and 51 left open.

The period mattered only because the phase of ``pclk`` against ``clk`` decides
which picks fall next to a mark. The same inference failed at 1.25 ns once the
testbench ran at its stated period (``cycle 1772: batch period at timeout 150
to 151 cycles``), because the block testbench had no time scale (G8): the
simulator rounded every half period to 1 ns, so every run by make had a 2 ns
core clock whatever the period asked, and only sign-off's runs, with the design
file's time scale, ran at 1.25 ns. The testbench now has its own time scale and
both testbenches stop without ``+period_ns``.

Bench fault 20 moves the start of one timed-out batch a cycle earlier, as a
timeout firing a cycle soon would, and must fail the check: in
``timeout_values`` it stops at ``cycle 330: batch parity 0 at pick 327 fits no
sequence of batches 7 cycles apart since 317``, and in ``timeout`` at ``cycle
1780: batch period at timeout 149 to 150 cycles, programmed 150``.

tWTR and tRTW waits (G7)
------------------------

With the new reset values the channel run ``config +seed=7`` failed at both
periods:

.. code-block:: text

   BENCH FAIL: channel 0 cycle 519: tWTR: command at 519, allowed from 522

A WR reached the port at 510, picked under tWTR 12. tWTR was then written to
2, and a second WR at 517 loaded the channel's shared tWTR wait with the new
value, so a RD followed at 519, 9 cycles after the first WR. The interface
manual (section Command timing at the port) counts every spacing with the
parameters in force when the first command was picked. The bank timers now
load the larger of the running wait and the new value for tWTR and tRTW, as
the bank's precharge wait already did, and both testbenches' cycle models
follow the rule from every earlier command (the block's order checker had the
same shortening for tRTP and tWR before a PRE). With the old bank timers the
channel run fails in the model first (``cycle 519: cmd_valid 1, expected 0``),
and 7 of 20 seeds of ``config`` fail at 1.111 ns.

Smaller faults
--------------

* G9: both resets released together after 16 core cycles span only two
  ``pclk`` edges at 1.111 ns. The core then left reset while the APB side's
  transfer request was still unknown and loaded the transfer copy, which has
  no reset; the block model failed from cycle 145. The integration notes now
  require ``rst_n`` to rise no earlier than the third ``pclk`` edge after
  ``presetn`` falls, and the testbench's start-up keeps to that at any period.
* G10: with the new reset values the config test never let tFAW limit a pick
  (tFAW at most four times tRRD), and bench fault 10 escaped; the test now
  writes tFAW 16 with tRRD 3.
* G11: with tCCD resetting to 4, both workloads measured 4.00 cycles between
  column commands on row-hit streams against the target of 3; they now program
  tCCD 3, one burst at 900 MHz.
* The cap test blocks banks 2 and 3, so that one mark takes all three tracked
  requests at every period, and the channel's starve bounds use the tRTW and
  tWTR in force in place of a literal 10.

Results
-------

The block's runs at all five periods were made again with the final testbench
(commit 772385f), the partition's at commit 6ce1dd2, whose testbench and RTL
of the partition are the final ones; each log's last line is ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Runs
     - 1.111 ns
     - 1.25 ns
     - 1.0 ns
     - 1.1 ns
     - 1.2 ns
   * - block
     - 12
     - pass
     - pass
     - pass
     - pass
     - pass
   * - partition
     - 12
     - pass
     - pass
     - not run
     - not run
     - not run

``make bench-selftest-block`` prints ``all 20 faults caught``.

The function sign-off of both levels at 1.111 ns (``make function-channel
function-block``, as CI runs them) passed lock, design, bench, coverage and
mutants. Its first run, at commit 5380a48, left two survivors of the block's
mutants: the tRTW-of-0 ready term of a RD in the bank timers
(``rtl/msch_bank_timers.sv:161``) and a bank's unknown-row flag cleared before
its first ACT (``rtl/msch_queue_state.sv:238``), 96.7% of 30 and 95% of 20
control mutants. The block testbench then got the stale-row phase of
core_reset and the zero-wait phase of config (specification, section
Testbenches); each mutant, copied by hand into a scratch tree, fails the new
stimulus and passes the old, in every channel and bank. At commit 772385f:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 295 s
   PASS  coverage     3 of 3 items passed, 390 s
   PASS  mutants      2 of 2 items passed, 733 s
   figures: bench_hit_column_interval=3 bench_accept_interval=1 bench_turnover_cycles=22

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Block
   * - line / branch coverage
     - 100% / 100%
     - 100% / 99.5%
   * - mutants caught / control mutants
     - 100% / 100%
     - 100% (30 of 30) / 100% (20 of 20)
   * - accepted requests, column commands on row hits
     - 1.0, 3.0 cycles
     - 1.0, 3.0 cycles
   * - batch turnover
     - 
     - 22 cycles

The block's twelve runs took 31.7 s together in sign-off's simulator in CI
(38.5 s beside other simulations), against its guide of 40 s. Beyond the
listed runs, ``config`` seeds 1 to 20 at both periods and ``random`` seeds 1 to
10 at 1.111 ns passed on the partition's testbench.

Weaknesses found and not fixed: about one timed-out batch in six now has an
open period, so the timeout check rests on the others (about 260 a run). The
block's order checker cannot settle a tWTR or tRTW spacing within about 40
cycles of a configuration write, where the value in force is uncertain, so
only the partition's model checks that rule decisively. The partition's
testbench has no fault self-test of its own. The back end's port checker takes
the smaller of the old and new timing during a configuration change.
