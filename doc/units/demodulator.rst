OFDM demodulator
================

One ``ofdm_demod`` (``rtl/dsp``) serves the two beams of a side in
``dsp_clk``. Each beam's samples from the Doppler mixer go into a buffer of
their own, which keeps only the FFT windows of the slot's 14 symbols. When a
window is complete the buffer asks for the FFT, and one shared ``fft1024``
(see the FFT core section) takes the requests of both beams in turn, frames
back to back. Of each transform we keep the 576 occupied bins, saturate them to
14 bits and send them on in the FFT's bit-reversed order: the bins of pilot
symbols 2, 7 and 11 to the pilot transform and those of the eleven data
symbols to the grid SRAM. A close mark per beam and slot follows the slot's
last bin. ``cetara.demod.demodulate`` models one beam and slot bit for bit.

Windows and scaling
-------------------

Sample 0 is the one that comes with ``in_first``. The window of symbol ``l``
holds samples ``SYMBOL_START[l] + CP[l] - 36`` to 1,023 after that, so the
buffer skips 52 samples, stores 1,024, and then skips 72 and stores 1,024 for
each further symbol. Window 0 ends at sample 1,075 and window 13 at 15,323, 36
samples before the next anchor.

Every window goes through the core forward with ``SCHEDULE`` =
``10'b11_1110_0000``, so stages 5 to 9 halve and the core gives ``DFT / 32``.
Bin ``k`` is kept for ``k`` = 0 to 287 (subcarrier ``m = k + 288``) and 736 to
1,023 (``m = k - 736``), and its parts are saturated to 14 bits. Each bin is
thus ``sat(DFT / 32, 14)`` with the core's rounding, which is the hand-off's
scaling. We halve in the last five stages because that gives the lowest
rounding noise (0.55 LSB rms against 1.0 for halving in every odd stage) and
the smallest bias from the round-half-up steps (1.8 LSB against 11 in the bins
next to DC). The first five stages can then grow a 14-bit input by 2\ :sup:`5`
before the 18-bit limit, so the core saturates inside only for input that
would saturate the 14-bit output anyway. Noise at 48 LSB rms gives 48 LSB rms
per bin.

A symbol is dropped when its window is not complete at the slot's end, that is
when ``in_first`` (the next slot) or ``in_abort`` comes first. An abort in the
same cycle as ``in_first`` wins, and that first sample is ignored, so the
beam waits for the next ``in_first``. Samples that come while no slot is open
(after reset or an abort) are ignored.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``in_valid[b]``, ``in_i[b]``, ``in_q[b]``
     - in
     - sample of beam ``b`` (0, 1 of the side), 14-bit I and Q
   * - ``in_first[b]``, ``in_bundle[b]``
     - in
     - first sample of a slot and its ``slot_bundle_t``, with ``in_valid``
   * - ``in_abort[b]``
     - in
     - the slot of beam ``b`` ends here (capture lost lock)
   * - ``pilot_valid``, ``pilot_beam``, ``pilot_index``
     - out
     - pilot bin, beam of the side, pilot 0 to 2
   * - ``pilot_subcarrier``, ``pilot_i``, ``pilot_q``
     - out
     - subcarrier ``m`` and the 14-bit value
   * - ``pilot_bundle_valid``, ``pilot_bundle``
     - out
     - with the first bin of pilot 0 of every slot and beam, the slot's bundle.
       A slot that ended before its pilot 0 window was taken sends its bundle
       alone, after its close mark and in a cycle without a bin
   * - ``data_valid``, ``data_ready``
     - out, in
     - data element, taken only if ``data_ready`` is high in that cycle
   * - ``data_beam``, ``data_slot_count``, ``data_symbol``
     - out
     - beam, the bundle's slot count, data symbol index ``d`` (0 to 10)
   * - ``data_subcarrier``, ``data_i``, ``data_q``
     - out
     - subcarrier ``m`` and the 14-bit value
   * - ``close_valid``, ``close_ready``
     - out, in
     - close mark, held until taken
   * - ``close_beam``, ``close_slot_count``
     - out
     - beam and slot count of the closed slot
   * - ``close_written``
     - out
     - bit ``d`` set when all 576 elements of data symbol ``d`` were taken
   * - ``close_flags``
     - out
     - the bundle's flags, with ``FLAG_CUT_SHORT`` when a symbol was dropped
       and ``FLAG_LOCK_LOST`` when an abort ended the slot
   * - ``close_samples``
     - out
     - samples the slot delivered, up to 65,535
   * - ``dropped_elements``
     - out
     - data elements offered while ``data_ready`` was low, saturating
   * - ``overruns``
     - out
     - buffer overflows, lost window requests and refused slots, saturating

