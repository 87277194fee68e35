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

Release 1.0 is the flow from rtl/ to GDS. Release 1.1 is release 1.0's final
database with the port scheduler's functional ECO (eco/, which holds the changed
RTL and bench files in full and a note of what changed and why). `VERSION`
selects the release that sign-off, the own checks and the views judge:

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
with its fault test, and draws runs/layout.png. `make signoff RELEASE=1` runs
the sign-off command with `--release`. Make passes no `-o` to a sub-make, so
on a build carried from another run the files held old are named again in
`HOLD` (for example `make signoff VERSION=1.1 HOLD="$F" -o $F` for one file
F), and the own checks and views then leave them alone. A run takes three to five hours on 8
threads. The block is one level, so flat timing across levels does not apply.

`make views` writes the hand-off views into build/prescot_dsf/views: the GDS,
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

Rows marked 25 are from record 25, the release run: a clean-checkout `make
signoff RELEASE=1 THREADS=8` of commit 05338c2 from an empty build. It gave
SIGNOFF PASS with the release bars (30 checks passed), and every own check
and every view read-back passed with its fault test. The commits after
05338c2 leave release 1.0's RTL, bench, constraints and flow stages as they
were. They add release 1.1 (eco/, the ECO stage and its make file, its
configuration and bench), the picture's ECO colour, `HOLD`, CI's 1.1 parts
and the cell report. Record 28 rebuilt release 1.0 from an empty clone of
e8ea0c4, equal byte for byte to record 25, and runs/signoff.csv holds
release 1.0's own figures.

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput per TS port, saturated | 47 clk_quarter cycles | 47 at the sign-off seeds; 48 and 49 at some boundaries where a MAP opens in the plan (both releases); in release 1.0 a port can also idle for up to the rest of the other port's MAP packet | bench `test=workload` (25, 30) | met at sign-off, miss listed (S5) |
| SYNC stamp error | 1 tick | 0 ticks, every SYNC exact | bench `test=workload` (25) | met |
| SYNC stamp to pin | 18 clk_core | 8 in saturated and idle traffic | `make check-stamp` (25) | met |
| divided clocks' first rise | first clk_core edge after rst_n | as specified, Icarus and Verilator | `make check-divider` (25) | met |
| setup, slow corner, 5% OCV | 0 ns | +0.153 ns | 25 | met |
| hold, every corner and mode | 0 ns | +0.039 ns (fast) | 25 | met |
| recovery and removal | 0 ns | met at every corner | 25 | met |
| insertion delay | 3.0 ns | 2.63 ns (clk_core, slow), 2.61 ns (clk_half, slow) | 25, own clock check | met |
| skew within a domain | 0.6 ns | 0.534 ns clk_core, 0.299 ns clk_half (slow); 0.534 ns scan_clk (shift, slow) | 25, own clock check | met |
| skew between domains at crossings | 0.5 ns | 0.452 ns (clk_core to clk_half, slow) | 25, own clock check | met |
| SRAM clock-pin slew (review item R7) | 0.2 ns | 0.125 ns (bank 5, slow) | 25, own clock check | met |
| port skew at port registers | sign-off's | 0.240 ns, met | 25, `clocks` | met |
| clock pin slew, typical | 150 ps | 74.8 ps | 25, `clocks` | met |
| uncertainty, derates, port budgets, drivers, loads | specification | as specified | 25, `sdc` | met |
| no false paths or clock groups among the three clocks | none | none | 25, `exceptions` | met |
| slew, capacitance, fanout | Liberty, fanout 8 | none over; worst SRAM input slew 0.468 ns (u_desc A_DIN[2], 0.595 allowed at slow) | 25, `electrical` | met |
| outline | about 2:1, long edges north and south | 2736.00 x 1368.36 um core, frozen | 25, `size` and floorplan check | met |
| die area (outline goal) | 3,840,000 um2 | 3,833,929 um2 as sign-off measures it (2756.16 x 1391.04 um) | 25, `goals` | met |
| starting utilization | 53% | 52.8% of the frozen core | 25, floorplan check | met |
| signal layers, TopMetal2 | Metal1 to Metal5, TopMetal2 empty | as required, TM2.bR measured | 25, `routing` and own checks | met |
| static IR drop | 3% per rail | 0.27% (ideal supplies at the TopMetal1 pins) | 25, `ir` | met |
| power, workload | none | 40.5 mW | 25, `power` | measured |
| DRC, LVS, antennas | clean | clean (0 DRC violations; the kit's main rules, density not checked) | 25 | met |
| coverage | 90% lines and branches | 99.7% lines, 99.9% branches | 25, `coverage` | met |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 (release draw) | 25, `mutants` | met |
| bench on the netlists | every run | every run passes on both netlists | 25, `gatesim` | met |
| planned size | about 31,000 cells | 42,459 synthesized, 51,849 placed and routed (985,092 um2) | 25 | nearest depth chosen |

## Release 1.0

Release 1.0 is commit 05338c2. Its run is record 25 (runs/25-release-1.0.rst):
a clean-checkout `make signoff RELEASE=1 THREADS=8` from an empty build, which
gave SIGNOFF PASS with `--release` (30 checks passed; not applicable: frozen,
rebuilt, levels, faults). Every own check passed, and so did every view
read-back and its fault test. The flow stages took 178 minutes on 8 threads.

| figure | release 1.0 (record 25) |
|---|---|
| setup slack, slow, func | +0.153 ns |
| hold slack, fast | +0.039 ns |
| latest insertion, slow | 2.629 ns |
| skew in a domain, slow | 0.534 ns (clk_core and scan_clk) |
| worst crossing, slow | 0.452 ns |
| worst SRAM input slew, slow | 0.468 ns |
| placed cells, cell area | 51,849, 985,092 um2 |
| die area | 3,833,929 um2 |
| power, workload | 40.47 mW |
| static IR drop | 0.27% (VDD), 0.15% (VSS) |
| DRC violations | 0 |
| coverage | 99.74% lines, 99.86% branches |
| mutants | 27 of 30, 18 of 20 control |
| scan | 8 chains of 942 or 943 flops |

The hand-off is the GDS, the final netlist, the abstract LEF, the Liberty
model and SPEF of each corner, the stand-alone SDC of each mode and the pin
table, all written by `make views`. doc/integration.rst says what each rests
on. runs/table.csv has the release row, and runs/signoff.csv holds the
release build's figures, written by a `--record --only` run on that build
(a release cannot write the record).

Open at the release: the items listed under Open below. None of them is a
sign-off item, and no sign-off item is pending (signoff/pending is removed).

## Release 1.1 (not yet released)

Release 1.1 gives the port scheduler a bound on every channel's wait (the
specification, Credits and scheduling, Wait bound): a data channel with credit
and a frame, and a channel with a MAP pending, is picked within D = 24 + 7E
packet slots of its port, where E counts the SYNC expiries that can fall in the
wait. That is 24 slots without SYNCs and 38 at a SYNC interval of 600 ticks or
more. At intervals of 109 ticks or less no bound holds, and release 1.1 needs
an interval of 110 ticks or more for every channel to make progress (interface
notes, SYNC_INTERVAL). Its RTL is eco/rtl, its bench eco/tb and its sign-off
configuration signoff/prescot_dsf_1v1.toml, which includes the same locked
limits as release 1.0 and adds a `[frozen]` table on release 1.0's final
database.

