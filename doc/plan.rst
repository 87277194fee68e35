==========================
prescot_dsf specification
==========================

prescot_dsf is the downstream MAC framer and management inserter of the CMTS MAC
chip. It takes frame bodies and descriptors from the forwarding engine, stores them
per channel, builds DOCSIS MAC frames, splices SYNC and MAP messages between them and
packs the result into 188-byte MPEG-TS packets for 16 QAM channels on two ports. It is
one flat level in IHP SG13G2 with about 31,000 cells and ten SRAM macros, clocked by
clk_core at 122.88 MHz and two clocks divided from it.

The block is kept as one level. Flat timing across levels therefore does not apply. The
reference model ``model/dsf_model.py`` follows this document and produces the
frames, packets and constants that the testbench checks against.

Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 50

   * - unit
     - module
     - clock
     - job
   * - clock and reset
     - ``dsf_clock_reset``
     - clk_core
     - dividers, phase copy, scan clock muxes, reset synchronizers
   * - ingress packer
     - ``dsf_ingress``
     - clk_core
     - skid buffer, descriptor checks, admission, 32-to-64 packing, write queue, commit
   * - bank ports
     - ``dsf_bank_port`` x8
     - clk_core
     - request registers, one 512x64 bank, capture flops at DOUT
   * - descriptor store
     - ``dsf_desc_store``
     - clk_core
     - 256x48 macro, sixteen-entry FIFO per channel
   * - port schedulers
     - ``dsf_port_sched`` x2, inside the engine
     - clk_core
     - picks the channel of every packet from credits and pending work
   * - frame engine
     - ``dsf_frame_engine`` with ``dsf_frame_thread`` x2 and ``dsf_frame_crc64``
     - clk_core
     - two threads: MAC header, EHs, HCS, aligner, CRC-32, pointer field, stuffing
   * - management inserter
     - ``dsf_mgmt`` with ``dsf_mgmt_sync``, ``dsf_mgmt_stamp`` x2 and
       ``dsf_mgmt_splice``
     - clk_core
     - SYNC timer and fixed-part CRC, stamp stages, MAP splice reads and aborts
   * - MAP buffer
     - ``dsf_map_buffer``
     - clk_half
     - MAP stream slave, 256x32 macro, eight-slot message table
   * - staging
     - ``dsf_stage`` x2
     - clk_core to clk_quarter
     - STAGE_DEPTH entries of 69 bits per port
   * - TS ports
     - ``dsf_ts_port`` x2
     - clk_quarter
     - TS header, continuity counters, credit counters, output registers
   * - registers
     - ``dsf_axil_slave``, ``dsf_regs``
     - clk_half
     - AXI4-Lite slave, register file, event counters

A frame takes this path:

#. The packer checks the descriptor on the first beat, admits the frame if its channel
   has room, packs the beats into 64-bit words behind k zero pad bytes and writes them
   into the channel's FIFO in its bank. The frame is committed to the descriptor store
   once its last word has landed.
#. For every packet slot of a port, the port scheduler picks one of the port's eight
   channels. The frame engine thread of that port reloads the channel's context,
   reads the words from the bank, adds MAC headers, HCS and CRC-32, realigns the bytes
   into the packet payload and writes 23 payload words.
#. The stamp stage in ``dsf_mgmt`` passes the words on, holding and stamping word 3 of
   a SYNC packet.
#. The staging FIFO carries the words into clk_quarter, and the TS port sends the
   4-byte TS header and the payload as 47 beats of 32 bits.

The two engine threads run interleaved. Thread 0 (port 0, banks 0 to 3) owns the
cycles with phase[0] = 0 and thread 1 (port 1, banks 4 to 7) those with phase[0] = 1,
so the threads never read the same bank and each thread's CRC and aligner state has
two cycles to settle. The packer writes a bank only in the cycles of the other parity.

Descriptor
==========

``fwd_desc`` is sampled with the first beat of a frame and ignored on every other beat.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - use
   * - [10:0]
     - length
     - body bytes, valid 60 to 1518 (Ethernet frame without FCS)
   * - [14:11]
     - channel
     - 0 to 15
   * - [15]
     - service
     - downstream service EH present
   * - [18:16]
     - priority
     - traffic priority in the service EH
   * - [19]
     - privacy
     - privacy EH present
   * - [23:20]
     - key_seq
     - key sequence in the privacy EH
   * - [24]
     - toggle
     - toggle bit in the privacy EH
   * - [38:25]
     - said
     - SAID, 14 bits
   * - [47:39]
     - reserved
     - must be 0

A reserved bit set or a length outside 60 to 1518 drops the frame (its beats are taken
up to ``fwd_last``) and counts it in DROP_DESC. The checks at the first beat come in
this order: descriptor, then channel disabled (dropped, DROP_FULL), then room. A frame
dropped at its first beat is counted in that check's counter alone, whatever its beats.

Beats and keep
--------------

Every beat of a frame but the last carries ``fwd_keep`` = 4'b1111. The last beat is
beat ceil(length/4) and carries exactly ((length - 1) mod 4) + 1 bytes, contiguous from
byte 0 (keep 1000, 1100, 1110 or 1111). Any other keep, an early ``fwd_last`` or a
missing one at that beat is a length mismatch. The frame is then discarded, its words
are released, no descriptor is written and DROP_LEN counts it once.

The packer writes at most the word count that the descriptor gives. Beats after it are
taken and dropped up to ``fwd_last``, so a frame longer than its descriptor never
overwrites committed words.

Storage and the CRC start states
================================

A frame of length bytes is stored as k = (-length) mod 8 zero bytes followed by the
body, so it ends on a 64-bit boundary. It takes (length + k)/8 words, 8 to 190. Byte 0
of a word is bits [63:56].

