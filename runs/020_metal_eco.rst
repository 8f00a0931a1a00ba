Run 020: release 1.3, a metal-only ECO of release 1.2's routed top
==================================================================

Release 1.3 stores a tCCD write of 0 to 2 as 3 and reads ID 0x4D530103
(*Lomma-MSCH specification*, section Configuration). Only the APB slave of
the top changes, and the change was made on release 1.2's routed top in spare
cells and wiring alone (specification, section Spare cells). The partition was
not laid out again: its layout, record and views are release 1.2's. The run
covers ``make final-top final-metal checks-top spares-top sim-checks``, ``make
base-compare``, the top's whole sign-off with the record renewed (``signoff
run signoff/msch.toml --record``) and ``make handoff-top check-views``, on the
layouts that commit 97c7011 builds (commit 5cec8cd then restored the order of
the top's ports, see below).

Base
----

The top's layout flow now synthesizes release 1.2's RTL: the current sources
with ``rtl/release-1.2.patch`` taken back, checked against commit acd32f5 by
``make release-1.2-check``. A clone of commit acd32f5 was built to its routed
top, partition views and top abstract in a build folder of its own (1,242 s),
and ``make base-compare`` read both builds:

.. code-block:: text

   base compare: top DEF equal byte for byte
   base compare: top LEF equal byte for byte
   base compare: partition LEF equal byte for byte
   gds compare: 200 and 200 cells, 49 and 49 layers, database units 0.00025 and 0.00025
   gds compare: build/msch/final.gds and .../msch/final.gds draw the same layout (KLayout LayoutDiff: cells,
     layers, shapes, instances, properties and meta information; the header's time stamps are not compared)

The two GDS files differ byte for byte from byte 18 on, in the header's time
stamp, which is why the GDS is compared by what it draws.
``base-compare-fails`` removes one shape of the top cell and gets ``FAIL gds
compare``.

Patch and spares
----------------

Equivalence of release 1.2's synthesis with the new one named three changed
registers, ``u_apb_regs.apb_prdata[1]``, ``reg_timing1[0]`` and
``reg_timing1[1]``. Their cones of the new synthesis are 22 cells, reading 7
old gates of the same structure. Mapped onto the spare kinds alone and proved
equal (``make mapping-metal``):

==========  ===================  ==================================
Kind        Mapped patch         Spares within 20 um of the APB
                                 registers in release 1.2
==========  ===================  ==================================
NAND2       4                    10
NOR2        7                    18
inverter    5                    6
AOI22       2                    6
OAI22       2                    6
AND2        4                    10
flop        0                    2
==========  ===================  ==================================

The patch fits with no shortfall. ``flow/scripts/spare_assign.py`` took all 24
spares from the five APB clusters (``spare_0`` to ``spare_4``), the farthest
9.0 um from its farthest load, and wrote the list of which spare serves which
patch gate to ``build/msch_metal/assignment.txt``:

.. code-block:: text

   patch gate, spare, master, distance to the farthest load (um), loads
   _5106_ spare_0_inv0 INVx1_ASAP7_75t_R 8.94 spare_4_aoi220
   _5111_ spare_1_and21 AND2x2_ASAP7_75t_R 3.16 u_apb_regs.apb_prdata[1]$_SDFF_PP0_
   _5097_ spare_1_inv0 INVx1_ASAP7_75t_R 8.83 spare_4_nand20
   _5096_ spare_1_nand21 NAND2x1_ASAP7_75t_R 6.83 u_apb_regs.reg_timing1[0]$_DFF_P_
   _5094_ spare_1_nor21 NOR2x1_ASAP7_75t_R 4.43 spare_3_nand21
   _5088_ spare_2_inv0 INVx1_ASAP7_75t_R 8.99 spare_1_nand21
   _5089_ spare_2_nor20 NOR2x1_ASAP7_75t_R 5.72 spare_3_nand20
   _5101_ spare_3_and20 AND2x2_ASAP7_75t_R 2.92 spare_1_and21
   _5104_ spare_3_and21 AND2x2_ASAP7_75t_R 2.86 spare_4_oai220
   _5103_ spare_3_aoi220 AOI22x1_ASAP7_75t_R 2.81 spare_4_oai220
   _5102_ spare_3_inv0 INVx1_ASAP7_75t_R 1.05 spare_3_and21
   _5092_ spare_3_nand20 NAND2x1_ASAP7_75t_R 1.46 spare_3_nor21
   _5095_ spare_3_nand21 NAND2x1_ASAP7_75t_R 5.18 spare_1_nand21 spare_4_nand20
   _5093_ spare_3_nor20 NOR2x1_ASAP7_75t_R 0.32 spare_3_nand21
   _5107_ spare_3_nor21 NOR2x1_ASAP7_75t_R 3.67 spare_4_aoi220
   _5100_ spare_3_nor22 NOR2x1_ASAP7_75t_R 0.73 spare_3_inv0
   _5110_ spare_3_nor23 NOR2x1_ASAP7_75t_R 3.78 spare_1_and21
   _5108_ spare_3_oai220 OAI22x1_ASAP7_75t_R 3.19 spare_4_aoi220
   _5091_ spare_4_and20 AND2x2_ASAP7_75t_R 4.75 spare_3_nand20
   _5109_ spare_4_aoi220 AOI22x1_ASAP7_75t_R 4.91 spare_3_nor23
   _5090_ spare_4_inv0 INVx1_ASAP7_75t_R 3.32 spare_4_and20 spare_4_oai220
   _5098_ spare_4_nand20 NAND2x1_ASAP7_75t_R 3.27 u_apb_regs.reg_timing1[1]$_DFF_P_
   _5099_ spare_4_nor20 NOR2x1_ASAP7_75t_R 5.45 spare_3_and20
   _5105_ spare_4_oai220 OAI22x1_ASAP7_75t_R 2.11 spare_4_aoi220
   farthest load of any used spare: 8.99 um

The edit (``flow/msch/metal_eco.tcl``) moved the three data pins onto the
patch's outputs and left the old gates in place, so ``_04963_``, the old data
net of ``apb_prdata[1]``, keeps its driver alone. Its record:

.. code-block:: text

   start marks: 312 cells, 30 nets
   marks after: 288 cells, 30 nets (the 24 used spares unmarked)
   tie nets: spare_0_tie_low spare_1_tie_low spare_2_tie_low spare_3_tie_low spare_4_tie_low

Routing
-------

53 nets changed their pin lists: 24 new nets, 5 tie nets, 3 nets cut at a
register pin, 14 nets that gained a patch input and ran within M1 to M4, all
routed again whole, and 7 that gained one and already ran on M5 or M6, the
outputs of the APB port buffers for ``apb_psel``, ``apb_paddr[2:5]``,
``apb_paddr[7]`` and ``apb_pwdata[4]``. Routing those 7 again whole on M2 to M4
would have removed their M5 and M6 wires, so they kept their wiring and got a
branch from the new pins to their nearest segment on M2 to M4. The scratch
session (``flow/msch/metal_route.tcl``):

.. code-block:: text

   metal route: branch of net15 lands on M3 (4320 105516) (4338 106200)
   metal route: 21234 nets held as special wires, 46 routed whole, 7 branches
   def splice: 63 violations of the router lie between a branch and its own net's held wiring
   def splice: 46 nets routed whole, 7 branches, 0 vias added

The router stopped after three rounds with 63 violations left. They are
shorts, end-of-line keep-outs and minimum areas between
a branch's pin, which is one segment of its own net's wiring, and the rest of
that net's held wiring, with which it is one net in the layout. The splice
stops on any other (``splice-metal-fails``), and sign-off's DRC passed on the
result. ``make wire-change-metal`` against release 1.2:

.. code-block:: text

   layer  shapes removed  shapes added  wire removed (um)  wire added (um)
   M2                118           171               47.7             75.5
   M3                 60           162               30.6            203.6
   M4                  5            53               26.2            109.0
   V1                 78           100                0.0              0.0
   V2                 70           170                0.0              0.0
   V3                 10           103                0.0              0.0
   nets with changed wiring: 53; wire added less wire removed: 283.6 um
   layers that change: M2 M3 M4 V1 V2 V3

Six masks change: M2, M3, M4, V1, V2 and V3. M1 is unchanged.

Sign-off
--------

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 140 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=53
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  rtl          6 of 6 items passed, 199 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  lvs          7 of 7 items passed, 931 s
   PASS  drc          3 of 3 items passed, 2200 s
   PASS  mutants      2 of 2 items passed, 1957 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS msch: 31 passed; not applicable: antenna, rebuilt, record

``frozen`` held ``base_layers``, ``clock_tree``, ``ports``, ``pins``,
``pin_order``, ``outline``, M5 to M9 and V4 to V9, each with 0 changes.
``equiv`` compared the layout with the synthesis of the current RTL and
``rtl`` with the RTL itself. ``levels`` read the partition's GDS of release
1.2. The worst hold, at FF, is a ``pclk`` path from ``apb_pwdata[13]`` into
``reg_timeout[13]``, outside the patch, at +9.8 ps against +10.1 ps in release
1.2; the 0.3 ps were not traced to a wire.

Against release 1.2
-------------------

Release 1.2's figures are those of run 017. The partition is release 1.2's in
every file, so its figures stand.

================================  ==================  ==================
Figure                            Release 1.2         Release 1.3
================================  ==================  ==================
top: synthesized cells            9,053               9,054 (new RTL)
top: cells in the layout          17,155              17,155
top: cell area                    2,465.4 um2         2,465.4 um2
top: wire length                  241,040 um          241,324 um
top: setup, hold                  +83.4, +10.1 ps     +83.4, +9.8 ps
top: clock skew (sign-off)        97.9 ps             98.7 ps
block: power at TT                55.55 mW            55.55 mW
top: IR drop (VDD)                0.569%              0.569%
flat: setup, hold                 +56.8, +10.1 ps     +56.8, +10.1 ps
flat: insertion delay, skew       402.0, 61.7 ps      402.0, 61.7 ps
SLVT, block                       1.7%                1.7%
line, branch coverage (block)     100%, 99.5%         100%, 99.5%
mutants caught (block)            30/30, 20/20        30/30, 20/20
================================  ==================  ==================

Spares after the change
-----------------------

``make spares-top`` reads the used spares from the ECO's record
(``build/msch_metal/record.txt``), checks them as logic and the rest as spares:

.. code-block:: text

   used: 24 spares taken as logic in build/msch_metal/record.txt, nand2 4, nor2 7, inv 5, aoi22 2, oai22 2, and2 4
   used: 24 spares hold 51 inputs on nets other than the spare tie nets, their outputs drive 26 loads
   marks: 288 gates and ties dont_touch, 26 flops free, 24 used spares free, 30 tie nets dont_touch, ...
   near: inv 6 of 5 needed within 20.0 um of u_apb_regs.* in the start layout, 5 used and 1 free
   near: 24 of 24 used spares within 20.0 um of u_apb_regs.*, the farthest spare_4_inv0 at 1.78 um
   budget: nand2 6 free within 20.0 um of u_apb_regs.*, reach of the free ones 18.82 um
   budget: nor2 11 free within 20.0 um of u_apb_regs.*, reach of the free ones 18.44 um
   budget: inv 1 free within 20.0 um of u_apb_regs.*, reach of the free ones 32.72 um
   budget: aoi22 4 free within 20.0 um of u_apb_regs.*, reach of the free ones 19.30 um
   budget: oai22 4 free within 20.0 um of u_apb_regs.*, reach of the free ones 18.44 um
   budget: xor2 2 free within 20.0 um of u_apb_regs.*, reach of the free ones 17.90 um
   budget: buf 2 free within 20.0 um of u_apb_regs.*, reach of the free ones 17.98 um
   budget: and2 6 free within 20.0 um of u_apb_regs.*, reach of the free ones 18.93 um
   budget: flop 2 free within 20.0 um of u_apb_regs.*, reach of the free ones 17.74 um
   spare check: passed

``spares-top-fails`` fails on a dropped cluster (``FAIL reach: xor2 is 25.57
um``), on the first used spare left marked (``FAIL used: spare_0_inv0 is still
dont_touch``) and on one of its inputs put back on its tie net (``FAIL used:
input spare_0_inv0 A is on tie net spare_0_tie_low``).

Own checks and hand-off
-----------------------

``make checks-top sim-checks`` passed on the ECO'd top: floorplan, trunk
layers, kept tracks, padding, SLVT (1.7%), flat clock (insertion 402.0 ps, skew
61.7 ps), flat timing in both modes at SS and FF, power sources, the scan flush
through all 19 chains and the four-state reset runs, whose netlist run reads ID
0x4D530103. ``make handoff-top check-views`` wrote the top's views and read them
back in both modes at every corner within the bounds (from -3.3 to +3.1 ps of
the layout). The partition's LEF is byte for byte release 1.2's.

The functional ECO stage of release 1.1 (``make final-eco``, new cells placed)
still runs on the same base and patch: 22 cells added, 4 removed and 51 nets
routed again, in 77 s. Its layout is not handed over and was not signed off.

``make floor-mutants`` ran the tccd test on the floor's mutants: ``< 2`` and
``< 1`` fail it (BENCH FAIL), and ``<= 3``, which stores 3 for a write of 3 as
the design does, passes, as it must.

What failed on the way
----------------------

* The first whole run failed ``design``: ``bench/runs: 13 runs (at most 12)``,
  since the tccd test had been added as a run of its own. It now runs after the
  cap7 test in one run, and the run was stopped after its DRC had passed and
  started again.
* The top's LEF written from this run's layout differed from release 1.2's by
  the order of its ports alone (VDD and VSS first), because the ECO's database
  is read from DEF, whose writer lists ports by name. The splice now restores
  the start layout's port order (commit 5cec8cd), which changes no shape; the
  LEF is then byte for byte release 1.2's and the acd32f5 build's. Runs 021
  and 022 judged the layout with the order restored; this run judged the one
  before.
* The first version of the spare check held the free spares to the 20 um
  reach rule and failed on the inverter (32.7 um, 485 cells at the west end of
  the spine). The rule is the plan's for the spares as designed, which pass;
  the free spares' reach is reported as the next change's budget.
