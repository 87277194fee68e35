Reset trees, routing adjustments and clock leaves
=================================================

The first clean-checkout ``make signoff`` of commit 6c2b8fc stopped at global
route. The banks take Metal1 to Metal4 from edge to edge, so every wire out of
the pin channels runs up the inner edges of the bank columns, and with layer
adjustments of 0.65 and 0.45 on Metal2 and Metal3 those edges overflowed into
gcells of no capacity::

    Metal2   219291   95813   43.69%   0 / 2 / 288
    Metal3   416343  190789   45.82%   6 / 0 / 577
    Metal4   543739   91203   16.77%   1 / 3 / 437
    Total   1921120  548659   28.56%  11 / 5 / 1405
    FLOW FAIL: global route overflows on 1405 gcells

The adjustments were taken to 0.5, 0.3, 0.1 and 0.05 on Metal2 to Metal5.
Global route then finished with no overflow in 75 s (637 s before), and the
detailed router converged to no violations (19,315, 4,190, 3,485, 48, 0), in
46 minutes on 4 threads.

Three more changes went into the same build:

- Recovery. repair_design had chained the 2,728 RESET_B loads of the clk_core
  domain reset through eleven buf_1 cells in series (-0.225 ns in record 08).
  Each reset net with more than 64 RESET_B loads now gets a tree built from the
  leaves up after the first global placement, eight loads per buffer, and the
  timing-driven pass leaves it alone.
- Clock slew. Registers that the tree builder left on branch nets get a leaf
  buffer of their own. The worst clock pin at typical went from 226 ps to
  92 ps.
- Port skew. The three divider registers are clocked ahead of the clk_core
  tree by design, so that the divided trees end with the insertion delay of
  clk_core. They are listed as clocked apart for pin timing, and rst_n, their
  only port path, is timed on their real clock arrival.

Sign-off of the timing, clock and electrical groups on the routed database
after the ECO on extracted parasitics (RTL of 215368b, flow in the working
tree of that time)::

    FAIL  slack  setup/func/slow   -1.2554 ns, u_mgmt.u_splice.engine_slot[0] to engine_start[4]; 57 of 15560 endpoints
    FAIL  slack  hold/func/fast    -0.052212 ns, g_bank[3] request_write to A_WEN; 7 endpoints
    FAIL  slack  hold/shift/slow   -0.017647 ns, scan_in[1] to u_splice.capture_low[21]/SCD
    PASS  slack  recovery/func/slow 4.1775 ns
    PASS  clocks port_skew (func, every corner) 0.251, 0.215, 0.123 ns at slow
    PASS  clocks slew/func/typ 91.8 ps, 0 of 7382 pins over
    OPEN  electrical slow: 201 pins over the slew limit (bank write data), 52 over capacitance
    FAIL  parasitics 530 nets without parasitics

The setup miss came from the shift-mode hold session, which had just been
given both corners: its hold buffers landed on functional paths of the splice
engine. The parasitics miss was a naming clash, insert_buffer having given
the reset tree's buffers and nets the same names, so the recovery figure of
this run is optimistic. The next build loads the slow corner in the shift
hold session only after the scan-clock inputs of the divided-clock muxes are
aligned with their functional trees, names the tree nets apart, and adds a
fast-corner hold round after the ECO.

=========================  ============  ============
item                       record 08     this run
=========================  ============  ============
recovery, slow             -0.225 ns     +4.18 ns (optimistic)
port skew, clk_core slow   1.93 ns       0.25 ns
clock slew, typical        226 ps        92 ps
fanout pins over           10            0
setup, slow                -2.185 ns     -1.255 ns
hold, fast func            -0.051 ns     -0.052 ns
slew / capacitance pins    96 / 74       201 / 52
=========================  ============  ============

DRC, LVS, equivalence and the functional checks were not run on this
database.
