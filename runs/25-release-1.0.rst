Release 1.0
===========

The release run of the frozen RTL, the frozen outline and the pin order, with
the fifth ECO round that mends the slew at the SRAM inputs (record 24's
electrical miss) and the timing model's read-back that orders each input's
setup and hold window.

Run
---

A clean clone of 05338c2 ran ``make signoff RELEASE=1 THREADS=8`` from an
empty build: synthesis to GDS, then the sign-off command with ``--release``
beside the own checks and the views, then the view read-backs with their fault
tests and the layout picture. The flow stages took 10,662 s (178 minutes) and
the whole run 14,518 s (242 minutes). The project's lock folder was linked beside the
clone, so ``lock`` was judged.

The stages up to the fourth ECO round are those of record 24: the clean
build gave a 5_6_clock database equal byte for byte to record 24's, and the
timing reports of 3_place, 4_cts, 5_1_grt and 5_6 are equal too. The fifth
ECO round found five SRAM inputs over 0.476 ns at slow and mended them, with
39 nets rerouted and no router violation:

::

    eco: 5 SRAM inputs over 0.476 ns at slow
    eco: u_desc.u_sram.u_macro/A_DIN[17] 0.562 ns, slew_buffer_0 behind hold23674 (sg13g2_dlygate4sd3_1)
    eco: u_desc.u_sram.u_macro/A_DIN[15] 0.535 ns, slew_buffer_1 behind hold23671 (sg13g2_dlygate4sd3_1)
    eco: u_desc.u_sram.u_macro/A_DIN[3] 0.610 ns, slew_buffer_2 behind hold23650 (sg13g2_dlygate4sd3_1)
    eco: u_desc.u_sram.u_macro/A_ADDR[5] 0.478 ns, slew_buffer_3 behind hold23514 (sg13g2_dlygate4sd3_1)
    eco: u_map_buffer.u_map.u_macro/A_ADDR[5] 0.890 ns, place18315 sg13g2_buf_2 to sg13g2_buf_8
    eco: 39 nets rerouted

