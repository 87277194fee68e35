=====================
Design review results
=====================

The plan was checked against the requirements by working concrete cases through it
and recomputing its budgets. Each row below is a fault that could be shown, with the
case that fails, its severity, the fix taken into the specification (or the reason for
none) and the test or run that covers it. R rows come from the review of the plan, C
rows from a second reading of the plan, and S rows from writing the specification.

Testbench tests are named by their ``+test=`` argument: ``workload``,
``resets``, ``errors``, ``registers``, ``maps``, ``review`` and
``review_stamps``, and in release 1.1's bench also ``data_wait``,
``overdue_order``, ``token_wait``, ``sync_long``, ``map_rate`` and
``scan_mode``. A run holds one test, or several in turn
(``+test=overdue_order,token_wait``).

Review table
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - SYNC stamped as it enters staging. With 8 staged words on a saturated port, 71
       bytes (578 ns) are still ahead of the stamp, and even with staging empty stamp
       to pin is 20 to 23 clk_core cycles, over the bound of 18.
     - serious
     - The stamp stage holds payload word 3 until the port has taken word 2, then
       stamps, patches the CRC and releases words 3 and 4. ``ahead`` is a constant plus
       the step phase, independent of STAGE_DEPTH. Stamp to capture is 11 clk_core
       cycles (specification, SYNC stamping).
     - RTL assertion of stamp to pin at most 18 clk_core cycles; ``workload`` (saturated)
       and ``review`` (idle) hold every stamp within one tick
       (``sync_stamp_error_ticks``)
   * - R2
     - Credit counters cleared by ``rst_core_n``: channel 3 with 16 slots granted drops
       to 0, its modulator never sends another credit, and the channel and its SYNCs
       stop for good. Pulses during ``rst_quarter_n`` alone are lost as well.
     - serious
     - Counters live in the TS port, which ``rst_core_n`` does not reset.
       ``rst_quarter_n`` is the TS link reset, asserted with the modulators' receiver
       reset. A packet cut by a core reset is completed with 0xFF. Counters saturate
       at 31 with a CREDIT_ERR bit.
     - ``resets``: ``rst_core_n`` alone mid-traffic with every channel still sending
       after it, ``rst_quarter_n`` with the modelled modulator reset, 47 beats in
       every packet
   * - R3
     - Phase copy cleared by ``rst_core_n`` and released while clk_half is high: the
       copy is one edge off, a one-cycle pulse to the MAP table is missed, slots never
       free and ``map_ready`` stays low (1 in 2 for clk_half, 3 in 4 for clk_quarter).
     - serious
     - Every clk_core copy of the divider phase is cleared by ``rst_n`` alone, like the
       dividers.
     - ``resets``: ``rst_core_n`` released in each clk_core cycle of a clk_quarter
       period, MAP and register traffic checked after each
   * - R4
     - A 60-byte descriptor with a 1514-byte body into a channel with 56 free words:
       the packer wraps over unread words 40 to 173 before ``fwd_last`` shows the
       mismatch, and the framer sends the damage under a valid CRC.
     - serious
     - The packer writes at most the descriptor's word count and drops later beats up
       to ``fwd_last``. A mismatch discards the frame and counts DROP_LEN.
     - ``errors``: frames longer and shorter than their descriptor into a nearly full
       channel, committed frames checked intact
   * - R5
     - MAPs with mask 0xFFFF while channel 11 has no credits: no slot frees, and after
       eight MAPs (or 1 KB) ``map_ready`` stays low for the whole MAC domain.
     - serious
     - A MAP older than MAP_MAX_AGE is dropped and counted. Disabling a channel clears
       its bit in every slot.
     - ``maps``: one channel starved of credits while MAPs keep arriving, every other
       channel keeps receiving them
   * - R6
     - Divider written as a nonblocking toggle: in RTL the divided clock rises in the
       update region and captures new data where the netlist captures old, one cycle
       apart at every crossing.
     - minor
     - The divider wrapper raises the divided clocks before nonblocking updates.
       A zero-delay netlist still raises them after the clk_core updates, so
       each clk_core signal sampled by a divided register changes only between
       that clock's edges or passes through a crossing hold, and the divided
       domains leave ``rst_n`` one cycle later.
     - gate-level run of the testbench on the netlist, crossing checks in the
       testbench
   * - R7
     - SRAM input hold understated: A_ADDR needs 1.02 ns at 0.19 ns A_CLK slew and
       1.38 ns at 0.6 ns, A_DIN up to 1.25 ns, against 1.05 ns planned; the clk_core
       to ``u_map`` paths add 0.5 ns of domain skew (1.93 ns at slow).
     - minor
     - Hold budgeted from Liberty at the delivered A_CLK slew (0.2 ns or less) plus
       each path's skew; launch registers placed away or delayed.
     - sign-off hold at slow and fast; the project's clock slew measurement at every
       SRAM clock pin
   * - R8
     - Capture flops are scan flops (0.3 ns setup at slow) and clock branches carry 5%
       derate, so the SRAM read margin is 0.6 ns, not 0.8 ns.
     - minor
     - Budget corrected to 0.6 ns, DOUT straight into the capture flop.
     - routed slow-corner timing of the bank read paths, recorded in runs/
   * - R9
     - The plan gave "no room for a path through" as the reason for registered
       outputs, but the ``map_`` (6.5 + 6.5 of 16.276 ns) and TS (14.6 + 13.0 of
       32.552 ns) pairs do leave room.
     - minor
     - Reason restated: only the ``fwd_`` and AXI pairs leave none, and registers keep
       every budget independent of the logic inside.
     - sign-off port budgets
   * - R10
     - Frame A (64 bytes) ends and frame B (60 bytes, k = 4) on the same bank completes
       its first word next cycle while the bank is read on the other parity: each
       word waits two cycles, and a run of 60-byte frames (8 words in 15 beats) builds
       a backlog.
     - minor
     - Two-entry write queue that takes ``fwd_ready`` low when full; commit only when
       the last word has landed.
     - ``review``: back-to-back frames on both channels of one bank while it is read
   * - R11
     - MAPs stored as they arrive: a 44-byte MAP is 5.5 words, which a whole-word CRC
       engine cannot finish, so every MAP with an even element count carries a wrong
       CRC.
     - serious
     - MAPs are stored behind (-L) mod 8 zero bytes and use the pad-byte start states.
     - ``maps``: MAPs of every L mod 8 spliced and their CRC checked against the model
   * - C1
     - An 800-byte MAP is spliced on channel 3, credits run out after two packets, the
       MAP ages out and its space takes a new MAP. When credits return the channel
       resumes at its saved offset inside the new MAP and sends a mixture under a valid
       CRC. Disabling and enabling the channel mid-splice does the same.
     - serious
     - A slot with an open splice is freed only after the engine has aborted the
       splice and acknowledged. The aborted message ends with 0xFF and is never
       resumed. MAP_ABORT counts it.
     - ``maps``: the case as stated, and the disable variant, with MAP_ABORT checked
   * - C2
     - Channel 3 has one credit, the scheduler picks it and the count drops to 0 before
       any word of the packet is staged. ``rst_core_n`` alone then loses the pick,
       the count stays 0, and the channel is never scheduled again. With more credits
       each such reset loses one, so a short test passes.
     - serious
     - The TS port spends the credit at beat 0. The scheduler subtracts its own picks
       not yet started and clears them with the clk_core reset.
     - ``resets``: the one-credit case, repeated, with credits conserved afterwards
   * - C3
     - ``rst_quarter_n`` falling just before a clk_core edge clears the staging read
       pointer and credit counts inside the setup window of clk_core flops that read
       them without synchronizers, leaving a false full, empty or credit state.
       ``rst_core_n`` does the same at ``fwd_ready``. Neither STA nor RTL simulation
       shows it.
     - serious
     - Assertion and release of every domain reset pass through a synchronizer in the
       domain's own clock and a register, so the reset is a clocked, timed change.
       Only ``rst_n`` clears asynchronously. The minimum lengths include the added
       cycles.
     - structure of ``dsf_clock_reset``; sign-off crossing check; ``resets`` at random
       assertion times
   * - C4
     - With writes taking every other access, a 64-bit MAP word takes eight clk_core
       cycles. An 800-byte MAP needs 24 words in packet 2, 192 cycles against 188, and
       a MAP after a SYNC starts with staging empty, so the port gets a gap inside its
       47 beats.
     - serious
     - Splice reads have priority over MAP writes (``map_ready`` low as needed), so
       reads run at twice the drain rate and writes still get more than half the
       accesses.
     - ``maps``: 800-byte MAPs with MAP writes offered all the time, and a MAP right
       after a SYNC; port assertion against an empty stage mid-packet;
       ``ts_cycles_per_packet`` in ``workload``
   * - C5
     - The TS port leaves reset about two clk_quarter cycles after the modulators,
       whose credits in those cycles are lost; the port holds 0 credits and the
       channel hangs. The same after ``rst_n``. A modulator model that waits passes.
     - serious
     - Registered ``tsN_credit_ready`` per port, high once the counters count.
       Modulators send credits only while it is high and advertise again after it
       rises.
     - ``resets``: modulator model sending in the first cycle of ``tsN_credit_ready``
       after ``rst_quarter_n`` and after ``rst_n``
   * - C6
     - ``rst_half_n`` alone after 10 beats of a 100-beat MAP while the source holds
       beat 11: after the release beat 11 is read as a header. A length of 3000 keeps
       ``map_ready`` low for good; a plausible one sends the rest of the old message
       to arbitrary channels.
     - serious
     - An in-message flag cleared only by ``rst_n``. After ``rst_half_n`` the beats up
       to ``map_last`` are dropped. A MAP whose L is out of range or disagrees with its
       beats is dropped and counted in MAP_DROP_BAD.
     - ``resets``: the case as stated; ``errors``: MAPs with bad headers and with
       beats disagreeing with L
   * - S1
     - ``rst_core_n`` alone in the middle of a ``fwd_`` frame while the forwarding
       engine keeps running: after the release the frame's next beat is taken as a
       first beat with whatever ``fwd_desc`` shows, and if that length matches the
       tail, a wrong frame goes out under a valid CRC.
     - serious
     - Ingress in-frame flag cleared only by ``rst_n``, as for the MAP stream. After
       the release the beats up to ``fwd_last`` are dropped, uncounted. Done in
       ``dsf_ingress``.
     - ``resets``: ``rst_core_n`` alone inside a frame with ``fwd_desc`` changing on
       every beat
   * - S2
     - The downstream service EH was written as EH_TYPE 7 (EH byte 0x71). A DOCSIS 3.0
       modem reads type 7 as the upstream privacy element BP_UP2 and misparses every
       frame with a service EH.
     - serious
     - EH_TYPE 8, EH byte 0x81, as in the DOCSIS 3.0 MAC and Upper Layer Protocols
       Interface Specification. Done in the package constant ``EH_DS_SERVICE``.
     - model unit test of the EH bytes; ``workload`` frames with a service EH checked
       against the model
   * - S3
     - ``rst_quarter_n`` in saturated traffic while the stamp stage holds word 0 of the
       next packet, waiting for room in staging: the word is written after the port's
       release, words 1 and 2 follow, and the port starts a packet for which its
       modulator, reset with it, gave no credit.
     - serious
     - No word accepted from the engine before the port's release may start a packet
       after it (specification, Resets). The stamp stage drops every word, and the word
       it holds, while its port is in reset.
     - ``resets``: ``rst_quarter_n`` alone in saturated traffic, every packet checked
       against the modulators' credits; ``dsf_ts_port`` assertion of a credit at
       every packet start
   * - S4
     - Release 1.0, ``review`` seed 6: channel 7 has credit and stored frames but is not
       picked for 26 packet slots while channels with MAPs and saved credits go first,
       and stops sending for 12,000 cycles. The shared round-robin pointer gives a data
       channel no bound on its wait while MAPs keep arriving for other channels.
     - serious
     - Release 1.1 gives each channel a wait count and an overdue class after SYNC
       (specification, Credits and scheduling, Wait bound: D = 24 slots without
       SYNCs, 38 with them). Three earlier rules failed. A separate data pointer and a
       data turn after each MAP pick changed every data pick, and the second halved
       the MAP class's slots under load, so MAP limits broke. The wait count changes
       no pick until a channel has been passed over 16 times, and then takes one slot
       for it. A data pointer moved only by data picks starved channel 0's MAPs
       (``maps`` seed 8). The wait count covers MAP work as well, so a MAP channel
       passed over 16 times is overdue too. A channel inside a MAP that the token
       keeps out ages with every pick and is picked once overdue, whatever the
       token, since its count first held and left it without a bound. The SYNC
       class holds only channels between frames, so every SYNC pick sends a SYNC
       and the picks that age nobody are bounded by the SYNC timer's expiries
       (D = 24 + 7E). With every sync-due channel in the class, a channel with a
       frame open took SYNC-class picks that only continued the frame, and after
       one expiry the class could hold the port for about 70 picks. A thread
       loads only the picks that it accepts, since a pick refused for the token
       and loaded all the same sent packets that no wait count saw.
     - 1.1 bench: wait monitor at the pins against D and M in every run, a directed
       case made from ``review`` seed 6, the overdue order on both ports, a channel
       kept out by the token (``token_wait``), long frames at a SYNC interval of
       1000 ticks (``sync_long``); ``make regress`` with the scheduler's own wait
       monitor against the same bound
   * - S5
     - Release 1.0's frame thread has about 44 clk_core cycles at a packet boundary
       to load its pick, plan and stage three words, since with four staging words
       it loads 140 cycles after the previous start. A continuation packet whose
       frame ends early and which opens a MAP in its plan needs 46 to 52, so the
       port starts one or two clk_quarter cycles late. A packet that starts with a
       MAP was also seen one cycle late (``map_rate +phase=16``, seed 2, on
       release 1.1; not traced). ``workload`` then gives 48 or
       49 cycles per packet on release 1.0 at a SYNC interval of 0 (seeds 1, 2 and
       11) and on release 1.1 at the bench's 150 ticks (seeds 11 and 12), where the
       SYNC class no longer takes every pick. A pick whose only work is a MAP also
       idles its port when the other thread takes the free token before this
       thread plans (``sync_long`` seed 27, a gap of 67 cycles). Release 1.0's thread
       also loads a pick of a channel inside a MAP that it refused for the token,
       and that packet can only continue the MAP, so its port can idle for up to
       the rest of the other port's MAP packet (a packet of 90 cycles in
       ``map_rate +phase=6 +no_wait_limits``, seed 1, on release 1.0's RTL).
       Release 1.1 loads only the picks that a thread accepts (row S4), and its
       ``map_rate`` run judges every packet against 47 cycles, 48 or 49 for a
       packet that starts a MAP, in two rounds with port 1 at two offsets.
     - minor
     - None in release 1.1, whose change stays with the scheduling rule. A fifth
       staging word and a turn kept for the thread that accepted a MAP-only pick
       gave 47 in every ``workload`` run tried on the third form (seeds 1 to 30)
       and closed the ``sync_long`` gap, in a copy of the bench without the pick
       refusal of row S4. They change the staging crossing in the layout and need
       their own derivation in the specification (Staging depth, Frame engine
       rate) and their own release.
     - open: ``workload`` seeds 11 and 12 and ``sync_long`` seed 27 of the 1.1
       bench, listed as misses

