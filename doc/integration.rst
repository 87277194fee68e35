=============================
prescot_dsf integration notes
=============================

``prescot_dsf`` is one flat block of 2756.16 x 1391.04 um on IHP SG13G2 with ten SRAM
macros. It takes one functional clock, clk_core at 122.88 MHz, and divides clk_half and
clk_quarter from it inside the block. scan_clk replaces all three in scan shift. The
supplies enter on TopMetal1 straps, and TopMetal2 is left to the chip.

The figures in these notes name the run that gave them. The clock, supply, IR-drop,
power and scan figures are of record 25, the clean-checkout ``make signoff RELEASE=1`` of
commit 05338c2 (release 1.0), which gave SIGNOFF PASS with every own check and every view
read-back passing. The pin figures are of record 24, whose layout is the same up to the
last ECO round, which moved no pin. Figures that rest on an abstract SRAM model are
marked as estimates.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 12 22 33 33

   * - view
     - file
     - contents
     - rests on
   * - GDS
     - ``prescot_dsf.gds``
     - the final layout, streamed with the kit's standard-cell and SRAM GDS, with filler
       cells but no metal fill and no seal ring
     - DRC clean (0 violations) and LVS clean in record 25, with the SRAMs checked as
       the kit's black boxes and density not checked. The SRAM bit-cell kit cells are
       empty, as they are in the kit's GDS.
   * - abstract LEF
     - ``prescot_dsf.lef``
     - outline, signal pins, VDD and VSS on TopMetal1, and obstructions on Metal1 to
       TopMetal1 over the whole block
     - the final database
   * - Liberty
     - ``prescot_dsf_slow.lib``, ``prescot_dsf_typ.lib``, ``prescot_dsf_fast.lib``
     - timing model of the block in the func mode, one per corner, with setup, hold
       and clock-to-output arcs of every signal port related to the rising edge at
       ``clk_core`` (Timing at the boundary)
     - the func constraints without their ``set_driving_cell``, because the top adds
       its own driver, the kit's cell and SRAM Liberty of the corner, and the nominal
       parasitics below
   * - SPEF
     - ``prescot_dsf_slow.spef``, ``prescot_dsf_typ.spef``, ``prescot_dsf_fast.spef``
     - parasitics of the final layout
     - the nominal extraction rules, so the three files are the same
   * - netlist
     - ``prescot_dsf.v``
     - flat gate-level netlist with scan chains, clock trees, ECO cells and antenna
       diodes, without filler and decap cells or supply pins
     - proved equivalent to the synthesized netlist in the func mode by sign-off, which
       also runs the bench on it; the scan chains are shifted through it
   * - SDC
     - ``prescot_dsf_func.sdc``, ``prescot_dsf_shift.sdc``
     - the block's constraints in each mode, standing alone: clocks, uncertainty,
       derates, case analysis, drivers and loads, the domain-reset exceptions with
       their reasons, and every port delay as a number
     - the final database, extracted with maximum RC at slow and minimum RC at fast
       (Port budgets)
   * - pin table
     - ``prescot_dsf_pins.csv``
     - every signal pin with direction, side, layer, centre, and clock and budget per
       mode (Pins)
     - the final database and the mode constraints

``make views`` on a finished build writes the views into ``build/prescot_dsf/views/``,
and ``make signoff`` builds them after the sign-off command and the own checks. The GDS
and netlist are copied. The abstract, the pin table, each corner's parasitics and timing
model, and each mode's SDC are written from the final database, each corner in an
OpenROAD session of its own, because with several corners loaded the fast model takes
the slow clock-to-output. ``make check-views`` reads every view back, and each
read-back has a fault test that must fail on a damaged copy:

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - view
     - read-back
     - damaged copy
   * - abstract LEF
     - size, every pin with direction, use, layer and shape at the database pin, and
       the obstructions, against the final database
     - a pin removed, a pin moved
   * - netlist and SPEF
     - OpenSTA links the netlist with the kit's and the SRAMs' Liberty of each corner,
       annotates every net with a load from the corner's SPEF and times the func
       constraints with no unconstrained endpoint
     - a net's section removed, a cell renamed
   * - Liberty
     - one input and one output of every interface at each corner under one instance
       of the abstract, timed at the divided period; clock-to-output arcs ordered
       fast < typ < slow, setup and hold arcs each running one way over the corners
       with typ between, and the setup and hold window ordered fast < typ < slow; no
       signal port without arcs beyond the eleven named below
     - output arcs swapped between slow and fast, input arcs swapped between slow and
       fast, typical input arcs replaced by the slow ones, arcs of one port removed,
       the clock tree path removed
   * - SDC
     - the worst slack of every port's paths on the final netlist with sign-off's slow
       and fast SPEF, against the project constraints, within 2% of the period
     - one port delay removed
   * - pin table
     - every pin placed and classified
     - one pin unplaced

