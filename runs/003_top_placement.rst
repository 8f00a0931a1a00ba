Run 003: block top placed with eight partition abstracts
========================================================

The top was synthesized with the partition as a black box (9,120 cells) and
placed (``make place-top``) with eight abstracts of the partition written from
its clock-tree database, each timing view in a session of its own with one
corner and without the driving cell of the clock port.

==============================  ==========================================
Item                            Result
==============================  ==========================================
die                             410.99 x 202.50 um
channels between partitions     10.21, 9.77, 10.21 um
top cells placed                16,799 with taps, port and repair buffers
spine rows used                 21.9% (2,328 of 10,653 um2)
kept M7 tracks                  1,616 of 6,422 (25%); no M7 supply shape
                                in a band (5,994 checked)
top scan chains                 16: 1,416, 17: 1,415, 18 (pclk): 199 flops
==============================  ==========================================

Setup at SS, func mode, ideal clocks:

=================================  =========  =========  ===========================
Stage                              WNS        TNS        Worst endpoint
=================================  =========  =========  ===========================
global placement                   +73.9 ps   0          ``u_middle_combine``
detailed placement                 -14.2 ps   -14.2 ps   ``u_middle_combine``
placement repair (saved database)  +120.6 ps  0          ``u_channel6/cmd_ready``
=================================  =========  =========  ===========================

Hold was +0.4 ps and the shift mode +846.7 ps after repair.

In a first run only the spine's registers were in the unit regions, and the
middle combine's adder was spread along a 100 um wire (-309 ps). Gates that feed
only one unit's registers now join that unit, and each pair combine sits midway
between its outer column node and the middle, which gave the figures above.
Views written from the placed partition saw an unbuffered clock (a 1,395 fF clk
pin), so the abstracts come from the clock-tree stage. The abstract LEF blocks
M1 to M6 by default; the flow reopens the kept M6 bands in it.

With a 625 ps outside budget in the functional mode, the scan outputs of chains
8 to 15, which run about 330 um along the spine, missed by up to 243 ps before
repair. These ports carry no data in the functional mode, so their outside
share there is now 300 ps; the shift mode keeps 5 ns.

Early sign-off passed (lock, placement, exceptions, constrained, sdc). The
figures rest on abstract views and typical-only SRAM views and are estimates.
Not run: clock tree, routing, IR drop.
