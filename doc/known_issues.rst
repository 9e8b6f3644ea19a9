Known issues
============

Missed targets, failing tests and parts not yet built, each with its reason.

* The requirement that the SRAMs and the PHY take the top and bottom banks is
  not met. They need 138 pins and the top and bottom user banks hold 128, of
  which bank 4 is at 3.3 V and has no PCLK input, so 34 of their pins are in
  banks 7 and 2 at 2.5 V. The arithmetic is in the pin and bank plan.
* The external timing budgets rest on assumed figures (clock insertion, fast
  corner, DELAYF step, board and part timing), because nextpnr treats the
  clock network as ideal and does not time the board. The DELAYF values for
  the SRAM read data and RGMII receive data are unverified until they are
  swept on a board.
* The equalizers of a receiver side use 9,524 LUT positions
  (``TRELLIS_COMB`` after an out-of-context placement of ``equalizer_bank``
  with two beams), against a plan of 5,600. The two beams share one estimate
  engine, which saves 3,006 positions a side and 6,012 over the four beams,
  short of the 8,000 that the whole design needs to fit. One engine for all
  four beams would save about 2,800 more but needs a path between the two
  receiver sides. EBR (8 of 12) and multipliers (12 of 12) are within the
  plan. The breakdown is in the equalizer's unit document.
* The equalizer takes about 2,450 loop cycles per candidate (51% of a slot
  with eight candidates) where the budget assumes 1,716 (35.8%), because the
  channel fit and the scale computation run between the passes. The deadline
  still holds, and the record of the slot's last candidate leaves about 255 us
  after the slot's first descriptor.
* The two capture sides use about 5,600 LUT positions (2,817 each after an
  out-of-context placement, ``make ooc-capture_side``) against the 3,600
  estimated for the capture row. The training logic (about 740 positions),
  the shared mixer (about 750) and the reader (about 750) are the largest
  parts. EBR (1 per side) and multipliers (6 per side) are within the
  estimate. The breakdown is in the capture unit document.
* The planted fault ``request_in_reset`` of the capture testbench (a pattern
  request shown while the supervisor holds the ``cap_clk`` half in reset) is
  not caught. Its run passes the ``traffic`` scenario with the fault in
  place, on the capture RTL before and after the rework of the reader and
  mixer, and the cause has not been traced. ``make unit-infra-faults``
  reports it as a failure.
* The framer uses about 3,500 LUT positions (``TRELLIS_COMB`` after an
  out-of-context placement, from 2,007 LUT4, 440 CCU2C and 68 distributed-RAM
  slices in ``synth_ecp5``) against the 3,000 estimated. The transmitter with
  its deadline arithmetic (about 1,130) and the Ethernet registers with their
  read multiplexer and drop-event subtractors (about 700) are the largest
  parts. EBR (4 of 12) and multipliers (none) are within the estimate. The
  RGMII receive delay is a build parameter (``RX_DELAY_TAPS``), so sweeping
  it on a board takes one build per value.
* Each beam's combiner uses five multipliers against the four estimated (20
  against 16 for the four beams), because ``|C|**2`` needs its own multiplier
  at two cycles per hypothesis. One combiner takes about 2,500 LUT positions
  and its descriptor link about 760 more, against the 2,200 estimated per
  beam. The figures and the reasons are in the combiner section.
* Each side's pilot transform uses 18 multipliers against the 16 estimated,
  the two extra forming the floor's squares, and about 6,100 LUT positions
  against 4,000, of which the FFT core takes about 5,400.
* The demodulator of one side uses 6,704 LUT positions (``TRELLIS_COMB``
  after an out-of-context placement, ``make demod-ooc``) against the 4,000 of
  the plan (8,000 for the two sides), and 11 EBRs against 10. Its FFT core
  alone takes 4,976 LUTs and 5 EBRs, and each beam's input buffer takes three
  EBRs because a window and the wait for the other beam need 1,208 words.
  Moving the core's twiddle table into logic would save one EBR at a LUT
  cost that was not measured. The pilot transform carries the same core.
  Multipliers (16) are within the plan.
* The equalizer leaves 13 idle loop cycles between the last element of a
  symbol and the first of the next, against the 12 of Sizes and margins
  (Loads), and a candidate takes 2,441 to 2,455 loop cycles against 1,716. The unit
  testbench measures both (``make unit-dsp``, eight candidates with no stall:
  14 cycles from symbol to symbol and 19,643 cycles, 51.2%, for the slot),
  and they agree with the equalizer's unit document. The test
  ``test_loop_budget`` in ``tests/unit/test_equalizer.py``, which holds them
  to the budget, is an expected failure.
* The combiner loses a floor when two floors of one sequence arrive in
  consecutive cycles. The floor sum is read in the cycle in which the previous
  floor's sum is written, and nothing forwards it, although the unit document
  allows values and floors in any order. Two cycles apart is enough. The pilot
  transform sends a sequence's floors at least 1,024 cycles apart, so the
  receiver does not meet the case. ``test_floors_back_to_back`` in
  ``tests/unit/test_combiner.py`` is an expected failure.
