Receiver interface
==================

This document gives what is seen at the receiver's pins, registers and
Ethernet frames, fully enough to verify the receiver from outside.

Top-level ports
---------------

The ports, their pins, banks and I/O standards are listed in the Pin and bank
plan and placed by ``constr/cetara.lpf``.

The top level declares them in ``rtl/top/cetara_top_ports.svh``. An LVDS port
is the true leg of its pair, and a ``_n`` suffix marks an active-low signal.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - I/O type
     - Function
   * - ``ref_clock``
     - in
     - 1
     - LVCMOS25
     - 30.72 MHz reference, core PLL input
   * - ``slot_strobe``
     - in
     - 1
     - LVCMOS25
     - slot strobe from the disciplined oscillator
   * - ``xcvr_a_clock_p``, ``xcvr_b_clock_p``
     - in
     - 1
     - LVDS
     - 61.44 MHz transceiver data clock
   * - ``xcvr_a_frame_p``, ``xcvr_b_frame_p``
     - in
     - 1
     - LVDS
     - transceiver frame marker
   * - ``xcvr_a_data_p``, ``xcvr_b_data_p``
     - in
     - 12
     - LVDS
     - transceiver samples, one bit per clock edge
   * - ``xcvr_a_spi_sclk``, ``xcvr_b_spi_sclk``
     - out
     - 1
     - LVCMOS25
     - transceiver setup SPI clock
   * - ``xcvr_a_spi_mosi``, ``xcvr_b_spi_mosi``
     - out
     - 1
     - LVCMOS25
     - transceiver setup SPI data out
   * - ``xcvr_a_spi_miso``, ``xcvr_b_spi_miso``
     - in
     - 1
     - LVCMOS25
     - transceiver setup SPI data in
   * - ``xcvr_a_spi_cs_n``, ``xcvr_b_spi_cs_n``
     - out
     - 1
     - LVCMOS25
     - transceiver setup SPI select
   * - ``xcvr_a_reset_n``, ``xcvr_b_reset_n``
     - out
     - 1
     - LVCMOS25
     - transceiver reset
   * - ``sram_a_clock``, ``sram_b_clock``
     - out
     - 1
     - LVCMOS25
     - 153.6 MHz SRAM clock, ``sram_clk`` inverted
   * - ``sram_a_clock_feedback``, ``sram_b_clock_feedback``
     - in
     - 1
     - LVCMOS25
     - SRAM clock looped back on the board
   * - ``sram_a_address``, ``sram_b_address``
     - out
     - 19
     - LVCMOS25
     - SRAM word address
   * - ``sram_a_data``, ``sram_b_data``
     - inout
     - 36
     - LVCMOS25
     - SRAM data, 29 data and 7 check bits
   * - ``sram_a_we_n``, ``sram_b_we_n``
     - out
     - 1
     - LVCMOS25
     - SRAM write enable
   * - ``sram_a_ce_n``, ``sram_b_ce_n``
     - out
     - 1
     - LVCMOS25
     - SRAM chip enable
   * - ``sram_a_adv_ld``, ``sram_b_adv_ld``
     - out
     - 1
     - LVCMOS25
     - SRAM advance or load, low to load a new address
   * - ``sram_a_oe_n``, ``sram_b_oe_n``
     - out
     - 1
     - LVCMOS25
     - SRAM output enable
   * - ``eth_ref_clock``
     - in
     - 1
     - LVCMOS25
     - 25 MHz Ethernet reference, Ethernet PLL input
   * - ``eth_tx_clock``
     - out
     - 1
     - LVCMOS25
     - RGMII TXC
   * - ``eth_tx_control``
     - out
     - 1
     - LVCMOS25
     - RGMII TX_CTL
   * - ``eth_tx_data``
     - out
     - 4
     - LVCMOS25
     - RGMII TXD
   * - ``eth_rx_clock``
     - in
     - 1
     - LVCMOS25
     - RGMII RXC
   * - ``eth_rx_control``
     - in
     - 1
     - LVCMOS25
     - RGMII RX_CTL
   * - ``eth_rx_data``
     - in
     - 4
     - LVCMOS25
     - RGMII RXD
   * - ``eth_mdc``
     - out
     - 1
     - LVCMOS25
     - PHY management clock
   * - ``eth_mdio``
     - inout
     - 1
     - LVCMOS25
     - PHY management data, pulled up
   * - ``eth_reset_n``
     - out
     - 1
     - LVCMOS25
     - PHY reset
   * - ``eth_irq_n``
     - in
     - 1
     - LVCMOS25
     - PHY interrupt, pulled up
   * - ``payload_spi_sclk``
     - in
     - 1
     - LVCMOS33
     - register port SPI clock
   * - ``payload_spi_mosi``
     - in
     - 1
     - LVCMOS33
     - register port SPI data in
   * - ``payload_spi_miso``
     - out
     - 1
     - LVCMOS33
     - register port SPI data out
   * - ``payload_spi_cs_n``
     - in
     - 1
     - LVCMOS33
     - register port SPI select, pulled up
   * - ``payload_irq_n``
     - out
     - 1
     - LVCMOS33
     - interrupt, low while an enabled IRQ_STATUS bit is set
   * - ``status_led``
     - out
     - 4
     - LVCMOS33
     - status LEDs, high when true: bit 0 core and Ethernet PLLs locked,
       bit 1 transceiver A locked, bit 2 transceiver B locked, bit 3
       Ethernet link up

