Run 033: six-entry derivative on its final benches, both levels signed off whole
=================================================================================

On a new machine, with an empty ``build/`` on a new cache folder, the
derivative (``VARIANT=e6``) was built again from synthesis to GDS at both
levels at the head of the day (commit 0a2eeb3's flow, RTL and constraints,
unchanged since run 031), its function was signed off on the final block
bench, and both levels were run whole through sign-off with ``--record``. The
900 MHz grade's function sign-off was run on the same bench.

Block bench: the last survivor caught
-------------------------------------

Run 031's block mutant draw at six entries left three survivors. The draw is
the same in this run, so each was looked at again.

``winner_command[b] == CMD_WR`` stuck at 1 in the channel picker's
``hold_write`` (one bank of one partition, mutant 94) lets a marked PRE or ACT
with its bank's column timer expired bar every later read while tRTW runs. The
bench never met that case for that bank: in its runs a marked PRE or ACT either
waited with no unmarked read eligible behind it, or behind reads that were
marked too, and so came first. The turnaround run now ends with 32 steps that
make the case for every bank of every channel (commit 040d1cf; specification,
section Testbenches): with the timeout off, tRAS at 60 and tRTW and tWTR at 40,
each bank opens a new row and then takes a request to a third row, whose PRE
waits for tRAS as the only marked request, and reads (16 steps) or writes (16
steps) to the next four banks' open rows arrive unmarked inside the first
request's tRTW or tWTR. The block model requires each to issue as soon as its
own timers allow. The same change in one bank of every partition, written into
a scratch copy of the RTL, now fails the turnaround run at both entry settings,
and so does the matching change to ``hold_read``; before, both passed it. In
the function sign-off below, mutant 94 is caught.

The other two survivors cannot be caught by any run that starts from a reset in
the functional mode, and each is answered by a proof (``make mutant-proofs``,
SymbiYosys with PDR, in CI):

* the test enable of ``u_column2.u_cfg_gate`` stuck at 1. The crossing's
  shadows change only at a clock edge that also raises ``cfg_update`` for the
  next, so a configuration gate that is always open loads the same values one
  cycle later. The miter holds the real configuration crossing and two column
  nodes, the design's and the changed one, with a model of the clock gate's
  function; it passes from a start of zeros with ``scan_en`` low, under any
  inputs and any interleaving of ``clk`` and ``pclk``. With ``scan_en`` free the
  proof fails, since a test-mode pulse on the shadow gate then loads the shadows
  without ``cfg_update``; the benches hold it low, as sign-off's functional mode
  does.
* bit 2 of bank 8's ``act_wait`` stuck at 0 where the count holds at zero
  (pin B of the ``$mux`` of ``count_down``). After a reset the zero flag is set
  exactly when the count is zero, since the partition loads each counter with
  p - 1 and its flag with p of 0 or 1 from one input register, so the held value
  is 0. The miter of the bank timers and the changed copy, with that load
  register, passes for every cycle after a reset; without the reset it fails
  (the difference shows at step 61), which is why the mutant check's own proof,
  from a start of zeros, could not replace it.

Each proof has a failing case on a neighbouring change that a test does see
(``make mutant-proofs-fails``): the rank gate's test enable stuck at 1, and the
same bit cleared where the count runs down. Both proofs pass and both failing
cases fail, as expected; the four took 2 min 43 s together.

.. code-block:: text

   proof cfg_gate_test_enable: PASS, as expected
   proof act_wait_held_bit2: PASS, as expected
   proof rank_gate_test_enable: FAIL, as expected
   proof act_wait_count_bit2: FAIL, as expected

Function sign-off (lock, design, bench, coverage, mutants)
-----------------------------------------------------------

.. code-block:: text

   msch_e6   bench 16 of 16; lines 100 % (669 of 669), branches 99.533 % (213 of 214)
             mutants 93.333 % (28 of 30 caught), control 100 % (20 of 20 caught)
             survivor 1: u_channel4.u_bank_timers.act_wait[50] stuck at 0 (pin B, bit 2 of 6)
             survivor 15: test_enable stuck at 1 at pin SE of u_column2.u_cfg_gate.gate
   msch_900  bench 16 of 16; lines 100 % (669 of 669), branches 99.533 % (213 of 214)
             mutants 100 % (30 of 30 caught), control 100 % (20 of 20 caught)

The 900 MHz grade's runs keep their outcome on the changed bench: every run
passes and its mutant draw is caught in full, as in run 029. The one branch
that no run reaches at either setting is ``rtl/msch_batch_ctrl.sv:66`` (else),
as before.

Layout and own checks
---------------------

The partition's flow, rerun from synthesis, gave the figures of run 031 to the
tenth of a picosecond (insertion delay 255.1 ps, skew 52.5 ps, setup and hold at
sign-off); run 031's build was on the replaced machine, so its files were not
compared. The partition's own checks: floorplan, layout, SLVT and spares
passed, and ``clock-channel`` failed as in run 031:

.. code-block:: text

   insertion_delay_ps 255.1 (u_queue_state.g_bank[14].g_slot[4].row[0]$_DFF_P_/CLK)
   skew_ps 52.5
   FAIL insertion delay 255.1 ps over 250 ps

The top's flow on the partition's hand-off views and its own checks (flat
timing, insertion and skew, SLVT, floorplan, trunk layers, kept tracks,
padding, power sources, spares, scan flush and four-state at both levels)
passed, with run 031's figures: flat setup +63.8 ps at SS, flat hold +10.2 ps
at FF, and the hierarchical reading -0.8 ps at ``cmd_ready[2]`` at FF, which
stays the thin point for the closure.

