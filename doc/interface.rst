=========================
prescot_dsf interface
=========================

This note gives what is seen at the ports and registers of ``prescot_dsf``. Frame,
packet and field formats are in the specification, and the reference model computes
every byte.

Every output is driven straight from a flop. Port delays count from the mean clock
arrival of the interface's own clock (clk_core for ``fwd_`` and ``timestamp``,
clk_half for ``axil_`` and ``map_``, clk_quarter for ``ts0_`` and ``ts1_``). Inputs are
driven by sg13g2_buf_4 and outputs load 10 fF. In a 32-bit word, byte 0 is [31:24],
and ``keep[3]`` qualifies byte 0.

Ports
=====

Budgets are the external delay allowed outside the block.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 10 10 48

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     -
     - 122.88 MHz from the chip PLL, root of all three functional clocks
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - 25 MHz, replaces all three clocks when ``scan_mode`` is 1
   * - ``scan_mode``
     - in
     - 1
     -
     -
     - 1 selects ``scan_clk`` in the clock muxes and forces every domain reset inactive
   * - ``scan_en``
     - in
     - 1
     -
     -
     - scan enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     -
     - chain inputs, stitched in layout
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     -
     - chain outputs, tied low in RTL
   * - ``rst_n``
     - in
     - 1
     - clk_core
     - input
     - global reset, low active, synchronous to clk_core, at least 4 cycles
   * - ``rst_core_n``
     - in
     - 1
     - async
     -
     - clk_core domain reset, at least 8 clk_core cycles
   * - ``rst_half_n``
     - in
     - 1
     - async
     -
     - clk_half domain reset, at least 8 clk_half cycles
   * - ``rst_quarter_n``
     - in
     - 1
     - async
     -
     - clk_quarter domain (TS link) reset, at least 8 clk_quarter cycles
   * - ``fwd_valid``
     - in
     - 1
     - clk_core
     - 3.3 ns
     - beat valid
   * - ``fwd_ready``
     - out
     - 1
     - clk_core
     - 3.7 ns
     - beat taken when ``fwd_valid`` and ``fwd_ready`` are high at a clk_core edge
   * - ``fwd_data``
     - in
     - 32
     - clk_core
     - 3.3 ns
     - frame body bytes
   * - ``fwd_keep``
     - in
     - 4
     - clk_core
     - 3.3 ns
     - byte qualifiers, 1111 on every beat but the last
   * - ``fwd_last``
     - in
     - 1
     - clk_core
     - 3.3 ns
     - last beat of a frame
   * - ``fwd_desc``
     - in
     - 48
     - clk_core
     - 3.3 ns
     - descriptor, sampled with the first beat of a frame only
   * - ``axil_awvalid``, ``axil_awaddr[11:0]``
     - in
     - 1, 12
     - clk_half
     - 8.1 ns
     - write address
   * - ``axil_awready``
     - out
     - 1
     - clk_half
     - 8.1 ns
     - write address taken
   * - ``axil_wvalid``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``
     - in
     - 1, 32, 4
     - clk_half
     - 8.1 ns
     - write data and byte strobes
   * - ``axil_wready``
     - out
     - 1
     - clk_half
     - 8.1 ns
     - write data taken
   * - ``axil_bvalid``, ``axil_bresp[1:0]``
     - out
     - 1, 2
     - clk_half
     - 8.1 ns
     - write response, always OKAY
   * - ``axil_bready``
     - in
     - 1
     - clk_half
     - 8.1 ns
     - write response taken
   * - ``axil_arvalid``, ``axil_araddr[11:0]``
     - in
     - 1, 12
     - clk_half
     - 8.1 ns
     - read address
   * - ``axil_arready``
     - out
     - 1
     - clk_half
     - 8.1 ns
     - read address taken
   * - ``axil_rvalid``, ``axil_rdata[31:0]``, ``axil_rresp[1:0]``
     - out
     - 1, 32, 2
     - clk_half
     - 8.1 ns
     - read data, always OKAY
   * - ``axil_rready``
     - in
     - 1
     - clk_half
     - 8.1 ns
     - read data taken
   * - ``map_valid``
     - in
     - 1
     - clk_half
     - 6.5 ns
     - MAP beat valid
   * - ``map_ready``
     - out
     - 1
     - clk_half
     - 6.5 ns
     - MAP beat taken when ``map_valid`` and ``map_ready`` are high at a clk_half edge
   * - ``map_data``
     - in
     - 32
     - clk_half
     - 6.5 ns
     - header word on the first beat, then message bytes
   * - ``map_keep``
     - in
     - 4
     - clk_half
     - 6.5 ns
     - byte qualifiers of the last beat (1111 on the others)
   * - ``map_last``
     - in
     - 1
     - clk_half
     - 6.5 ns
     - last beat of a message
   * - ``timestamp``
     - in
     - 32
     - clk_core
     - 4.1 ns
     - 10.24 MHz DOCSIS timestamp, steps by 1 every 12 clk_core cycles
   * - ``ts0_data``, ``ts1_data``
     - out
     - 32
     - clk_quarter
     - 14.6 ns
     - TS packet beat, byte 0 in [31:24]
   * - ``ts0_valid``, ``ts1_valid``
     - out
     - 1
     - clk_quarter
     - 14.6 ns
     - high on all 47 beats of every packet
   * - ``ts0_sop``, ``ts1_sop``
     - out
     - 1
     - clk_quarter
     - 14.6 ns
     - beat 0 (the TS header)
   * - ``ts0_channel``, ``ts1_channel``
     - out
     - 3
     - clk_quarter
     - 14.6 ns
     - port-local channel of the packet, on every beat (channel = 8 x port + index)
   * - ``ts0_credit``, ``ts1_credit``
     - in
     - 8
     - clk_quarter
     - 13.0 ns
     - bit i: every clk_quarter cycle with bit i high is one credit, one freed packet
       slot of the port's channel i, so pulses may be back to back
   * - ``ts0_credit_ready``, ``ts1_credit_ready``
     - out
     - 1
     - clk_quarter
     - 14.6 ns
     - high once the port's credit counters count; credits sent while low may be lost

