Run 009: the partition signed off
=================================

A whole run with ``--record`` on the layout of run 005 wrote the partition's
main figures to ``runs/signoff.csv``; every other check passed again. With the
record row closed, the next whole run, on the same GDS and RTL, gave:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS msch_channel: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The figures are those of run 006: setup +97.9 ps at SS, hold +10.9 ps at FF,
static drop 0.187%, 6.59 mW, 26,031 synthesized cells. Not applicable: frozen (no
ECO), antenna (ASAP7 has no antenna rules), rebuilt (no committed views),
levels (no hardened block inside), faults (no fault entries).
