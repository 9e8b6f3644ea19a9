Verification against the model
==============================

The RTL must match the bit-exact model frame for frame. We cannot write the
expected frames before the RTL runs, because the slot anchor depends on where
the slot timer's boundary falls between capture samples, and a shift of one
sample moves every FFT window and changes every LLR. The top-level check
therefore runs in two passes.

#. The testbench plays a scenario's sample streams into both transceiver
   ports, issues its register writes, and records every Ethernet frame that
   leaves the RGMII port.
#. The model reads the recorded frames, takes each beam's slot anchors from
   the summary frames, computes the frames it expects from the samples at
   those anchors, and compares them bit for bit.

Both passes are driven by one scenario file, and the model writes the
testbench's input files from it::

   PYTHONPATH=model python3 -m cetara.stimulus write tests/cases/two_pass_basic.json build/top/two_pass_basic
   PYTHONPATH=model python3 -m cetara.stimulus check tests/cases/two_pass_basic.json build/top/two_pass_basic/frames.hex

The check prints one line per problem and ends with ``N frames checked,
M problems``. It exits with 1 when there is any problem, including a frame
that does not parse, a bad FCS, wrong addresses, non-zero padding or a file
line that is not hex.

What the second pass checks
---------------------------

For every beam, the summary frames give the slot count, anchor and slot flags
of each slot the RTL processed. The model then runs its receiver over those
slots in slot-count order, keeping NCO, grid SRAM and parameter state across
slots as the hardware does, and checks the following.

* Each beam's recorded frames, up to and including a slot's summary, equal the
  model's candidate frames of that slot in sequence order followed by its
  summary frame.
* Every slot of the scenario has a summary frame on every beam, except the
  slots that overlap an outage of the beam's transceiver and the slot after
  each of them, which relock may take.
* Consecutive anchors of a beam are as far apart as the stream's slot
  boundaries, to less than two samples: one because a boundary falls between
  two samples, and one for the tag's synchronizer.
* The mixer runs on every sample up to the next slot's first sample, so a
  slot followed by the next one in the same lock period is mixed up to that
  slot's anchor, which keeps the NCO of both in step.
* A slot whose anchor falls before the start of a declared outage and ends
  after it is ended at the outage's first sample. The model expects the
  lock-lost flag there, the cut-short flag as well when fewer than 15,324 of
  the slot's samples came before the outage (a window is missing), and the
  resumed flag on the next slot.
  A slot that the next slot's first sample ends before the outage (after a
  realigning strobe) is not cut by it.
* A slot that the slot timer ends early to realign (``realign``) is flagged
  cut short, without the lock-lost flag, and the NCO runs on into the next
  slot, which is not flagged resumed. The boundaries after it move as the
  strobe did, so the next slot starts that many nanoseconds after the
  realigned slot's boundary and the count runs one slot ahead of the
  streams from then on.
* After a core PLL lock loss (``restart_slot``) the receiver starts again
  with an empty grid SRAM and a slot count that starts at 0. A summary whose
  anchor lies after the boundary of that slot belongs to the new run. The
  model places the new run's first slot at the boundary nearest its anchor,
  and runs a fresh receiver with the set in force there and the slot offset
  that keeps the terminals' slot numbers, so a wrong offset written by the
  payload computer shows in every frame. No slot from the restart on is
  required.

The dropped-frames field of a summary depends on Ethernet timing that the
model does not follow, so the model takes that field from the recorded
summary. A slot with a non-zero dropped count may miss that many of its
candidate frames, and the frames that were sent must still match in order.
The strobe-fault flag is also taken from the recorded summary.

Scenario files
--------------

Scenarios are JSON files in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
   * - ``slots``
     - Number of slots in the streams
   * - ``first_slot_count``
     - Receiver slot count of the first slot (default 0)
   * - ``seed``
     - Seed of the noise and of payload bits that are not given
   * - ``noise_rms``
     - Complex noise rms in LSB (default 24)
   * - ``lead``
     - Samples ahead of the first slot boundary (default 64)
   * - ``destination``, ``source``
     - MAC addresses that the frames must carry
   * - ``transceivers``
     - Two entries, A then B, each with ``beams`` (two entries, each with a
       list of ``links``), ``sample_rate_ppm`` (channel, default 0),
       ``clock_ppm`` (transceiver clock against the reference),
       ``clock_drift`` (change of that offset in ppm per ms from the first
       slot boundary) and ``outages`` (``[first, last]`` sample pairs in
       which the transceiver has lost lock)
   * - ``parameters``
     - Parameter sets, each with the effective ``slot``, ``slot_offset`` and
       per-beam field changes (names as in ``BeamParams``)
   * - ``restart_slot``
     - Slot in which the core PLL loses lock, if any
   * - ``realign``
     - ``slot`` that the slot timer ends early and ``delay_ns``, its length,
       which is how late the strobe comes from then on (cannot be combined
       with ``restart_slot``)

