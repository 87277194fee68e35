=======================================
Record 27: release 1.1 ECO closes timing
=======================================

Record 26 left the functional ECO of release 1.1 at -3.331 ns of setup at slow
after its first repair round, with no final database. This record holds the
fourth attempt at the ECO stage, which closes setup, hold and every electrical
figure on extracted wires, and its sign-off on a copy of record 25's build. It is
not the release run: that run must rebuild release 1.0 from an empty build
first, and has not been made.

What changed
============

Three causes were found in record 26's worst path, and each got its own fix.

- The RTL chose the round-robin start (``last_overdue`` or ``last``) ahead of the
  rotation. The overdue channels are now rotated on their own, and the choice
  between the two rotations is made last (eco/CHANGES.rst). Yosys proved the next
  state of every register and output equal between the two forms of the file
  (equiv_make, equiv_simple -seq 2, equiv_induct -seq 4: 181 of 181 points, the
  internal candidate vector of the old form left out).
- The copied cones ran back to the registers. scripts/eco_cones.py now gives
  every net of both netlists its values over 4,096 pseudo-random patterns of the
  register, macro and port outputs, and cuts the new cone wherever a release gate
  already drives the same values. The cut is then proved: the release netlist
  with the patch applied is compared with the 1.1 netlist at every register
  input, macro input and output port (``8_0_patch_check``: 26,000 points, 0
  differ). With the first cut moved to a net of another function
  (``make check-eco-cut-fault``), the check reports that register's input.
- The new cells were spread around the mean place of their connections, with
  connected cells up to 180 um apart. They are now placed by the global placer
  from those seeds, with every release cell locked, and a cut net whose new
  loads lie more than 25 um from its release driver gets a buffer beside the
  driver.

The antenna rounds of the ECO stage also allow the congestion that the
incremental route allowed (``repair_antennas -allow_congestion``), since record
26's run stopped there at DRT-0352.

.. list-table:: Attempts, setup at slow in func (worst path to ``pick_channel``)
   :header-rows: 1
   :widths: 46 18 18 18

   * - attempt
     - placed, estimated
     - after 8_1 repair, estimated
     - 8_1, extracted
   * - record 26 (serial rotation, cones to the registers, spread seeds)
     - -7.306 ns
     - -1.658 ns
     - -5.586 ns
   * - parallel rotation, cut at release nets, spread seeds
     - -3.178 ns
     - -1.183 ns
     - -2.183 ns
   * - the same, placed by the global placer without seeds
     - -4.990 ns
     - -1.631 ns
     - stopped before routing
   * - the same, global placer from the seeds, far cut loads buffered (this run)
     - -0.967 ns
     - -0.967 ns
     - -0.118 ns

On estimated wires the worst path of the last two rows is a release path
(``release_words[6]``, -0.97 ns), which extraction shows met. The pick paths
had +0.21 ns there. A trial that let the repair buffer the nets at the cut
stopped at RSZ-0074 (no tree from the global routes) and was dropped in favour
of the cut buffers.

Run
===

On a copy of record 25's build (the release database, its synthesis netlist and
final folder), the ECO ran as ``make eco`` with 8 threads, with the scripts
of 95376a8, which later commits leave unchanged. Times are from the stage
logs.

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - stage
     - result
     - time
   * - 8_0 synthesis, comparison, cones, patch check
     - 6 of 25,730 points changed (``pick_channel[0..2]/D`` of both
       schedulers), 90 new registers; 833 cells copied, 153 cuts at release
       nets; patched netlist equal at 26,000 points
     - 633 s
   * - 8_1_patch
     - 1,268 cells added (833 cone cells, 260 cut buffers, 90 flops, 60 clock,
       reset and scan-enable twins, 22 repair buffers, 3 diodes), 36 removed,
       none resized or moved; 1,572 nets rerouted; DRC 0 after the sixth pass
     - 1,891 s
   * - 8_2_setup
     - -0.118 ns (one endpoint) on extracted wires, +0.050 ns after repair; 9
       new cells resized, 12 new cells moved, 49 nets rerouted, DRC 0
     - 670 s
   * - 8_3_hold, 8_4_shift
     - hold +0.039 ns at fast in func and shift, nothing to repair
     - 145 s
   * - 8_5 checks
     - setup +0.038 ns at slow, hold +0.039 ns at fast, +0.104 ns at slow,
       worst SRAM input slew 0.468 ns, no slew, capacitance or fanout miss
     - 207 s
   * - 8_6 final and GDS
     -
     - 135 s

