Crossing holds and the first signed-off run
===========================================

Up to record 18 the ``resets`` run failed on the RTL as Yosys reads it and on
both netlists, so gatesim missed and no mutant could be drawn. The cause was
in the crossings, not in the frame engine. The divider registers are written
with blocking assignments, so under Verilator a clk_half or clk_quarter
register samples clk_core data from before the shared edge, as it does in
silicon with balanced trees. Yosys makes the divider an ordinary flop, and a
zero-delay netlist raises the divided clocks only after every clk_core flop
has changed. The two readings then lined up the ports' packet slots one
clk_core cycle apart, and in that alignment the MAP token missed a channel's
owed turn.

The fan-in of every divided-clock register in the Yosys reading was traced
back to clk_core flops. Twenty-five registers feed the divided domains. The
splice's read requests and bit clears already change only between clk_half
edges. The rest now pass through ``dsf_cross_hold``, which shows the live
value in the clk_core cycle before a rising edge of the divided clock and a
copy one cycle old otherwise: the staging write pointer of each port, the
clk_core reset toward the TS ports, the timestamp and slot-busy views toward
the MAP table, and the register read multiplexer. The divided domains now
leave ``rst_n`` at E2, on which neither divided clock rises.

The seven runs at seeds 1 to 10 were run three ways with a monitor of every
port: the RTL, the RTL with a nonblocking divider, and the RTL as Yosys reads
it. All 70 port traces are identical in the three, and identical to those of
the RTL before the change. Synthesis gives 42,858 standard cells and
697,766 um2 of standard-cell area, against 42,614 and 693,261 um2 before.

Run
---

One clean-checkout ``make signoff THREADS=8`` of commit c39a38d: 59 minutes
to the GDS, 42 minutes of sign-off with DRC last, then the own checks, 129
minutes in all.

::

    PASS  crossings    4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  coverage     9 of 9 items passed
    PASS  gatesim      14 of 14 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    figures: setup_slack_ns=0.131 hold_slack_ns=0.0504 clock_slew_ps=59.0
             placed_cells=52068 cell_area_um2=983183 power_mw=39.53
             ir_drop_pct=0.37 drc_violations=0 lines=99.87% branches=99.86%
             mutants 26 of 30 and 18 of 20
    SIGNOFF PASS prescot_dsf: 28 passed; not applicable: lock, frozen,
             rebuilt, levels, faults, record

``lock`` reads the locked limits beside the checkout and is not applicable
in a clone outside the project folder; ``signoff lock`` in the project
passes. runs/signoff.csv is from this run.

=====================================  ===========  ===========
figure                                 record 18    record 19
=====================================  ===========  ===========
sign-off verdict                       OPEN         PASS
setup, slow                            +0.319 ns    +0.131 ns
hold, fast (func / shift)              +0.024 ns    +0.050 ns
clock-pin slew, typical                72.5 ps      59.0 ps
clk_core skew, slow func (own check)   0.404 ns     0.442 ns
clk_half skew, slow func               0.265 ns     0.532 ns
scan_clk skew, slow shift              0.550 ns     0.602 ns
worst crossing, slow                   0.455 ns     0.429 ns
static IR drop                         0.12%        0.37%
power, workload                        37.8 mW      39.5 mW
synthesized standard cells             42,614       42,858
placed and routed cells                51,476       52,068
=====================================  ===========  ===========

The worst setup path now runs from thread 1's body-read flag into the shared
CRC-32 state. The SRAM clock pins see 33 to 41 ps at the slow corner except
bank 2, at 257 ps (204 ps at typical). Bank 6 came out at 36 ps on this tree.

Misses
------

The own clock check fails one item: scan_clk skew in shift mode at the slow
corner is 0.602 ns, 2 ps over the limit (latest
``g_port[0].u_stage.wr_data[8]``, a clk_core register, at 2.704 ns; earliest
``slot_mask[12]``, a clk_half register, at 2.102 ns). Typical and fast pass at
0.513 and 0.462 ns, and every functional-mode item passes at every corner. In
shift the clk_core sinks move 0.127 ns later than in functional mode and the
clk_half sinks only 0.041 ns, so the scan clock delay cell that stands in for
the divider's clock-to-output is about 0.09 ns short at slow on this tree.
``make signoff`` therefore exits with an error although sign-off passes. The
other own checks pass: scan shift of all eight chains on the final netlist,
four-state 18 of 18, divider first rise, stamp to pin, the final floorplan
with every chain traced, and TopMetal2 with TM2.bR.

Bank 2's clock pin is above the 0.2 ns of A_CLK slew at which review item R7
budgeted the SRAM input hold. Sign-off hold, which reads that slew, passes.