A link takes the fields of ``cetara.channel.Link``: ``sequence``, ``slot``
(index within the streams), ``snr_db``, ``delay``, ``offset``, ``drift``,
``phase`` and optionally ``slot_number``, ``amplitude`` and ``bits``. The
terminal slot number defaults to the slot count plus the slot offset in force
at that slot.

File formats
------------

All files are plain text with one item per line.

.. list-table::
   :header-rows: 1

   * - File
     - Written by
     - Line format
   * - ``transceiver_a.hex``, ``transceiver_b.hex``
     - model
     - ``beam I Q``: the beam number (0 to 3) as one hex digit, I and Q as
       three hex digits in two's complement. Beams alternate, the
       transceiver's first beam first, so line ``2n + k`` is sample ``n`` of
       its beam ``k``
   * - ``registers.hex``
     - model
     - ``address data``: a 3-digit word address and 8-digit data word, both
       hex, to be written through the SPI port in file order before slot
       ``first_slot_count`` starts. A scenario holds at most four parameter
       sets, the depth of the set queue
   * - ``timing.txt``
     - model
     - ``key value``: ``samples`` (per beam), ``first_boundary`` (sample index
       of the boundary of slot ``first_slot_count``), ``slots``,
       ``first_slot_count``, ``destination``, ``source``, and
       ``outage_<side><n> first last`` per outage
   * - ``frames.hex``
     - testbench
     - One frame per line, from destination address to FCS, as hex bytes
       with or without spaces. Text after ``#`` is ignored

Sample index ``n`` counts a beam's samples from the first line of its file,
and it is the index that the summary frame's anchor field must carry. The
testbench must place the slot strobe so that the slot timer's boundary for
slot ``first_slot_count`` falls on sample ``first_boundary``, give or take the
synchronizer's sample. The later boundaries follow the reference, 0.5 ms
apart, while the samples follow the transceiver's clock, so boundary ``k``
lies ``15,360 k (1 + clock_ppm 1e-6)`` samples after the first, plus what the
drift adds (``cetara.channel.boundary_positions``). For example, at +65 ppm
slot 1 starts at 15,424.998 and slot 2 at 30,785.997 with a lead of 64. Each
terminal's slot starts at its boundary, with the fraction of a sample added
to its delay.

Example
-------

``tests/cases/two_pass_basic.json`` runs four slots from slot count 100 with
slot offset 7000. Beam 0 carries sequences 0 and 7 in slot 101, beam 1
carries sequence 3 in slot 102, beam 2 carries all eight sequences in
slot 103, and beam 3 has noise only and is disabled from slot 102. Beam 1's
threshold rises to 5120 from slot 102. ``tests/cases/two_pass_lock_loss.json``
cuts transceiver A short inside symbol 12 of slot 9 and keeps it unlocked
across the next boundary, so the RTL must report slot 9 cut short on beams 0
and 1, skip slot 10 and resume at slot 11 or 12.

Top-level testbench
-------------------

The testbench (``tb/top/tb_top.sv``) puts ``cetara_top`` on a model of its
board and runs under Verilator. Every device around the receiver is a
behavioural model written from this specification, and
``scripts/run_top.py`` drives a run from a scenario file, checks what the
testbench recorded, and hands the frames to the model for the second pass.

