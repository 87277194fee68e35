==========================================================
Record 28: the MAP token leaves the 1.1 wait bound open
==========================================================

Record 27 closed timing on the 1.1 ECO and left the release run to be made.
This record traces the bench failures at seeds 11 to 30, which show that the
1.1 rule gives no bound to a channel inside a MAP while the other thread holds
the MAP token. The rule is mended in the RTL and the specification, with a
directed bench run that fails on the old rule. Its first ECO misses setup by
0.38 ns, so release 1.1 is not released. The release run of the earlier 1.1
RTL (e8ea0c4) was made as planned and is recorded as a run of the release
procedure.

Seeds 11 to 30
==============

The seven older runs at seeds 11 to 30 on the 1.1 RTL and bench of e8ea0c4
(-O0 builds) passed 131 of 140. The failures come from five causes.

.. list-table::
   :header-rows: 1
   :widths: 22 14 44 20

   * - runs and seeds
     - fault in
     - cause
     - fix
   * - ``resets`` 12, 14, ``review`` 23
     - bench
     - A reset loses a MAP, and the next MAP on the channel comes from the same
       pool entry. The receiver matched it to the lost, optional entry and then
       failed on the next MAP.
     - the data frames' twin rule, applied to MAPs
   * - ``maps`` 13, 16, 25, 27, 29
     - bench
     - The first case waited a fixed 20,000 cycles for 16 MAPs to channel 0. With
       owed channels on both ports the MAP turns alternate, and channel 0 can
       defer its MAP for eight packets in a row.
     - the limit derived from the deliveries outstanding
   * - ``resets`` 18
     - specification and RTL
     - A channel inside a MAP is not eligible while the other thread holds the
       token, and its wait count held meanwhile. Port 1 took the token about 30
       cycles before each pick of port 0, so channel 1 was passed over 28 times,
       19 of them with the token away, although it had credit and data.
     - the rule below
   * - ``resets`` 18
     - bench
     - ``check_all_sending`` assumed a SYNC packet every 16 slots, which a channel
       whose SYNC falls due inside a MAP does not get.
     - 2D slots (76)
   * - ``maps`` 16 (once the first case passed)
     - bench
     - The MAP-stop trials sent every MAP within 16 cycles of a sop, which with
       the feeder's frame lengths always fell behind the packet's last frame
       decision.
     - MAPs sent at random points of the slot

The release bench still fails ``resets`` 11, 19, 22, 28 and ``review`` 20,
whose limits assumed a packet of every channel in every eighth slot. The 1.1
bench already derives them from the wait bound.

The token rule
==============

The wait count of a channel now runs while the token keeps it out of a pick,
and SYNC picks count too, because the channel misses its own SYNC turn. Once
overdue, the channel is picked whatever the token, and its thread waits for
the token, which the other thread gives back once its MAP has been read or its
packet ends. The derivation of D in the specification (Credits and scheduling,
Wait bound) covers the case.

The new bench run ``token_wait`` leaves a port-0 channel 21 bytes inside a
194-byte MAP and then splices an 820-byte MAP on all port-1 channels, so that
port 1 holds the token for about 32 slots. The channel then gets credit and
saturated data.

.. list-table:: ``token_wait``, -O0 builds
   :header-rows: 1
   :widths: 40 20 40

   * - RTL
     - seeds 1 to 30
     - longest wait
   * - e8ea0c4
     - 30 fail
     - passed over by 25 packets (limit 25)
   * - this record
     - 30 pass
     - sent after exactly 16 packets
   * - this record with tests/faults/token_wait_revert.patch
     - 10 of 10 fail (seeds 1 to 10)
     - as e8ea0c4

The fault patch is a ``[[fault]]`` of the 1.1 configuration.

The pin monitor and ``review_stamps``
=====================================

The pin-level wait monitor left out a channel whose last packet ended inside a
MAP. Counting those channels too, seeds 1 to 10 of the bench's ten runs gave 92
of 100 on this record's RTL: ``review_stamps`` failed at seeds 1, 2, 4, 5, 6, 9
and 10 and ``resets`` at seed 3, each with a channel passed over by 39 packets
(a limit of 39 slots with SYNCs). The RTL of e8ea0c4 fails ``review_stamps`` at
8 of 10 seeds with the same monitor, five of them at the same cycle, so the
token rule does not act there. In ``review_stamps`` seed 2 the scheduler's
own monitor saw no wait over 7 slots, since it counts only eligible channels.
The cause is not found. The monitor therefore counts channels inside a MAP only with
``+wait_inside_map``, which ``make regress`` gives to every run and
``token_wait`` sets for itself, and the sign-off bench keeps the rule of record
27.

Function sign-off
=================

``signoff run signoff/prescot_dsf_1v1.toml --only
lock,design,bench,coverage,mutants,faults -j 5`` on a clone of 9fedc53's tree
(42 minutes):

::

    PASS  lock         1 of 1 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
            note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     8 of 8 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    PASS  faults       4 of 4 items passed
    SIGNOFF PARTIAL prescot_dsf-1v1 (not signed off): 6 passed

Coverage was 99.87% of lines and 99.86% of branches. The mutants caught were
26 of 30 and 17 of 20 control (record 27: 27 and 18, on another draw, since
the draw follows the RTL). The survivors are 0, 13, 15 and 30, and 105, 108
and 111 of the control set. A run of the same checks on the tree before the
``overdue_order`` change gave the same verdicts and figures.

