Full sign-off of the routed design, no ECO
===========================================

``make signoff ECO=0 THREADS=6`` on a clean clone at commit ddd0fe6 (RTL of
ad9394e, bench of 22a5a21), the database of the detailed route taken to the
final stage without the two ECO rounds. The clone was built through detailed
routing at 0f943f2 and pulled forward to ddd0fe6, whose changes touch only
the ECO and final stages, so make rebuilt from there. Sign-off ran every check
in both modes at the slow, typical and fast corners, 43 minutes on 6 threads.

::

    PASS  design, size, structure, antenna, crossings, equiv, placement,
          parasitics, corners, routing, exceptions, constrained, sdc, lvs,
          grid, macros, drc (2594 s), goals
    OPEN  electrical  slow: 68 pins over the slew limit (3.097 ns, 2.507 allowed),
                      87 over capacitance (bank_rd_data[489] 453 fF, 300 allowed),
                      17 gated-tree root buffers with 16 loads (8 allowed)
    FAIL  slack       setup/func/slow -1.1869 ns, thread 1 body_read to crc_state[26];
                      145 of 15560 endpoints, TNS -49.78 ns
                      hold -0.064 ns slow (bank 1 A_DIN[6], 47 endpoints),
                      -0.058 ns fast func and -0.093 ns fast shift (axil_wdata[17])
    FAIL  clocks      slew/typ 158 ps at rst_glob_q_n (150 allowed), 1 of 7382 pins
    OPEN  bench, coverage, mutants, gatesim (runs resets and review)
    OPEN  rtl         113 registers unproved, all behind u_map_buffer.rx_last_keep[3]
    SIGNOFF FAIL prescot_dsf (not signed off)

Power (workload activity) is 37.3 mW and the static IR drop 0.48% with ideal
supplies at the TopMetal1 pins, both within the specification. The failed
items of power, ir, slack and clocks that say "remove the row" are pending
rows of record 08 that nothing fails under any more (recovery, output hold in
shift, port skew, power, ir).

The rtl check cannot match one register. ``rx_last_keep`` is loaded with
``4'b1111 << pad``, so its bit 3 is always 1 and synthesis replaced the flop
by a constant. Every unproved register's next state goes through it. Storing
only the three low bits in the RTL removes the difference.

The setup miss is the routed wires against the global-route estimate: the
same database read -0.005 ns at global route and -1.187 ns extracted with the
capacitance times 1.12. The ECO rounds (record 13) repair it on the extracted
wires.

=========================  ==============  ==============
item                       record 08       this run
=========================  ==============  ==============
setup, slow                -2.185 ns       -1.187 ns
worst hold                 -0.161 ns       -0.093 ns
recovery, slow             -0.225 ns       met
port skew                  1.93 ns         0.36 ns (met)
clock slew, typical        226 ps          158 ps
slew / capacitance pins    96 / 74         68 / 87
power, IR drop             not measured    37.3 mW, 0.48%
DRC, LVS                   clean           clean
cells placed               49,012          49,404
=========================  ==============  ==============
