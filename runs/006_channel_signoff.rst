Run 006: whole sign-off of the partition
========================================

``signoff run signoff/msch_channel.toml`` on the layout of run 005 took 1,214 s.

.. code-block:: text

   SIGNOFF OPEN msch_channel (not signed off): 28 passed; open: record;
   not applicable: frozen, antenna, rebuilt, levels, faults

=============================  ==========================================
Figure                         Value
=============================  ==========================================
setup slack, SS                +97.9 ps
hold slack, FF                 +10.9 ps
clock latency, skew            173 ps, 76.9 ps
port skew                      42.1 ps
static drop                    0.187% (limit 0.5%)
power at TT                    6.59 mW, of which the SRAMs 2.409 mW
cell area, utilization         4,286 um2, 62%
DRC, router violations         0, 0
bench figures                  accept_interval 1.0, hit_column_interval 3.0
coverage                       lines 100%, branches 100%
mutants                        all caught
=============================  ==========================================

The DRC check ran the flow's deck on 36 of 90 windows and counted 22,872
markers of the stock rules that stock blocks also break. The rtl check proved
all but 96 of 14,440 points and ran random cycles for those. The record row was
open because ``runs/signoff.csv`` had none yet; a whole run with ``--record``
writes it.
