Pilot delay transform
=====================

One pilot transform serves each side (``rtl/dsp/pilot_transform.sv``, model
``cetara.pilot``). For every pilot symbol of its two beams it despreads the
576 pilot bins with each of the eight sequences, runs a 1,024-point inverse
FFT per sequence, and passes delay bins 32 to 71 and the power of the other
984 bins to the combiner of the beam. It also tracks the slots, so that each
beam's slot ends with one close record that carries the slot bundle.

Design
------

Bins arrive from the demodulator in any order, tagged with beam, pilot and
subcarrier. Each beam's current pilot fills one of three pages of the pilot
buffer. When 576 bins of a pilot have arrived the page is complete and joins
a queue. The engine takes pages from the queue in order and reads each page
eight times in natural FFT order, once per sequence. Every read despreads the
bins with the sequence's pilot values from two Gold generators and feeds one
frame to the inverse FFT core (``fft1024``, ``INVERSE`` = 1). A page is taken
while the last frame of the previous one is being read, so frames follow each
other with no gap. The page is free again after its eighth read.

From every output frame we pass on the 40 values of delay bins 32 to 71 as
they leave the core and add up ``re**2 + im**2`` of the other 984 values on
two multipliers. The sum goes out as the frame's floor after the frame's last
value.

Despreading and transform
-------------------------

The arithmetic follows the model exactly.

#. The pilot value of subcarrier ``m`` is ``j**q`` with ``q`` from
   ``cetara.profile.pilot_phase(s, p)``. The bin ``(a, b)`` is multiplied by
   ``(-j)**q``, which gives ``(a, b)``, ``(b, -a)``, ``(-a, -b)`` or
   ``(-b, a)`` for ``q`` = 0 to 3. The result has 15 bits, because ``-(-8192)``
   needs one more.
#. The despread bin of subcarrier ``m`` goes to FFT input ``(m - 288) mod
   1024``, and the other 448 inputs are zero.
#. The core computes the unnormalized inverse DFT (``exp(+j 2 pi k n /
   1024)``) with ``SCHEDULE`` = ``10'b00_1100_0000``, so butterfly stages 6
   and 7 halve with rounding. The core saturates to 18 bits at every stage
   as its own section states, and its output is ``sat(IDFT / 4, 18)`` within
   its rounding.
#. Values of delay bins 32 to 71 leave as ``value_bin`` = bin - 32. The floor
   is the exact sum of ``re**2 + im**2`` over the other 984 output values. It
   is below ``984 x 2 x 2**34 < 2**45`` and leaves as 48 bits.

We halve late, because the halving stages round half up and their small
bias grows with every later stage. With stages 0 and 1 halving, some output
bins were off the exact ``IDFT / 4`` by up to 136 LSB. With stages 6 and 7
the error is at most 7 LSB for one terminal of up to 1,500 per bin (30 dB
above the noise of 48 LSB) and for eight terminals of 1,500 each. Beyond
that the peak saturates at the output anyway, and the core's inner stages
saturate from 4,000 per bin for one terminal and 2,000 each for eight.
Stages 8 and 9 are 2 LSB more precise but saturate inside from 1,500 per
bin. These figures come from the bit-exact model against ``numpy.fft`` over
several schedules, delays 33 to 70 and one or eight terminals.

The Gold generators hold ``x1`` and ``x2`` of 3GPP TS 38.211, section 5.2.1,
and advance two steps per occupied bin, so each bin gets ``c(2m)`` and
``c(2m + 1)``. The natural read order takes subcarriers 288 to 575 first (FFT
inputs 0 to 287) and 0 to 287 last (inputs 736 to 1023). The generators are
therefore loaded with their state at ``m`` = 288 when a frame starts and
with their state at ``m`` = 0 before input 736. These states, 48 for ``x2``
and two for ``x1``, are in ``rtl/dsp/pilot_gold_pkg.sv``, which
``python3 -m cetara.pilot rtl/dsp/pilot_gold_pkg.sv`` writes (with
``PYTHONPATH=model``). A model test checks that the file is current.
While the engine is idle the generators hold the start of the queue head's
first frame, taken from a register that follows the head's pilot, so taking
a page does not have to load them. The end of a page loads the same start.
The starts of the current page's next frame and second half change only at
a frame end, so they are kept in registers a frame ahead. The engine keeps the subcarrier and the
flags for the first, middle and last input and for the occupied bins as
registers next to its position counter, so no comparison of the position
lies in front of the generators. The engine goes idle only at the end of a
page or in reset, so whenever it is idle these registers already stand at
the start of a page, and a take sets only the active flag and the page.

