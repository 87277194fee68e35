Scan clock delay and SRAM clock pins
====================================

Record 19 passed sign-off but missed one own clock item: scan_clk skew in
shift mode at the slow corner was 0.602 ns against 0.6. Its latest sink was a
clk_core register at 2.704 ns and its earliest a clk_half register at
2.102 ns. In shift the divided trees start at ``scan_clock_delay``, a delay
cell that stands in for the dividers' clock-to-output. After the routed
rounds it was short at slow: the clk_core sinks arrived 0.127 ns later in
shift than in functional mode, the clk_half sinks only 0.041 ns later. The
same record left bank 2's SRAM clock pin at 257 ps of slew at slow, on a wire
of 422 um from a delay buffer beside another bank, where review item R7
budgets 0.2 ns.

The clock round (5_6) now does two more things:

- After the delay trim and the across-macro leaf step, every SRAM clock pin
  more than 250 um from its driver gets a copy of that buffer beside the pin,
  on the buffer's input net, so the long wire ends at a buffer input.
- In a session of its own on the shift constraints, with the round's wires
  extracted at slow and fast, buffers are added behind the scan clock delay
  cell one at a time while one narrows the shift-mode spread at slow. Only the
  divided muxes' scan inputs hang on that net, and they are selected only with
  scan_mode high, so functional timing is untouched. Shift hold is then
  repaired at fast, as in the shift round.

Run
---

The change was judged on record 19's build. Stages up to 5_5_shift were taken
from record 19 (clean-checkout make signoff of c39a38d), and the clock round,
the final stage and the GDS were run by ``make final`` of commit e8fcfca with
``-o`` on 5_5_shift, in 12 minutes at 8 threads. Sign-off with ``--record``
and the own checks ran from clean clones of the same commit, whose bench adds
the MAP turn case. This is therefore an assembled run, not a clean-checkout
``make signoff``.

::

    clock macro pin: g_bank[2].u_bank.u_sram.u_macro/A_CLK 422 um from delaybuf_63_clk_core, behind clock_macro_0
    scan clock delay: sg13g2_buf_8 added, shift spread 0.549 ns, was 0.630 ns
    scan clock delay before: root tree 2.281 to 2.742 ns, divided trees 2.112 to 2.661 ns
    scan clock delay after: root tree 2.281 to 2.742 ns, divided trees 2.201 to 2.750 ns

The sign-off run with ``--record`` on this build was cut off by a shutdown of
the machine before it ended. Its log, up to then, showed every check from
``design`` to ``mutants`` passing (slack, clocks, electrical, LVS, IR, coverage,
gatesim 14 of 14, mutants among them); ``drc``, ``goals`` and the verdict were
never written. The build and its logs went with the machine, so no excerpt of
the sign-off report stands here and no runs/signoff.csv row came of it. The
figures below were read off the own clock check's output on this build.

=====================================  ===========  ===========
figure                                 record 19    record 20
=====================================  ===========  ===========
scan_clk skew, shift, slow/typ/fast    0.602 (fail) 0.532
                                       0.513        0.445
                                       0.462        0.413
clk_core skew, func, slow              0.442 ns     0.442 ns
clk_half skew, func, slow              0.532 ns     0.532 ns
worst crossing, slow                   0.429 ns     0.424 ns
insertion delay, latest                2.704 ns     2.736 ns
SRAM A_CLK slew, slow, worst           257 ps       42.5 ps
=====================================  ===========  ===========

The own checks ran on the final database of this run from clean clones: the
clock check at every corner and mode (48 items in func and 9 in shift, all
pass, with the SRAM clock-pin slew item added after the first pass, which
reads at most 0.041 ns), scan shift of all eight chains on the final netlist,
four-state 18 of 18, divider first rise, stamp to pin, the final floorplan with
every chain traced, and TopMetal2 with TM2.bR. The clock check's fault test,
which now also swaps the SRAM clock-pin drivers for a delay cell, fails the
damaged copy of this database as it must (SRAM clock-pin slew 0.214 ns), and
record 19's database fails the new item unmodified (0.232 ns on bank 2).

Not covered by this record: a sign-off verdict, and a clean-checkout
``make signoff`` of this flow. The stages up to 5_5_shift are record 19's,
made by the same scripts; the Makefile would rebuild from the floorplan,
since every stage from it depends on the flow library. Record 21 is the
clean-checkout run of the same flow.
