Offset/drift combiner and peak search
=====================================

One combiner serves each beam (``rtl/dsp/combiner.sv``, model
``cetara.combiner``). It takes the three pilots' delay bins of every sequence
from the pilot transform, tries every delay bin, offset bin and drift step on
them, and reports the strongest hypothesis of each sequence that passes the
detection rule as a candidate descriptor. An end-of-slot record follows the
candidates of every slot. The descriptors cross to the loop clock through the
descriptor link.

Design
------

The input buffer has three pages of one slot each, used in turn. Values and
floors of the slot now arriving fill one page. The pilot transform ends a
beam's slot with a close record, which carries the slot bundle and the set of
pilots that arrived. The close hands the filled page to the search and moves
the filling on to the next page, so everything the search uses (values,
floors, bundle, present pilots) belongs to one slot, as the hand-offs require
for the bundle.

A close first goes into a holding register with its bundle, present bits and
page (``held``), and the search takes it from there as soon as it is idle
(``launch``). When a close arrives while a search runs, it waits there, and
the next slot fills the third page in the meantime. A slot without pilot
values (``close_present`` = 0, a slot cut before its pilot 0) has written
nothing, so it takes no page, leaves the fill page to the next slot and
gives only its end-of-slot record, with zero candidates and a zero floor.

The receiver side merges the cut-short and lock-lost flags of the
demodulator's close mark into the transform's close bundle and registers the
result, so every close input arrives from a flip-flop. The merge keeps the
last close mark of each beam and slot parity, because the next slot of a
beam can close in the demodulator before the transform has closed a cut
slot (a lock loss a few microseconds into the slot after a realigned one,
scenario ``realign_lock_loss``). Values and floors
pass through the same register stage, and the combiner sees the three
streams in the transform's order to the cycle. The receiver side resets only the valid bits of that stage and
the merge's slot and flag registers, from a reset copy of its own.

The search first builds the phasor table of the slot from the bundle's
``offset_step``, ``drift_step`` and ``offset_bins``. It then takes the
sequences in order 0 to 7 and scans every hypothesis at two cycles each. The
first cycle rotates pilot 1 and the second pilot 2, each on four
multipliers, and a fifth multiplier forms ``|C|**2``. When the scan of a
sequence ends, the strongest hypothesis is checked against the detection
rule. A passing hypothesis is then evaluated again at ``peak - 1``,
``peak`` and ``peak + 1`` to fill the descriptor, which takes about 60
cycles. After sequence 7 the end-of-slot record is sent.

Hypotheses and scan order
-------------------------

A hypothesis is a delay bin ``b``, an offset bin ``f`` and a drift index
``r``. The scan nests them as follows, ``r`` innermost.

.. list-table::
   :header-rows: 1

   * - Loop
     - Range
   * - Delay bin ``b``
     - 33 to 70
   * - Offset bin ``f``
     - -3 to 3, or -4 to 3 when ``offset_bins`` is 8 (any other value means
       seven bins)
   * - Drift index ``r``
     - -2 to 2

The hypothesis index ``h = 5 (f - f_min) + (r + 2)`` runs from 0 to 34 (or
39). Among equal metrics the first in scan order wins, which is the smallest
``b``, then the smallest ``f``, then the smallest ``r``.

Phase of a hypothesis
---------------------

Pilot ``p`` (1 or 2) is rotated back by the phase that an offset of
``f x offset_step`` Hz and a drift of ``r x drift_step`` kHz/s build up
between pilot 0's window start and its own. With ``dt_1`` = 5,480 and
``dt_2`` = 9,864 samples at 30.72 MSa/s,

``theta_p = f offset_step dt_p + r drift_step 1000 dt_p**2 / 2`` turns.

The phases are counted from pilot 0, so the offset found is the frequency at
pilot 0's window rather than at the slot boundary.

The hardware computes it as a 32-bit phase in units of ``2**-32`` turn, exactly
as follows (all products exact, the sum taken modulo ``2**32``):

``phase_p = (f offset_step A_p + r drift_step B_p) mod 2**32``