Where the plan and the requirements disagree
============================================

The requirements rule in each case below, and the specification follows them.

- R9. The plan's reason for registered outputs was wrong for the ``map_`` and TS
  pairs. The requirements only ask for the budgets, so the specification keeps the
  registered outputs and gives the restated reason.
- ``ts0_credit_ready`` and ``ts1_credit_ready`` are not in the port list of the
  requirements or the plan. They are added (C5) because the requirements ask that no
  port accept a transfer while the logic behind it is in reset, and a credit pulse is
  otherwise accepted blindly. They are clk_quarter outputs with the 14.6 ns budget of
  the other TS outputs.
- The plan lists the domain resets as asynchronous with a synchronized release. The
  requirements ask that a reset of one domain alone have a stated effect on the
  others, which an unsynchronized assertion cannot guarantee (C3). Both edges are now
  synchronized.
- The plan has the scheduler return one consume pulse per packet to the credit
  counters. The credit is now spent by the TS port at beat 0 (C2), to keep the
  requirement that ``rst_core_n`` alone keeps the credits.
- The plan estimates stamp to pin at 12 to 16 clk_core cycles. The derivation gives 7
  cycles from the timestamp sample to the launch of the first timestamp byte and 11
  to the modulator's capture edge, inside the required bound of 18.

