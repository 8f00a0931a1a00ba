Run 022: clean rebuild of release 1.3
=====================================

``make signoff`` ran in a fresh clone of commit 5cec8cd with an empty
``build/``, with every whole sign-off run taken one at a time
(``SIGNOFF="flock /tmp/signoff.lock signoff"``). It built the partition to GDS
with its own checks and spare check, ran its whole sign-off and wrote its views,
then checked the release 1.2 sources against commit acd32f5, built release
1.2's top from them, made the metal-only ECO of release 1.3 on it, ran the
top's own checks, spare check, picture and simulations, the top's whole
sign-off, its views and the read-back of both levels' views.

.. code-block:: text

   signoff: started 2026-12-22 05:46:03 at commit 5cec8cd
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS msch_channel: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   release 1.2 sources: all 19 equal commit acd32f5
   metal eco: 24 spares used, 46 nets routed whole, 7 branches
   def splice: 63 violations of the router lie between a branch and its own net's held wiring
   metal final: marks restored on 288 cells and 30 nets, 24 used spares left unmarked
   spare check: passed
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS msch: 32 passed; not applicable: antenna, rebuilt
   signoff: ended 2026-12-22 07:37:25

After it, ``make base-compare BASE_REFERENCE=...`` against the build of commit
acd32f5 of run 020, the comparison of both hand-off LEFs with those of run 017,
and of the ECO's layout with the working build of runs 020 and 021:

.. code-block:: text

   base compare: top DEF equal byte for byte
   base compare: top LEF equal byte for byte
   base compare: partition LEF equal byte for byte
   gds compare: build/msch/final.gds and .../msch/final.gds draw the same layout (...)
   top LEF equals release 1.2's
   partition LEF equals release 1.2's
   ECO DEF equals the working build's
   base DEF equals the working build's
   gds compare: build/msch_metal/final.gds and .../msch_metal/final.gds draw the same layout (...)
   nets with changed wiring: 53; wire added less wire removed: 283.6 um
   layers that change: M2 M3 M4 V1 V2 V3

The figures of both levels equal those of runs 017 (partition) and 020 (top):
partition setup +71.9 ps and hold +12.0 ps, top setup +83.4 ps and hold +9.8
ps, flat setup +56.8 ps and hold +10.1 ps, flat insertion 402.0 ps and skew
61.7 ps, block power 55.55 mW. The own checks passed (floorplan, trunk layers,
kept tracks, padding, SLVT, flat clock and timing, power sources, the spare
checks of both levels, scan flush, four-state runs), the views of both levels
read back within the bounds (72 comparisons), and ``make checks-top-fails``
saw every own check of the top fail on its bad input, the spare check's three
cases, the splice's and the GDS comparison's included.

The run took 6,682 s, of which about 50 minutes were spent waiting for the
release run of run 021 to end, on a machine that also ran that run and a CI
run.
