Run 013: release runs of both levels
====================================

``signoff run --release`` ran at each level on the build of run 012, the
partition first, each into a folder of its own. The release bars allow nothing
open, and ``signoff/pending`` has no rows.

.. code-block:: text

   signoff 1.6d: msch_channel (block, asap7); logs in build/signoff/release-msch_channel
   PASS  faults       1 of 1 items passed, 86 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS msch_channel: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   signoff 1.6d: msch (block, asap7); logs in build/signoff/release-msch
   PASS  mutants      2 of 2 items passed, 2234 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 250 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS msch: 31 passed; not applicable: frozen, antenna, rebuilt

Both reports mark the run as a release run, with no check left out. The
partition's run took 846 s and the block's 2,767 s, and their recorded figures
equal those of run 012.
