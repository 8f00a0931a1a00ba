Lomma-MSCH interface
====================

This manual lists what is seen at the ports and registers of the block ``msch``
and of its channel partition ``msch_channel``. Field layouts, the pick order and
the cycle-level behaviour behind them are in *Lomma-MSCH specification*. The
six-entry derivative ``msch_e6`` has the same ports, registers and behaviour with
``clk`` at 800 MHz, and differs only in its queue depth and ID, as stated below.


Block ports
-----------

Channel c uses slice c of every per-channel bus, for example
``req_header[64*c+63:64*c]``, ``cmd_data[48*c+47:48*c]`` and
``bank_blocked[16*c+15:16*c]``. Every port is synchronous to ``clk`` except the
APB ports (``pclk``), the resets and the scan ports.

================  =========  =====  =====================================================
Port              Direction  Width  Meaning
================  =========  =====  =====================================================
``clk``           in         1      core clock, 900 MHz (800 MHz in releases 1.x)
``rst_n``         in         1      core reset, active low, asynchronous
``pclk``          in         1      APB clock, 100 MHz
``presetn``       in         1      APB reset, active low, asynchronous
``apb_psel``      in         1      APB select
``apb_penable``   in         1      APB enable
``apb_pwrite``    in         1      APB write
``apb_paddr``     in         12     APB byte address
``apb_pwdata``    in         32     APB write data
``apb_prdata``    out        32     APB read data
``apb_pready``    out        1      APB ready
``apb_pslverr``   out        1      APB error
``req_valid``     in         8      request valid, one per channel
``req_ready``     out        8      request ready, from a register
``req_header``    in         512    request header, 64 bits per channel
``req_mask``      in         512    write byte mask, 64 bits per channel
``cmd_valid``     out        8      command valid
``cmd_ready``     in         8      command taken by the back end
``cmd_data``      out        384    command, 48 bits per channel
``cmd_mask``      out        512    byte mask of each WR, 64 bits per channel
``bank_blocked``  in         128    back end holds the bank, 16 per channel
``scan_en``       in         1      scan shift enable
``scan_in``       in         19     scan chain inputs
``scan_out``      out        19     scan chain outputs
================  =========  =====  =====================================================

Channels 0 to 3 have their request, command and bank-blocked ports on the north
edge, channels 4 to 7 on the south edge, and the clocks, resets, APB and scan
ports are on the west edge.


Partition ports
---------------

The partition's outer edge is its north edge. The lower row is placed mirrored
about the x axis, so its outer edge faces the die's south edge.

========================  =========  =====  ======  =============================================
Port                      Direction  Width  Edge    Meaning
========================  =========  =====  ======  =============================================
``clk``                   in         1      spine   core clock, at the middle of the edge
``rst_n``                 in         1      spine   synchronous reset, active low
``req_valid``             in         1      outer   request valid
``req_ready``             out        1      outer   request ready
``req_header``            in         64     outer   request header
``req_mask``              in         64     outer   write byte mask
``cmd_valid``             out        1      outer   command valid
``cmd_ready``             in         1      outer   command taken (used in the cycle it is sampled)
``cmd_data``              out        48     outer   command
``cmd_mask``              out        64     outer   byte mask with WR
``bank_blocked``          in         16     outer   back end holds the bank
``batch_mark``            in         1      spine   one-cycle mark pulse
``batch_parity``          in         1      spine   parity of the new batch, with the pulse
``batch_rank``            in         64     spine   rank of source s in bits [4s+3:4s]
``batch_rank_valid``      in         1      spine   one-cycle pulse with a new rank order
``batch_drained``         out        1      spine   no marked request is queued
``batch_drained_parity``  out        1      spine   batch that ``batch_drained`` describes
``batch_load_max``        out        48     spine   largest bank load of source s in [3s+2:3s]
``batch_load_total``      out        112    spine   total load of source s in [7s+6:7s]
``batch_load_valid``      out        1      spine   one-cycle pulse with a new report
``cfg_cap``               in         3      spine   marking cap, 1 to 7
``cfg_timing``            in         60     spine   timing parameters, layout as TIMING0 and
                                                    TIMING1 below: [29:0] from TIMING0,
                                                    [59:30] from TIMING1
``scan_en``               in         1      spine   scan shift enable
``scan_in``               in         4      spine   scan chain inputs
``scan_out``              out        4      spine   scan chain outputs
========================  =========  =====  ======  =============================================


Handshakes
----------

Requests and commands use valid/ready. A transfer happens at an edge at which
both are high. ``req_valid`` must stay high with stable header and mask until the
request is taken. ``cmd_valid``, ``cmd_data`` and ``cmd_mask`` stay stable until
the command is taken. ``req_ready`` may fall without a request having been taken.

Each channel queues requests per bank, three in a bank in release 2.0 and six in
the six-entry derivative. The two-request intake buffer ahead of the queues
accepts a request in every cycle while its head finds a free entry in its bank,
so a channel accepts requests back to back until its queues are full: 48
requests (3 in each of the 16 banks) in release 2.0, 96 (6 in each bank) in the
derivative, plus the two in the buffer. A request to a full bank stops the
buffer at its head, and requests to other banks wait behind it. Header and mask
of each queued request stand in one word of each of the channel's two SRAMs,
48 of 64 words in release 2.0 and 96 of 128 in the derivative.

