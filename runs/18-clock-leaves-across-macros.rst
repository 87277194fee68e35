Clock leaves split by an SRAM
=============================

Records 16 and 17 missed the clock-pin slew limit at the typical corner by
4 ps at three registers of one MAP-buffer leaf (153.9 ps, 150 allowed). The
tree builder clusters sinks by distance alone, so a few leaves of the gated
trees in the MAP buffer, the MAP message store and the register block's frame
counter held registers on both sides of the north SRAM row (``u_map`` and
``u_desc``). The SRAMs block Metal1 to Metal4, and Metal5 runs east to west, so
the router took those leaf nets around the macro. The failing leaf
(``clknet_3_1_0`` of ``g_queue[1].entry_clk``) had 934 um of wire for 256 um of
sink spread and 197 fF. It was built that way at the tree stage; nothing moved
later.

The clk_core round (5_6_clock) now looks for leaf registers that lie across a
macro from their buffer, where the macro spans both in x. A buffer whose
registers all lie across is moved to them. Otherwise the registers go to a
sibling leaf on their side with room under the fanout limit of 8, or to a copy
of their buffer placed beside them. The long wire then ends at a buffer input,
and the registers keep about the same arrival. Setup and hold are repaired at
the slow corner in the same session, as before, and the changed nets are
rerouted.

The step was judged on record 16's shift-hold database first, then run in one
clean-checkout ``make signoff THREADS=8`` of commit 49bc845 (RTL of e743032).
In that run the step changed 18 leaves: 7 buffers moved to their registers,
3 groups of registers joined a sibling leaf and 8 got a copy of their buffer.
The round rerouted 149 nets with no router or antenna violation. The flow
took 61 minutes to the GDS and the whole ``make signoff`` 121 minutes.

That run's verdict was SIGNOFF FAIL, only because the pending row of the clock
slew had nothing left under it. With the row removed, ``signoff run
--record`` was run again on the same build from a clean clone of commit
5f4be57 (4 threads).

::

    PASS  clocks       16 of 16 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    PASS  coverage     9 of 9 items passed
    OPEN  gatesim      synth/test=resets, final/test=resets
    OPEN  mutants      run test=resets does not pass on the RTL as Yosys reads it
    figures: setup_slack_ns=0.319 hold_slack_ns=0.0243 clock_slew_ps=72.5
             placed_cells=51476 cell_area_um2=975322 power_mw=37.78
             ir_drop_pct=0.12 drc_violations=0 lines=99.87% branches=99.86%
    SIGNOFF OPEN prescot_dsf (not signed off): 26 passed; open: mutants, gatesim

The second sign-off run took 62 minutes at 4 threads, DRC (0 violations) last.
runs/signoff.csv is from it.

=====================================  ===========  ===========
figure                                 record 16    record 18
=====================================  ===========  ===========
clock-pin slew, typical                153.9 ps     72.5 ps
setup, slow                            +0.314 ns    +0.319 ns
hold, fast (shift / func)              +0.039 ns    +0.024 ns
clk_core skew, slow func (own check)   0.351 ns     0.404 ns
scan_clk skew, slow shift              0.548 ns     0.550 ns
worst crossing, slow                   0.467 ns     0.455 ns
placed cells                           51,468       51,476
=====================================  ===========  ===========

The latest clk_core sink is now the lockup latch ``scan_lockup_6_0``, which
moved with a frame-counter leaf, and the worst hold is at
``u_regs.frame_count[21]/SCD``. The own checks of ``make signoff`` all passed:
the clock check at every corner and mode (42 items in func and 6 in shift),
scan shift on the final netlist, four-state 18 of 18, divider first rise, stamp
to pin, the final floorplan with every chain traced, TopMetal2 and TM2.bR.

Not covered: the clock pins of SRAM banks 2 and 6 see 323 and 280 ps at the
slow corner. Sign-off does not hold macro clock pins to the clock slew limit,
and the step leaves them alone (see the review table on R7).
