Run 023: release 1.3 rebuilt on a replaced machine
===================================================

The machine was replaced, so ``build/`` started empty. ``make signoff`` ran in
the working checkout of commit 31f3ee2, with every whole sign-off run taken one
at a time (``SIGNOFF="flock /tmp/signoff.lock signoff"``). It took 70 minutes,
against 111 for run 022, because this machine was idle.

.. code-block:: text

   signoff: started 2026-12-22 14:12:52 at commit 31f3ee2
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS msch_channel: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   release 1.2 sources: all 19 equal commit acd32f5
   metal eco: 24 spares used, 46 nets routed whole, 7 branches
   def splice: 63 violations of the router lie between a branch and its own net's held wiring
   metal final: marks restored on 288 cells and 30 nets, 24 used spares left unmarked
   spare check: passed
   PASS  frozen       17 of 17 items passed, 174 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS msch: 32 passed; not applicable: antenna, rebuilt
   signoff: ended 2026-12-22 15:23:31

Both levels' figures equal run 020's (partition: run 017's) within the
record's bounds, and the read-back of both levels' views passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 022
     - Run 023
   * - partition setup / hold
     - +71.9 / +12.0 ps
     - +71.9 / +12.0 ps
   * - top setup / hold
     - +83.4 / +9.8 ps
     - +83.4 / +9.8 ps
   * - top IR drop, power
     - 0.569%, 55.55 mW
     - 0.569%, 55.55 mW
   * - top cells added, removed, moved, resized; nets routed again
     - 0, 0, 0, 0; 53
     - 0, 0, 0, 0; 53

Not run here: the base comparison with a build of commit acd32f5 (run 022 did
it on the same sources), the release runs and CI.

The layout of the sources does not yet follow the project's rule for an ECO
(README, Open items): the frozen release 1.2 RTL is rebuilt by taking a patch
back from the current RTL, where the rule keeps the frozen RTL and tests as
they are and applies the change as a patch from ``eco/`` to a copy, with its
own sign-off configuration.