The CRC-32 engine only sees whole words. It starts from the state that k zero bytes
map onto the standard preset, so running it over all stored words gives the CRC of the
body alone. The states below are the internal register values (before the final
inversion). They are computed by the model by running the register backwards over k
zero bytes, checked against a byte-wise CRC-32 for every k, and stand in
the package function ``crc_start``.

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - start state
     - FFFFFFFF
     - F0958FD9
     - 9A1C9D90
     - A32E2681
     - 9226F562
     - F47BF9CC
     - AF4C9D16
     - 46865AA9

MAP messages use the same engine, because they are stored behind (-L) mod 8 zero bytes.

Admission
---------

At the first beat the channel must be enabled and must have room for all words of the
frame and one descriptor entry, counting entries reserved by admitted frames that are
not yet committed. A channel without room holds the frame if its HOLD_OFF bit is 1
(interface description, Where requests meet), and drops the frame into DROP_FULL if
the bit is 0. A frame whose channel still has a frame waiting for its commit is held
until that commit in both modes. A held frame is checked again every cycle, so a
channel that is disabled or switched to drop while its frame waits drops that frame.

A frame is committed two cycles after its last word was presented to the bank, when
the macro holds it. The frame engine only sees committed frames and never runs dry
inside a frame.

DOCSIS framing
==============

MAC header
----------

Every MAC frame starts with FC, MAC_PARM, a 16-bit LEN (most significant byte first),
the extended header bytes if any, and the HCS. LEN counts the bytes after the HCS plus
the EH bytes, so a frame has 6 + LEN bytes in all.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 20 36

   * - frame
     - FC
     - MAC_PARM
     - LEN
     - after the HCS
   * - data PDU, no EH
     - 0x00
     - 0x00
     - length + 4
     - body, CRC-32
   * - data PDU with EH
     - 0x01
     - ELEN
     - ELEN + length + 4
     - body, CRC-32
   * - MAP
     - 0xC2
     - 0x00
     - L + 4
     - L message bytes, CRC-32
   * - SYNC
     - 0xC0
     - 0x00
     - 28
     - 24 message bytes, CRC-32

Extended headers
----------------