* Five units miss the out-of-context target of a third above their clock
  (``make ooc``, seed 1, ``runs/ooc/record.md``). The grid SRAM controller
  reaches 118.4 MHz in ``sram_clk`` against 204.8, which is below the 153.6
  MHz of the clock itself, on a nine-level path from the read sequencer's
  expected-slot register into the write FIFO memory. The descriptor link
  reaches 124.8 MHz in ``dsp_clk`` on seed 1 and 120.1 MHz on seed 2, which
  is below the clock itself, on the room check of its sender. The capture
  side (139.0 MHz in ``dsp_clk``), the Ethernet unit (155.4 MHz in
  ``eth_tx_clk``) and the register unit (163.77 against 163.84 MHz, 174.8 on
  seed 2) still clear their real clocks.
* The register block uses 3,536 LUT positions (``TRELLIS_COMB`` after an
  out-of-context placement, ``make ooc-regs_unit``, from 2,070 LUT4, 246 CCU2C
  and 140 distributed-RAM cells) against the 1,800 of the plan, and no EBR
  against 2. The four parameter-set lookups must answer within four cycles
  from any of eight kept sets, which the 36-bit EBR ports cannot do, so the
  sets are kept in LUT memory with registered outputs. The lookups meet the
  capture reader's ``LOOKUP_CYCLES`` of 4 with no cycle to spare. Out of
  context it reaches 177.15, 169.18 and 177.49 MHz on seeds 1, 2 and 4, and
  162.76 MHz on seed 3, 1.1 MHz short of the 163.84 MHz target. The
  breakdown is in the register block's unit document.
* The slot timer takes a strobe edge 24.4 to 48.8 ns ahead of the slot start as
  in place and, after re-aligning, starts its slots 32.6 to 40.7 ns after the
  strobe. The receiver interface (Register map) gives 24.4 to 32.6 ns, give or
  take a cycle, so the timer sits one ``dsp_clk`` cycle later than documented.
  ``test_strobe_lead_as_documented`` is an expected failure.
* The transceiver SPI master starts SCLK a half period less one cycle after
  CS_N falls, moves MOSI two cycles after each falling SCLK edge, pulses
  ``pattern_sent`` a half period and one cycle after CS_N rises, and treats a
  half period below 3 as 3. The register block document and the receiver
  interface give a half period, one cycle, a half period and 2.
  ``test_transceiver_spi_timing_as_documented`` is an expected failure.
* After a reset of the framer's ``dsp_clk`` or ``eth_tx_clk`` side while the slot
  timer runs, ``eth_slot_time`` counts the cycles of the current quarter from
  the moment it first sees that quarter, so its time estimate lags by up to a
  quarter slot (125 us) until the next quarter begins. Frames are then sent
  that finish up to that much after their deadline. ``make unit-infra2`` shows
  it with the timer 3,072 cycles into a quarter at the release
  (``test_deadline_after_reset_in_mid_quarter``, an expected failure).
* The grid SRAM controller has no unit testbench yet. Its unit document
  (Verification rules) lists what one must cover.
* The grid SRAM controller of one side uses about 2,950 LUT positions
  (``TRELLIS_COMB`` after an out-of-context placement, from 1,880 LUT4, 311
  CCU2C and 40 distributed-RAM slices in ``synth_ecp5``) and 6 EBR, against
  the 1,600 LUTs and 4 EBR planned per side. The five FIFOs take about 470
  positions and the two SECDED decoders about 400. The return FIFOs need two
  EBR each because a word with its generation is 38 bits wide. The breakdown
  is in the unit document.
* The grid SRAM controller's ``sram_clk`` reaches 163 to 173 MHz out of
  context on four seeds, short of the 205 MHz aimed at (a third above 153.6
  MHz). The registered read eligibility and the ``async_fifo`` paths (its
  block RAM output, write enable and fill level) set the limit. An output
  register option in ``async_fifo`` and a second eligibility stage are the
  fixes in view. ``dsp_clk`` and ``loop_clk`` meet their aims.
* The model's streams keep every slot boundary exactly 15,360 samples apart,
  while the receiver's anchors follow the transceiver clock against the
  reference. Over many slots with a large ``clock_ppm`` the anchors walk away
  from the terminals' timing (13 samples over 22 slots at 40 ppm) and
  candidates near the start of the delay window are lost, by the model as by
  the receiver. The full-length scenario therefore runs its clocks at 2 ppm.
* After frames are dropped at their deadline on a throttled link, beam 3 sends
  nothing more. Its equalizer hands over the summaries of the following slots
  and the framer takes them, but they are neither sent nor counted as dropped
  or discarded, while beams 0 to 2 go on. The full-suite scenario
  ``throttle`` (TX_GAP of 9,000 bytes under full load) shows it from slot 4
  on and is an expected failure of ``make top-full``. The deadline itself
  holds there: the latest frame ends 1.62 ms after its slot, and 8 candidates
  and 4 summaries are dropped and counted.
* The whole design has not been routed. On seed 1 the placements of two
  netlists (85% and 89% of the LUT positions) miss ``dsp_clk``, ``loop_clk``,
  ``sram_clk`` and ``eth_tx_clk`` already in the placer's estimate (70.8 MHz
  for ``dsp_clk`` at 89%), and neither router1 nor router2 came near a legal
  routing (``runs/pnr-1/record.md``, ``runs/pnr-placer/record.md``). The
  domain resets are fabric nets that reach across the die (``dsp_reset`` has
  8,325 loads), which is the first thing to change, together with the fill.
