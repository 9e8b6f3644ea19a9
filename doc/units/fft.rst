FFT core
========

``fft1024`` (``rtl/dsp``) is a streaming 1,024-point FFT for one complex
sample per ``dsp_clk``. It is a radix-2\ :sup:`2` single-path delay feedback
(SDF) pipeline with decimation in frequency, so it takes samples in natural
order and puts bins out in bit-reversed order. The demodulator runs it forward
and the pilot transform runs it inverse, each with its own scaling schedule.
The model ``cetara.fft`` (``fft1024``, and ``fft1024_bit_reversed`` for the
order in which the core sends the bins) follows it bit for bit.

The ten butterfly stages are numbered 0 to 9. Stage ``s`` combines samples
``512 >> s`` apart, and its feedback delay is that long. Stages ``2p`` and
``2p + 1`` form radix-2\ :sup:`2` pair ``p``. A twiddle multiplier follows
pairs 0 to 3, so the core has four complex multipliers and no reorder buffer.

Interface
---------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``INVERSE``
     - 0
     - 1 conjugates every twiddle and turns the rotation of odd stages to
       ``+j``, which gives the unnormalized inverse DFT
   * - ``SCHEDULE``
     - ``10'b11_1110_0000``
     - bit ``s`` makes stage ``s`` halve with rounding
   * - ``INPUT_WIDTH``
     - 18
     - width of ``in_re`` and ``in_im`` (at most 18), sign-extended inside
   * - ``TAG_WIDTH``
     - 1
     - width of the tag that travels with a frame

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``reset``
     - in
     - ``dsp_clk`` and its synchronous reset
   * - ``in_valid``
     - in
     - sample valid; must stay high for the 1,024 cycles of a frame
   * - ``in_first``
     - in
     - first sample of a frame, taken only with ``in_valid``
   * - ``in_re``, ``in_im``
     - in
     - sample, ``INPUT_WIDTH`` bits signed
   * - ``in_tag``
     - in
     - frame tag, sampled with ``in_first``
   * - ``out_valid``
     - out
     - high for the 1,024 outputs of a frame
   * - ``out_last``
     - out
     - last output of a frame
   * - ``out_index``
     - out
     - bin number ``k`` of the output (bit-reversed position)
   * - ``out_re``, ``out_im``
     - out
     - bin value, 18 bits signed
   * - ``out_tag``
     - out
     - tag of the frame, held for all of its outputs

A frame is 1,024 samples on consecutive cycles, the first with ``in_first``.
The next frame may start in the cycle after the last sample or any time later,
so frames can follow each other with no gap and the core never stalls. Inputs
outside a frame are ignored. A frame whose ``in_valid`` drops before its 1,024th
sample still comes out, with wrong values, and an ``in_first`` less than 1,024
cycles after the previous one is not allowed.

If ``in_first`` is sampled at clock edge ``n``, bin 0 of that frame leaves with
``out_valid`` at edge ``n + 1101``, and the frame's output positions ``p`` = 0
to 1,023 follow on consecutive edges with ``out_index`` = ``bitrev10(p)``. For
example the first four outputs are bins 0, 512, 256 and 768. Because the
latency is longer than one frame, the tag of a frame waits in a two-entry
queue, which is always enough for frames at least 1,024 cycles apart.

``reset`` clears the framing and the tag queue, so ``out_valid`` is low in the
cycle after it. A frame that was inside the core is lost. The delay memories
are not cleared and need not be, because every stage fills its delay before it
uses it.

The reset reaches only control state: the frame markers of every stage and
their delays, the output framing, the tag queue's two slot bits and
the read address of each RAM delay. The datapath, the operand and sum
registers, the register delays and the delays' write address (a copy of the
read address from the cycle before) are not reset, because nothing reads them
as valid until a frame marker has passed through. The core takes the reset as
its unit gives it, one registered copy of ``dsp_reset``, and does not register
it again.

Arithmetic
----------

Data between stages are 18-bit signed pairs. The rules below are the whole of
the core's arithmetic and ``cetara.fft`` applies them in the same order.

