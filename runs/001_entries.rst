Run 001: first synthesis and the choice of ENTRIES
==================================================

The channel partition was synthesized at every legal ENTRIES with the project's
synthesis script (register policy keep, same polarity, ASAP7 SS libraries in
RVT, LVT and SLVT, functional constraints, two threads). The SRAMs are black
boxes and are not counted; the 52 to 100 instantiated clock gates are.

=======  ======  =========  ==========  =========================
ENTRIES  Cells   Registers  Area (um2)  Synthesis timing estimate
=======  ======  =========  ==========  =========================
3        26,344  4,623      3,989       met, 8 ps spare
4        31,042  5,231      4,722       met, 0 ps spare
5        36,771  5,872      5,552       met, 3 ps spare
6        41,217  6,512      6,281       met, 1 ps spare
=======  ======  =========  ==========  =========================

ENTRIES is set to 3, the value nearest the planned 24,000 cells, and the SRAM
shape follows as 48 of the 64 words of fakeregfile_64x64. The partition is
still 10% over the planned size. Its largest parts are the per-source,
per-bank load counts (768 flops), the rank field of every entry and the 48 row
comparators of the intake and ACT hit updates; none of them can go without
changing the function.

The latest paths of the estimate run from an entry's rank through the bank
picker into the registered channel-order matrix, and at ENTRIES = 4 from a
timer's zero flag through the pick into the hit update (1,183 ps). Before
buffering, the widest fan-outs (the stall from ``cmd_ready`` and the new
entry's rank) missed by 167 to 474 ps with ideal wires, which the synthesis
buffering repaired. Placed timing is in a later run.

Not checked in this run: placement, scan insertion and equivalence.