Corners
-------

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 24 22

   * - corner
     - standard cells
     - SRAM macros
     - RC at sign-off
     - RC of the views
   * - slow
     - slow_1p08V_125C
     - slow_1p08V_125C
     - maximum
     - nominal
   * - typ
     - typ_1p20V_25C
     - typ_1p20V_25C
     - nominal
     - nominal
   * - fast
     - fast_1p32V_m40C
     - fast_1p32V_m55C
     - minimum
     - nominal

The extraction rules of the IHP platform hold a single nominal model. Sign-off takes
maximum and minimum RC as the nominal capacitance times 1.12 and 0.88, and times both
modes at all three corners. The views' SPEF and timing models carry the nominal
parasitics at each corner, so their wire delays at slow and fast are not the ones that
were signed off.

The SRAM timing comes from the kit's Liberty at each corner, so no timing figure rests on
a typical-only SRAM model. The kit has no fast SRAM model at -40 C, and the fast corner
pairs -40 C cells with -55 C macros. In the layout the SRAMs are abstracts. DRC and LVS
do not look inside them, and the IR-drop analysis does not see their internal grid.

Clocks
======

clk_core and scan_clk are the only clock pins. The dividers sit beside the clk_core pin,
and a clock mux at the root and after each divider hands all three trees to scan_clk when
``scan_mode`` is 1. The divider flops are clocked ahead
of the clk_core tree, so that the divided trees, which start a divider and a mux later,
reach their registers with the insertion delay of clk_core.

Insertion delay is measured from the clock pin. For clk_half and clk_quarter it runs from
the clk_core pin through the divider and the mux. The limit is 3.0 ns to every sink at
slow, dividers included.

.. list-table:: Insertion delay in ns, record 25
   :header-rows: 1
   :widths: 20 9 19 19 17 16

   * - clock (mode)
     - corner
     - dividers or mux output
     - clock-gate pins
     - latest sink
     - skew in domain
   * - clk_core (func)
     - slow
     - 0.407 to 0.410
     - 1.435 to 2.063
     - 2.629
     - 0.534
   * - clk_core (func)
     - typ
     - 0.257 to 0.260
     - 0.967 to 1.364
     - 1.795
     - 0.409
   * - clk_core (func)
     - fast
     - 0.175 to 0.178
     - 0.702 to 0.971
     - 1.342
     - 0.350
   * - clk_half (func)
     - slow
     - 1.096
     - 1.784 to 2.056
     - 2.613
     - 0.299
   * - clk_half (func)
     - typ
     - 0.694
     - 1.162 to 1.329
     - 1.695
     - 0.211
   * - clk_half (func)
     - fast
     - 0.459
     - 0.801 to 0.910
     - 1.160
     - 0.151
   * - clk_quarter (func)
     - slow
     - 1.133
     - none
     - 2.535
     - 0.073
   * - clk_quarter (func)
     - typ
     - 0.719
     - none
     - 1.662
     - 0.055
   * - clk_quarter (func)
     - fast
     - 0.475
     - none
     - 1.160
     - 0.046
   * - scan_clk (shift)
     - slow
     - 0.529 to 0.533
     - 1.558 to 2.186
     - 2.751
     - 0.534
   * - scan_clk (shift)
     - typ
     - 0.330 to 0.333
     - 1.039 to 1.436
     - 1.868
     - 0.409
   * - scan_clk (shift)
     - fast
     - 0.227 to 0.230
     - 0.755 to 1.023
     - 1.394
     - 0.379

