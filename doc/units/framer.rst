Report and LLR framer and gigabit MAC
=====================================

The framer (``rtl/eth``, top module ``eth_unit``) turns the equalizers'
records into Ethernet frames and sends them out of the RGMII port. Each beam's
records cross from ``loop_clk`` into ``eth_tx_clk`` through a small
asynchronous FIFO and land in a block-RAM frame buffer. Only a record that is
complete in its buffer is offered to the transmitter, so a frame never waits
for data once it has started. When the MAC is free, a round-robin arbiter
takes the next beam's oldest record, checks that the whole frame can leave
before its slot's deadline, and either sends it or drops it. The receive side
only checks and counts frames and reads the PHY's in-band link status. The
registers and the MDIO master run in ``dsp_clk``. ``cetara.frames`` models the
frame bytes and the arbiter's decisions.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Job
   * - ``eth_ingress``
     - ``loop_clk``
     - puts a five-byte kind and slot header ahead of each record
   * - ``eth_frame_buffer``
     - ``eth_tx_clk``
     - parses records, stores payloads in one EBR, queues descriptors
   * - ``eth_transmit``
     - ``eth_tx_clk``
     - arbiter, deadline check, frame engine, FCS
   * - ``eth_slot_time``
     - ``dsp_clk``, ``eth_tx_clk``
     - quarter-slot time base for the deadline
   * - ``eth_rgmii``
     - ``eth_tx_clk``, ``eth_rx_clk``
     - ODDRX1F, DELAYF and IDDRX1F cells
   * - ``eth_receive``
     - ``eth_rx_clk``
     - SFD search, FCS check, counters, in-band status
   * - ``eth_registers``, ``eth_mdio``
     - ``dsp_clk``
     - registers at 0x140, Clause 22 MDIO master
   * - ``eth_snapshot``
     - any two
     - held-data crossing that keeps handshaking

Records and frame buffers
-------------------------

An equalizer hands over a record as a byte stream with ``first``, ``last``,
``kind`` (0 candidate, 1 summary) and the receiver slot count of the record's
slot. The ingress holds the first byte back for five cycles and writes the kind
and the slot count, most significant byte first, in front of it. Every FIFO word
carries a two-bit tag (record start, slot byte, payload byte, last payload
byte), so the slot travels in band and the buffer can tell where a record
begins even after bytes were lost. ``kind`` and the slot count must stay steady
while the first byte waits.

The asynchronous FIFO is 16 words deep. It only bridges the clocks, because the
frame buffer drains it at up to one word per ``eth_tx_clk`` cycle while an
equalizer writes at most one per ``loop_clk`` cycle.

Each frame buffer is one DP16KD in its 2,048 x 9 mode. A candidate record has
812 bytes and a summary 46, so a buffer holds two candidates and the summary
of their slot (1,670 bytes) with room to spare. Two candidates are needed so
that one can fill while the other is on the wire. With all four beams busy a
beam gets a frame slot every 3,412 cycles (27 µs), and an equalizer needs at
least 10.6 µs to produce a candidate, so the second candidate seldom waits.
A sent record gives its bytes back at its first FCS byte, once the transmitter
has read the payload, and not at the end of the gap. On a throttled link the
next record then fills during the gap (72 µs at a TX_GAP of 9,000 bytes).
The buffer reports itself full two bytes early to keep the full test off the
write path. A descriptor (kind, slot count, start address and length) is
written into the queue in the cycle after the last byte, so the head appears a
cycle later than the byte itself. The queue has four entries behind a head
register, so up to five complete records can wait per beam. Its full flag is
a register computed from the pointers' next values, which keeps the FIFO
handshake path short.

A record is discarded and counted in TX_DISCARDED when it is longer than 1,500
bytes, or when a loop-domain reset or a new record start cuts it short. The
write pointer then returns to the start of the record, so nothing of it is
sent.

Arbitration and the deadline
----------------------------

The arbiter looks at the four head records only while the MAC is idle. It takes
the first beam with a record after the beam it served last, so each beam's
frames leave in the order their records arrived and no beam waits behind more
than three frames of the others. A decision takes five cycles (time sample,
subtraction, scaling, comparison, action). A drop frees the arbiter at once,
and a send holds it until the frame's last gap byte. A drop still counts as the
beam's turn.