.. list-table::
   :header-rows: 1

   * - Model
     - File
     - What it does and checks
   * - Transceiver
     - ``xcvr_model.sv``
     - Plays its stream file on 12 data pairs, the frame pair and its own
       61.44 MHz clock. Settable clock offset (ppm), drift (ppm per ms),
       clock edge position (edge- or centre-aligned) and a skew per pair.
       Sends the training pattern between the TRAINING_ON and TRAINING_OFF
       words of its SPI port, breaks the frame or stops its clock over an
       outage, and keeps the pin history that the anchor probe reads
   * - Oscillator
     - ``oscillator_model.sv``
     - 30.72 MHz reference and a slot strobe every 15,360 reference cycles,
       with missing or displaced strobes on command, or every strobe from a
       given one on late by a time in ns
   * - Grid SRAM, twice
     - ``sram_model.sv``
     - 512K x 36 pipelined no-bus-latency part with the figures of the
       timing budget (166 MHz grade). Checks setup and hold at its pins, an
       idle cycle at every change of direction, and both sides driving DQ.
       Flips chosen bits of a stored word, at once or when the word is next
       written
   * - PHY
     - ``phy_model.sv``
     - RGMII in internal-delay mode. Checks preamble, SFD, FCS, TX_ER and the
       inter-frame gap of every frame and writes it to ``frames_raw.hex`` with
       its start and end time. A frame that ends while the testbench resets
       the transmit side is noted as cut instead of failed. Sends frames to
       the receive side, shows the link in band (it can be taken down), and
       answers MDIO (Clause 22)
   * - Payload computer
     - ``payload_model.sv``
     - SPI master of the register port, mode 0 at 15 MHz. Checks that MISO
       changes 13.5 to 30.5 ns after the rising SCLK edge, which covers the
       window of the Receiver interface (SPI register port) less the pad and
       routing delays that the simulation does not model

The transceiver model answers 24-bit words (read bit, 7-bit register
address, 16 data bits). Its register 0x10 bit 0 switches the training pattern
on, so the testbench programs TRAINING_ON as 0x0010_0001, TRAINING_OFF as
0x0010_0000 and a word length of 24. Registers 0x11 and 0x12 hold the
pattern's I and Q (0xAAA and 0x555, the receiver's default
TRAINING_PATTERN), and register 0 reads 0x0C5A.

Simulation has no clock insertion and no board, so the models stand in for
them. The transceiver's clock edge comes 2.0 ns after its data edge
(6.07 ns for a centre-aligned clock). The PHY launches each receive nibble
at the RXC edge before the one that takes it, so the receiver's input delay
(2 ns) leaves it centred. The SRAM sees the FPGA's outputs half an
``sram_clk`` period (3.26 ns) late, close to the budget's output delay and
flight, and its data come back 1.4 ns later. These delays are chosen so that
they add few simulation steps.

Anchors
~~~~~~~

The receiver reports each slot's anchor as its capture sample index, which
restarts whenever a capture leaves reset. The model needs the index of the
slot's first sample in the stream file. The testbench therefore watches the
tag writes of each capture FIFO (``tb_probes.sv``, paths in
``tb_probe_paths.svh``). At the tag of a beam-0 first sample it finds the
written sample among the beam-0 samples that its transceiver model had at
the pins in the last eight cycles, and at the tag of the beam-1 first sample
it checks that both carry the same anchor. Outside its stream a transceiver
sends noise, so neighbouring samples differ. ``anchors.txt`` gets one line
per slot and side with the slot count, tagged anchor, lost-words bit, stream
sample number, file index, pin time, tag time and the latency in capture
cycles.

``run_top.py`` checks that every summary carries the tagged anchor of its
slot, and that the first sample was at the pins no earlier than the slot's
strobe plus ``2 x SAMPLE_OFFSET`` capture cycles and no later than three
capture cycles and nine ``dsp_clk`` cycles after that, with 5 ns either side
for the model's clock shift and the input delays. The window is the
interface's write window less the pin latency, plus up to eight ``dsp_clk``
cycles from the strobe pin to the timer's boundary. It then writes
``frames.hex`` for the model with each summary's anchor field replaced by the
file index and the FCS recomputed, so the model's check sees the index that
its stream files use. The frames as sent stay in ``frames_raw.hex``.

A run
~~~~~

``run_top.py`` calls ``cetara.stimulus write`` and then writes ``tb.cfg``
(settings, parameter sets, planted faults and timed events) for the
testbench, which goes through these steps.

#. The testbench polls ID until the register port answers and checks
   VERSION.
#. It holds both captures and the datapath in soft reset and sets
   STROBE_CONTROL to 1 before the first strobe. It checks that the
   register-block reset left IRQ_STATUS bit 5 set, IRQ_ENABLE at 0x20 and
   IRQ_N low, and programs the training words, word length and SAMPLE_OFFSET
   of both transceivers. It then releases the captures, so their first
   training already uses the right words, and enables all six interrupt bits.