Test status
===========

The bench runs on the RTL of commit e743032 (the frame engine's MAP allowance and
owed turns), seeds 1 to 10 under Verilator. design.json runs seed 1, and every run
passes there. The table is for the bench of this commit, which adds four cases to
the end of ``maps``: a MAP abort swept over 40 offsets from the credit pulse that
picks a channel with only a short MAP, ``rst_half_n`` on a two-packet MAP that waits
without credit (it must never resume), 300 short frames admitted beside releases
of their channel, and one more frame for every channel before the drain after the
``rst_half_n`` aborts. The scan-mode bench (outputs move only on rising
``scan_clk``) passes.

=================  ==========  =====================================================
run                result      covers
=================  ==========  =====================================================
``workload``       10 of 10    R1 (saturated), throughput, C4 load
``registers``      10 of 10    register map, counters, AXI ordering
``errors``         10 of 10    R4, hold-off and drop, reserved bits, credit saturation
``maps``           10 of 10    R5, R11, bad MAP headers, MAPs cut by ``rst_half_n``
``review_stamps``  10 of 10    C4, C5, C6, R1 (saturated and idle)
``review``         9 of 10     C1, C2 and C3. Seed 6 fails in the C3 case: channel 7
                               is not picked for 26 packet slots of its port while
                               channels with MAPs and saved credits go first