The deadline of slot ``n`` is the end of the slot plus 2 ms, which is the start
of slot ``n + 5``. Time is kept in quarter slots (15,625 cycles of
``eth_tx_clk``, an exact number of cycles at 125 MHz), so the deadline is
quarter ``D = 4 (n + 5)``. At its time sample the arbiter holds the quarter
count ``q`` and the cycles ``e`` into that quarter. With ``L`` payload
bytes and ``G`` the TX_GAP setting, a frame occupies

``W = 8 + 14 + max(L, 46) + 4 + 12 + G``

byte times (preamble and SFD, header, padded payload, FCS, gap). Its first
preamble byte reaches the pins ``P = 8`` cycles after the time sample (five
decision cycles and three output registers), so its last gap byte leaves
``P + W`` cycles after it. The frame is sent when

``P + M + W + e <= 15625 (D - q)``

with the margin ``M = 32`` cycles, and dropped otherwise. A record whose
deadline has passed (``D - q <= 0``) or lies more than eight slots ahead
(``D - q > 32``, only possible after the slot timer restarts) is dropped
without the comparison. For an 812-byte candidate ``W`` is 850, so a frame
that starts 1 µs before its deadline is always dropped, because it would end
5.8 µs too late.

The margin covers the lag of the time base. Every snapshot of the slot timer
that reaches ``eth_tx_clk`` (Time base) reloads ``e`` with the cycles into the
quarter, and ``e`` counts on from there. A snapshot is at most 9 cycles old
when it is loaded (two ``dsp_clk`` registers, the handshake's synchronizer and
the load), the conversion to ``eth_tx_clk`` cycles rounds down by at most one,
and a crystal offset of 100 ppm between the two clocks adds less than two
cycles over a quarter. The estimate of the time is therefore never ahead of
the truth and at most 12 cycles behind. A sent frame always finishes at least
20 cycles before its deadline, and a frame that would finish 32 cycles or more
before it is always sent. Only a frame in between (slack ``20 <= s < 32``) can
go either way.

A dropped candidate is counted in its beam's drop counter. The counter goes
into the dropped-frames field (payload offset 16 and 17, saturated at 65,535)
of the next summary that is actually sent, and is cleared then, so drops are
never lost when a summary is dropped too. Dropped summaries are counted only in
TX_DROPPED_SUMMARIES. While the link is down (and LINK_OVERRIDE is 0) or
TX_ENABLE is 0, every record is dropped as it reaches the arbiter. The
equalizers are then never held up for long.

On a throttled link the frames of a slot run into their deadline, and every
beam's remaining records of that slot are dropped in one burst of decisions,
five cycles each. This works because the records are complete by then. A dead
record that completes after the burst costs its beam a whole turn, three frames
of the others, and the beam's later summaries queue behind it. The early
release of the buffer (Records and frame buffers) keeps that from happening
while the equalizers are ahead of the link. An equalizer that is itself late
can still lose its beam a turn per dead record. ``transmit_schedule`` makes the
same choice.

``cetara.frames.transmit_schedule`` repeats these decisions. Given each
record's beam, kind, slot count, length and the cycle at which it became the
head of its buffer, it returns the decision cycle, the outcome, the finish
cycle and the slack of every record, and the count placed in each summary.
Cycles are ``eth_tx_clk`` cycles with slot 0 starting at ``slot_origin``. A
testbench passes ``in_band`` to follow the RTL when a decision falls inside the
margin. The model's ``DECISION_CYCLES``, ``OUTPUT_CYCLES`` and ``TIME_MARGIN``
are the figures above.

Frame engine
------------

The engine steps through the frame one byte a cycle in segments (preamble,
header, payload, padding, FCS, gap). Each segment ends on an equality test of
the byte position against a limit loaded at the start of the frame, which keeps
magnitude comparisons off the byte path. Payload bytes are read from the frame
buffer three cycles ahead, because the block RAM's own output register and
the beam multiplexer each add a cycle, and the summary's dropped-frames field
replaces payload bytes 16 and 17. The CRC-32 is
updated in a second register stage, and its complement replaces the four FCS
bytes there, least significant byte first. TXD and TX_CTL are driven low
between frames. Destination, source and TX_GAP are latched at the start of
each frame, so a register write never changes a frame in flight.

Time base
---------