#. It waits for STATUS bit 6, restores STROBE_CONTROL (3 unless the scenario
   sets it), and reads SLOT_COUNT well inside a slot, which ties slot counts
   to strobes. It places each stream so that sample ``first_boundary`` is at
   the pins ``2 x SAMPLE_OFFSET`` capture cycles after the strobe of slot
   ``first_slot_count``, and waits for both transceivers, the link and the
   PLLs.
#. It clears the strobe, lock-loss and interrupt records of the bring-up,
   IRQ bit 5 included, and releases the datapath 100 us plus the larger
   SAMPLE_OFFSET into the slot before the first. That is after the tag of the
   slot before, so the first slot the receiver processes is
   ``first_slot_count`` and is flagged resumed, as the model expects. The
   Ethernet registers and an MDIO read of the PHY identifier follow.
#. Each parameter set is committed 20 us after the boundary two slots before
   it takes effect, or at once if that has passed.
#. Events run at their slot and sample. The run ends when every beam has
   sent the summary of the last slot, or at that slot's deadline.

The transceivers lock about 0.74 ms after power-up and the timer aligns at
the first strobe (32.6 us), so ``first_slot_count`` can be 3. A scenario with
skewed pairs that needs a second training attempt uses 4. The testbench fails
when the slot has started before the streams could be placed.

The checks of a run are:

* the testbench ends with ``TB DONE errors 0`` and no model reported an
  error,
* every frame parses, has a good FCS, our addresses and EtherType, and zero
  padding,
* per beam, slot counts rise, candidates of a slot come in sequence order
  with the slot's terminal slot number, and the summary closes the slot,
* every frame's last byte leaves before its slot's end plus 2 ms, timed at
  the PHY's pins against the strobe,
* the anchors as above, and the resumed flag on the first slot after a
  break,
* the stream position of every tagged sample of the scenario's slots, which
  must lie within two samples of the model's slot boundary moved by the
  sample's pin time after the boundary less ``2 x SAMPLE_OFFSET`` capture
  cycles. The model has no SAMPLE_OFFSET of its own, so this is the check
  that the testbench plays the streams SAMPLE_OFFSET samples late, as the
  interface defines the setting,
* every beam reports every slot of the scenario, except slots that the
  scenario allows to be absent,
* register values that the scenario expects, read at the end of the run,
  and the timed register checks of its events, each of which must have run,
* IRQ_N high from the second ``dsp_clk`` cycle of every register-block reset
  and low from the fourth cycle after it while IRQ_STATUS bit 5 is set and
  enabled, IRQ_N equal to the OR of the enabled IRQ_STATUS bits at the end,
  and bit 5 and its enable as the last register-block reset and the
  testbench's writes since then leave them, after power-up, after the
  bring-up and at the end,
* exactly the number of frames cut by a transmit reset that the scenario
  expects, and missing elements in every summary with candidates of the
  slots that the scenario names after a grid SRAM reset,
* with ``detected``, a candidate frame for every link of the scenario's
  slots and none for a sequence without a link. Its delay must be within
  half a sample of the link's delay less the tag's distance from the model's
  boundary (clipped to the field), and its offset bin times OFFSET_STEP plus
  its residual within 250 Hz of the link's offset less the beam's Doppler
  frequency at the slot's first sample,
* the model's second pass on every frame of the scenario's slots.

Frames and tags of slots outside the scenario (the filler before and after
the streams) go through every check but the stream positions, the detections
and the model's second pass. When a capture tagged a slot whose summary did
not arrive, the model still runs through that slot to keep its NCO and grid
SRAM in step, and ``run_top.py`` compares the other slots
one by one with the model's matching rule instead of calling
``cetara.stimulus check``. It does the same when two consecutive slots of a
side are not exactly 15,360 samples apart. The mixer's NCO runs on through
every sample up to the next slot's first sample, so the slot-by-slot pass
mixes those samples too, while ``cetara.stimulus check`` gives every slot
15,360 samples. With a Doppler frequency in force the two differ by a
sample's worth of phase (``clock_stop`` shows it on beam 0).

Retraining can take 0.7 ms from the end of a frame or clock outage (25 us
to start, at most 39,500 capture cycles and the two SPI words), so after a
lock loss late in a slot the capture is still down at the second boundary
too. The model's own check excuses only the first, and ``run_top.py``
drops its missing summary of a slot that starts within 0.7 ms of such an
outage's end when the scenario allows that slot to be absent.

