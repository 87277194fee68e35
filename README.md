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
shift-mode hold, and the clk_core delay-buffer trim), runs the sign-off
command with `--record` (so runs/signoff.csv follows the latest full run) and
the own scripts: clock insertion, skew and crossings at every corner and mode,
the scan shift simulation of the final netlist, the four-state simulation, the
divided clocks' first rise, the stamp-to-pin latency, the floorplan, pin,
layer and scan check of the final database, and the TopMetal2 check. It took
about 100 minutes on 8 threads with the first two rounds (record 14); the
other two added about 8 minutes in records 15 and 16. `make views` writes the hand-off
views (GDS, abstract LEF, Liberty and SPEF for each corner, netlist, SDC of
both modes). The block is one level, so flat timing across levels does not
apply.

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog 13, KLayout with its Python module, Python 3 and GNU make, and
the IHP SG13G2 kit under `$PDK_ROOT/ihp-sg13g2`. The flow reads the IHP
platform files of OpenROAD-flow-scripts under `$FLOW_HOME` where they lie.

## Targets and results

Layout figures are from record 16: `signoff run --record` and the own checks
on a clean clone of commit 645d738, whose build was carried over from
records 14 and 15 and completed with the fourth ECO round and the final stage
by the committed scripts. Record 14 is a clean-clone `make signoff` of
16ff309 through the second round, and record 15 adds the shift-mode hold
round. The RTL is that of e743032 in all three. Bench figures are from record
16, whose bench adds one MAP case to the `maps` run. No single clean-checkout
`make signoff` has yet run all four rounds end to end.

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput per TS port, saturated | 47 clk_quarter cycles | 47 | bench `test=workload` (16) | met |
| SYNC stamp error | 1 tick | 0 ticks, every SYNC exact | bench `test=workload` (16) | met |
| SYNC stamp to pin | 18 clk_core | 8 in saturated and idle traffic | `make check-stamp` (14, same RTL) | met |
| divided clocks' first rise | first clk_core edge after rst_n | as specified, Icarus and Verilator | `make check-divider` (14, same RTL) | met |
| setup, slow corner, 5% OCV | 0 ns | +0.314 ns | 16 | met |
| hold, every corner and mode | 0 ns | +0.039 ns (shift, fast), +0.042 ns (func, fast) | 16 | met |
| recovery and removal | 0 ns | met at every corner | 16 | met |
| insertion delay | 3.0 ns | 2.67 ns (scan_clk, slow), 2.55 ns (clk_half, slow) | 16, own clock check | met |
| skew within a domain | 0.6 ns | 0.351 ns clk_core (slow), 0.548 ns scan_clk (shift, slow) | 16, own clock check | met |
| skew between domains at crossings | 0.5 ns | 0.467 ns (clk_core to clk_half, slow), 0.033 ns at the lockup latch | 16, own clock check | met |
| port skew at port registers | sign-off's | 0.34 ns, met | 16, `clocks` | met |
| clock pin slew, typical | 150 ps | 153.9 ps at 3 pins of one leaf net | 16, `clocks` | missed |
| uncertainty, derates, port budgets, drivers, loads | specification | as specified | 16, `sdc` | met |
| no false paths or clock groups among the three clocks | none | none | 16, `exceptions` | met |
| slew, capacitance, fanout | Liberty, fanout 8 | none over | 16, `electrical` | met |
| outline | about 2:1, long edges north and south | 2735.0 x 1364.6 um core | 14, floorplan check | met |
| starting utilization | 53% | 53.0% (61.5% placed and routed) | 14, 16 | met |
| signal layers, TopMetal2 | Metal1 to Metal5, TopMetal2 empty | as required, TM2.bR measured | 16, `routing` and own checks | met |
| static IR drop | 3% per rail | 0.12% (ideal supplies at the TopMetal1 pins) | 16, `ir` | met |
| power, workload | none | 37.8 mW | 16, `power` | measured |
| DRC, LVS, antennas | clean | clean (0 DRC violations) | 16 | met |
| coverage | 90% lines and branches | 98.7% lines, 98.0% branches | 16, `coverage` | met |
| mutants | sign-off's bars | not drawn: run `resets` fails on the RTL as Yosys reads it | 16, `mutants` | open |
| bench on the netlists | every run | `resets` fails on both netlists | 16, `gatesim` | missed |
| planned size | about 31,000 cells | 34,024 logic cells, 42,614 synthesized, 51,468 placed and routed | 16 | nearest depth chosen |

## Closed and open

Closed: the specification, interface and review table; the reference model;
the RTL at STAGE_DEPTH 4; the testbench (seven runs and a scan-mode bench);
constraints for both modes; the flow from synthesis to GDS with scan chains,
reset trees, clock trees, wire parasitics fitted to extraction and four ECO
rounds on extracted parasitics; the hand-off views; the own checks, each with
a fault test; full sign-off of the routed design in both modes at every
corner with setup, hold, electrical limits, DRC, LVS, antennas, routing,
equivalence, crossings, power grid, IR drop and coverage met, and the own
clock check met at every corner and mode (record 16).

Open (each miss stands in signoff/pending with its figure):

- The RTL is not yet declared ready to freeze. At synthesis the RTL of
  e743032 gives 42,614 cells and 693,261 um2 of standard-cell area (34,024
  logic cells without buffers, record 16). Every run of the list passes on
  the RTL under Verilator, and 69 of 70 runs at seeds 1 to 10, but the
  `resets` run fails on the RTL as Yosys reads it and on both netlists, which
  sign-off proves equal to that reading: one MAP of channel 15 is still
  waiting at the bench's derived limit after `rst_core_n`. Two causes were
  found, and the RTL needs a change for each. The frame engine gives the MAP
  token to a thread that holds a SYNC packet for it without checking the
  other thread's owed MAP turn, which breaks the specification's owed-turn
  rule (three deferrals of channel 15 in that window). The divider registers
  are written with blocking assignments, so under Verilator the divided
  clocks' registers sample clk_core data from before the edge, as in
  silicon, while the Yosys reading and the zero-delay netlists sample it
  after the edge; the ports' packet slots then line up one clk_core cycle
  apart and the test passes in one alignment only. Until then the mutants
  cannot be drawn on the run list (28 of 30 and 16 of 20 caught in a scratch
  copy that runs `resets` at seed 2). `review` seed 6 shows a data channel
  passed over for 26 packet slots while MAP-class picks go first, and a
  bench variant once stalled a channel after the `rst_half_n` aborts of
  `maps` seed 5; both are listed in the review table.
- Clock-pin slew at typical is 153.9 ps at three registers of one MAP-buffer
  leaf net (150 allowed).
- Record 16 was assembled from three runs of the committed scripts (see
  records 14 to 16). A clean-checkout `make signoff` of this commit is the
  next run to make.
- The design is not signed off.