.. list-table::
   :header-rows: 1

   * - Constant
     - Definition
     - Value
   * - ``A_1``
     - ``round(5480 2**32 / 30.72e6)``
     - 766,160
   * - ``B_1``
     - ``round(500 5480**2 2**32 / 30.72e6**2)``
     - 68,336
   * - ``A_2``
     - ``round(9864 2**32 / 30.72e6)``
     - 1,379,087
   * - ``B_2``
     - ``round(500 9864**2 2**32 / 30.72e6**2)``
     - 221,408

The rounding of the constants moves a phase by at most ``4 x 65,535 / 2 =
131,070`` units, or 3e-5 turn. Only the top 12 bits of ``phase_p`` are used.
The phasor ``w_p = (cos, -sin)`` of those bits comes from the quarter-wave
table of the Doppler NCO (``cetara.nco.cos_sin``, ``rtl/capture/nco_table.sv``),
whose entries sit at the middle of each 1/4096 turn with amplitude
``2**17 - 1``. Both parts fit in 18 bits.

The table of the slot (12 bits per pilot and hypothesis) is built when the
close arrives. Two 16-step shift-and-add products give
``offset_step A_p`` and ``drift_step B_p``, a few subtractions give the phase
of ``f_min``, ``r = -2``, and a walk through the hypotheses adds ``B_p`` per
drift step and ``A_p offset_step`` per offset step. This takes about 150
cycles.

Combined value, metric and detection rule
-----------------------------------------

With ``P_p`` the 18-bit value of pilot ``p`` at bin ``b`` and all products
exact,

``C = rnd(2**17 P_0 + P_1 w_1 + P_2 w_2, 17)``

``|C|**2 = C_re**2 + C_im**2``

Rounding happens once, after the sum. ``C`` needs 20 bits
(``COMBINED_WIDTH``) with no saturation: each rotated term is at most
``sqrt(2) 2**17`` in magnitude, so ``|C_re|`` stays below
``2**17 + 2 x 185,364 = 501,800 < 2**19``, and ``|C|**2`` below ``2**39``
fits the 40-bit ``METRIC_WIDTH``. The multiplier forms ``|C|**2`` from the top
18 bits ``h`` of each part and the low two bits ``l`` as
``16 h**2 + 8 h l + l**2``, which is exact.

A pilot that did not arrive counts as zero in ``C`` and in ``F``. The floor
of a sequence is ``F = F_0 + F_1 + F_2``, below ``2**48``. The detection rule
of the hand-offs is applied exactly as written:

``251904 |C|**2 > THRESHOLD x F``

The hardware forms ``THRESHOLD x F`` by shift and add while the sequence is
scanned and subtracts ``251904 |C|**2 = 2**18 M - 2**13 M - 2**11 M`` in
three steps when the scan ends, so a 66-bit sign decides. Equality fails the
rule, and ``F = 0`` with ``|C|**2 = 0`` never passes. Only the strongest
hypothesis of a sequence is tested, which gives the same result as testing
all, because the rule is monotonic in ``|C|**2`` at a fixed ``F``.

Descriptors
-----------

A candidate's ``descriptor_t`` holds the fields below. The end-of-slot
record has ``end_of_slot`` = 1, ``candidates`` = the number of candidates of
the slot sent before it, ``floor`` = ``F`` of sequence 0 and the bundle, with
every other field zero.

.. list-table::
   :header-rows: 1

   * - Field
     - Candidate content
   * - ``end_of_slot``, ``candidates``
     - 0, 0
   * - ``pilot_sequence``
     - Sequence
   * - ``peak_bin``
     - ``b`` of the winner, 33 to 70, not clipped to the delay window
   * - ``offset_bin``, ``drift_index``
     - ``f`` and ``r`` of the winner
   * - ``pilot[p][n]``
     - ``P_p`` at bin ``peak_bin - 1 + n`` (zero for a pilot that did not
       arrive)
   * - ``combined[n]``
     - ``C`` at bin ``peak_bin - 1 + n`` with the winner's ``f`` and ``r``
   * - ``metric``
     - ``|C|**2`` of the winner
   * - ``floor``
     - ``F`` of the sequence
   * - ``bundle``
     - The bundle of the slot