Slots and pages
---------------

Each beam has its own slot state. The rules below decide what becomes of
every bin.

.. list-table::
   :header-rows: 1

   * - Event
     - Result
   * - Bin with ``bundle_valid``
     - A new slot of the beam opens with this bin as the first of pilot 0. A
       slot of the beam that is still open is closed first, and its
       incomplete pilot, if any, is dropped
   * - ``bundle_valid`` without a bin
     - A slot cut before its pilot 0 opens in the same way with no pilot.
       The next slot's bundle or the timeout below closes it
   * - Bin of the pilot being filled
     - Written to the page. The 576th bin completes the pilot and queues the
       page. After pilot 2 the slot is complete and closes
   * - Bin of a higher pilot than any seen in the slot
     - Starts that pilot. An incomplete pilot before it is dropped and its
       page is reused
   * - Any other bin, or a bin with no slot open
     - Ignored
   * - No bin of an open slot's beam for 32,768 cycles
     - The slot closes with the pilots completed so far

A close record follows the floor of the last frame of the slot, one cycle
later, and also comes when no pilot of the slot was transformed. It carries
the slot's own bundle and ``close_present``, in which bit ``p`` is set when
pilot ``p`` was transformed. A close that is already due when it reaches the
head of the close queue (a slot closed with the engine idle, or a close due
together with the one ahead of it) waits until it has been at the head for
two cycles, because its bundle takes three cycles to read. The combiner counts a pilot without its bit as
zero. The bundle memory holds two slots per beam, so a new slot can open
while the previous one is still being transformed.

The bundles are kept by slot parity and are not checked when a slot opens.
A third slot of a beam that opens before the first one's close has left
therefore writes its bundle over the first one's, and that close carries the
third slot's bundle. Two slots cut before their pilot 0 right after a slot
do this, because their bundles arrive within microseconds while the first
slot's last frames are still in the core. The unit testbench's case
``short_pair`` shows it on both beams, and
``test_two_unopened_slots_keep_their_bundles`` is a strict expected failure.

The ``overrun`` output pulses when a pilot finds no free page (it is then
missing from the close) or a queue is full. Neither can happen at the rates
below, and a testbench must treat the pulse as an error.

Rates, buffer and margins
-------------------------

Pilot windows end 3,268, 8,748 and 13,132 samples after the anchor, so
pilots of one beam arrive 21,920 and 17,536 dsp cycles apart, and pilot 0 of
the next slot comes 21,984 cycles after pilot 2. The demodulator's shared FFT
sends the two beams' pilot symbols one after the other, within about 2,048
cycles.

One pilot of both beams needs 16 frames, or 16,384 cycles, which is 1,152
cycles less than the shortest interval between pilots. A slot needs 48
frames, 49,152 of 61,440 cycles (80%). Beam 0's page is read from when it
completes, and beam 1's page waits for the 8,192 cycles of beam 0's frames.
Two pages would therefore be enough when everything arrives on time. The
third page lets the next pilot arrive up to a whole interval early without a
loss. It costs no more memory: the buffer is 2,048 x 28 bits in four EBR,
which hold three pages of 576 words (page ``n`` at ``576 n``) but not four.
Each EBR is a bank of 512 words (512 x 36, address bits 10 and 9 select the
bank). The engine's read address is registered, the EBRs read through their
output registers, and the bank select picks the word into a fabric register,
so a read takes four cycles. A write passes two registers, one behind the
page choice and one behind the address sum. A complete page must pass the
page queue before it is read, so its first read still comes two cycles after
its last write.