The slot timer (in the register block) gives ``slot_count[31:0]`` and
``slot_cycle[15:0]`` (0 to 61,439) in ``dsp_clk``. ``eth_slot_time`` registers
``{slot_count, quarter}``, with the quarter taken from ``slot_cycle`` at
15,360, 30,720 and 46,080, together with the ``dsp_clk`` cycles into the
quarter (0 to 15,359), and carries both to ``eth_tx_clk`` through
``eth_snapshot``. The value may jump, for example when the timer realigns to
the strobe, because the handshake carries it whole rather than in Gray code.

In ``eth_tx_clk`` a snapshot that differs from the one before is converted in
a two-stage pipeline and loaded into ``quarter`` and ``elapsed`` with the
pipeline delay added, and ``elapsed`` counts up between snapshots. A quarter lasts 15,360 ``dsp_clk`` cycles and 15,625
``eth_tx_clk`` cycles, so the conversion multiplies by 1 + 565 / 32,768 with
shifts and adds and rounds down. Over 0 to 15,359 this is never above the
exact product and at most one cycle below it. For example, 7,680 ``dsp_clk``
cycles (half a quarter) become 7,812 cycles, against 7,812.5. Because each
snapshot carries the position in the quarter, the estimate is right within a
round trip after a reset of either side, also in mid-quarter.

Receive path
------------

RXD and RX_CTL pass a DELAYF of ``RX_DELAY_TAPS`` taps (80 by default, about
2 ns) that balances the clock-tree insertion of RXC, as the RGMII timing budget
sets, and an IDDRX1F on ``eth_rx_clk``. The byte is the rising-edge nibble in
bits 3:0 and the falling-edge nibble in bits 7:4, RX_DV is the rising-edge
RX_CTL and RX_ER the exclusive-or of both edges. The receiver accepts any number
of preamble bytes before the SFD, runs the CRC over the rest of the frame
including the FCS, and counts the frame as good when the remainder is
0xDEBB20E3 and no RX_ER was seen. Between frames, with RX_CTL low on both
edges, RXD carries the PHY's in-band status (bit 0 link, bits 2:1 speed, bit 3
full duplex), which is kept as the link state. The link state is the only part
of the receiver that the transmitter uses, so it has a reset of its own,
``eth_link_reset``, which only the Ethernet lock asserts. While the receiver is
in reset the link state holds, and the receiver takes the in-band status again
at the first frame gap after the release.

MDIO master
-----------

MDC runs at ``dsp_clk`` / 50 (2.46 MHz). A transaction is 32 preamble ones,
start, opcode, PHY and register address, turnaround and 16 data bits. MDIO
changes at the start of MDC low and is sampled at the MDC rising edge through a
two-flop synchronizer. The PHY gets about 400 ns from one rising edge to
the next to drive read data. On a read, the master releases MDIO after the
register address. MDIO_COMMAND is ignored while a transaction runs.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What
     - Method
   * - ``loop_clk``
     - ``eth_tx_clk``
     - record words
     - ``async_fifo`` per beam, 10 bits, 16 deep
   * - ``loop_clk``
     - ``eth_tx_clk``
     - loop reset, to discard a cut record
     - ``sync_bits``
   * - ``dsp_clk``
     - ``eth_tx_clk``
     - enables, addresses, gap
     - ``eth_snapshot`` (``handshake_4phase`` and held data)
   * - ``dsp_clk``
     - ``eth_tx_clk``
     - slot count, quarter and cycles into the quarter
     - ``eth_snapshot``
   * - ``eth_tx_clk``
     - ``dsp_clk``
     - transmit counters
     - ``eth_snapshot``
   * - ``eth_rx_clk``
     - ``dsp_clk``
     - good frames, FCS errors
     - ``eth_snapshot``
   * - ``eth_rx_clk``
     - ``dsp_clk``, ``eth_tx_clk``
     - link status
     - ``sync_bits``
   * - pins
     - ``dsp_clk``
     - MDIO input, PHY interrupt
     - ``sync_bits``

``eth_snapshot`` samples its source into a held register, raises the
request one cycle later, and lets the destination copy the held register when
the request arrives. The held register changes only between handshakes. The
source starts a new handshake as soon as the last one is done, so the
destination follows within a few round trips and catches up by itself after
either side is reset. We use it for the 32-bit counters as well, because a
snapshot needs no Gray decoder, whose 32-bit chain would not reach 164 MHz in
``dsp_clk``, and it carries a reset of the source to zero without a false
intermediate value.

