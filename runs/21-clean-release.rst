Clean release of the scan clock delay flow
==========================================

Record 20 judged the new clock round on a copy of record 19's build, and its
sign-off run was cut off before a verdict. This record is the clean-checkout
run of the same flow and own checks.

Run
---

One clean-checkout ``make signoff THREADS=8`` of commit ab53947 (RTL of
c39a38d, bench of 07ab42a, clock round of e8fcfca, own clock check of
ab53947): 152 minutes to the GDS, 83 minutes of sign-off with DRC last, then
43 minutes of own checks, 278 minutes in all. The machine also ran two
``.ci/run`` passes at four threads during the first 150 minutes; record 19
took 129 minutes in all on its machine. ``make signoff`` exits 0.

The clock round gave the same result as in record 20::

    clock macro pin: g_bank\[2\].u_bank.u_sram.u_macro/A_CLK 422 um from delaybuf_63_clk_core, behind clock_macro_0
    scan clock delay: sg13g2_buf_8 added, shift spread 0.549 ns, was 0.630 ns
    scan clock delay before: root tree 2.281 to 2.742 ns, divided trees 2.112 to 2.661 ns
    scan clock delay after: root tree 2.281 to 2.742 ns, divided trees 2.201 to 2.750 ns

Sign-off::

    PASS  crossings    4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          12 of 12 items passed
    PASS  coverage     9 of 9 items passed
    PASS  gatesim      14 of 14 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    figures: setup_slack_ns=0.131 hold_slack_ns=0.0504 clock_slew_ps=58.9
             port_skew_ns=0.275 placed_cells=52072 cell_area_um2=983285
             power_mw=39.56 ir_drop_pct=0.37 drc_violations=0
             lines=99.87% branches=99.86% mutants 28 of 30 and 18 of 20
    SIGNOFF PASS prescot_dsf: 28 passed; not applicable: lock, frozen,
             rebuilt, levels, faults, record

``lock`` reads the locked limits beside the checkout and is not applicable
in a clone outside the project folder; ``signoff lock`` in the project
passes. runs/signoff.csv is from this run. The surviving mutants are 0
(``u_slot_busy_hold.q[1]`` stuck at 0) and 13 (bank 6's ``request_enable``
never reset) of the 30, and 105 and 108 of the 20 control mutants: the four
that the review table lists as not observable at the pins.

Own checks (all pass)::

    clock check, func:  48 passed, 0 failed (slow, typ, fast)
    clock check, shift:  9 passed, 0 failed (slow, typ, fast)
    scan shift:          8 chains of 952 scan flops, 7616 of 7616, 8 passed
    four-state:         18 passed, 0 failed
    divider first rise: Icarus and Verilator, 696 checks each
    stamp to pin:       8 to 8 clk_core cycles, saturated and idle
    final floorplan:    outline 2.00:1, 53.0% at the floorplan, macros, pins,
                        layers, every chain traced
    TopMetal2:          empty, TM2.bR measured, 2 passed

=====================================  ===========  ===========
figure                                 record 19    record 21
=====================================  ===========  ===========
sign-off verdict                       PASS         PASS
setup, slow                            +0.131 ns    +0.131 ns
hold, fast (func / shift)              +0.050 ns    +0.050 ns
clock-pin slew, typical                59.0 ps      58.9 ps
clk_core skew, slow func (own check)   0.442 ns     0.442 ns
clk_half skew, slow func               0.532 ns     0.532 ns
scan_clk skew, slow shift              0.602 ns     0.532 ns
scan_clk skew, typ / fast shift        0.513/0.462  0.445/0.413
worst crossing, slow                   0.429 ns     0.424 ns
insertion delay, latest (scan_clk)     2.704 ns     2.736 ns
SRAM A_CLK slew, slow, worst           257 ps       41 ps
static IR drop                         0.37%        0.37%
power, workload                        39.5 mW      39.6 mW
placed and routed cells                52,068       52,072
=====================================  ===========  ===========

The SRAM clock-pin slew here is the own check's reading with its own
extraction (0.041 ns on bank 2 at slow, 0.029 at typical, 0.023 at fast).
Record 19's 257 ps is a reading of sign-off's parasitics; the own check read
0.232 ns on that database.

Misses
------

None against the targets. The open items of the README stand: the
``review`` seed 6 weakness of the port scheduler, the MAP token's dependence
on the ports' slot alignment, and the four mutants that no port can show.