Streams
-------

``fwd_`` and ``map_`` are valid/ready streams. A source must keep a beat stable while
valid is high and ready is low. ``fwd_ready`` and ``map_ready`` may fall at any edge, also
inside a frame. The ``fwd_`` beat and keep rules are in the specification (Descriptor,
Beats and keep). A MAP message is its header word followed by exactly ceil(L/4) beats,
``map_last`` on the last one.

``map_ready`` is low while the stream is idle. It rises in the cycle after a header
beat is presented, once the two-entry MAP write queue has a free entry and, for a good
header, the buffer and the table have room for the whole padded message. The queue
drains only in clk_half cycles without a splice read, so splice reads can delay the
free entry (Where requests meet). Every message costs at least one idle clk_half
cycle. A message with a bad header, or whose beats disagree with L, is taken up to
``map_last`` and counted once in MAP_DROP_BAD.

TS ports
--------

A packet is 47 consecutive clk_quarter beats: beat 0 is the TS header with ``tsN_sop``,
beats 1 to 46 the payload, payload word w in beats 1 + 2w (bytes 8w to 8w + 3) and
2 + 2w. Between packets ``tsN_valid`` is low. A packet of channel i is sent only
against a credit of channel i, which beat 0 spends. The continuity counter of each
channel starts at 0 after a reset of the port and steps once per packet, including
packets cut by a clk_core reset.

Registers
=========

