===========================
Release 1.1 against 1.0
===========================

Release 1.1 is release 1.0 with one RTL change, made as a functional ECO on the
routed release database. The files in this folder replace the files of the same
name in rtl/ and tb/, which stay as released.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - change
   * - rtl/dsf_port_sched.sv
     - A wait count per channel (5 bits), the overdue class after SYNC, a second
       round-robin pointer for it and two flags that record the class of the pick
       on offer (specification, Credits and scheduling, Wait bound). The SYNC
       class takes only channels between frames, read from a new input.
   * - rtl/dsf_frame_engine.sv
     - Each thread's ``frame_open`` (a frame or MAP open on the channel) goes to
       its scheduler as well, and a thread is shown a pick only while it can
       accept it.
   * - tb/prescot_dsf_tb.sv
     - The release bench with a wait monitor at the pins against the bound, the
       derived limits that rested on every channel getting every eighth slot,
       a directed case made from ``review`` seed 6, the overdue turn order, a
       scan-mode run, a receiver that reads a MAP after a lost copy of the
       same pool entry as the newer copy, a MAP driver that takes a message
       as cut when a beat of it is taken while the ``rst_half_n`` pin is low, and
       ``map_rate``, which judges every packet of a saturated port under MAP
       traffic against the specification's Port throughput. A run can hold
       several tests (``+test=overdue_order,token_wait``), each from its own
       power-on, since the sign-off bench takes twelve runs at most.
   * - tb/scan_mode_run.svh
     - The scan-mode run of the bench, included by it.
   * - design.json
     - The 1.1 design: this folder's RTL and bench in place of the release's.

Why: in release 1.0 a data channel with credit and a stored frame had no bound
on its wait while MAPs kept arriving for other channels of its port. ``review``
at seed 6 failed on it (channel 7 stopped sending for 12,000 clk_core cycles),
which on a line card is a downstream channel that stalls for about 100 us under
MAP load. The review table (row S4) lists the earlier rules that failed and why
this one avoids them.

A channel inside a MAP is not eligible while the other thread holds the MAP
token. Its wait count first held in that case too, and then the channel had no
bound: both ports plan their packets in aligned slots, and the other port's MAP
reads can fall on every pick of this port (``resets`` seed 18, channel 1
passed over 28 times, 19 of them with the token away). The count now runs while
the token keeps the channel out, SYNC picks included, and an overdue channel is
offered whatever the token. Its thread accepts it once the other thread gives
the token back, when its MAP has been read or its packet ends.

A channel with a SYNC due and a frame or MAP open was first in the SYNC class
as well, as in release 1.0. Its SYNC-class picks only continued the frame and
aged nobody, so after one expiry the class could hold the port for about 70
picks (``review_stamps``, and ``workload`` at a SYNC interval of 1000 ticks
with long frames). Such a channel is now served in the class of its open frame
and joins the SYNC class once the frame ends, when its next packet starts with
the SYNC.

The frame thread loads a pick on its valid alone, so a refused pick of a
channel inside a MAP (the other thread took the token in the cycle after the
pick) was sent without the scheduler's accept. Its pointer, pending count and
wait counts did not move, and the same channel was offered again until its MAP
ended (``review_stamps`` seeds 14 and 15, 17 and 18 of 32 packets in a wait).
The engine now passes a pick to the thread only with the thread's own ready.

Only the scheduler's pick and the thread's view of it change. When no channel
is overdue and no channel with a frame open has a SYNC due, every pick is the
one that release 1.0 makes. Ports, registers, clocks, resets, the stamp
path and the memories are unchanged.

The overdue channels are rotated apart from the other classes, and the choice
between the two rotations is made last. Rotating all classes from a pointer
picked by the overdue turn put that selection ahead of the rotation, so the
copied cone in the layout ran 34 to 36 gates deep against 28 to 32 in release
1.0 and missed setup by 3.3 ns after repair. Both forms give the same next
state at every register and output. Yosys proved this on the two versions of
the file (equiv_make, equiv_simple and equiv_induct, 181 of 181 points proven,
with the internal candidate vector of the old form left out).