Transceiver LVDS format
-----------------------

Each transceiver drives 12 data pairs, a clock pair and a frame pair at
LVDS 2.5 V into the on-chip 100-ohm terminations. The clock runs at 61.44 MHz
and carries one complex sample per cycle, the beams alternating cycle by cycle
(beams 0 and 1 on transceiver A, 2 and 3 on B). Pair ``k`` carries bit ``k``
of the 12-bit two's complement I in the half cycle that starts at the rising
edge and bit ``k`` of Q in the half cycle that starts at the falling edge, so
each bit lasts 8.14 ns. The frame pair is high in both halves of a beam-0
cycle and low in both halves of a beam-1 cycle.

The clock may be edge-aligned or centre-aligned with the data. Training
measures the eye edge of every pair with the input delays and puts all pairs
of a transceiver on one tap, by the rule given in the capture unit
description (Capture and Doppler pre-compensation, Training). All 13 pairs of
a transceiver must reach the input registers within 64 delay taps of each
other, which the rule needs for every pair to sample the same bit. That is
1.6 ns with the nominal 25 ps step but only 0.8 ns if the step is as short as
the fast corner assumed in the timing budget, so the board must keep the pair
skew of a transceiver under 0.8 ns.

Training mode is entered and left by the TRAINING_ON and TRAINING_OFF words,
which the receiver sends through the transceiver's SPI port. In training mode
every sample of both beams must equal TRAINING_PATTERN, whose Q must be the
complement of its I so that every pair toggles at every bit, and the frame
keeps running. Training takes about 0.64 ms plus the two SPI words and is run
after every reset or loss of lock.

Lock is lost when four cycles in a row show a bad frame (the two bits of a
cycle differ, or equal those of the cycle before), or when the clock gives
fewer than 500 or more than 524 cycles in 1,024 cycles of ``dsp_clk`` (the
nominal count is 512). The receiver then flags the slots in progress on both
beams lock lost, and cut short where a window of the slot had not arrived. It
retrains and starts again at the next slot boundary, and its first slot is
flagged as resumed.

The first sample of a slot is the first beam-0 sample that reaches the slot
tagger at least ``2 x SAMPLE_OFFSET`` cycles of the transceiver clock after
the receiver slot count has changed, together with the beam-1 sample that
follows it. Counted from the slot timer's boundary, its bits reach the pins
no earlier than ``2 x SAMPLE_OFFSET`` transceiver clock cycles less one
``dsp_clk`` cycle and no later than ``2 x SAMPLE_OFFSET + 3`` cycles plus one
``dsp_clk`` cycle (8.1 ns before to 57.0 ns after the boundary with an offset
of 0). The sample is written 3 or 4 cycles after its bits were at the
pins. Its sample index, which the summary frame reports as the anchor, is
half the number of transceiver clock cycles from the release of that
transceiver's capture reset to that write, rounded down.

Grid SRAM interface
-------------------

Each side drives one 512K x 36 pipelined synchronous SRAM of the
no-bus-latency type with 2.5 V I/O. The receiver forwards ``sram_clk``
(153.6 MHz) inverted on ``SRAM_x_CLOCK``, holds ``ADV/LD`` low so that every
cycle loads a new address, and drives address, ``CE_N``, ``WE_N`` and
``OE_N`` from I/O registers. A write's data follow its address by two cycles,
as the SRAM's pipelined write expects, and a read's data are captured three
cycles after its address. At least one idle cycle separates a read from a
following write and a write from a following read, so the two never drive the
data bus at once. The cycle-by-cycle order is in the grid SRAM controller
section (Grid SRAM controller, Bursts and turnaround) and the timing budget in External
timing budgets (Grid SRAM at 153.6 MHz).

A word holds I in bits 13:0, Q in bits 27:14 and the lap bit (bit 5 of the
receiver slot count) in bit 28, with seven Hsiao check bits in 35:29. The
address is ``{slot_count[4:0], beam within the side, 576 d + m}``, so the
SRAM holds 32 slots (16 ms) of history.

The bus carries write bursts and read bursts in turn, and never mixes the two.
A write burst takes up to 512 elements from the side's write queue, in the
order in which the demodulator delivered them. A read burst serves one
request of an equalizer, 72 consecutive addresses of one beam. A read that is
ready to be served waits for at most one write burst, and waiting writes wait
for at most one read burst. When requests of both beams of a side are waiting,
the beam that was not read last goes first, and beam 0 of the side goes first
after the side's SRAM reset (RESET_CONTROL bit 4 or 5). Each beam's reads
keep the order of its requests.