Butterflies
   Stage ``s`` works on blocks of ``2 S`` positions with ``S = 512 >> s``. In
   each block, position ``j < S`` holds ``a`` and position ``j + S`` holds
   ``c``. In odd stages, ``c`` is first turned by ``-j`` (by ``+j`` when
   ``INVERSE``) in the second half of every block of ``4 S`` positions, that is
   when bit ``log2(S) + 1`` of the position is set. The stage writes
   ``a + c`` to position ``j`` and ``a - c`` to ``j + S``.
Halving and saturation
   A stage that halves writes ``sat(rnd(a + c, 1), 18)`` and
   ``sat(rnd(a - c, 1), 18)``, any other stage ``sat(a + c, 18)`` and
   ``sat(a - c, 18)``, with ``rnd`` and ``sat`` as the hand-off conventions
   define them. The sums are formed at 20 bits, so nothing wraps before the
   saturation. A halving stage can only saturate when a part of its operand
   ``c`` is -131,072.
Twiddles
   After pair ``p`` (0 to 3) the value at position ``n`` is multiplied by
   ``W = exp(-2 pi j e / 1024)`` (``+`` when ``INVERSE``), with the exponent
   ``e = (n mod Q) f 4**p``, ``Q = 256 >> 2p`` and ``f`` = 0, 2, 1 or 3 for
   the quarter ``floor(n / Q) mod 4`` of the block of ``4 Q`` positions. The
   exponent is never above 765.
Twiddle products
   The product is exact and is rounded and saturated once per part:
   ``re = sat(rnd(x_re w_re - x_im w_im, 16), 18)`` and
   ``im = sat(rnd(x_re w_im + x_im w_re, 16), 18)``. A product of a full-scale
   value with a twiddle near 45 degrees can saturate.
Order
   After stage 9, position ``p`` holds bin ``bitrev10(p)``.

The twiddle parts are 18-bit signed with 16 fraction bits (Q2.16), so 1.0 is
65,536 and is exact. They come from one quarter-wave table
``c[i] = floor(65536 cos(2 pi i / 1024) + 0.5)`` for ``i`` = 0 to 256, which is
the cosine rounded to nearest (no entry is within 10\ :sup:`-6` of a tie). For
``e = 256 q + r``, with ``near = c[r]`` and ``far = c[256 - r]``, the cosine
and sine are ``(near, far)`` for ``q`` = 0, ``(-far, near)`` for ``q`` = 1 and
``(-near, -far)`` for ``q`` = 2, and ``W = cos - j sin`` (``cos + j sin`` when
``INVERSE``). Every table error is at most 0.5 LSB, and negation and the
inverse's conjugate are exact. The core holds these values as a full-wave
table ``F[e]`` for ``e`` = 0 to 1,023, built from ``c`` by the same rule
(``F[768 + r] = c[256 - r]`` in the fourth quadrant), so that ``cos = F[e]``
and ``-sin = F[e + 256]`` (``sin = F[e - 256]`` when ``INVERSE``), modulo
1,024. A model test checks these identities for every exponent.

Against the exact scaled DFT (``DFT / 2**h`` with ``h`` halving stages) the
error stays within a worst-case bound that the model test derives stage by
stage, as long as nothing saturates. On random full-scale 14-bit input with the
demodulator's schedule the error is 1.0 LSB rms and 3.1 LSB at most, against a
bound of 28 LSB (``model/tests/test_fft.py``). Round half up is biased by a
quarter LSB at every halving stage, and the bias collects in the bins next to
DC, so a schedule that halves late keeps it small.

Scaling schedules
-----------------

The demodulator uses ``10'b11_1110_0000``, so the core gives ``DFT / 32`` and
halves only in the last five stages, which the demodulator section explains.
The pilot transform uses ``10'b00_1100_0000`` for ``IDFT / 4``. A schedule
decides the headroom: after ``s`` stages with ``h`` of them halving, a sample
can have grown by ``2**(s - h)`` and by up to ``sqrt(2)`` per twiddle, and
anything over 131,071 saturates.

Pipeline
--------

Each butterfly keeps a position counter, which ``in_first`` clears. It is
only as wide as the stage needs (``log2(S) + 1`` bits, one more when the stage
rotates), and its increment is plain logic, because a short carry chain costs
more LUT positions than it saves. The input goes through two registers. In the
first the rotation swaps the parts. A part that the rotation can negate gets
its sum and difference operands there, each with the complement already taken
where that adder subtracts, so no adder has an XOR in front of its chain. In
the second register the carries are set. Where the rotation negates a part of
a halving stage, the rounded sum ``d - v + R`` (``R`` is 1 when halving) is
formed as ``d + (~v + R) + 1``, which is the one place where an operand needs
an adder of its own. Everywhere else ``R`` rides in as the carry of the sum.