The rule is in its fourth form (45b9a77, record 30). The first (e8ea0c4, record
27) gave no bound to a channel inside a MAP while the other thread held the MAP
token. The second (9fedc53, record 28) kept every sync-due channel in the SYNC
class, also with a frame open, so after an expiry the class could hold a port
for about 70 picks. The third (46c1be3, record 29) holds only channels between
frames in the SYNC class, but the release's frame thread still loaded picks that
it had refused for the token and sent packets that no wait count saw
(`review_stamps` 14 and 15). In the fourth the engine shows a thread only the
picks that it accepts. Release 1.0 stays the current release until the release
run of the fourth form is made.

| item | state | run |
|---|---|---|
| rule, bounds and derivation in the specification; review table rows S4 and S5; interface notes | done, fourth form | record 30 |
| 1.1 RTL (eco/rtl: the scheduler, and the engine, which passes `frame_open` and shows a thread only accepted picks) | done | record 30 |
| bench: wait limits derived from D = 24 + 7E, channels inside a MAP counted, `sync_long`, `overdue_order`, `token_wait`, `data_wait`, scan-mode run, MAP driver's cut between the `rst_half_n` pin and the domain reset | done | record 30 |
| function sign-off (`--only lock,design,bench,coverage,mutants,faults`) | every check passed; coverage 99.7% lines, 99.7% branches; mutants 28 of 30 and 17 of 20 control; faults 5 of 5; bench 41 s | record 30 |
| `make regress` (twelve runs at seeds 1 to 10) | 120 of 120 | record 30 |
| the twelve runs at seeds 11 to 30, once | 237 of 240; `workload` 11 and 12 (48 and 49 clk_quarter cycles per packet) and `sync_long` 27 (a gap of 67 cycles), traced to release 1.0's frame thread (row S5) and listed | record 30 |
| functional ECO stage (`make eco`) on a copy of record 25's build | 20 changed and 90 new registers; 1,853 cells added, 296 removed, none resized or moved; setup +0.110 ns at slow, hold +0.039 ns at fast | record 30 |
| sign-off of that build (`make signoff VERSION=1.1`, files held old) | SIGNOFF PASS, 31 passed (frozen with 296 excepted cells, slack, gatesim 24 of 24, faults 5 of 5); setup +0.110 ns, hold +0.039 ns; clk_core skew 0.522 ns, insertion 2.629 ns, worst crossing 0.440 ns at slow; every own check (scan chains of 1012 and 962 flops), view read-back and the picture passed | record 30 |
| release run (`make signoff VERSION=1.1 RELEASE=1` from an empty build) | not made on the fourth form | - |