Candidates leave in sequence order and the end-of-slot record last. A beam
whose bundle has ``enable`` = 0 sends only the end-of-slot record, with zero
candidates and the floor of sequence 0.

Default search settings
-----------------------

**Offset step, 500 Hz.** Between pilot 0 and pilot 2 (9,864 samples, 321 us)
a frequency error ``e`` turns the phase by ``e x 321 us``. Midway between two
bins (``e`` = 250 Hz) pilot 1 is off by 16.1 degrees and pilot 2 by 28.9
degrees, and ``|1 + exp(j 16.1) + exp(j 28.9)| / 3 = 0.979``, a loss of
0.19 dB. Seven bins cover -1,750 to +1,750 Hz.

**Largest offset step.** The step is free, but a wide grid lets a terminal
match a bin far from its own. Two offsets ``d`` apart give pilot 1 the phase
step ``d x 178.4 us`` (5,480 samples) and pilot 2 a further
``d x 142.7 us`` (4,384 samples). The first step is a whole turn at
5,606 Hz and the second at 7,007 Hz. In between, at 6,229 Hz, pilot 2 is two
turns on and pilot 1 only 40 degrees off, so
``|1 + exp(j theta_1) + exp(j theta_2)| / 3`` reaches 0.95 (-0.5 dB) and the
two offsets look nearly alike. Beyond the main lobe, whose first minimum is at
2.05 kHz, this response stays below 0.5 up to 4.95 kHz. A terminal anywhere
in a grid of ``N`` bins lies at most ``(N - 1/2) x OFFSET_STEP`` from the
farthest bin, so we keep that below 4.95 kHz. The grid may then span
``N x OFFSET_STEP`` up to about 5.2 kHz, which allows a step of at most
750 Hz with seven bins and 650 Hz with eight. Every bin outside the main
lobe is then at least 5.6 dB below the nearest bin, also with the drift
steps at the default DRIFT_STEP. The default step spans 3.5 kHz with seven
bins and 4 kHz with eight. For example, with a step of 1,500 Hz and eight
bins a terminal at 2,250 Hz, midway between bins 1 and 2, gives 0.85 at
bin -3, 6,750 Hz away, and only 0.82 at bins 1 and 2, so bin -3 wins.

**Drift step, 100 kHz/s.** A drift error ``e`` turns pilot 2 by
``e dt_2**2 / 2``, which is 1.86 degrees per 100 kHz/s. The five steps thus
span 7.4 degrees at pilot 2, and leaving a drift of 200 kHz/s uncorrected costs
0.01 dB. At this step the drift search hardly changes detection, and the
reported drift index is mostly decided by noise. A step of a few thousand
kHz/s is needed before neighbouring drift indices differ by a useful phase
(``DRIFT_STEP`` accepts up to 65,535).

**Threshold, 4352 (17.0, 12.3 dB).** On noise alone every ``P_p`` is
complex Gaussian with the same power in all 1,024 delay bins, so
``E |C|**2 = 3 E |P|**2 = F / 984`` and ``984 |C|**2 / F`` is close to
exponential with mean 1 at every hypothesis. ``THRESHOLD / 256`` is that
ratio, so one hypothesis passes with probability ``exp(-THRESHOLD / 256)``.
Over the 10,640 hypotheses of a slot the union bound gives
``10,640 exp(-17) = 4.4e-4`` false detections per slot and beam (``12,160
exp(-17) = 5.0e-4`` with eight bins), below the 0.1% of the requirements.
The bound ignores that neighbouring hypotheses are strongly correlated, so
the true rate is lower, and the error of ``F`` (2,952 bins) raises it by
about a tenth. The smallest threshold that the bound allows is 4,143. A
MsgA at 0 dB per-subcarrier SNR reaches a ratio of 1,728 (32.4 dB) before a
few dB of straddle and offset loss, so the threshold costs no detections.

