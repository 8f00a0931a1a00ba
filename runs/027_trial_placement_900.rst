Run 027: trial placement of the 900 MHz grade
==============================================

Both levels were laid out at a ``clk`` period of 1,111 ps with release 1.3's
floorplan, clock and flow settings: the partition through its clock tree and
the top through global placement and its placement repair, on the partition's
abstract written from that clock-tree stage. Only the constraints changed
(functional period 1,111 ps, crossing and reset bounds 1,111 ps in both modes,
spine-edge ports of the partition 555.5 ps) and the partition's core, which is
now fixed at release 1.3's 90.396 x 85.050 um. Nothing was tuned and no timing
fix was made. This is the measurement that the grade's closure starts from.

The figures come from commit 614d6ae, with the bank timers' tWTR and tRTW fix
(review item G7) in. A first pass on an empty ``build/`` at commit 7c4f478,
before that fix, gave the same picture (partition +22.4 ps, top +92.6 ps in
func); every stage then ran again on the changed partition:

.. code-block:: text

   make cts-channel group-timing-channel clock-channel check-channel check-channel-fails \
        timing-channel place-top group-timing-top timing-top

Every figure is at SS with 5% OCV, 40 ps of setup uncertainty and the scan
flops in, each mode timed in a session of its own. The partition is timed with
propagated clocks and placement parasitics after the flow's repair at the
clock-tree stage, the top with ideal clocks after its placement repair.

.. code-block:: text

   floorplan: cells 3517.4 um2, macros 468.2 um2, starting utilization 0.5184, core 90.396 x 85.050 um, die 0 0 92.556 87.210
   worst slack max 24.4        (partition, func)
   worst slack max 4412.7      (partition, shift)
   registers 4671
   skew_ps 59.9
   SLVT 600 (2.0%)             (partition after its tree)
   worst slack max 100.1       (top, func)
   worst slack max 675.2       (top, shift)
   SLVT 11 (0.1%)              (top logic after placement)

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, func
     - Partition, shift
     - Top, func
     - Top, shift
   * - WNS (worst slack)
     - +24.4 ps
     - +4,412.7 ps
     - +100.1 ps
     - +675.2 ps
   * - TNS
     - 0
     - 0
     - 0
     - 0
   * - hold at SS
     - +41.8 ps
     - +41.8 ps
     - +18.8 ps
     - +18.8 ps

Worst path of each group in the functional mode (slack in ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Slack
     - Path
   * - partition, inside (intake to hit bits)
     - +24.4
     - ``u_intake.head_header[8]`` to ``u_queue_state.entry_hit[22]``
   * - partition, pick loop out of the picker
     - +32.9
     - ``u_channel_picker.issued[10]`` to ``u_bank_timers.ccd_wait[5]``
   * - partition, pick loop into the picker
     - +33.1
     - ``u_queue_state.entry_rank[118]`` to ``u_channel_picker.first_upper[159]``
   * - partition, ``cmd_ready`` stall fan-out
     - +33.7
     - ``cmd_ready`` to ``u_queue_state.entry_hit[13]``
   * - partition, spine-edge inputs
     - +43.4
     - ``cfg_timing[29]`` to ``load_value[27]``
   * - partition, spine-edge outputs
     - +178.1
     - ``u_mark_unit.batch_load_total[33]`` to ``scan_out[0]``
   * - partition, request inputs / ``bank_blocked``
     - +201.2 / +308.6
     - ``req_header[48]``; ``bank_blocked[14]``
   * - partition, ``req_ready`` / command outputs
     - +213.6 / +311.4
     - 
   * - top, ``cmd_ready`` port to partition
     - +100.1
     - ``cmd_ready[6]`` to ``u_channel6/cmd_ready``
   * - top, spine register to register
     - +123.6
     - ``u_pair_combine1.load_total[18]`` to ``u_middle_combine.load_total[28]``
   * - top, partition to spine
     - +745.0
     - ``u_channel0/batch_load_max[46]`` to ``u_column0.upper_max_q[46]``
   * - top, spine to partition
     - +393.4
     - ``u_column3.partition_timing[28]`` to ``u_channel3/cfg_timing[28]``
   * - top, request and bank ports / output ports
     - +230.7 / +303.4
     - 
   * - top, crossings pclk to clk / clk to pclk, resets
     - +675.2 / +952.3, +986.4
     - 

In the shift mode the worst path of the top is the ``pclk`` to ``clk``
crossing (+675.2 ps against its 1,111 ps bound), so the block's one-period
bound is what binds there; every shift path of the partition has over 4.4 ns.

The partition's clock tree reaches 4,671 registers with an insertion delay of
219.5 ps and a skew of 59.9 ps (``make clock-channel``). At placement, before
the tree, the partition read +78.7 ps in func (``make timing-channel``). The
grade's synthesis starts at 51.8% on the fixed core (``make check-channel``,
floorplan check passed), and the check fails on the layout with the die one
site wider, as it must (``FAIL die (0, 0, 92610, 87210) does not hold the
fixed core inside its margins``). The partition's abstract written from the
clock-tree stage equals release 1.3's hand-off LEF byte for byte, and the top's
floorplan is release 1.3's (die 410.508 x 202.500 um).

For comparison, the same group timing of release 1.3's partition at its clock
tree (commit e880247's build, laid out and repaired at 1,250 ps) reads +90.0 ps
at 1,250 ps and -49.0 ps at 1,111 ps (TNS -1,680 ps), on the pick loop
(``winner_command[13]`` to ``entry_hit[45]``), with ``cmd_ready`` at -20.2 ps;
the top's ``cmd_ready`` port fell from +149.4 ps to +10.4 ps. The grade's flow,
which repairs at 1,111 ps, recovers that margin at these stages.

Not measured here: the FF corner, the top's clock tree and every stage after
it, the partition's routing, extracted parasitics and sign-off. The margins at
these stages are small (the partition's worst functional path has 24.4 ps), and
release 1.3's partition went from +90.0 ps at its clock tree to +71.9 ps at
sign-off, so the grade is not closed here.
