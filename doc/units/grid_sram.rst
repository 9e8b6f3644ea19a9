Grid SRAM controller
====================

Each side of the receiver keeps the eleven data symbols of its two beams for
the last 32 slots (16 ms) in its own 512K x 36 pipelined NBL SRAM.
``grid_sram_ctrl`` (``rtl/sram``) takes the demodulator's elements in
``dsp_clk``, runs the SRAM bus in ``sram_clk`` and answers the read requests of
the two beams' equalizers in ``loop_clk``. ``grid_sram_io`` holds the I/O cells
of one SRAM, so the controller can be simulated against a behavioural SRAM
without them. The SECDED encoder sits in ``dsp_clk`` before the write FIFO and
the decoder in ``loop_clk`` after the return FIFOs, so the 153.6 MHz logic only
moves coded words. ``cetara.sram`` models what every read returns, and
``cetara.secded`` the code.

We write each element once, when the demodulator delivers it. At the end of a
slot the demodulator sends a close mark per beam, and only then may that
slot be read. A read asks for 72 consecutive subcarriers of one data symbol and
always gets exactly 72 elements back, in order, each with a status that says
whether the element is good, corrected, uncorrectable or missing.

Word and address
----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 13:0
     - I, two's complement
   * - 27:14
     - Q, two's complement
   * - 28
     - Lap bit, bit 5 of the receiver slot count
   * - 35:29
     - Hsiao check bits over bits 28:0

Check bit ``j`` is the parity of the data bits whose column in
``cetara.secded.COLUMNS`` has bit ``j`` set. Every column has three bits set,
so a single error gives a syndrome of weight one (a check bit) or equal to one
column (that data bit), and every double error gives a nonzero even syndrome.
The lap bit is inside the code, so an upset in it is corrected like any other.

The address is ``{slot[4:0], beam, 576 d + m}``, 5 + 1 + 13 bits, where
``beam`` is the beam within the side, ``d`` the data symbol (0 to 10) and
``m`` the subcarrier (0 to 575). Of the 524,288 words 405,504 are used. A slot
``n`` and the slot ``n + 32`` share their addresses and differ in the lap bit.

Writes and written bits
-----------------------

The write port and the close port feed one write FIFO. A close mark that is
offered in the same cycle as an element goes first, so the demodulator must
offer a beam's close mark after the last element of that slot and beam and
before the first element of its next slot. Elements must not be repeated.
An element with ``d`` above 10 or ``m`` above 575 is taken and discarded.