A slot of a beam is read only after the demodulator has closed it, and an
element of a slot that is already closed is discarded, so a read never meets a
write of its own slot. A close mark and an element of the other beam that the
demodulator offers in the same cycle are both kept. The grid SRAM controller
section (Writes and written bits) lets the close mark go first, but neither
the words written nor any result depends on the order, so the interface
leaves it free.

Slots ``n`` and ``n + 32`` share their addresses, so a read of slot ``n``
that comes 16 ms late can meet the writes of slot ``n + 32``. The lap bit and
the age of the slot decide what the read returns:

.. list-table::
   :header-rows: 1

   * - Read of slot ``n`` of a beam
     - Element returned
   * - Before slot ``n + 32`` has written the address
     - The value written in slot ``n``
   * - After slot ``n + 32`` has written the address
     - Missing, because the stored lap bit differs from bit 5 of ``n``
   * - After slot ``n + 32`` or a later slot has been closed on the beam
     - Missing, without a bus cycle

Whether the read or the write of one address reaches the bus first is free,
so a read that overlaps the writes of slot ``n + 32`` can return any mix of
the first two rows. The last row also covers slot ``n + 64``, whose words
carry the same lap bit as those of slot ``n``. A missing element is erased in
its candidate frame and counted in the summary's missing elements. In normal
operation every slot is read long before slot ``n + 32`` begins.

RGMII and MDIO
--------------

The Ethernet port runs at 1 Gb/s only, with the PHY's internal delay on RXC and
on TXC. TXD and TX_CTL change together with TXC, and RXD and RX_CTL are
sampled on both edges of the delayed RXC. Each frame starts with seven 0x55
bytes and the SFD (0xD5) and ends with the FCS. Between frames TX_CTL and TXD
are low for at least 12 byte times plus TX_GAP.

The link state is taken from the PHY's in-band status, which RGMII carries on
RXD between received frames (bit 0 link up, bits 2:1 speed, bit 3 full
duplex). The PHY must be set up to send it, or LINK_OVERRIDE must be set.
While the link reads down and LINK_OVERRIDE is 0, or while TX_ENABLE is 0,
every frame is dropped and counted like a late frame.

The deadline is measured on the receiver's slot timer. A frame is sent only if
its last byte, counted to the end of its gap, leaves at least 8 cycles of
``eth_tx_clk`` (64 ns) before its slot's end plus 2 ms. A frame that would
finish 256 ns or more before that is always sent, and one in between may be
sent or dropped. The dropped-frames field of a summary counts the candidate
frames of its beam dropped since the last summary that was sent.

MDC runs at 2.46 MHz (``dsp_clk`` / 50). A Clause 22 transaction starts with
32 preamble bits. MDIO changes while MDC is low and is sampled on the rising
edge of MDC, and on a read the PHY has about 400 ns from one rising edge to the
next to drive each bit. The PHY's reset pin follows PHY_RESET, and its
interrupt pin shows in ETH_STATUS only.

SPI register port
-----------------

The payload computer is the SPI master. The port uses mode 0, MSB first, with
SCLK up to 15 MHz. Both sides sample on the rising edge of SCLK. The master
changes MOSI on the falling edge. The receiver changes MISO 19.7 to 31.3 ns
after the rising edge that sampled the previous bit, because it oversamples
SCLK in ``dsp_clk`` and a change on the falling edge would come too late. At
15 MHz MISO is therefore stable for the last 35 ns before the next rising
edge (External timing budgets, SPI slave at 15 MHz). A transaction starts
when CS_N falls and ends when it rises.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Write transaction
     - Read transaction
   * - 0
     - Command 0x02
     - Command 0x03
   * - 1 to 2
     - Word address, MSB first
     - Word address, MSB first
   * - 3
     - First data byte
     - Dummy byte, MISO undefined
   * - then
     - 4 bytes per word, MSB first
     - 4 bytes per word, MSB first

The address increments after each word, so a block of registers can be
written or read in one transaction. A written word takes effect when its last
bit has been sampled. A read word is sampled from the register when the
seventh bit of the byte before it has been sampled. A clear-on-read register
counts as read, and loses the count that it returned, only when the seventh bit
of the word's own last byte has been sampled, so the word after the last one
read, which the receiver fetches ahead, keeps its count. An unknown command
is ignored until CS_N rises, and a word cut short by CS_N is discarded. Reads
of unused addresses return zero, and writes to them are ignored. MISO is low
outside the data bytes of a read.

SCLK high and low must each last at least 16.3 ns, and during a read its
rising edges must be at least 48.8 ns apart. CS_N must fall at least
16.3 ns before the first rising SCLK edge, rise at least 16.3 ns after the
last one, and stay high at least 16.3 ns between transactions.

