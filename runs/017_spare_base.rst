Run 017: release 1.2, a new base of both levels with spare cells
=================================================================

Both levels were laid out anew from release 1.1's RTL with the spare cells of
*Lomma-MSCH specification*, section Spare cells, placed after global placement
and ahead of the scan stitch (``flow/scripts/spares.tcl``). The partition was
signed off first, its views were written from that run (``make
handoff-channel``), and the top was laid out and signed off on them. Both whole
runs wrote the record: ``signoff run signoff/msch_channel.toml --record`` and
``signoff run signoff/msch.toml --record``, on the layouts of commit acd32f5.

.. code-block:: text

   SIGNOFF PASS msch_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  electrical   13 of 13 items passed, 92 s
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS msch: 30 passed; not applicable: frozen, antenna, rebuilt, record

Against release 1.1
-------------------

Release 1.1's figures are those of runs 012 (partition) and 014 (top).
Utilization is sign-off's figure of the routed partition; the starting
utilization counts the synthesized netlist and stays 52.0%.

================================  ==================  ==================
Figure                            Release 1.1         Release 1.2
================================  ==================  ==================
partition: cells, with spares     30,454              31,170
partition: cells without spares   30,454              30,540
partition: spare area, share      none                70.20 um2, 1.65%
partition: cell area              4,286.1 um2         4,331.1 um2
partition: utilization            62.2%               62.8%
partition: setup, hold            +97.9, +10.9 ps     +71.9, +12.0 ps
partition: power at TT, IR drop   6.59 mW, 0.187%     6.68 mW, 0.177%
top: synthesized cells            9,066               9,053
top: cells, with spares           16,954              17,155
top: cells without spares         16,954              16,817
top: spare area, share            none                39.37 um2, 1.62%
top: cell area                    2,476.5 um2         2,465.4 um2
top: setup, hold                  +47.6, +5.8 ps      +83.4, +10.1 ps
block: power at TT, top IR drop   54.97 mW, 0.561%    55.55 mW, 0.569%
flat: setup, hold                 +36.8, +11.3 ps     +56.8, +10.1 ps
flat: insertion delay, skew       404.6, 83.8 ps      402.0, 61.7 ps
SLVT, block                       1.4%                1.7%
================================  ==================  ==================

Release 1.1's partition utilization is sign-off's measure applied to its
recorded cell area. The partition gave up 26 ps of setup: its worst path runs
in the pick loop, from the channel picker's issue register to the bank timers'
CCD flag, launched from the east-north clock tap and captured at the east-south
tap 32 ps earlier. The top's hold margin grew from 5.8 to 10.1 ps and its setup
from 47.6 to 83.4 ps.

Spare cells
-----------

``make spares-channel spares-top`` on the final layouts:

.. code-block:: text

   mix: 45 clusters, 45 of SPARE_CLUSTER (tiehi 1 tielo 1 nand2 2 nor2 2 inv 2 aoi22 1 oai22 1 xor2 1 buf 1 and2 1 flop 1)
   amount: spares 70.20 um2 in 630 cells, standard cells without spares 4260.86 um2 in 30540 cells (31170 with spares), share 1.65 %
   reach: 29757 logic cells checked in the core (399 clock cells left out), limit 20.0 um
   reach: buf worst 15.42 um, at output788
   scan: 4 chains hold 4670 of 4670 flops
   marks: 585 gates and ties dont_touch, 45 flops free, 45 tie nets dont_touch, supplies VDD and VSS in the database

   mix: 30 clusters, 26 of SPARE_CLUSTER (...), 4 of SPARE_GATE_CLUSTER (tiehi 1 tielo 1 nand2 2 nor2 4 inv 1 aoi22 1 oai22 1 and2 2)
   amount: spares 39.37 um2 in 338 cells, standard cells without spares 2426.02 um2 in 16817 cells (17155 with spares), share 1.62 %
   reach: 12141 logic cells checked in the spine (306 clock cells left out), limit 20.0 um
   reach: nand2 worst 17.98 um, at rebuffer4766
   scan: scan_in[18] holds 200 flops on pclk, spares spare_4_flop0
   near: nor2 18 of 13 needed within 20.0 um of u_apb_regs.*
   spare check: passed