The clk_core tree reaches 6280 sinks (6191 registers, 9 macros, 77 clock gates and the 3
divider flops), clk_half 1035 and clk_quarter 350. In shift, scan_clk reaches 7665 sinks.
The earliest clk_quarter register sits at 2.462 ns at slow. The figures are those of the
project's clock check (``make check-clocks``) in record 25, the release run, which
extracts the final database with the nominal rules at each corner.

Divided clocks
--------------

The dividers are cleared synchronously by ``rst_n``. Both divided clocks first rise at
E1, the first clk_core edge that samples ``rst_n`` high. clk_half then rises on E1, E3,
E5 and so on, and clk_quarter on E1, E5, E9. The fabric, scheduler and modulators
divide the same PLL output, and their dividers start on the same edge when ``rst_n`` is
released as given under Resets, so all downstream clocks of the chip stay in phase. The
divided clocks do not leave the block. The first rise was shown in simulation in record 25
(``make check-divider``, Icarus and Verilator, 696 checks each).

Timing at the boundary
======================

The top defines one clock at the block, clk_core at its pin, and scan_clk in shift. It
defines its own clk_half and clk_quarter as divide-by-2 and divide-by-4 clocks of
clk_core with their first rise at 0. The phase of the divided clocks is not carried by
any view. It holds because the chip's dividers and the block's leave reset on the same
clk_core edge (Resets), so the block's divided clocks rise on the same edges as the
neighbours'.

The timing model relates every arc to the rising edge at ``clk_core``. A port of a
divided clock is measured from the clk_core edge on which its clock rises, through the
divider and its tree, so the top times it over the divided period with a multicycle
path of the divide ratio N (2 for ``axil_``, ``map_`` and ``rst_half_n``, 4 for
``ts0_``, ``ts1_`` and ``rst_quarter_n``):

- inputs: ``set_multicycle_path -setup N -end`` and ``-hold N-1 -end``;
- outputs: ``set_multicycle_path -setup N -start`` and ``-hold N-1 -start``.

The model's read-back applies exactly these and checks that setup spans 8.14, 16.28
and 32.55 ns and hold spans 0 at the ports it samples. Eleven ports carry no arc:
``scan_clk``, ``scan_en`` and ``scan_mode``, which are constant in the func mode,
``axil_araddr[1:0]`` and ``axil_awaddr[1:0]``, which nothing reads, and ``axil_bresp``
and ``axil_rresp``, which are tied to OKAY. The domain resets have setup arcs only,
because the block's constraints leave their hold untimed.

Note that the model has limits that the top must allow for:

- clock-to-output arcs carry the maximum delay only, so hold at the top is
  optimistic by the block's own spread between minimum and maximum;
- the model holds no on-chip-variation derate, so the top applies its own;
- only the func mode is modelled. Shift timing at the top needs the netlist, the SPEF
  and the shift SDC.

Port budgets
------------

Each port budget of the specification is given from the clock edge at the block's own
registers. The stand-alone SDC turns it into a number from the edge at the clock pin:
the budget plus the latency from the pin to the register that the project constraints
take as reference for that clock. The number is late at slow for ``-max`` and early at
fast for ``-min``. A file is therefore exact for setup at the slow corner and hold at
the fast corner, which is where the block was signed off. At other pairs (hold at slow,
setup at fast) it is off by the latency's spread between corners, about 1.2 ns, so the
top must not use it there. The timer adds a divided clock's insertion up to its mux
output itself, so the number of such a port holds only the latency beyond the mux.

