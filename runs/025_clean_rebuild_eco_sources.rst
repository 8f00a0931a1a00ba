Run 025: clean rebuild of release 1.3 from the rearranged sources
=================================================================

``make signoff`` ran in a fresh clone of commit e880247 with an empty
``build/`` (a link to a new cache folder), with every whole sign-off run taken
one at a time (``SIGNOFF="flock /tmp/signoff.lock signoff"``). It built the
partition, release 1.2's top from the frozen sources, the release 1.3 tree from
``eco/release-1.3.patch`` and the metal-only ECO on that top, and ran the three
whole sign-off runs, the own checks and the hand-off with its read-back.

.. code-block:: text

   signoff: started 2026-12-22 18:34:39 at commit e880247
   SIGNOFF PASS msch_channel: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   release 1.2 sources: all 19 equal commit acd32f5
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS msch: 31 passed; not applicable: frozen, antenna, rebuilt
   metal eco: 24 spares used, 46 nets routed whole, 7 branches
   metal final: marks restored on 288 cells and 30 nets, 24 used spares left unmarked
   PASS  frozen       17 of 17 items passed, 144 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS msch_eco: 32 passed; not applicable: antenna, rebuilt
   signoff: ended 2026-12-22 21:22:44

It took 168 minutes, most of it waiting for the sign-off runs of
run 024, which held the lock until 19:38, and sharing the machine with a CI run
and the failing cases of the top's checks. The final DEFs of the partition,
release 1.2's top and the ECO'd top, both top syntheses and the partition's
hand-off LEF are byte for byte those of run 024, so the figures are run 024's:
partition setup +71.9 ps and hold +12.0 ps, release 1.2's top +83.4 / +10.1 ps,
the ECO'd top +83.4 / +9.8 ps with 0 cells added, removed, resized or moved and
53 nets routed again. The flat timing (+56.8 / +10.1 ps), skew, floorplan,
layout, SLVT, spare, scan-flush and four-state checks passed. The read-back of
both levels' hand-off views gave 72 comparisons within their bounds and none
outside.

The release run of the ECO's configuration (``signoff run
signoff/msch_eco.toml --release``) then ran on the layouts of run 024, the same
files, and gave SIGNOFF PASS with nothing pending.

.. code-block:: text

   SIGNOFF PASS msch_eco: 32 passed; not applicable: antenna, rebuilt

Not run here: the release run of ``signoff/msch.toml``, which run 018 made on
release 1.2's top with that configuration.
