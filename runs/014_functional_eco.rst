Run 014: functional ECO of the top for release 1.1
==================================================

Release 1.1 changes two APB registers of the top: a TIMEOUT write of 1 to 6
stores 7, and ID reads 0x4D530101. The change was made on the routed top of
release 1.0 without new synthesis, placement or clock tree of the block
(``make final-eco``, ``flow/msch/eco.tcl``), and the ECO'd top passed its whole
sign-off with ``[frozen]`` against release 1.0's layout. The partition is the
layout and run of release 1.0 unchanged.

Patch
-----

The current RTL is synthesized as a reference only. Equivalence of the two
syntheses, registers paired by name, finds the registers whose next state
differs. It lists one group of differences at a time, so the patch was applied
to the old netlist and compared again until the two were equal, in three
rounds:

.. code-block:: text

   round 0  NOT-EQUIVALENT  reg_timeout[0], reg_timeout[1], reg_timeout[2] :data
   round 1  NOT-EQUIVALENT  apb_prdata[0] :data
   round 2  EQUIVALENT (mode strict) ... assuming inputs held at constants: scan_en=0

A structural comparison of the same syntheses had marked 508 of 9,373 sinks
as changed, because the new synthesis restructured unrelated logic, so it was
not used to choose the registers. For the four registers, the data cones were
copied from the new netlist down to registers, ports and every old gate with
the same structure that the layout still holds (8 were reused): 32 cells.

Layout
------

The ECO reads release 1.0's final database, removes the fillers, adds the 32
cells and moves the four data pins onto them. Two cells that then drove
nothing were removed (``_11857_`` AO332x1 and ``_11858_`` AO331x1). The new
cells start at the mean of the cells and ports they connect to and are
legalized with every other cell locked, with the padding of
``flow/scripts/padding.tcl`` (14.6 um largest move). The touched nets are
routed globally and in detail, and hold repair may buffer only the new nets.

The first run connected the new cells to the APB input ports themselves, and
sign-off's ``electrical`` check failed it:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 20 ports meet logic with no buffer or pad between:
         apb_paddr[0], apb_paddr[1], apb_paddr[2], apb_paddr[3], apb_pwdata[0] and 15 more

The cones now read the port buffers' outputs, as the old ones did, and the one
hold buffer that the first run had inserted was no longer needed. The detailed
router ended with no violation.

Sign-off
--------

``signoff run signoff/msch.toml --record`` on the ECO'd top, with
``files.synth`` the new synthesis and ``[frozen]`` keeping ports, pins, pin
order, outline, clock tree and placement of release 1.0's layout (the two
removed cells listed under ``except``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 2 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed, 2411 s
   PASS  drc          3 of 3 items passed, 2768 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS msch: 31 passed; not applicable: antenna, rebuilt, record

======================  =====================  =====================
Figure                  Release 1.0 (run 012)  Release 1.1 (run 014)
======================  =====================  =====================
cells added             none                   32
cells removed           none                   2
cells moved, resized    none                   0, 0
nets rerouted           none                   80
synthesized cells       9,048                  9,066
cell area               2,474.1 um2            2,476.5 um2
setup, worst of all     +47.6 ps               +47.6 ps
hold, worst of all      +5.2 ps                +5.8 ps
power at TT             54.97 mW               54.97 mW
IR drop                 0.561%                 0.561%
wire length             239,960 um             240,278 um
======================  =====================  =====================

The project's own checks passed on the ECO'd layout (``make checks-top
sim-checks``): flat setup +36.8 ps and hold +11.3 ps, insertion delay 404.6 ps
and skew 83.8 ps, SLVT 1.4%, channels 10.26 um, all trunk wire on M6 and M7,
no wire on the 1,614 kept M7 tracks, no padding violation in 4,955 padded
cells, power sources equal to the committed ones, every scan chain flushed and
no unknown output after reset on the final netlists.

Hand-off views
--------------

``make handoff check-views check-views-fails check-views-fails-optimistic`` on
the ECO'd top and the partition of release 1.0, after the top's whole run, whose
report the hand-off reads for the parasitics and arrivals. Worst view minus
layout over every port, in ps (functional and shift modes gave the same):

============  ======  ======  ======
Level         Corner  Better  Worse
============  ======  ======  ======
msch          SS      1.9     1.7
msch          TT      1.8     1.9
msch          FF      1.9     2.3
msch_channel  SS      2.5     2.7
msch_channel  TT      3.0     2.7
msch_channel  FF      2.7     2.8
============  ======  ======  ======

The failing cases failed as they must: the partition's FF view read as SS by
134.8 to 193.4 ps, and its SS view with every clock-to-output arc 10 ps shorter
by 10.1 to 10.5 ps.

Not checked: the ECO has no spare cells, so a change that needs cells where the
spine is full would move neighbours, which ``[frozen]`` would report. The
function of the new cells in scan shift rests on the scan flush; sign-off's
equivalence holds ``scan_en`` at 0.