The feedback loop is one cycle of adder and input select into the delay. A
halving stage, and every stage with a span of 16 or less, stores the
difference ``a - c`` whole, as 19 bits a part, and rounds and saturates it
only when it leaves. The other stages saturate the difference before it is
stored, because a 19-bit difference would not fit their EBR. The sum operand is cleared while
the stage fills, so in those cycles the sum adder gives ``d + R``, and the
output register's halving and saturation turn the stored difference into
``sat(rnd(a - c, 1), 18)``. Every stage thus sends its output through the
same adder and saturation, with no pass-through multiplexer. The sum takes one
register and the saturated output another, so a stage adds ``S + 4`` cycles.

The twiddle stage derives the exponent from its own position counter and
reads both parts of ``W`` on the two ports of the full-wave table, the second
address being the first with its top two bits incremented (decremented when
``INVERSE``). The table output goes through one fabric register. The four products use MULT18X18D with input and output registers,
the sums and the rounding take one register each, and the stage adds 9 cycles.
The latency is thus 1 (input) + 1,023 + 10 x 4 + 4 x 9 + 1 (output) = 1,101
cycles.

.. list-table::
   :header-rows: 1

   * - Stage span ``S``
     - Feedback delay
   * - 512 to 16
     - one EBR as 512 x 36, with fabric registers before and after it
   * - 8, 4, 2, 1
     - registers
   * - extra bits of a whole difference
     - registers up to a span of 16, another EBR above it

The EBRs are DP16KD instances wired as yosys maps a pseudo-dual-port RAM
(write on port A, read on port B, output register on). We instantiate them
because inferred EBRs come without the output register, and their 4.3 ns
clock-to-output left the next register short of time at 165 MHz. The
delays of 32 and 16 moved from distributed RAM into EBRs because a
distributed RAM takes six LUT positions for four bits, and half the EBRs of
the device are free. An EBR delay reads one address ahead of the write, and
its write address is the read address of the cycle before, so one counter
serves both. The two extra bits of a whole difference go through a delay of
their own, which for stage 5 (span 16) takes 32 flip-flops next to the EBR.
The core thus keeps its 10 EBRs for both schedules of the design. Only a
schedule that halves in stages 0 to 4 would take more. Each twiddle stage has its own table, one DP16KD read on
both ports (1,024 x 18, output registers on, contents in ``INITVAL``).
``rtl/dsp/fft_cosine_rom.sv`` is generated by
``PYTHONPATH=model python3 -m cetara.fft rtl/dsp/fft_cosine_rom.sv``, and a
model test checks that it is current. ``tb/sim_models/DP16KD.sv`` is the
simulation model, and its ``blackbox`` attribute lets ``read_slang`` take it
as the declaration of the primitive.

Resources and timing
--------------------

``make fft-ooc`` synthesizes the core alone (forward, default schedule)
and places and routes it out of context with ``nextpnr-ecp5 --85k --package
CABGA756 --speed 8 --freq 165 --seed 1``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``make fft-ooc``
   * - DP16KD
     - 5 (four delays, one table)
   * - MULT18X18D
     - 16
   * - LUT4 and carry cells (``TRELLIS_COMB``)
     - 4,976
   * - Distributed RAM (``TRELLIS_RAMW``)
     - 27
   * - Flip-flops
     - 4,874
   * - Fmax (``dsp_clk`` is 122.88 MHz)
     - 179.2 MHz

The table above is the run before the full-wave tables, the EBR delays and
the pass-through change. The core was then run again alone, synthesized as in
``make ooc-fft1024`` (``synth_ecp5 -nowidelut``) and placed and routed with
``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer
static --seed 1`` and ``clk`` at 163.84 MHz, on the old and the new RTL:

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - LUT positions (``TRELLIS_COMB``)
     - 4,856
     - 4,434
   * - LUT4, CCU2C, distributed RAM (synthesis)
     - 2,428, 935, 27
     - 2,194, 919, 0
   * - Flip-flops
     - 4,874
     - 5,026
   * - DP16KD
     - 5
     - 10
   * - MULT18X18D
     - 16
     - 16
   * - Fmax
     - 170.2 MHz
     - 189.9 MHz

