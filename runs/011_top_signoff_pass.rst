Run 011: the block top signed off
=================================

``signoff run signoff/msch.toml --record`` on the layout of run 010, after the
partition's run 009 had passed, took about 49 minutes, 45 of them DRC (the
flow's deck on a fifth of the windows).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1701 s
   PASS  drc          3 of 3 items passed, 2692 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS msch: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record

=================================  ===========================================
Figure                             Value
=================================  ===========================================
setup slack (both modes, SS, FF)   +47.6 ps
hold slack                         +5.2 ps
static drop                        0.561% (limit 1.5%), 3.93 mV
power at TT                        55.0 mW, eight partitions at 6.59 mW each
clock latency, skew (own regs)     352 ps, 107 ps (``clk`` and ``pclk`` together)
top cells                          9,048 synthesized, 2,474 um2 placed cells
all cells of the block             217,244
utilization                        80.7% (partitions, spine and strips)
DRC, router violations             0, 0 (174,454 markers of stock rules)
mutants                            96.7% of 30, 100% of 20 in control logic
coverage                           lines 100%, branches 99.5%
bench turnover                     22 cycles
=================================  ===========================================

The fixes of run 008 held: the configuration crossing's handshake is listed as
synchronizers and its transfer copy as qualified data, the two unread APB data
bits are listed, each partition adds its own run's power, and the bench's
new runs catch the survivors of run 008's mutant draw but the unobservable
SRAM write clock.