Its database is equal to the one of the trial on a copy of record 24's build.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    3 of 3 items passed
    PASS  structure    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  crossings    4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
            slew/func/slow_1p08V_125C: 0 pins over; worst
            u_desc.u_sram.u_macro/A_DIN[2] 0.4679 ns (at most 0.5952)
    PASS  slack        36 of 36 items passed
    PASS  corners      12 of 12 items passed
    PASS  grid         7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  equiv        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          12 of 12 items passed
    PASS  coverage     8 of 8 items passed
    PASS  bench        11 of 11 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  macros       15 of 15 items passed
    PASS  power        3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      14 of 14 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            all: 90 % (at least 85), 27 of 30 caught
            control: 90 % (at least 70), 18 of 20 caught
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed
    SIGNOFF PASS prescot_dsf: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` compared the run with runs/signoff.csv of record 24, and every
figure lay within 2%. A release cannot write the record, so
``signoff run --record --only
bench,design,size,placement,routing,power,slack,constrained,exceptions`` ran
on this build from a second clone of 05338c2. Its 15 figures equal this run's
(cell area 985,092 um2, wire length 4.3104 m, power 40.466 mW, setup slack
+0.1525 ns), and runs/signoff.csv is from it.

=========================  ============  ============  ============
figure                     record 21     record 24     record 25
=========================  ============  ============  ============
setup slack, slow          +0.131 ns     +0.152 ns     +0.153 ns
hold slack, fast           +0.050 ns     +0.039 ns     +0.039 ns
clock slew, typical        58.9 ps       74.8 ps       74.8 ps
port skew                  0.275 ns      0.240 ns      0.240 ns
clk_core skew, slow        0.442 ns      0.534 ns      0.534 ns
clk_half skew, slow        0.532 ns      0.299 ns      0.299 ns
scan_clk skew, shift       0.532 ns      0.534 ns      0.534 ns
worst crossing             0.424 ns      0.452 ns      0.452 ns
latest insertion           2.736 ns      2.629 ns      2.629 ns
SRAM clock-pin slew        0.041 ns      0.125 ns      0.125 ns
worst SRAM input slew      (passed)      0.890 ns      0.468 ns
synthesized cells          42,858        42,449        42,449
placed cells               52,072        51,845        51,849
cell area                  983,285 um2   984,983 um2   985,092 um2
wire length                4.240 m       4.310 m       4.310 m
power, workload            39.56 mW      40.47 mW      40.47 mW
static IR drop             0.37%         0.27%         0.27%
die area, um2              3,833,929     3,833,929     3,833,929
DRC violations             0             0             0
coverage, lines/branches   99.87/99.86%  99.74/99.86%  99.74/99.86%
mutants                    28/30, 18/20  28/30, 18/20  27/30, 18/20
=========================  ============  ============  ============

The mutant draw of a release differs from that of an ordinary run (16
mutants set aside by rule and redrawn). The new survivor, 24, inverts
scan_clk at the scan input of the clk_half mux; no run of the sign-off bench
toggles scan_clk, so nothing can catch it. The bars are met, and the better
test, a scan-mode run in the sign-off bench, is not written.

Cells by class in the final database (``make report-cells``; record 21 read
from its own final database):

==============================  ==========  ==========
class                           record 21   record 25
==============================  ==========  ==========
SRAM macros                     10          10
sequential cells                7,627       7,549
multi-input combinational       28,921      28,617
inverters                       3,479       3,318
buffers                         24          17
timing repair buffers           9,171       9,459
clock buffers                   2,241       2,331
clock gates                     107         106
antenna diodes                  502         452
fillers                         119,028     118,313
==============================  ==========  ==========

The die area as sign-off measures it meets the outline goal of 3,840,000
um2, and ``goals`` passes.

Own checks
----------

Every own check passes:

- clock check, func and shift, at slow, typ and fast: clk_core skew 0.534 ns,
  clk_half 0.299 ns, clk_quarter 0.073 ns and scan_clk in shift 0.534 ns at
  slow; latest insertion 2.629 ns (bank 6 A_CLK); worst crossing 0.452 ns
  (clk_core to clk_half); SRAM clock-pin slew at most 0.125 ns (48 and 9
  items passed);
- scan shift of the final netlist: 8 chains of 942 or 943 flops (7,538 of
  7,538), each returning its bits delayed by exactly its length;
- four-state 18 of 18, divider first rise (696 checks, Icarus and
  Verilator), stamp to pin 8 clk_core cycles in saturated and idle traffic;
- the final floorplan check with the pin order, and TopMetal2 empty with
  TM2.bR.

Views
-----

The views were built from the final database, and every read-back and its
fault test passed:

- LEF against the final database, and the netlist with each corner's SPEF in
  OpenSTA; their fault tests fail on a removed pin, a moved pin, a removed
  net section and a renamed cell;
- the timing models (one input and one output of every interface at each
  corner, 11 static ports without arcs, top timing at each port's own
  period); the fault test fails on all six damaged copies;
- the hand-off SDC of each mode: all 380 ports within 2% of the period of
  the project SDC's slack at slow setup and fast hold, 1151 and 1143
  constraints with none missing; its fault test fails on a removed input
  delay;
- the pin table (380 pins, equal to record 24's); its fault test fails on an
  unplaced pin.

The setup arc of ``fwd_valid`` still crosses zero (0.153, 0.005 and -0.075
ns at slow, typ and fast), which the check now accepts, since it runs one way
over the corners; its setup and hold window is 1.042, 0.646 and 0.420 ns.

::

    views: slow window          clk_core -> fwd_valid        1.042 ns
    views: typ  window          clk_core -> fwd_valid        0.646 ns
    views: fast window          clk_core -> fwd_valid        0.420 ns
    port slack, mode func, slow setup, 380 ports within 0.163 ns of the project SDC: pass
    port slack, mode func, fast hold, 380 ports within 0.163 ns of the project SDC: pass
    port slack, mode shift, slow setup, 380 ports within 0.800 ns of the project SDC: pass
    port slack, mode shift, fast hold, 380 ports within 0.800 ns of the project SDC: pass

The layout picture in runs/ was drawn from this run's final database by
``make picture``.

Not checked
-----------

- DRC ran the kit's main rules only; the sign-off command leaves the kit's
  extra rules out of a release of over 10,000 cells, and density is not
  checked. The SRAMs are checked as the kit's black boxes in DRC and LVS.
- Power is at the typical corner on activity without cell delays, so glitch
  power is left out, and the IR drop is static with ideal supplies at the
  TopMetal1 pins.
- A scan capture cycle is not timed, and no test patterns were generated.
- ``make regress`` was not run on this commit. Its last run (85de67a, the
  same RTL and bench) gave 69 of 70, with ``review`` seed 6 failing.