.. list-table:: Port budgets by mode
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - ports
     - mode
     - reference clock
     - input budget
     - output budget
   * - ``fwd_``
     - func
     - clk_core
     - 3.3 ns
     - 3.7 ns
   * - ``axil_``
     - func
     - clk_half
     - 8.1 ns
     - 8.1 ns
   * - ``map_``
     - func
     - clk_half
     - 6.5 ns
     - 6.5 ns
   * - ``timestamp``
     - func
     - clk_core
     - 4.1 ns
     -
   * - ``ts0_``, ``ts1_``
     - func
     - clk_quarter
     - 13.0 ns
     - 14.6 ns
   * - ``rst_n``
     - func
     - clk_core
     - 4.0 ns
     -
   * - ``scan_in``, ``scan_out``
     - func
     - clk_core
     - 2.0 ns
     - 2.0 ns
   * - every signal port
     - shift
     - scan_clk
     - 10.0 ns
     - 10.0 ns

Each budget is the largest external delay. The smallest is 0 ns, and the input
drivers are sg13g2_buf_4 with 10 fF loads on the outputs. The domain resets are bounded
by ``set_max_delay`` and reach only their synchronizers.

.. list-table:: Clock latency from the pin to the reference registers, ns (mean over
   each clock's registers), record 25
   :header-rows: 1
   :widths: 16 20 16 16 16

   * - mode
     - clock
     - slow
     - typ
     - fast
   * - func
     - clk_core
     - 2.259
     - 1.462
     - 1.011
   * - func
     - clk_half
     - 2.370
     - 1.499
     - 1.002
   * - func
     - clk_quarter
     - 2.410
     - 1.530
     - 1.031
   * - shift
     - scan_clk
     - 2.373
     - 1.524
     - 1.053

Supplies
========

.. list-table:: TopMetal1 supply pins, read from record 25's abstract LEF
   :header-rows: 1
   :widths: 10 10 10 14 26 30

   * - net
     - straps
     - width
     - pitch
     - centre of the first strap
     - extent
   * - VSS
     - 37
     - 2.2 um
     - 75.6 um
     - x = 23.68 um
     - y = 11.12 to 1380.33 um
   * - VDD
     - 36
     - 2.2 um
     - 75.6 um
     - x = 61.48 um
     - y = 11.12 to 1379.92 um

Coordinates are from the lower-left corner of the block, as in the abstract. The straps
run north-south over the full height of the core, across the macros. The flow sets a
2.2 um width, a 75.6 um pitch and a 13.6 um offset from the west edge of the core
(x = 10.08 um) to the centre of the first strap. Each VDD strap sits 37.8 um east of a
VSS strap, and the last strap is VSS at x = 2745.28 um.

Below the straps, the Metal1 follow-pins (0.44 um) take stacked vias from each TopMetal1
strap that they cross. Metal5 straps of 2.0 um at a 20 um pitch cross each SRAM and join
its Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) to TopMetal1. The block has no
ring, and Metal5 carries no straps over the standard cells.

The chip's grid must land on the TopMetal1 straps from TopMetal2 through TopVia2. The
abstract obstructs Metal1 to TopMetal1 over the whole block, so the top routes nothing
over the block below TopMetal2. TopMetal2 holds no shape in the block (record 25), so the
chip's TopMetal2 may cross the block anywhere. There the kit's TM2.bR rule asks for 5 um
between TopMetal2 lines where one is wider than 5 um and they run side by side for more
than 50 um, in power straps and rings too. The block's TopMetal2 check (``make
check-tm2``) reads these values from the kit and in record 25 found the layer empty, with
0 shapes and 0 wide lines. On the chip's GDS, ``python3 scripts/check_tm2.py --chip
GDS`` measures the spacing alone.

IR drop and power
-----------------

.. list-table:: Static IR drop, record 25 (estimates)
   :header-rows: 1
   :widths: 20 20 20 40

   * - rail
     - drop
     - at 1.2 V
     - left to the chip
   * - VDD
     - 0.273%
     - 3.27 mV
     - 2.73% (32.7 mV)
   * - VSS
     - 0.145%
     - 1.74 mV
     - 2.85% (34.3 mV)