The register block is reset at power-up and whenever the core PLL loses lock,
and by nothing else. While it is in reset it takes no transaction, and a
transaction that is under way when the reset ends is ignored until CS_N
rises. The reset returns every system, transceiver SPI and parameter-set
register to its reset value, so the slot count starts again at 0, and
SLOT_OFFSET and the parameter sets go back to their defaults. It also sets
IRQ_STATUS bit 5 (registers reset) and its IRQ_ENABLE bit, so IRQ_N, which is
high during the reset, goes low when the reset ends and stays low until the
payload computer writes 1 to IRQ_STATUS bit 5 or clears IRQ_ENABLE bit 5. The
payload computer should set the receiver up again, with SLOT_OFFSET and the
parameter sets for the new slot count, before it clears the bit. For the
terminals' slot numbers to go on, SLOT_OFFSET must grow by the number of
slots the count lost. For example, a slot that would have been counted 1,000
and is counted 4 after the reset needs SLOT_OFFSET raised by 996.

Register map
------------

All registers are 32 bits wide. RW registers read back what was written.
Counters saturate and clear when read unless stated otherwise.

System
~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ID
     - RO
     - 0x4345_5450
   * - 0x001
     - VERSION
     - RO
     - Interface version: bits 31:24 major, 23:16 minor, 15:0 zero. Release
       1.0 reads 0x0100_0000. Every change of the register map changes it
   * - 0x002
     - RESET_CONTROL
     - RW
     - Soft reset held while the bit is 1: bit 0 cap_a, 1 cap_b, 2 dsp
       datapath, 3 loop, 4 sram_a, 5 sram_b, 6 eth_tx, 7 eth_rx
   * - 0x003
     - STATUS
     - RO
     - Bit 0 core PLL lock, 1 Ethernet PLL lock, 2 transceiver A locked,
       3 transceiver B locked, 4 A training, 5 B training, 6 slot timer aligned
       to the strobe, 7 Ethernet link up (undefined until RXC has run)
   * - 0x004
     - SLOT_COUNT
     - RO
     - Receiver slot count of the slot now being received
   * - 0x005
     - STROBE_STATUS
     - RO
     - Bits 15:0 missing strobes, 31:16 misplaced strobes (clear on read)
   * - 0x006
     - IRQ_STATUS
     - RW1C
     - Bit 0 lock lost A, 1 lock lost B, 2 strobe fault, 3 set committed late,
       4 frame dropped, 5 registers reset (set by the register block's reset,
       0x20 after it)
   * - 0x007
     - IRQ_ENABLE
     - RW
     - Same bits as IRQ_STATUS, drives IRQ_N low while any enabled bit is
       set (0x20 after reset, only bit 5 enabled)
   * - 0x008
     - STROBE_CONTROL
     - RW
     - Bits 3:0 consistent strobes needed before the timer re-aligns
       (default 3)

The slot timer counts 61,440 ``dsp_clk`` cycles a slot and the strobe only
checks it. The timer expects the strobe's rising edge at the pin 32.6 to 40.7
ns (four to five ``dsp_clk`` cycles) before the start of a slot, and a timer
that re-aligns to a strobe starts its slot that long after the edge. The edge
is in place when it lies within one ``dsp_clk`` cycle of where the timer
expects it, so anywhere from 24.4 to 48.8 ns before the start of the slot. The
input buffer and routing add to all of these figures. A slot without an
in-place strobe counts one missing strobe, and a strobe anywhere else counts
as misplaced. The timer re-aligns only at the STROBE_CONTROL-th misplaced
strobe in a row that each come one slot (give or take a cycle) after the one
before (0 acts as 1). It then ends the slot in progress early, so the slot
count still goes up by one and the strobe becomes the in-place one. An
in-place strobe starts the count of misplaced strobes again. STATUS bit 6 is
clear from a missing or misplaced strobe until the next slot with an in-place
strobe, and a slot whose first sample arrives while it is clear carries the
strobe-fault flag. The slot that a realigning strobe starts does not carry
the strobe-fault flag. IRQ bit 2 is set by every missing and every misplaced
strobe. After reset the timer starts at slot 0 and counts faults until it has
aligned. Realigning strobes less than about 200 µs apart are outside rated
operation, and the slots between them may go unreported. A slot shorter than
two transceiver clock cycles (a realigning strobe within about 33 ns of the
end of the slot before) never reaches a capture and is not reported.

Transceivers
~~~~~~~~~~~~

