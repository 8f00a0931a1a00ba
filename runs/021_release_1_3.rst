Run 021: release run of release 1.3
===================================

``signoff run signoff/msch.toml --release`` ran on the top of commit 5cec8cd,
which differs from run 020's only in the order of its ports (run 020, section
What failed on the way). The release bars allow nothing open,
``signoff/pending`` has no rows, and the run compared the record that run 020
wrote. ``frozen`` held the base layers, the clock tree, the ports and pins,
the outline and M5 to M9 with V4 to V9 to release 1.2's routed top.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 210 s
   PASS  frozen       17 of 17 items passed, 218 s
   PASS  rtl          6 of 6 items passed, 266 s
   PASS  mutants      2 of 2 items passed, 1849 s
   PASS  drc          3 of 3 items passed, 2097 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 635 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS msch: 32 passed; not applicable: antenna, rebuilt

The report marks the run as a release run with no check left out, and its
figures equal run 020's. ``make handoff-top check-views`` then wrote the top's
views from this run and read both levels' views back in both modes at every
corner: 72 comparisons within the bounds, the top's view from 3.3 ps worse to
3.1 ps better than the layout and the partition's from 3.3 ps worse to 3.4 ps
better. Both LEFs are byte for byte those of release 1.2 (run 017). The run took
about 52 minutes while a clean rebuild shared the machine.

The partition was not run again here: its layout, views and record are release
1.2's (runs 017 to 019), and the clean rebuild of run 022 ran its whole
sign-off again.