The need at the APB slave comes from ``make spare-mapping``: release 1.1's
32-cell patch, synthesized with a library of the spare kinds alone, gave 8
NAND2, 13 NOR2, 4 inverters, 1 AOI22, 4 OAI22 and 6 AND2 (36 cells, no flop),
and equivalence proved it equal to the patch. Within 20 um of the APB
registers stand 10 NAND2, 18 NOR2, 6 inverters, 6 AOI22, 6 OAI22 and 10 AND2.
``spares-channel-fails`` and ``spares-top-fails`` removed one cluster each and
failed on reach (26.7 and 24.8 um).

Three faults showed on the way. The detailed placer pushed the clusters out of
the spine's middle, where the batch controller's placement region keeps other
cells out, and the top's reach read 42.8 um there, so a cluster that falls in a
region now joins its group. The first top failed sign-off's slew limit at SS on
two pins (333.7 ps against 320) behind a rebuffer that the placement's timing
repair had set 135 um from its load; slew and load are now repaired after that
step with the placement's margin (design repair on the global routes was tried
and inserted 7,310 buffers for edges into the partitions, so it was not kept).
The first read-back of the views found the partition's view 6.4 ps optimistic
on input hold at ``scan_in[0]``, whose chain starts 78 um from its pin; each
scan input now has a buffer at its pin.

Own checks
----------

Every own check passed on the final layouts, and each failing case failed:
flat timing and clock (above), SLVT (block 1.7%, partition 1.8%, top 0.2%),
floorplan (52.0%, channels 10.26 um), trunk layers (99.3% of the partition's
on M5 and M6, all of the top's on M6 and M7), kept tracks (none used), padding
(none violated), power sources, scan flush through all 19 chains and 40,416
flops, and the four-state reset runs of both levels.

Hand-off views and abstract
---------------------------

``make handoff-channel`` ran right after the partition's run and ``make
handoff-top check-views`` after the top's. Worst view minus layout over every
port, both modes:

============  ======  ======  ======
Level         Corner  Better  Worse
============  ======  ======  ======
msch          SS      3.2     2.7
msch          TT      3.1     3.3
msch          FF      3.1     2.9
msch_channel  SS      3.0     2.8
msch_channel  TT      3.4     3.3
msch_channel  FF      3.1     3.0
============  ======  ======  ======

``check-views-fails`` (the partition's FF view read as SS, 133.6 to 198.2 ps)
and ``check-views-fails-optimistic`` (10.0 to 10.4 ps) failed as they must.

``make abstract-compare ABSTRACT_BASE=...`` compared both new LEFs with those
that the build of release 1.1 wrote (the layouts that run 016 rebuilt byte for
byte from commit 05d248c): outline, 566 and 2,206 pins, their order, layers and
shapes are equal, and both files are byte for byte the same (sha256 66920b6f...
for the partition, 75e30da7... for the block). ``abstract-compare-fails``
failed on one pin shape moved. This comparison was run once and is not part of
``make signoff``.

Trial ECO on the new base
-------------------------

In a scratch copy of the tree, ID was changed to 0x4D530102 and ``make -o
build/msch/synth/msch.v final-eco`` ran on a copy of the top's build (the change
was not kept). A first try, on the first top with spares, stopped in the sweep
of dead cells on a net that two moved register pins had left; the sweep now
takes nets by name. On the final top of commit acd32f5 the ECO added 23 cells,
removed 8 and routed 60 nets again, and reported ``dont_touch as at the start:
312 of 312 cells, 30 of 30 nets``. The spare check passed on its layout, with
every spare gate, tie and tie net still marked and every spare flop free.

Not checked: a metal-only ECO that uses the spares, which is the next change;
shift timing in simulation.
