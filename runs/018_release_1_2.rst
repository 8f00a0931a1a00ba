Run 018: release runs of release 1.2
====================================

``signoff run signoff/msch_channel.toml --release --out
build/signoff/release-msch_channel`` and ``signoff run signoff/msch.toml
--release --out build/signoff/release-msch`` ran on the layouts of run 017,
one after the other. The release bars allow nothing open, ``signoff/pending``
has no rows, and each run compared the record that run 017 wrote. The block's
``levels`` check read the partition's whole run.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 731 s
   PASS  drc          3 of 3 items passed, 818 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS msch_channel: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  mutants      2 of 2 items passed, 1698 s
   PASS  drc          3 of 3 items passed, 2084 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS msch: 31 passed; not applicable: frozen, antenna, rebuilt

Both reports mark the run as a release run with no check left out, and their
figures equal run 017's. The block's run took about 45 minutes while a clean
rebuild and a CI run shared the machine.
