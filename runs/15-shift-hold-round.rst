Shift-mode hold round and sign-off
==================================

Record 14 missed hold in shift mode at the fast corner by 0.020 ns on the
AXI4-Lite valid inputs (5 endpoints). In shift mode these inputs are timed
against scan_clk at the clk_core tree's mean arrival, while their registers
sit on the clk_half tree behind the scan clock delay cell. Both ECO rounds ran
with the functional constraints loaded, so neither saw the miss.

A third round (5_5_shift) now follows the fast hold round: it extracts the
database at the fast corner (capacitance times 0.88, as sign-off does), loads
the shift constraints and repairs hold with a 0.05 ns margin, then reroutes
the changed nets like the other rounds. Its own report read the same -0.020
ns as sign-off before the repair. It inserted 3 hold buffers and rerouted 97
nets with no router violation and no antenna violation.

The run is ``make signoff THREADS=6`` on a clean clone of commit a83ade3.
Synthesis through the fast hold round were taken from record 14's build,
whose scripts and RTL a83ade3 does not change (``make -o`` on 5_4_hold.odb),
so make ran the new round, the final stage, the GDS and sign-off (39
minutes). The own checks that make signoff then starts run in a make of their
own, which does not inherit ``-o`` and began to rebuild from synthesis in the
fresh clone. It was stopped in detailed routing, before it reached the final
stage, and the own checks were run by their recipes' commands on the final
database that sign-off had judged. The divider and stamp checks read only the
RTL, which record 14 already checked.

::

    PASS  design, size, placement, structure, antenna, crossings, grid, equiv,
          parasitics, corners, bench, routing, constrained, exceptions, sdc,
          macros, lvs, power, rtl, ir, drc, goals
    PASS  slack       every corner and mode: setup +0.247 ns (func, slow),
                      hold +0.030 ns (func and shift, fast)
    OPEN  clocks      slew/typ: 153.86 ps (at most 150),
                      u_map_buffer.g_queue[1].entry_address[0]/CLK; 3 of 7554 pins
    OPEN  gatesim     synth/test=resets, final/test=resets: channel 15 gets no MAP
                      (1 waiting) in 15792 cycles, the limit for 34 deliveries
    OPEN  mutants     run test=resets does not pass on the RTL as Yosys reads it
    FAIL  coverage, electrical, slack, record: pending rows under which nothing
          fails, removed after this run
    figures: setup_slack_ns=0.247 hold_slack_ns=0.030 synth_cells=42614
             placed_cells=51479 cell_area_um2=975528 power_mw=38.06

The own checks on the same database::

    check-clocks           slow func: insertion 2.723 ns (3.0), skew in clk_core
                           0.742 ns FAIL, crossings within 0.465 ns, 0.033 ns at the
                           lockup latch; slow shift: scan_clk skew 0.742 ns FAIL;
                           typical and fast pass in both modes
    check-scan             pass, 8 chains shifted on the final netlist
    check-fourstate        18 passed, 0 failed (final netlist)
    check-final-floorplan  pass, 8 chains traced, 7,543 of 7,543 scan flops
    check-tm2              pass

With the pending rows brought up to date, what fails is the clock-pin slew
at typical (3 pins, 3.9 ps over), the resets run on both netlists, and so the
mutants. Coverage on the project's run list is 98.7% of lines and 97.99% of
branches. The static IR drop is 0.12%, power 38.1 mW.

==========================  ==============  ==============
item                        record 14       this run
==========================  ==============  ==============
setup, slow                 +0.247 ns       +0.247 ns
hold, shift, fast           -0.020 ns       +0.030 ns
hold, func, fast            +0.030 ns       +0.030 ns
placed and routed cells     51,464          51,479
cell area                   975,284 um2     975,528 um2
DRC violations              0               0
==========================  ==============  ==============