``make signoff`` on a build without hand-off views stopped at the views'
variant check, which read the early abstract's folder: make chooses the views
folder when it reads the makefiles, and the check ran in the same call as
``handoff-channel``. It now runs in a call of its own (commit 45a96f6).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS msch_channel_e6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS msch_e6: 30 passed; not applicable: frozen, antenna, rebuilt, record
     record: 16 figures were written to runs/signoff.csv, not compared

Both runs were made with ``--record``. The partition's rows came out equal to
run 031's, so ``runs/signoff.csv`` did not change for it; the top's 16 rows are
new. The derivative's two levels now pass their whole sign-off runs; they have
not had their release runs (``--release``).

========================================  =====================  ==============
Figure                                    ``msch_channel_e6``    ``msch_e6``
========================================  =====================  ==============
setup, func SS (sign-off)                 +102.0 ps              +62.7 ps
hold, worst corner (FF, sign-off)         +9.4 ps                +2.8 ps
static IR drop                            0.310%                 0.599%
power at TT on the workload               8.06 mW                66.9 mW
synthesized / placed cells                41,483 / 50,293        9,070 / 17,857
die                                       12,623 um2             123,914 um2
mutants caught, all / control             30 of 30, 20 of 20     28 of 30, 20 of 20
========================================  =====================  ==============

Hand-off views read back
------------------------

``make check-views`` ran for the derivative for the first time. Every port
figure of the block's views, in both modes at all three corners, lies within
the bounds (5 ps optimistic, 25 ps pessimistic) and the routed session's worst
output slacks equal sign-off's. The partition's views pass at SS and FF, and
fail at TT on two counts:

.. code-block:: text

   FAIL msch_channel func tt input_hold req_mask[11]: view 38.6 ps, routed 33.4 ps, 5.2 ps optimistic
   FAIL msch_channel func tt output_setup: routed worst 401.4 ps, sign-off 404.4 ps, difference -3.0 ps, agreement 2 ps
   FAIL msch_channel func tt output_hold: routed worst 74.7 ps, sign-off 77.8 ps, difference -3.1 ps, agreement 2 ps
   (the same three in the shift mode)

The optimistic port is the same at every corner: ``req_mask[11]``'s input
hold reads 4.4 ps optimistic at SS and 4.5 ps at FF, inside the bound but close
to it, and 5.2 ps at TT. The routed session reads the same SPEF as sign-off (all three of sign-off's
SPEF files are equal) and the same constraints, and agrees with it at SS and
FF; at TT both of its worst output slacks lie 3 ps below sign-off's, on the
same paths. The cause is the register that the budgets count from: the
constraints take the register whose clock arrives nearest the mean arrival,
picked when they are read. At TT sign-off's session picked
``u_queue_state.g_bank[15].g_slot[4].row[10]``, and the project's sessions (the
hand-off arrivals, and so the TT view's budgets, and the routed read-back)
picked ``u_cmd_output.issue_slot[1]``. In the routed session the two arrive
186.0 and 183.0 ps late and 152.4 and 155.4 ps early, so every budget against
them is 3 ps apart. Both sessions see the same 6,585 register clock pins;
read from the layout database in OpenROAD, as sign-off reads it, each arrival
lies within 0.12 ps of the project's reading of the routed netlist in the
router's timer, and the mean moves from 169.22 to 169.19 ps. That is enough to
flip the pick between two registers whose mid-arrivals lie equally near the
mean but whose early and late arrivals differ by 3 ps: at TT the pick is
ill-conditioned. (A run with sign-off's cell libraries picked as before.) The
fix left for the closure is to take each reference register from sign-off's
own timing facts of the same mode and corner, in the hand-off arrivals and in
the read-back, rather than picking it again; it would change the derivative's
TT view, and it needs the 900 MHz grade's picks compared first, since its views
must not move. The
``req_mask[11]`` figure is apart from this: view and routed session count from
the same register, and the view reads about 4.5 ps optimistic there at every
corner. The TT view serves the top's typical-corner timing and power; the
top's hold and setup bind at FF and SS, where the views pass. The item is open
for the closure.

Testbench changes against release 2.0
-------------------------------------

Run 031 lists the changes of commit 0206929. This run adds one (commit
040d1cf); no check was removed, narrowed or made to skip.

======================================  ================================================================
Change                                  Reason
======================================  ================================================================
``tb/msch_tb.sv``: the turnaround run   the six-entry draw's survivor in ``hold_write`` (a marked PRE or
ends with 32 steps of a marked PRE      ACT barring reads) was never exercised for its bank; the steps
ahead of unmarked reads or writes       reach that case for every bank of every channel, in both
                                        directions
======================================  ================================================================

CI
--

``bash .ci/run`` in a fresh clone of commit 4ee1028, with ``HOME`` unset,
passed in 489 s, in five parts side by side (the longest, the 900 MHz block's
function sign-off, 489 s; the derivative's, 425 s; the derivative's partition
flow through placement, 277 s; the 900 MHz grade's, 217 s, then the mutant
proofs, 425 s in all; both partitions' function sign-off, the model tests and
the floor mutants, 123 s).

Not run here
------------

The release runs (``--release``) of both derivative levels, a clean rebuild of
the 900 MHz grade (its RTL, constraints and flow settings are as in run 032,
whose rebuild stands), and the 900 MHz grade's whole sign-off runs.