The run also reports the LLR rate on the wire (candidate frames of the
scenario's slots times 6,336 bits, over their duration), the worst latency
from a slot's end to the last byte of its frames, and three occupancies over
the slots that follow the scenario's slots: the share of ``loop_clk`` cycles
in which a beam's equalizer holds a candidate's descriptor at its input
(from the start of the candidate to the last byte of its record, waits for
the shared estimate engine and the framer included), the share in which a
side's estimate engine runs a job, and the pilot transform's IFFT frames
times 1,024 over the ``dsp_clk`` cycles.

Scenario keys for the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scenario files of the top level are in ``tests/cases/top``. The model
ignores their ``tb`` object, which holds the testbench's own settings.

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
   * - ``suite``
     - ``ci`` (default) or ``full``
   * - ``load``
     - Adds all eight sequences to every beam in each slot (or in the
       ``slots`` listed), spread over delay, offset bins and drift steps,
       at ``snr_db`` and up to 2 dB more
   * - ``transceivers``
     - Per transceiver: ``clock_shift`` (ns from data edge to clock edge,
       default 2.0), ``skew`` (13 values in ns, pair 12 is the frame),
       and ``outage_kind`` (``frame``, ``clock``, or ``none`` for a cut that
       a reset makes) per declared outage. The clock offset and its drift are
       the scenario's ``clock_ppm`` and ``clock_drift``
   * - ``sample_offset``, ``strobe_control``
     - SAMPLE_OFFSET of A and B, STROBE_CONTROL after the bring-up
   * - ``strobes``
     - ``slot`` and ``shift`` in reference cycles, 0 for a missing strobe
   * - ``sram_faults``
     - ``slot``, ``beam``, ``symbol``, ``subcarrier`` and either ``bits``
       (flipped) or ``lap`` (the word turned into a valid word of the other
       lap)
   * - ``sram_bit_sweep``
     - One single flip per bit from ``first_bit`` to ``last_bit`` on the
       candidate elements of ``sequence``, bit ``k`` in data symbol
       ``k mod 11`` and subcarrier ``72 sequence + (7 k mod 72)``
   * - ``events``
     - ``slot``, ``sample`` and ``command``: ``reset <bits> <ns>``,
       ``gap <bytes>``, ``link <0|1>``, ``phy_send <good> <bad>``,
       ``sram_flip <side> <address> <mask>``, ``write <address> <data>``,
       ``read <address>``, ``check <address> <mask> <value>`` (a read
       that fails the run unless it matches under the mask, all hex) or
       ``core_unlock <ns> <slot>`` (the reference stops for that long, and
       the receiver is set up again to resume at that slot)
   * - ``register_checks``, ``registers_only``
     - Writes and masked reads made as soon as the register port answers,
       and a run that stops after them. An item is ``["write", address,
       data]`` with an optional repeat count, ``["read", address, value,
       mask]`` or ``["sram_loop", side, ns]``, which sets the delay from
       that side's SRAM clock output to its feedback input (one ``sram_clk``
       period unless set)
   * - ``expect``
     - ``absent_slots`` per side (allowed to be missing),
       ``unchecked_slots`` (left out of the second pass) and
       ``unprocessed_slots`` (the receiver drops them whole), each a list for
       both sides or an object per side, ``registers`` (name: mask and value,
       hex), ``missing_elements`` per side (slots whose summaries must count
       missing elements), ``cut_frames`` (frames cut by a transmit reset,
       0 unless given), ``complete_slots`` (summarised on both beams of the
       side, not cut short, with candidate frames none of which has an
       erased element, and no missing element), ``cut_slots``
       (summarised on both beams with the cut-short flag),
       ``lock_lost_slots`` (summarised on both beams with the lock-lost
       flag, which every candidate frame of the slot carries as well. A
       complete slot may be lock lost only when it is listed here) and
       ``detected`` (every link found where it was sent)
   * - ``tail_slots``, ``sclk_mhz``, ``phy_ppm``
     - Slots logged after the last, SCLK rate, PHY clock offset

SRAM faults are armed before the run and hit the word at its first write.
The second pass gives the model's grid SRAM the same flips after the slot's
writes, so the corrected, uncorrectable and missing counts must match.