The analysis is static, at 1.2 V with the workload's 40.5 mW, and holds each TopMetal1
pin shape (36 of VDD, 37 of VSS) at the ideal supply along its whole length. The 3% limit
per rail covers the sum of the levels' drops. The block was signed off against the whole
3% with ideal supplies at its pins, so its share is the measured drop. The chip's grid,
from the supply down to and along the block's straps, has the rest. The figures are
estimates, because the SRAMs' internal grids are not in the analysis and the activity
comes from a run without cell delays.

.. list-table:: Power on the workload run, typ corner, func mode, record 25
   :header-rows: 1
   :widths: 50 20

   * - part
     - mW
   * - internal
     - 29.77
   * - switching
     - 10.68
   * - leakage
     - 0.02
   * - total
     - 40.47
   * - of which clock network
     - 19.40
   * - of which sequential cells
     - 13.69
   * - of which combinational cells
     - 4.71
   * - of which SRAM macros
     - 2.66

The activity is that of the bench's ``workload`` run (535 us of clk_core at 8.138 ns)
without cell delays, so glitch power is left out. The total is a mean current of
about 34 mA at 1.2 V.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 48 20

   * - mode
     - scan_mode
     - scan_en
     - clocks
     - constraints
   * - func
     - 0
     - 0
     - clk_core, scan_clk held low
     - func
   * - shift
     - 1
     - 1
     - scan_clk on all flops, SRAMs and clock gates, clk_core held low
     - shift

In shift, ``scan_mode`` holds ``rst_n`` and the domain resets inactive behind the pins,
so the reset pins may sit at any level and all clocks are scan_clk. ``scan_en`` is also
the test enable of the clock gates and opens them all. The clock muxes are plain mux
cells, so ``scan_mode`` must change only while clk_core and scan_clk are both stopped low.
The scan-mode bench enters shift in this order: clk_core stopped low, ``scan_mode``
raised, then scan_clk started. scan_clk runs at up to 25 MHz (40 ns). Each chain takes
``scan_in`` at the rising edge of scan_clk, and its last flop drives ``scan_out``. The
tester holds the functional inputs and ignores the functional outputs while it shifts.
Shift leaves the pattern in the flops, so functional operation after scan starts with
``rst_n``.

Shift must end with ``rst_n`` low for at least the last four scan_clk cycles. Those
edges clear the dividers, so the divided clocks stay low as ``scan_mode`` falls. The
registered ``rst_n`` is in a chain and holds a bit of the pattern, so the domain resets
are asserted from the first clk_core edge after clk_core restarts, and in that cycle the
clk_core registers can still take one step from shift data and the clk_core outputs
(``fwd_ready``, for one) can move. No divided-clock register moves, since the dividers
stay cleared. RTL simulation has no chains, so there the registered ``rst_n`` also takes
``rst_n`` low in shift. ``scan_en`` and then ``scan_mode`` fall with both clocks
stopped, and clk_core restarts with ``rst_n`` still low. With ``rst_n`` high when
``scan_mode`` falls, the divided clocks can rise from the divider state that the pattern
left into registers that hold shift data, and outputs can move before ``rst_n`` clears
them. The RTL's assertions are disabled while ``scan_mode`` is 1.

Only shift is constrained. A capture cycle (``scan_mode`` 1, ``scan_en`` 0) was not
timed in record 25, and no test patterns were generated for the block. The ten SRAMs are
outside the chains and their BIST ports are tied off, so the block gives no memory test
access.

.. list-table:: Scan chains, record 25
   :header-rows: 1
   :widths: 10 30 16 16 28

   * - chain
     - pins
     - scan flops
     - lockup latches
     - clock trees
   * - 0 to 5
     - ``scan_in[i]``, ``scan_out[i]``
     - 942 each, 943 in chains 1 and 5
     - 0
     - clk_core
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - 942
     - 1
     - clk_core, clk_half
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - 942
     - 1
     - clk_half, clk_quarter

The chains hold 7538 of the 7547 registers. The three divider flops and the six
synchronizer stages of the domain resets stay out.

