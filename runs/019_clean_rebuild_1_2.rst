Run 019: clean rebuild of release 1.2
=====================================

``make signoff`` ran in a fresh clone of commit acd32f5 with an empty
``build/`` and ``HOME`` unset, with every whole sign-off run taken one at a
time (``SIGNOFF="flock /tmp/signoff.lock signoff"``). It built the levels in
the order that the views need: the partition to GDS with its own checks and
spare check, its whole sign-off, its views from that run (``make
handoff-channel``), then the top on those views with its checks, its whole
sign-off, its views and the read-back of both levels' views.

.. code-block:: text

   signoff: started 2026-12-22 01:06:03 at commit acd32f5
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS msch_channel: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS msch: 31 passed; not applicable: frozen, antenna, rebuilt
   signoff: ended 2026-12-22 03:09:49

Both final DEFs, both LEFs and the timing views are byte for byte those of run
017, and ``record`` compared the figures at both levels. The own checks passed
as in run 017 (spare checks of both levels, layout, floorplan, SLVT, flat clock
and timing, scan flush and four-state runs), and the views of both levels read
back within the bounds at every corner and in both modes.

The run took 7,426 s, of which about 56 minutes were spent waiting for the
release run of run 018 to end, on a machine that also ran that run and a CI
run.
