===================================================================
Record 29: slow release nets in the ECO, and the 1.1 rule's SYNC class
===================================================================

Record 28 left the ECO of the 1.1 token rule 0.380 ns short of setup at slow,
and ``review_stamps`` failing with waits of 40 slots on channels inside a MAP,
untraced. This record closes the ECO's timing with a new step of its setup
round, traces the 40-slot waits to a second gap in the rule, and gives the rule
its third form, in which the SYNC class holds only channels between frames.
The third form's ECO closes timing, but at seeds 11 to 30 it loses packet slots
on saturated ports, which the second form did not, and its release run has not
been made. Release 1.1 is not released.

Slow release nets on the patch's paths
======================================

The worst path of record 28 crossed the release net ``_27088_``. Its driver, a
``nor2_1`` of thread 1's frame engine, drives four loads within 42 um and the
enable of context 7's clock gate 439 um away, at a transition of 1.51 ns. The
release's own paths through it had the time to spare, and the patch's pick logic
behind it did not. The release cells are locked and keep their masters, so the
repair could not size the driver, and buffering on extracted wires failed for
every driver (RSZ-0075) before it stopped the round (RSZ-0074).

The setup round now splits such nets first (f4e44dd). A release net on a path
with less than the round's margin, whose locked driver shows more than 0.5 ns of
transition, is split where every load on those paths lies within 100 um of the
driver: the loads beyond go behind a new ``sg13g2_buf_4`` beside it. The search
runs again after each split, up to four passes, since a split brings the next
such net to the top. Setup is then repaired by sizing alone
(``-skip_buffering``). On the token rule the round split six nets: the enables of
four of thread 1's context clock gates and one of thread 0's, and
``credit_count[21]``, whose flop also drives the scan input of the next flop of
its chain 986 um away.

The ECO ran from 8_2 on a copy of record 25's build, with record 28's 8_1_patch
held, at 8 threads (the run's copy of the script differs from f4e44dd's only
in comments and one unused variable):

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - stage
     - result
     - time
   * - 8_2_setup
     - -0.397 ns before; six nets split, 1 cell resized, 9 cells added, 21
       nets rerouted; +0.065 ns after the repair on estimated wires for the
       changed nets
     - 1,356 s
   * - 8_3_hold, 8_4_shift
     - hold +0.039 ns at fast in func and shift, nothing to repair
     - 237 s
   * - 8_5 checks
     - setup +0.061 ns at slow, hold +0.039 ns at fast and +0.104 ns at slow,
       worst SRAM input slew 0.468 ns, no slew, capacitance or fanout miss;
       1,429 cells added, 43 removed, none resized or moved against the release
     - 358 s
   * - 8_6 final and GDS
     -
     - 221 s

Sign-off of this build, ``make signoff VERSION=1.1`` from a clone of f4e44dd
with every build file held old (``HOLD``, 6 threads, 132 minutes on a loaded
machine), gave SIGNOFF PASS with ``--record``: 31 passed, not applicable
rebuilt, levels and record. Every own check passed, and so did every view
read-back with its fault test.

::

    PASS  frozen       6 of 6 items passed, 468 s
            note: placement: frozen.except allows 43 changes
            note: clock_tree: frozen.except allows 109 changes
    PASS  slack        36 of 36 items passed, 2585 s
    PASS  gatesim      22 of 22 items passed, 5120 s
    PASS  faults       4 of 4 items passed, 765 s
    figures: ... setup_slack_ns=0.061349 hold_slack_ns=0.039004 ...
    SIGNOFF PASS prescot_dsf-1v1: 31 passed; not applicable: rebuilt, levels, record

The own clock check gave a clk_core skew of 0.519 ns at slow, the latest
insertion 2.633 ns (bank 6 A_CLK) and the worst crossing 0.435 ns (clk_core to
clk_half). The scan chains hold 942, 943, 942, 1013, 961, 943, 942 and 942
flops. This build is the second form of the rule, which the next section shows
to miss its derived bound, so its figures are not in runs/signoff.csv and it is
not a release candidate. It shows that the ECO stage with the split, the frozen
table and the views hold together on a full sign-off.

The SYNC class
==============

The 40-slot waits were traced at signal level in copies of the bench with the
scheduler, the engine, the thread and the SYNC timer instrumented (-O0 builds,
``review_stamps`` seeds 1, 2 and 10, ``resets`` seed 3). The instrumented build
fails at the same cycles as the plain one.