The privacy EH comes first, then the service EH. ELEN is 0, 2, 5 or 7, so a data
header is 6 to 13 bytes long. The EH byte is {EH_TYPE[3:0], EH_LEN[3:0]}.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - element
     - EH byte
     - value bytes
   * - privacy (BP_DOWN)
     - 0x44
     - {key_seq[3:0], 4'h1}, {1'b1, toggle, said[13:8]}, said[7:0], 8'h00
   * - downstream service
     - 0x81
     - {priority[2:0], 5'b0}

The downstream service element is EH_TYPE 8 with EH_LEN 1 (traffic priority only).
EH_TYPE 7 is the upstream privacy element BP_UP2 and must not be used here.

HCS and CRC-32
--------------

The HCS covers FC to the last EH byte. It is the CRC-CCITT of ITU-T X.25 (polynomial
0x1021 reflected, preset 0xFFFF, final inversion), whose check value over the ASCII
string "123456789" is 0x906E. It is sent low byte first, like the X.25 FCS.

The CRC-32 is that of IEEE 802.3 (reflected, preset and final inversion
0xFFFFFFFF) over the body, the MAP message or the 24 SYNC message bytes, and is sent
least significant byte first, like the Ethernet FCS. The check value over "123456789"
is 0xCBF43926.

SYNC message
------------

A SYNC is 34 bytes: the fixed 6-byte header C0 00 00 1C EA 1D (the last two bytes are
the HCS), then the message and the CRC-32.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - field
     - bytes
     - value
   * - DA
     - 6
     - 01:E0:2F:00:00:01
   * - SA
     - 6
     - CMTS_MAC_HI[15:0], CMTS_MAC_LO[31:0]
   * - message LEN
     - 2
     - 0x000A
   * - DSAP, SSAP, control, version, type, RSVD
     - 6
     - 00 00 03 01 01 00
   * - CMTS timestamp
     - 4
     - stamp, most significant byte first
   * - CRC-32
     - 4
     - over DA to timestamp

The SYNC always starts a TS payload with pointer field 0x00, so the timestamp lies at
payload bytes 27 to 30 (payload word 3) and its CRC at bytes 31 to 34 (words 3 and 4).

MAP stream
==========

The first beat of a MAP message is a header word. The following ceil(L/4) beats carry
the message from DA to the end of the MAP payload, byte 0 in [31:24], with the keep
rule of the ``fwd_`` stream on the last beat.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - use
   * - [15:0]
     - mask
     - bit c sends the message on channel c, must not be 0
   * - [26:16]
     - length L
     - message bytes, valid 20 to 1024
   * - [31:27]
     - reserved
     - must be 0

A header with a reserved bit set, a mask of 0 or L outside 20 to 1024, and a message
whose beats disagree with L, are taken up to ``map_last``, dropped and counted in
MAP_DROP_BAD. The buffer stores each message behind (-L) mod 8 zero bytes, 8-byte
aligned and circular in the 1 KB macro. A good header is taken only when the macro
and the table both have room for the whole message (interface description, Streams).

A message becomes visible to the splice once its last word is in the macro. Space
comes back in arrival order, so a message freed early returns its space only when
every older one has gone.

The table has eight slots of {start, L, arrival timestamp, remaining mask}. The
arrival timestamp is taken with the header beat. For each channel the splice takes
the oldest slot that holds the channel's bit. A slot is freed when its mask is empty.
A channel disabled in CHAN_ENABLE has its bit cleared in every slot. A complete
message older than MAP_MAX_AGE ticks (when that register is not 0) is dropped and
counted once in MAP_DROP_AGE. The table checks one slot per clk_half cycle, so the
drop comes 1 to 3 ticks after the limit.

A slot with a splice in progress on some channel is freed only after the frame engine
has aborted that splice and acknowledged. The aborted channel stuffs the rest of the
packet with 0xFF and never resumes the message, so no bytes of a later message can be
sent under the aborted one's header. A MAP opened for a packet but not yet started
vanishes, unless the packet's pointer field already points at it. Such a MAP is cut
after its header, because the pointer must find a frame start. MAP_ABORT counts every
aborted splice.

Splice reads come from clk_core and have priority over MAP writes on the macro.

The macro gives 2 bytes per clk_core cycle and a port sends 1, so only one engine
thread reads MAP words at a time. It holds the MAP read token from the open of a MAP,
or from the planning of a packet in which a MAP continues, until the last word of the
MAP has been read or the packet ends. The words already in the thread's buffer go out
after the token has passed on.

A thread that holds a MAP back for the token (a SYNC packet whose MAP choice is still
open, or a packet with nothing else to send) has the token next, and the other thread
opens no new MAP meanwhile. A channel whose MAP was deferred for the token is owed a
MAP turn until a MAP starts on it. While a thread has an owed channel that its
scheduler may pick (enabled, with a credit), the other thread opens no new MAP unless
the owing thread held the token last, so the two ports take turns. The owed channel
keeps its place in the round robin, so a deferral costs no other channel a packet.

TS packets
==========

A packet is 188 bytes, sent as 47 beats of 32 bits with ``tsN_valid`` high on all 47
beats, ``tsN_sop`` on beat 0 and the port-local channel index on ``tsN_channel`` on
every beat. Packets follow back to back while words and credits last.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - byte
     - field
     - value
   * - 0
     - sync byte
     - 0x47
   * - 1
     - TEI, PUSI, priority, PID[12:8]
     - {0, PUSI, 0, 5'h1F}
   * - 2
     - PID[7:0]
     - 0xFE
   * - 3
     - scrambling, adaptation, CC
     - {2'b00, 2'b01, CC[3:0]}

The continuity counter is kept per channel, steps by one per packet and is 0 after a
reset of the port. The payload is 184 bytes, 23 words, two beats per word with the
high half first.

Payload rules:

- PUSI is 1 if and only if a MAC frame starts in the packet. Payload byte 0 is then
  the pointer field, the number of bytes before the first frame start.
- An abort that cuts the open MAP after word 0 stuffs the rest of the packet, so the
  frame start that the pointer field announced behind the MAP's tail is then lost.
  That frame starts the channel's next packet.
- PUSI is decided when the packet starts, from the frames ready then. A packet with
  PUSI 0 carries only the tail of the open frame and stuffing. In a packet with PUSI
  1 the first new frame follows the pointer field and the tail, and further data
  frames start as they become ready, until stuffing begins.
- A frame starts only where its whole MAC header fits in the rest of the payload, so a
  header never straddles two packets. Otherwise the rest of the packet is 0xFF and the
  frame starts the channel's next packet. While an engine thread holds such a parked
  descriptor, it starts other data frames only where 13 bytes remain, so a gap of 6 to
  12 bytes may then be stuffed although a short header would fit. A MAP due in the
  channel's next packet goes before the parked frame, which follows the MAP where 13
  bytes remain.
- A MAP starts only as the first new frame of a packet (after the pointer field and
  the tail of the open frame, or after a SYNC), and only in a packet whose engine
  thread holds the MAP read token (one thread at a time). Data frames follow the MAP
  in its packet. While a MAP waits on a channel and none has started in the packet,
  no further data frame starts on it, so the next packet carries the MAP.
- While data waits on a channel, its MAPs are limited by a MAP allowance of 23 bytes
  (an eighth of the payload) per packet of the channel, with at most 92 bytes saved
  up. Each MAP started outside a SYNC packet takes its whole frame (L + 10 bytes)
  off, down to -256. A packet that begins with the allowance at 0 or below starts no
  MAP and carries data frames only. A SYNC packet carries the waiting MAP whatever
  the allowance, and that MAP takes nothing off. So, outside SYNC packets, a MAP
  source as fast as a channel's packets leaves its data about seven eighths of the
  payload, and after the longest MAP the next one waits for at most 12 packets of its
  channel.
- A packet planned while the other thread holds the token, or while the other
  thread has the turn, defers the waiting MAP and owes the channel a MAP turn. Such
  a packet carries the tail of the open frame and data frames as if no MAP waited,
  so the port is not held up by the other port's MAP. A thread waits for the token
  only for a packet that has nothing else to carry.
- A SYNC packet starts without waiting for the token, and its MAP may still take the
  token until the SYNC has reached payload word 2. The stamp stage holds word 3 until
  the port has taken word 2, so a MAP opened by then is ready before word 4. A MAP
  that has no token by then is deferred.
- Once stuffing starts in a packet, the rest of that packet is 0xFF. A channel that
  runs out of ready frames stuffs the same way.
- A SYNC always starts a payload (PUSI 1, pointer 0x00). While a SYNC is due on a
  channel no new frame is started on it, so the open frame ends and the packet after
  it starts with the SYNC. After the SYNC the packet continues with the channel's
  next frame, a MAP before data, or with 0xFF.
- A picked packet is always sent and spends its credit, unless a reset clears the
  pick (Resets). Whether it is a SYNC packet is decided when the engine thread loads
  the pick. If the channel's SYNC falls due after that but before a new frame is
  chosen for the packet, the packet carries only stuffing with PUSI 0, and the SYNC
  starts the channel's next packet.
- A packet whose planned MAP is aborted before the packet starts is planned again. It
  carries the channel's next stored frame when the abort comes before its PUSI is fixed,
  and otherwise only stuffing with PUSI 0.

The receiver finds frames by FC, MAC_PARM and LEN, skips 0xFF at frame boundaries and
resynchronizes at a pointer field. ``model/dsf_model.py`` holds a reference packetizer
(``ChannelStream``) and the depacketizer that the testbench uses.

Where a SYNC or MAP goes and where a short gap is stuffed depend on timing, so packets
are checked by rule rather than byte for byte. Per channel, the data frames come out in
the order they were committed, each MAP once on every channel of its mask in arrival
order (unless dropped or aborted), and every frame carries a correct HCS and CRC-32.
Every packet obeys the rules above, and every continuity counter steps by one.

Credits and scheduling
======================

Each modulator channel returns one credit per freed packet slot as a one-cycle pulse
on ``tsN_credit[i]``. The TS port counts them in a 5-bit counter per channel, which
saturates at 31 and then sets the channel's sticky bit in CREDIT_ERR. The port
decrements the counter when it sends beat 0 of a packet of that channel. A pulse and a
decrement in one clk_quarter cycle leave the count unchanged.

``tsN_credit_ready`` is a register that rises at the first clk_quarter edge after the
port's domain leaves reset, from which the counters count. A pulse is registered at
the pin and counted one clk_quarter cycle later, and pulses sent while
``tsN_credit_ready`` is low may be lost. Modulators send credits only while it is high
and advertise all their free slots again after it rises.

The scheduler reads the counts across the crossing. It keeps, per channel, the number
of its picks whose beat 0 has not yet been sent (pending). A channel is eligible when
credit minus pending is above 0 and the channel is enabled. A channel inside a MAP is
not eligible while the other thread holds the token. If the other thread takes the
token between such a pick and the thread's next step, the thread refuses the pick and
the scheduler picks again. A thread loads only the picks that it accepts, so every
packet is a pick that the wait counts see. Once it is overdue (below), a channel inside
a MAP is offered whatever the token, and its thread accepts it once the other thread
gives the token back, when its MAP has been read or its packet ends. The threads step
in alternate cycles, so the other thread cannot take the token again first. An
eligible channel with work (a SYNC due, a MAP pending, or data, which is a committed
frame or a frame in progress) can be picked. A SYNC due on a channel between frames
goes first, then an overdue channel, then a MAP pending, then data, with round robin inside each class. A
channel with a SYNC due and a frame or MAP still open is served in the class of that
frame, since its SYNC can only start the payload after the frame ends. While the port's
thread cannot open a MAP,
the MAP class holds only the channels inside a MAP, and the channels whose only work
is a MAP come last unless they are overdue. Pending is cleared by the clk_core reset
and while the port's domain is in reset. Because a credit is only spent at beat 0, a
pick lost to a clk_core reset costs no credit.

Wait bound
----------

Each channel has a wait count, the number of picks outside the SYNC class that went
to other channels of its port while the channel was enabled with a credit and had
work. While the token keeps the channel out, SYNC picks count as well. The count
clears when the channel is picked, when it has no work, while it is disabled and while
the port's domain or clk_core is in reset. It holds while the channel is out of
credit. A channel whose count has reached 16 is overdue. The SYNC, MAP and data
classes share one round-robin pointer, which every pick moves. Overdue channels take
turns behind a second pointer, which only their own picks move.

The SYNC class holds only channels between frames, so every SYNC pick sends a SYNC
and clears that channel's due bit, and the channel's next SYNC needs the next expiry of
the SYNC timer. SYNC picks age no channel. Counted, they would make every data channel
overdue ahead of the MAP class when SYNCs take most of a port's slots. A channel inside
a MAP that is kept out of a pick by the token misses that turn, so every pick of
another channel ages it. Both ports plan their packets in aligned slots, and the other
port's MAP reads can fall on every pick of this port, so without the count such a
channel has no bound.

A channel in the middle of a frame stays out of the SYNC class. Its SYNC picks would
only continue the frame, up to nine for a 1518-byte frame, and age nobody, so after one
expiry the class could hold the port for about 70 picks.

The engine shows each thread a pick only while the thread can accept it. A pick of a
channel inside a MAP is refused when the other thread takes the token in the same
cycle, and a packet sent for a refused pick would be seen by no wait count.

We bound the wait in packet slots of the port, one slot per pick, for a channel that
stays eligible with work. A packet slot is 188 clk_core cycles, 15.67 ticks of the
SYNC timer. Let E be the number of expiries whose SYNCs can be sent during the wait:
the last one before it, whose SYNCs may still be due when the wait starts, and those
inside it.

- At most 16 picks of other channels outside the SYNC class come before the channel is
  overdue.
- Each SYNC pick of another channel sends that channel's SYNC of one expiry, so at most
  7E SYNC picks of other channels come during the wait. A channel that is in the SYNC
  class itself is picked within 7 of them by the round robin.
- Once it is overdue, only SYNC and overdue picks come before it. The SYNC class
  empties once the SYNCs of the expiries so far are sent, and the overdue turn follows.
  The second pointer moves forward at every overdue pick and the channel stays a
  candidate, so at most 7 overdue picks of other channels come first. A channel that
  the token keeps out is inside a MAP and never in the SYNC class, and reaches its
  overdue turn the same way.
- The wait is therefore at most D = 16 + 7 + 7E + 1 = 24 + 7E slots.

Without SYNCs (SYNC_INTERVAL 0) E is 0, so D = 24 slots. Just after SYNC_INTERVAL is
set to 0, SYNCs of the last expiry can still be due, so E = 1 and D = 31 slots. A wait
of 38 slots spans 596 ticks, so with a SYNC_INTERVAL of 600 ticks or more at most one
expiry falls inside it, E = 2 and D = 38 slots.

At a shorter interval T (in ticks), a wait of W slots holds at most 15.67 W / T + 1
expiries, so E <= 15.67 W / T + 2 and the wait is bounded by the smallest W with
W >= 38 + 7 x 15.67 W / T. That is W = 38 / (1 - 109.7 / T), rounded up: 85 slots at
200 ticks and 142 at 150 ticks. At 109 ticks or less the SYNCs of one expiry can take
every slot until the next one, and no bound holds. A channel with a frame or MAP open
is then not picked at all while 12 T / 188 or more channels of its port wait between
frames with a SYNC due (5 at 70 ticks), and its frame goes on only once the interval
is raised or the SYNCs stop. Release 1.1 therefore needs a SYNC_INTERVAL of 110 ticks
or more for every channel to make progress. Release 1.0 served such a channel in the
SYNC class and had no such limit, but no wait bound either. The bench's short
intervals (40 and 70 ticks) are such loads, and its runs expect no drain while they
are set.

The count covers MAP work as well, so a channel with a MAP pending is picked within
M = D slots by the same steps. An overdue channel whose only work is a MAP may be
picked while its thread cannot open a MAP. The thread then waits for the token, which
a waiting thread takes next, so the port loses at most the rest of the other port's
MAP packet. An overdue channel inside a MAP costs the port the same at most.

A pick of a channel with a MAP pending starts the MAP only where the packet rules
allow it (the token, the owed turn and the MAP allowance below), so M bounds the wait
for the channel's packet, not for the MAP itself. When no channel is overdue and no
channel with a frame or MAP open has a SYNC due, every pick is the one that release
1.0 makes, which has no wait count. In release 1.0 a data
channel with credit and a stored frame has no bound on its wait while MAPs keep
arriving for other channels of its port (review table, S4), and its frame thread loads
a pick on its valid alone, refused or not.

Channels
--------

Channel c belongs to port c/8 and shows as c mod 8 on ``tsN_channel``. Bank b holds
channels 2b (words 0 to 255) and 2b + 1 (words 256 to 511). Channel c has descriptor
entries 16c to 16c + 15 in ``u_desc``. A disabled channel is never picked. Its stored
frames wait, its MAP bits are cleared and no SYNC is sent on it.

SYNC stamping
=============

One SYNC timer in clk_core counts 10.24 MHz ticks. Every SYNC_INTERVAL ticks (0 stops
it) a SYNC falls due on every enabled channel. The due bit of a channel clears when
its SYNC packet is picked. An expiry while the SYNC is still due adds nothing, so
SYNCs never queue up. In release 1.1 a channel's SYNC waits for the end of its open
frame, which takes its turns with the other channels' data (Wait bound). With
1518-byte frames on every channel of a busy port that is up to about 1,100 ticks,
so at shorter intervals one SYNC can stand for two expiries.

The engine writes the SYNC packet with payload bytes 27 to 34 set to 0. The stamp stage
passes words 0 to 2 into staging and holds word 3 until the TS port has taken word 2.
It then writes ``timestamp + ahead`` into bytes 27 to 30, patches the CRC from the
precomputed CRC state of the fixed message part, and releases words 3 and 4. Words 4
onward reach staging every two clk_core cycles against the port's eight, so the port
never waits for them.

The stamp must equal the timestamp input at the clk_core edge that launches beat 7,
which carries byte 27, the first timestamp byte. ``ahead`` is the number of timestamp
steps between the edge at which the timestamp was sampled and that launch edge. The
input steps every 12 clk_core cycles. The stamp stage follows the step phase (cycles
since bit 0 of the input last changed, 0 to 11) and adds 1 when phase + L reaches 12,
where L is the fixed distance derived below. The stamp does not depend on STAGE_DEPTH.

Cycle by cycle, counting clk_core edges from the clk_quarter edge at which the port
loads beat 5 (the high half of word 2) into ``tsN_data``:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - event
   * - 0
     - Port loads beat 5. The stage read pointer moves past word 2, so it equals the
       write pointer (word 3 is held). The timestamp input register samples the
       ``timestamp`` port, as at every edge.
   * - 1
     - The stamp register loads ``timestamp + ahead`` from that input register,
       having seen the read pointer equal the write pointer (read as data across the
       crossing).
   * - 2
     - The output register loads word 3 with the stamp in bytes 3 to 6 and the first
       CRC byte, computed from the stamp and the fixed-part CRC state.
   * - 3
     - Word 3 is written into staging (the stage is ready, since the port has just
       emptied it).
   * - 4
     - Port loads beat 6 (low half of word 2) from its hold register.
   * - 7
     - Latest edge at which word 3 could be written without a gap at the pins.
   * - 8
     - Port loads beat 7 (bytes 24 to 27 of the payload, timestamp byte 27 included).
       This is the stamp's launch edge.
   * - 12
     - Port loads beat 8 (timestamp bytes 28 to 30, CRC byte 31). The modulator
       captures beat 7 at this edge.
   * - 15
     - Latest edge at which word 4 may be written.
   * - 16
     - Port loads beat 9 (CRC bytes 32 to 34).

From the stamp register (edge 1) to the launch of beat 7 (edge 8) is 7 clk_core
cycles, 57.0 ns. The timestamp was sampled at edge 0, so L = 8 and ``ahead`` is 1 when
the input steps at one of edges 1 to 8 (step phase + 8 reaching 12) and 0 otherwise.
The stamp then equals the input at edge 8 exactly. If word 3 reaches the stamp stage
late, the stamp is taken later with L shortened by the same count, as long as it is
taken by edge 4. The beat then reaches the modulator within the clk_quarter cycle, at edge 12
at the latest. Stamp to capture at the modulator is therefore 11 clk_core cycles
(89.5 ns) against the bound of 6 clk_core plus 3 clk_quarter cycles (146.5 ns, 18
clk_core cycles), a margin of 7 cycles. Word 3 is written 4 edges before it is needed
(edge 3 against edge 7). Word 4 follows from edge 5, against edge 15. The RTL
asserts that every SYNC's stamp-to-pin distance is at most 18 clk_core cycles, and the
testbench holds each stamp to within one tick of the timestamp input at the launch of
beat 7.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - clock
     - source
     - period
     - contents
   * - clk_core
     - port ``clk_core`` through the root mux
     - 8.138 ns
     - everything not listed below
   * - clk_half
     - divider /2
     - 16.276 ns
     - AXI4-Lite slave, registers, MAP buffer
   * - clk_quarter
     - Johnson counter /4
     - 32.552 ns
     - TS ports, credit inputs, staging read side
   * - scan_clk
     - port ``scan_clk``
     - 40 ns
     - every flop in shift mode

The dividers are clk_core flops cleared synchronously by ``rst_n``. Both divided clocks
first rise at E1, the first clk_core edge that samples ``rst_n`` high. Then clk_half
rises on E1, E3, E5 and so on, and clk_quarter on E1, E5, E9. The phase copy
``phase[1:0]`` equals n mod 4 in the clk_core cycle after edge En and is cleared by
``rst_n`` alone, so no domain reset can put it out of step. The neighbours' dividers
start on the same edge, so all downstream clocks of the chip stay in phase.

In RTL simulation the divider wrapper raises the divided clocks before any nonblocking
update of the same clk_core edge, so a divided register takes clk_core data from
before the edge, as it does in silicon with balanced trees. A zero-delay netlist
raises the divided clocks only after the clk_core flops have changed. So that both
readings capture the same data, every clk_core signal that a divided register
samples either changes only at edges on which that clock does not rise, or passes
through a crossing hold (``dsf_cross_hold``). The hold shows the live value in the
clk_core cycle before a rising edge of its clock (the window below) and a copy one
clk_core cycle old in every other cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - signal
     - into
     - treatment
   * - staging write pointer, per port
     - clk_quarter
     - hold, window at phase 0
   * - clk_core reset toward the TS ports
     - clk_quarter
     - hold, window at phase 0
   * - timestamp toward the MAP table
     - clk_half
     - hold, window at phase 0 or 2
   * - slot busy flags toward the MAP table
     - clk_half
     - hold, window at phase 0 or 2
   * - register read multiplexer (clk_core counters)
     - clk_half
     - hold, window at phase 0 or 2
   * - MAP read request and address, bit clears
     - clk_half
     - change only at edges after phase 1 or 3
   * - release of ``rst_n`` to the divided domains
     - both
     - one clk_core cycle late, at E2

The three functional clocks rise together. Every crossing between them is an ordinary
path timed in one clk_core period, with no false paths, clock groups or synchronizers
on data. Clock muxes at the root and after each divider select scan_clk when
``scan_mode`` is 1. The modes are ``func`` (scan_mode 0, scan_en 0) and ``shift``
(scan_mode 1, scan_en 1).

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - reset
     - taken in
     - clears
   * - ``rst_n``
     - synchronous to clk_core
     - dividers and phase copy (synchronously), and through ``rst_glob_q_n`` every
       domain reset and synchronizer (asynchronously). The divided domains' copy
       releases one clk_core cycle later, at E2.
   * - ``rst_core_n``
     - two-flop synchronizer and one register in clk_core
     - clk_core domain
   * - ``rst_half_n``
     - same, in clk_half
     - clk_half domain
   * - ``rst_quarter_n``
     - same, in clk_quarter
     - clk_quarter domain

Both the assertion and the release of a domain reset are synchronous to the domain's
own clock. An asynchronous assertion would change flops inside the setup window of the
other domains' flops that read them, with no synchronizer to contain it. The domain
reset takes effect at the third or fourth edge of the domain clock after the pin
changes. Only ``rst_n`` clears asynchronously, and it stops the divided clocks anyway.
A domain reset alone leaves the dividers running. State that only ``rst_n`` may clear
is cleared by ``rst_glob_q_n``: the staging pointers, the MAP in-message flag, the
ingress in-frame flag and the timestamp input register. The phase copy is cleared
synchronously by ``rst_n``, like the dividers.

No port accepts a transfer while the logic behind it is in reset: ``fwd_ready`` is low
during the clk_core reset, ``map_ready`` and the AXI ready outputs during the clk_half
reset, and ``tsN_credit_ready`` and ``tsN_valid`` during the clk_quarter reset.

A domain reset alone
--------------------

``rst_core_n`` clears the packer, banks' request logic, descriptor store, schedulers,
frame engine, SYNC timer, stamp stage, splice side of ``dsf_mgmt`` and the event
counters kept in clk_core. Every stored frame is lost.

- The credit counters and continuity counters in the TS ports are kept. Pending picks
  are cleared, and no credit is spent on them, because credits are decremented at
  beat 0.
- While the clk_core domain is in reset the staging write pointer is loaded with the
  read pointer, so staged words are discarded. A TS port in the middle of a packet
  sends the beats it holds, then 0xFF up to beat 46, so the modulator never sees a
  short packet. After the reset every channel starts with a new frame (PUSI 1).
- A MAP splice that was open is cut (the receiver drops the cut frame at the next
  pointer field). The slot keeps the channel's bit, so the message is sent again from
  its start unless it ages out first.
- The clk_half registers and the MAP buffer are untouched.
- A ``fwd_`` frame cut by the reset is not taken up again: after the release, beats up
  to ``fwd_last`` of that frame are taken and dropped, uncounted.

``rst_half_n`` clears the AXI slave, every register (configuration returns to its
reset values, so SYNC_INTERVAL becomes 0 and CHAN_ENABLE 0xFFFF) and the MAP buffer
with its table.

- Every open splice is aborted as above and counted in MAP_ABORT. The clk_core side
  reads the clk_half reset as data and raises the abort requests two cycles later.
  From then on no word of the buffer reaches an aborted channel, so the buffer may
  take new messages after the release whether or not the engine has acknowledged.
- The in-message flag is cleared only by ``rst_n``. If a message was cut, the beats up
  to ``map_last`` are dropped after the release, uncounted, so a beat of the old message
  is never taken as a header.
- Data frames, SYNC timing (until the cleared SYNC_INTERVAL stops it) and credits are
  untouched.

``rst_quarter_n`` is the TS link reset, asserted together with the modulators' receiver
reset. It clears the credit counters, continuity counters, ``tsN_credit_ready`` and the
output registers.

- While the port's domain is in reset the staging read pointer is loaded with the
  write pointer, so the words of the packet in flight are discarded, and the port's
  scheduler clears its pending picks.
- Packets picked before or during the reset are never started: the engine clears the
  first-word flag of a packet it has not begun to emit, and no word accepted from the
  engine before the release may start a packet after it. After the release, words left
  in staging that do not start a packet are dropped by the idle port. Frames cut by the reset are lost in part. The next packet of such a
  channel may carry the frame's tail, which the receiver skips up to the pointer field.
- The clk_core and clk_half domains are untouched.

Minimum lengths
---------------

Lengths are counted at the pin in cycles of the domain's own clock, with that clock
running. A domain reset pulse comes out of the synchronizer one cycle shorter or
longer than at the pin.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - reset
     - minimum
     - clk_core
     - what it must cover
   * - ``rst_n``
     - 4 clk_core
     - 4
     - one edge clears the dividers and phase copy, the next asserts
       ``rst_glob_q_n``; the rest keeps the asynchronous clear on for a whole
       clk_quarter period before the release
   * - ``rst_core_n``
     - 8 clk_core
     - 8
     - a TS port looks at the clk_core reset only at word boundaries, every second
       clk_quarter edge, 8 clk_core cycles apart, so the reset must span 8 edges to be
       seen by a port in mid-packet; the staging flush, pending clear and the 3-cycle
       bank read pipeline fit inside
   * - ``rst_half_n``
     - 8 clk_half
     - 16
     - the abort requests, raised 2 clk_core cycles after the domain enters reset,
       must cut the splices before the buffer can take a new message, and the AXI and
       MAP handshakes must see ready low; 8 leaves ample margin
   * - ``rst_quarter_n``
     - 8 clk_quarter
     - 32
     - the port's output and credit registers, the read-pointer flush and the
       scheduler's pending clear take one cycle each; the length is set by the
       modulators' receiver reset, which is held as long

After ``rst_n`` the domains leave reset in a fixed order, provided the domain reset
pins are high: ``rst_glob_q_n`` at E1, the clk_core domain at E4, the clk_half domain at
E7, the clk_quarter domain at E13 and ``tsN_credit_ready`` at E17. The divided clocks' first edge at E1 still sees
``rst_glob_q_n`` low, so each synchronizer needs three more edges of its own clock.

Sizes and margins
=================

Channel FIFO
   256 words (2 KB) per channel, so a bank of 512 words holds two channels. The
   largest frame takes 190 words, so every valid frame fits an empty channel, and 66
   words (8 minimum frames) fit beside it.

Descriptor depth
   ``u_desc`` has 256 entries, 16 per channel. Sixteen minimum frames (8 words each)
   take 128 words, half of the FIFO, so with the shortest frames the descriptors run
   out first and hold about 1.1 KB of wire bytes, about six packets, per channel.

MAP buffer
   1 KB holds one largest MAP (1024 bytes, 128 words) or several short ones, and the
   table eight messages. With MAP_MAX_AGE set, a channel without credits can hold a
   slot no longer than that age.

Staging depth
   STAGE_DEPTH is 4, and any value from 4 to 16 serves the refill loop below. The
   port starts a packet when three words are staged, and for a SYNC packet words 0 to
   2 must sit in staging while word 3 waits at the stamp stage, so 3 is the floor. One more entry covers the loop
   from a read to the refilled entry (about 4 clk_core cycles through the pointer
   crossing and the write) against the 8 cycles in which the port drains a word. Above
   16 no timing gains, the entries only cost area (69 flops each per port), and
   staging stays below one packet of 23 words, so at most two packets of a port are in
   flight. The depth is the block's sizing parameter. The first synthesis gave
   33,969 logic cells at 8 and 32,880 at 4, nearest the planned 31,000, so it is 4.
   That leaves the thread about 44 clk_core cycles at a packet boundary, which a
   continuation packet that opens a MAP in its plan can exceed (Port throughput).

Outline
   The outline was derived from the netlist of the frozen RTL and is now fixed in the
   flow settings. At the floorplan, after buffer removal and tie cells, that netlist
   holds 663,172 um2 of standard cells (40,138 cells) beside 1,321,158 um2 of macros.
   At 53% starting utilization that is 3.744 mm2 of core. At 2:1 the height rounds to
   362 rows of 3.78 um (1368.36 um) and the width to 5700 sites of 0.48 um
   (2736.00 um). A 10 um margin, rounded up to the site and the row (10.08 and
   11.34 um), gives a die of 2756.16 x 1391.04 um, 3,833,888 um2 against the outline
   goal of 3,840,000 um2. The floorplan refuses a netlist that fills the frozen core
   to more than a point from 53%.

Port throughput
   One packet per 47 clk_quarter cycles, 188 clk_core cycles, or 983.04 Mbit/s per
   port. The testbench figure ``ts_cycles_per_packet`` is 47 when saturated. Both
   releases start a packet one or two cycles late where a continuation packet opens
   a MAP in its plan, because four staging words leave the thread about 44 cycles at
   the boundary and such a packet needs up to 52 (review table, S5). A packet that
   starts with a MAP can also start one cycle late (not traced). The bench's
   ``map_rate`` run saturates both ports under MAP traffic and judges every packet:
   47 cycles, 48 or 49 only for a packet that starts a MAP. In release 1.0
   a port can also idle for up to the rest of the other port's MAP packet. Its thread
   loads a pick of a channel inside a MAP that it refused for the MAP token, and that
   packet can only continue the MAP, so the thread waits until the other thread gives
   the token back. Release 1.1 shows a thread only the picks that it accepts (Wait
   bound).

Frame engine rate
   A thread writes one word every two clk_core cycles, 94 words per packet slot
   against 23 needed, so a thread runs at four times its port's rate and has about 140
   cycles per packet for context reloads and the 3-cycle bank read latency.

Packer and banks
   The packer takes one beat (4 bytes) per clk_core cycle inside a frame and idles one
   cycle at every first beat, while the admission verdict is registered, so it
   accepts up to 3.9 Gbit/s, twice what the two ports send. A bank takes a write every
   second cycle. Long frames make one word per two beats and keep pace, and 60-byte
   frames make 8 words in 16 cycles, exactly the bank's rate. Words queue only at a
   frame boundary, where the last word of one frame and the first of the next can
   complete in consecutive cycles. A word is pushed at most every other cycle and the
   head waits at most one cycle for its bank's parity, so a two-entry write queue
   absorbs that. It takes ``fwd_ready`` low when it is full.

MAP read bandwidth
   ``u_map`` does one 32-bit access per clk_half cycle, 2 bytes per clk_core cycle,
   against a port drain of 1 byte per clk_core cycle. Splice reads have priority, so
   they run at twice the drain rate: a packet of MAP bytes needs at most 46 reads in
   the 94 clk_half cycles of a packet slot, which leaves writes more than half of the
   accesses. Only one thread splices a MAP in a given packet slot.

SRAM read budget
   8.138 ns less 6.6 ns clock-to-output, 0.33 ns of 5% derate, 0.25 ns uncertainty,
   0.30 ns scan-flop setup and 0.05 ns of clock derate leaves 0.6 ns for wire and
   skew. Every DOUT bit goes straight into a capture flop at the pin, and the bank
   clock arrives no later than its capture flops' clock.

SRAM hold budget
   A_ADDR hold at the slow corner is 1.02 ns at 0.19 ns A_CLK slew and 1.38 ns at the
   pin's 0.6 ns slew limit. A_DIN needs up to 1.22 ns (512x64) and 1.25 ns (256x48),
   and 0.43 to 0.64 ns at the fast corner. With the tree delivering 0.2 ns or less at
   A_CLK, a bank input path needs about 1.3 ns of minimum delay (hold, 0.05 ns
   uncertainty and local skew). The clk_core to ``u_map`` address and enable paths add
   up to 0.5 ns of skew between domains, about 1.6 ns in all and 1.93 ns at the slew
   limit. The request registers are placed away from the macros or get delay cells.

Floorplan
=========

The macros take 1.321 mm2: eight 512x64 banks of 784.48 x 191.34 um, the 256x48 of
596.48 x 118.78 um and the 256x32 of 416.64 x 118.78 um. With about 0.6 mm2 of
standard cells at synthesis and 53% starting utilization the core is 2736.00 x
1368.36 um at 2:1, with the long edges north and south (Sizes and margins, Outline).

- Two columns of four banks, banks 0 to 3 at the west edge and 4 to 7 at the east edge,
  flush with the south edge. From the south each column is: bank MX (pins up), 80 um
  pin channel, bank R0 (pins down), 20 um gap, bank MX, 80 um pin channel, bank R0,
  945 um in all. The capture flops and bank port logic sit in the pin channels, whose
  mouths open toward the centre.
- The spine between the columns is about 1080 um wide and holds the frame engine,
  with the packer on its west side. ``u_desc`` and ``u_map`` sit side by side at its
  north end, R0 with pins facing south (1013 um of macros plus halos).
- Above the west column sit the ``fwd_`` pins, the skid buffer and the packer input.
  Above the east column sit the staging FIFOs, the TS ports and the stamp stage, under
  the ``timestamp`` pins and beside the ``ts0_`` and ``ts1_`` pins. The AXI slave,
  registers and MAP write side sit under the north pins of the spine.
- Macro halos are 10 um. Soft blockages sit at the channel mouths and spare gate
  clusters over the spine. Pins are on Metal2 (north, south) and Metal3 (west, east).
- Macros are R0 or MX only, because their supply pins run north-south on Metal4 and
  the Metal5 straps run east-west.

Power grid
   Metal1 follow-pins run east-west and take stacked vias from TopMetal1 straps, which
   run north-south and are the block's supply pins. Metal5 straps run east-west across
   every macro and reach the macros' Metal4 supply pins. Metal5 carries no straps over
   the standard cells, because it runs in the same direction as the Metal1 rails and
   could not feed them. TopMetal2 stays empty for the chip. The static drop stays
   under 3% on VDD and VSS.

Clock tree
   ``clk_core`` enters at the middle of the north edge, with the dividers and muxes
   beside it. The clk_core tree runs down the spine into the four pin channels. clk_half
   stays at the north end of the spine and clk_quarter runs a short trunk to the
   north-east band. Insertion delay is at most 3.0 ns from the pin to every sink,
   dividers included. The divided trees start a divider and a mux later, so the
   clk_core branches to crossing registers carry that much extra delay, to keep the
   domains within 0.5 ns of each other.

Scan
   Eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, stitched by location and
   ordered by clock tree, with a lockup latch where a chain changes tree. The divider
   flops and the synchronizers stay out of the chains. In shift mode every domain
   reset is forced inactive.

References
==========

- DOCSIS 3.0 MAC and Upper Layer Protocols Interface Specification, sections MAC
  Frame Formats (MAC header format, FC field, HCS), Extended MAC Headers (EH element
  types, downstream service extended header) and MAC Management Messages (MAC
  management message header, Time Synchronization (SYNC), Upstream Bandwidth
  Allocation Map (MAP)).
- DOCSIS Baseline Privacy Plus Interface Specification, section Baseline Privacy
  Extended Header Format (BP_DOWN element).
- DOCSIS 3.0 Downstream RF Interface Specification, section Downstream Transmission
  Convergence Sublayer (PID 0x1FFE, pointer field, stuff byte).
- ISO/IEC 13818-1, Transport Stream packet layer.
- ITU-T X.25, frame check sequence. IEEE 802.3, frame check sequence field.
