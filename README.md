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
lock,design,bench,coverage,mutants`, the own simulations (divider first rise
and four-state reset check, each with its fault test), the flow through global
placement with the floorplan and scan check and its fault test, and `signoff
run --early` on the placed database. `.ci/run` calls it.

`make signoff` rebuilds everything from a clean checkout to GDS, with four
ECO rounds on extracted parasitics (slow-corner repair, fast-corner hold,
shift-mode hold, and the clk_core round, which trims delay buffers and
mends clock leaves split by an SRAM), runs the sign-off
command with `--record` (so runs/signoff.csv follows the latest full run) and
the own scripts: clock insertion, skew and crossings at every corner and mode,
the scan shift simulation of the final netlist, the four-state simulation, the
divided clocks' first rise, the stamp-to-pin latency, the floorplan, pin,
layer and scan check of the final database, and the TopMetal2 check. It takes
about two hours on 8 threads (121 minutes in record 18). `make views` writes
the hand-off views (GDS, abstract LEF, Liberty and SPEF for each corner, netlist, SDC of
both modes). The block is one level, so flat timing across levels does not
apply.

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog 13, KLayout with its Python module, Python 3 and GNU make, and
the IHP SG13G2 kit under `$PDK_ROOT/ihp-sg13g2`. The flow reads the IHP
platform files of OpenROAD-flow-scripts under `$FLOW_HOME` where they lie.

## Targets and results

Layout figures are from record 18: one clean-checkout `make signoff` of
commit 49bc845 (synthesis through the four ECO rounds, the GDS, sign-off and
the own checks), and `signoff run --record` again on that build from a clean
clone of commit 5f4be57, which removes the pending row of the clock-pin slew
that the first run found nothing under. The RTL is that of e743032. Record 17
is a clean-checkout `make signoff` of 0a68c5a that repeats record 16 figure for
figure. Bench, gatesim and coverage figures are from the second sign-off run
of record 18, whose bench is that of this commit.

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput per TS port, saturated | 47 clk_quarter cycles | 47 | bench `test=workload` (18) | met |
| SYNC stamp error | 1 tick | 0 ticks, every SYNC exact | bench `test=workload` (18) | met |
| SYNC stamp to pin | 18 clk_core | 8 in saturated and idle traffic | `make check-stamp` (18) | met |
| divided clocks' first rise | first clk_core edge after rst_n | as specified, Icarus and Verilator | `make check-divider` (18) | met |
| setup, slow corner, 5% OCV | 0 ns | +0.319 ns | 18 | met |
| hold, every corner and mode | 0 ns | +0.024 ns (shift and func, fast) | 18 | met |
| recovery and removal | 0 ns | met at every corner | 18 | met |
| insertion delay | 3.0 ns | 2.67 ns (scan_clk, slow), 2.55 ns (clk_half, slow) | 18, own clock check | met |
| skew within a domain | 0.6 ns | 0.404 ns clk_core (slow), 0.550 ns scan_clk (shift, slow) | 18, own clock check | met |
| skew between domains at crossings | 0.5 ns | 0.455 ns (clk_core to clk_half, slow), 0.037 ns at the lockup latch | 18, own clock check | met |
| port skew at port registers | sign-off's | 0.35 ns, met | 18, `clocks` | met |
| clock pin slew, typical | 150 ps | 72.5 ps | 18, `clocks` | met |
| uncertainty, derates, port budgets, drivers, loads | specification | as specified | 18, `sdc` | met |
| no false paths or clock groups among the three clocks | none | none | 18, `exceptions` | met |
| slew, capacitance, fanout | Liberty, fanout 8 | none over | 18, `electrical` | met |
| outline | about 2:1, long edges north and south | 2735.0 x 1364.6 um core | 14, floorplan check | met |
| starting utilization | 53% | 53.0% (61.5% placed and routed) | 14, 18 | met |
| signal layers, TopMetal2 | Metal1 to Metal5, TopMetal2 empty | as required, TM2.bR measured | 18, `routing` and own checks | met |
| static IR drop | 3% per rail | 0.12% (ideal supplies at the TopMetal1 pins) | 18, `ir` | met |
| power, workload | none | 37.8 mW | 18, `power` | measured |
| DRC, LVS, antennas | clean | clean (0 DRC violations) | 18 | met |
| coverage | 90% lines and branches | 99.9% lines, 99.9% branches | 18, `coverage` | met |
| mutants | sign-off's bars | not drawn: run `resets` fails on the RTL as Yosys reads it | 18, `mutants` | open |
| bench on the netlists | every run | `resets` fails on both netlists | 18, `gatesim` | missed |
| planned size | about 31,000 cells | 34,024 logic cells, 42,614 synthesized, 51,476 placed and routed | 18 | nearest depth chosen |

## Closed and open

Closed: the specification, interface and review table; the reference model;
the RTL at STAGE_DEPTH 4; the testbench (seven runs and a scan-mode bench);
constraints for both modes; the flow from synthesis to GDS with scan chains,
reset trees, clock trees, wire parasitics fitted to extraction and four ECO
rounds on extracted parasitics; the hand-off views; the own checks, each with
a fault test; full sign-off of the routed design in both modes at every
corner with setup, hold, electrical limits, clock limits, DRC, LVS, antennas,
routing, equivalence, crossings, power grid, IR drop and coverage met, and the
own checks met at every corner and mode, from one clean-checkout `make
signoff` (record 18).

Open (each miss stands in signoff/pending with its figure):

- The RTL is not declared ready to freeze. At synthesis the RTL of e743032
  gives 42,614 cells and 693,261 um2 of standard-cell area (34,024 logic
  cells without buffers, record 18). Every run of the list passes on the RTL
  under Verilator (69 of 70 runs at seeds 1 to 10), but `resets` fails on the
  RTL as Yosys reads it and on both netlists (33 of 35 runs at seeds 1 to 5
  on the Yosys reading): one MAP of a channel is still waiting at the bench's
  derived limit. The divider registers are written with blocking assignments
  on purpose (review item R6), so under Verilator the divided clocks'
  registers sample clk_core data from before the edge, as in silicon, while
  the Yosys reading and the zero-delay netlists sample it after the edge.
  The ports' packet slots then line up one clk_core cycle apart, and the MAP
  token, which runs near its limit under this load, goes three times to a
  thread that holds a SYNC packet for it ahead of the other thread's owed
  MAP turn. Making the waiting SYNC packet yield was tried in four forms,
  and each loses `review_stamps` at saturated ports, so the MAP stream's
  wait rule and owed-turn rule need rework together (review table, test
  status). Until then the mutants cannot be drawn on the run list (28 of 30
  and 16 of 20 caught in a scratch copy that runs `resets` at seed 2).
  `review` seed 6 (a data channel passed over for 26 packet slots while
  MAP-class picks go first) is a listed weakness of the port scheduler.
- The clock pins of SRAM banks 2 and 6 see 323 and 280 ps of slew at the
  slow corner (257 and 222 ps at typical) on the database of record 18, where
  review item R7 budgeted the SRAM input hold at an A_CLK slew of 0.2 ns or
  less. Sign-off's setup and hold, which read those slews, pass, and no
  electrical limit is broken. The own clock check reads slew only where the
  SDC sets a clock-path limit, and the SDC sets none, so the slew measurement
  at every SRAM clock pin that R7 plans is not yet made by `make signoff`.
- The design is not signed off.