Every eligible channel with a SYNC due was in the SYNC class, also with a frame
or MAP open. A SYNC can only start a payload, so such a pick continued the
frame, left the due bit set and aged nobody. After one expiry the class could
hold the port for about 70 picks, seven channels with up to nine continuations
of a 1518-byte frame each. A channel that had just sent its SYNC, or one that
the token kept out, waited behind all of them, and its overdue turn needs an
empty SYNC class:

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 14 14 20

   * - run and waiting channel
     - interval (ticks)
     - packets of others
     - SYNC-class picks
     - SYNCs sent
     - slots before overdue
   * - ``review_stamps`` 1, channel 11, inside a MAP
     - 70
     - 39
     - 36
     - 21
     - 34
   * - ``review_stamps`` 2, channel 0, inside a MAP
     - 70
     - 39
     - 39
     - 7
     - 23
   * - ``review_stamps`` 10, channel 10, inside a MAP
     - 70
     - 65
     - 64
     - 14
     - 24
   * - ``resets`` 3, channel 15, inside a MAP
     - 200
     - 39
     - 38
     - 19
     - 24
   * - ``workload`` with 1400 to 1518-byte frames, seed 1, channel 3
     - 1000
     - 39
     - 39
     - 7
     - never

The last row is a data channel outside any MAP, in a copy of the ``workload``
run with a longer interval and long frames, which no bench run covered. At 2000
ticks the scheduler's own monitor reported the same miss (``data channel 3
picked after 38 picks of other channels (38 of them SYNC), over the bound of 38
slots``). So the derivation's count of SYNC picks (at most seven before each
expiry) did not hold for the rule as built, at any interval.

The trace also found that the frame thread loads a pick that ``pick_ready``
refuses: it leaves its idle state on ``pick_valid`` alone. The scheduler then
sees no accept, and offers the same channel again (``review_stamps`` seed 1,
two packets of port 1 channel 2 at cycles 35336 and 35688). The overdue pick of
a channel inside a MAP with the token away goes the same way (``token_wait``
seed 1, cycle 4633). This is release 1.0's thread, it was not the cause of the
waits, and it is listed below.

The third form of the rule
==========================

The SYNC class now holds only channels between frames (46c1be3). The engine
passes each thread's ``frame_open`` to its scheduler, and a channel with a SYNC
due and a frame or MAP open is served in the class of that frame until it ends,
when its next packet starts with the SYNC. Every SYNC pick then sends a SYNC
and clears its due bit, and the specification (Credits and scheduling, Wait
bound) derives D = 24 + 7E slots, with E the expiries whose SYNCs can fall in
the wait. That gives 24 slots without SYNCs and 38 at a SYNC interval of 600
ticks or more, a bound from the interval below that (85 slots at 200 ticks, 142
at 150), and none at 109 ticks or less, where the SYNCs of one expiry can fill a
port. The bench's intervals of 40 and 70 ticks are such loads.

The bench (dac9700) takes every wait limit from that derivation, at the
smallest SYNC interval in force during the wait, and fails nothing where no
bound holds, while it still reports the longest wait there:

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - during the wait
     - E
     - D (slots)
     - limit at the pins
   * - SYNC_INTERVAL 0, no SYNC left due
     - 0
     - 24
     - 25
   * - SYNC_INTERVAL 0, SYNCs of an earlier expiry still due
     - 1
     - 31
     - 32
   * - 600 ticks or more
     - 2
     - 38
     - 39
   * - 110 to 599 ticks
     - 15.67 W / T + 2
     - ceil(38 T / (T - 109.7))
     - D + 1
   * - 109 ticks or less
     - no bound
     - none
     - none

The sending, MAP delivery and splice limits take the same D, with their
derivations beside them, and the scheduler's own monitor of ``make regress``
reads the interval from the block. Channels inside a MAP are counted in every
run (the ``+wait_inside_map`` plusarg is gone). A new run, ``sync_long``, sets
1000 ticks, leaves one channel of each port idle until the expiry and keeps
the other seven inside 1400 to 1518-byte frames, with MAP load. On the second
form's SYNC class (tests/faults/sync_class_revert.patch, a new ``[[fault]]``)
it fails at seeds 1 to 10 near cycle 19,850 (39 packets of other channels
against D = 38). On the third form its longest waits are 18 slots for data and
24 for MAPs against 39.

Two effects of the third form showed in the bench:

- At 109 ticks or less it can hold an open frame for good. In
  ``review_stamps`` at 70 ticks an expiry comes every 4.47 slots, and the
  SYNCs of five idle channels of a port fill every slot, so three channels of
  each port stayed inside a frame or MAP with unused credits for the whole
  60,000-cycle drain, at every seed. The second form served such channels in
  the SYNC class. The specification and the interface notes now require a
  SYNC_INTERVAL of 110 ticks or more in release 1.1, and ``review_stamps``
  drains with SYNCs off after its saturated phase at 70 ticks, so its cases 5
  and 6 now run without SYNCs. That loss of SYNC load is listed below.
