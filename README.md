# prescot_dsf

prescot_dsf is the downstream MAC framer and management inserter of the CMTS MAC
chip. It stores frame bodies from the forwarding engine per channel in eight
512x64 SRAM banks, builds DOCSIS MAC frames (MAC header, privacy and service
extended headers, HCS, CRC-32), splices SYNC and MAP messages between them and
packs everything into 188-byte MPEG-TS packets for 16 QAM channels on two ports.
It is one flat block on IHP SG13G2 with ten SRAM macros, clocked by clk_core at
122.88 MHz and by clk_half and clk_quarter divided from it, with scan_clk in
scan shift.

![routed layout of release 1.1](runs/layout-1v1.png)

The specification, the interface description (ports and registers), the
review table and the integration notes are in doc/.

## Test command

    make ci

It runs the model's self-test, `signoff run signoff/prescot_dsf_1v1.toml --only
lock,design,bench,coverage,mutants` (at `-j 11`) on the RTL and bench of release
1.1, the own simulations (divider first rise, four-state reset check on the 1.1
RTL and the write-queue check of the bench, each with its fault test), and
release 1.0's flow through detailed placement (4 threads), whose first step
stitches the scan chains. On the placed database it runs the floorplan, pin-order
and scan check. Its scan items hold every scan flop in one of the eight chains,
each chain from its `scan_in` to its own `scan_out`, a lockup latch exactly where
a chain passes from one clock tree to another, and chain lengths within 10% of the
mean. CI also runs the check's fault tests (a bank turned round, two pins swapped,
the unstitched database of global placement, which must fail every chain item, and
a copy with one lockup latch bypassed), the floorplan's utilization gate and
`signoff run --early` on the globally placed database. The four parts run side by
side, each into build/prescot_dsf/ci/PART.log, which is printed whole when the part
ends. `.ci/run` calls it.

## Two releases

Release 1.1 is the current release. It is release 1.0's final database with
the port scheduler's functional ECO (eco/, which holds the changed RTL and bench
files in full and a note of what changed and why). Release 1.0 is the flow from
rtl/ to GDS, and stays buildable. `VERSION` selects the release that sign-off,
the own checks and the views judge:

| target | builds and judges |
|---|---|
| `make signoff` | release 1.0, with signoff/prescot_dsf.toml, from rtl/ |
| `make signoff VERSION=1.1` | release 1.0's database first, then the ECO of release 1.1 on it, judged with signoff/prescot_dsf_1v1.toml |
| `make eco` | the ECO alone, into build/prescot_dsf_1v1 |
| `make regress` | the bench runs of release 1.1 at seeds 1 to 10 |

Release 1.0's configuration keeps judging release 1.0 as released, with the
release's RTL, bench and outline, so its verdict and record 25 stay
reproducible.

`make signoff` rebuilds everything from a clean checkout to GDS, with five
ECO rounds on extracted parasitics (slow-corner repair, fast-corner hold,
shift-mode hold, the clock round, which trims delay buffers, mends clock
leaves split by an SRAM, buffers SRAM clock pins far from their driver and
sets the divided trees' scan clock delay in shift, and the electrical round,
which buffers or upsizes the drivers of SRAM inputs whose slew at slow is
over 80% of the macros' limit). It then runs the
sign-off command with `--record` (so runs/signoff.csv follows the latest full
run) beside the own scripts: clock insertion, skew and crossings at every
corner and mode, the scan shift simulation of the final netlist, the
four-state simulation, the divided clocks' first rise, the stamp-to-pin
latency, the floorplan, pin, layer and scan check of the final database, and
the TopMetal2 check. Last it builds the hand-off views and reads each one back
with its fault test, and draws runs/layout.png (runs/layout-1v1.png for
release 1.1). `make signoff RELEASE=1` runs
the sign-off command with `--release`. Make passes no `-o` to a sub-make, so
on a build carried from another run the files held old are named again in
`HOLD` (for example `make signoff VERSION=1.1 HOLD="$F" -o $F` for one file
F), and the own checks and views then leave them alone. A run takes three to five hours on 8
threads. The block is one level, so flat timing across levels does not apply.

`make views` writes the hand-off views into build/prescot_dsf/views
(build/prescot_dsf_1v1/views with `VERSION=1.1`): the GDS,
the final netlist, the abstract LEF, a Liberty timing model and SPEF per
corner, a stand-alone SDC per mode with every port budget as a number, and the
pin table. `make check-views` reads them back (LEF against the final
database, netlist and SPEF in OpenSTA, the timing models under one instance
of the abstract, the SDC against the project SDC on sign-off's parasitics).
The integration notes say what each view rests on.

`make regress` runs the twelve bench runs of release 1.1 at seeds 1 to 10 under
Verilator, one line per run and seed, with the scheduler's wait monitor bound
in against the specification's bound, and exits non-zero on any failure
(REGRESS_DESIGN=design.json runs release 1.0's). It stays outside `make ci`
and `make signoff`.

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog 13, KLayout with its Python module, Python 3, GNU make and
flock, and the IHP SG13G2 kit under `$PDK_ROOT/ihp-sg13g2`. The flow reads the
IHP platform files of OpenROAD-flow-scripts under `$FLOW_HOME` where they lie.

## Targets and results

Rows marked 31 are from record 31, the release run of release 1.1: a
clean-checkout `make signoff VERSION=1.1 RELEASE=1 THREADS=8` of commit
1c5cd61 from an empty build. It built release 1.0's database, ran the ECO on it
and gave SIGNOFF PASS with the release bars (32 checks passed; not
applicable: rebuilt, levels), and every own check and every view read-back
passed with its fault test. Release 1.0's figures (record 25) are in the
table of release 1.1 below, and runs/signoff.csv holds both releases'.

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput per TS port, saturated | 47 clk_quarter cycles | 47 at the sign-off seeds; under MAP traffic (`map_rate`) 47, and 48 or 49 for a few packets that start a MAP; 48 and 49 at some boundaries where a MAP opens in the plan, in `workload` at seeds 11 and 12 | bench `test=workload` and `test=map_rate` (31) | met at sign-off, miss listed (S5) |
| SYNC stamp error | 1 tick | 0 ticks, every SYNC exact | bench (31) | met |
| SYNC stamp to pin | 18 clk_core | 8 in saturated and idle traffic | `make check-stamp` (31) | met |
| divided clocks' first rise | first clk_core edge after rst_n | as specified, Icarus and Verilator | `make check-divider` (31) | met |
| setup, slow corner, 5% OCV | 0 ns | +0.110 ns | 31 | met |
| hold, every corner and mode | 0 ns | +0.039 ns (fast; shift +0.039 ns) | 31 | met |
| recovery and removal | 0 ns | met at every corner | 31 | met |
| insertion delay | 3.0 ns | 2.629 ns (clk_core, slow), 2.614 ns (clk_half, slow), 2.752 ns (scan_clk, shift, slow) | 31, own clock check | met |
| skew within a domain | 0.6 ns | 0.522 ns clk_core, 0.299 ns clk_half, 0.077 ns clk_quarter (slow); 0.522 ns scan_clk (shift, slow) | 31, own clock check | met |
| skew between domains at crossings | 0.5 ns | 0.440 ns (clk_core to clk_half, slow) | 31, own clock check | met |
| SRAM clock-pin slew (review item R7) | 0.2 ns | 0.125 ns (bank 5, slow) | 31, own clock check | met |
| port skew at port registers | sign-off's | 0.233 ns, met | 31, `clocks` | met |
| clock pin slew, typical | 150 ps | 74.97 ps | 31, `clocks` | met |
| uncertainty, derates, port budgets, drivers, loads | specification | as specified | 31, `sdc` | met |
| no false paths or clock groups among the three clocks | none | none | 31, `exceptions` | met |
| slew, capacitance, fanout | Liberty, fanout 8 | none over; worst SRAM input slew 0.468 ns (slow) | 31, `electrical` | met |
| outline | about 2:1, long edges north and south | 2736.00 x 1368.36 um core, frozen | 31, `size` and floorplan check | met |
| die area (outline goal) | 3,840,000 um2 | 3,833,929 um2 as sign-off measures it (2756.16 x 1391.04 um) | 31, `goals` | met |
| starting utilization | 53% | 52.8% of the frozen core (release 1.0's floorplan) | 25, floorplan check | met |
| signal layers, TopMetal2 | Metal1 to Metal5, TopMetal2 empty | as required, TM2.bR measured | 31, `routing` and own checks | met |
| static IR drop | 3% per rail | 0.27% (ideal supplies at the TopMetal1 pins) | 31, `ir` | met |
| power, workload | none | 41.49 mW | 31, `power` | measured |
| DRC, LVS, antennas | clean | clean (0 DRC violations; the kit's main rules, density not checked) | 31 | met |
| coverage | 90% lines and branches | 99.7% lines, 99.7% branches | 31, `coverage` | met |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 (release 1.1 draw) | 31, `mutants` | met |
| bench on the netlists | every run | every run passes on both netlists | 31, `gatesim` | met |
| planned size | about 31,000 cells | 43,718 synthesized, 53,406 placed and routed (1,004,073 um2) | 31 | nearest depth chosen |

## Release 1.1 (current release)

Release 1.1 is commit 1c5cd61. Its run is record 31 (runs/31-release-1.1.rst):
a clean-checkout `make signoff VERSION=1.1 RELEASE=1 THREADS=8` from an empty
build, which built release 1.0's database, ran the ECO on it and gave SIGNOFF
PASS with `--release` (32 checks passed; not applicable: rebuilt,
levels). Every own check passed, and so did every view read-back with its
fault test. The whole run took 197 minutes on 8 threads.

Release 1.1 gives the port scheduler a bound on every channel's wait (the
specification, Credits and scheduling, Wait bound): a data channel with credit
and a frame, and a channel with a MAP pending, is picked within D = 24 + 7E
packet slots of its port, where E counts the SYNC expiries that can fall in the
wait. That is 24 slots without SYNCs and 38 at a SYNC interval of 600 ticks or
more. At intervals of 109 ticks or less no bound holds, and release 1.1 needs
an interval of 110 ticks or more for every channel to make progress (interface
notes, SYNC_INTERVAL). Its frame engine shows a thread only the picks that the
thread accepts, so a port no longer idles behind a refused MAP pick. Its RTL is
eco/rtl, its bench eco/tb and its sign-off configuration
signoff/prescot_dsf_1v1.toml, which includes the same locked limits as release
1.0 and adds a `[frozen]` table on release 1.0's final database. Records 27 to
30 trace the rule's earlier forms and why each was replaced.

| figure | release 1.1 (record 31) | release 1.0 (record 25) |
|---|---|---|
| setup slack, slow, func | +0.110 ns | +0.153 ns |
| hold slack, fast | +0.039 ns | +0.039 ns |
| latest insertion, slow | 2.629 ns | 2.629 ns |
| skew in a domain, slow | 0.522 ns (clk_core and scan_clk) | 0.534 ns (clk_core and scan_clk) |
| worst crossing, slow | 0.440 ns | 0.452 ns |
| worst SRAM input slew, slow | 0.468 ns | 0.468 ns |
| cells at synthesis | 43,718 | 42,459 |
| placed cells, cell area | 53,406, 1,004,073 um2 | 51,849, 985,092 um2 |
| die area | 3,833,929 um2 | 3,833,929 um2 |
| wire length | 4.415 m | 4.310 m |
| power, workload | 41.49 mW | 40.47 mW |
| static IR drop, worst rail | 0.27% | 0.27% |
| DRC violations | 0 | 0 |
| coverage | 99.69% lines, 99.72% branches | 99.74% lines, 99.86% branches |
| mutants | 28 of 30, 17 of 20 control | 27 of 30, 18 of 20 control |
| scan | 8 chains of 942 to 1012 flops | 8 chains of 942 or 943 flops |
| bench runs | 12 | 7 |

The ECO stage copies the changed registers' cones into the routed database,
cut where a release gate already drives the same function (found on 65536
random patterns and proved by comparing the patched release netlist with the
1.1 netlist), sweeps the release cells that no longer drive anything, stitches
the new flops into the scan chain of their neighbours, and reroutes. Its setup
round splits release nets on failing paths whose locked driver also feeds
distant loads and repairs by sizing, the patch bypasses chains of more than
three of its own rebuffer cells, and its hold rounds give each new scan link
under 0.03 ns a delay cell at the scan pin (records 29 and 30). Every script
and patch of the ECO runs in the release build; none is left that the layout
no longer needs.

The hand-off is that of release 1.0, written from the 1.1 database into
build/prescot_dsf_1v1/views. runs/table.csv has the release row, and
runs/signoff.csv holds the figures of `--record` runs of 5a694c0 on builds
equal in their figures to the releases' (a release cannot write the record).

## Release 1.0

Release 1.0 is commit 05338c2. Its run is record 25 (runs/25-release-1.0.rst):
a clean-checkout `make signoff RELEASE=1 THREADS=8` from an empty build, which
gave SIGNOFF PASS with `--release` (30 checks passed; not applicable: frozen,
rebuilt, levels, faults). Every own check passed, and so did every view
read-back and its fault test. The flow stages took 178 minutes on 8 threads.
Release 1.1 replaces it. `make signoff` still builds and judges it with its
own RTL, bench and configuration, and its database is the start of release
1.1's ECO. Its figures are in the table of release 1.1 above.

Release 1.0 keeps these faults, which release 1.1 mends:

- Its frame thread loads a pick that `pick_ready` refuses (it leaves its idle
  state on `pick_valid` alone), so a packet can go out that the scheduler never
  counted as a pick. When the refused pick is a channel inside a MAP, that
  packet can only continue the MAP, so the port idles for up to the rest of
  the other port's MAP packet. Cost: on release 1.0's RTL the 1.1 bench's
  `map_rate +phase=6 +no_wait_limits` at seed 1 sends a packet 90 clk_quarter
  cycles after the previous one, 43 of them idle, with every channel of the
  port holding work, against 47, and `map_rate +no_wait_limits` fails at 3 of
  10 seeds (packets of 81, 87 and 88 cycles; record 31). Without
  `+no_wait_limits` `map_rate` fails there on the wait bound first.
- A data channel's wait behind other channels' MAPs has no bound: `make
  regress` fails at `review` seed 6 (channel 7 stops sending for 12,000
  cycles while MAP-class picks go first), 69 of 70 on 85de67a, and `map_rate`
  on its RTL fails the wait bound at seeds 1 to 10.
- The release bench has receiver and limit faults that the 1.1 bench fixes
  (records 26 and 28): a twin pool frame or MAP after a reset, a packet that
  ends across the reset pin, MAP and sending limits that assumed a packet of
  every channel in every eighth slot, and a fixed MAP limit in `maps`. Release
  1.0's runs do not reach them at the seeds of sign-off.
- Its mutant draw has a fifth survivor, 24 (scan_clk inverted at the scan
  input of the clk_half mux), since no run of its bench toggles scan_clk. The
  1.1 bench's scan-mode run catches it (record 26). The `maps` MAP-stop check
  of both benches stays statistical (1 to 10 stops in 16 trials over seeds 1
  to 30).

## Closed and open

Closed: the specification, interface and review table; the reference model;
release 1.0's RTL, frozen since record 21 except for the write queue, which
has two entries since coverage showed its third entry never loaded (42,459
cells and 691,169 um2 of standard-cell area at synthesis); release 1.1's RTL
(eco/rtl: the scheduler's wait bound and the engine's accepted picks) and its
functional ECO; the RTL's assertions, disabled in scan shift as well as by
their domain resets; the 1.1 bench (twelve runs, among them `map_rate`; a
scan-mode bench with a shift run; and a write-queue check at
the `fwd_` ports with its fault test); constraints for both modes; the frozen
outline (2756.16 x 1391.04 um die, the floorplan refuses a netlist more than a
point from 53%); the pin order, held by the floorplan check; the flow from
synthesis to GDS with scan chains, reset trees, clock trees, wire parasitics
fitted to extraction and ECO rounds on extracted parasitics; the hand-off
views (stand-alone SDC per mode, Liberty with arcs at every signal port,
abstract LEF, SPEF, netlist, pin table), each read back with a fault test in
`make signoff`; the integration notes; `make regress` (120 of 120 at seeds 1 to 10, -O0 build, on a4be7dc; record
31); CI with the scan chains judged on the placed database (13 min 54 s on a4be7dc); the own checks,
each with a fault test; release 1.0 (record 25) and release 1.1 (record 31),
each SIGNOFF PASS with the release bars.

Open:

- The write queue's second entry is never loaded either (coverage of the
  two-entry RTL), and a one-entry queue ran `review` and `workload` at seed 1
  without filling. The queue keeps the two entries that the review table's
  derivation gives; whether one entry serves in every case is not shown.
- Port throughput: with four staging words the frame thread has about 44
  clk_core cycles at a packet boundary, and a continuation packet that opens a
  MAP in its plan needs up to 52, so the port starts one or two clk_quarter
  cycles late. A packet that starts with a MAP was also seen one cycle late
  (`map_rate +phase=16`, seed 2), not traced. A pick whose only work is a
  MAP also idles its port when the other thread takes the free token first.
  The 1.1 bench misses the target of 47 at `workload` seeds 11 and 12 (48 and
  49) and leaves a 67-cycle gap at `sync_long` seed 27 (record 30). The
  sign-off seeds measure 47, and `map_rate` allows 48 or 49 only for a packet
  that starts a MAP. A fifth staging word and a MAP turn kept for the
  accepting thread are candidates for a later release, not timed and with new
  failures left untraced (review table S5, record 30).
- Release 1.1 holds a channel's open frame while 12 T / 188 or more channels
  of its port wait between frames with a SYNC due, which happens at SYNC
  intervals T of 109 ticks or less (five idle channels at 70 ticks). The
  specification and the interface notes require 110 ticks or more, and the
  bench's `review_stamps` drains with SYNCs off after its saturated phase at
  70 ticks, so its cases 5 and 6 run without SYNCs (record 29).
- Leaving scan shift: the registered `rst_n` is in a chain, so in the first
  clk_core cycle after shift the clk_core registers can take one step from
  shift data and the clk_core outputs can move (integration notes, Scan). Only
  the exit order that the notes give was simulated, on the RTL, where the
  registered `rst_n` is not in a chain.
- Two behaviours that the documents state and no fix is planned for: a MAP
  whose splice opens in the few cycles before the age check reaches its slot
  is aborted by that drop and counted in MAP_ABORT as well as in MAP_DROP_AGE
  (interface notes), and a packet whose planned MAP is aborted before it
  starts, after its PUSI is fixed, carries only stuffing with PUSI 0
  (specification).
- The MAP token's fairness depends on the ports' slot alignment, and four
  mutants survive that no port can show (review table, test status). A fifth
  survivor of the 1.1 draw, 111 (thread 1's `map_read_done` stuck at 0, so the
  token goes back only when the packet ends), is not analysed and has no test
  that catches it (records 28 to 31). The mutant bars are met.
- Bench runs are not the same in every Verilator build: one development copy
  of the bench with the same RTL and seeds failed 8 runs in an -O0 build and 4
  in an -O1 build. The cause is not found.
- The block has no metal or active fill. The kit's density deck
  (`run_drc.py --density_only`, 1,236 s on 2 threads) on record 25's GDS
  measured Activ 32.7% (at least 35%), Metal1 27.8%, Metal2 18.9%, Metal3
  24.0%, Metal4 19.1%, Metal5 12.1% (each at least 35%), TopMetal1 5.7% and
  TopMetal2 0% (at least 25%). Fill is left to the chip, whose TopMetal2 the
  block leaves empty, and was not tried here.
- Not checked at the releases: the kit's extra DRC rules (the sign-off
  command leaves them out of a release over 10,000 cells); the SRAMs inside
  (black boxes in DRC and LVS); glitch power; a scan capture cycle, and test
  patterns.