Note that the floor is not noise alone when terminals are present. The
other sequences' pilots despread into it, which lowers the ratio of a weak
terminal next to strong ones, and the floor serves the threshold only.

Timing and buffers
------------------

Per slot the search takes the hypotheses at two cycles each plus the table,
a fixed overhead per sequence and the neighbour evaluation of each
candidate. The quick bench (``test_search_time`` on commit 743f2c7) measured
these times from close to the end of the end-of-slot handshake. A read of
the input buffer takes three cycles, one more than with the EBR output
registers off, which adds a cycle to each sequence and three to each
candidate.

.. list-table::
   :header-rows: 1

   * - Case
     - Hypotheses
     - Cycles
     - Load of 61,440
   * - Seven bins, no candidate
     - 10,640
     - 21,699
     - 35.3%
   * - Seven bins, eight candidates
     - 10,640
     - 22,177
     - 36.1%
   * - Eight bins, three candidates
     - 12,160
     - 24,922
     - 40.6%

One close can wait while a search runs. Every close is therefore searched
as long as it arrives after the search of the slot two closes before it has
ended. A second waiting close is dropped and pulses ``overrun``, and the
testbench must treat that as an error.

The longest search is about 25,300 cycles (206 us), with eight offset bins
and eight candidates, which is the table's 24,922 cycles plus about 60 for
each further candidate. Pilot 0 reaches the transform about 13,000 cycles
(106 us) into a slot. A slot complete to pilot 2 closes about 58,000 cycles
after that (pilot 2 arrives at 39,456 and beam 1's eight transforms end
18,400 later), which is about 9,600 cycles into the next slot when the slot
lasted the full 61,440 cycles, or up to about 18,500 when it was cut right
after its pilot 2. A slot cut earlier closes when the next slot's pilot 0
arrives, or at the transform's timeout of 32,768 cycles. For example, after
a full slot N the close of slot N + 2 comes about ``x + y + 13,000`` cycles
after the start of slot N + 1, where ``x`` and ``y`` are the lengths of slots
N + 1 and N + 2 (``y`` counts at most up to pilot 2). It must come after
slot N's search, about ``9,600 + 25,300`` cycles after the same point, so
``x + y`` must be at least about 21,900 cycles (178 us). After a slot cut
right after its pilot 2 the same sum must be at least about 30,800 cycles
(251 us).

With realigning strobes at least 200 us apart both bounds hold. A slot
shorter than 200 us ends at a strobe and starts at a natural boundary, so the
slot before it is full and the slot after it lasts at least 200 us, and a
slot that follows one cut by a strobe lasts 200 us or more itself. With
500 us slots closes come 61,440 cycles apart and none waits. Closes can still be dropped when strobes come closer than this, for
example two slots of 25 us after a full slot, whose second close arrives
while the first still waits for slot N's search.

The search waits for the descriptor output only at a candidate whose
predecessor has not been taken, and before the end-of-slot record. The
descriptor link takes or drops a record within 23 cycles.

.. list-table::
   :header-rows: 1

   * - Storage
     - Size
     - Where
   * - Input buffer, three pages
     - 3 x 8 x 120 words of 36 bits (``{page, seq, 40 p + bin}``)
     - 6 EBR (512 x 36 each, output register on)
   * - Phasor table
     - 2 x 64 x 12 bits
     - 1 EBR, output register on
   * - Floor sums
     - 32 x 48 bits (24 used), read-modify-write as floors arrive
     - distributed RAM
   * - Quarter-wave table
     - 1,024 x 18 bits
     - 1 EBR

Floor sums
----------

Each floor record adds one pilot's floor to the sum of its page and
sequence. The sum is a read-modify-write over three cycles. The first cycle
registers the floor and its address, the second reads the distributed RAM,
and the third adds and writes. A floor of the same page and sequence one
cycle behind would read the RAM before the sum ahead of it is written, so in
that case the read is replaced by the adder's output (a write-to-read
bypass). A floor two or more cycles behind reads the RAM after the write and
needs no bypass.