AXI4-Lite with a 12-bit byte address and 32-bit data in clk_half. ``axil_awaddr[1:0]``
and ``axil_araddr[1:0]`` are ignored. Every response is OKAY. Addresses 0x040 to 0xFFC
are unmapped: they read 0 and ignore writes. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 12 56

   * - addr
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0x44534601
     - block identifier
   * - 0x004
     - CHAN_ENABLE
     - RW
     - 0x0000FFFF
     - [15:0] channel c enabled. A disabled channel takes no frame (DROP_FULL), is
       never picked and has its bit cleared in every MAP slot.
   * - 0x008
     - HOLD_OFF
     - RW
     - 0x0000FFFF
     - [15:0] channel c without room: 1 holds ``fwd_ready`` low, 0 drops the frame
       (DROP_FULL)
   * - 0x00C
     - SYNC_INTERVAL
     - RW
     - 0x00000000
     - [23:0] SYNC period in 10.24 MHz ticks, 0 sends no SYNC. In release 1.1 a
       period of 1 to 109 can hold a channel's open frame until the period is
       raised, so 110 or more is required there (specification, Wait bound).
   * - 0x010
     - MAP_MAX_AGE
     - RW
     - 0x00000000
     - [23:0] MAP age limit in ticks, 0 never ages a MAP out. A complete MAP is
       dropped between MAP_MAX_AGE + 1 and MAP_MAX_AGE + 3 ticks after its header
       beat. A message still arriving at that age is dropped once it is complete, and
       is not sent.
   * - 0x014
     - CMTS_MAC_HI
     - RW
     - 0x00000000
     - [15:0] SYNC SA bytes 0 and 1 ([15:8] is byte 0)
   * - 0x018
     - CMTS_MAC_LO
     - RW
     - 0x00000000
     - [31:0] SYNC SA bytes 2 to 5 ([31:24] is byte 2)
   * - 0x01C
     - CREDIT_ERR
     - W1C
     - 0x00000000
     - [15:0] credit counter of channel c saturated at 31 (a credit was lost)
   * - 0x020
     - DROP_DESC
     - WC
     - 0x00000000
     - [15:0] frames dropped for a reserved bit or a length outside 60 to 1518
   * - 0x024
     - DROP_LEN
     - WC
     - 0x00000000
     - [15:0] frames discarded because their beats disagreed with the length
   * - 0x028
     - DROP_FULL
     - WC
     - 0x00000000
     - [15:0] frames dropped for a disabled channel or, with HOLD_OFF 0, no room
   * - 0x02C
     - MAP_DROP_AGE
     - WC
     - 0x00000000
     - [15:0] MAP messages dropped by age
   * - 0x030
     - MAP_DROP_BAD
     - WC
     - 0x00000000
     - [15:0] MAP messages dropped: reserved bits, mask 0, L outside 20 to 1024,
       beats disagreeing with L
   * - 0x034
     - MAP_ABORT
     - WC
     - 0x00000000
     - [15:0] splices ended by an abort (age, channel disabled, ``rst_half_n``)
   * - 0x038
     - SYNC_COUNT
     - WC
     - 0x00000000
     - [15:0] SYNC packets stamped
   * - 0x03C
     - FRAME_COUNT
     - WC
     - 0x00000000
     - [31:0] data frames started, wraps

RW registers honour the write strobes byte by byte. W1C clears the bits written as 1
in the bytes whose strobe is set. WC is a counter: a read returns it, a write of any
data with any strobes clears it. The 16-bit counters saturate at 0xFFFF. FRAME_COUNT
wraps at 2^32. Reads never change a register.

The RW registers and CREDIT_ERR are cleared by ``rst_half_n``. The counters of events
in clk_core (DROP_DESC, DROP_LEN, DROP_FULL, MAP_ABORT, SYNC_COUNT, FRAME_COUNT) are
cleared by ``rst_core_n``, MAP_DROP_AGE and MAP_DROP_BAD by ``rst_half_n``. Every
register is cleared by ``rst_n``.