The timeout of 32,768 cycles is 11,800 above the longest silence inside a
slot (about 20,900 cycles between pilot 0 and pilot 1 of a beam) and
closes a slot that lost its last pilots well before the next slot's pilot 0.

The page queue has eight entries and the close queue four. At most three
pages and two pending closes per beam are ever queued.

.. list-table::
   :header-rows: 1

   * - Latency (quick bench)
     - Cycles
   * - Last bin of a pilot to its first FFT input, engine idle
     - 7
   * - FFT input to output (``fft1024``)
     - 1,101
   * - Last bin of a pilot to its first delay value
     - 1,118
   * - Last output of a frame to its floor
     - 6

The first and third rows are two cycles longer than the quick bench
measured, because the pilot buffer's read now takes four cycles. The unit
testbench logs inputs and outputs at other edges than the quick bench. In
its case ``slots`` the first pilot's last bin comes 1,118 edges before the
first delay value at commit 456e6c5 and 1,120 edges before it at d4e13ce.

The last pilot's 16 frames leave the core about 17,500 cycles (142 us) after
its bins arrive, so with the demodulator's own latency a slot's last values
come roughly 80 to 90 us after the slot ends, some 30 us before the next
slot's pilot 0 arrives. Slots never share a page or a close, so their
separation does not rest on this margin.

Output records
--------------

All outputs are registered and none has back-pressure. Per beam, the
records of a slot come pilot by pilot in the order the pilots completed, and
for each pilot sequence 0 to 7. A frame's 40 values come in the core's output
order (ascending bit-reversed delay bin, so bin 64 first and bin 63 last),
then its floor. The two beams' records interleave one page (eight frames) at
a time. Values, floors and closes have their own valid signals, and a floor
may share a cycle with a value of the next frame.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``reset``
     - in
     - dsp_clk and its synchronous reset
   * - ``bin_valid``, ``bin_beam``, ``bin_pilot``, ``bin_subcarrier``,
       ``bin_i``, ``bin_q``
     - in
     - One pilot bin a cycle at most (14-bit I and Q, subcarrier ``m`` 0 to
       575, beam 0 or 1 of the side)
   * - ``bundle_valid``, ``bundle``
     - in
     - With the first bin of pilot 0 of a slot
   * - ``value_valid``, ``value_beam``, ``value_sequence``, ``value_pilot``,
       ``value_bin``, ``delay_value``
     - out
     - One delay value, bin ``32 + value_bin``
   * - ``floor_valid``, ``floor_beam``, ``floor_sequence``, ``floor_pilot``,
       ``floor_value``
     - out
     - Floor of one frame
   * - ``close_valid``, ``close_beam``, ``close_present``, ``close_bundle``
     - out
     - End of a beam's slot
   * - ``overrun``
     - out
     - One-cycle pulse, see above

Reset
-----

``reset`` closes the open slots of both beams without a close record, frees
the pages, empties both queues and stops the engine. Frames inside the core
are lost. The unit registers ``reset`` once at its boundary in
``reset_fanout``, as every unit of ``dsp_clk`` does, so its logic is in reset
one cycle after the port. The input side (slot state, pages and page queue),
the engine with the close queue, the inverse FFT and the result side each
take a copy of their own, and none of them registers it again.

Only control state is reset. The pilot buffer and bundle memory, the
buffer's write address and data, the head's pilot, the engine's current
page, page base, subcarrier and close entry, the Gold generators, the feed
and result pipelines and the power sum are not. The power sum is loaded rather
than added at the first output of every frame, and the others are read only
while the engine is active or a valid flag is set, which reset clears.

Resources and timing
--------------------

Out-of-context synthesis and place and route of the unit with its FFT core
(``yosys synth_ecp5``, ``nextpnr-ecp5 --85k --package CABGA756 --speed 8
--freq 165``) gave the figures below. The same run of the FFT core alone
gave 5,405 LUT positions, 4,737 flip-flops, 5 EBR and 16 multipliers, so
our part adds about 700 LUT positions, 1,800 flip-flops (700 of them hold
the four slot bundles), 4 EBR and 2 multipliers.

