Run 032: release 2.0 rebuilt with the variants in place
=======================================================

A fresh clone of commit e79a4c3, with an empty ``build/`` on a new cache
folder, built the 900 MHz grade (the default ``VARIANT``) through ``make
final-channel views-channel``, the partition's whole sign-off, ``make
handoff-channel`` and ``make final-top``, now under the variant's folder and
file names (``build/msch_channel_900``, ``build/msch_900``,
``build/handoff/msch_channel_900/msch_channel_900.lef`` and so on).

.. code-block:: text

   SIGNOFF PASS msch_channel_900: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The partition's run compared its figures with run 029's rows (``record``
passed). Compared file by file with run 030's build:

* both syntheses, both final DEFs and the top's final netlist: byte for byte;
* the GDS of the partition (4,908,831 records) and of the block (8,570,607):
  equal in every record but the time stamps;
* the partition's hand-off LEF, netlist and Liberty views at SS and FF: byte
  for byte.

So the variants changed nothing in release 2.0's netlists and layouts, and its
sign-off of run 029 stands. Not run in this clone: the top's whole sign-off and
its views, the block's own checks and the release runs; the testbench commit
that followed (0206929) changes no netlist or layout.
