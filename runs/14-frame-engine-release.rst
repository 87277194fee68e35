Sign-off of the frame engine rework with calibrated wires
=========================================================

``make signoff THREADS=8`` on a clean clone of commit e743032, pulled forward
to 16ff309 before its ECO stage ran (the commits in between change only the
ECO's fanout repair, the pending rows and the review document). The RTL is
the frame engine rework (per-channel MAP allowance, owed MAP turns, the F7
fix). The flow carries three changes found on the RTL before it, each checked
by a partial sign-off of a scratch build first:

- Wire capacitance fitted to the extraction of record 13's routed nets. The
  platform's Metal5 value of 0.086 fF/um is under half of the 0.186 fF/um
  that extraction gives, and Metal5 carries every wire across the banks, so
  every estimate before routing read the long nets light. Global route now
  reads within about 0.1 ns of sign-off, where it read -0.01 ns against
  sign-off's -1.19 ns before.
- The SDC is read again once parasitics are in, since the port budgets count
  from the tree's mean arrival. Read on bare wires, the flow put the
  axil_wdata[17] budget 0.14 ns late and saw +0.08 ns of hold where sign-off
  saw -0.06 ns, so no hold round acted (record 13).
- The ECO estimates the nets that it creates, and keeps nets that exceed the
  fanout limit only through antenna diodes out of repair_design. Sign-off does
  not count diodes as fanout, and the ECO's buf_1 fanout trees had run
  across the bank columns (358 fF routed against 0.11 pF estimated).

The clock trees now trim the tree builder's delay chains ahead of the
register trees and balance the divided trees against clk_core, both on
arrivals corrected by a trial global route.

Stage times on 8 threads: synthesis to the tree 7.5 minutes, global route 3,
detailed route 19, the two ECO rounds 8 and 4, final and GDS 1.5, and
sign-off about 35, most of it in DRC (34 minutes).

::

    PASS  design, size, placement, structure, antenna, crossings, grid, equiv,
          parasitics, corners, bench, routing, constrained, exceptions, sdc,
          macros, lvs, power, rtl, ir, drc, goals
    FAIL  slack       hold/shift/fast_1p32V_m40C: -0.0201 ns, axil_wvalid to
                      u_axil.data_held; 5 of 15901 endpoints miss, by 0.058 ns in all
    OPEN  clocks      slew/typ: 153.86 ps (at most 150),
                      u_map_buffer.g_queue[1].entry_address[0]/CLK; 3 of 7554 pins
    OPEN  gatesim     synth/test=resets, final/test=resets: channel 15 gets no MAP
                      (1 waiting) in 15792 cycles, the limit for 34 deliveries
    OPEN  mutants     run test=resets does not pass on the RTL as Yosys reads it
    FAIL  coverage, electrical, record: pending rows under which nothing fails
    figures: setup_slack_ns=0.247 hold_slack_ns=-0.0201 synth_cells=42614
             placed_cells=51464 cell_area_um2=975284 power_mw=38.06

Setup is met at every corner in both modes for the first time (+0.247 ns at
slow, against -0.687 ns in record 13), and so are functional hold, every
electrical limit and DRC (0 violations). Coverage on the project's run list is
98.7% of lines and 97.99% of branches. The static IR drop is 0.12%.

The shift-mode hold miss is on the AXI4-Lite valid inputs. In shift mode they
are timed against scan_clk at the clk_core tree's mean arrival, while their
registers sit on the clk_half tree behind the scan clock delay cell, and the
two ECO rounds run with the functional constraints only. A third round with
the shift constraints follows in record 15.

The clock-pin slew miss is one leaf net of the MAP buffer's queue: a buf_16
200 um north of three of its five registers. The resets run passes on the RTL
under Verilator but fails on the RTL as Yosys reads it and on both netlists,
with one MAP of channel 15 still waiting at the bench's derived limit, so the
mutants cannot be drawn. The equivalence check proves the netlists equal to
Yosys's reading, so the margin of the MAP allowance against that limit is thin
rather than the netlist wrong.

The own checks of ``make signoff`` on the same database::

    check-clocks           slow func: insertion 2.723 ns (3.0), skew in clk_core
                           0.742 ns FAIL (g_bank[3] A_CLK late, u_ingress.frame_desc
                           early), crossings within 0.465 ns, 0.033 ns at the
                           lockup latch; slow shift: scan_clk skew 0.742 ns FAIL;
                           typical and fast pass
    check-scan             pass, 8 chains, 7,543 scan flops, 2 lockup latches
    check-fourstate        18 passed, 0 failed (final netlist)
    check-divider          pass (Icarus and Verilator)
    check-stamp            pass, every SYNC at 8 clk_core cycles (limit 18)
    check-final-floorplan  pass, 8 chains traced, 7,543 of 7,543 scan flops
    check-tm2              pass

The clk_core skew comes from the tree builder's delay buffers: banks 2 and 3
are clocked through four delay buffers ahead of their leaf (delaybuf_75 to
delaybuf_78) and bank 3's macro through seven more, so their capture
registers land at 2.72 ns and the macro pin at 2.80 ns on the routed
database, against a median of 2.24 ns and an earliest register at 2.05 ns.
The global-route measurement of the scratch build had read 0.578 ns on the
RTL before the rework.

=========================  ==============  ==============
item                       record 13       this run
=========================  ==============  ==============
setup, slow                -0.687 ns       +0.247 ns
worst hold                 -0.090 ns       -0.020 ns (shift, fast)
slew / capacitance pins    2 / 14          0 / 0
clock-pin slew, typical    158 ps          153.9 ps
own check, clk_core skew   0.618 ns        0.742 ns
own check, shift skew      0.771 ns        0.742 ns
crossing at lockup latch   0.523 ns        0.033 ns
synthesized cells          41,263          42,614
placed and routed cells    49,738          51,464
power                      37.4 mW         38.1 mW
=========================  ==============  ==============
