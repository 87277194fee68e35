Delay buffers trimmed ahead of the late clk_core sinks
=====================================================

Records 14 and 15 missed the skew limit within clk_core (0.742 ns at the slow
corner, 0.6 allowed). The tree builder had put delay buffers on the paths to
the latest data sinks: four ahead of the leaf that feeds banks 2 and 3
(delaybuf_75 to delaybuf_78) and seven more ahead of bank 3's macro. Their
capture registers landed at 2.72 ns and the macro pin at 2.80 ns on the
routed database, against a median of 2.24 ns and an earliest register at
2.05 ns.

A fourth ECO round (5_6_clock) now follows the shift-mode hold round. On the
slow corner's extracted wires (capacitance times 1.12) it walks the clock
path of the latest clk_core data sink and bypasses a delay buffer only if no
sink below it would land before the earliest data sink, so the earliest
arrival stays and the latest only falls. It then repairs setup and hold at the
slow corner on the new tree and reroutes the changed nets like the other
rounds. Fast-corner hold is left to sign-off, since the round loads the slow
corner alone.

On record 15's database the round removed 13 delay buffers (predicted spread
0.761 to 0.356 ns), which took slow setup to +0.063 ns before repair, and
repair resized one cell. 14 nets were rerouted with no router or antenna
violation. The round ran at 4 threads, the final stage and the GDS followed
with the committed scripts, and ``signoff run`` (8 threads, ``--record``) ran
on a clean clone of commit 645d738 with that build. The own checks ran by
their recipes' commands on the same database (see record 15 on why not
through make). The divider and stamp checks read only the RTL, which record
14 checked.

::

    PASS  design, size, placement, structure, antenna, crossings, equiv,
          parasitics, electrical, corners, slack, grid, bench, routing, coverage,
          power, lvs, constrained, sdc, exceptions, ir, macros, rtl, drc, goals
    OPEN  clocks      slew/typ: 153.86 ps (at most 150),
                      u_map_buffer.g_queue[1].entry_address[0]/CLK; 3 of 7554 pins
    OPEN  gatesim     synth/test=resets, final/test=resets: channel 15 gets no MAP
                      (1 waiting) in 15792 cycles, the limit for 34 deliveries
    OPEN  mutants     run test=resets does not pass on the RTL as Yosys reads it
    figures: setup_slack_ns=0.314 hold_slack_ns=0.0389 synth_cells=42614
             placed_cells=51468 cell_area_um2=974959 power_mw=37.77
    SIGNOFF OPEN prescot_dsf (not signed off): 25 passed; open: mutants, gatesim,
          clocks

Sign-off took 34 minutes, most of it DRC (0 violations). Setup is +0.314 ns
at the slow corner, hold +0.039 ns (shift, fast) and +0.042 ns (func, fast).
Coverage is 98.7% of lines and 97.99% of branches, the static IR drop 0.12%,
power 37.8 mW.

The own checks::

    check-clocks           slow func: insertion 2.335 ns (3.0), skew in clk_core
                           0.351 ns, clk_half 0.285 ns, clk_quarter 0.096 ns,
                           crossings within 0.467 ns, 0.033 ns at the lockup latch;
                           slow shift: scan_clk skew 0.548 ns; typical and fast
                           pass in both modes (48 items, none failed)
    check-scan             pass, 8 chains shifted on the final netlist
    check-fourstate        18 passed, 0 failed (final netlist)
    check-final-floorplan  pass, 8 chains traced
    check-tm2              pass

=============================  ==============  ==============
item                           record 15       this run
=============================  ==============  ==============
clk_core skew, slow func       0.742 ns        0.351 ns
scan_clk skew, slow shift      0.742 ns        0.548 ns
clk_core insertion, slow       2.723 ns        2.335 ns
setup, slow                    +0.247 ns       +0.314 ns
worst hold                     +0.030 ns       +0.039 ns
port skew, largest             0.30 ns         0.34 ns
placed and routed cells        51,479          51,468
=============================  ==============  ==============

In shift mode the latest sink at the slow corner is now axil_rdata[4] on the
clk_half tree, so that skew has 52 ps of margin.