.. list-table::
   :header-rows: 1

   * - Item
     - Pilot transform with FFT
   * - LUT4 and carry cells (``TRELLIS_COMB``)
     - 6,069
   * - Flip-flops
     - 6,513
   * - EBR
     - 9
   * - Multipliers
     - 18
   * - Fmax, seeds 1 and 2
     - 180.7 and 170.2 MHz

The four slot bundles now sit in five EBRs (512 x 36, four words used),
written with the slot's first pilot bin and read with the head of the close
queue. The read was at first made without the output register, so
``close_bundle`` came straight from the EBR (about 4.3 ns clock to output).
The section on the bundle read below describes how it is registered now.
Synthesis of the unit with its core (``synth_ecp5 -nowidelut``, as in ``make
ooc-pilot_transform``) gave 2,899 LUT4, 931 CCU2C, 8 distributed RAMs, 5,787
flip-flops and 19 DP16KD against 3,769, 938, 35, 6,519 and 9 before the
bundle memory and the core's changes.
Placed and routed out of context (``nextpnr-ecp5 --85k --package CABGA756
--speed 8 --out-of-context --placer static --seed 1``, ``clk`` at 163.84 MHz)
it takes 5,235 LUT positions and reaches 174.3 MHz, against 6,264 positions
and 170.4 MHz in the earlier out-of-context run of the whole receiver's units.
The worst path now runs from the engine's position counter into the pilot
buffer's read register (5.74 ns).

The FFT core was then cut down (see the FFT core section, Resources and
timing). ``make ooc-pilot_transform`` (seed 1, ``clk`` at 163.84 MHz) on the
RTL before and after that change gave the figures below. The pilot
transform's own RTL did not change.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - LUT positions (``TRELLIS_COMB``)
     - 5,235
     - 4,337
   * - LUT4, CCU2C
     - 2,899, 931
     - 2,425, 773
   * - Distributed RAM (``TRELLIS_DPR16X4``)
     - 8
     - 8
   * - Flip-flops
     - 5,787
     - 5,819
   * - DP16KD
     - 19
     - 19
   * - MULT18X18D
     - 18
     - 18
   * - Fmax
     - 161.0 MHz
     - 174.6 MHz

The run before the change missed 163.84 MHz with this seed. The flip-flops
grow by 32 because the delays of stages 5 to 9 now hold 19-bit differences. The path that sets Fmax after the change runs
inside the engine (``current`` into ``x2``, 5.73 ns).

The requirements estimate 4,000 LUTs, 10 EBR and 16 multipliers per side.
The two extra multipliers form the floor's squares, one output a cycle.

Bundle read
~~~~~~~~~~~

In a place and route of the whole receiver (nextpnr-ecp5 with router1) the
slowest ``dsp_clk`` path started at a bundle EBR. Read without its output
register, the EBR took 4.26 ns from the clock to ``close_bundle``. The route
to the combiner and five LUT levels of the flag merge and the combiner's
bundle load made 10.55 ns, or 94.75 MHz against 122.88 MHz.

The bundle EBRs now run with both output registers on (``REGMODE_A`` and
``REGMODE_B`` ``"OUTREG"``, 0.7 ns clock to output), and ``close_bundle`` is
registered in the fabric together with ``close_valid``. The EBR outputs
drive only these 175 flip-flops, with no LUT between them. The read address
follows the head of the close queue, and a close leaves only after its entry
has been at the head for two cycles (``head_age``), so the three-cycle read
has finished when ``close_valid`` rises. A close of a complete slot waits
at the head for more than a thousand cycles while its last frames pass
through the core, so it still comes one cycle after the last floor. Only a
close that is due as it reaches the head leaves two cycles later than
before.

``make ooc-pilot_transform`` (seed 1, ``clk`` at 163.84 MHz) gave the figures
below on the RTL before and after the change. The unit's outputs are not
timed out of context, so this run shows the cost and not the gain.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - LUT positions (``TRELLIS_COMB``)
     - 4,337
     - 4,329
   * - LUT4, CCU2C
     - 2,425, 773
     - 2,417, 773
   * - Flip-flops
     - 5,819
     - 5,996
   * - DP16KD, MULT18X18D
     - 19, 18
     - 19, 18
   * - Fmax
     - 174.6 MHz
     - 169.7 MHz

