Full sign-off after both ECO rounds
===================================

``make signoff THREADS=8`` on a clean clone, with the ECO rounds that follow
detailed routing: a slow-corner round (slew and capacitance with 20% margin,
setup with 0.15 ns, hold, clock buffers over fanout 8 split) on SPEF with the
capacitance times 1.12, and a fast-corner hold round on SPEF times 0.88, each
rerouting the nets that it changed. The clone was built through detailed
routing at commit 0f943f2 (RTL of ad9394e) and pulled forward as the ECO
stage was fixed (below), to commit 1716973, whose changes after 0f943f2 touch
only the ECO and final stages, the bench and the documents. Stage times on
8 threads: synthesis to the tree 7 minutes, detailed routing 24, the two ECO
rounds 15 and 8, final and GDS 2, sign-off 45.

The ECO stage failed three times before it ran through:

- ``[ERROR GRT-0232] Routing congestion too high`` at the incremental global
  route after 159 buffers and 82 resized cells. The round now lets the
  incremental route leave gcells over capacity for the detailed router, and
  fails if detailed routing ends with a violation.
- Then one Metal5 short between VSS and ``bank_wr_data[12]`` over bank 3 that
  the router kept through 64 iterations, and after it ``[ERROR DRT-0352] Input
  route guides are congested`` once repair_antennas had added jumpers. Routing
  the net again from its guide gave two such shorts. The round now leaves the
  bank write data nets as the main route made them, and the antenna rounds
  place diodes only.
- Then ``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net``, when a
  diode went on one of those nets: they are released before the reroute.

Sign-off of the result::

    PASS  design, size, placement, structure, antenna, grid, equiv, crossings,
          routing, lvs, parasitics, corners, constrained, exceptions, sdc, macros,
          drc, goals
    FAIL  record      setup and wire length moved from record 08's runs/signoff.csv
    OPEN  electrical  slow: 2 SRAM inputs over the slew limit (u_desc A_ADDR[4]
                      0.616 ns, 0.595 allowed), 14 pins over capacitance
                      (bank_wr_data[28] 709 fF, 600 allowed)
    FAIL  slack       setup/func/slow -0.68712 ns, thread 0 step to thread 1 body[42];
                      34 of 15560 endpoints, TNS -6.09 ns
                      hold/func/fast -0.057282 ns, hold/shift/fast -0.090254 ns,
                      axil_wdata[17] to reg_write_data[17]
    FAIL  clocks      slew/typ 158.02 ps at rst_glob_q_n (150 allowed), 1 of 7382 pins
    OPEN  gatesim     run test=resets on the synthesized and final netlists
    OPEN  rtl         113 registers behind u_map_buffer.rx_last_keep[3]
                      (passes against the same netlists with the RTL of the
                      commit after this record, see below)
    OPEN  bench, coverage, mutants (runs resets and review)

DRC passed in 2130 s. Power is 37.4 mW and the IR drop 0.48%. Power, IR,
recovery, output hold and port skew failed only on pending rows
that nothing fails under any more, which are now removed.

The own checks of ``make signoff`` on the same database::

    check-divider          pass (Icarus and Verilator)
    check-fourstate        18 passed, 0 failed (final netlist)
    check-final-floorplan  pass, 8 chains traced, 7,371 of 7,371 scan flops
    check-tm2              pass
    check-scan             pass, 8 chains shifted on the final netlist
    check-stamp            pass, every SYNC at 8 clk_core cycles (limit 18)
    check-clocks           slow func: insertion 2.806 ns (3.0), skew in clk_core 0.618 ns FAIL,
                           clk_half to clk_core 0.402 ns, clk_half to clk_quarter 0.523 ns FAIL
                           at one lockup latch; slow shift: scan_clk skew 0.771 ns FAIL;
                           typical and fast pass

=========================  ==============  ==============
item                       record 12       this run
=========================  ==============  ==============
setup, slow                -1.187 ns       -0.687 ns
setup TNS                  -49.78 ns       -6.09 ns
worst hold                 -0.093 ns       -0.090 ns
slew / capacitance pins    68 / 87         2 / 14
fanout pins over           17              0
clock slew, typical        158 ps          158 ps
=========================  ==============  ==============

The worst setup paths run inside the frame engine (thread step to the body
and CRC registers), whose own timing before placement is already about
-1.3 ns, so the next gain is in its RTL rather than in the flow. The
hold misses are on one AXI4-Lite data input, which neither hold round
repaired. The leaf buffers for clock pins on branch nets leave out the
registers on the clk_core root, so rst_glob_q_n keeps a 158 ps slew.

Bit 3 of ``u_map_buffer.rx_last_keep`` is always 1, and synthesis replaced
its flop by a constant, so the ``rtl`` check could not match it and left 113
registers behind it unproved. The RTL now stores only bits 2 to 0. ``signoff
run --only rtl`` of that RTL against this record's synthesized and final
netlists passes every item (2 minutes), so the layout of this record stands
for the changed RTL.