- A channel's SYNC waits for the end of its open frame, which takes its turns
  with the other channels' data. In ``sync_long`` a 1518-byte frame took about
  1,040 ticks on a busy port, and one channel sent one SYNC for both
  expiries, which the specification allows (SYNCs never queue up) and now
  states.

Function sign-off of dac9700 (``signoff run --only
lock,design,bench,coverage,mutants,faults -j 5`` from a clone): 6 passed.
Coverage 99.68% lines and 99.72% branches, mutants 27 of 30 (survivors 0, 13
and 15) and 17 of 20 control (105, 108, 111), faults 5 of 5. The bench's runs
took 57 s in all, against 40 s.

``make regress`` (the twelve runs at seeds 1 to 10, -O0, from a clone of
d86252a) passed 120 of 120. The scheduler's own monitor saw no wait over its
bound. Its longest wait was 39 slots, in ``review_stamps`` seed 1 at 70 ticks,
where no bound holds.

Seeds 11 to 30, run once (240 runs, -O0, the same clone), passed 234 of 240:

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - run and seed
     - failure
     - second form's SYNC class
   * - ``workload`` 11, 12
     - saturated ports took 48 and 49 clk_quarter cycles per packet (47 is the
       throughput target)
     - both pass
   * - ``sync_long`` 27
     - port 0 left a gap of 67 clk_quarter cycles between packets in long-frame
       traffic
     - not run
   * - ``resets`` 24
     - a cut MAP on channel 3 is no prefix of an expected MAP
     - passes
   * - ``review_stamps`` 14, 15
     - a MAP wait and a data wait of 32 packets of other channels, against the
       limit of 32 for SYNCs still due after SYNC_INTERVAL is set to 0
     - not run

The second form's column is the same bench with tests/faults/sync_class_revert.patch
applied. So the third form loses packet slots on saturated ports at some seeds,
which the second form did not, and the cause is not traced. This keeps the
third form from release as much as the missing release run does.

ECO of the third form
=====================

On a copy of record 25's build at 8 threads. 8_0 found the same 8 changed
registers and 90 new ones. The cone has 1,130 cells and 404 cut nets (334 cut
buffers), and it sweeps 263 release cells, the old round robin's choice logic,
which the new candidate vector no longer matches. The patched netlist is equal
to the 1.1 netlist at 26,000 points. The frozen table lists the 263 cells.

.. list-table::
   :header-rows: 1
   :widths: 30 54 16

   * - run
     - result
     - time
   * - 8_1_patch, as on the second form
     - 1,690 cells added, 263 removed; -0.967 ns repaired on estimated wires
     - 2,513 s
   * - 8_2_setup
     - -0.767 ns before. The worst pick path held twelve ``rebuffer`` cells of
       the patch's repair in a row (1.6 ns); stopped by hand for the next row
     -
   * - 8_2_setup, chains taken out by ``remove_buffers`` in the round
     - stopped at GRT-0703 (no routing segment at a pin position)
     -
   * - 8_1_patch, chains of more than three of the patch's rebuffer cells
       bypassed after its setup repair (d86252a)
     - 23 bypassed, 1,669 cells added, 263 removed, none resized or moved,
       2,057 nets rerouted
     - 2,280 s
   * - 8_2_setup, margin 0.05 ns
     - -0.876 ns before, seven nets split, +0.053 ns repaired on estimates;
       8_5 then checked -0.004 ns at slow
     - 1,185 s
   * - 8_2_setup, margin 0.1 ns (d86252a)
     - -0.876 ns before, seven nets split, 2 cells resized, 10 added, 39 nets
       rerouted, +0.127 ns repaired on estimates
     - 1,313 s
   * - 8_3_hold, 8_4_shift
     - hold +0.039 ns at fast in func and shift, nothing to repair
     - 217 s
   * - 8_5 checks
     - setup +0.049 ns at slow, hold +0.039 ns at fast and +0.104 ns at slow,
       worst SRAM input slew 0.468 ns, no slew, capacitance or fanout miss;
       1,679 cells added, 263 removed, none resized or moved against the
       release
     - 323 s
   * - 8_6 final and GDS
     -
     - 170 s

The bypass made the extracted slack of 8_2 worse (-0.876 against -0.767 ns),
since the chain's cells had served as repeaters on a long wire, but it left a
path that the split and the sizing could close. The split nets of the third
form are the enables of context clock gates on both threads, as on the second
form, and one placement buffer's net.

Sign-off of this build, ``make signoff VERSION=1.1`` from a clone of d86252a
with every build file held old (8 threads), gave SIGNOFF PASS with
``--record``: 31 passed, not applicable rebuilt, levels and record.