The ECO stage copies the changed registers' cones into the routed database,
cut where a release gate already drives the same function (found on 65536
random patterns and proved by comparing the patched release netlist with the
1.1 netlist), sweeps the release cells that no longer drive anything, stitches
the new flops into the scan chain of their neighbours, and reroutes. Its setup
round splits release nets on failing paths whose locked driver also feeds
distant loads and repairs by sizing, the patch bypasses chains of more than
three of its own rebuffer cells, and its hold rounds give each new scan link
under 0.03 ns a delay cell at the scan pin (records 29 and 30).

The release procedure was run on e8ea0c4 from an empty clone (record 28). It
rebuilt release 1.0 equal byte for byte to record 25 (databases, final netlist
and DEF) and gave SIGNOFF PASS with the release bars. It is not a release,
because that form of the rule has the token gap.

## Closed and open

Closed: the specification, interface and review table; the reference model;
the RTL, frozen since record 21 except for the write queue, which has two
entries since coverage showed its third entry never loaded (42,459 cells and
691,169 um2 of standard-cell area at synthesis); the testbench (seven runs,
a scan-mode bench, and a write-queue check at the `fwd_` ports with its fault
test); port traces of the seven runs at seeds 1 to 10 equal before and after
the resize, 70 of 70 under Verilator and on the RTL as Yosys reads it;
constraints for both modes; the frozen outline (2756.16 x 1391.04 um die,
the floorplan refuses a netlist more than a point from 53%); the pin order,
held by the floorplan check; the flow from synthesis to GDS with scan
chains, reset trees, clock trees, wire parasitics fitted to extraction and
ECO rounds on extracted parasitics; the hand-off views (stand-alone SDC per
mode, Liberty with arcs at every signal port, abstract LEF, SPEF, netlist,
pin table), each read back with a fault test in `make signoff`; the
integration notes; `make regress`; CI in about 18 minutes (record 27); the
own checks, each with a fault test; the SRAM input slew, mended by the fifth
ECO round; release 1.0 (record 25, SIGNOFF PASS with the release bars).

Open:

- The write queue's second entry is never loaded either (coverage of the
  two-entry RTL), and a one-entry queue ran `review` and `workload` at seed 1
  without filling. The queue keeps the two entries that the review table's
  derivation gives; whether one entry serves in every case is not shown.
- Release 1.0 (the current release): `make regress` fails at `review` seed 6
  (channel 7 stops sending for 12,000 cycles while MAP-class picks go first),
  69 of 70 on 85de67a, because a data channel's wait behind other channels'
  MAPs has no bound. Release 1.1 bounds it, but is not released (record 30).
