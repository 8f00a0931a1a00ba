Run 012: one clean rebuild of both levels
=========================================

``make signoff`` in a fresh clone of commit 7c04454, with ``build/`` an empty
folder, rebuilt the partition and the block from the RTL to GDS, ran the whole
sign-off of each with the outline goals and the ``record`` check compared, the
project's own checks and the hand-off views with their read-back. It started at
13:48:43 and ended at 15:09:24, 4,841 s in all, on a machine shared with other
runs. The partition's layout took about 6 minutes, its sign-off about 21, the
top's layout and own checks about 8 and its sign-off about 48, of which DRC was
45.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 89 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS msch_channel: 30 passed; not applicable: frozen, antenna,
   rebuilt, levels

   PASS  mutants      2 of 2 items passed, 2115 s
   PASS  drc          3 of 3 items passed, 2677 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 333 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS msch: 31 passed; not applicable: frozen, antenna, rebuilt

The layouts are those of runs 005 and 010: the rebuilt partition's and top's
final DEF are byte for byte the ones in the build cache, and every recorded
figure lies within 2% of ``runs/signoff.csv`` (most are equal). The top's
``record`` check, which run 011 only wrote, is now compared. The die areas meet
the outline goals (8,071.8 of at most 8,100 um2, and 83,127.9 of at most 83,500
um2).

Two things changed from run 011. Every SRAM model now stops the bench on a
write that is not on a rising edge of its read clock, so the block's last
mutant survivor, an inverted write clock of one SRAM, is caught (30 of 30, 20
of 20 in control logic), and a planted fault that inverts the write clock of
every 64-word SRAM is caught by the bench at both levels (``faults``). The
block's testbench now steps a model of the spine and of every partition.

=========================================  =====================  =====================
Figure                                     Partition              Block
=========================================  =====================  =====================
setup slack, worst of both modes           +97.9 ps               +47.6 ps
hold slack, worst of both modes            +10.9 ps               +5.2 ps
static drop                                0.187%                 0.561%
power at TT on the workload                6.59 mW                55.0 mW
synthesized cells                          26,031                 9,048 (top)
coverage, lines and branches               100%, 100%             100%, 99.5%
mutants, all and control                   100%, 100%             100%, 100%
DRC violations                             0                      0
=========================================  =====================  =====================

The project's own checks on the same layouts:

============================================  ============================================
Check                                         Result
============================================  ============================================
flat timing (``flat-top``)                    setup +36.8 ps at SS, hold +11.1 ps at FF
insertion delay and skew (``clock-top``)      404.6 ps and 83.8 ps over 39,831 registers
partition clock (``clock-channel``)           215.9 ps insertion, 81.2 ps skew
SLVT share (``slvt-top``)                     block 1.4%, partition 1.4%, top 0.2%
floorplan (``check-channel``,                 starting utilization 52.0%; widest
``floorplan-check-top``)                      channel 10.26 um
layout (``layout-channel``,                   partition trunk 99.3% on M5 and M6, top
``layout-top``)                               trunk all on M6 and M7; no shape on a kept
                                              track; no padding violation
power sources (``power-sources-check-top``)   the committed sources are the layout's
scan flush (``sim-checks``)                   every chain of both levels
four-state reset (``sim-checks``)             RTL and netlist of both levels
hand-off views (``check-views``)              every port slack within 25 ps of the
                                              layout's, at most 16.3 ps apart
============================================  ============================================

Not run here: the failing cases of the own checks (``checks-top-fails``,
``check-views-fails`` and the others), which were run on the same layouts in the
build cache, and ``make model``, which stays outside the rebuild.