The pilot port has no back-pressure, because the pilot transform takes one
bin per cycle. The data port does not hold an element either. The grid SRAM's
write FIFO never fills at the planned load, so an element offered while
``data_ready`` is low is counted and dropped, and its symbol is left out of
``close_written``. Bins leave at most one per cycle, 576 of every 1,024
cycles of a frame. For example, a frame starts with bins 0, 512, 256 and 768,
of which 0 (``m`` = 288) and 768 (``m`` = 32) are sent and the other two are
not occupied.

A beam's slot closes at its next ``in_first`` or at ``in_abort``. Its close
mark waits until every window of the slot has been taken and its last bin
sent, and then goes into a four-entry queue. So a close mark always comes
after the slot's last data element. Two slots of a beam can be open at once
(one closing, the next starting), and records for both are kept by slot
parity. The bundle, the slot count and the written bits are taken from the
record, so a slot's bins always carry its own bundle.

A beam's close marks leave in slot order, and a record is taken by a new
slot only once its old slot's mark has been pushed (for a slot without
pilots, once its bundle has been sent as well). Both rules matter when a
slot is very short. For example, a realigning strobe 20 ns after a boundary
ends slot ``n + 1`` within a sample, so slot ``n + 2`` starts on slot ``n``'s
record while slot ``n``'s last window is still in the FFT. Slot ``n + 2``'s
start is then held, and its windows wait in the beam buffer, until slot
``n`` has closed. The last window of slot ``n`` leaves the FFT at most about
3,200 cycles after its slot's end, and the first window of slot ``n + 2`` is
complete 4,300 cycles after its start at the earliest, so in service no
window waits. An aborted slot ``n + 1`` with nothing in flight likewise
waits for slot ``n``'s mark before its own. Only one start per beam is held.
A slot that starts while one is held, or whose first sample comes before the
held start has taken its record, is refused. It gets no record, no close
mark and no bundle, its windows are not requested, and it counts as an
overrun. This needs two slots within about 25 us, or a close queue stalled
that long.

The record to close is picked one cycle before its mark is pushed, so the
priority pick stays out of the queue's write path. A picked record stays
closable until the push, because no new slot can take it before then.

Every output comes from a flip-flop. The head of the close queue is held in
the port register, and the entry behind it is read at an address that
depends on registers alone, so ``close_ready`` only selects what the port
takes next. A close pushed into an empty queue, or behind a head that
leaves, goes straight to the port. ``close_valid`` and the close fields
change in the same cycles as with a combinational read of the queue, and the
queue still holds four closes.

Buffering and scheduling
------------------------

The mixer gives each beam one sample per four cycles on average. A complete
window can wait for the other beam's frame, at most 1,024 cycles. In that time
up to 256 more samples arrive, of which the first 72 are skipped, so a buffer
holds at most 1,024 + 184 = 1,208 unread words when its read starts. After
that the read, at one word a cycle, gains on the writes. Each beam has 1,536
words (three EBRs of 512 x 36), which leaves 328 words for bursts, or 1,300
cycles of input at the average rate. A write onto the oldest unread word
counts as an overrun. A window that completes while the beam's previous
request still waits is lost and counted too, which needs a wait of more than
1,096 samples.

Requests are taken when the FFT input is free or in the last cycle of a
frame, so frames follow each other with no gap. The beams alternate when
both wait. A slot needs 28 frames per side, 28,672 of its 61,440 cycles
(47%).

Latency, in ``dsp_clk`` cycles from the sample that completes a window to the
first bin of that symbol at the ports, is 1,110 when the FFT is free: one to
raise the request, four to read the first word, one into the core, 1,101 in
the core and three for the core's output register, the bin select and the
ports. Waiting for the other beam
adds up to 1,024. The last bin leaves 1,023 cycles after the first.

Reset
-----

``reset`` closes every slot without a close mark, drops waiting requests and
frames in the core, clears the close queue and the counters, and holds every
``valid`` output low. The first ``in_first`` after reset opens a slot again.

The unit registers ``reset`` once at its boundary in ``reset_fanout``, as
every unit of ``dsp_clk`` does, so its logic is in reset one cycle after the
port. Each beam buffer, the FFT core and the rest of the unit (scheduling, bin
select, ports, slot records, close queue and counters) takes a copy of its
own, and none of them registers it again.