The design has four cores, so the change saves about 1,700 LUT positions and
costs 20 EBR. The path that now sets Fmax runs through a twiddle stage's
rounding (``total_im`` to ``out_im``, 5.27 ns). Before the change it ran from
the table's output through the negation of ``near`` or ``far`` into the
twiddle register. The core takes most of the
demodulator's LUTs, which are over the plan's estimate (see the known issues).
How the timing was closed is recorded in ``runs/fft_timing.rst``.

The whole receiver was too full to route, so the core was cut down again.
Before the change a halving stage rounded its difference ahead of the store,
which took two operand adders a part in rotating stages and one in the others,
a saturation in the feedback loop and a pass-through multiplexer. Storing the
difference whole removes all three (see Pipeline). Most of the rest comes
from the adders themselves, because every carry chain costs two extra CCU2C in
packing (the carry feed cells of the report): the XOR in front of the rotating
stages' adders moved into the operand registers, the position counters became
only as wide as each stage needs, with their increment as plain logic, every
EBR delay runs on one address counter instead of two, and the twiddle sums are
36 bits instead of 37. Stages 5, 8 and 9 of the pilot transform's schedule
store whole differences too, because their extra bits fit in registers. The table
gives ``make ooc-fft1024`` (forward, default schedule, seed 1, ``clk`` at
163.84 MHz) on the RTL before and after the change.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - LUT positions (``TRELLIS_COMB``)
     - 4,434
     - 3,250
   * - LUT4, CCU2C, carry feed cells
     - 2,194, 919, 402
     - 1,596, 690, 274
   * - Distributed RAM (``TRELLIS_RAMW``)
     - 0
     - 0
   * - Flip-flops
     - 5,026
     - 4,933
   * - DP16KD
     - 10
     - 10
   * - MULT18X18D
     - 16
     - 16
   * - Fmax
     - 200.8 MHz
     - 232.9 MHz

The core saves 1,184 LUT positions with the demodulator's schedule. The
pilot transform's core saves a similar amount, which its section gives with
the unit. The path that now sets Fmax runs from a twiddle stage's position
counter into its exponent register (4.29 ns). The latency and every output
are unchanged, and the committed testbenches of the core, the demodulator and
the pilot transform pass unchanged.

Taking the reset off the delays' write addresses cut the core's reset loads
from 142 to 103 (97 flip-flops and 6 LUTs) and left the LUT and flip-flop
counts as they were. ``make ooc-fft1024`` gave 232.9 and 233.6 MHz on seeds 1 and 2 at
commit 456e6c5, and 235.7 and 232.3 MHz at 387e2e5, with 3,250 LUT
positions, 4,933 flip-flops, 10 DP16KD and 16 MULT18X18D in both. The worst
path runs from a butterfly's difference operand through its adder into the
EBR delay's write register (4.24 and 4.31 ns).

Verification
------------

``model/tests/test_fft.py`` (``make pytest``) compares the model with
``numpy.fft`` within the derived error bound for both directions and three
schedules, and checks bin order, saturation, the twiddle table, batches, the
generated table file and the speed (well under 5 ms a transform). The RTL was
compared with the model bit for bit in a quick bench outside the repository,
with Icarus and Verilator: eight frames per run, back to back and with gaps
of 1 to 2,000 cycles, random, small, tone and extreme values, and the tags.
It ran the default schedule, ``INVERSE`` with ``INPUT_WIDTH`` = 15 and
``SCHEDULE`` = ``10'b00_1100_0000`` or ``10'b11_0000_0000``, no halving,
every stage halving and every odd stage halving, and a reset in the middle of
a frame, after which the following frames and their tags came out right. All
frames matched, and the bench failed when its model was given another
schedule. That bench is not part of the repository. The committed unit
testbench, ``tests/unit/test_fft.py`` (``make unit-dsp``), runs the core in
Verilator against the model bit for bit in the design's schedules and
others, checks that its own log checks reject bad logs, and plants faults in
copies of the core (``make unit-dsp-faults``).