The APB slave has no wait states: ``apb_pready`` is high in every access phase
except while the synchronized APB reset is active, when it is low and the access
waits. ``apb_prdata`` and ``apb_pslverr`` are valid in the access phase in which
``apb_pready`` is high.


Registers
---------

All registers are 32 bits, at word addresses. Unlisted bits read 0 and ignore
writes.

=======  ========  ======  ==============================================================
Offset   Name      Access  Fields (reset value)
=======  ========  ======  ==============================================================
0x000    ID        RO      [31:0] identification, 0x4D530200 (revision 2.0);
                           0x4D53E600 in the six-entry derivative
0x004    CAP       RW      [2:0] marking cap (4); a write of 0 stores 1
0x008    TIMEOUT   RW      [15:0] batch timeout in core cycles (1024); 0 turns it off,
                           a write of 1 to 6 stores 7
0x00C    TIMING0   RW      [5:0] tRCD (17), [11:6] tRP (17), [17:12] tRAS (39),
                           [23:18] tRRD (5), [29:24] tFAW (19)
0x010    TIMING1   RW      [5:0] tCCD (4), [11:6] tWR (32), [17:12] tRTP (7),
                           [23:18] tWTR (12), [29:24] tRTW (12); a write of 0 to 2
                           to tCCD stores 3
0x014    STATUS    RO      [0] dirty, [1] transfer request high
=======  ========  ======  ==============================================================

Only the six word offsets in the table are mapped. An access to any other value
of ``apb_paddr``, including one whose bits [1:0] are not zero, or a write to ID
or STATUS, completes with ``apb_pslverr`` high and changes nothing. Read data and
``apb_pslverr`` are registered in the cycle before the access phase, so STATUS
shows the state of the ``pclk`` cycle before the access phase in which
``apb_pready`` is high. Timing parameters are in core cycles. After reset
TIMING0 reads 0x13167451 and TIMING1 0x0C307804, values that are safe for
LPDDR5X-8533 with ``clk`` at 800 MHz and for LPDDR5X-9600 with ``clk`` at
900 MHz.
tWR is counted from the WR command to the earliest PRE of its bank, and tWTR from
the WR command to the earliest RD of the channel.


Command timing at the port
--------------------------

Between two commands of one channel the port shows at least these spacings, in
cycles of ``clk``, with the parameters in force when the first command was
picked:

=====================  ==========  ==================
First command          Second      At least
=====================  ==========  ==================
ACT to bank b          RD/WR to b  tRCD
ACT to bank b          PRE to b    tRAS
PRE to bank b          ACT to b    tRP
ACT                    ACT         tRRD (any banks)
any four ACTs          fifth ACT   tFAW after the first of the four
RD or WR               RD or WR    tCCD
WR                     RD          tWTR
RD                     WR          tRTW
RD to bank b           PRE to b    tRTP
WR to bank b           PRE to b    tWR
any command to bank b  any to b    2
=====================  ==========  ==================

RD and WR go only to an open bank at its open row, ACT only to a closed bank,
and PRE to an open bank or to one whose state is unknown after a reset.

The spacings hold across a core reset: no ACT leaves a channel within 63 cycles
of the end of its partition's reset, and every RD or WR after the reset follows
such an ACT, so the first commands after a reset keep every spacing above from
the commands before it, whichever banks the back end claimed meanwhile.


Where requests meet on one resource
-----------------------------------

==================================================  ==============================================
Case                                                Outcome
==================================================  ==============================================
Two requests of one source to one address           issue in arrival order
Requests of two sources to one address              order is free (set by the pick order)
Request written in the cycle of an ACT or PRE to    takes its hit bit from the bank's state after
its bank                                            the ACT or PRE
Command blocked by ``bank_blocked``                 not picked while the input is high; commands
                                                    picked before leave the port normally; the
                                                    bank is treated as closed afterwards
Request arriving in the cycle of a mark             unmarked; it joins the next batch
Entry issued in the cycle of a mark                 issues unmarked and counts towards its source's
                                                    cap in that bank for that mark only; it is not
                                                    in the load report
Request written in the cycle of a rank update       takes its source's new rank
Slot freed by an issue, new request waiting         slot reused only after the old word was read
Marked WR waiting only for tRTW behind read hits    later reads are held back until the WR issues;
(and RD waiting for tWTR behind writes)             the same for writes behind a waiting RD
APB write during a core reset                       completes at once; the core takes the value
                                                    with the transfer that follows its reset
APB access during an APB reset                      waits with ``apb_pready`` low, completes in
                                                    the first cycle after the reset
Request in the first cycle after a core reset       accepted if ``req_ready`` is high; the
                                                    partition's reset values apply
Core reset with rows open in the DRAM               every bank is precharged before its first ACT,
                                                    no earlier than 63 cycles after the reset
==================================================  ==============================================


Latencies
---------

=====================================================  ==============================
From                                                   To
=====================================================  ==============================
request taken at the end of cycle a                    earliest command for it at a+6
pick in cycle n                                        command on the port at n+3
``batch_mark`` at the partition pin, sampled at the    marks in force (in the entry
end of cycle m - 1                                     state) from cycle m+1
``batch_rank_valid`` sampled at the end of cycle       ranks in force from cycle r+1
r - 1
``bank_blocked[b]`` sampled at the end of cycle n - 1  no pick of bank b from cycle n
=====================================================  ==============================