::

    8_5_check_slow  setup_slow_before  0.038
    8_5_check_slow  sram_slew_before   0.468
    8_5_check_slow  misses             0
    8_5_check_slow  cells_added        1268
    8_5_check_slow  cells_removed      36
    8_5_check_slow  cells_resized      0
    8_5_check_slow  cells_moved        0

The 36 removed cells are the release's old pick logic (35 gates and one
placement buffer). The configuration's frozen table lists them by name. The 90
new flops joined the chains just ahead of their nearest neighbour on the same
clock tree: 74 in chain 3 and 16 in chain 4.

Sign-off
========

``signoff run signoff/prescot_dsf_1v1.toml -j 8 --record`` on that build, with
the project's lock folder beside the checkout:

::

    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 36 changes
            note: clock_tree: frozen.except allows 105 changes
    PASS  equiv        6 of 6 items passed
    PASS  bench        14 of 14 items passed
            note: the runs took 55 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    FAIL  gatesim      19 of 20 items passed
            fail final/test=scan_mode: ... chain 3 still moved at edge 1016 of the 1 level
    PASS  mutants      2 of 2 items passed
    PASS  faults       3 of 3 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL prescot_dsf-1v1 (not signed off): 30 passed; failed: gatesim; not applicable: rebuilt, levels, record

Every other check passed (lock, design, size, placement, structure, antenna,
crossings, grid, parasitics, corners, exceptions, constrained, clocks, sdc,
routing, macros, lvs, coverage, power, rtl, ir, goals). The scan-mode run of
the 1.1 bench accepted a chain flush of at most 1,000 edges, written for chains
of 942 and 943 flops, and chain 3 now holds 1,016. Its bound is now 1,100 edges
with each level held 1,300 edges (447b2c3). ``signoff run --record --only
lock,design,bench,gatesim,coverage,mutants,faults`` on the same build then
renewed those checks' figures:

::

    PASS  bench        14 of 14 items passed
    PASS  coverage     8 of 8 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       3 of 3 items passed
    SIGNOFF PARTIAL prescot_dsf-1v1 (not signed off): 7 passed

So every check of the configuration has passed on this build, but not in one
run, and the views below found a fault of the ECO. runs/signoff.csv holds the
rows of prescot_dsf-1v1 from these two runs.

.. list-table:: Release 1.0 against 1.1
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - record 25 (1.0)
     - record 27 (1.1)
   * - setup slack, slow, func
     - +0.153 ns
     - +0.038 ns
   * - hold slack, fast
     - +0.039 ns
     - +0.039 ns
   * - clk_core skew, slow
     - 0.534 ns
     - 0.525 ns
   * - clk_half skew, slow
     - 0.299 ns
     - 0.299 ns
   * - worst crossing, slow
     - 0.452 ns
     - 0.444 ns (clk_core to clk_half)
   * - latest insertion, slow
     - 2.629 ns
     - 2.629 ns (bank 6 A_CLK)
   * - SRAM clock-pin slew
     - 0.125 ns
     - 0.125 ns
   * - worst SRAM input slew, slow
     - 0.468 ns
     - 0.468 ns
   * - synthesized cells
     - 42,449
     - 43,715
   * - placed cells (sign-off)
     - 51,849
     - 53,081
   * - cell area
     - 985,092 um2
     - 1,001,286 um2
   * - wire length
     - 4.310 m
     - 4.391 m
   * - power, workload
     - 40.47 mW
     - 41.51 mW
   * - static IR drop
     - 0.27%
     - 0.27%
   * - die area
     - 3,833,929 um2
     - 3,833,929 um2
   * - DRC violations
     - 0
     - 0
   * - coverage, lines and branches
     - 99.74%, 99.86%
     - 99.87%, 99.86%
   * - mutants
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - scan chains
     - 942 or 943 flops
     - 942, 943, 942, 1016, 958, 943, 942, 942

Cells by class in the final database (``make report-cells``):

==============================  ==========  ==========
class                           record 25   record 27
==============================  ==========  ==========
SRAM macros                     10          10
sequential cells                7,549       7,639
multi-input combinational       28,617      29,273
inverters                       3,318       3,460
buffers                         17          77
timing repair buffers           9,459       9,740
clock buffers                   2,331       2,331
clock gates                     106         106
antenna diodes                  452         455
fillers                         118,313     117,224
==============================  ==========  ==========

