Lomma-MSCH specification
========================

Lomma-MSCH schedules DRAM commands for the eight x16 LPDDR5X channels of an
application processor. It is built as one block, ``msch``, on ASAP7. Release 2.0
is the 900 MHz grade (``clk`` at 1.111 ns) for LPDDR5X-9600, where one BL32
burst on x16 takes 3.33 ns, three core cycles; releases 1.x ran at 800 MHz (1.25
ns) for LPDDR5X-8533. The block holds eight copies of one hardened channel
partition, ``msch_channel``, and the shared top logic in a spine between the two
rows of partitions.

Each channel queues requests per bank and issues ACT, PRE, RD and WR commands to
its back end. Requests are grouped into batches. At the start of a batch every
channel marks, for each source and bank, up to a programmable cap of the oldest
requests, and reports each source's load. The top combines the eight reports,
ranks the 16 sources shortest job first and broadcasts one rank order to every
channel. Commands are chosen by mark, then row hit, then rank, then age. A new
batch starts when every channel has drained its marked requests or the batch
timeout expires. The priority order and the per-source, per-bank load
accounting follow the PAR-BS scheduler as described in *Thread Cluster Memory
Scheduling* (Kim, Papamichael, Mutlu, Harchol-Balter, MICRO 2010), sections on
PAR-BS and on the meta-controller. As there, a channel keeps using the previous
ranks while the next ones are computed.

Ports, registers and the outcome of every case in which requests meet on one
address, bank or resource are listed in *Lomma-MSCH interface*.

The RTL was frozen at commit bb94616. One change followed, for a fault that the
batch model found: the column nodes' report valid flags now take the batch
controller's reset (commit f8cb4f7, on which the RTL now stands). The partition's testbench covers all of its
RTL's lines and branches and catches every drawn mutant; the block's covers all
lines and 99.5% of branches and catches every drawn mutant. A
later change to ``rtl/`` needs a reason from a report, a review or a failing
test, named in its commit. Release 1.3 changed the tCCD floor and ID, and
release 2.0 the reset values of the timing registers and the ID (section
Configuration).


Levels, clocks and resets
-------------------------

=====================================  ===========================================
Item                                   Name
=====================================  ===========================================
Block top (sign-off level)             ``msch``
Channel partition (hardened once,      ``msch_channel``
placed eight times)
Partition instances                    ``u_channel0`` to ``u_channel7``
Spine column nodes                     ``u_column0`` to ``u_column3``; column c
                                       serves channels c and c+4
Core clock                             ``clk``, 1.111 ns (1.25 ns in releases
                                       1.x)
APB clock                              ``pclk``, 10 ns, asynchronous to ``clk``
Resets                                 ``rst_n`` (core), ``presetn`` (APB), active
                                       low, asynchronous at the block's ports
Modes                                  ``func``; ``shift`` with both clocks at
                                       10 ns and ``scan_en`` at 1
=====================================  ===========================================

Every flop is reset synchronously or not at all, because no ASAP7 scan flop has
an asynchronous reset. Each block reset passes through its own two-flop
synchronizer at the west end of the spine. The synchronized core reset is
retimed through one flop in each column node and through two flops inside each
partition before it fans out. The batch controller, the load combines and the
rank sorter are held in reset while any of three retime flops is low: they enter
reset with the column nodes and leave it in the same cycle as the partitions,
so they never send a mark that a partition in reset would lose, and no mark or
rank order sent before a reset reaches a partition after it.

A reset asserted at a port takes effect after its synchronizer, so it must be
held for at least two edges of its clock. While the logic behind a port is in
reset the port accepts nothing: ``req_ready`` is low in every cycle at whose end
the partition's reset acts, and rises in the first cycle after the reset ends,
and ``apb_pready`` is low while the synchronized APB reset is active.


Request format
--------------

The 64-bit request header:

=========  ===========  ================================================
Bits       Field        Use
=========  ===========  ================================================
[5:0]      column       64-byte unit within the row
[9:6]      bank         one of 16 banks
[27:10]    row          18-bit row
[28]       write        1 for a write, 0 for a read
[31:29]    qos          carried to the back end, not used in scheduling
[47:32]    tag          carried to the back end
[51:48]    source       one of 16 sources
[63:52]    reserved     ignored
=========  ===========  ================================================

``req_mask`` is the byte mask of the 64-byte write burst (BL32 on x16). It is
stored with every request and returned with every WR. Two requests are to the
same address when bank, row and column are equal.


Command format
--------------

``cmd_data`` is 48 bits. Fields that a command type does not use are zero.

=========  ===========  ====================  =========================================
Bits       Field        Commands              Content
=========  ===========  ====================  =========================================
[1:0]      type         all                   0 ACT, 1 PRE, 2 RD, 3 WR
[5:2]      bank         all                   bank
[23:6]     row          ACT                   row being opened
[11:6]     column       RD, WR                header column
[27:12]    tag          RD, WR                header tag
[31:28]    source       RD, WR                header source
[34:32]    qos          RD, WR                header QoS
[40:35]    reserved     all                   zero
[44:41]    rank         all                   rank of the request the command serves
[45]       rank epoch   all                   partition's rank epoch
[46]       batch        all                   partition's batch parity
[47]       marked       all                   the request the command serves is marked
=========  ===========  ====================  =========================================

``cmd_mask`` carries the stored byte mask with every WR and is zero with every
other command. The priority fields [47:41] let the back end see the scheduling
class of each command (for example to postpone refresh behind marked work) and
give the testbench the state that decided each pick. Every command, ACT and PRE
included, is issued on behalf of one queued request, the bank winner, and
carries that request's priority fields. All four fields are taken from the state
from which the winner was chosen, one cycle before its pick, so they are
consistent with one another.


Partition
---------

Units
~~~~~

=====================  ===================================================================
Unit                   Content
=====================  ===================================================================
Intake                 two-entry request buffer, slot allocation, SRAM writes
Queue state            16 x ENTRIES entries in flops, per-bank age order, bank state
Header and mask SRAMs  two 1R1W macros behind ``msch_sram_1r1w``
Marking unit           marks on ``batch_mark``, per-source load counts, ``batch_drained``
Bank pickers (16)      each bank's best entry by mark, row hit, rank, age
Channel picker         one command per cycle among the 16 bank winners, bank and channel
and timers             timers, bank state update in the same cycle
Command output         issue register, SRAM read stage, output register under ``cmd_ready``
=====================  ===================================================================

ENTRIES, the number of entries per bank, is a parameter from 3 to 6. The SRAMs
hold 16 x ENTRIES words of 64 bits, rounded up to 64 (fakeregfile_64x64) or 128
words (fakeregfile_128x64). The word of slot s of bank b is b x ENTRIES + s.