Only control state is reset: valid flags, the buffers' slot counters and
pointers, requests, record states, queue pointers and counters. The buffer
and bundle memories, the sample and bin pipelines, the frame tags, the record
fields and the close queue's entries are not reset. None of them is read
before a valid flag, a slot start or a push has written it.

Resources and timing
--------------------

``make demod-ooc`` synthesizes the unit with its core and places and routes it
out of context (``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --freq 165
--seed 1``).

.. list-table::
   :header-rows: 1

   * - Item
     - ``make demod-ooc``
     - Planned per unit
   * - DP16KD
     - 11 (6 buffers, 5 in the core)
     - 10
   * - MULT18X18D
     - 16
     - 16
   * - LUT4 and carry cells (``TRELLIS_COMB``)
     - 6,704
     - 4,000
   * - Flip-flops
     - 6,773
     -
   * - Fmax (``dsp_clk`` is 122.88 MHz)
     - 172.2 MHz
     -

The unit is over the plan's estimate by one EBR and about 2,700 LUTs, of
which the FFT core takes 4,976 on its own (see the known issues). The path
that sets Fmax is the core's, from its twiddle table into the twiddle
register.

The bundles of the four slot records are kept in five EBRs (512 x 36, four
words used) instead of 700 flip-flops behind a 4-to-1 multiplexer of 175 bits.
The memory is read with the tag at the FFT's output. Its output register and
a fabric register behind it take three cycles, and the core's outputs pass one
more register before the bin select, so ``pilot_bundle`` and
``data_slot_count`` come from flip-flops together with their bin. A record's
bundle is written in the cycle after the record is taken, from the beam's
start registers, which are not loaded again until then. One record is taken
per cycle, so when both beams start in the same cycle beam 1's start is held
for a cycle.

A slot that ended before its pilot 0 window was taken gives the pilot
transform no bin to open it with. Its close mark is flagged, and once the mark
is taken from the port, the record waits for a cycle in which the FFT output
holds no occupied bin. In that cycle the bundle memory is read at the record
instead of the tag. The send then passes two registers, as a bin passes the
core's output register and the bin select, so ``pilot_bundle_valid`` rises
with the record's bundle and no pilot bin at the ports.

Whether the core's next output is an occupied bin is registered a cycle
ahead, so that no comparison of ``out_index`` lies on the memory's read
address. Within a frame the next bin follows in bit-reversed order, and a
frame that starts after a gap or a last bin begins with bin 0, which is
occupied.

Synthesis of the unit with its core (``synth_ecp5 -nowidelut``, as in ``make
ooc-ofdm_demod``) gave 3,171 LUT4, 1,011 CCU2C, 19 distributed RAMs, 6,204
flip-flops and 21 DP16KD against 3,745, 1,027, 46, 6,773 and 11 before the
bundle memory and the core's changes.
Placed and routed out of context (``nextpnr-ecp5 --85k --package CABGA756
--speed 8 --out-of-context --placer static --seed 1``, ``clk`` at 163.84 MHz)
it takes 5,777 LUT positions and reaches 180.6 MHz, against 6,541 positions
and 168.5 MHz in the earlier out-of-context run of the whole receiver's units.
The worst path is now the FFT scheduler's feed counter (5.54 ns).

The FFT core was then cut down (see the FFT core section, Resources and
timing). ``make ooc-ofdm_demod`` (seed 1, ``clk`` at 163.84 MHz) on the RTL
before and after that change gave the figures below. The demodulator's own
RTL did not change.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - LUT positions (``TRELLIS_COMB``)
     - 5,777
     - 4,567
   * - LUT4, CCU2C
     - 3,171, 1,011
     - 2,555, 780
   * - Distributed RAM (``TRELLIS_DPR16X4``)
     - 19
     - 19
   * - Flip-flops
     - 6,204
     - 6,111
   * - DP16KD
     - 21
     - 21
   * - MULT18X18D
     - 16
     - 16
   * - Fmax
     - 154.1 MHz
     - 174.8 MHz

The run before the change missed 163.84 MHz with this seed and placer. The
path that sets Fmax after it runs from a beam buffer's request into the close
queue (5.72 ns).