The sram side counts what it really writes. For each beam it keeps the low
six bits of the slot of the current writes and a run counter. A run is an
uninterrupted sequence of writes of the beam to one symbol of one slot (the
other beam's writes may come in between). A symbol counts as written when one
run held exactly 576 writes of it and the close mark's ``close_written`` bit
for it is set. So an element that the demodulator dropped, one lost in a FIFO flush, or
one written twice leaves its whole symbol unwritten.

The written bits are one row of 11 bits per slot and beam (64 rows of
distributed RAM). A close mark for slot ``s`` closes every open slot of the
beam up to ``s``. Rows are written one per cycle, first the row of ``s`` with
its symbols, then the rows of the slots in between with zeros. If ``s`` is 1
to 32 slots after the beam's last closed slot, those slots are swept. Otherwise
(the first close after an sram reset, a repeated close, or a jump of more than
32 slots) all 32 rows of the beam are swept, which clears every other slot.

Slot counts are compared modulo 2\ :sup:`16`, so a write, close or request
more than 32,767 slots (16 s) away from the beam's last closed slot is outside
the contract. A write is checked against the beam's last closed slot ``c``:

.. list-table::
   :header-rows: 1

   * - Write of slot ``w``
     - Outcome
   * - ``w = c + 1``, or no close since reset
     - Written
   * - ``w <= c``
     - Discarded, the slot is closed
   * - ``w >= c + 2``
     - The close marks of the slots in between were lost, so slots up to
       ``w - 1`` are closed first with nothing written, then the write goes
       ahead

A close mark waits until the last write before it has been counted. It is
decided a cycle before it starts, planned in two cycles, and for four more
cycles after its slot becomes the last closed one the writes behind it wait.
Reads of the beam wait until the rows are swept.

The controller publishes each beam's last closed slot in ``loop_clk`` as
``closed_slot_count``. Its 32-bit source register in ``sram_clk`` has no reset
and crosses by ``gray_sync``. While a valid level is high it steps by one, at
most every other cycle, once for each slot that a normal close moved on. Any
other change (the first close after an sram reset, or a close more than 32
slots on) drops the level for eight cycles, loads the new value and raises
the level eight cycles later, and the loop side holds its last value while
the level is low. So the published count never runs ahead of the swept rows,
holds its old value through an sram reset until the first close after it, and
reads zero for up to four loop cycles after a loop reset.

Reads
-----

A request ``{slot, d, m0}`` of beam ``b`` is taken when ``request_ready`` is
high and its 72 elements come back on the beam's return port, ``m0`` first.
The sram side serves a request only when its slot is closed, that is when
``c - slot`` is zero or more modulo 2\ :sup:`16`, so an early request waits at
the head of its beam's request FIFO and holds back the beam's later requests.
The equalizer waits for ``closed_slot_count`` anyway, and the wait in the
controller only guards the order of reads after writes.

.. list-table::
   :header-rows: 1

   * - Element ``m0 + k`` of slot ``n`` is missing when
     - Reason
   * - ``c - n >= 32``
     - The slot's rows were reused
   * - ``d > 10`` or its written bit is clear
     - Not written, dropped or lost
   * - ``m0 + k > 575``
     - Outside the grid
   * - The stored lap bit differs from bit 5 of ``n``
     - The word belongs to another lap, for example slot ``n + 32`` written
       while slot ``n`` is read 16 ms late

Missing elements of the first three kinds use no bus cycle. The sram side
returns every word with the codeword of ``lap(n)`` added (XOR), so the decoder
corrects first and compares the lap afterwards.

.. list-table::
   :header-rows: 1

   * - Decoded word
     - ``return_status``
     - ``return_i``, ``return_q``
   * - Double error (syndrome even or not a column)
     - ``ELEMENT_UNCORRECTABLE``
     - 0, 0
   * - Lap bit set after correction
     - ``ELEMENT_MISSING``
     - 0, 0
   * - One error corrected
     - ``ELEMENT_CORRECTED``
     - corrected value
   * - Clean
     - ``ELEMENT_OK``
     - stored value

Bursts and turnaround
---------------------

The sequencer runs write bursts and read bursts. When a burst ends it chooses
the next one. A write burst comes next if a write or close mark is waiting and
either the last burst was a read or no read can start. Otherwise a read burst
comes if a read can start, for the beam that was not served last when both can.
A write burst lasts until the write FIFO is empty or 512 writes
(``WRITE_BURST_MAX``) have gone out, and the cycle that finds the head empty or
the burst full is already the decision cycle. A read burst is one request: a
cycle that loads the burst registers, then 72 cycles of one element each. So a
read is never interleaved with writes, and two beams' requests that arrive in
the same cycle go one after the other, the one not served last first.

A read of beam ``b`` can start when its request head carries the current
generation, its slot is closed, the return FIFO is open, and the FIFO's fill
plus the reads of ``b`` still in the pipeline is at most 180 (256 less 72, less
four because the fill level is two cycles old and an issue is counted two
cycles late). It cannot start during a flush,
before the first flush after an sram reset, or while the close engine works.

``TURN_READ_WRITE`` and ``TURN_WRITE_READ`` (both 1) are the least number of
idle cycles (no address, ``CE_N`` high) between the last op of one direction
and the first of the other. The decision cycle and the loading cycle add to
them, so with the defaults the bus shows one idle cycle from a read to a write
and two from a write to a read. The timing budget asks for one from a read to
a write and two from a write to a read, because the data bus enable is routed
from the fabric (External timing budgets, Grid SRAM at 153.6 MHz).

Times in ``sram_clk`` edges after the edge ``c`` that registers an op in the
controller:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - ``c + 1``
     - ODDRX1F launches address, ``CE_N`` and ``WE_N``, and the SRAM registers
       them half a period later on its inverted clock
   * - ``c + 1``, ``c + 2``
     - ``OE_N`` launched high for a write (``bus_output_disable``)
   * - ``c + 3``
     - Write data launched and the data drivers turned on for one cycle
   * - ``c + 4``
     - Read data captured by the IDDRX1F, behind a DELAYF of
       ``DATA_DELAY_TAPS`` (34)
   * - ``c + 5``
     - Read data on ``bus_read_data``
   * - ``c + 6``
     - Read word pushed into the return FIFO (``READ_LATENCY``)

``ADV/LD`` stays low. ``grid_sram_io`` also samples the looped-back clock
(``sram_clock_feedback``) through its own DELAYF for trimming the taps on the
board, and ``delay_load_n``, ``delay_move`` and ``delay_direction`` move every
DELAYF of the unit together.

Flush and resets
----------------

A reset of the loop domain flushes the request and return FIFOs and forgets
every request in flight. A reset of the sram domain flushes all five FIFOs and
the read pipeline. Either must leave the other side in step, so that a
restarted equalizer never takes an element of a request it did not make and
no requester waits for an element that will not come. We use a generation
count and a four-phase flush.

* The sram side keeps a two-bit generation (reset to 0). It crosses to the
  loop side by ``gray_sync``.
* Every request carries the generation that the loop side sees, and every
  returned word the generation of the burst that read it. The sram side drops
  a request head whose generation is not the current one.
* The flush is a ``handshake_4phase`` with its request in ``loop_clk``. The
  request resets to asserted, so every loop reset starts a flush.
* When the sram side sees the request rise it starts a flush: the generation
  steps by one, the read burst in progress ends, and every read still in the
  pipeline is killed and pushes nothing. The acknowledge follows in the next
  cycle. If the request falls before that, the flush ends without an
  acknowledge, but the generation has already changed.
* An sram reset sets ``need_flush``, which crosses by ``sync_bits``. The loop
  side answers it with a flush. ``need_flush`` clears with the acknowledge.
* The loop side takes a request only while its handshake is idle,
  ``need_flush`` is low and the request FIFO has room. It counts the elements
  owed to each beam. When the generation it sees changes, or when it starts a
  flush for ``need_flush``, it gives up every owed element and answers each of
  them with ``ELEMENT_MISSING`` before any element of a later request. It
  drops every returned word while its handshake is busy, and every word whose
  generation is not the one it sees.

The generation changes at the start of the flush, not at its acknowledge,
because a loop reset that ends just as the previous flush is acknowledged
leaves the old acknowledge in the synchronizer. The loop side then completes
its handshake at once, and the sram side may see the new request only after
the loop side has made new requests. The change of generation is then what
tells the loop side that those requests were dropped.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Outcome
   * - ``loop_reset``
     - Requests and returns in flight are dropped. ``request_ready`` stays low
       during the reset and until the flush handshake is done (about ten loop
       cycles). A request offered in the first cycle after the reset is taken
       when the handshake is done. Writes, closes and the written bits are
       untouched.
   * - ``sram_reset``
     - ``write_ready``, ``close_ready`` and ``request_ready`` go low at once.
       Elements in the write FIFO are lost, with their symbols. Every request
       in flight is answered with ``ELEMENT_MISSING``. The written bits are
       cleared in 64 cycles after the reset and the first close of each beam
       sweeps all of its rows, so every slot closed before the reset reads as
       missing. Requests are taken again after the loop side's flush, and
       reads wait for the beam's first close after the reset.
   * - ``dsp_reset``
     - ``write_ready`` and ``close_ready`` go low at once. Elements and close
       marks in the write FIFO are lost. A slot whose close mark was lost is
       closed by the beam's next write of a later slot or its next close
       mark, with the lost symbols unwritten. Reads of it wait until then.

Reset copies
~~~~~~~~~~~~

Each domain reset is registered once more where it enters a unit, by a
``reset_fanout`` of the unit's own, and each copy serves one group of state.
So every register of a domain leaves reset in the same cycle, one cycle after
the reset reaches the unit, and no copy has to cross the die.

.. list-table::
   :header-rows: 1

   * - Unit
     - Domain
     - Copies and what each resets
   * - ``grid_sram_ctrl``
     - ``sram_clk``
     - Four: the FIFO cells with the flush, the sequencer (queue,
       eligibility, bus registers, read pipeline), the close engine, the
       publisher
   * - ``grid_sram_ctrl``
     - ``loop_clk``
     - Three: the FIFO cells with the handshake and the generation, and the
       return path and published count of each beam
   * - ``grid_sram_ctrl``
     - ``dsp_clk``
     - One, for the write FIFO
   * - ``grid_sram_io``
     - ``sram_clk``
     - One, for the data bus release
   * - ``grid_sram_side``
     - ``dsp_clk``, ``sram_clk``
     - One for the register window (from ``register_reset``) and one for the
       delay trim

Control state keeps its synchronous reset. The burst registers, the close
plan, the sweep position, the last closed slots, the run counters, the
returned element, the trim direction and every datapath and pipeline register
are not reset. Each is written before a valid bit lets it be used (the
loading cycle of a read burst, ``last_closed_valid``, ``tag_valid``,
``engine_busy``, ``out_valid`` or a trim move), and the first counted write
of a beam after a reset always starts a new run, so a reset cannot expose an
old value.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Read of slot ``n`` before its close mark
     - Held until the close is swept, and the data are then complete
   * - Read of slot ``n`` while slot ``n + 32`` is written
     - Elements already overwritten come back missing (lap), the others good
   * - Read of slot ``n`` after slot ``n + 32`` closed
     - Every element missing
   * - Writes of ``n + 64`` after the closes of ``n + 1`` to ``n + 63`` were
       lost
     - The write closes them first, so slot ``n`` is 63 slots old and reads
       as missing, where the lap bit alone would not tell the two apart
   * - Close mark while writes of its slot are in the FIFO
     - The close is behind them in the FIFO and counts them
   * - Write after its slot's close
     - Discarded
   * - Both beams ready to read in the same cycle
     - The beam not served last goes first, and each beam's returns stay in order
   * - Read waiting while writes keep coming
     - At most one write burst (512 writes) goes ahead of it

FIFO depths
-----------

.. list-table::
   :header-rows: 1

   * - FIFO
     - Entries
     - Width
     - Memory
   * - Write, dsp to sram
     - 512
     - 71
     - 4 EBR, output register
   * - Request, per beam, loop to sram
     - 4
     - 32
     - distributed RAM
   * - Return, per beam, sram to loop
     - 256
     - 38
     - 2 EBR each

The write FIFO must not fill at the planned load, because the demodulator does
not wait. If it ever were full the element would be dropped, and its symbol
would not count as written on either side. The demodulator sends at most one
element per ``dsp_clk`` cycle, which is 0.8 per ``sram_clk`` cycle, in runs of
576 (a symbol of one beam). The longest time the write FIFO goes unserved while
it holds an entry is one read burst and its edges: a decision cycle, a loading
cycle, 72 reads, the idle cycle and the write burst's decision, 76 cycles. A
close costs about seven more. At 0.8 per cycle that is 64 entries, plus about
six for the pointer synchronizers and the two-entry queue and head register in
front of the sequencer, so about 70. A write burst then drains 0.2 entries per
cycle net, and the 512-write limit still drains 102 entries per burst when the
input never pauses, so the level does not grow from one read burst to the next.
The 512 entries give seven times the need. The FIFO is four EBRs in 1,024 x 18
mode, so that the read port can use its output register in ``sram_clk``, and
half of their depth is unused.

A return FIFO takes the next burst while at most 180 entries are used, so two
full bursts (144 elements, the equalizer's most outstanding) can wait in it
while the equalizer stalls. The request FIFO holds four requests per beam.

Bandwidth
---------

Per slot and side there are 12,672 writes and at most 12,672 reads, in 176
read bursts. Each read burst costs about five cycles besides its 72 (decision,
loading, and the three idle cycles of its two turnarounds), and each of the two
closes about seven, so a full slot takes about 26,230 of the 76,800 ``sram_clk``
cycles (34%). A read that finds the bus idle has its first element at the
return port about 14 ``sram_clk`` and 5 ``loop_clk`` cycles (160 ns) after the
request is taken, and a read waiting behind a write burst up to 3.3 us more.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``dsp_clk``, ``sram_clk``, ``loop_clk`` and their resets
     - 1
     - in
     - Clocks and synchronized active-high resets
   * - ``write_valid``, ``write_ready``
     - 1
     - in, out
     - Element, taken when both are high
   * - ``write_beam``, ``write_slot``, ``write_symbol``, ``write_subcarrier``
     - 1, 32, 4, 10
     - in
     - Beam, receiver slot count, ``d``, ``m``
   * - ``write_i``, ``write_q``
     - 14, 14
     - in
     - Element value
   * - ``close_valid``, ``close_ready``
     - 1
     - in, out
     - Close mark, held by the demodulator until taken
   * - ``close_beam``, ``close_slot``, ``close_written``
     - 1, 32, 11
     - in
     - Beam, slot count, bit ``d`` set when the demodulator delivered all of
       symbol ``d``
   * - ``request_valid[b]``, ``request_ready[b]``
     - 1
     - in, out
     - Read request of beam ``b``
   * - ``request_slot[b]``, ``request_symbol[b]``, ``request_subcarrier[b]``
     - 32, 4, 10
     - in
     - Slot count, ``d``, ``m0``
   * - ``return_valid[b]``, ``return_ready[b]``
     - 1
     - out, in
     - Returned element of beam ``b``
   * - ``return_i[b]``, ``return_q[b]``, ``return_status[b]``
     - 14, 14, 2
     - out
     - Value and status (``cetara_pkg``)
   * - ``closed_slot_count[b]``
     - 32
     - out
     - Last closed slot of beam ``b``, binary, in ``loop_clk``
   * - ``bus_select``, ``bus_write``, ``bus_address``
     - 1, 1, 19
     - out
     - Op towards ``grid_sram_io``
   * - ``bus_write_data``, ``bus_drive``, ``bus_output_disable``
     - 36, 1, 1
     - out
     - Write data, data driver enable, SRAM ``OE_N``
   * - ``bus_read_data``
     - 36
     - in
     - Captured read word

``grid_sram_io`` connects the ``bus_*`` signals to the pins ``sram_clock``,
``sram_clock_feedback``, ``sram_address``, ``sram_data``, ``sram_we_n``,
``sram_ce_n``, ``sram_adv_ld`` and ``sram_oe_n``, and has the parameters
``DATA_DELAY_TAPS`` and ``FEEDBACK_DELAY_TAPS``.

Model checking
--------------

The flush, the generation, the closes and the bus sequencing were checked in
two Murphi models before the RTL was written, and the RTL follows them.
``make model`` runs them with rumur (``formal/Makefile``), outside CI.

``grid_sram_messages.m`` models one side at the level of messages. The writer,
the sram core and the loop side with its two requesters exchange words through
ordered channels with any delay, and level changes go through their own
ordered channels. A state that receives a message it does not expect is an
error. The size is two beams, one symbol of two elements per slot, slots 0 to 2
with one slot of history (so the lap bit is the slot's parity), and each
requester reads slots 0 and 1. It checks that a good element holds the data of
the slot asked for, that returns come in order with none extra, that an element
is missing only for a cause, and that no run gets stuck.

``grid_sram_pipeline.m`` models the sram core cycle by cycle at a reduced size:
the sequencer with its modes and turnaround counters, the registered
eligibility, the loading cycle, the read pipeline (three stages) and write
delay, the close, the written bits, the credits and the flush with its kill.
The SRAM is a pipelined NBL part whose driver lingers one cycle past its data
cycle, and so does the FPGA's. It checks bus ownership, data, order, return
FIFO overflow, the pushed generation, a bound on how long a write waits, and
that all reads are eventually answered.

.. list-table::
   :header-rows: 1

   * - Run (``make model``)
     - Resets
     - States
     - Seconds
   * - ``messages_data``
     - none, elements may be dropped
     - 10,415,472
     - 73
   * - ``messages_loop2``
     - two loop
     - 4,443,021
     - 43
   * - ``messages_sram2``
     - two sram, slots 0 and 1, one element per symbol
     - 10,594,321
     - 94
   * - ``messages_loop_sram``
     - loop and sram, slots 0 and 1, one element per symbol
     - 15,841,898
     - 143
   * - ``messages_dsp_sram``
     - dsp and sram, one element per symbol, one read per beam
     - 1,322,073
     - 11
   * - ``messages_dsp_loop``
     - dsp and loop, one read per beam
     - 736,887
     - 5
   * - ``messages_dsp2``
     - two dsp
     - 380,479
     - 2
   * - ``pipeline_traffic``
     - none
     - 135,145
     - 53
   * - ``pipeline_flush``
     - one flush, one read per beam
     - 429,779
     - 142

The figures are from one ``make model`` run at commit 1ae53b6 (16 minutes in
all, with the machine shared), two threads per run and a five-minute limit on
each. The pipeline runs include the liveness proof, which takes most of their
time, and the write cycle that finds the FIFO empty and is itself the
decision cycle.

What the models found
~~~~~~~~~~~~~~~~~~~~~

Each counterexample below changed the design, and each is a directed test in
``tests/cases/grid_sram/counterexamples.txt``.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Decision
   * - A loop reset just after the sram side acknowledged a flush finds the
       old acknowledge still in the synchronizer, completes its new handshake
       at once and requests again before the sram side has seen the new
       request. A burst then starts while the return FIFO is still closed
       from the reset, its first element is lost and the second comes back
       first.
     - A read burst starts only while its return FIFO accepts writes, and
       requests carry the generation.
   * - Writes of slot 2 arrive after a dsp reset lost the close of slot 1.
       Slot 0 (same lap) is still the last closed slot and reads slot 2's
       data as its own.
     - A write of a later slot closes the slots before it.
   * - The sram side cuts a burst short for a flush request that falls before
       it can acknowledge. No generation change follows, so the loop side waits
       for the rest or takes the next request's elements in their place.
     - The generation changes when the flush starts.
   * - Reads in the pipeline when the flush starts push their words after the
       loop reset has reopened the return FIFO, and the restarted loop side
       takes them.
     - Every read in flight is killed at the start of the flush.
   * - With a one-bit generation, two flush starts within one synchronizer
       latency bring the generation back to the value the loop side tagged its
       request with, and the stale request is served.
     - The generation has two bits.
   * - Power-up with the flush request already high never started a flush in
       the first version of the model.
     - The sram side starts a flush whenever it leaves reset with the request
       high.

Two further traces were faults of the model, not of the design: a FIFO
reopened by a message from an earlier reset, and a handshake completed on two
stale acknowledges that a reset of at least three cycles would have let
through. The first was fixed in the model. The second led us to let each
reset take in the levels already sent to its domain. The final design passes
``messages_loop2`` and ``messages_loop_sram`` without that assumption.

We also planted one fault per decision and checked that the models find it.
``make model`` runs them single-threaded and requires each run to fail with its
message.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Found as
   * - The loop side takes returns of any generation
     - unexpected return
   * - The loop side keeps waiting when the generation changes
     - stale data returned
   * - No implied close for a write of a later slot
     - stale data returned
   * - A burst starts while its return FIFO is closed
     - return out of order
   * - The generation changes at the acknowledge
     - deadlock
   * - Reads in flight survive the flush start
     - unexpected return, and stale return pushed in the pipeline model
   * - One-bit generation
     - unexpected return
   * - No idle cycle from a read to a write
     - FPGA drives into the SRAM
   * - Credits ignore the reads in flight
     - return FIFO overflow
   * - Write data one cycle late
     - write data out of step

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The message model gives each element its own slot value instead of I and Q
and no errors, so SECDED is left to the Python tests. It has one slot of
history, at most two resets of any kind per run, and two or three slots. The
runs with an sram reset have one element per symbol, so the order inside a
request is checked only in the other runs, and the runs with a dsp reset read
one slot per beam. Levels crossing in the same
direction keep their order, which stands for the synchronizers' bounded
latency: a level that changes at a reset reaches the other side before the
FIFOs that the reset closed reopen, which takes at least three plus three
cycles. Elements are dropped only in ``messages_data``. The pipeline model has
one FIFO entry per request, a one-cycle close sweep, no resets and at most one
flush. The published counts, the run counters, the write queue with its
registered flags, the close decisions taken a cycle ahead, the two-cycle close
planning, the second eligibility stage and the registered read gate are not
modelled. The registered gate lets a read burst start in the cycle a flush
starts, and the burst is then left before its first issue, which the model
never does. The Python tests and the self-check cover these.

Verification rules
------------------

A testbench needs these, beyond the tables above.

* Every taken request gets exactly 72 returns, in order, unless a loop reset
  comes first. After an sram reset the outstanding ones are answered with
  ``ELEMENT_MISSING``, and so are the remaining elements of a request whose
  generation changed.
* A good or corrected element always equals what the demodulator wrote for
  that slot, beam, symbol and subcarrier.
* An element is missing only for one of the causes above, or because a reset
  of the sram or dsp domain lost its symbol.
* No cycle has the FPGA and the SRAM driving the data bus. ``OE_N`` is high
  whenever the FPGA drives.
* ``closed_slot_count`` never decreases except at a loop reset, and never
  passes a slot before the controller would serve reads of it.
* ``cetara.sram.GridSram`` gives each read's result when writes, closes and
  resets are applied in the order the controller takes them.

The unit testbench (``tb/unit/sram/grid_sram_tb.sv``, run by ``make
unit-sram`` in CI) wraps ``grid_sram_side``, so that the bus, ``OE_N`` and
the capture delay taps are seen at the pins, and uses the top-level SRAM
model. Its clocks run at their real rates with phase offsets. The bench logs
every write, close, request, return and planted flip, every reset both at its
port and when the controller's reset copy rises, and every entry as it leaves
the write FIFO. The test replays the entries through ``cetara.sram.GridSram``
in that order, drops those still in the write FIFO when the copy of a dsp or
sram reset rises, and compares every element. The replay follows the copies
and not the ports, because the controller takes a reset one edge after its
port. In that edge the write FIFO can still give out an entry, and a write
offered in it is taken and then lost. The test covers whole slots from both
beams, a single flip in each of the 36 bits on both laps and 72 double flips,
reader back-pressure, the age and lap rules, the close rules,
close marks offered in the same cycle as an element, a read waiting behind a
write backlog, requests of both beams taken in the same cycle, loop, sram and
dsp resets while the other domains run (one dsp reset with the write FIFO
full), bus turnaround and the capture delay. ``make unit-sram-faults`` plants
fourteen faults, and each one is caught by its own check.

``test_idle_cycles_as_specified`` checks that the fewest idle cycles at the
pins are one from a read to a write and two from a write to a read.

A close mark older than the beam's last closed slot (``stale_close``) sweeps
all 32 rows, as the close rule above gives for any close that is not 1 to 32
slots on, so every other slot of the beam reads missing. The controller then
takes that older slot as its last closed one, so ``closed_slot_count`` goes
back by one and a read of the newer slot waits until a later write or close
moves it on again. ``test_stale_close_keeps_the_published_count`` is a strict
expected failure.

The bench shows one disagreement with this document. A close mark offered in
the same cycle as an element of the other beam is taken a cycle after the
element, not before it, because the demodulator drops an element that it
cannot hand over. ``test_close_goes_first_as_specified`` is a strict expected
failure.

Resources and timing
--------------------

``synth_ecp5`` maps the controller with its FIFOs and both decoders to
1,912 LUT4, 288 CCU2C, 40 distributed-RAM slices, 2,179 flip-flops and
8 EBR (``make ooc-grid_sram_ctrl`` at commit 6eb5234). After placement that
is 2,918 LUT positions (``TRELLIS_COMB``) against the 1,600 of the plan, and
8 EBR against 4. The write FIFO takes four EBR, because its read port uses
the output register and so runs in 1,024 x 18 mode. Each return FIFO takes
two, because a word with its generation is 38 bits wide. The two decoders
take about 400 positions (each alone synthesizes to 202 LUT4).
``grid_sram_io`` maps to 59 ODDRX1F, 37 IDDRX1F, 37 DELAYF, 4 LUT4 and two
flip-flops (the bus release and its reset copy), with the data pins left as
tristate buffers for the top level.

The controller is placed and routed alone out of context by ``make
ooc-grid_sram_ctrl OOC_SEED=n``, with each clock constrained a third above
its frequency. The table compares commit 456e6c5 with commit 6eb5234.

.. list-table::
   :header-rows: 1

   * - Clock (target)
     - 456e6c5, seed 1
     - 456e6c5, seed 2
     - 6eb5234, seed 1
     - 6eb5234, seed 2
   * - ``dsp_clk`` (163.84 MHz)
     - 205.93
     - 203.05
     - 163.99
     - 221.43
   * - ``sram_clk`` (204.8 MHz)
     - 156.99
     - 157.38
     - 209.64
     - 227.43
   * - ``loop_clk`` (102.4 MHz)
     - 118.76
     - 112.78
     - 123.11
     - 121.48

The old limits were the read eligibility, the write queue's slot flag, the
write FIFO's block RAM (4.26 ns clock to out without its output register) and
the sequencer's write decision. We made these changes:

* The write FIFO uses the block RAM's output register (``async_fifo`` with
  ``OUTPUT_REGISTER``), and its emptiness is registered for both outcomes of
  the fetch.
* The eligibility takes two registered stages. The first reads the head's row
  of written bits, its age and the return FIFO's room, the second decides.
  The freshness mask is two cycles long, an issue is counted a cycle late,
  and the return FIFO keeps four places spare.
* Only a plain write (an element of the slot after the last closed one) is
  decided in the cycle it issues, from registered flags. Close marks, stale
  writes and implied closes are decided a cycle before they act.
* The queue entries and the head are compared with the expected slots in
  registered halves, so writes wait four cycles after a close.
* The close distance, the run counts and the burst's missing elements are
  tested from flags kept in registers beside them.
* The per-beam registers are packed arrays. Unpacked, synthesis took them for
  small memories and added write-port priority logic between the beams.
* The read gate (no flush requested or needed) is registered.

Both seeds meet the third in every clock. The worst ``sram_clk`` paths are
the plain write decision into the issue-time tag copy (4.77 ns on seed 1) and
the run counter's complete mask (4.40 ns on seed 2), so seed 1 keeps 2.4% over
the target. ``dsp_clk`` on seed 1 passes by 0.15 MHz, on the write FIFO's fill
level into the write enables of its four block RAMs (6.10 ns). The worst path
moved between seeds with every change (the states before this one gave 184 to
219 MHz on one seed or the other), so the margins are small and must be
checked again in the placed receiver. Before the changes above the resources were 1,807 LUT4, 284
CCU2C, 2,047 flip-flops, 6 EBR and 2,801 LUT positions.

Publisher reset
~~~~~~~~~~~~~~~

In the placed receiver (``make pnr``, router1) ``sram_clk`` reached
107.5 MHz. Its worst path took 9.30 ns, of which 8.01 ns was routing. It ran
from the ``sram_reset`` register of side A through 5.91 ns of routing and five
LUT levels to ``publish_state[0]``, because the reset net reaches most of the
unit and the publisher's next state used it as a logic input.

The publisher's registers were then given a reset register of their own
(commit f4c1d47), which now is one of the unit's reset copies (Reset copies).
Out of context the old path never showed, since the reset is a port there,
and ``make ooc-grid_sram_ctrl OOC_SEED=n`` gave results within the seed
spread:

.. list-table::
   :header-rows: 1

   * - Run
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - LUT positions
   * - ``sram_clk`` before (MHz)
     - 163.6
     - 160.5
     - 158.3
     - 150.0
     - 2,807
   * - ``sram_clk`` after (MHz)
     - 157.0
     - 157.4
     - 159.6
     - 148.9
     - 2,801

The worst ``sram_clk`` path in all eight runs is the registered read
eligibility or the write queue's next-slot flag (6.1 to 6.7 ns), not the
publisher.