The tree twins of the new flops count as plain buffers, and the cut buffers as
timing repair buffers.

Own checks and views
====================

The own checks ran on the final database with release 1.0's files held old
(see below), and all pass:

- clock check, func and shift, at slow, typ and fast: clk_core skew 0.525 ns,
  clk_half 0.299 ns, clk_quarter 0.082 ns and scan_clk in shift 0.525 ns at
  slow; latest insertion 2.629 ns (bank 6 A_CLK); worst crossing 0.444 ns
  (clk_core to clk_half); the new wait counts' crossing from clk_quarter
  0.401 ns; SRAM clock-pin slew at most 0.125 ns;
- scan shift of the final netlist: 8 chains of 942, 943, 942, 1016, 958, 943,
  942 and 942 flops (7,628 of 7,628), each returning its bits delayed by
  exactly its length, after the fix of the check below; its new fault test
  fails on a cut chain and on a forked scan input;
- four-state 18 of 18, divider first rise (696 checks, Icarus and
  Verilator), stamp to pin 8 clk_core cycles in saturated and idle traffic on
  the 1.1 RTL;
- the final floorplan check with the pin order and the chains (lengths as
  above), and TopMetal2 empty with TM2.bR.

The views were written from the final database. The LEF read-back and the
timing models' read-back passed, and so did the fault tests of the LEF, the
netlist, the models and the pin table. The netlist read-back failed at every
corner, and the hand-off SDC's read-back failed, for one cause:

::

    FAIL slow spef: Warning 1650: ... prescot_dsf_slow.spef line 226714,
         net u_frame_engine.g_thread[0].u_sched.wait_count[7] not found.; ... 1822 more
    FAIL slow spef.nets: 53455 net sections, 98 drivers unannotated, of which
         16 drive no load

The patch created the new registers' output nets without the escaped brackets
of the names that it read, because a Tcl list strips them. The netlist then
named them as bits of escaped buses (``\u_frame_engine.g_thread[0].u_sched.wait_count
[7]``), and the SPEF as hierarchical names, which OpenSTA cannot join. The
hand-off SDC's read-back reads sign-off's SPEF and met the same warnings, so
its fault test could not fail on a good read of the damaged copy either. The
scan check had merged the same bus bits into one net and reported forks in
chains 3 and 4, and now keeps the bit select. The patch keeps the escaped names
since 3056359. Whether sign-off's own timing lost these nets' parasitics is not
known: its setup figure (+0.038 ns) equals that of the ECO's last check, which
reads its SPEF into the database, where the names match.

The ECO ran again with the fix, from the same inputs on a second copy of the
build (8 threads). Every figure of its stage reports equals the first run's
(8_1_patch, 8_2_setup and the three checks of 8_5, compared line by line), and
the netlist names each new output as an escaped scalar. On that run the scan
check passes as above, the LEF read-back passes, and the netlist read-back
passes at every corner (no SPEF warning, 16 drivers unannotated, each driving
no load, as in release 1.0). Sign-off, the other own checks, the other views
and their read-backs were not run on it.

The layout picture (runs/layout-1v1.png) was drawn from this run's final
database. The ECO's cells sit in two clusters in the frame engine, one beside
each scheduler.

Not run or open
===============

- The release run of 1.1: a clean checkout, ``make signoff VERSION=1.1
  RELEASE=1`` from an empty build, which rebuilds release 1.0 first (about three
  hours of flow on 8 threads), then this ECO (61 minutes here) and sign-off
  (95 minutes here). Whether its release 1.0 database equals record 25's is for
  that run to show.
- ``make signoff VERSION=1.1`` was not run as one target on this build, since
  its sub-makes do not keep make's ``-o`` options and began to rebuild release
  1.0 (stopped, the floorplan rewritten equal to record 25's). The same
  commands ran one by one with release 1.0's files held old.
- Setup at slow has 0.038 ns of margin, against 0.153 ns in release 1.0.
- The sign-off figures in runs/signoff.csv come from the first run, whose
  netlist named the new outputs as bus bits. The second run's stage figures
  are equal, but sign-off has not judged it.
- The hand-off SDC's read-back and its fault test were not run again after
  the fix of the names.
- The 1.1 bench's runs take 55 s together, over the 40 s that sign-off asks for.
