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

Not run
=======

- The -O1 build of these trees. Every figure above comes from -O0 builds.
- Seeds 11 to 30 with the 1.1 bench. That bench is not in this record.