All partition inputs are registered on entry, except ``cmd_ready``, and all
outputs are driven from registers. In the cycle descriptions below an input
"arrives in cycle n" when its input register holds it in cycle n, which is the
cycle after the edge at which the pin was sampled.

Entry state
~~~~~~~~~~~

Each entry holds, in flops:

=============  ======  ========================================================
Field          Bits    Meaning
=============  ======  ========================================================
valid          1       entry holds a request that has not been picked for RD/WR
reserved       1       entry was picked and its SRAM word has not been read yet
row            18      request row
source         4       request source
write          1       request is a write
age            4       saturating age count for comparisons across banks
mark           1       request is marked in the current batch
hit            1       row equals the bank's open row
rank           4       rank of the request's source
=============  ======  ========================================================

Within a bank, entries are ordered exactly by arrival with an age matrix. Across
banks, age is compared by the saturating age count: every valid entry's count
rises by one in each cycle in which a free-running two-bit age prescaler is 3,
and stops at 15. The prescaler is 0 in the first cycle after the partition's
reset ends. A new entry's count is 0. The prescaler and the age counts run in
every cycle, stalled or not.

Bank state
~~~~~~~~~~

Each bank has ``open``, ``unknown`` (open to a row that the partition does not
know), ``open_row`` and three 6-bit wait counters:

==============  ===========================  =================================
Counter         Loaded on                    Value loaded
==============  ===========================  =================================
``act_wait``    PRE to the bank              tRP - 1
``col_wait``    ACT to the bank              tRCD - 1
``pre_wait``    ACT / RD / WR to the bank    tRAS - 1 on ACT; on RD the larger of
                                             tRTP - 1 and the value it would
                                             otherwise take; on WR the larger of
                                             tWR - 1 and that value
==============  ===========================  =================================

The channel has ``rrd_wait`` (tRRD - 1 on ACT), four activate-window counters
used in turn (tFAW - 1 on ACT into the counter at the window pointer, which then
advances), ``ccd_wait`` (tCCD - 1 on RD or WR), ``rd_wait`` (on WR the larger of
tWTR - 1 and the value it would otherwise take) and ``wr_wait`` (on RD the
larger of tRTW - 1 and that value), so that a later command with a smaller
parameter never shortens an earlier command's wait. A parameter of 0 loads 0.
Every counter that is not loaded falls by one per cycle until 0, except in
stalled cycles, in which it holds. "The value it would otherwise take" is the
value after that fall. A command of a kind constrained by a parameter T after a
command picked in cycle t can therefore be picked at cycle t + T at the
earliest, counting only cycles that are not stalled.

Bank winners
~~~~~~~~~~~~

In every cycle each bank picker chooses the bank's best valid entry from the
entry state of that cycle, and the choice is registered as the bank winner for
the next cycle. Entries compare by:

1. mark (marked first),
2. hit (row hit first),
3. rank (lower rank value first),
4. age (older first, exactly, by the bank's age matrix).

The winner's command is RD or WR (by its write flag) if its hit bit is set; else
PRE if the bank is open or unknown; else ACT of the winner's row. The winner
register also holds the winner's priority key, its row and slot, and, for every
pair of banks, which of the two winners comes first in the channel order.

In a cycle in which ``bank_blocked[b]`` arrives high, bank b's winner is chosen
as if the bank were already closed with every hit bit cleared (its command is
then ACT), so a winner registered at the end of a one-cycle block never targets
the row that the back end is about to close.

Channel pick
~~~~~~~~~~~~

In cycle n the channel picker considers the 16 registered winners. Winner b is
eligible when it is valid and none of these holds:

* ``bank_blocked[b]`` arrived high in cycle n;
* bank b issued a command in the last cycle before n that was not stalled;
* its command's counters are not zero: ACT needs ``act_wait``, ``rrd_wait`` and
  the activate-window counter at the pointer; PRE needs ``pre_wait``; RD needs
  ``col_wait``, ``ccd_wait`` and ``rd_wait``; WR needs ``col_wait``,
  ``ccd_wait`` and ``wr_wait``;
* it is a column command barred by a turnaround hold (below).

Among eligible winners the channel picker takes the first in the channel order:
mark, hit, rank, then the larger age count, then the lower bank index. The pick
fires unless the cycle is stalled. A cycle is stalled when ``cmd_valid`` is high
and ``cmd_ready`` is low; in a stalled cycle nothing is picked, no wait counter
moves and the command output holds. Intake, marks, ranks, age counts and the
blocked-bank update go on in stalled cycles.

**Turnaround hold.** A marked WR winner whose bank is eligible but for a nonzero
``wr_wait`` (tRTW after a read) bars every RD winner that comes after it in the
channel order, until the WR issues or stops being such a winner. A marked RD
winner waiting only for ``rd_wait`` (tWTR) bars later WR winners in the same way.
``ccd_wait`` is not part of the test, since it delays both directions alike.
Without the hold a stream of lower-priority reads every tCCD would reload tRTW
for ever and the marked write would never issue, and the channel would never
drain.

**Updates in the firing cycle.** When winner b fires in cycle n, at the end of
cycle n:

* RD or WR: the entry's valid bit clears and its reserved bit sets; counters load
  as listed above.
* ACT: bank b becomes open to the winner's row (``unknown`` clears), and every
  valid entry of bank b takes hit = (its row equals that row).
* PRE: bank b becomes closed (``open`` and ``unknown`` clear), and every entry of
  bank b takes hit = 0.

A request written in cycle n into bank b takes its hit bit from bank b's state
after these updates: equal to the ACT's row if an ACT to b fires in cycle n, 0
if a PRE to b fires, and otherwise (open, known, equal row). It never carries a
hit bit from the state before the update.

Because a winner is chosen from the entry state one cycle before its pick, a pick
reflects marks, ranks, arrivals and age counts as they stood one cycle earlier.
No bank can fire in two cycles in a row that are not stalled, so a winner is
never stale with respect to its own bank's issue, and two commands to one bank
leave the port at least two cycles apart.

Blocked banks
~~~~~~~~~~~~~

``bank_blocked[b]`` is the back end's claim on bank b, for example for a
per-bank refresh. From the cycle in which it arrives high, bank b is not picked.
Commands to bank b picked before that cycle still leave the port in order, up to
three cycles later plus any stalled cycles; the back end must execute them, and
then precharges the bank itself. In every cycle in which it arrives high, bank b
is made closed and known and every hit bit of bank b is cleared, and requests
written to bank b take hit = 0. The back end lowers ``bank_blocked[b]`` only
with the bank precharged and tRP met; the first command to bank b after that is
therefore ACT, with ``act_wait`` at 0.

Command output
~~~~~~~~~~~~~~

A pick fired in cycle n is registered in the issue register in cycle n + 1. For
RD and WR the issue register drives the SRAMs' read address in that cycle and the
words are read at its end; the reserved bit of the slot clears at the same edge.
The read stage holds the command in cycle n + 2 with the SRAM data, and the
output register drives ``cmd_valid``, ``cmd_data`` and ``cmd_mask`` from cycle
n + 3. The three stages move together: in a stalled cycle every stage, the
SRAMs' read enable, the pick and every counter hold. Commands therefore leave
the port exactly as far apart as they were picked, counted in cycles that were
not stalled, and the LPDDR5X spacing guaranteed at the pick holds at the port
whatever ``cmd_ready`` does.

``cmd_ready`` is the one input that is not registered before use: it decides the
stall in the cycle in which it is sampled. A command is taken in each cycle in
which ``cmd_valid`` and ``cmd_ready`` are both high, exactly once.

A slot whose request issued stays out of allocation until its reserved bit
clears, so a word is never read and written at the same edge. The project's SRAM
models give X for the read data of a word read and written at one edge, and hold
the read data in cycles without a read.

Intake
~~~~~~

The intake buffer holds two requests. ``req_ready`` is a register: it is high in
a cycle when the buffer holds at most one request at its start. A request taken
at the edge ending cycle a is in the buffer in cycle a + 1. The buffer's head is
written into its bank's lowest free slot (valid and reserved both clear) in the
first cycle in which one exists; at the end of that cycle the entry state is set
(age count 0, mark 0, hit as above, rank as below, youngest in its bank) and both
SRAM words are written. With free slots the intake accepts one request per cycle,
and a request accepted at the end of cycle a can be picked in cycle a + 3 and
leave the port in cycle a + 6. A full bank stops the buffer at its head, so
requests to other banks wait behind it.

Marking and load report
~~~~~~~~~~~~~~~~~~~~~~~

A mark arrives as a one-cycle ``batch_mark`` with ``batch_parity``. In the cycle
m in which it arrives, every valid entry e is marked if fewer than cap valid
entries of its bank with the same source are older than e, and unmarked
otherwise. The marks and the parity are written at the end of cycle m. An entry
written in cycle m is unmarked, and an entry picked for RD or WR in cycle m is
cleared, though it still counts as an older entry in that cycle's marking. A mark
replaces all earlier marks.

From the marks as written, in cycle m + 1 the marking unit counts for each
source and bank the marked entries, and in cycle m + 2 takes for each source the
largest bank count (``batch_load_max``, 3 bits) and the total over banks
(``batch_load_total``, 7 bits). The report is on the ports with
``batch_load_valid`` high for one cycle in cycle m + 3, and holds until the next
report.

``batch_drained`` is high in cycle k + 1 when no valid entry is marked in cycle
k, and ``batch_drained_parity`` gives the parity that the marks of cycle k
belong to. After reset ``batch_drained`` is 1 and its parity 0.

Ranks
~~~~~

A rank order arrives as ``batch_rank`` (4 bits a source, rank 0 first) with a
one-cycle ``batch_rank_valid``. In the cycle r in which it arrives, every valid
entry takes the rank of its source, the partition's rank table is replaced and
the rank epoch bit toggles, all at the end of cycle r. A request written in cycle
r takes its source's new rank. After reset the rank table gives source s the
rank s and the epoch is 0.

Reset of the partition
~~~~~~~~~~~~~~~~~~~~~~

A partition reset empties the queues, the intake buffer and the command output.
After it every bank is open to an unknown row with ``pre_wait`` at 63,
``rrd_wait`` is at 63 with its flag low, and every other counter is at 0,
because the DRAM may still hold rows opened before the reset, the last write's
recovery may not have passed and the commands before the reset still bind the
channel's spacings. A request to a bank of unknown state first causes a PRE, no
earlier than 63 cycles after the reset, then an ACT after tRP. A bank claimed
through ``bank_blocked`` after the reset, or across it, comes back closed and
known (section Blocked banks), so its first command is an ACT, no earlier than
63 cycles after the reset. 63 cycles covers every programmable tRAS, tWR and
tRTP before the first PRE to a bank, and tRRD and tFAW before the first ACT of
the channel; since every RD or WR after the reset follows an ACT to its bank
picked after the reset, it also covers tCCD, tWTR and tRTW from the column commands
before the reset.

The input registers of ``batch_mark``, ``batch_rank_valid`` and ``bank_blocked``
are reset with the partition, so a mark, rank order or claim sampled at the edge
that ends the last reset cycle is lost. The spine sends none in that window, since its batch controller
leaves reset with the partitions.


Top
---

Units
~~~~~

===================  ===================  =================================================
Unit                 Place                Content
===================  ===================  =================================================
APB slave            west end, ``pclk``   registers, identification, status
Configuration        west end             four-phase handshake ``pclk`` to ``clk``, transfer
crossing                                  copy, core shadow registers
Reset synchronizers  west end             two flops for ``rst_n`` on ``clk`` and for
                                          ``presetn`` on ``pclk``
Column nodes (4)     spine, under the     retime mark, ranks, configuration and reset to both
                     gap between          partitions; combine the two load reports; combine
                     channels c, c+4      the two drained flags
Load combine         spine                column pairs, then the two halves at the middle
Batch controller     middle               timeout, new-batch decision, mark pulse and parity
Rank sorter          middle               ranks the 16 sources, three cycles
===================  ===================  =================================================

Batch protocol
~~~~~~~~~~~~~~

Column node c registers the drained flag and parity of channels c and c+4 and
reports them drained, with the parity of channel c, when both are drained with
equal parities. The middle registers the AND of the four columns with all four
parities equal. The batch controller starts a new batch in a cycle in which the
middle reports drained with the controller's own current parity, or in which the
timeout counter reaches the programmed timeout. It then pulses ``batch_mark``
with the toggled parity for one cycle and restarts the timeout counter. Drained
flags with the old parity, which are in flight for several cycles after a mark,
never match and never start another batch. A flag that answers a mark reaches
the controller seven cycles after the mark pulse at the earliest, so the
controller takes a drained report only from that cycle on. A timeout shorter
than seven cycles can start batches closer together than the round trip, and
flags from two batches back, which carry the current parity again, are then
still in flight; the same rule keeps them out.

The timeout counter is 1 in the cycle of a mark pulse and counts core cycles up
to 65,535. A new batch starts in a cycle in which the count is at least the
programmed timeout, so batches that the timeout alone starts are exactly that
many cycles apart, and a timeout written below the running count starts a batch
at once. A timeout of 0 turns the timeout off. A write of 1 to 6 to TIMEOUT
stores 7, since a timeout below the round trip would switch the drained path
off without saying so; 0 and 7 to 65,535 are stored as written.

A channel with no marked request is drained, so while the queues hold nothing
to mark, empty batches follow each other every 7 cycles, each with its load
report and rank order. The timeout count resets to 1, as in the cycle of a mark
pulse, so the first batch after a core reset starts when the count reaches 7 and
its mark pulse leaves the controller seven cycles after the controller leaves
reset. The registers never hold a timeout of 1 to 6; the batch controller
still keeps the rule for any value it is given, so with a timeout below 7 the
count would never reach the round trip, every batch would be started by the
timeout and no drained report would be taken.

Each combine stage passes a report on when both of its inputs are valid in the
same cycle. The partitions report in step, since they receive every mark in the
same cycle. The column nodes' report valid flags are reset with the batch
controller, not with the column nodes, so a report that a partition sends in its
last cycle before a short reset never becomes a rank order after it. Load
reports overlap: with empty batches every 7 cycles up to two reports per
partition are in flight, so the combines and the sorter take a new report in
every cycle, and the ranks of a batch reach the partitions after the marks of
the next. The new ranks of the turnover definition are ranks computed from a
batch later than the one that drained.

Each report is combined as it travels to the middle: in each column node the two
partitions' reports, between columns 0 and 1 and between columns 2 and 3 the two
column reports, and at the middle the two halves. A combined report is the
largest ``load_max`` and the sum of ``load_total`` for each source; at the middle
the total is 10 bits.

The rank sorter orders the 16 sources by largest bank load, then total load,
then source index, smallest first, and gives each source its position (0 to 15)
as its rank. It takes three cycles: pairwise comparison, partial counts, final
counts. Its result goes to all eight partitions at once through the column
nodes.

Batch turnover
~~~~~~~~~~~~~~

Turnover is counted from the cycle in which the last marked request of a batch is
picked in any channel to the cycle in which every channel holds the new marks and
the new ranks. It must be at most 30 cycles.

======================================================  ======================  ======
Step                                                    Where                   Cycles
======================================================  ======================  ======
pick of the last marked request                         partition               1
drained flag computed and registered                    partition               1
drained AND over the column                             column node             1
drained AND over the block                              middle                  1
new-batch decision, mark pulse register                 batch controller        1
mark register                                           column node             1
mark input register                                     partition               1
marks written                                           partition               1
per-source, per-bank counts                             partition               1
largest and total, report register                      partition               1
column combine                                          column node             1
pair combine                                            spine                   1
middle combine                                          middle                  1
comparison, partial counts, final counts                rank sorter             3
rank register                                           column node             1
rank input register                                     partition               1
ranks written                                           partition               1
total                                                                           19
======================================================  ======================  ======

The 11 spare cycles are for retiming stages that the layout may need. The
testbench measures turnover at the ports from the priority fields of
``cmd_data``, which adds the pick-to-port latency and the wait for the first
pick after the change.

Configuration
~~~~~~~~~~~~~

The APB registers hold the cap, the timeout and the ten timing parameters. An
APB write always completes at once and marks the registers dirty. When the
registers are dirty and no transfer is in progress (request low and the
synchronized acknowledge low), the ``pclk`` side copies all registers into its
transfer copy, clears dirty and raises its request. The core loads its shadow
registers from the transfer copy in the cycle after it first sees the
synchronized request high with its acknowledge low, and raises its acknowledge.
The ``pclk`` side lowers the request when it sees the acknowledge, and the core
lowers the acknowledge when it sees the request low. The transfer copy changes
only while both request and synchronized acknowledge are low, so it is stable
whenever the core can load it. The synchronizers of both directions have no
reset.

A write of 0, 1 or 2 to tCCD (TIMING1[5:0]) stores 3, and every other field of
the write is stored as written. A BL32 burst occupies the x16 data bus for three
core cycles at both speed grades, LPDDR5X-8533 at 800 MHz (3.75 ns) and
LPDDR5X-9600 at 900 MHz (3.33 ns), so a shorter column spacing would put two
bursts on the bus at once. The registers therefore never hold a tCCD below 3,
and the command port never shows two column commands of one channel closer than
three cycles.

The core shadows reach the partitions through the column nodes' configuration
registers and the partitions' input registers, two cycles later. A new timing
parameter applies to every counter loaded from then on; counters already running
finish with the value they were loaded with.

Outcome of each reset alone:

* ``rst_n`` alone: the core shadows return to their reset values, the core's
  acknowledge is low, and the core raises a full-transfer request that crosses
  into ``pclk`` through a synchronizer. While it is high and no transfer is in
  progress, the registers are marked dirty; it falls when the core next loads
  its shadows, so exactly one load follows a core reset when no write is
  pending. The
  channels accept requests as soon as their reset ends, with the reset values,
  which are safe at both speed grades; the programmed values take force with the
  next transfer, at most 12 ``pclk`` cycles after ``rst_n`` rises at the block's
  port. An APB access
  during the core reset completes normally. A transfer already in progress is
  completed by the core after its reset.
* ``presetn`` alone: the APB registers return to their reset values and are
  marked dirty, the request is lowered, and the core takes the reset values over
  with the next transfer. No reset ever raises a request, so a reset alone never
  makes the core load anything by itself. ``apb_pready`` stays low until the
  synchronized reset ends, so a transfer started during the reset completes in
  the first cycle in which the registers can take it.

The reset values below are safe timings for LPDDR5X-8533 with ``clk`` at
1.25 ns and for LPDDR5X-9600 with ``clk`` at 1.111 ns. Each timing value is the
least number of 1.111 ns cycles that lasts at least as long as release 1.3's
value did in 1.25 ns cycles, which was LPDDR5X-8533 rounded up. tFAW, for
example, was 16 cycles (20 ns) and is 19, because 18 cycles last only 19.998 ns.

==========  =====  ==========  =====
Parameter   Value  Parameter   Value
==========  =====  ==========  =====
tRCD        17     tCCD        4
tRP         17     tWR         32
tRAS        39     tRTP        7
tRRD        5      tWTR        12
tFAW        19     tRTW        12
cap         4      timeout     1024
==========  =====  ==========  =====


Ordering rules
--------------

* Requests of one source to one address issue in arrival order. Both are in one
  bank with one row, so they share the hit bit (the intake rule above), the rank
  (all entries and arrivals take a new rank in one cycle), and a newer one is
  never marked while an older one is not. The bank picker then orders them by
  age.
* Requests of different sources to one address may issue in either order.
* Within a bank the pick order is exact; across banks ages compare by the
  saturating count and ties go to the lower bank index.


Testbenches
-----------

The partition's testbench holds a cycle-level model of the partition, written
from this specification, and checks every output in every cycle. The block's
testbench sees only the block's ports. It models the reset synchronizers, the
batch controller, the column nodes, the load combines, the rank sorter and the
configuration crossing, steps one partition model per channel (the same model
as the partition's testbench), and compares ``req_ready``, ``cmd_valid``,
``cmd_data`` and ``cmd_mask`` of every channel in every cycle. Every command
spacing of *Lomma-MSCH interface*, section Command timing at the port, is
therefore checked exactly, with the parameters in force, stalls under
``cmd_ready`` and blocked banks included.

The timeout_values test runs after the timeout test in the same run. It writes
7, 8, 0 and 65,535 to TIMEOUT, a 6 that completes in the first ``pclk`` cycle
after the synchronized APB reset ends, and a 1 that completes while ``rst_n`` is
low. Each value is read back (7 for the writes of 1 and 6), and ID is read
twice. The back end of channel 3 holds bank 5 blocked under two marked
requests, so no batch ends by draining. For each stored value of 7 or 8 the
batch parity of every pick over 200 cycles must fit one sequence of batches
exactly that many cycles apart, and for 0 and 65,535 every pick over 400 cycles
must show one parity. The batch that a timeout of 65,535 starts, and the count
stopping at its largest value, are not reached in simulation; the reference
model checks both.

In the timeout test, each batch that the timeout started is measured from the
cycle of its mark, and every measured period must equal the programmed
timeout. A mark's cycle is known only from the batch parity of the picks around
it. Where the picks leave it open between two cycles (the picks of the later
cycle still carry the old parity and no channel picks in the cycle after), the
period of that batch is not measured; about one timed-out batch in six is left
so. At start-up the testbench holds ``presetn`` low for three ``pclk`` edges
before ``rst_n`` rises, as *Lomma-MSCH integration notes*, section Clocks and
resets, requires.

The tccd test runs after the cap7 test in the same run. It writes 63, 4, 0, 2,
3, 4 and 1 to tCCD and reads each back (3 for the writes of 0 to 2), with the
other TIMING1 fields changed once, and reads ID before and after. Every
channel's port is watched for two column commands closer than three cycles
throughout. After each write a stream of 40 row-hit reads to one bank of every
channel, with ``cmd_ready`` held high, must show them exactly tCCD apart (4 or
3), and after the writes of 0 and 1 mixed traffic runs with and without stalls.
A write of 3 would store 3 with either floor rule (below 3 or at most 3), so
that change of the rule cannot be seen at the ports.

The core_reset test opens every bank of every channel at a row of its own,
resets the core and then sends one request to every bank at exactly that row,
each of which must start with a PRE; it also starts with a request to row 0 of
every bank. The config test ends with mixed reads and writes on every channel
under tWTR and tRTW of 8 and writes both to 0 while their waits still run.

The partition's reset run and the block's core_reset test (in every channel at
once) end with three claims held across a core reset of two edges: the back end
claims a bank just before the reset, keeps the claim through it and lowers it
two cycles after the partitions leave reset, with a read to that bank waiting.
The bank's ACT must come at least tRRD 40 after the last ACT before the reset,
at least tFAW 60 after the first of four ACTs issued 4 cycles apart before it,
and, with tRCD 2, the read at least tWTR 50 after a WR before it. The back end
models of both testbenches can keep a claim across a core reset, as a back end
that runs on through the reset does.

The turnaround test ends with the hold's other side: only a marked column
command holds the other direction back. With the timeout off, tRAS at 60 and
tRTW and tWTR at 40, each bank of every channel in turn opens a new row and then
takes a request to a third row, whose PRE waits for tRAS as the only marked
request, since no batch starts while it is marked. Reads (the first 16 steps)
or writes (the last 16) to the open rows of the next four banks then arrive
unmarked, inside the tRTW or tWTR of the first request's column command, and
each must issue as soon as its own timers allow.

Two changes that the mutant check draws cannot be caught by any run that starts
with a reset, and each is answered by a proof instead (``make mutant-proofs``,
with ``mutant-proofs-fails`` on a change next to it that the proof must find):
the test enable of a column node's configuration clock gate held at 1, since
the crossing's shadows change only at a clock edge that also raises
``cfg_update`` for the next, and bit 2 of a bank's ``act_wait`` cleared where
the count holds at zero, since after a reset the zero flag is set exactly when
the count is zero.

Two kinds of cycles stay open in the block's testbench. A configuration write
crosses from ``pclk`` to ``clk`` through two-flop synchronizers, so the cycle in
which the core takes it, and which written registers a transfer carries, are
not fixed. The testbench keeps one model copy for each possible outcome, drops
the copies that a port contradicts and merges equal ones, and counts a channel
cycle as open when the remaining copies disagree on it (0 to 38 channel cycles
a run). A run fails when no copy fits the ports or more than 512 are kept. The
six cycles of each channel before the first reset reaches the partitions are
not judged, because the outputs are unknown until then.

Protocol models
---------------

The batch protocol and the pick loop are model-checked with two Murphi models
(``make model``, outside CI). Each model steps the design one core cycle per
rule, with every register that it keeps in the state, and the environment
chooses requests, ``cmd_ready``, ``bank_blocked``, the synchronized core reset,
marks and rank orders freely in each cycle. A message that a unit does not
expect is an error.

The batch model holds two partitions with one bank of three entries and two
sources, one column node, the middle, the rank sorter and the batch controller,
with the mark and drained paths at the depths of the turnover table. It checks
that no drained flag of an earlier batch starts a batch, and that a batch ends
by drain only when every channel has received it and holds no mark of it. It
also checks the cap and oldest-first marking, turnover, that load reports reach
the column combine from both channels together, and that rank orders reach
only partitions that sent a report. No mark or rank order sent before a reset
may reach a partition after it, and none sent after the reset began may be lost
in a partition's reset. The model is run with the timeout off, at 1 to 6 and
at 7 and 8 cycles, with a synchronized reset of any length from one cycle.

The pick model holds one partition with two banks of two entries, two sources
and two rows, small timing parameters (tRTW above tCCD), the bank winners, the
channel picker with its counters and turnaround hold, and the three-stage
command output. It checks the row state of every command at the pick and at
the port, two cycles between commands to one bank at the port, the hit bits,
the consistency of the priority fields, same-source order, that every issued
request leaves the port exactly once, that no slot is written before its word
is read, that a marked write is not held off by later reads, and progress. Each
run sends at most four requests with a few stalls, blocks, marks and rank
changes.

===========  ==========  ========
Run          States      Time (s)
===========  ==========  ========
batch_off    799,996     45
batch_short  2,108,648   98
batch_long   1,632,848   84
pick_output  762,370     36
pick_order   593,317     24
pick_marks   440,530     15
pick_banks   393,356     14
===========  ==========  ========

Times are with three threads. The models leave out load and rank values, more
than two channels and the pair combine, three of the nineteen turnover stages,
timeouts above 8 or changed while the count runs, the activate counters and the
other timing spacings at the port, the age count across banks, the intake
buffer and ``req_ready``, and the partition reset in mid-traffic. The reference
model's vectors and the testbenches cover the values, the timing spacings, the
age count, the intake buffer and the resets.

The models found three faults in earlier versions of this specification, each
kept as a run of ``make model-fail`` that must go on failing: a timeout shorter
than the round trip let a drained flag from two batches back start a batch; a
one-cycle synchronized reset let a mark from before the reset reach a partition
after it; and a winner registered in the cycle in which ``bank_blocked`` arrived
fired after a one-cycle block, to a bank that the back end had closed.

The batch model resets the timeout count to 7, where the design resets it to 1,
so the model's first batch after a reset may start six cycles earlier than the
design's. The model also lets the back end lower ``bank_blocked[b]`` in any cycle
after the one in which it rose, once no command to bank b is in the command
output, which admits every block the back end may make.


Timing budgets
--------------

The block's port budgets are the specification's: 550 ps outside for the
request port, 450 ps for the command port, 500 ps for ``bank_blocked`` and 5 ns
each way for APB, all against ``clk`` or ``pclk`` as the port's clock, with a
``BUFx2_ASAP7_75t_R`` driver and 10 fF loads.

Partition budgets
~~~~~~~~~~~~~~~~~

The partition ``msch_channel`` is timed on its own against port delays derived
from the block's port budgets. Every delay counts from the mean clock arrival at
the partition's registers, and every minimum delay is 0.

Ports on the outer edge reach the block's ports through one of the top's port
buffers in the 4 um strip along the die edge. An input therefore carries the
block's budget plus the delay of that buffer and its wire, and an output carries
the block's budget plus the wire to the buffer and the buffer driving the 10 fF
outside load. At the slow corner, with 5% derate, a ``BUFx2_ASAP7_75t_R`` driven
by the same cell and loaded by 20 um of wire and a partition pin takes 38 ps, and
the same buffer driving 10 fF takes 63 ps. The shares below round these up.

Paths between a partition and the spine run from a register on one side to a
register on the other. The core period of 1,111 ps is split half and half, so
the spine's clock-to-output and wire get 555.5 ps and the partition's input
logic and setup get 555.5 ps, and the same holds in the other direction (625 ps
each in releases 1.x). Each side's SDC also takes the full clock uncertainty.

``cmd_ready`` is the one input that is used in the cycle in which it is sampled:
it stalls the channel picker, every bank and channel counter and the command
output pipeline. After its 490 ps outside, 621 ps of the period remain for
that fan-out and setup, and 581 ps once the 40 ps of setup uncertainty are
taken (760 ps and 720 ps in releases 1.x).

============================================  =====  ===========  ===========  =========
Partition ports                               Dir.   Block (ps)   Top (ps)     SDC (ps)
============================================  =====  ===========  ===========  =========
``req_valid``, ``req_header``, ``req_mask``   in     550          40           590
``req_ready``                                 out    550          65           615
``cmd_valid``, ``cmd_data``, ``cmd_mask``     out    450          65           515
``cmd_ready``                                 in     450          40           490
``bank_blocked``                              in     500          40           540
``batch_mark``, ``batch_parity``,             in     \-           555.5        555.5
``batch_rank``, ``batch_rank_valid``,
``cfg_cap``, ``cfg_timing``, ``rst_n``
``batch_drained``, ``batch_drained_parity``,  out    \-           555.5        555.5
``batch_load_max``, ``batch_load_total``,
``batch_load_valid``
``scan_in``, ``scan_en``                      in     \-           555.5        555.5
``scan_out``                                  out    \-           555.5        555.5
============================================  =====  ===========  ===========  =========

In the shift mode both the block and the partition run the scan clock at 10 ns,
and every port of the partition gets half of it, 5000 ps, each way.
``scan_en`` is held at 0 in the functional mode and at 1 in the shift mode by
case analysis; the layout flow leaves it free, so that the shift paths also get
hold repair, and times it as a spine input.


Floorplan
---------

Partition
~~~~~~~~~

At ENTRIES = 3 the partition synthesizes to about 26,200 cells and 3,530 um2 of
cell area. With the two SRAMs (2 x 234 um2) at the starting utilization of 52%
the core is 90.45 x 85.05 um and the partition, with its margins, 92.61 x 87.21
um. The core is a little wider than tall, because the outer edge carries the
request, command and bank-blocked pins (260) and the spine edge the batch,
configuration, scan and clock pins (305).

Both SRAMs sit flush with the outer (north) edge in the two corners, turned so
that their pin edges face the logic between them. The queue state and the bank
pickers fill the middle, the intake and the command output lie under the outer
pins, and the marking unit and the batch registers lie along the spine edge.
The clock pin is at the middle of the spine edge.

Block
~~~~~

==============================  ===============================
Item                            Size (um)
==============================  ===============================
die                             410.99 x 202.50
partition                       92.61 x 87.21, eight
spine between the rows          19.98
port-buffer strips              4.05, north and south
channels between partitions     10.21, 9.77, 10.21
end margins                     5.18, west and east
==============================  ===============================

Channels 0 to 3 stand left to right in the upper row at R0 and channels 4 to 7 in
the lower row at MX, so channel c faces channel c+4 across the spine. The APB
slave, the reset synchronizers and the scan ports sit at the west end of the
spine, each column node's registers between the two partition pins they serve,
each pair combine under the channel between its two columns, and the batch
controller, the middle combine and the rank sorter at the middle. The top's
logic takes about 22% of the spine's rows, and the 2,083 port buffers stand in
the north and south strips above their partitions' pins.

Kept tracks and padding
~~~~~~~~~~~~~~~~~~~~~~~

A fifth of the M6 tracks over each partition is kept for the top's routing, in
bands of 16 tracks every 80 tracks, free of every partition shape; a quarter of
the M7 tracks over the block (1,616 of 6,422) is kept for the chip's routing, in
evenly spaced bands free of every top shape, power included. Flops, clock gates
and cells with four or more inputs get one site of padding on each side.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a late change can be made in the metal
and via layers alone. The spares stand in clusters, and every cluster holds its
own tie cells. The inputs of every spare gate and the data input of every spare
flop are tied to the cluster's TIELO, gate outputs are left open, and the TIEHI
output is left open for a change that needs a high input. All spares are RVT.

=============  ===========  =========  =========  ===========
Kind           Cell         Partition  Top        Top, APB
=============  ===========  =========  =========  ===========
tie high       TIEHIx1      1          1          1
tie low        TIELOx1      1          1          1
NAND2          NAND2x1      2          1          2
NOR2           NOR2x1       2          1          4
inverter       INVx1        2          1          1
AOI22          AOI22x1      1          1          1
OAI22          OAI22x1      1          1          1
XOR2           XOR2x1       1          1          0
buffer         BUFx4f       1          1          0
AND2           AND2x2       1          1          2
scan flop      SDFHx1       1          1          0
cluster area   (um2)        1.56       1.34       1.12
=============  ===========  =========  =========  ===========

The mix follows the changes that each level is likely to need. The partition's
pick loop and bank timers are comparators, counters and select logic, which
take XOR2 for the compares and NAND2, NOR2, AOI22 and OAI22 for enables and
selects. ASAP7 has no MUX2, and an AOI22 with an inverter stands in for one. No
ASAP7 scan flop has a reset pin, so every cluster with a flop also holds an AND2
as its synchronous reset gate. The BUFx4f drives a 50 um wire, for a change that
reaches across a unit. The top's clusters hold one of each kind. The APB slave's
register and decode logic gets clusters of gates alone, sized by the change of
release 1.1 (the TIMEOUT and ID registers). That change, mapped onto the spare
kinds alone, takes 8 NAND2, 13 NOR2, 4 inverters, 1 AOI22, 4 OAI22 and 6 AND2
and no flop. The change of release 1.3 (the tCCD floor and ID) takes 4 NAND2,
7 NOR2, 5 inverters, 2 AOI22, 2 OAI22 and 4 AND2, and the spares within 20 um
of the APB registers must hold at least that many of each.

The spares take about 1.5% of each level's standard-cell area, and at most 2%.
They are placed after global placement, so the starting utilization of 52%
counts the synthesized netlist alone. In the partition a cluster stands in every
15 um box of the core that holds logic cells, with five more where the pick
loop's registers are densest and three where the bank timers' are. In the top a
cluster stands in every 16 um of the spine's length, with one more at the batch
controller and four APB clusters at the APB slave. No logic cell lies farther
than 20 um (Manhattan, centre to centre) from a spare of each kind. At the top
the rule covers the spine's logic. The port buffers in the north and south
strips, clock-tree cells, taps and fill are outside it, because clusters in the
strips would cost more than 2% and branch the clock tree 87 um up the channels.

Gates and tie cells are ``dont_touch``, so that repair and the tree builder
leave them alone. Their supply pins are joined first, because global_connect
skips a ``dont_touch`` cell. Flops are left free, since a ``dont_touch`` flop
stops the tree builder. A change lifts ``dont_touch`` only from the spares that
it uses and keeps every other mark. Padding holds for the spares as for any
other cell, and no spare or tie net uses a kept track.

Release 1.3 is a metal-only change of release 1.2's routed top. The changed
registers' cones of the new synthesis are mapped onto the spare kinds, and each
mapped gate takes the free spare of its master nearest to the pins that it
connects. In the netlist a used spare keeps its instance name (such as
``spare_3_nand20``) and its cell. Its inputs leave the cluster's tie net for
functional nets, and its output drives a new net (``eco_net_*`` or
``eco_spare_net_*``). A register that the patch takes over moves its data pin
onto the patch's output. The gates that drove its old data net stay in place on
their own input and output nets, so a left-behind gate may drive a net that
keeps only its driver. Nothing is removed, because every cell is in the base
layers. The database refuses to take a pin off a ``dont_touch`` net, so the
edit lifts the marks of the used spares and of their clusters' tie nets, and
then restores by name from the start layout every mark but the used spares'
own, tie nets included. The same restore follows the trip through DEF. Release
1.3 starts with 312 marked cells and 30 marked nets and ends with 288 and 30,
for 24 used spares.

Only wiring on M1 to M4 and V1 to V3 may change, and release 1.3 changes M2 to
M4 and V1 to V3. The nets whose pin lists change
are routed on M2 to M4 in a session in which every other net is a special net
whose wires are held as they are. These are the patch's new nets, the tie net
of each cluster with a used spare and each old net cut at a register pin, which
are routed again whole (a tie net then reaches only the pins that stay on it),
and the existing nets that gain a patch input. Such a net keeps its wiring when
it already runs above M4, and gets a branch from the new pins to its nearest
segment on M2 to M4. A net that gains a pin and stays within M1 to M4 is routed
again whole.

The reach rule above holds for the spares as designed, used ones included.
After release 1.3 the free spares within 20 um of the APB registers are 6
NAND2, 11 NOR2, 1 inverter, 4 AOI22, 4 OAI22, 6 AND2, 2 XOR2, 2 BUFx4f and 2
scan flops, with 6 tie cells of each kind. That is the budget of the next
change there. The change took five of the six inverters near the APB slave, so
the nearest free inverter now lies up to 32.7 um from a logic cell at the west
end of the spine, and every other kind stays within 19.3 um.

Power grid
----------

Each partition has M1 and M2 rails and M5 and M6 straps, with its supply pins on
M6; the SRAMs' M4 supply pins are joined by M5 straps over them. The top has its
own rails and M5 and M6 straps in the spine, M7 straps outside the kept M7
bands, and an M8 and M9 mesh over the whole die that reaches the partitions' M6
pins and the spine's straps through via stacks where straps cross. The block is
fed from a VDD and a VSS bump on a 50 um grid each, and sign-off takes as power
sources points spread over each bump's 16 um pad on the M9 straps beneath it.

The static drop is limited to 2% per rail, shared as 0.5% inside a partition and
1.5% in the top. The block holds about 40,000 flops (4,670 in each partition
and 3,056 in the top, spares included), which at about 1.1 uW each on the clock
pin draw 44 mW, and 16 SRAMs at 1.2 mW each, 19 mW. That alone would be about 0.75 W/mm2 over the
block's 0.083 mm2 if every flop were clocked in every cycle; the design review
took 1.2 to 1.5 W/mm2 as the upper range. With its clock gates the partition
draws 6.68 mW on the sign-off workload at TT (clock network 1.49 mW, SRAMs
2.41 mW), so the block draws about 55 mW with the top's own 2 mW, about
0.66 W/mm2. At that density the top's drop with sources spread over the bump
pads is about 0.57%, within its 1.5% share, and the partition's 0.18% within
its 0.5%. The SRAMs are
counted at exactly 1.2 mW each: the flow and sign-off read a run-time copy of
the macro's Liberty without internal power, and the configuration adds 1.2 mW
per instance, since the kit's figure (about 4.4 mW at 800 MHz) would overstate
the drop nearly fourfold. At the 900 MHz grade each SRAM is counted at 1.35 mW,
the same figure scaled with the clock; the partition then draws 7.51 mW and the
block 62.5 mW at TT, and the drops are 0.22% in the partition and 0.64% in the
top (run 034). The top counts each partition at the power of the partition's own sign-off
run. The SRAM views are typical only, so power and drop are estimates.


Clocking
--------

The clock enters at the west end of the spine. The top's trunk runs along the
spine on M6 with drops on M7, branches symmetrically to the eight partition clock
pins and feeds the spine's registers. Inside a partition the trunk runs on M5
and M6 from the clock pin at the middle of the spine edge. Trunks use double
spacing at the least width. Double width cannot be drawn: the kit's width tables
for M5, M6 and M7 allow the least width and then five times it and more, and the
router tapered a wider wire down to lower layers where it did not fit.

The partition's trunk feeds four register taps through two buffers in series and
four clock-gate taps through one. The tree builder balances each tree that it
builds under a tap or a clock gate, but not one tree against another, so once
the trees stand every leaf net (a clock net with registers on it) is brought to
one aim, the latest leaf's mean arrival at SS and at most 232 ps: walking from
the taps down, each net's driver gets buffers in front of it for the time that
every leaf below it is early, and a leaf still a few ps early gets its own
driver in the LVT form of its cell (``flow/scripts/clock_balance.tcl``). The top's trunk
feeds a pin buffer below each partition clock pin, and the spine's registers are
balanced to the partitions' mean register arrival, taken from the partition's
timing view, with delay buffers at each tap. Insertion delay is at most 600 ps and skew at most 100 ps
from ``clk`` to every register of the block at the slow corner, split as at most
300 ps from the port to the partition clock pins and 250 ps inside a partition.
Clock gates are ASAP7 ICG cells behind ``msch_clock_gate``, with the test enable
on ``scan_en``.

Every spare flop hangs on the root net of the clock of the functional flop
nearest to it, so the spare flops near the APB registers are on ``pclk`` and the
others on ``clk``, and a change never crosses clock domains without a
synchronizer.


Scan
----

Every flop is a scan flop. Each partition has four chains on ``clk``. Block chain
k (0 to 15) runs through chain k mod 4 of the upper partition of column k div 4
and then the same chain of the lower partition. The top adds chains 16 and 17 on
``clk`` and chain 18 on ``pclk``. No chain mixes clocks, and none ends on a
synchronizer's first stage. The scan ports stand in the RTL with outputs tied
low until the chains are stitched. In the partition every scan input and
output has a buffer at its pin. Spare flops are scan flops like the rest.
They are created before the chains are stitched, with the enable on
``scan_en``, and each joins a chain of its own clock.


Six-entry derivative
--------------------

The six-entry derivative, ``msch_e6``, serves a processor whose traffic needs
deeper reordering per bank. It is the block of release 2.0 with six entries in
every bank queue, at 800 MHz (``clk`` at 1.25 ns) for LPDDR5X-8533, and is held
to every target of the requirements. Modules, instances, ports, clocks, modes,
reset values and function are release 2.0's. The two variants are built from
the same sources: the define ``MSCH_ENTRIES`` (3 when unset) gives the
partition's default ENTRIES and the ID, and the derivative's design files set it
to 6. The hardened partition is instantiated with no parameter override.

==============================  ======================  ======================
Item                            Release 2.0             Derivative
==============================  ======================  ======================
entries per bank queue          3                       6
requests a channel holds        48                      96
SRAMs (header and mask)         fakeregfile_64x64,      fakeregfile_128x64,
                                48 of 64 words          96 of 128 words
``clk``                         1.111 ns                1.25 ns
ID                              0x4D530200              0x4D53E600
levels                          ``msch_channel_900``    ``msch_channel_e6``
                                and ``msch_900``        and ``msch_e6``
==============================  ======================  ======================

Bits 15:8 of the derivative's ID hold 0xE6, which names the six-entry
derivative, and bits 7:0 its revision, so a later major revision of the base
never reads the same. The batch ports were sized for six entries from the start:
a source's largest bank load (at most 6) takes 3 bits, its total (at most 96) 7
bits, and each combine stage adds one bit, so the block's total (at most 768)
fits the rank sorter's 10 bits.

The derivative's constraints are release 1.x's: the period of 1,250 ps is split
half and half between the spine and a partition (625 ps each), the crossings and
asynchronous inputs are bounded to 1,250 ps in both modes, and ``cmd_ready``
keeps 760 ps of the period after its 490 ps outside. The other partition budgets
are those of section Partition budgets.

The derivative's RTL is frozen at the commit that brought in the define, with
the outline below. A later change to ``rtl/`` that moves the derivative needs a
reason from a report, a review or a failing test, and the outline stands as the
goal on ``die_area_um2`` of both levels.

==============================  =====================================
Outline                         Size
==============================  =====================================
partition synthesis             41,483 cells, 6,514 flops, 100 clock
                                gates; 5,737.1 um2 of cells and
                                561.8 um2 of SRAMs
top synthesis                   9,070 cells (planned 9,200)
partition core                  113.562 x 106.920 um, 12,142.1 um2,
                                starting utilization 51.9%
partition die                   115.722 x 109.080 um, 12,623.0 um2
block die                       503.226 x 246.240 um, 123,914 um2
spine between the rows          19.98 um
channels between partitions     9.99 um
==============================  =====================================

Both testbenches take ENTRIES and the ID from the package and run every test at
either setting from the variant's design file. The partition's accept run fills
16 x ENTRIES entries, its order run writes a request in a row conflict's PRE
cycle, and its marking vectors include banks of four to six requests, which
only the six-entry queue replays (one of each depth is required there). The
block's workload measures turnover on seven batches at both settings.

The core is sized from the synthesized netlist at the starting utilization of
52%, 0.94 as high as wide as in the base, and the block from the partition's
abstract with the base's spine, strips, channels and end margins. The
partition's floorplan, pins, power grid, clock plan with its leaf balance, scan
chains and spare cells follow the base's scripts, which find every object by
query. The east SRAM stands 18 nm west of the core's corner: its pins are 24 nm
long with its M4 supply rails 24 nm behind them, and at the corner no M3 track
crossed them, so the router reached them from a track inside the SRAM and
shorted its rails (271 violations). The macro placement therefore puts an M3
track 17 nm behind the pins' outer end, where the base's east SRAM already has
one.