Reset tree and registered outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit then took its own reset copies, lost the reset where it is not
needed, and registered its outputs, the beam buffers' EBR write ports and
the close pick (see Ports, Reset and the bundle memory above). ``make
ooc-ofdm_demod`` on seeds 1 and 2 (``clk`` at 163.84 MHz) gave the figures
below at commit 456e6c5 (before) and 99e2643 (after).

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Fmax, seed 1 and seed 2
     - 174.8 and 181.1 MHz
     - 199.4 and 180.7 MHz
   * - LUT positions (``TRELLIS_COMB``)
     - 4,567
     - 4,652
   * - LUT4, CCU2C
     - 2,555, 780
     - 2,640, 780
   * - Flip-flops
     - 6,111
     - 6,496
   * - DP16KD, MULT18X18D
     - 21, 16
     - 21, 16
   * - Reset loads (flip-flops and LUTs)
     - 259 on one net
     - 29, 29, 103 and 61 on four copies

The flip-flops grow by 385, mostly the bundle's fabric register (175), the
beam buffers' write ports (80), the close port (68) and the core's output
register (54). Two runs in between missed on seed 2. With the outputs
registered but not yet the write ports (commit 40b9e67) the unit reached
146.8 MHz, from a beam buffer's ``skip`` counter through the store decision
into an EBR write enable. With the write ports registered but the close pick
not (b1fcb6f) it reached 160.9 MHz, from ``record_ended`` through the pick
and the record multiplexer into the close queue. The worst path at 99e2643
runs from the scheduler's ``feed_count`` through the grant back into the
scheduler (5.02 and 5.53 ns, six levels).

Slots without pilots
~~~~~~~~~~~~~~~~~~~~

The send of a cut slot's bundle first chose the bundle memory's read address
with a comparison of the core's ``out_index``. ``make ooc-ofdm_demod`` (seed
1, ``clk`` at 163.84 MHz) at commit b8a12a9 reached only 164.91 MHz, and its
worst path ran from ``out_index`` into the bundle EBR's read address (6.06 ns).
With the next bin's test registered a cycle ahead, the same target on seeds 1
and 2 gave the figures below at commit bdb7179 (before the send) and bcbd8e9
(with it).

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Fmax, seed 1 and seed 2
     - 199.4 and 180.7 MHz
     - 191.5 and 185.6 MHz
   * - LUT positions (``TRELLIS_COMB``)
     - 4,652
     - 4,710
   * - LUT4, CCU2C
     - 2,640, 780
     - 2,682, 783
   * - Flip-flops
     - 6,496
     - 6,515
   * - DP16KD, MULT18X18D
     - 21, 16
     - 21, 16

The worst path after the change is still the scheduler's, from ``feed_count``
into the feed counter and a beam buffer's overrun flag (5.22 and 5.39 ns, six
levels).

Slot order and record reuse
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The held and refused starts, the close order and the registered bundle write
(see Ports) were added at commit 97a0c18. ``make ooc-ofdm_demod`` on seed 1
(``clk`` at 163.84 MHz) gave the figures below for the RTL of 7400e19
(before) and 97a0c18 (after).

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Fmax, seed 1
     - 191.0 MHz
     - 180.2 MHz
   * - LUT positions (``TRELLIS_COMB``)
     - 4,857
     - 4,939
   * - LUT4, CCU2C
     - 2,829, 783
     - 2,911, 783
   * - Flip-flops
     - 6,515
     - 6,575
   * - DP16KD, MULT18X18D
     - 21, 16
     - 21, 16

The worst path after the change runs from a beam's ``capture_missed`` flag
through the start decision into a record's written bits (5.55 ns, six
levels). Seed 2 was not run.

Verification
------------

``model/tests/test_demod.py`` (``make pytest``) builds a slot of QPSK symbols
with cyclic prefixes and noise in numpy and checks that every bin is within
rounding of the numpy FFT of its window divided by 32, that the windows sit 36
samples inside the cyclic prefix, that symbols whose window is incomplete are
left out and read as zero, the window edges and the 14-bit saturation.

The unit testbench (``tests/unit/test_demodulator.py``, ``make unit``) feeds
each beam its own stream of slots through the channel and mixer models and
checks every pilot bin, data element, bundle and close mark against
``cetara.demod``. Its cases cover five whole slots a beam (``slots``), slots
cut short by an abort or an early first sample (``cut_short``), a reset in
mid-slot (``reset``), a slot a few samples long after a complete one
(``short_next``) and a slot aborted early after a complete one
(``abort_next``), and two slots started while the record they need is still
held, of which the second is refused (``refused_start``). The check also
requires the close marks of each beam in slot order, a bundle sent alone for
every slot that ended before its pilot 0 window, after the slot's close mark,
and nothing of a refused slot but its overrun. Six planted faults in copies
of the RTL are each caught. A close queue stalled long enough to hold a start
is not run.