Scenarios
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Scenario
     - Suite
     - What it covers
   * - ``register_map``
     - ci
     - Reset values, read-back and unused addresses of the system and
       transceiver registers
   * - ``sram_trim``
     - ci
     - SRAM_STATUS of both sides at loop delays of 1, 3, 4.5 and 6 ns, and
       24 SRAM_DELAY steps each way and a reload, which must move the
       sampled clock across its edge and back on both sides alike
   * - ``one_per_beam``
     - ci
     - One candidate on each beam, transceiver A edge-aligned with skewed
       pairs at +20 ppm, B centre-aligned at -35 ppm drifting 0.5 ppm/ms
   * - ``full_load``
     - ci
     - All four beams with eight candidates in both slots, clocks at -50 and
       +50 ppm
   * - ``noise_only``
     - ci
     - No terminal, eight offset bins on beam 0 and a low threshold on beam 2
   * - ``parameter_changes``
     - ci
     - Full load over three slots with a new set at every slot: Doppler
       frequency and ramp, threshold, offset bins, steps, loop gains, LLR trim,
       a disabled beam and slot offsets
   * - ``sram_faults``
     - ci
     - A single flip in each of the 36 bit positions, two double errors and
       two stale lap bits on the candidates of beams 0 and 2
   * - ``strobe_faults``
     - ci
     - A missing strobe and one displaced by five reference cycles
   * - ``link_down``
     - ci
     - Link down over the first slot's frames, which are dropped and counted
       in the next summaries, and four frames into the receive side
   * - ``eth_rx_reset``
     - ci
     - Two 5 us receive-side resets while the first slot's 32 candidate
       frames leave (THRESHOLD 0), with the link up throughout. No frame may
       be dropped, and the receive counters must restart
   * - ``loop_reset``
     - ci
     - A loop-domain reset while the first slot's candidates are read, then a
       clean slot under full load
   * - ``throttle``
     - ci
     - A 9,000-byte gap under full load, so frames reach the deadline and are
       dropped
   * - ``lock_loss_short``, ``clock_stop_short``, ``soft_resets_short``,
       ``domain_resets_short``
     - ci
     - The full-suite scenarios of those names, moved one slot earlier and cut
       to four or five slots, with full load only in the slots whose checks
       need it
   * - ``core_lock_loss``
     - ci
     - The core PLL loses lock after the first slot's traffic, and the
       receiver resumes three slots later with a new slot count
   * - ``realign_short``, ``realign_step``
     - ci
     - The slot after a fully loaded one is ended by a realigning strobe
       after 100 ns (STROBE_CONTROL 1) or 3 us (STROBE_CONTROL 3, strobes
       late from two slots before). The loaded slot must be complete, the
       short one cut short on all four beams and the next one normal
   * - ``pilot_cut``
     - ci
     - As ``realign_short`` with a slot of 66.7 us, which ends before its
       first pilot and must be summarised on all four beams
   * - ``lock_loss_early``, ``clock_stop_early``, ``capture_reset_early``
     - ci
     - Transceiver A loses its frame for four samples 3 us into the slot
       after a fully loaded one, stops its clock 1.5 us into it for 100 us,
       or has its capture reset written 12 us into it. The loaded slot must
       be complete on both sides and only the next one cut short on A
   * - ``lock_loss_late``
     - ci
     - Transceiver A loses its frame for four samples 0.6 us before the end
       of a slot with a 20 dB terminal on every beam. Every window of the
       slot has arrived, so it must be complete on both sides and lock lost,
       but not cut short, on A
   * - ``sample_offset``
     - ci
     - SAMPLE_OFFSET 4,095 on A and 1,234 on B, and A's rewritten to 5
       after training, which must not move A's slots. Every link is found,
       and the Ethernet addresses, TX_GAP, an MDIO write and two reads, the
       mailbox word and the transceiver counters and last close are read
       back as the interface gives them
   * - ``doppler_quadrants``
     - ci
     - Doppler frequencies of 21.0, -33.7, 46.5 and -8.2 kHz with ramps of
       0, -15, 25 and -40 kHz/s, so every beam's NCO turns through all four
       quadrants many times a slot, and every link is found at its offset
       less the Doppler frequency
   * - ``realign_lock_loss``
     - ci
     - A realigning strobe (STROBE_CONTROL 1) ends the slot after a fully
       loaded one after 150 us, past its pilot 0, and transceiver A loses its
       frame 3 us into the slot after that. The realigned slot must be cut
       short on all four beams and the next one cut short and lock lost on A
   * - ``full_length``
     - full
     - 22 slots with every beam fully loaded, transceiver A at +65 ppm and B
       at -65 ppm drifting 0.2 ppm/ms
   * - ``lock_loss``
     - full
     - Transceiver A loses its frame inside symbol 12 and relocks without a
       global reset while B runs on
   * - ``domain_resets``
     - full
     - Soft resets of SRAM A, the Ethernet receive side, capture B and the
       datapath, one at a time in mid-traffic under full load. The slots they
       hit may be absent or are left out of the second pass, and every later
       slot must match bit for bit
   * - ``soft_resets``
     - full
     - Soft resets of capture A (held 20 us), SRAM B and the Ethernet
       transmit side, one at a time in mid-traffic under full load
   * - ``clock_stop``
     - full
     - Transceiver A's clock stops inside symbol 5 of a slot for 0.87 ms and
       restarts, with a Doppler ramp on beam 0 and a parameter set falling
       due while it is stopped, under full load