For example, floors ``F_0``, ``F_1`` and ``F_2`` of sequence 3 that arrive in
cycles 10, 11 and 12 are written as ``F_0`` at the end of cycle 12,
``F_0 + F_1`` at the end of cycle 13 and ``F_0 + F_1 + F_2`` at the end of
cycle 14. ``F_1`` and ``F_2`` take the previous sum from the adder, not from
the RAM.

A per-entry known bit makes the first floor of a page and sequence start
from zero. The bits of a page are cleared when a close makes it the fill
page, so the RAM itself is never cleared. A dropped close with pilot values
clears the bits of its own page, which the next slot then fills.

The search reads the floor of its current sequence, RAM output and known
bit, into registers a cycle behind ``sequence_index``. The known bit reads as
zero for a slot without pilot values, whose search page still belongs to an
earlier slot. The detection rule takes it while the first bin is fetched,
and the end-of-slot record waits one cycle for it, so neither reader sees
the floor of the previous sequence.

Reset
-----

The combiner registers ``reset`` once more at its boundary with
``reset_fanout``, into one copy each for the control logic, the phasor table
builder and the detection rule. Only control state takes the reset: the
state machines and their counters, the valid bits of every pipeline stage,
the page indices, the busy and held flags, the floor known bits and
``record_full``.

Datapath registers are not reset. The input buffer, the value banks, the
token fields, the products, metrics and best hypothesis, and the record
fields keep whatever they held, and no descriptor is marked valid until the
search of a slot has written every field of it. The neighbour and combined
values of the record are cleared by each end-of-slot record, so an
end-of-slot record never carries values of an earlier candidate.

We ran the quick cases of the unit bench and the link's own run on commit
743f2c7 with every register started from random values (Verilator
``--x-initial unique``, seeds 3, 5 and 7). Leaving out the handshakes the
bench logs at its first clock edge, before the synchronous reset has acted,
every descriptor matched the model and every record crossed the link whole.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``BEAM``
     - parameter
     - Beam of the side (0 or 1) whose records this combiner takes
   * - ``clk``, ``reset``
     - in
     - dsp_clk and its synchronous reset
   * - ``value_valid``, ``value_beam``, ``value_sequence``, ``value_pilot``,
       ``value_bin``, ``delay_value``
     - in
     - Delay value of bin ``32 + value_bin``, taken when ``value_beam`` equals
       the ``BEAM`` parameter
   * - ``floor_valid``, ``floor_beam``, ``floor_sequence``, ``floor_value``
     - in
     - Floor of one pilot and sequence
   * - ``close_valid``, ``close_beam``, ``close_present``, ``close_bundle``
     - in
     - End of the beam's slot: pilots that arrived (bit ``p``) and the bundle
   * - ``descriptor_valid``, ``descriptor_ready``, ``descriptor``
     - out, in, out
     - ``descriptor_t`` records, held while valid and not ready
   * - ``overrun``
     - out
     - One-cycle pulse: a close arrived while another one waited and was
       dropped

Values and floors may come in any order within a slot, up to and including
the cycle of its close, and those of the next slot from the cycle after it.

Descriptor link
---------------

``rtl/dsp/descriptor_link.sv`` carries ``descriptor_t`` (729 bits) from
dsp_clk to loop_clk through one ``async_fifo`` of 512 36-bit words (one EBR,
``DEPTH_LOG2`` = 9), which holds 24 records. ``descriptor_link`` joins
``descriptor_link_tx``, the FIFO and ``descriptor_link_rx``. The sender cuts
a record into 21 words. Word ``k`` carries record bits ``35k`` to ``35k +
34`` in bits 34:0 (bits above 728 are zero) and has bit 35 set only for
``k`` = 0.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Meaning
   * - ``dsp_reset``, ``loop_reset``
     - dsp, loop
     - Synchronous resets of the two sides
   * - ``descriptor_valid``, ``descriptor_ready``, ``descriptor``
     - dsp
     - Records from the combiner
   * - ``dropped``
     - dsp
     - One-cycle pulse per record dropped
   * - ``received_valid``, ``received_ready``, ``received``
     - loop
     - Records to the equalizer, held while valid and not ready