Transceiver A has its registers at 0x040 and transceiver B at 0x060.
FRAME_ERRORS, the failed training checks and the training results start again
whenever the transceiver's capture is reset, which includes its own resets on
loss of lock. XCVR_STATUS bits 27:16, LOCK_LOSSES bits 23:16 and FRAME_ERRORS
come from the transceiver's clock domain, so for a transceiver that has never
delivered a clock they are undefined until that clock has run. Offsets 0x08
to 0x0F hold the transceiver's SPI mailbox.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
   * - +0x00
     - XCVR_STATUS
     - RO
     - Bit 0 locked, 1 training, 2 clock good, 3 no frame error in the last
       256 transceiver clock cycles, 4 a sample was lost to a full FIFO
       (bits 3 and 4 read 0 while the capture is held in reset), bits 27:16
       transceiver clock cycles in the last 1,024 ``dsp_clk`` cycles. Bit 2
       and bits 27:16 describe the transceiver's clock alone, so they keep
       counting while the capture is held in a soft reset
   * - +0x01
     - XCVR_TRAINING
     - RO
     - Zero unless locked: bits 6:0 tap of every pair (0, 64 or 127),
       bits 14:8 earliest edge tap, bits 22:16 latest edge tap (127 and 0
       when no pair showed an edge), bits 27:24 pairs that showed an edge
       (0 to 13)
   * - +0x02
     - SAMPLE_OFFSET
     - RW
     - Bits 11:0 transceiver latency in samples (0 to 4,095), default 0,
       taken at the start of training
   * - +0x03
     - TRAINING_PATTERN
     - RW
     - Bits 11:0 I and bits 27:16 Q of the training sample, default
       0x0555_0AAA, taken at the start of training
   * - +0x04
     - TRAINING_ON
     - RW
     - SPI word that starts the training pattern, sent as a mailbox word
   * - +0x05
     - TRAINING_OFF
     - RW
     - SPI word that stops the training pattern, sent as a mailbox word
   * - +0x06
     - LOCK_LOSSES
     - RO
     - Bits 15:0 losses of lock (saturating, cleared when read), bits 23:16
       failed training checks (saturating, not cleared when read)
   * - +0x07
     - FRAME_ERRORS
     - RO
     - Bits 15:0 cycles with a bad frame while locked (wrapping, not cleared
       when read)

The transceiver's SPI master sends the mailbox word when XCVR_SPI_COMMAND is
written, and TRAINING_ON or TRAINING_OFF when the capture asks for it. All
three words have the length set in XCVR_SPI_CONTROL and go out MSB first from
bit ``length - 1`` of their register, in mode 0. A training word waiting goes
before the mailbox word, and a word under way is always finished. A word
register must not be rewritten while its word is being sent. With a length of
0 nothing is sent and a training request is answered at once, so training
fails and retries until the length and the training words are set.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
   * - +0x08
     - XCVR_SPI_CONTROL
     - RW
     - Bits 5:0 word length in bits (0 to 32, larger values act as 32),
       bits 15:8 SCLK half period in ``dsp_clk`` cycles (default 8, SCLK
       7.68 MHz, values below 2 act as 2)
   * - +0x09
     - XCVR_SPI_WRITE_DATA
     - RW
     - Mailbox word, right-aligned
   * - +0x0A
     - XCVR_SPI_READ_DATA
     - RO
     - Bits read on MISO during the last mailbox word, right-aligned
   * - +0x0B
     - XCVR_SPI_COMMAND
     - RW
     - Write 1 to bit 0 to send the mailbox word. Reads bit 0 mailbox word
       waiting or under way, bit 1 training word under way, bit 2 the last
       training word sent was TRAINING_ON, bits 15:8 training words sent
       (saturating, cleared when read)

With a half period of ``H`` cycles of ``dsp_clk``, CS_N falls with the first
bit on MOSI ``H`` cycles before the first rising SCLK edge, and MOSI moves to
the next bit one cycle after each falling edge. CS_N rises ``H`` cycles after
the last falling edge and stays high for at least ``H + 4`` cycles. MISO is
sampled one cycle before each falling edge, so the transceiver must drive
each bit within ``2 H - 1`` cycles of the falling edge before it, less the
receiver's output and input buffers and the board (24.4 ns in all at the
smallest half period). Offsets 0x0C to 0x0F read zero.

Offsets 0x10 to 0x12 count what the side's datapath had to drop and show the
last slot its demodulator closed. The counters saturate, are not cleared when
read and restart only with the register block's reset, so a soft reset of the
capture or the datapath leaves them as they are. Offsets 0x13 to 0x1F read
zero.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
   * - +0x10
     - DATAPATH_DROPS
     - RO
     - Bits 15:0 grid elements the grid SRAM controller did not take, so
       their symbol is not marked written, bits 23:16 demodulator overruns
       (a window that lapped its buffer or was not taken in time, or a slot
       start refused while another start of its beam was held), bits 31:24
       pilot symbols or closes that found the pilot transform full
   * - +0x11
     - SEARCH_EVENTS
     - RO
     - Bits 7:0 and 15:8 closes dropped by the combiners of the side's first
       and second beam (a second close while one is held), bits 23:16 and
       31:24 candidates of those beams dropped because the link to the
       equalizer had no room
   * - +0x12
     - LAST_CLOSE
     - RO
     - Last slot closed by the demodulator: bits 15:0 the samples the
       capture delivered in it, bits 23:16 its slot flags (as in the slot
       summary), bit 24 its beam within the side (0 or 1)

