================================================
Record 26: release 1.1 scheduler rule, bench runs
================================================

Release 1.0 gives a data channel with credit and a stored frame no bound on its
wait while MAPs keep arriving for other channels of its port. ``make regress``
failed at ``review`` seed 6 (channel 7 stopped sending for 12,000 clk_core
cycles), 69 of 70 on 85de67a. Release 1.1 changes only the port scheduler: a
wait count per channel and an overdue class after SYNC (the specification,
Credits and scheduling, Wait bound). This record holds the bench runs that chose
the rule's settings, on the release bench with the scheduler's own wait monitor
bound in (``make regress``), built by Verilator at -O0 (REGRESS_OPT=-O0), which
builds in about 2 minutes where -O1 took 31.

Rule settings
=============

Each line is one build of the seven runs at seeds 1 to 10 (70 runs).

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - rule
     - passed
     - failures
   * - count at 8, SYNC picks counted
     - 60 of 70
     - ``maps`` 1, 3, 5 to 8 and 10 (the MAP stream stalls with eight MAPs for
       channel 0), ``resets`` 2 and 3 (a channel gets no MAP within the derived
       limit), ``review`` 5 (a data frame reported lost)
   * - count at 8, SYNC picks not counted, MAP-only channels overdue only while
       their thread may open a MAP
     - 59 of 70
     - the same kinds, and ``maps`` 4 on the monitor's bound
   * - count at 8, SYNC picks not counted
     - 60 of 70
     - the same kinds
   * - count at 32, SYNC picks not counted
     - 68 of 70
     - ``review`` 6 (channel 7 stops sending again) and ``maps`` 5 (MAP stall)
   * - count at 16, SYNC picks not counted, MAP-only channels overdue only while
       their thread may open a MAP
     - 70 of 70
     - none; longest data wait 20 slots
   * - count at 16, SYNC picks not counted (the 1.1 RTL)
     - 70 of 70
     - none; longest data wait 20 slots (``resets`` seed 8, channel 8)

The failures at 8 fit this reading, which no trace has confirmed. With the count
at 8, every channel that MAPs pass over is soon overdue, so the
overdue class turns into a plain round robin, and a channel that takes most MAPs
(channel 0 in the first case of ``maps``) gets only its eighth of the slots. Its
MAP allowance grows by 23 bytes per packet of its own, so its MAPs drain too
slowly. Counted SYNC picks make this worse, since at a SYNC interval of 200
ticks SYNCs take 8 of every 12.8 slots of a port. At 32 the data channels wait
too long again. At 16 the MAP class keeps most slots under MAP load and no data
channel is passed over for more than 24 slots without SYNCs or 38 with them.

Both variants at 16 passed. The 1.1 RTL lets a channel whose only work is a MAP
become overdue at any time, because the bound M = D then follows from the same
steps. The other variant needed the bound counted in the slots in which the
thread may open a MAP, and its second pointer could pass such a channel in the
other slots, so no bound was derived for it.

The ``review`` seed 5 failure with the count at 8 was traced to the release
bench, not the RTL. The port sent the frame. A reset of the TS link
(``rst_quarter_n``) had lost an older, byte-identical copy of the same pool
frame, and the bench matched the received frame to that older copy. A second
fault of the bench's receiver followed in the same run: a packet that ended after
the reset pin fell used up the resynchronization meant for the first packet after
the reset. Release 1.0's scheduler can reach both cases in principle, although
none of its runs has drawn them. The release bench keeps both faults, and the
1.1 bench has the fix.

Seeds 11 to 30
==============

One build each, the seven runs at seeds 11 to 30 (140 runs), with the release
bench. For release 1.0 the wait monitor's bound was switched off, since release
1.0 has none.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - RTL
     - passed
     - failures
   * - release 1.0
     - 122 of 140
     - ``resets`` 11, 12, 14, 18, 19, 22, 28; ``maps`` 11, 12, 13, 16, 24, 27, 29, 30;
       ``review`` 20, 22, 23. Longest data wait 54 slots (``maps`` seed 23)
   * - release 1.1
     - 126 of 140
     - ``resets`` 11, 12, 14, 18, 19, 22, 28; ``maps`` 13, 16, 25, 27, 29; ``review``
       20, 23. Longest data wait 21 slots (``workload`` seed 11)

Thirteen failures are common to both releases and end at the same cycle with
the same message, so the 1.1 rule had not yet acted in them.

- ``resets`` 11, 14, 19, 22 and 28: a channel gets no MAP within the limit that
  the bench derives after a domain reset.
- ``resets`` 12 and ``review`` 23: a MAP frame differs from the one expected.
- ``resets`` 18 and ``review`` 20: a channel stops sending for 12,000 cycles after
  a reset.
- ``maps`` 13, 16, 27 and 29: the MAP stream stalls in the first case (16 MAPs, all
  for channel 0, with saturated data).

Only release 1.1 fails ``maps`` 25 (the same stall). Only release 1.0 fails
``maps`` 11, 12, 24 and 30 and ``review`` 22. None of the common failures has
been traced, and the seeds 11 to 30 are not part of ``make regress``.

The 1.1 bench
=============