.. list-table::
   :header-rows: 1

   * - Rule
     - Behaviour
   * - Room
     - The sender starts a record only if the FIFO showed room for all 21
       words in the cycle before (``wr_used`` at most 491, or 490 if a word
       was written in that cycle) and ``wr_ready`` is high. Otherwise it drops
       the record, pulses ``dropped`` and acknowledges it the next cycle
   * - Handshake
     - ``descriptor_ready`` pulses for one cycle when the last word is written
       or the record is dropped, so the record is held until then
   * - Reset
     - If ``wr_ready`` falls in mid-record (a reset of the loop side), the
       rest is dropped and counted the same way
   * - Receiver
     - Assembles words from a first word on, drops words until it sees one,
       restarts on a first word in mid-record, and presents a record with
       valid/ready. It reads no word while a record waits

At most nine records a slot arrive per beam, so a full FIFO means that the
loop side has stopped reading for more than two slots. The quick bench of
the link stalled the reader for up to 10,000 cycles and reset the loop side
six times among 2,000 records, and every record that arrived was whole and
in order.

Each side registers its reset into two copies, one for its own logic and
one for its side of the FIFO. The copies follow the port resets by a cycle,
so ``received_valid`` and the ready towards the receiver are also gated by
``loop_reset`` itself. The valid is then low in every cycle of
``loop_reset``, and a record held in the first of them is lost to the reset
as it would be a cycle later. The receiver's assembly register is not reset,
because a record is presented only after all 21 of its words have been
written into it.

The sender's word index is one-hot, and the word multiplexer is an AND-OR
of 21 terms, which takes fewer LUTs and fewer levels than a 21-to-1
multiplexer tree. It picks the word that follows the current one into a
register, so the FIFO's memory is written straight from flip-flops in the
same cycles as before. The index is cleared between records, which makes
word 0 the word that follows an idle sender. The room check compares
``wr_used`` with a constant and is registered, so the pointer subtraction
stays out of the start decision. A parallel-load shift register was not
used, because its load multiplexer would cost one LUT per bit (735) and 735
more flip-flops.

Both links and the combiner were run before and after these changes,
synthesized as in ``make ooc-combiner`` (``synth_ecp5 -nowidelut``) and
placed and routed with ``nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --placer static --seed 1`` at 163.84 MHz (the link's
``loop_clk`` at 102.4 MHz):

.. list-table::
   :header-rows: 1

   * - Unit
     - ``TRELLIS_COMB``
     - Flip-flops
     - DP16KD
     - Fmax (MHz)
   * - Link, before
     - 770
     - 851
     - 1
     - 141.1 (``dsp_clk``, miss)
   * - Link, after
     - 689
     - 867
     - 1
     - 181.7 (``dsp_clk``)
   * - Combiner, before
     - 2,484
     - 2,613
     - 5
     - 177.5
   * - Combiner, after
     - 2,267
     - 2,613
     - 6
     - 174.5

Before the change the link's worst path ran 7.09 ns through 16 levels from
the synchronized read pointer through the room check into the word index.
It now runs 5.50 ns from the one-hot index through the multiplexer into the
FIFO's memory. The combiner's saving is the phasor table, whose 24
distributed RAMs and read multiplexers became one EBR. The table is read
with the token as it enters stage 0, so the index is at the EBR output in
the cycle the old combinational read gave it. Over four beams the two
changes save about 1,200 LUT positions for four EBR.

Floors in consecutive cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floor pipeline had no bypass at first. When two floors of one page and
sequence came in consecutive cycles, the second one read the sum before the
first had been written, and the first floor was lost. The pilot transform
sends the three floors of a sequence one pilot apart, so it never triggered
this, but the ports allow any order. ``test_floors_back_to_back`` in
``tests/unit/test_combiner.py`` sends the floors of each sequence one cycle
apart. On the earlier RTL it failed on every descriptor, for example
``floor 5623644463 for 8552235512`` (hardware, then model), which is two of the
three pilots' floors. With the bypass it passes, and
``PYTHONPATH=model python3 -m pytest -q tests/unit/test_combiner.py`` passes
21 of 21 tests.