``resets``         10 of 10    R2, R3, MAPs of every channel within the derived limit
=================  ==========  =====================================================

The limits of the MAP and data checks in ``resets`` and ``review`` are derived in
the bench from the load that each run offers and from the packet rules. The
``resets`` run offers MAPs about five times faster than the rules can send them,
so a fixed limit measured the offered load rather than the design.

The miss of ``review`` seed 6 is a weakness of the port scheduler: one round-robin
pointer serves the SYNC, MAP and data classes, and the MAP class goes first, so
after a run of MAP picks the data turn restarts near the MAP channels. The
specification promises a round robin inside each class, not a bound on a data
channel's wait while MAPs keep arriving on other channels. A separate data pointer
and a data turn after each MAP pick were tried. Both broke other seeds of ``maps``,
``resets`` or ``review``. A data pointer moved only by data picks was tried again
on the current engine: it passes ``review`` seed 6, but ``maps`` seed 8 under
Verilator and seed 1 on the Yosys reading then hold ``map_ready`` low with eight MAPs
waiting for channel 0. The shared pointer stays, and the miss is listed.
``make regress`` runs the seven runs at seeds 1 to 10 under Verilator with a
monitor of each data channel's wait bound into the bench, and fails on this miss.
The monitor's longest wait is 37 packet slots (``maps`` seed 5, which passes its
derived limits), and the specification (Credits and scheduling) now states that the
wait has no bound while MAPs keep arriving.

