Run 015: release run of the block for release 1.1
=================================================

``signoff run signoff/msch.toml --release --out build/signoff/release-msch``
ran on the layout of run 014, the ECO'd top. The release bars allow nothing
open, ``signoff/pending`` has no rows, and the record written by run 014 is
compared. The partition's release run of release 1.0 (run 013) stands, since
neither its layout nor its RTL changed; the block's ``levels`` check read its
whole run.

.. code-block:: text

   signoff 1.6d: msch (block, asap7); logs in build/signoff/release-msch
   PASS  frozen       7 of 7 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 213 s
   PASS  mutants      2 of 2 items passed, 2250 s
   PASS  drc          3 of 3 items passed, 2677 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 682 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS msch: 32 passed; not applicable: antenna, rebuilt

The report marks the run as a release run with no check left out. It took
about 56 minutes, while the first part of a clean rebuild ran on the same
machine, and its figures equal those of run 014.