Parameter sets
~~~~~~~~~~~~~~

A parameter set holds every beam's Doppler, search, loop and LLR settings and
the slot offset. The payload computer writes the staging registers, writes the
receiver slot count at which the set takes effect into SET_SLOT, and then
writes 1 to SET_COMMIT. The set takes effect at the first sample of that slot
on every beam, and every result of the slot is computed with it. Up to four
committed sets can wait. A commit for a slot that has already started takes
effect at the next slot and sets IRQ bit 3. SET_SLOT is compared with the slot
count modulo 2**32, so a value more than 2**31 slots ahead counts as started.
A commit for a slot at which a set is already waiting replaces that set, even
with the queue full. Otherwise a commit with the queue full is refused and
counted in SET_STATUS. After reset the defaults below (0 where none is
given) and SLOT_OFFSET 0 are in force from slot 0.

Every set reloads every beam's Doppler NCO, so DOPPLER_FREQUENCY is the
frequency that the beam must have at the first sample of SET_SLOT, and
DOPPLER_RAMP the ramp from then on. The payload computer computes both from
the ephemeris for that slot and writes them with every commit, also when the
commit is meant to change another field or another beam. Staging registers
keep their last written values, so a commit that leaves a beam's Doppler
registers alone steps that beam back to the frequency it was given at an
earlier slot.

Beam ``b`` has its staging registers at ``0x080 + 16 b``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Content
   * - +0
     - DOPPLER_FREQUENCY_LOW
     - Bits 31:0 of the signed 48-bit NCO frequency (Hz = value x 30.72e6 / 2**48)
   * - +1
     - DOPPLER_FREQUENCY_HIGH
     - Bits 47:32 in bits 15:0
   * - +2
     - DOPPLER_RAMP
     - Signed 32-bit value added to the frequency every sample
   * - +3
     - OFFSET_STEP
     - Offset bin spacing in Hz, bits 15:0 (default 500). At most 750 with
       seven bins and 650 with eight, so that no two offsets of the grid
       alias (Offset/drift combiner and peak search, Default search
       settings)
   * - +4
     - DRIFT_STEP
     - Drift step spacing in kHz/s, bits 15:0 (default 100)
   * - +5
     - THRESHOLD
     - Detection threshold, unsigned Q8.8, bits 15:0 (default 0x1100, 17.0)
   * - +6
     - SEARCH_CONTROL
     - Bits 3:0 number of offset bins (7 or 8), bit 8 beam enable (default
       0x107)
   * - +7
     - LOOP_CONTROL
     - Bits 3:0 phase gain exponent, bits 11:8 frequency gain exponent
       (default 0x603)
   * - +8
     - LLR_CONTROL
     - Bits 7:0 signed LLR scale trim

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Content
   * - 0x0C0
     - SLOT_OFFSET
     - Terminal slot number minus receiver slot count (modulo 2**32)
   * - 0x0C1
     - SET_SLOT
     - Receiver slot count at which the staged set takes effect
   * - 0x0C2
     - SET_COMMIT
     - Write 1 to queue the staged set
   * - 0x0C3
     - SET_STATUS
     - Bits 2:0 sets waiting, bits 15:8 refused commits, bits 31:16 low bits
       of the effective slot of the set in force

A commit takes the staging registers, SLOT_OFFSET and SET_SLOT as they stand
when the last bit of the SET_COMMIT word has been sampled. The receiver copies
the set and decides its effective slot within 1 µs of that bit, while the port
cannot write or fetch another word within 2 µs of it at 15 MHz. No other
register access can therefore reach a set while it is being committed, and the
payload computer can write the registers of the next set as soon as SET_COMMIT
has been written.

Whether a commit is late is judged against the slot count at its decision,
which never falls in the last two ``dsp_clk`` cycles of a slot. A commit whose
SET_COMMIT word ends less than 1 µs before the slot count changes can
therefore be judged against either count, and either outcome is correct. For
example, a commit for slot 41 that ends 0.5 µs before slot 41 begins either
takes effect at slot 41, or is judged late and takes effect at slot 42 with
IRQ bit 3 set. SET_STATUS and IRQ bit 3 show which of the two happened.

Each beam looks its set up when the first sample of a slot arrives, and every
later stage works on that slot with the set it was given. A commit is written
into a part of the set memory that no lookup can read, and a set enters force
only at a slot boundary. So a commit never changes the set of a slot that has
started, however close the two come, and the four beams always get the same
set for the same slot.

Grid SRAM
~~~~~~~~~

Side A's SRAM has its registers at 0x100 and side B's at 0x120. The read
capture delay of every data input and of the clock feedback moves together.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
   * - +0x00
     - SRAM_STATUS
     - RO
     - The looped-back SRAM clock sampled behind the feedback delay, bit 0
       the rising-edge sample, bit 1 the falling-edge sample (edges of
       ``sram_clk``), for trimming the delay on the board
   * - +0x01
     - SRAM_DELAY
     - WO
     - Writing moves every input delay of the side by one tap, with bit 1
       driving the DELAYF cells' DIRECTION input, or with bit 2 set reloads
       the built-in value (34 taps) instead