Release 1.1 answers this miss with the wait count of row S4. Its bench (the
release bench with a wait monitor at the pins, the limits derived again from
the wait bound, a directed case made from ``review`` seed 6 and a scan-mode
run) passes 90 of 90 runs at seeds 1 to 10, and the scheduler's own monitor
saw no wait over 20 slots. With the overdue rotation apart from the others, a
mutant of its offset survived those runs, and the ``overdue_order`` test now
checks at the pins that three channels overdue in one slot go in the order of
the overdue pointer (record 27). The failures at seeds 11 to 30 were traced
(record 28). Four causes lay in the bench. The fifth was a gap in the rule: a
channel inside a MAP was not eligible while the other thread held the MAP
token, and its wait count held, so the other port's MAP reads could pass it
over without bound (``resets`` seed 18). The rule was mended and the
``token_wait`` test checks it. Counting channels inside a MAP at the pins,
``review_stamps`` then showed waits of 40 slots on both forms of the rule. The
trace (record 29) found a second gap. Every sync-due channel was in the SYNC
class, also with a frame or MAP open, and such a pick only continued the frame
and aged nobody, so the class could hold the port long after an expiry and the
derivation's count of SYNC picks did not hold. The same gap made a data
channel outside any MAP wait 40 slots at SYNC intervals of 600 to 2000 ticks
with long frames. The SYNC class now holds only channels between frames, and
the bound is derived from the SYNC timer's expiries (specification, Wait
bound). At the bench's intervals of 40 and 70 ticks the SYNCs alone can fill a
port, and no bound holds.