::

    PASS  frozen       6 of 6 items passed, 428 s
            note: placement: frozen.except allows 263 changes
            note: clock_tree: frozen.except allows 106 changes
    PASS  slack        36 of 36 items passed, 2859 s
    PASS  bench        16 of 16 items passed, 2882 s
            note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      24 of 24 items passed, 3967 s
    PASS  faults       5 of 5 items passed, 924 s
    SIGNOFF PASS prescot_dsf-1v1: 31 passed; not applicable: rebuilt, levels, record

runs/signoff.csv holds this run's figures for prescot_dsf-1v1.

.. list-table:: Release 1.0 against the third form's ECO build
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - record 25 (1.0)
     - this record (1.1, third form)
   * - setup slack, slow, func
     - +0.153 ns
     - +0.049 ns
   * - hold slack, fast
     - +0.039 ns
     - +0.039 ns
   * - synthesized cells
     - 42,449
     - 43,782
   * - placed cells (sign-off)
     - 51,849
     - 53,265
   * - cell area
     - 985,092 um2
     - 1,002,977 um2
   * - wire length
     - 4.310 m
     - 4.400 m
   * - power, workload
     - 40.47 mW
     - 41.42 mW
   * - die area
     - 3,833,929 um2
     - 3,833,929 um2
   * - coverage, lines and branches (own bench)
     - 99.74%, 99.86%
     - 99.68%, 99.72%
   * - mutants
     - 27 of 30, 18 of 20
     - 27 of 30, 17 of 20
   * - scan chains
     - 942 or 943 flops
     - 942, 943, 942, 1019, 955, 943, 942, 942

Of the own checks, those that had ended when this record was written all
passed: the clock check at every corner and mode (clk_core skew 0.524 ns at
slow, latest insertion 2.632 ns at bank 6 A_CLK, worst crossing 0.441 ns from
clk_core to clk_half, SRAM clock-pin slew 0.125 ns), the scan shift of the
final netlist (8 chains of 942, 943, 942, 1019, 955, 943, 942 and 942 flops,
each returning its bits delayed by exactly its length), the four-state check
(18 of 18) and the divider's first rise (696 checks, Icarus and Verilator). The
stamp-to-pin check was still compiling its model after 100 minutes, and the
final floorplan check, the TopMetal2 check, the views, their read-backs and the
layout picture had not run. They are not recorded here. runs/layout-1v1.png is
still record 27's picture.

Survivor 30
===========

Survivor 30 of record 28 is offset 4 of the overdue rotation read as 0 (the
mutated netlist shows its control bit feeding only the offset-4 add), not
offset 3. The earlier extension of ``overdue_order`` failed on the clean RTL
because of its own setup: it gave the same channel two single overdue turns in
a row, and the wait for the second frame's commit ended at once, since the
first frame's packet had only just started. The second frame then left in the
first one's packet, and the channel had no work left. The new case (a3073b9)
takes four groups of the data channels from the pointer at X + 5 through
offsets 3, 5, 6, 2, 4 and 7, gives a channel its next frame only once its last
one is received, and credits each group so that its channels go overdue at the
same pick. On the token rule it passed at seeds 1 to 10, and failed at every
seed with bit 2 of any offset constant from 1 to 7 inverted on either thread,
with and without assertions. On the third form it passed at seeds 1 to 10.
The run takes 8.4 s against 5.8 s at -O0.

Not run or open
===============

- The failures of the third form at seeds 11 to 30 (two runs under the
  throughput target, a gap in ``sync_long``, a cut MAP in ``resets`` 24, two
  waits of 32 slots against 32 in ``review_stamps``) are not traced.
- The release run of 1.1 (``make signoff VERSION=1.1 RELEASE=1`` from an
  empty clone) was not made on the third form. It takes about five and a half
  hours on 8 threads. A clone of 6772dff began its release 1.0 part for a run
  in two steps and was stopped once the SYNC class gap was found; it is not
  recorded.
- The ECO and sign-off ran on copies of record 25's build with the release
  files held old, and 8_2 onwards of the final runs reused an 8_1_patch of the
  same scripts. Stage by stage the inputs were those of d86252a, but the stages
  did not run as one ``make eco``.
- At SYNC intervals of 109 ticks or less the third form holds open frames
  while idle channels' SYNCs fill a port. The specification asks for 110
  ticks or more. ``review_stamps`` drains with SYNCs off, and its cases 5 and 6
  have lost their SYNC load.
- The frame thread loads picks that ``pick_ready`` refuses (release 1.0's
  thread). The scheduler does not count such a packet, and its effect on the
  one-slot-per-pick count of the wait bound is not derived.
- The bench's runs take 57 s against 40 s.
- Setup at slow keeps 0.049 ns on the third form's ECO (8_5 check), against
  0.153 ns in release 1.0.
