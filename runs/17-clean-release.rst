Clean-checkout release run with all four ECO rounds
===================================================

Record 16 was put together from three runs of the committed scripts. We
repeated it as one ``make signoff THREADS=8`` on a clean clone of commit
0a68c5a (RTL of e743032, the same flow and constraints as record 16), from
synthesis through the four ECO rounds, the final stage, the GDS, the sign-off
command with ``--record`` and the own checks.

The run took 120 minutes of wall time: about 66 minutes to the GDS, 43
minutes of sign-off (DRC 2,564 s of it) and 11 minutes of own checks.

Every figure equals record 16's, and runs/signoff.csv came out unchanged, so
the flow repeats exactly at 8 threads and the stages carried over in records
15 and 16 hid nothing.

::

    figures: synth_cells=42614 placed_cells=51468 cell_area_um2=974959
             setup_slack_ns=0.314 hold_slack_ns=0.0389 power_mw=37.77
             ir_drop_pct=0.12 drc_violations=0 clock_slew_ps=153.9
    OPEN  clocks   slew/func/typ_1p20V_25C: 153.86 ps (at most 150),
                   u_map_buffer.g_queue[1].entry_address[0]/CLK; 3 of 7554 pins
    OPEN  gatesim  12 of 14 items passed (test=resets on both netlists)
    OPEN  mutants  0 of 1 items passed
    SIGNOFF OPEN prescot_dsf (not signed off): 25 passed; open: mutants,
          gatesim, clocks

The own checks all passed through make: clocks at every corner and mode
(slow func insertion 2.335 ns, clk_core skew 0.351 ns, slow shift scan_clk
skew 0.548 ns), scan shift (8 chains of 943 flops, chain 4 of 942),
four-state 18 of 18, divider first rise 696 checks in Icarus and Verilator,
stamp to pin, final floorplan with all chains traced, TopMetal2 and TM2.bR.

The open items are those of record 16.
