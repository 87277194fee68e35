=====================================================================
Record 30: refused picks, the release thread's boundary budget, and the fourth form
=====================================================================

Record 29 left six failures of the third form of the 1.1 rule at seeds 11 to 30,
untraced. This record traces all six. Two came from a fault of the release's
frame thread that the wait bound had not allowed for, one from the bench's MAP
driver, and three from the release thread's budget at a packet boundary, which
release 1.0 misses as well. The fourth form of the rule mends the first two
causes, and its ECO and sign-off were run on a copy of record 25's build. The
third is listed (review table, S5). Release 1.1 is still not released, since its
release run has not been made on the fourth form.

Refused picks
=============

The failures were traced in copies of the bench with the scheduler, the engine,
the thread and the MAP token instrumented (-O0 builds, failing at the same
cycles as the plain ones).

In ``review_stamps`` seeds 14 and 15 a channel was passed over by 32 packets of
other channels against the limit of the D = 31 case. The last expiry, the
moment SYNC_INTERVAL was written to 0 and the start of the wait were as the
derivation has them. But only 15 and 14 of the 32 packets were picks that the
scheduler had accepted, and no term of the derivation was exceeded by them (the
waiting channel's count reached 14, short of the 16 that make it overdue). The
other 17 and 18 were sent for picks that the thread had refused:

::

    TOKEN  t=235290000 hold=00 want=00 wait=00
    THREAD t=235298000 thr=0 ch=7 load ready=0 inside_map=1 token_free=0
    TOKEN  t=235298000 hold=10 want=00 wait=00
    THREAD t=235314000 thr=0 ch=7 packet sync=0 open=1 mode=2 syncdue=0

Thread 0 ends a packet and gives back the MAP token. In the one cycle with the
token free, its scheduler registers a pick of channel 7, which is inside a MAP.
Thread 1, waiting, takes the token in the next cycle, so thread 0 refuses the
pick (``pick_ready`` 0), but release 1.0's thread leaves its idle state on
``pick_valid`` alone and loads it all the same. The scheduler sees no accept,
so its pointer, pending count and wait counts stay, and it offers channel 7
again until its MAP ends. Seed 14 had 35 such loads in 351 packets, seed 15 had
42 in 355. The README had listed this behaviour since record 28 with its effect
on the bound not derived. These seeds show it.

In the fourth form the engine passes a pick to its thread only with the
thread's own ready, so the thread loads exactly the picks that the scheduler
counts (eco/rtl/dsf_frame_engine.sv, one gate per thread after the pick
registers). A refused pick costs two cycles before the scheduler picks again.
An overdue channel inside a MAP is still offered whatever the token, and its
thread accepts it at its next step after the other thread gives the token back.
The threads step in alternate cycles, so the other thread cannot take the token
first. With the change, every one of 824 and 835 loads in the traced runs of
seeds 14 and 15 was an accepted pick, and the longest waits there fell to 23 and
19 slots.

A MAP cut between the pin and the domain reset
==============================================

``resets`` seed 24 failed on a cut MAP that was no prefix of an expected one.
The ``rst_half_n`` pin fell at cycle 128553, when no message was open in the
bench's MAP driver. The driver then started pool 25, and the design took its
first beats in the cycles before the clk_half domain reset acted, emptied the
buffer with the reset and dropped the rest of the message up to ``map_last``
after the release, as the specification says (Resets, A domain reset alone).
The bench decided a message's fate only at the pin edge and still expected pool
25 on every channel, so it read the next message, whole and correct, as a cut
copy of it. The driver now takes a message as cut when any beat is taken while
the pin is low, as the ``fwd_`` driver already did for ``rst_core_n``.

The boundary budget
===================

``workload`` seeds 11 and 12 gave 48 and 49 clk_quarter cycles per packet
against 47, and ``sync_long`` seed 27 left a gap of 67 cycles. None of them
comes from the rule or from the measurement.

- With four staging words the thread loads its next pick 140 clk_core cycles
  after the previous packet's start and must have three words staged by about
  184, so it has about 44 cycles at each boundary. Opening a MAP in the plan
  takes 24 to 26 of them (the open's round trip is 14 to 16), so a continuation
  packet whose frame ends early and which then opens a MAP needs 46 to 52. In
  seed 11 the third payload word reached staging at the port's boundary and the
  packet started one clk_quarter cycle late. Across 15 traced ``workload`` runs,
  9 of 293 such packets were late, and no other kind.
- In ``sync_long`` seed 27 port 0 picked a channel whose only work was a MAP
  while neither thread asked for the token. Thread 1 took the free token for the
  MAP of its SYNC packet a cycle before thread 0 planned, and port 0 waited 84
  cycles with nothing else to send.

Release 1.0 has both. Its own bench gives 49, 48 and 48 at seeds 11, 1 and 2
with SYNC_INTERVAL at 0, and 48 at seed 2 with 1000 ticks. At the bench's 150
ticks the second form's SYNC class took every pick of the measured window (223
of 223 at seed 11), so no frame started in a plan there. The third and fourth
forms serve a channel with a frame open in that frame's class, and the few
picks that can start a frame in the plan then come. The specification's
Staging depth said 8 while the package has 4 (set from the first synthesis),
and its derivation left the boundary work out. Both are corrected, and Port
throughput and review row S5 state the miss.

A fifth staging word and a turn kept for the thread that accepted a MAP-only
pick gave 47 in every ``workload`` run tried, but they change the staging
crossing in the layout, and with them ``resets`` 17 and ``review_stamps`` 14,
20 and 26 failed, untraced. Four body words per thread failed ``maps`` seed 2.
The turn alone closed ``sync_long`` 27 and 9 other seeds. None is in release
1.1, whose change stays with the scheduling rule.

The ECO of the fourth form
==========================

The patch check refused the first cones (8_0_patch_check: the patched release
netlist differed from the 1.1 netlist at thread 0's ``pick_channel`` and
``pick_valid``). A cut had matched a release net of another function on all
4096 signature patterns. With 65536 the check passed (26,000 points, 0
differ). The first hold check then read +0.006 ns at fast, on the scan input of
a new wait count of thread 1 hung on a release flop's output whose clock comes
0.2 ns earlier. The net is a release net, which the rounds may not buffer. The
hold rounds now give each new scan link under 0.03 ns a delay cell of its own
at the scan pin, and the checks count such links as misses. The stage ran on a
copy of record 25's build, from 8_0 at 6 threads and again from 8_3 at 8:

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - stage
     - result
     - time
   * - 8_0
     - 20 changed registers (the scheduler's picks, the threads' state bit,
       ``poisoned`` and ``token_want``, and the engine's ``event_channel``),
       90 new, 1,250 cone cells; patched netlist equal to the 1.1 netlist
     - 533 s
   * - 8_1_patch
     - 296 cells swept, 1,844 added, 415 cut buffers, no rebuffer chain to
       bypass, 2,374 nets rerouted; chains of 1012 and 962 flops
     - 2,295 s
   * - 8_2_setup
     - -0.265 ns before; 7 nets split, 7 cells added, 84 nets rerouted;
       +0.110 ns on estimated wires for the changed nets
     - 1,083 s
   * - 8_3_hold
     - +0.006 ns at fast before; 2 scan links delayed, +0.039 ns after
     - 845 s
   * - 8_4_shift, 8_5 checks
     - setup +0.110 ns at slow, hold +0.039 ns at fast and +0.104 ns at slow,
       shift hold +0.039 ns; 1,853 cells added, 296 removed, none resized or
       moved against the release
     - 327 s
   * - 8_6 final and GDS
     -
     - 140 s

The frozen table's except list holds the 296 swept cells, written from the
stage's 8_5_cells.tsv by scripts/write_frozen_except.py.

Sign-off of the fourth form's build
===================================

``make signoff VERSION=1.1`` from a clone of 4aaf090 with every build file
held old (``HOLD``, 8 threads, 143 minutes) gave SIGNOFF PASS with
``--record``: 31 passed, not applicable rebuilt, levels and record. Every own
check passed, and so did every view read-back with its fault test, and the
picture (runs/layout-1v1.png) was drawn from this build.

::

    PASS  frozen       6 of 6 items passed, 420 s
            note: placement: frozen.except allows 296 changes
            note: clock_tree: frozen.except allows 107 changes
    PASS  slack        36 of 36 items passed, 1335 s
    PASS  gatesim      24 of 24 items passed, 4220 s
    PASS  faults       5 of 5 items passed, 1197 s
    figures: ... cell_area_um2=1.0041e+06 power_mw=41.493 setup_slack_ns=0.11036 hold_slack_ns=0.039023 ...
    SIGNOFF PASS prescot_dsf-1v1: 31 passed; not applicable: rebuilt, levels, record

The own clock check gave a clk_core skew of 0.522 ns at slow, the latest
insertion 2.629 ns (bank 6 A_CLK) and the worst crossing 0.440 ns (clk_core to
clk_half). The scan shift check passed on chains of 942, 943, 942, 1012, 962,
943, 942 and 942 flops, and the four-state (18 of 18), divider, stamp-to-pin (8
cycles), floorplan and TopMetal2 checks passed. runs/signoff.csv holds this
build's figures.

The same ECO, run in one piece at 8 threads from 8_0 on another copy of record
25's build (as the release run makes it), gave the same figures at every stage
(8_1 to 8_5), but its final DEF is not byte-equal to this build's.

Tests
=====

The function sign-off of the fourth form (``--only
lock,design,bench,coverage,mutants,faults`` at 6 threads, on 45b9a77 before a
comment of the scheduler was reworded on an unchanged line count) passed all 6
checks: coverage 99.7% of lines and 99.7% of branches, mutants 28 of 30 and 17
of 20 control, faults 5 of 5. Four survivors are the ones that the review table
explains (0, 14, 105 and 108: slot 1's busy flag, a bank request enable without
reset, the MAP read channel and the drop pop). Survivor 111 (thread 1's
``map_read_done`` stuck at 0, so the token goes back only when the packet ends)
survives records 28 to 30 and is not analysed; it would delay the other port's
MAPs, and no limit of the bench caught it. The bench's runs took 41 s, against
57 s on the third form (the cause was not measured).

``make regress`` of that tree at seeds 1 to 30 (-O0, 2 jobs, 3,949 s): 357 of
360. Seeds 1 to 10 passed 120 of 120. The three misses are ``workload`` 11 and 12
(48 and 49 cycles per packet) and ``sync_long`` 27 (a gap of 67 cycles), all of
row S5. ``resets`` 24 and ``review_stamps`` 14 and 15 pass. The scheduler's own
monitor saw no data wait over 40 slots (``workload`` seed 29, at 150 ticks,
where D is 142).

Record 29's build of the third form, checked to the end
========================================================

The own checks and views that had not ended in record 29 were run on that build
(``make check-final-floorplan check-tm2 views check-views picture`` with the
files held old, 2 threads): the floorplan, pin and layer check, the TopMetal2
check, every view and every read-back with its fault test passed. The stamp
check of that tree passed in a run of its own, after its bench was built as
split C++ at -O0 (3.5 minutes, where the -Os build had not ended in 100).

Not run
=======

- The release run of the fourth form (``make signoff VERSION=1.1 RELEASE=1``
  from an empty build, about five hours on 8 threads).
- The 1.1 ECO at 8 threads from 8_0 in one piece: 8_0 to 8_2 ran at 6 threads,
  8_3 on at 8.
- Timing of the candidate throughput fixes, and a trace of the failures that
  came with them.