- Port throughput in both releases: with four staging words the frame thread
  has about 44 clk_core cycles at a packet boundary, and a continuation packet
  that opens a MAP in its plan needs up to 52, so the port starts one or two
  clk_quarter cycles late. A pick whose only work is a MAP also idles its port
  when the other thread takes the free token first. The 1.1 bench misses the
  target of 47 at `workload` seeds 11 and 12 (48 and 49) and leaves a 67-cycle
  gap at `sync_long` seed 27; release 1.0's bench gives 48 and 49 at seeds 1, 2
  and 11 with SYNC_INTERVAL at 0. The sign-off seeds of both benches measure
  47. A fifth staging word and a MAP turn kept for the accepting thread are
  candidates for a later release, not timed and with new failures left
  untraced (review table S5, record 30).
- Release 1.1's release run (`make signoff VERSION=1.1 RELEASE=1` from an
  empty build, about five hours on 8 threads) has not been made on the fourth
  form of the rule. Its ECO and sign-off were run on a copy of record 25's
  build (record 30), the ECO from 8_0 to 8_2 at 6 threads and from 8_3 at 8.
- Release 1.1 holds a channel's open frame while 12 T / 188 or more channels
  of its port wait between frames with a SYNC due, which happens at SYNC
  intervals T of 109 ticks or less (five idle channels at 70 ticks). Release
  1.0 had no such limit, but no wait bound either. The specification and the
  interface notes require 110 ticks or more for release 1.1, and the bench's
  `review_stamps` drains with SYNCs off after its saturated phase at 70
  ticks, so its cases 5 and 6 now run without SYNCs (record 29).
- Release 1.0's frame thread loads a pick that `pick_ready` refuses (it
  leaves its idle state on `pick_valid` alone), so a packet can go out that
  the scheduler never counted as a pick. When the refused pick is a channel
  inside a MAP, that packet can only continue the MAP, so the port can idle
  for up to the rest of the other port's MAP packet (not measured here).
  Release 1.1's engine shows a thread only the picks that it accepts
  (record 30); release 1.0 keeps it.
- The release bench has receiver and limit faults that the 1.1 bench fixes
  (records 26 and 28): a twin pool frame or MAP after a reset, a packet that
  ends across the reset pin, MAP and sending limits that assumed a packet of
  every channel in every eighth slot, and a fixed MAP limit in `maps`. Release
  1.0's runs do not reach them at the seeds of sign-off. The `maps` MAP-stop
  check stays statistical (1 to 10 stops in 16 trials over seeds 1 to 30).
- The MAP token's fairness depends on the ports' slot alignment, and four
  mutants survive that no port can show (review table, test status). A fifth
  survivor of the 1.1 draw, 111 (thread 1's `map_read_done` stuck at 0, so the
  token goes back only when the packet ends), is not analysed and has no test
  that catches it (records 28 to 30). The mutant bars are met.
- Release 1.0's mutant draw has a fifth survivor, 24 (scan_clk inverted at
  the scan input of the clk_half mux), since no run of its bench toggles
  scan_clk. The 1.1 bench's scan-mode run catches it (record 26); release
  1.0's bench stays as released.
- Bench runs are not the same in every Verilator build: one development copy
  of the bench with the same RTL and seeds failed 8 runs in an -O0 build and 4
  in an -O1 build. The cause is not found.
- The 1.1 bench's runs take 41 s together (record 30), over the 40 s that
  sign-off asks for, and CI's function part builds and judges the 1.1 bench.
- The block has no metal or active fill. The kit's density deck
  (`run_drc.py --density_only`, 1,236 s on 2 threads) on record 25's GDS
  measured Activ 32.7% (at least 35%), Metal1 27.8%, Metal2 18.9%, Metal3
  24.0%, Metal4 19.1%, Metal5 12.1% (each at least 35%), TopMetal1 5.7% and
  TopMetal2 0% (at least 25%). Fill is left to the chip, whose TopMetal2 the
  block leaves empty, and was not tried here.
- Not checked at the release: the kit's extra DRC rules (the sign-off
  command leaves them out of a release over 10,000 cells); the
  SRAMs inside (black boxes in DRC and LVS); glitch power; a scan capture
  cycle, and test patterns. `make regress` was last run on 85de67a (69 of
  70), with the same RTL and bench as the release.