The bypass costs one 2-to-1 multiplexer per bit of the 48-bit read register
and a 4-bit address compare. Before the change the read register took the RAM
output directly and the known bit reached it through the flip-flops'
synchronous reset, which needed no LUT (as the synthesis netlists show). The figures below
come from ``make ooc-combiner OOC_SEED=<seed>`` (``synth_ecp5 -nowidelut``,
``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context``,
``clk`` at 163.84 MHz), run once on the earlier RTL and once on the current one.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``TRELLIS_COMB``
     - Flip-flops
     - Fmax, seeds 1, 2 and 3 (MHz)
   * - Without the bypass
     - 2,267
     - 2,613
     - 172.6, 159.7 and 171.8
   * - With the bypass
     - 2,312
     - 2,613
     - 161.1, 171.7 and 171.0

The bypass adds 45 LUT positions and no flip-flops or carry cells. Fmax
moves with the seed as much as with the change. No slowest path of the six
runs goes through the floor logic. They run from ``metric`` or
``best_metric`` to ``best_hypothesis`` (5.8 to 6.2 ns) or from the input buffer's EBR to
``read_data_q`` (5.9 and 6.3 ns, most of it the EBR clock-to-output time).
Seed 2 without the bypass (159.7 MHz) and seed 1 with it (161.1 MHz) miss
the raised 163.84 MHz target of the run, but both stay above the
122.88 MHz of ``dsp_clk``.

Resources and timing
--------------------

The figures below come from ``make ooc-combiner`` and ``make
ooc-descriptor_link`` with ``OOC_SEED=1`` and ``OOC_SEED=2``, with ``clk`` and
``dsp_clk`` at 163.84 MHz and the link's ``loop_clk`` at 102.4 MHz. The
combiner was run on commit 456e6c5 (before its reset copies) and on commit
743f2c7, and the link on 456e6c5 and 556e735.

.. list-table::
   :header-rows: 1

   * - Unit and commit
     - ``TRELLIS_COMB``
     - Flip-flops
     - DP16KD
     - MULT18X18D
     - Fmax, seed 1 (MHz)
     - Fmax, seed 2 (MHz)
   * - Combiner, 456e6c5
     - 2,317
     - 2,613
     - 6
     - 5
     - 172.3
     - 172.2
   * - Combiner, 743f2c7
     - 2,261
     - 2,754
     - 6
     - 5
     - 177.2
     - 173.5
   * - Link, 456e6c5
     - 675
     - 867
     - 1
     - 0
     - 174.7 (``dsp_clk``), 149.1 (``loop_clk``)
     - 166.6 (``dsp_clk``), 156.3 (``loop_clk``)
   * - Link, 556e735
     - 686
     - 907
     - 1
     - 0
     - 216.7 (``dsp_clk``), 146.3 (``loop_clk``)
     - 222.7 (``dsp_clk``), 137.3 (``loop_clk``)

The third input page and the holding register for a close were placed and
routed the same way (``make ooc-combiner``, ``OOC_SEED`` 1 and 2), on commit
7400e19 with two pages and on commit 95aa06c with three.

.. list-table::
   :header-rows: 1

   * - Commit
     - ``TRELLIS_COMB``
     - Flip-flops
     - DP16KD
     - Fmax, seed 1 (MHz)
     - Fmax, seed 2 (MHz)
   * - 7400e19, two pages
     - 2,761
     - 2,754
     - 6
     - 181.8
     - 170.2
   * - 95aa06c, three pages
     - 3,092
     - 2,958
     - 8
     - 174.1
     - 180.5