Resets
------

Every domain has its own synchronized reset. The unit registers each of them
once more at its boundary (``reset_fanout``) and hands one copy to each group
of loads, so no copy drives more than about 270 flip-flops and every load of a
domain leaves reset in the same cycle, one cycle after the unit's port.

.. list-table::
   :header-rows: 1

   * - Reset
     - Copies
     - Loads
   * - ``eth_tx_reset``
     - 8
     - each frame buffer, the FIFO read sides with the discard counter, the
       transmitter with the RGMII cells, the time base, the crossings
   * - ``dsp_reset``
     - 4
     - registers, MDIO master with the time base, settings crossing, status
       crossings
   * - ``loop_reset``
     - 1
     - ingress and FIFO write sides, and the flush towards the frame buffers
   * - ``eth_rx_reset``
     - 1
     - receiver and its counter crossing
   * - ``eth_link_reset``
     - 1
     - link state of the receiver

Only control state is reset. The frame buffers' header fields, lengths and
head registers, the arbiter's record fields and deadline arithmetic, the frame
engine's limits, header and read address, both CRC registers, the time base's
conversion stages and the MDIO shift register are not. Each of them is written
before it is read, because a record reaches its payload only through its start
and slot bytes, the arbiter loads its fields in IDLE and uses them only in the
states after it, and a frame, a received frame or an MDIO transaction loads its
own registers when it starts. The register read word is not reset either,
since the register block takes it only after a read.

None of the unit's ports accepts a transfer while the logic behind it is in
reset. The testbench checks ``record_ready`` against ``loop_reset`` delayed by
the unit's own register, because that is when the ingress and the FIFOs act
on it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``loop_reset``
     - The ingress restarts and the four FIFOs empty. A record that was partly
       in a frame buffer is discarded and counted. Complete records still go
       out. ``record_ready`` stays low until the FIFOs reopen, a few cycles
       after the release.
   * - ``eth_tx_reset``
     - Frame buffers, arbiter, MAC and transmit counters clear. A frame on the
       wire is cut short, so the PHY sees a bad FCS. Records in the buffers are
       lost without being counted. The rest of a record in flight is skipped
       until the next record starts. The settings and the time base return
       within a round trip.
   * - ``eth_rx_reset``
     - Receive counters clear. The link state keeps the last in-band status,
       so a link that was up stays up and no frame is dropped for it.
   * - ``eth_link_reset``
     - Asserted with ``eth_rx_reset`` when the Ethernet lock is lost. The link
       reads down until the next in-band status, one frame gap later.
   * - ``dsp_reset``
     - Registers return to their defaults, so TX_ENABLE is 0 and every record
       is dropped until it is set again. A running MDIO transaction stops. The
       time base follows the slot timer again within a round trip.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Width
     - Use
   * - ``record_valid``, ``record_ready``
     - ``loop_clk``
     - 4 each
     - handshake per beam
   * - ``record_data``
     - ``loop_clk``
     - 4 x 8
     - record bytes
   * - ``record_first``, ``record_last``, ``record_kind``
     - ``loop_clk``
     - 4 each
     - record boundaries, 0 candidate or 1 summary
   * - ``record_slot_count``
     - ``loop_clk``
     - 4 x 32
     - receiver slot count of the record, read with the first byte
   * - ``slot_count``, ``slot_cycle``
     - ``dsp_clk``
     - 32, 16
     - slot timer
   * - ``reg_write``, ``reg_read``, ``reg_address``, ``reg_write_data``
     - ``dsp_clk``
     - 1, 1, 6, 32
     - register window 0x140 to 0x17F
   * - ``reg_read_data``
     - ``dsp_clk``
     - 32
     - loaded the cycle after ``reg_read`` and held until the next read
   * - ``link_up``
     - ``dsp_clk``
     - 1
     - STATUS bit 7
   * - ``frame_dropped``
     - ``dsp_clk``
     - 1
     - one-cycle pulse when a drop count moves, for IRQ bit 4
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``
     - ``eth_tx_clk``
     - 1, 1, 4
     - RGMII transmit pins
   * - ``rgmii_rx_ctl``, ``rgmii_rxd``
     - ``eth_rx_clk``
     - 1, 4
     - RGMII receive pins
   * - ``mdc``, ``mdio``
     - ``dsp_clk``
     - 1, 1
     - management pins, MDIO bidirectional
   * - ``phy_reset_n``, ``phy_interrupt_n``
     - ``dsp_clk``
     - 1, 1
     - PHY reset output and interrupt input