Survivor 30 inverts bit 2 of one offset constant in thread 1's overdue
rotation. ``overdue_order`` now runs on both ports, but its turns start only 1
and 2 channels past the pointer, so a mutant of any other offset goes unseen.
An extension with one overdue channel at each other distance caught emulated
mutants of offsets 3 and 7 (3 of 3 seeds each), but failed on the clean RTL at
7 of 10 seeds (a target channel sent no packet within 8,000 cycles). The cause
was not traced, and the extension is not kept.

``make regress`` (eleven runs at seeds 1 to 10, with ``+wait_inside_map``,
-O0 build) passed 102 of 110. The eight failures are the ``review_stamps`` and
``resets`` runs above, and ``token_wait`` passed at every seed. The longest
wait seen by the scheduler's own monitor was 20 slots (``resets`` seed 5).

``overdue_order`` ran its case on one port drawn by the seed. Since each port
has its own scheduler, it now takes both ports in turn. It passed at seeds 1
to 10, and with tests/faults/overdue_rotation.patch it failed at each of
them.

ECO of the new rule
===================

On a copy of record 25's build, at 8 threads. The 1.0 database and the
extraction of its last round were carried from record 27's build.

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - stage
     - result
     - time
   * - 8_0
     - 8 changed registers (``pick_channel[0..2]`` and ``pick_valid`` of both
       schedulers), 90 new registers; 903 cells copied, 196 cuts at release
       nets; patched netlist equal at 26,000 points
     - 584 s
   * - 8_1_patch
     - 1,420 cells added, 43 removed, none resized or moved, 1,799 nets
       rerouted; setup at slow -0.967 ns placed and repaired on estimated wires
       (a release path, as in record 27)
     - 2,492 s
   * - 8_2_setup
     - -0.397 ns on extracted wires (``pick_channel[1]`` of thread 1, five
       endpoints); the repair stopped at RSZ-0074 (no tree from the global
       routes of a net that the round had rebuffered)
     - 97 s
   * - 8_2_setup, repair by sizing and cloning (``-skip_buffering``)
     - -0.384 ns; 7 cells resized and 18 moved, all of them the patch's, 66
       nets rerouted
     - 1,161 s

Record 27's RTL reached -0.118 ns at this point, so the new rule adds about
0.28 ns to the pick path. The sizing-only trial is not kept in the script.

The hold rounds found +0.039 ns at fast in func and shift, with nothing to
repair. The last check (8_5) gives setup -0.380 ns at slow, a worst SRAM input
slew of 0.468 ns and no other electrical miss, and the stage stops there, so
there is no final database of the new rule. The worst path starts at thread
0's ``step`` register, crosses the release net ``_27088_`` (a ``nor2_1``
driving 0.12 pF, 1.42 ns, locked like every release cell) and then 20 gates of
the patch to ``pick_channel[1]`` of thread 1:

::

    6    0.12    1.51    1.42    6.32 ^ _60802_/Y (sg13g2_nor2_1)
    ...
    1    0.00    0.10    0.16   10.10 ^ eco_cell_424/Y (sg13g2_a21oi_1)
                                 10.11   data arrival time
                                  9.73   data required time
                                 -0.38   slack (VIOLATED)

The release procedure on e8ea0c4
================================

A clean clone of e8ea0c4 ran ``make signoff VERSION=1.1 RELEASE=1 THREADS=8``
from an empty build, with the project's lock folder beside the clone. The run
was started before the token gap was found, and is kept as a run of the
release procedure on the first form of the rule. It is not a release, since
that rule leaves a channel inside a MAP without a bound.

- Release 1.0 was rebuilt equal to record 25: the synthesis netlist, the
  5_6_clock and 5_7_electrical databases, the final netlist and the final DEF
  are equal byte for byte. The flow stages to 5_7_electrical took 10,805 s,
  and the ECO stages with their final database 4,908 s.
- The ECO stage gave record 27's figures. Its report (8_5_report.tsv), the
  final netlist and the final DEF are equal byte for byte to those of record
  27's rerun: 1,268 cells added, 36 removed, setup +0.038 ns at slow and hold
  +0.039 ns at fast.

Its sign-off run, with the release bars, gave SIGNOFF PASS:

::

    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 36 changes
            note: clock_tree: frozen.except allows 105 changes
    PASS  bench        14 of 14 items passed
            note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS prescot_dsf-1v1: 32 passed; not applicable: rebuilt, levels

``record`` compared the figures with runs/signoff.csv (record 27's rows) and
found every one within its bar. The own checks and the views ran beside it.
When this record was written, the clock, scan and four-state checks had
passed and the stamp check, the views, their read-backs and the picture were
still running, so their verdicts are not part of this record.

Density
=======

The kit's density deck (``run_drc.py --density_only``, 2 threads, 1,236 s) on
record 25's GDS:

========== ======= ========
layer      density limit
========== ======= ========
Activ      32.74%  35 to 55%
GatPoly    22.74%  15% or more
Metal1     27.81%  35 to 60%
Metal2     18.89%  35 to 60%
Metal3     24.02%  35 to 60%
Metal4     19.09%  35 to 60%
Metal5     12.13%  35 to 60%
TopMetal1   5.74%  25 to 70%
TopMetal2   0.00%  25 to 70%
========== ======= ========

The block has no fill. Fill is left to the chip, whose TopMetal2 the block
leaves empty.

Open
====

- The ECO of the new rule misses setup at slow by 0.38 ns on the schedulers'
  pick paths. No second attempt was made.
- ``review_stamps`` and ``resets`` fail the pin monitor with channels inside a
  MAP counted, on both forms of the rule, and the cause is not traced.
- Release 1.1 is not released, and release 1.0 stays the current release.
- Not run on this record's RTL: gatesim, equivalence and any layout check
  after 8_2.
