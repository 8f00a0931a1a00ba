Run 028: closure of the partition at 1,111 ps
=============================================

This run decided how the partition closes at the 900 MHz grade. Each idea was
judged at the partition's clock tree (``make cts-channel
group-timing-channel``), at SS with 5% OCV, 40 ps of setup uncertainty and the
scan flops in, each mode in a session of its own, starting from run 027
(commit 614d6ae: +24.4 ps in func, clock skew 59.9 ps, nothing tuned). The tree's
figures per leaf come from the balance script's own log and from ``make
clock-stages-channel``. The chosen settings are in commit a5621a5; the layout
that they give is the one that run 029 signs off.

What the paths said
-------------------

Run 027's worst path, ``u_intake.head_header[8]`` to
``u_queue_state.entry_hit[22]``, launched at 223.9 ps and was captured at
141.2 ps (with the 5% derates): the launching register sits behind a clock gate
and the capturing one beside it. The tree had 297 leaf nets. Registers under
the four register taps arrived at 159 to 177 ps, those behind the 52 clock
gates at 174 to 220 ps: each gate hangs on a gate tap that leaves the trunk one
buffer earlier than a register tap, but the gate and the two to four levels of
tree below it take longer than that buffer. The tree builder balances each tree
that it builds (1 to 4 ps of skew inside each) but not one tree against another.
The common part of launch and capture is only the root buffer, so the clock
reconvergence credit is 6.5 ps, and every ps of insertion costs about a tenth of
a ps of setup under the 5% derates.

The path itself is logic: after balancing (attempt 3) the worst path
``u_queue_state.entry_rank[94]`` to ``u_channel_picker.first_upper[124]``
still read +23.7 ps with eight RVT AO/OA cells of 59 to 70 ps each in it. The
flow's setup repair had stopped at its default aim of 0 ps plus its own small
allowance for wires, so nothing forced it to use faster thresholds or drive on
paths that already met.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Clock at the tree
     - Worst func slack (reg-to-reg / pick loop out, in / ``cmd_ready``)
   * - run 027
     - none
     - skew 59.9 ps, insertion 219.5 ps
     - +24.4 (+24.4 / +32.9, +33.1 / +33.7)
   * - 1
     - clock gates hung on their quarter's register tap, so that the tree
       builder balances the gated branches in one tree with the registers
     - skew 128 ps (151 to 279 ps): the tap trees took the gates as plain
       sinks and did not wait for the time behind them
     - +26.4 (+26.4 / +43.4, +43.4 / +44.7); rejected
   * - 2
     - own balance, first form: a buffer in front of every leaf driver that is
       early
     - skew 22.6 ps but insertion 320 ps after six rounds: where a leaf net
       also feeds other clock cells, the buffer delayed the latest leaf too
       and the aim rose every round
     - +1.2 (spine inputs); rejected
   * - 3
     - own balance walked from the taps down (a net takes the delay that every
       leaf below it can take), delays counted low so that no leaf passes the
       aim, and the last few ps by the leaf driver's threshold
     - skew 17.1 ps, insertion 250.2 ps
     - +23.7 (+23.7 / +25.1, +23.7 / +59.5): balance alone gains nothing,
       the paths are logic
   * - 4
     - setup repaired to a margin of 60 ps (``SETUP_SLACK_MARGIN``) on the
       unbalanced tree of run 027
     - skew about 60 ps
     - +59.6 (+59.6 / +85.0, +85.7 / +105.6); SLVT 3.7%, hold +46.3 ps
   * - 5
     - attempts 3 and 4 together
     - skew 17.9 ps, insertion 256.6 ps, over the partition's 250 ps budget:
       a small buffer in front of a BUFx24 leaf took 34 ps for a counted 17
     - +61.4 (+61.4 / +84.2, +82.8 / +114.2)
   * - 6 (kept)
     - attempt 5 with the aim held to 232 ps and every new buffer that takes
       over 4 ps more than counted made one size larger
     - skew 17.5 ps, insertion 233.3 ps (balance script); 18.4 ps and
       223.9 ps after the repair (``make clock-stages-channel``)
     - +61.9 (+72.4 / +94.8, +91.1 / +125.6); SLVT 3.4%, hold +40.3 ps at SS

Attempt 6 put 62 buffers into the tree (41 of them made one size larger) and
gave 267 leaf drivers the LVT form of their cell. Its worst functional path is a
spine-edge input, ``cfg_timing[8]`` to ``load_value[11]``, at +61.9 ps; the
pick loop has over 90 ps. The repair at the tree resized 6,292 cells (4,957 of
them to another threshold) and added 127 buffers.

At global route the layout read +74.5 ps (the flow's report, after its repair
at 60 ps), overflow cleared in the router's second extra pass, and 399 hold
buffers went in at the fast corner (the scan shift paths). The tree's figures
per stage, from ``make clock-stages-channel`` at SS without derates:

.. code-block:: text

   == 4_1_cts   insertion_delay_ps 223.9  earliest 205.5  mean 216.9  skew_ps 18.4
   == 5_1_grt   insertion_delay_ps 223.8  earliest 205.4  mean 216.8  skew_ps 18.4
   == 6_final   insertion_delay_ps 224.7  earliest 203.5  mean 215.9  skew_ps 21.2

The top's placement repair was given a setup margin of 30 ps in the same
commit, for the same reason.

Not tried
---------

Regions for the intake, queue state, pickers and bank timers, and a buffer tree
designed for ``cmd_ready`` from its pin: after attempt 6 the paths that these
were to shorten have +72.4 ps (intake to hit bits), +91.1 and +94.8 ps (pick
loop) and +125.6 ps (``cmd_ready``) at the tree, so no report asked for them.
No RTL was changed and no pin moved.