Release 1.1 adds 90 scheduler flops, each stitched in just ahead of its nearest
neighbour on the same clock tree, so no chain changes its trees, its lockup latches
or its ends. In record 30, on the fourth form of the 1.1 rule, 70 of them went to
chain 3 and 20 to chain 4, which hold 1012 and 962 scan flops, and the chains hold
7628 of the 7637 registers. A tester's shift takes 1012 scan_clk cycles in release
1.1 instead of 943.

The chains are stitched by location after global placement, ordered by clock
tree, and cut at equal lengths. A lockup latch (sg13g2_dllrq_1) sits where a chain passes
from one tree to the next. It is open while the launching flop's clock is low, so it
passes the bit half a cycle late and holds it across the next rising edge, whatever the
skew between the trees.

In record 25 shift mode has +4.220 ns of setup slack at slow and +0.039 ns of hold slack
at fast. The scan shift simulation of the final netlist (``make check-scan``) traces each
chain from ``scan_in`` to ``scan_out`` and shifts a pattern through it. Each chain
returned its compared bits (958, or 959 in chains 1 and 5) delayed by exactly its
length.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 30 22 32

   * - reset
     - taken in
     - minimum at the pin
     - clears
   * - ``rst_n``
     - synchronous to clk_core, no synchronizer
     - 4 clk_core
     - the dividers and phase copy, and all domains
   * - ``rst_core_n``
     - two-flop synchronizer and a register in clk_core
     - 8 clk_core
     - clk_core domain
   * - ``rst_half_n``
     - the same in clk_half
     - 8 clk_half (16 clk_core)
     - clk_half domain (registers, AXI slave, MAP buffer)
   * - ``rst_quarter_n``
     - the same in clk_quarter
     - 8 clk_quarter (32 clk_core)
     - clk_quarter domain (TS ports, credit and continuity counters)

Lengths are counted at the pin in cycles of the domain's clock, with that clock running.
The domain reset pins are asynchronous. Both edges pass through a synchronizer in the
domain's clock, so a domain reset acts at the third or fourth edge of its clock after the
pin changes. A domain reset alone leaves the dividers running. After ``rst_n``, with the
domain reset pins high, the clk_core domain leaves reset at E4, clk_half at E7 and
clk_quarter at E13, and ``tsN_credit_ready`` rises at E17. What a domain reset does to the
other domains is given in the specification (Resets, A domain reset alone), and what the
ports show in the interface description (Resets at the ports).

The chip's reset controller must keep these rules:

- ``rst_n`` is released on the same clk_core edge as the neighbours' divider resets. It
  has no synchronizer and is timed as a clk_core input.
- ``rst_quarter_n`` is the TS link reset and is asserted together with the modulators'
  receiver reset.
- ``rst_half_n`` is asserted with the AXI master's reset, or with no AXI transaction
  outstanding, because a response under way is lost.
- ``rst_n`` is asserted together with the resets of the MAP source and the forwarding
  engine, or while neither stream is inside a message. It clears the flags that tell a
  body beat from a header, as power-up needs, so the rest of a message cut by ``rst_n``
  would be taken as a new one (interface description, Resets at the ports). Only the
  domain resets spare the sources.

Credit and stream rules
=======================

The modulators must keep these rules on ``ts0_credit`` and ``ts1_credit``:

- Bit i is high for exactly one clk_quarter cycle for each freed packet slot of the
  port's channel i (interface description, Ports).
- At most 31 free packet slots are advertised per channel. A further credit saturates the
  counter and sets the channel's bit in CREDIT_ERR.
- Credits are sent only while ``tsN_credit_ready`` is high. All free slots are advertised
  again after it rises, after ``rst_quarter_n`` and after ``rst_n``.
- The receiver takes each packet as 47 consecutive beats at one per clk_quarter cycle. A
  packet of channel i is sent only against a credit of channel i, which beat 0 spends.

The MAP source must keep these rules on the ``map_`` stream:

- A message is its header word followed by exactly ceil(L/4) beats, with ``map_last`` on
  the last beat and the keep rule of the ``fwd_`` stream on that beat. The header fields
  are in the specification (MAP stream). A header with a reserved bit set, a mask of 0 or
  L outside 20 to 1024, and a message whose beats disagree with L, are dropped and
  counted in MAP_DROP_BAD.