The worst path runs inside the engine in both runs (``current`` or
``queue_read`` into ``x2``, 5.73 and 5.89 ns), and the Fmax difference is
within what the seed alone moves. The 177 added flip-flops are the bundle
register and the two bits of ``head_age``.

The path itself was checked by placing and routing one side's transform,
flag merge and both combiners together out of context (the same synthesis
and nextpnr options, seed 1, 163.84 MHz). That stand-in top is not kept in
the repository. Before the change its worst path was the one above (EBR
``DOB16`` through five LUTs into the combiner's ``bundle``, 8.73 ns, 114.5
MHz). After it the bundle EBRs feed only the new register, and the worst
path runs inside the combiner (``bundle`` into the phasor table's operand
enable, 7.30 ns, 136.9 MHz). The whole receiver has not been placed and
routed again.

Reset tree and registered outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit then took its own reset copies and lost the reset where it is not
needed (see Reset), ``overrun`` was registered, the pilot buffer moved into
four 512 x 36 EBRs that read through their output registers, and the paths
into the engine and the buffer's write port were cut (see Despreading and
transform, and Rates, buffer and margins). ``make ooc-pilot_transform`` on
seeds 1 and 2 (``clk`` at 163.84 MHz) gave the figures below at commit
456e6c5 (before) and d4e13ce (after).

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Fmax, seed 1 and seed 2
     - 169.7 and 175.5 MHz
     - 198.3 and 188.2 MHz
   * - LUT positions (``TRELLIS_COMB``)
     - 4,329
     - 4,368
   * - LUT4, CCU2C
     - 2,417, 773
     - 2,446, 775
   * - Flip-flops
     - 5,996
     - 6,089
   * - DP16KD, MULT18X18D
     - 19, 18
     - 19, 18
   * - Reset loads (flip-flops and LUTs)
     - 341 on one net
     - 65, 39, 103 and 19 on four copies

The steps in between were placed and routed too. Each time the worst path
of the slower seed was one that a later step cut, and only 40b9e67 missed
163.84 MHz (on seed 2).

.. list-table::
   :header-rows: 1

   * - Commit
     - Seed 1, seed 2 (MHz)
     - Worst path of the slower seed
   * - 40b9e67
     - 178.5, 163.8
     - engine position through the occupied comparison into ``x2``
   * - 387e2e5
     - 172.9, 182.6
     - input register through the page choice into the write address
   * - 0bdde21
     - 172.2, not run
     - page queue read pointer through the queue RAM into ``x2``
   * - 55f4c9e
     - 170.0, 165.6
     - page queue write pointer through the take into the subcarrier
   * - b46acef
     - 183.3, 190.9
     - ``frame_sequence`` through the start-state table into ``x2``
   * - 86fcb97
     - 170.0, 180.9
     - ``active`` through the start-state table into ``x2``

Commit 86fcb97 only reads the entry behind the queue head through a
variable, because Icarus failed on the member select. Its logic is that of
b46acef, so the two rows show how far placement alone moves this unit, about
8% on seed 1. At d4e13ce the worst paths run from the input register
(``in_beam`` or ``last_pilot``) through the page choice into ``fill_page``
(5.04 and 5.31 ns, six levels).

Bundle without a bin
~~~~~~~~~~~~~~~~~~~~

A bundle that arrives without a bin now opens a slot too (see Slots and
pages). ``make ooc-pilot_transform`` (``clk`` at 163.84 MHz) at commit
bcbd8e9 gave 183.4 and 172.5 MHz on seeds 1 and 2, against 198.3 and
188.2 MHz at bdb7179, with the same counts of every cell type. The worst
paths still run from ``in_beam`` through the page choice, into ``fill_page``
and ``push_entry`` (5.45 and 5.80 ns, six levels). The change moves
``in_valid`` from the new-slot test and the bundle write into the overrun
flag and leaves every cell count as it was, so we read the loss as placement,
of the size the rows above show. Seed 2 keeps 0.3 ns of slack.
