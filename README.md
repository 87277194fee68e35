# prescot_dsf

prescot_dsf is the downstream MAC framer and management inserter of the CMTS MAC
chip. It stores frame bodies from the forwarding engine per channel in eight
512x64 SRAM banks, builds DOCSIS MAC frames (MAC header, privacy and service
extended headers, HCS, CRC-32), splices SYNC and MAP messages between them and
packs everything into 188-byte MPEG-TS packets for 16 QAM channels on two ports.
It is one flat block on IHP SG13G2 with ten SRAM macros, clocked by clk_core at
122.88 MHz and by clk_half and clk_quarter divided from it, with scan_clk in
scan shift.

![routed layout](runs/layout.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst and the review table is doc/design_review.rst.

## Test command

    make ci

It runs the model's self-test, `signoff run signoff/prescot_dsf.toml --only
lock,design,bench`, the own simulations (divider first rise and four-state
reset check, each with its fault test), the flow through global placement with
the floorplan and scan check and its fault test, and `signoff run --early` on
the placed database. `.ci/run` calls it.

`make signoff` rebuilds everything from a clean checkout to GDS, with both ECO
rounds, and runs the sign-off command and the own scripts: clock insertion,
skew and crossings at every corner and mode, the scan shift simulation of the
final netlist, the four-state simulation, the divided clocks' first rise, the
stamp-to-pin latency, the floorplan, pin, layer and scan check of the final
database, and the TopMetal2 check. It took about two hours on 8 threads
(record 13). `make views` writes the hand-off views (GDS, abstract LEF,
Liberty and SPEF for each corner, netlist, SDC of both modes). The block is
one level, so flat timing across levels does not apply.

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog 13, KLayout with its Python module, Python 3 and GNU make, and
the IHP SG13G2 kit under `$PDK_ROOT/ihp-sg13g2`. The flow reads the IHP
platform files of OpenROAD-flow-scripts under `$FLOW_HOME` where they lie.

## Targets and results

Layout figures are from record 13: `make signoff` of commit 1716973 (RTL of
ad9394e) from a clean clone, both ECO rounds included. Record 12 is the same
database without the ECO rounds. Bench figures are from the bench of commit
1716973 on the same RTL. The RTL of commit 94c4f37 differs from it only in
one register of the MAP buffer, and the `rtl` check proves it equal to record
13's netlists.

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput per TS port, saturated | 47 clk_quarter cycles | 47 | bench `test=workload` | met |
| SYNC stamp error | 1 tick | 0 ticks, every SYNC exact | bench `test=workload` | met |
| SYNC stamp to pin | 18 clk_core | 8 in saturated and idle traffic | `make check-stamp` (13) | met |
| divided clocks' first rise | first clk_core edge after rst_n | as specified, Icarus and Verilator | `make check-divider` (13) | met |
| setup, slow corner, 5% OCV | 0 ns | -0.687 ns (34 endpoints, TNS -6.09 ns) | 13 | missed |
| hold, every corner and mode | 0 ns | -0.090 ns (shift, fast), -0.057 ns (func, fast), at axil_wdata[17] | 13 | missed |
| recovery and removal | 0 ns | met at every corner | 13 | met |
| insertion delay | 3.0 ns | 2.81 ns (clk_core, slow) | 13, own clock check | met |
| skew within a domain | 0.6 ns | 0.618 ns clk_core (slow), 0.771 ns scan_clk (shift, slow) | 13, own clock check | missed |
| skew between domains at crossings | 0.5 ns | 0.523 ns at one lockup latch, 0.47 ns elsewhere | 13, own clock check | missed |
| port skew at port registers | sign-off's | met | 13, `clocks` | met |
| clock pin slew, typical | 150 ps | 158 ps at one pin (rst_glob_q_n) | 13, `clocks` | missed |
| uncertainty, derates, port budgets, drivers, loads | specification | as specified | 13, `sdc` | met |
| no false paths or clock groups among the three clocks | none | none | 13, `exceptions` | met |
| slew, capacitance, fanout | Liberty, fanout 8 | 2 slew and 14 capacitance pins over | 13, `electrical` | missed |
| outline | about 2:1, long edges north and south | 2719.7 x 1360.8 um core | 13, floorplan check | met |
| starting utilization | 53% | 53.0% (61.0% placed and routed) | 03, 13 | met |
| signal layers, TopMetal2 | Metal1 to Metal5, TopMetal2 empty | as required, TM2.bR measured | 13, `routing` and own checks | met |
| static IR drop | 3% per rail | 0.48% (ideal supplies at the TopMetal1 pins) | 13, `ir` | met |
| power, workload | none | 37.4 mW | 13, `power` | measured |
| DRC, LVS, antennas | clean | clean | 13 | met |
| coverage | 90% lines and branches | not measured on the run list (two runs fail) | 13 | open |
| planned size | about 31,000 cells | 33,055 logic cells, 41,253 synthesized, 49,738 placed and routed | 13 | nearest depth chosen |

## Closed and open

Closed: the specification, interface and review table; the reference model;
the RTL at STAGE_DEPTH 4; the testbench (seven runs and a scan-mode bench);
constraints for both modes; the flow from synthesis to GDS with scan chains,
reset trees, clock trees and two ECO rounds on extracted parasitics; the
hand-off views; the own checks, each with a fault test; full sign-off of the
routed design in both modes at every corner with clean DRC, LVS, antennas,
routing, equivalence, crossings, power grid and IR drop (records 12 and 13).

Open (each miss stands in signoff/pending with its figure):

- The RTL is not ready to freeze. At synthesis the RTL of ad9394e gives
  41,263 cells and 668,678 um2 of standard-cell area (33,055 logic cells
  without buffers, record 13). Bench runs `resets` and `review` fail two
  seeds of five each on MAP and data scheduling in the frame engine (the MAP
  turn is kept per thread, not per channel, and data can stop on a channel
  while MAPs keep arriving). A MAP cut by rst_half_n in the cycle of its
  context save can resume on its next packet (maps run, seed 2 only, caught by
  an RTL assertion). Coverage and mutants are
  therefore not measured on the project's run list; a scratch copy with
  passing seeds gave 99.34% of lines, 98.80% of branches and 29 of 30 and 18
  of 20 mutants caught.
- Setup -0.687 ns at the slow corner, hold -0.090 ns on an AXI4-Lite input,
  clock-pin slew at one pin, 16 electrical pins, skew 0.018 ns over the limit
  in clk_core and 0.171 ns in shift, one crossing 0.023 ns over.
- runs/signoff.csv still holds the figures of record 08.
- The design is not signed off.