- A beat stays stable while ``map_valid`` is high and ``map_ready`` is low.
- ``map_ready`` is low while the stream is idle and rises at the earliest in the cycle
  after a header beat is presented, so each message costs at least one idle clk_half
  cycle. The interface description (Streams) gives when it rises.
- Across the block's domain resets, a message that has begun is always sent to
  ``map_last``, because after ``rst_half_n`` the block takes and drops the rest of a cut
  message up to ``map_last``. The forwarding engine keeps the same rule for a frame,
  which the block drops up to ``fwd_last`` after ``rst_core_n``.

The ``timestamp`` input must step by exactly 1 every 12 clk_core cycles, because the stamp
stage follows its step phase.

Known weaknesses
================

Data wait behind MAPs
   While other channels of a port have MAPs waiting and credit to send them, a channel
   with only data to send can go unserved for tens of packet slots. The three classes
   share one round-robin pointer, SYNC and MAP picks go first, and a channel counts as
   MAP pending until its MAPs are sent, so nothing ages a waiting data channel. The
   specification (Credits and scheduling) gives no bound on that wait while the MAP
   source keeps the port's other channels supplied. In the bench runs at seeds 1 to 10
   (``make regress``) the longest wait of a data channel with credit and a stored frame
   was 37 packet slots, about 7,100 clk_core cycles, in ``maps`` at seed 5 with 50 to
   85 bytes of MAP frames per packet slot of the port. The ``review`` run fails at seed
   6, where channel 7 stops sending for 12,000 clk_core cycles with three credits out
   and five frames waiting. A separate data pointer and a data turn after each MAP pick
   were tried and each broke other runs (the review table, Test status). The modulators'
   buffering of a data-only channel must allow for such gaps.

   Release 1.1 bounds the wait at 24 packet slots without SYNCs and 38 at SYNC
   intervals of 600 ticks or more (specification, Wait bound). It needs SYNC_INTERVAL
   at 110 ticks or more: at 109 ticks or less the SYNCs of a port's idle channels can
   fill every slot and hold an open frame until the interval is raised.

MAP token and slot alignment
   The two engine threads share one MAP read token. Which thread takes it when both are
   owed a MAP turn depends on how the two ports' packet slots line up in clk_core cycles,
   which silicon fixes. In the other alignment the SYNC-wait rule and the owed-turn rule
   of the MAP stream conflict, and a channel's MAP can wait past the limit that the bench
   derives. The RTL, the RTL as Yosys reads it and both netlists now share one
   alignment, in which the ``resets`` run passes. Ten variants of the rules were tried,
   and each failed another run (the review table, Test status).

Surviving mutants
   Record 25 caught 27 of 30 mutants and 18 of 20 control mutants (bars 85% and 70%).
   Mutant 24 inverts scan_clk at the scan input of the clk_half mux. It would show at
   the ports in scan mode, but no run of the sign-off bench toggles scan_clk, so it
   survives, and the better test, a scan-mode run in that bench, is not written. The
   other four survivors change nothing that a port can show:

   .. list-table::
      :header-rows: 1
      :widths: 8 42 50

      * - mutant
        - change
        - why no port shows it
      * - 0
        - slot 1's busy flag toward the MAP table (``u_slot_busy_hold.q[1]``) stuck at 0
        - The splice stops serving a freeing slot one clk_core cycle after the slot is
          marked and aborts a cycle later, and even the mutated table frees the slot no
          earlier than the next clk_half edge.
      * - 13
        - bank 6's ``request_enable`` never reset
        - Nothing captures the extra read.
      * - 105 (control)
        - thread 0's MAP read channel loaded in every cycle
        - The splice reads the channel only with a valid.
      * - 108 (control)
        - thread 0's descriptor drop pop condition inverted
        - A refused pop is retried, popped and parked, so the frame opens the channel's
          next packet as the dropped descriptor would have.