A loop reset cannot be placed from outside so that a read request falls in
the first cycle after its release, which is left to the grid SRAM unit
testbench.

``full_length`` runs at the largest transceiver clock offset that the
specification allows. The requirements only say that the capture clocks
drift against the reference. The capture section states that the anchors of
consecutive slots are 15,360 samples apart give or take one (Capture and
Doppler pre-compensation, Slot tagging), which holds up to 1 / 15,360, or
65.1 ppm. The lock monitor's range of 500 to 524 cycles in 1,024 would pass
offsets of 2.3% either way, but it is not the bound, because below
-2,344 ppm a slot no longer holds its last FFT window (15,324 samples).

In ``soft_resets`` and ``clock_stop`` the side or path that was not reset
must match the model in every slot. The capture reset cuts A's slot short
inside symbol 2, and the clock stop inside symbol 5, and the model cuts the
slot at the same sample. The cut slot must match with its flags. The
transceiver must then be locked again within the time the capture allows.
Training starts within 25 us of the release or of the clock's return, because
after a stop the clock monitor needs two good windows, and takes at most
39,500 ``cap_clk`` cycles (0.64 ms) plus the two SPI words. We read STATUS
and XCVR_STATUS 30 to 37 us after that limit and require the first slot that
starts after it to be reported and to match, so only the slots in between
may be absent. During the reset or the stop the same registers must show A
unlocked and not training with B locked. The clock-good bit must be set
during the reset, because the clock still runs, and clear while the clock is
stopped. A capture reset counts no loss of lock and sets no interrupt, while
the clock stop counts one loss on A and sets IRQ bit 0 only.

The SRAM B reset comes 5,000 samples into a slot, while the candidates of
the slot before are read. Both slots are left out of the second pass on B
only, because every slot closed before the reset reads as missing and the
symbols written before it are lost, and the summaries of the slot in
progress must count missing elements. The Ethernet transmit reset comes
76 us after a slot boundary, when the first candidate frames of the slot
before are on the wire. That slot may lose frames on every beam, so it may
be absent and is left out of the second pass, and exactly one frame must be
cut. Every later slot must match on both sides.

In ``core_lock_loss`` the reference stops for 2 us, 293 us into slot 1,
after the frames of slot 0 have left. The core PLL loses lock and its clocks
stop, so the register block and every domain are reset. Once the register
port answers again, the testbench checks that the register block was reset
once, that IRQ_STATUS bit 5 and its enable are set with IRQ_N low, and that
SLOT_OFFSET reads 0. It then sets the receiver up as at power-up, reads the
new slot count, and commits the set in force for slot 4 with SET_SLOT at
that slot's new count and SLOT_OFFSET raised by the number of slots the
count lost. Every beam must report slot 4 and match the model, with the
terminals' slot numbers going on from before the loss. ``run_top.py`` moves
the counts of the tags and summaries after the loss back by that number
before its own checks. Slot 1 is tagged but dropped whole, and slots 2 and 3
may be absent.

Running
~~~~~~~

``make top-models`` builds the device models alone and runs them against
small partners of their own (``tb/top/tb_models.sv``), once clean and once
per planted fault: a 20-bit transceiver word, a write right after a read, a
second driver on DQ, a setup violation at the SRAM, a bad FCS and MISO
changed on the falling SCLK edge. Each must be reported. ``make top-ci``
runs those, shows each of ``run_top.py``'s frame checks failing on a
recording that breaks its rule, and runs the CI scenarios four at a time.
It also shows the stream position and detection checks failing on
recordings made up from the scenario files, and that every beam's NCO in
``doppler_quadrants`` passes through all four quadrants.
A scenario that fails on a receiver issue in the README's known issues is an
expected failure only while every problem it reports matches that issue, and
a listed scenario that passes fails until it is taken off the list.
``make top-full`` runs the full suite.