Seeds 11 to 30 of that form failed six runs, traced in record 30. In
``review_stamps`` seeds 14 and 15, 17 and 18 of the 32 packets that passed a
waiting channel were no picks at all. A pick of a channel inside a MAP, made in
the one cycle in which the token was free, was refused when the other thread
took the token, and the release's thread loaded it all the same, since it
leaves its idle state on the pick's valid alone. The scheduler saw no accept,
so no wait count moved and the same channel was offered again until its MAP
ended. The engine now shows a thread a pick only with the thread's ready. In
``resets`` seed 24 the bench's MAP driver started a message in the cycles
between the ``rst_half_n`` pin and the domain reset and still expected it,
which the design rightly dropped. The driver now takes such a message as cut,
as the ``fwd_`` driver already did for ``rst_core_n``. The throughput misses
are listed under row S5.

Earlier failures that are closed:

- A MAP cancelled by ``rst_half_n`` in the step in which the open frame ended left
  its length in the next data header (``review`` seed 1).
- The MAP turn was kept per engine thread, not per channel, so one channel's MAPs
  could wait past the derived limit (``resets`` seeds 1 and 3). Each channel now has
  a MAP allowance while data waits and an owed MAP turn after a deferral.
- A channel's data stopped while MAPs kept arriving (``review`` seeds 1 and 5).
- A MAP cut by ``rst_half_n`` in the step of its channel's context save was saved
  as still open and resumed on the next packet (``maps`` seed 2, caught by the
  splice's word-request assertion).
- A SYNC packet waited for the MAP token, so one port took 51 clk_quarter cycles
  for a packet (``workload`` seed 10).
- Bench faults: a newer MAP matched to its copy from before ``rst_half_n``, a
  packet cut at word 0 by ``rst_core_n`` read as a pointer field of 255, and a frame
  start behind a MAP tail that an abort cut in the same packet.

The last of those cases cures a bench fault. A channel whose last packet carries
a MAP cut by ``rst_half_n`` sends the rest as stuffing and never resumes the MAP,
so with no further work no packet follows and the receiver model kept the cut MAP
open until the drain timed out (``maps`` seed 4 on the Yosys reading, and seed 5 in
an earlier variant of the bench). The extra frame's pointer field closes the cut
MAP, which is then checked as a prefix of its expected MAP.

A case in ``maps`` sends a MAP within 16 cycles of a packet start of its channel,
16 times on each of channels 3 and 12, and requires at least one of those packets
to stop its data frames (seeds 1 to 5 stop 2 to 6). The engine builds a packet
ahead of the port, so a MAP can land after the packet's last frame decision, and
about one seed in a hundred may find no stopped packet on a correct design. While
this case was written, it once ran ahead of the ``rst_half_n`` abort section, and
``maps`` seed 5 then stalled after the aborts. That was the receiver fault above
(channel 5's last packet ended in a cut MAP), and that variant passes seeds 2 to 5
with the extra frames.

The ``resets`` run used to fail on the RTL as Yosys reads it and on both
netlists: one MAP of channel 15 was still waiting at the derived limit after
``rst_core_n``. The divider registers are written with blocking assignments on
purpose (R6), so under Verilator the clk_half and clk_quarter registers sample
clk_core data from before the edge, as the balanced trees do in silicon. The
Yosys reading and the zero-delay netlists raise the divided clocks only after the
clk_core flops have changed, so they sampled the new data. The two ports' packet
slots then lined up one clk_core cycle apart, and the MAP token, which runs near
its limit under this load, went three times to a thread that held a SYNC packet
for it, ahead of the other thread's owed MAP turn for channel 15.

The fix is in the crossings, not in the token rule. Every clk_core signal that a
divided register samples now either changes only at edges on which that clock
does not rise, or passes through a crossing hold, and the divided domains leave
``rst_n`` one clk_core cycle later (specification, Clocks). The port traces of the seven
runs at seeds 1 to 10 (70 runs) are identical, cycle for cycle, between the RTL
under Verilator, the same RTL with a nonblocking divider, and the RTL as Yosys
reads it, and the RTL traces are those of the previous RTL. The holds add 74
flops and synthesis gives 42,858 standard cells (42,614 before).

The token's fairness still depends on the ports' slot alignment, which silicon
fixes, so it stays a listed weakness. In the other alignment the SYNC-wait rule
and the owed-turn rule of the MAP stream conflict whenever both threads are owed.
Ten variants of those rules were tried before the crossing fix (a waiting SYNC
packet yielding to an owed turn in four forms, an override allowed once in a row,
a planning wait for a channel deferred while owed, stuffing a SYNC packet after
the SYNC when it defers an owed MAP, scheduler priority for such a channel with
the other thread barred, and combinations). Each lost ``review_stamps`` at
saturated ports, dropped ``workload`` to 48 cycles a packet, stalled the MAP
stream, or passed ``resets`` in one ordering and failed it in the other.

Mutants are now drawn on the project's run list. Record 19 caught 26 of 30
and 18 of 20 control mutants, and record 21, with the case below, 28 of 30
and 18 of 20. A case at the end of ``maps`` now saturates every
channel of both ports with data and sends eight short MAPs to all 16 channels:
each port must start 64 MAPs, and neither may run more than one message (eight
starts) ahead of the other, since the ports take turns at the token. It catches
thread 1 always counted as the token's last holder, which let one port run 12
starts ahead. Four survivors remain, and none can be seen at the pins:

- a bank port's request enable without its reset, whose extra read nothing
  captures;
- the MAP read channel loaded in every cycle, which the splice reads only with
  a valid;
- slot 1's busy flag toward the MAP table stuck at 0. The splice stops serving
  a freeing slot's words one clk_core cycle after the slot is marked and aborts
  a cycle later, while even the mutated table frees the slot no earlier than
  the next clk_half edge and reuses its space later still. A scratch variant of
  ``review`` that aborts a splice with the MAP in each of the eight slots in
  turn ran to the same cycle with and without the mutant;
- the descriptor drop pop's condition inverted. A refused pop is then retried,
  popped and parked, so the frame opens the channel's next packet as the
  dropped descriptor would have.

Coverage of record 21 showed that the third entry of the packer's write queue
(R10) was never loaded: a word is pushed at most every other cycle and the head
waits at most one cycle for its bank, so two entries serve. The queue now has
two entries and no coverage exclusion, and a bench assertion holds in every
run that no word is pushed into a full queue that issues nothing.

R7 is covered by sign-off hold at every corner, and the own clock check now
holds the slew at every SRAM clock pin to 0.2 ns, the A_CLK slew at which the
hold budget was set. Record 18 had 323 and 280 ps on banks 2 and 6 and record
19 had 257 ps on bank 2 (the check reads 0.232 ns there with its own
extraction), each on a long wire from a delay buffer beside another bank. The
clock round now buffers SRAM clock pins far from their driver, and in record 20
every SRAM clock pin sees at most 42.5 ps at the slow corner (sign-off's
parasitics). In record 21, a clean-checkout run of that flow, the own check
reads at most 0.041 ns at slow.