The 1.1 bench (eco/tb) adds three things to the release bench. A wait monitor at
the pins counts, for each channel that the bench sees eligible with data or MAP
work, the packets of the other channels of its port until the channel's own
packet, and fails above D + 1 (the pick ahead of the port). The derived limits
that assumed a packet for every channel in every eighth slot now follow from D
and M. ``data_wait`` replays a directed case made from ``review`` seed 6
(tests/cases/data_wait, written by tests/cases/gen_data_wait.py), and
``scan_mode`` stops clk_core, toggles scan_clk and checks that the divided
clocks' outputs move only at its rising edges and that the chains flush on a
netlist (on the RTL there are none). It also has the two receiver fixes above.

``make regress`` on the 1.1 RTL and bench (-O0 build): 90 of 90 at seeds 1 to
10, longest wait seen by the scheduler's monitor 20 slots (``resets`` seed 8).
The directed case gives the same figures at every seed: longest data wait 17
slots at the pins (channel 3, limit 25), longest MAP wait 11 slots. That first
case also passed on release 1.0 with the 1.1 bench (longest wait 22 slots), so
it did not show the miss. In the committed case (baed5e2) the three MAPs from
cycle 5771 go to the channels of the two MAPs before them. On release 1.0 it
fails (``channel 13, eligible with data work since cycle 3841, was passed over
by 25 packets of other channels of its port, more than a wait of 25 slots
allows``), and on release 1.1 it passes with a longest data wait of 17 slots and
a longest MAP wait of 12 (-O0 builds, seed 1). The function sign-off below ran
on the first case, and ``make regress`` has not been run again on the second.

Function sign-off of 1.1
========================

``signoff run signoff/prescot_dsf_1v1.toml --only
lock,design,bench,coverage,mutants,faults -j 12`` on commit 1aae636:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        13 of 13 items passed, 588 s
            note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     8 of 8 items passed, 890 s
            note: lines: 99.9% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 917 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
    PASS  faults       2 of 2 items passed, 533 s
    SIGNOFF PARTIAL prescot_dsf-1v1 (not signed off): 6 passed

Mutant 24, which survived release 1.0's draw (scan_clk inverted at the clk_half
mux), is caught by ``scan_mode``, and a mutant of the scheduler's pick register
by ``data_wait``. The survivors are 0, 13, 105 and 108, as in earlier draws. No
mutant of this draw falls on the wait count or its compare, so the two fault
patches stand for them: the count stuck off while its channel is eligible, and
the compare one above the saturating limit. The bench fails on both.

The ECO stage
=============

``make eco`` ran step by step on a copy of record 25's build (6 threads). The
comparison of the 1.1 netlist with the release netlist, register by register,
found 6 of 25,730 points changed (``pick_channel[0..2]/D`` of both schedulers)
and 90 new registers (the wait counts, the overdue pointer and the two pick
flags of each port). ``make check-eco-compare-fault`` passes: on a release
netlist with one gate turned from NAND2 to NOR2 it reports that register's input
and nothing else.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - 8_1_patch
     - figure
   * - cells added (fill aside)
     - 2,074: 1,549 cone cells, 128 cut buffers, 90 flops, 63 clock, reset and
       scan-enable twins, 224 repair buffers, 20 diodes
   * - cells removed, resized, moved
     - 78 (the old pick logic), 0, 0
   * - nets rerouted
     - 2,452
   * - DRC, antennas
     - 0 after the sixth pass, 0
   * - scan chains
     - 942, 943, 942, 1032, 942, 943, 942, 942 (all 90 new flops in chain 3)
   * - run time
     - 2,962 s

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - setup at slow, func
     - WNS (ns)
     - TNS (ns)
   * - release 1.0, extracted
     - +0.153
     - 0
   * - 8_1_patch, extracted
     - -5.586
     - -46.0
   * - 8_2_setup, after repair on extracted wires
     - -3.331
     - -17.3

``8_2_setup`` rerouted 684 nets to DRC 0, then stopped in the antenna round with
DRT-0352 (input route guides are congested), so it wrote no database, and
nothing after it ran (hold and shift rounds, checks, final folder, GDS).

The release path to ``pick_channel[1]`` has 25 cells and +0.63 ns. The copied
1.1 cone has 34 to 36 logic levels against 28 to 32, because the choice of
round-robin start (``last_overdue`` or ``last``) is decided late and feeds all
eight index adders. The new cells were spread around the mean place of their
connections, which left connected cells 120 to 180 um apart with 0.11 to
0.15 pF on single-load nets, so the placement estimate (-1.66 ns after repair)
was far from the extracted figure. Three changes are open for the next attempt:
both rotations in parallel with the select at the end (31 to 35 levels in a
synthesis probe, not run through the ECO), a cut at nets that keep their
function in both netlists so that less logic is copied, and placement that
follows the connections. Chain 3 is about 10% longer than the others.

CI
==

A clean clone of fa25cc1 ran ``.ci/run`` with an empty HOME and passed in 1022 s
(model 3 s, own simulations 241 s, flow 568 s, function checks of 1.1 1021 s),
with the machine also running the ECO and bench work of this record.

Not run
=======

- The -O1 build of these trees for the rule settings. Those figures come from
  -O0 builds.
- Seeds 11 to 30 with the 1.1 bench.
- gatesim, and every check after it, on release 1.1: there is no 1.1 final
  database yet.