The other offsets read zero. Element counts (corrected, uncorrectable,
missing) are reported per slot in the summary frames.

Ethernet
~~~~~~~~

The counters at 0x148 to 0x14D count from the last reset of their own clock
domain, wrap at 2**32 and are not cleared by reads. They reach the register
port within about a microsecond. ETH_STATUS bits 3:0, RX_FRAMES and
RX_FCS_ERRORS come from the RXC domain and are undefined until that clock has
run. The transmit settings at 0x140 to 0x145 apply from the next frame.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x140
     - ETH_CONTROL
     - RW
     - Bit 0 TX_ENABLE (0 after reset, so every frame is dropped), bit 1
       LINK_OVERRIDE (send whatever the in-band link status says), bit 2
       PHY_RESET (PHY reset pin low while 1)
   * - 0x141
     - DESTINATION_HIGH
     - RW
     - Bits 15:0 destination address bytes 0 and 1, byte 0 (first on the
       wire) in bits 15:8
   * - 0x142
     - DESTINATION_LOW
     - RW
     - Destination address bytes 2 to 5, byte 2 in bits 31:24
   * - 0x143
     - SOURCE_HIGH
     - RW
     - Bits 15:0 source address bytes 0 and 1, as DESTINATION_HIGH
   * - 0x144
     - SOURCE_LOW
     - RW
     - Source address bytes 2 to 5
   * - 0x145
     - TX_GAP
     - RW
     - Bits 15:0 idle byte times added after the 12-byte gap of every frame
       (default 0). They count toward the frame's deadline.
   * - 0x146
     - ETH_STATUS
     - RO
     - Bit 0 link up, bits 2:1 speed (0 10, 1 100, 2 1000 Mb/s), bit 3 full
       duplex, all from the last in-band status and kept through an eth_rx
       soft reset, bit 4 PHY interrupt asserted
   * - 0x148
     - TX_FRAMES
     - RO
     - Frames sent
   * - 0x149
     - TX_DROPPED_CANDIDATES
     - RO
     - Candidate frames dropped
   * - 0x14A
     - TX_DROPPED_SUMMARIES
     - RO
     - Summary frames dropped
   * - 0x14B
     - TX_DISCARDED
     - RO
     - Records lost inside the framer, cut short by a reset of the loop
       domain or longer than 1,500 bytes
   * - 0x14C
     - RX_FRAMES
     - RO
     - Frames received with a good FCS, whatever their length
   * - 0x14D
     - RX_FCS_ERRORS
     - RO
     - Frames received with a bad FCS or a receive error
   * - 0x150
     - MDIO_COMMAND
     - RW
     - A write starts a transaction and is ignored while one runs. Bit 31
       read (1) or write (0), bits 25:21 PHY address, bits 20:16 register,
       bits 15:0 write data. Reads return the last command taken.
   * - 0x151
     - MDIO_STATUS
     - RO
     - Bit 31 busy, bits 15:0 data of the last read

Ethernet frames
---------------

Every frame is Ethernet II with the destination and source addresses from the
Ethernet registers and EtherType 0x88B5. Fields are big-endian and offsets are
counted from the first byte after the EtherType. Frames shorter than the
minimum are padded with zeros.

Candidate frame
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 0
     - 1
     - Type, 0x01
   * - 1
     - 1
     - Beam (0 to 3)
   * - 2
     - 4
     - Terminal slot number
   * - 6
     - 1
     - Sequence (0 to 7)
   * - 7
     - 1
     - Flags: bit 0 slot cut short, bit 1 lock lost during the slot, bit 2
       one or more elements erased
   * - 8
     - 2
     - Delay in 1/256 sample, clipped to 0 to 8191
   * - 10
     - 1
     - Offset bin, signed
   * - 11
     - 1
     - Drift index, signed
   * - 12
     - 2
     - Residual frequency offset in Hz, signed
   * - 14
     - 2
     - SNR in 1/256 dB, signed
   * - 16
     - 2
     - Detection metric, ``|C|**2`` over its noise mean, unsigned Q8.8,
       saturated
   * - 18
     - 2
     - Erased elements (uncorrectable or missing)
   * - 20
     - 792
     - LLRs, two per byte, first in bits 7:4

The 1,584 LLRs are 4-bit signed values, positive for a coded bit of 0, after
descrambling. They are in element order (data symbol, then subcarrier), with
the I bit before the Q bit of each element. An erased element gives two zero
LLRs.

