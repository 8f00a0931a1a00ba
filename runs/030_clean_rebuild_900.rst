Run 030: clean rebuild of release 2.0
=====================================

``make signoff`` ran in a fresh clone of commit 60c8a9f with an empty
``build/`` (a link to a new cache folder), with every whole sign-off run taken
one at a time (``SIGNOFF="flock /tmp/signoff.lock signoff"``). It built both
levels from the sources to GDS, ran the partition's own checks, its whole
sign-off, its views and the check of the top's figure for its power, the top,
the block's own checks, the scan flush and four-state runs, the top's whole
sign-off, its views, their read-back and the abstracts against release 1.3's,
in that order and with no step by hand.

.. code-block:: text

   signoff: started 2026-12-23 04:59:30 at commit 60c8a9f
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS msch_channel_900: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   partition power: sign-off run 7.4932 mW, top configuration 7.4900 mW
   partition power check: passed
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS msch_900: 31 passed; not applicable: frozen, antenna, rebuilt
   build/handoff/msch/msch.lef: OK
   build/handoff/msch_channel/msch_channel.lef: OK
   signoff: ended 2026-12-23 06:31:38

It took 92 minutes, part of it waiting for the lock, which the top's release
run of run 029 held until 05:35. Both whole runs compared their figures
with the rows that run 029 wrote (``record`` passed at both levels).

What it reproduced, compared file by file with run 029's build:

* the synthesized netlists and the final DEFs of both levels: byte for byte;
* the GDS of the partition (4,908,831 records) and of the block (8,570,607):
  equal in every record but the time stamps of the library and of each
  structure (compared record by record with those two fields cleared);
* the hand-off views: both LEFs, the netlists, the Liberty views at SS, TT and
  FF and the stand-alone constraints of both levels byte for byte; the SPEF
  differs in its ``*DATE`` line alone;
* every own check with run 029's figures: partition insertion 224.7 ps and skew
  21.2 ps, flat setup +62.5 ps at SS and hold +7.6 ps at FF, flat insertion
  414.9 ps and skew 42.0 ps, nine ``pclk`` spare flops by the APB slave, the
  scan flush through every chain and the four-state reset on both levels'
  final netlists, and 72 read-back comparisons of the views within bounds.

So the README's figures, which are run 029's, rebuild from the committed files.
Not run in this clone: the release runs (``--release``), which run 029 made on
the same layouts, and CI.