A dropped frame or message is counted once, at the beat or check below. The last
column counts edges of the counter's own clock from the edge that takes the beat, or
from the edge at which the age check marks the slot. The event of the clear rule
(Where requests meet) lies in the cycle that ends at the edge where the counter
changes.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - counter
     - counted at
     - counter changes
   * - DROP_DESC, DROP_FULL
     - the first beat
     - 3rd clk_core edge
   * - DROP_LEN
     - the beat with ``fwd_last``
     - 2nd clk_core edge
   * - DROP_LEN
     - the first beat, when it carries ``fwd_last``
     - 3rd clk_core edge
   * - MAP_DROP_BAD
     - the header, or the first beat that disagrees with L
     - next clk_half edge
   * - MAP_DROP_AGE
     - the table's age check that drops the slot
     - next clk_half edge

The ``fwd_`` figures hold while no earlier beat waits in the input buffer. A beat that
waits there, behind earlier beats or for the packer, is counted as many cycles later,
and a first beat that directly follows the last beat of an admitted frame of two or more
beats on the same channel one cycle later. A held frame (specification, Admission) that
is then dropped is counted at the 4th clk_core edge after the clk_half edge that raises
``axil_bvalid`` for the CHAN_ENABLE or HOLD_OFF write that drops it.
A message whose splice opens in the few cycles before the age check reaches its slot is
aborted by that drop and is counted in MAP_ABORT as well as in MAP_DROP_AGE.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - case
     - outcome
   * - bank write against read
     - Never in one cycle: a bank is read by its thread on one parity of ``phase[0]``
       and written by the packer on the other (banks 0 to 3 read when
       ``phase[0]`` = 0, written when 1; banks 4 to 7 the reverse). A read only
       addresses committed words and a write only free words, so they never share an
       address. A word written in cycle W is returned to reads requested from W + 1 on.
   * - full descriptor FIFO
     - A frame is admitted only with a free entry, counting entries reserved by admitted
       frames not yet committed. Without one, the frame is held after at most its
       first two beats are taken (HOLD_OFF 1), and ``fwd_ready`` stays low until
       room comes or the frame is dropped. With HOLD_OFF 0 the frame is dropped into
       DROP_FULL. A commit therefore never finds the FIFO full.
   * - commit and pop in one cycle
     - The commit takes the macro. The pop is not accepted in that cycle and is taken
       in a later one. A pop never takes an entry committed in the same cycle.
   * - credit pulse and consume in one cycle
     - The count is unchanged. At 31, a pulse with a consume leaves 31 and sets no
       error. At 31, a pulse alone leaves 31 and sets the channel's CREDIT_ERR bit.
       A pulse is counted one clk_quarter cycle after it is sampled, so "one cycle"
       means the cycle in which the registered pulse meets beat 0. Pulses sent while
       ``tsN_credit_ready`` is low may be lost.
   * - counter increment against a clear
     - A clear takes effect at the edge that raises ``axil_bvalid``. An event in the
       cycle of the counter's clock that ends at that edge leaves 1, and events before
       it are cleared. No event after the clear is lost.
   * - CREDIT_ERR set against a W1C write
     - A saturation in the cycle of the clear leaves the bit set.
   * - AXI write and read of one register
     - The slave holds one write (AW and W taken in either order) and one read at a
       time, on independent channels. The write is made at the first edge at which
       both AW and W are held and no response is pending, and that edge raises
       ``axil_bvalid``. A read whose address is taken at or after that edge returns
       the new value, and one taken earlier returns the old value. A counter read
       returns the value at the edge after its address is taken.
   * - configuration write against traffic
     - A new CHAN_ENABLE, HOLD_OFF, SYNC_INTERVAL, MAP_MAX_AGE or CMTS MAC value is
       updated at the clk_half edge that raises ``axil_bvalid`` and is in effect in
       clk_core within 2 clk_core cycles after it. Frames already admitted and
       packets already planned keep the old setting.
   * - MAP write against splice read
     - The splice read takes the macro and the write waits (``map_ready`` low if
       needed). They never touch one word, because a splice reads only complete
       messages and a write goes to free space.
   * - MAP slot freed during a splice
     - Age-out, or a mask emptied by disabled channels, frees a slot only after the
       engine has aborted every splice open in it. ``rst_half_n`` empties the table at
       once, and every open splice is cut from 2 clk_core cycles after the clk_half
       domain enters reset, before the buffer can take a new message. A cut frame
       ends with 0xFF to the end of its packet and is never resumed, and MAP_ABORT
       counts it.
   * - MAP done and channel disable in one cycle
     - The channel's bit is cleared either way, and the slot is freed if its mask is
       then empty.
   * - SYNC falling due as a frame starts
     - Order free within the packet being built: a frame that starts in the cycle the
       SYNC falls due may be sent first. The SYNC then starts the first packet of the
       channel that begins at a frame boundary, and no further frame starts on the
       channel until it has been sent.
   * - SYNC interval ending as a SYNC is taken
     - The channel's SYNC is due again at once, so the new interval's SYNC follows in
       the channel's next packet.
   * - CMTS MAC write while SYNCs run
     - The SA bytes and the precomputed CRC state follow a new value at different
       times, so a SYNC sent within 40 clk_core cycles of a write to CMTS_MAC_HI or
       CMTS_MAC_LO may carry a wrong SA or CRC. Set the MAC while SYNC_INTERVAL is 0.
   * - MAP whose channels are all disabled
     - It is stored, then freed without being sent or counted.
   * - MAP space freed out of order
     - Space and table slots return in arrival order, so a freed message behind an
       older live one is reclaimed, and its slot taken by a new message, only when the
       older one goes.
   * - SYNC due on several channels of a port
     - Each goes in its own packet, in round robin among the channels with a SYNC due,
       ahead of MAP and data. A channel with a frame or MAP open ends it first. In
       release 1.0 its packets until then take turns in that round, and in release
       1.1 they take turns with the MAP and data of the other channels.

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - seen at the ports
   * - ``rst_n``
     - Every output goes to its reset value. ``fwd_ready``, ``map_ready``, the AXI ready
       and valid outputs, ``tsN_valid`` and ``tsN_credit_ready`` are low. The divided
       clocks first rise at E1, the first clk_core edge that samples ``rst_n`` high.
       The block keeps nothing of a ``fwd_`` frame or MAP message under way. After the
       release the next ``fwd_`` beat is taken as the first beat of a frame, with
       whatever ``fwd_desc`` holds, and the next MAP beat as a header word
       (integration notes, Resets).
   * - ``rst_core_n``
     - ``fwd_ready`` low. A packet under way on a TS port is completed to 47 beats,
       with 0xFF after the words already taken. A packet cut after its header keeps
       that header's PUSI, so its pointer field can be 0xFF. Stored frames are lost.
       After the release, the rest of a ``fwd_`` frame cut by the reset is taken and
       dropped up to ``fwd_last``, and every channel starts with a new frame.
   * - ``rst_half_n``
     - AXI ready and valid outputs and ``map_ready`` low. Registers return to their
       reset values. After the release, the rest of a MAP message cut by the reset is
       taken and dropped up to ``map_last``.
   * - ``rst_quarter_n``
     - ``tsN_valid`` and ``tsN_credit_ready`` low, credit counts 0, continuity counters
       0. A packet under way is cut at the pins.

The first transfer after a reset is accepted normally: the first beat of a ``fwd_``
frame in the first cycle that ``fwd_ready`` is high, the first AXI or MAP beat in the
first cycle that the ready output is high, and a credit pulse in the first cycle that
``tsN_credit_ready`` is high.

Integration notes
=================

The rules that the chip and the neighbouring blocks must keep at these ports are given in
the prescot_dsf integration notes.
