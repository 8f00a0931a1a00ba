Run 016: clean rebuild of release 1.1
=====================================

``make signoff`` ran in a fresh clone of commit 05d248c with an empty
``build/`` and ``HOME`` unset, with every whole sign-off run taken one at a time
(``SIGNOFF="flock /tmp/signoff.lock signoff"``). It built the partition, release
1.0's top from release 1.0's RTL, the ECO of release 1.1, the project's own
checks, both whole sign-off runs and the hand-off views with their read-back.

.. code-block:: text

   signoff: started 2026-12-21 19:20:07 at commit 05d248c
   release 1.0 sources: all 19 equal commit 7c04454
   frozen: signoff/msch.frozen.toml matches the ECO's report
   SIGNOFF PASS msch_channel: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  frozen       7 of 7 items passed, 158 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS msch: 32 passed; not applicable: antenna, rebuilt
   signoff: ended 2026-12-21 21:28:53

The partition's final DEF and timing views, release 1.0's top and the ECO'd
top are byte for byte the layouts of runs 012 and 014 (the GDS files differ
only in their time stamps). Every figure of the block's report equals run
014's but the bench's simulation time, and ``record`` compared them at both
levels. The own checks passed as in run 014, and the hand-off views of both
levels read back within the bounds at every corner and in both modes.

The run took 7,726 s, of which about 37 minutes were spent waiting for the
release run of run 015 to end, on a machine that also ran that run.