Summary frame
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 0
     - 1
     - Type, 0x02
   * - 1
     - 1
     - Beam
   * - 2
     - 4
     - Terminal slot number
   * - 6
     - 4
     - Receiver slot count
   * - 10
     - 4
     - Anchor sample index
   * - 14
     - 1
     - Slot flags: bit 0 cut short, bit 1 lock lost, bit 2 strobe fault,
       bit 3 resumed after a capture gap
   * - 15
     - 1
     - Candidates detected
   * - 16
     - 2
     - Candidate frames of this beam dropped since the previous summary
   * - 18
     - 2
     - Corrected elements read for this slot's candidates
   * - 20
     - 2
     - Uncorrectable elements
   * - 22
     - 2
     - Missing elements
   * - 24
     - 6
     - Noise floor of sequence 0 (sum of its three pilot floors, saturated
       to 48 bits)
   * - 30
     - 16
     - Zero

Order and deadline
~~~~~~~~~~~~~~~~~~

Frames of one beam leave in slot order, and within a slot the candidates in
sequence order followed by the summary. When the MAC is free and frames of
several beams are ready, the next frame is taken from the first ready beam
after the beam served last, counting 0, 1, 2, 3, 0. A frame that is dropped
uses its beam's turn as well, and beam 0 has the first turn after a reset of
the transmit side (RESET_CONTROL bit 6). So frames of two beams that become
ready in the same cycle leave in this order, and no beam waits behind more
than three frames of the others. A frame is ready once its equalizer has
handed over the whole record, so how the beams interleave over a run depends
on when the equalizers finish. A frame is sent only if its last byte will
leave before the end of its slot plus 2 ms, counting its full wire time and
the MAC pipeline. Otherwise it is dropped, and a dropped candidate frame is
counted in the beam's next summary. Summary frames that are dropped are
counted in the Ethernet registers only.

Verification of meeting requests
--------------------------------

The outcomes above for two requests that meet on one register, address or
port are checked by the unit testbenches below. Each case is named by the
section that gives its outcome.

.. list-table::
   :header-rows: 1

   * - Case (section)
     - Test
     - Not covered
   * - Register writes after SET_COMMIT (Parameter sets)
     - ``test_parameter_sets_against_model`` in ``tests/unit/test_registers.py``
       replays every write and commit through the model's queue, and
       ``test_no_write_meets_a_read`` in ``tests/unit/test_registers_memory.py``
       watches the set memory ports
     - The nearest write comes three transactions after its commit, so no
       write is placed at the 2 µs minimum
   * - Commit ending less than 1 µs before the slot count changes (Parameter
       sets)
     - ``test_commit_at_a_boundary`` places the commit's bus strobe from 60
       cycles before to 2 cycles after the boundary and accepts either
       outcome. In its run at commit 70fe0eb the commits whose strobe came 48
       or more ``dsp_clk`` cycles before the boundary took effect on time, and
       those 44 or fewer were late
     - The bench accepts either outcome up to 100 cycles (1.6 µs) ahead, so
       the 1 µs bound itself is not checked
   * - Commit and lookups of the same slot (Parameter sets)
     - ``test_parameter_sets_against_model`` and
       ``test_commit_at_a_boundary`` check that a slot's answer never changes
       once given, ``test_no_write_meets_a_read`` reports a set written while
       it is read, and the assertions on the parameter sets run in every
       register and top-level testbench
     - None
   * - Read of slot ``n`` meeting the writes of slot ``n + 32`` (Grid SRAM
       interface)
     - ``test_slot_age_and_lap`` in ``tests/unit/test_grid_sram.py`` reads
       slot ``n`` at an age of 31 slots, half overwritten, after slot
       ``n + 32`` has been closed, and after slot ``n + 64`` has been
       written
     - None
   * - Element of a closed slot (Grid SRAM interface)
     - ``test_close_rules``
     - None
   * - Read of a slot before its close (Grid SRAM interface)
     - The message-level model (Grid SRAM controller, Model checking), whose
       requests can come ahead of their close
     - No testbench offers a request before its close
   * - Close mark and an element of the other beam in one cycle (Grid SRAM
       interface)
     - ``test_close_beside_element`` checks that both are taken and that
       every symbol of both beams reads back good
     - None
   * - Requests of both beams waiting (Grid SRAM interface)
     - ``test_both_beams_ready_at_once``
     - None
   * - Reads and writes waiting for each other (Grid SRAM interface)
     - ``test_write_burst_limit`` holds every run of writes on the bus to 512
       while a read waits behind a backlog
     - The bursts that go ahead of a read are not counted. Writes waiting
       behind reads are bounded only in the cycle-level model (Grid SRAM
       controller, Model checking)
   * - Frames of several beams ready (Order and deadline)
     - ``test_frames_bit_for_bit`` in ``tests/unit/test_framer.py`` compares
       every frame and its start cycle with the model's round robin, and
       ``test_every_beam_reports_after_deadline_drops`` in
       ``tests/unit/test_framer_throttle.py`` has all four beams' records
       waiting while some are dropped
     - No test makes two records ready in exactly the same cycle while the
       MAC is idle