``run_top.py`` builds into ``build/top`` unless ``TOP_BUILD`` names another
folder, and ``TOP_RTL`` or ``TOP_BINARY`` can stand in for the RTL tree or the
binary. ``TOP_PLUSARGS`` adds plusargs to every run, which selects a fault
planted in a copied RTL tree. ``--check-only`` runs the checks again on the
recordings already in the build folder, without building or simulating, so a
doctored recording can be checked.

Results
~~~~~~~

In the CI run of commit 3ba5b46 (a fresh clone, ``bash .ci/run``, four
jobs, on a machine shared with place and route) ``make top-ci`` passed all 64
tests in 702 s. The CI scenarios take 0.27 to 4.4 ms of simulated time each.

``make top-full`` (two scenarios at a time, fresh clone of c42f57b) passed all
five scenarios in 503 s and gave the figures below from the reports in
``build/top/<scenario>/report.txt``.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Result
     - Wall time
   * - ``full_length``, 22 slots
     - Pass, 792 frames bit-exact
     - 376 s for 12.6 ms
   * - ``domain_resets``
     - Pass, 108 frames of the unaffected slots bit-exact
     - 133 s for 5.6 ms
   * - ``soft_resets``
     - Pass, 182 frames of the unaffected slots bit-exact
     - 122 s for 5.6 ms
   * - ``clock_stop``
     - Pass, 198 frames
     - 106 s for 5.1 ms
   * - ``lock_loss``
     - Pass, 33 frames
     - 141 s for 5.4 ms

.. list-table::
   :header-rows: 1

   * - Figure, ``full_length``
     - Value
   * - Candidate frames in the 22 slots
     - 704 (8 per beam and slot)
   * - LLR rate on the wire
     - 405.5 Mb/s
   * - Worst latency from a slot's end to the last byte of its frames
     - 390.7 us
   * - Equalizer occupancy, per beam
     - 51.6 to 52.5%
   * - Estimate engine occupancy, per side
     - 28.9%
   * - Pilot transform occupancy, per side
     - 80.0%

The testbench's own check of unknown outputs acts only in a four-state
simulator, and the testbench does not build under Icarus (its models use
associative arrays and string methods that Icarus 13 rejects).

Release checks
~~~~~~~~~~~~~~

Three checks run outside CI, each with its record under ``runs/``.
``make coverage`` measures the line coverage of the RTL by the CI and
full-suite scenarios in a build of its own (``runs/coverage/record.md``).
``make gate-smoke`` runs ``one_per_beam`` on the netlist of ``make synth``
with yosys's installed ECP5 cell models, against the model and against an
RTL run, and again on a netlist with one ROM emptied, which must fail
(``runs/gate-smoke/record.md``). Every flip-flop of the netlist starts at its
REGSET value, as the device's do after configuration. ``make four-state`` runs the receiver under
Icarus with reduced board models. The payload computer brings it up as the
receiver interface describes, without any soft reset, and sets THRESHOLD to 0
on every beam so that every slot gives candidates. The run ends when all four
beams have sent one slot's candidate frames and summary. It fails on an
unknown control output after reset, on a frame with a bad FCS, and with fewer
than 792 reads of either grid SRAM. It runs once clean and twice with a reset
line removed from a copy of the RTL, the transceiver SPI master's CS_N and the
grid SRAM sequencer's beam read last, and both must be caught
(``runs/four-state/record.md``).


.. list-table:: Release checks
   :header-rows: 1

   * - Check
     - Commit and run
     - Result
   * - Line coverage
     - c42f57b, ``runs/coverage/record.md``
     - 98.0% of the hand-written RTL lines (99.0% with the generated tables),
       against 90%, all 32 scenarios pass
   * - Gate-level smoke test
     - 9283a75, ``runs/gate-smoke/record.md``
     - Pass. 12 frames bit-exact and identical to the RTL run, no testbench
       error, and the emptied mixer table is caught
   * - Four-state run
     - 9283a75, ``runs/four-state/record.md``
     - No unknown control output from the documented power-up through one
       slot's 12,672 reads a side and its 36 frames (2.43 ms), both planted
       unknowns caught