The 331 LUT positions go mostly to the floor RAM, which doubled to 32 entries,
and to the six-way choice of the buffer's EBR output. The holding register
takes 204 flip-flops, most of them the waiting bundle. The slowest path is
``sine_table`` into ``cosine_value`` (5.54 to 5.88 ns) on three runs, and
``floor_address_1`` into ``floor_previous`` (5.50 ns) on 7400e19, seed 1.

Every output of the combiner comes from a flip-flop, and so does every
output of the link except ``received_valid`` (see the link's reset above).
The EBRs of the input buffer and the phasor table's EBR are read
through their output registers. The quarter-wave table is read without one, and its output goes
straight into the fabric register of stage 3. That path sets the combiner's
Fmax on both seeds (``sine_table`` into ``cosine_value``, 5.64 and 5.76 ns,
of which 4.26 ns is the EBR's clock-to-output time).

Four paths were fixed on the way, after the input buffer had its output
registers:

* The floor read ran from ``sequence_index`` through the floor RAM and the
  known bit into ``record_floor`` (6.67 ns, 150.0 MHz on seed 2). The RAM
  output and the known bit are now read into registers, as described under
  Floor sums.
* The comparison of each metric with the best one ran into the enables of
  the 59 best-hypothesis flip-flops (6.62 ns, 151.1 MHz on seed 2). It is now
  registered (``better``), and the best hypothesis takes the metric a cycle
  later. This is exact because metrics come at most every other cycle, and
  ``metric`` and ``metric_token`` keep their values for the cycle after
  ``metric_valid``.
* The record fields were enabled by ``!record_full || descriptor_ready``,
  which left 0.18 ns on seed 1 (5.92 ns). They now wait for ``record_full``
  to fall, which costs at most one cycle wherever the search waits for a
  record to leave.
* The descriptor's 729 bits pull their flip-flops towards the link. While
  the record shared the search's bundle register, the search took its
  settings from there (``bundle`` into ``offset_index``, 6.55 ns, 152.7 MHz
  on seed 1). The record now has a bundle register of its own
  (``record_bundle``, 175 flip-flops), written with its other fields, and the
  slot's last hypothesis index is registered at the close.

We also placed and routed one side's pilot transform, flag merge, both
combiners and both links together out of context (the same synthesis and
nextpnr options, seed 1, ``dsp_clk`` at 163.84 MHz). That stand-in top is
cut from the receiver side's own text and is not kept in the repository.

.. list-table::
   :header-rows: 1

   * - Commit
     - ``dsp_clk`` Fmax (MHz)
     - Worst path
   * - 456e6c5
     - 137.0
     - ``metric`` into ``best_hypothesis``, 7.30 ns
   * - 014aade
     - 116.2
     - ``bundle`` into the phasor table builder's ``operand`` enable, 8.60 ns
   * - 743f2c7
     - 139.2
     - ``bundle`` into ``operand`` enable, 7.18 ns (6.07 ns routing)

The stand-in stays above the 122.88 MHz of ``dsp_clk`` but misses the raised
target. Its remaining worst path runs from the search's bundle register
through the eight-bin flag into the table builder's state logic.

In the link the word register and the registered room flag moved the worst
``dsp_clk`` path into the FIFO, from the synchronized read pointer through
the full flag into the memory's write enable (4.61 ns on seed 1). In
``loop_clk`` the FIFO's memory is read without its output register, and its
output drives the receiver's word handling in the same cycle (7.28 ns on seed
2 against 9.77 ns at 102.4 MHz).

The multipliers run with their input and output registers inside the DSP
block (``combiner_multiplier``), which keeps the routes to and from the
multiplier columns out of the multiply's cycle. Without them one of three
seeds missed 165 MHz on a multiplier path (160.1 MHz).

The requirements estimate 2,200 LUTs, 8 EBR and 4 multipliers per beam. We
use a fifth multiplier for ``|C|**2`` because the eight real products of the
two rotations fill four multipliers at two cycles per hypothesis, and a
3-multiplier rotation would need 19-bit operands. The four beams therefore
use 20 multipliers against 16 planned. With the third input page a beam uses
the estimate's 8 EBR.