The parameters are ``TXC_SHIFTED`` (0 by default, TXC edge-aligned from
``eth_tx_clk`` for a PHY that delays TXC itself, 1 to drive TXC from
``eth_tx_clk90``), ``RX_DELAY_TAPS`` and ``MDC_HALF_PERIOD`` (25). The
frame-dropped pulse fires when a drop count moves forward, so a reset that
returns the counts to zero raises no interrupt.

Out-of-context timing
---------------------

At 456e6c5 ``make ooc-eth_unit`` missed 166.67 MHz in ``eth_tx_clk`` on both
seeds. On seed 1 the longest path (6.34 ns, six LUT levels, 4.59 ns of routing)
ran from a frame buffer's queue read pointer through the queue-full test, the
FIFO handshake and ``store`` into the write enable of the descriptor queue. On
seed 2 it ran from the payload block RAM into the fabric read register
(6.22 ns), 4.44 ns of which is the block RAM's clock-to-output delay without
its output register.

We made four changes. A descriptor is written into the queue a cycle after the
last byte and the queue-full flag is a register, so the handshake no longer
reaches the queue. The payload memory is a DP16KD instance (``eth_frame_memory``,
2,048 x 9) whose output register replaces the fabric read register at the same
latency. The arbiter picks its beam one-hot and gathers the head fields with
an AND-OR, which takes two levels out of the path from ``head_valid`` to the
record registers. The drop count's saturation is tested in COMPARE, a cycle
before the count moves. The only change of latency is that a head is offered a
cycle later after its last byte. The frames and the decisions are unchanged.

.. list-table::
   :header-rows: 1

   * - ``make ooc-eth_unit``
     - 456e6c5, seed 1
     - 456e6c5, seed 2
     - 259727c, seed 1
     - 259727c, seed 2
   * - ``eth_tx_clk`` (MHz)
     - 157.83
     - 160.90
     - 172.59
     - 169.89
   * - ``eth_rx_clk`` (MHz)
     - 227.48
     - 206.78
     - 217.96
     - 229.73
   * - ``dsp_clk`` (MHz)
     - 233.43
     - 211.51
     - 219.44
     - 200.52
   * - ``loop_clk`` (MHz)
     - 233.54
     - 240.10
     - 223.26
     - 227.63
   * - LUT positions
     - 3,506
     - 3,506
     - 3,471
     - 3,471
   * - Flip-flops
     - 3,170
     - 3,170
     - 3,151
     - 3,151
   * - EBR, multipliers
     - 4, 0
     - 4, 0
     - 4, 0
     - 4, 0

Every clock now meets its raised target on both seeds. The remaining longest
paths in ``eth_tx_clk`` are the round-robin choice into the record registers
(seed 1, 5.79 ns, from ``last_served`` to ``start``) and the queue-full flag
into the parser state (seed 2, 5.89 ns), with 0.2 to 0.3 ns to spare. Seed 3
reaches 170.94 MHz in ``eth_tx_clk``, and seed 4 was not run. The paths between
clocks are not constrained out of context.

At 259727c the 21 framer tests of ``make unit-infra2`` and its 24 fault tests
pass. At 3a1cbe8 the top-level testbench passes its nine CI scenarios and
``throttle`` and ``domain_resets``, and ``soft_resets`` fails only on its
listed capture-side issue.

Verification notes
------------------

A testbench can loop TXD and TX_CTL back to the receive pins with RXC taken
from the inverted ``eth_tx_clk``, because the receive DELAYF adds half of the
needed shift. Every frame on the wire must equal
``wire_bytes(ethernet_frame(destination, source, payload))`` with the summary's
dropped-frames field filled from ``transmit_schedule``. The first preamble
byte of a frame decided at cycle ``t`` is at the pins in cycle ``t + 8``. The
cases worth covering are the deadline sweep across the margin, a throttled
link (TX_GAP of several thousand bytes) where frames of one slot run into
their deadline, link down and transmit disabled, payloads shorter than 46
bytes and a 1,501-byte record, each reset alone in mid-traffic with a record
offered in the first cycle after its release, a receive reset held while
frames fall due on a link that is up, and MDIO reads and writes against a PHY
model.

