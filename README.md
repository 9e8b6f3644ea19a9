# cetara-pusch

A four-beam MsgA PUSCH receiver for a non-terrestrial 5G payload, in
SystemVerilog for the Lattice LFE5U-85F (speed grade 8, CABGA756). Two RF
transceivers deliver 12-bit I/Q for two beams each over 28 LVDS pairs. Every
slot of every beam is searched over the whole grid (eight pilot sequences, a
32-sample delay window, seven or eight offset bins and five drift steps), each
detected candidate is equalized, and its report and 4-bit payload LLRs leave
through one RGMII gigabit port within 2 ms of the slot's end. The data symbols
wait in two 512K x 36 grid SRAMs at 153.6 MHz, and the payload computer sets
everything over SPI. A bit-exact Python model defines the terminal profile and
every fixed-point step, and the RTL is tested against it.

## Layout

| Folder | Content |
|---|---|
| `doc/` | Specification (`spec/`), unit sections (`units/`), receiver interface, pin and bank plan, clock and reset plan, external timing budgets, floorplan, review table, implementation flow |
| `model/cetara/` | Bit-exact model: terminal, channel, every receiver unit, reference receiver, stimulus writer and two-pass check |
| `rtl/` | The receiver: `common/` crossing cells and types, `capture/`, `dsp/` (FFT, demodulator, pilot transform, combiner), `loop/` (equalizer), `sram/`, `eth/`, `regs/`, `top/` |
| `constr/cetara.lpf` | Every port's pin, bank standard and clock constraint |
| `constr/crossings.csv` | Every clock crossing, its cell and the bound it needs |
| `tb/` | Unit and top-level testbenches, device models, ECP5 primitive models |
| `tests/` | pytest wrappers; `tests/cases/` holds the inputs the project writes |
| `formal/murphi/` | Murphi models of the grid SRAM controller's ordering |
| `scripts/` | Lint, pin check, flow report, crossing check, I/O paths, floorplan table, placement picture, performance runs, planted-bug check, release checks |
| `runs/` | Records of the runs that decided something |

## Build and test

The test command is

    make test

which `.ci/run` calls after installing what it needs. It lints the RTL with
Verilator, Icarus and yosys `read_slang`, runs the model's tests, the pin
check and the flow-report tests, the unit testbenches against the model, the
top-level scenarios, synthesizes the whole design with `synth_ecp5`, packs it
for the device with the LPF, and runs the planted-bug check. It needs yosys
(with `read_slang`), nextpnr-ecp5, ecppack, Verilator 5 and Icarus 13 in
`/usr/local/bin`, and Python 3 with NumPy and pytest.

Targets outside CI:

| Target | What it runs |
|---|---|
| `make model` | Murphi models of the grid SRAM controller (rumur), with their planted faults |
| `make perf` | The four performance runs on the model (`perf-detection` with seven offset bins and `perf-detection-8bins` with eight, `perf-false-alarm`, `perf-evm`) |
| `make ooc` | Out-of-context place and route of every large unit |
| `make pnr`, `make pnr-seeds` | Full place and route on the committed seed, or seeds 1 to 4, then `ecppack` |
| `make top-full` | Full-length top-level run (22 slots, every beam fully loaded, transceivers at +65 and -65 ppm) |
| `make unit-infra-faults`, `unit-infra2-faults`, `unit-dsp-faults`, `unit-sram-faults`, `unit-dsp-slow` | Planted faults in copies of each unit, and long random sweeps |
| `make crossings` | Routed delay and skew of every clock crossing in `constr/crossings.csv` |
| `make coverage`, `make gate-smoke`, `make four-state` | Line coverage by the top-level scenarios, the synthesized netlist against the model, and a four-state run of the whole receiver under Icarus |

`build/` holds every output and is never committed.

## Status

The status is that of the RTL and synthesis flow of commit 9283a75 unless a
line names another run (later commits change the model, the testbench,
documents, run records and the placer setting, not the RTL). `bash .ci/run`
passed in a fresh clone of 5a53b57 in 12 min 32 s on the build machine
(lint; model, pin and flow tests; the unit benches with 4 listed expected
failures; the 27 top-level CI scenarios, 64 tests; synthesis and pack at
71,479 LUT positions, 85% of the device, with 64,681 flip-flops, 184 EBR and
140 multipliers; the planted-bug check). The layout of record is seed 3 of
`runs/pnr-8` (RTL of 9283a75), the only seed of that RTL that routed. The
committed seed has no routed layout, and the flow has since dropped HeAP's
parallel refinement (`runs/pnr-9`). Each figure below names the run that
made it, and each run record names its commit.

Met:

* Every slot of every beam is searched over the whole grid: eight sequences,
  delay bins 33 to 70 around the 32-sample window, seven or eight offset bins
  and five drift steps, with the parameter set carried by each slot's work
  (review finding R1).
* Missed MsgA under 1% at 0 dB per-subcarrier SNR anywhere in the grid, with
  seven and with eight offset bins. With seven bins none was missed in 96,000
  slots over 96 cells (delays 0, 0.5, 31 and 31.9 with the anchor a sample
  early, on time and late, offsets of -1,500 to +1,500 Hz and drifts on and
  between grid points, every sequence), worst-cell bound 0.30% at 95%
  confidence (`runs/perf-detection`). With eight bins
  on every beam none was missed in 264,000 slots over 264 cells, whose
  offsets cover all eight bins on and between grid points and out to the
  grid's edges (-2,250 and +1,750 Hz), worst-cell bound 0.30%
  (`runs/perf-detection-8bins`). Both runs are of the
  model, not of the RTL.
* False detections under 0.1% per slot on noise alone: 11 in 100,000 slots
  with seven and with eight offset bins, bound 0.018% (`runs/perf-false-alarm`).
* The four performance runs come from one `make perf` in a fresh clone of
  da8a377 (41 min on six processes).
* The RTL units match the model bit for bit in their unit benches (FFT,
  demodulator, pilot transform, combiner, descriptor link, equalizer, capture
  and mixer, register block, framer and MAC, grid SRAM side with the SRAM
  model), which run in CI (`make unit`). The grid SRAM side leaves the bus
  idle for two cycles from a write burst to a read, as specified.
* Slots around a short or cut slot are kept. The demodulator's closes leave
  in slot order per beam and a slot record is not taken by a new slot before
  its slot has closed (unit cases `short_next` and `abort_next`), and the
  combiner holds a close that arrives during a search and has a third input
  page (unit case `held_close`). Six top-level scenarios show it at the ports
  (`realign_short`, `realign_step`, `pilot_cut`, `lock_loss_early`,
  `clock_stop_early`, `capture_reset_early`): each failed on the RTL of
  7400e19 and passes now (`runs/lost-slots`).
* Side B's SRAM_STATUS and SRAM_DELAY work as side A's (scenario
  `sram_trim`), and a soft reset of the receive MAC keeps the link state, so
  no frame is dropped while it is held (scenario `eth_rx_reset`); both
  failed on the RTL of 7400e19.
* The grid SRAM controller's ordering is model-checked in Murphi (`make
  model`: nine configurations pass, eleven planted faults are found).
* Every port has its pin, bank and I/O standard, and every clock a frequency
  constraint (`scripts/check_pins.py`, in CI). The whole design synthesizes
  and packs for the device in CI.
* The top-level testbench, written from the specification, passes its 27 CI
  scenarios bit for bit against the model in two passes, with the anchors
  checked against the slot timer, each tag's stream position and the 2 ms
  deadline at each frame's end (`make top-ci`, 64 tests, in the CI run of
  3ba5b46). Besides normal traffic, CI runs short
  forms of lock loss, clock stop, soft resets and domain resets, a throttled
  link, a core PLL lock loss in service (register-block reset, IRQ_STATUS bit
  5, SLOT_OFFSET lost and rewritten, every domain restarted), the six
  short-slot scenarios, the SRAM trim registers of both sides and a receive
  MAC reset during a burst of frames, a realigned slot followed by a lock
  loss, a lock loss after a slot's last window (flagged lock lost and not
  cut short, `runs/lock-loss-last-window`), SAMPLE_OFFSET set on both transceivers, Doppler frequencies and
  ramps that turn every NCO through all four quadrants, and read-back of the
  registers no other scenario reads. XCVR_STATUS clock good stays valid
  through a capture soft reset.
* The model's streams follow the transceiver clock, and the full-length run
  (`runs/top-full`, fresh clone of c42f57b, 22 slots, every beam with eight
  candidates, transceivers at +65 and -65 ppm, the largest offset the
  capture rules allow) matches the model in all 792 frames, carries 405.5
  Mb/s of LLRs and sends the slot's last frame at most 390.7 us after the
  slot ends, against the 2 ms deadline. Equalizer occupancy is 51.6 to 52.5%
  a beam and pilot transform occupancy 80% a side. In the same full suite the
  domain resets, soft resets, a transceiver clock stop and a lock loss pass.
* Out of context at 751374b, twelve of the fourteen large units meet a third
  above each of their clocks on seeds 1 and 2 (`runs/ooc`), among them the
  grid SRAM controller at 211.9 and 211.2 MHz in sram_clk against 204.8.
* Every clock crossing is listed in `constr/crossings.csv` (63 rows) and
  checked on the routed report by `scripts/crossings.py`, which takes the
  clocks of multiplier registers from the routed netlist. On the routed run
  of 9283a75, seed 3, every listed crossing is within its bound
  (`runs/pnr-8`).
* Line coverage of the RTL by the top-level scenarios is 98.0% of the lines
  outside the generated tables, against 90% (`runs/coverage`, fresh clone of
  c42f57b, all 32 scenarios pass). A four-state run under Icarus, from the
  documented power-up with no soft reset through one slot's 12,672 SRAM
  reads a side and its 36 frames, shows no unknown control output, and both
  planted unknowns are caught (`runs/four-state`, fresh clone of 9283a75).
* The synthesized netlist runs `one_per_beam` under Verilator with the
  installed cell models and gives the model's and the RTL run's 12 frames
  exactly, with no testbench error, and a netlist with one mixer table
  emptied is caught (`make gate-smoke`, `runs/gate-smoke`, fresh clone of
  9283a75). Every domain reset is asserted from configuration on, because
  the registered reset copies start at 1 (REGSET SET, 389664d).

Open:

* Timing is not closed on the device, and the committed seed has no routed
  layout. The RTL of 9283a75 routed on seed 3 only (`runs/pnr-8`, router1
  5 h 3 min): dsp_clk 90.76 MHz against 122.88 and eth_tx_clk 110.13 against
  125 fail, sram_clk (157.13 against 153.6), loop_clk (96.76), eth_rx_clk
  (130.77) and both capture clocks pass, no path violates hold, and the
  crossing check passes. Three attempts did not route the committed seed
  within the time of a run (up to 4 h 40 min of routing): router1 in `runs/pnr-8` (72,948 arcs left after 4 h 40
  min), router1 again on an idle machine (77,952 arcs left after 2 h 45 min,
  `runs/pnr-9`), and router2 with its alternative weights, whose overused
  wires stopped falling at about 46,500 (`runs/pnr-9`). Seed 4 did not
  legalise in either `make pnr-seeds`. Those placements used HeAP's parallel
  refinement, with which a seed gave a different placement in every run. The
  flow now places without it, so a seed names one placement (`runs/pnr-9`),
  but that placement has not been routed. `make pnr-seeds` has therefore not
  completed, and the release rule is not met.
* Payload EVM within 1 dB of a receiver told the true offset and drift: met
  in the model with the cancellation of each candidate's own ICI and loop
  gains of 2^-1 and 2^-5 (at most 0.28 dB behind the reference without ICI,
  `runs/perf-evm`, da8a377), but that step is not in the RTL, and the
  receiver as built is 1.11 dB (one MsgA) and 1.55 dB (eight) behind at 20 dB.
* Out of context, the capture side misses the raised dsp_clk target on seeds
  1 and 3 (163.72 and 161.68 MHz against 163.84, into its reset
  synchronizer's input) and the Ethernet unit the raised eth_tx_clk target on
  seed 1 (165.04 MHz against 166.67); both pass on the other seeds
  (`runs/ooc`).
* Release 1.0 (VERSION 0x0100_0000) has not been made: it needs the routed
  timing, the EVM step in the RTL and every full-size run from a clean
  checkout of one commit (the performance runs are of da8a377, the
  simulation runs of 9283a75, the layout of 9283a75 on seed 3).

## Known issues

Missed targets, failing tests, parts not yet built and weaknesses found, each
with its reason. Tests that fail stay in as strict expected failures.

Device and timing

* Timing is not met on the device. In the routed run of 9283a75, seed 3
  (`runs/pnr-8`), dsp_clk reaches 90.76 MHz and eth_tx_clk 110.13 (389664d
  seed 4 in `runs/pnr-7`: 90.19 and 117.63). The worst dsp_clk path runs
  from the MDIO master's clock divider to its reading flag (11.02 ns, 9.72
  ns of routing, 5 levels), and the worst eth_tx_clk path from the transmit
  segment counter into a frame buffer's queue-full flag (9.08 ns, 6.89 ns of
  routing, 10 levels); neither was looked into. Only one seed of that
  netlist was routed, and nextpnr gives no hold slack when nothing violates,
  so the hold margin is not known.
* nextpnr times every registered MULT18X18D pin from its DSP tile's CLK0,
  whatever clock line the cell's registers take. Where it puts a dsp_clk
  multiplier in a tile whose CLK0 carries loop_clk (or the reverse), it moves
  the cell to CLK2 correctly, but its report then shows false crossings and
  leaves that multiplier's real same-clock paths out of the clock's Fmax (8
  of 124 registered multipliers in the routed run of 751374b, seed 2). The
  crossing check now takes the clocks of those registers from the routed
  netlist (`runs/crossings-dsp-tile`); the Fmax figures are not corrected.
* Placement is at the edge of what HeAP legalises. nextpnr lets the eight
  flip-flops of a logic tile share one clock and one LSR net, and the two of
  a slice one clock enable, so the flip-flops need at least 8,318 of the
  10,455 tiles (0a0bd29). Synthesis folds gated synchronous resets into the
  data logic for this reason (751374b, `runs/pnr-5`), and the FFT's delays
  of 4 to 15 cycles sit in distributed RAM (0a0bd29, `runs/pnr-6`). Even so,
  seed 3 did not legalise in two runs (62 minutes and 2 h 8 min), and seed 2
  takes about 1,000 s in its first legalisation where seeds 1 and 4 take
  under 200 s (`runs/pnr-6`, `runs/pnr-7`). On the netlist of 9283a75, 89
  LUT positions larger, seeds 1 to 3 legalise at once and seed 4 did not
  legalise in 2 h 15 min (`runs/pnr-8`) or in 3 h 17 min (`runs/pnr-9`).
* Routing the full device is slow: router1 took 1 h 31 min at 77% of the LUT
  positions (`runs/pnr-3`), 2 h 54 min at 83% (751374b, `runs/pnr-6`) and
  3 h 39 min at 85% (389664d seed 4, `runs/pnr-7`), where seeds 1 and 2 had
  still over 27,000 arcs to route after more than 3 h 40 min. On the
  netlist of 9283a75 seed 3 took 5 h 3 min, and seeds 1 and 2 had 72,948
  and 37,049 arcs left after 4 h 40 min (`runs/pnr-8`). Run again on a
  machine that ran nothing else, router1 was about as fast: after
  2 h 45 min seeds 1 to 3 had 77,952, 50,428 and 20,640 arcs left
  (`runs/pnr-9`). router2 let the overused wires grow again after about six
  to ten iterations in every run (`runs/pnr-2`, `runs/pnr-7`); with its
  alternative weights they stopped falling at 38,000 to 48,000 wires after
  20 to 40 iterations (`runs/pnr-9`). At this fill router1 needs about five
  hours or more a seed, and the committed seed has not routed in any run.
  Routing a saved placement in a second nextpnr process does not keep the
  router or the order of the global buffers, so every run places and routes
  in one process.
* Until `runs/pnr-9` the flow placed with HeAP's parallel refinement, whose
  threads share nextpnr's random generator, and three placements of the
  same seed and netlist differed. The layout of `runs/pnr-8` seed 3, which
  the floorplan and the timing budgets describe, can therefore not be made
  again from the committed files. Without parallel refinement two runs of
  seed 1 placed every cell alike, and placement takes about 35 minutes.
* The design is over the requirements' size estimates: 71,479 LUT positions
  (85% of the device), 64,681 flip-flops, 184 EBR and 140 multipliers (`make
  pack` at 9283a75), against 47,600 LUT positions, 122 EBR and 116
  multipliers. Storage moved into EBR and products into multipliers over the
  area changes, registered outputs and reset trees added flip-flops, the
  folded resets added LUTs, and the combiner's third input page takes two
  EBR a beam. The unit sections give the breakdowns.
* Out of context at 751374b the capture side misses 163.84 MHz in dsp_clk on
  seeds 1 and 3 (163.72 and 161.68 MHz, paths into the LSR of its capture
  reset synchronizer) and the Ethernet unit misses 166.67 MHz in eth_tx_clk on
  seed 1 (165.04 MHz, from the MDIO clock divider). The register block (165.0
  MHz on seed 2) and the combiner (170.2) pass by little. Seeds 3 and 4 were
  run for those two units only (`runs/ooc`).
* Not all unit outputs come from flip-flops: the capture side's status and
  output valids, the equalizer bank's handshakes and pass-through fields, the
  register block's window strobes and the framer's `record_ready` are one
  LUT from flip-flops or gated by the incoming reset. The register block's
  set and slot-word memories and the loop's nine EBRs still have their output
  registers off. Each unit section gives the reason.
* The requirement that the SRAMs and the PHY take the top and bottom banks is
  not met: they need 138 pins and the top and bottom user banks hold 128, of
  which bank 4 is at 3.3 V and has no PCLK input, so 34 of their pins are in
  banks 7 and 2 at 2.5 V (Pin and bank plan).
* The external timing budgets take the routed I/O-path figures of seed 3 of
  `runs/pnr-8` (`scripts/io_paths.py`, `scripts/io_budgets.py`), since the
  committed seed did not finish routing, with the rest marked assumed (clock
  insertion, fast corner, DELAYF step, board and part timing). With them the
  SRAM read data miss setup by 0.34 ns at the RTL's 34 DELAYF taps, because
  nextpnr charges 0.600 ns from each pad into its input register, and 7 taps
  would close; the default has not been changed and the taps must be swept
  on a board. The SRAM data bus enable reaches the pads from a fabric
  register through two LUTs (3.24 to 6.15 ns), not from the tristate
  register, so one idle cycle from a write to a read would not close (-1.02
  ns); the controller's two cycles do (5.49 ns), but the testbench's SRAM
  model checks only one. Each SRAM address bus is split over two edges of the
  die, and its skew is assumed (0.2 ns), not reported. The LVDS training rule
  needs the pairs of a transceiver within 64 taps of each other, 0.8 ns at
  the fast corner's step (Timing budgets).
* The floorplan (`doc/floorplan.rst`) describes seed 3 of `runs/pnr-8`, not
  the committed seed. In that run the first two flops of `eth_tx_reset_sync`
  were placed 5.25 ns of routing apart, since nothing keeps a synchronizer's
  flops together. The routed netlist of `runs/pnr-7` showed two stage flops
  per reset synchronizer where the RTL has three (not looked into). The
  changed reset sections of the clock and reset plan have not been through a
  review of their own.
* The crossing check takes every crossing into an asynchronous reset pin as a
  reset-synchronizer assertion and finds those rows by name, and it passes a
  flop that synthesis shares between two identical FIFOs as "shared".

Performance

* EVM against a reference that removes the offset sample by sample before
  the FFT: the receiver as built is 1.11 dB (one MsgA) and 1.55 dB (eight)
  behind at 20 dB with seven offset bins, and 1.49 and 1.81 dB with eight
  (`runs/perf-evm`, da8a377). The model's option (a four-neighbour
  filter on each candidate's own subcarriers with the fitted offset, and loop
  gains of 2^-1 and 2^-5) brings it to 0.22 and 0.12 dB, but it is not in
  the RTL. Its cost is estimated at two multipliers and about 700 LUT
  positions a beam and 55 loop cycles a candidate, not synthesized. The
  parameter defaults still give loop gains of 2^-3 and 2^-6.
* The reported SNR reads low at high SNR: by 1.03 dB (one MsgA) and 2.29 dB
  (eight) at 20 dB as built, 0.21 and 0.97 dB with the model's option,
  because leakage and the other sequences' pilots count as noise.

Verification

* A close mark offered in the same cycle as an element of the other beam is
  taken a cycle after the element, where the grid SRAM section says it goes
  first, because the demodulator drops an element it cannot hand over.
  `test_close_goes_first_as_specified` in `tests/unit/test_grid_sram.py` is
  a strict expected failure.
* The equalizer takes about 2,450 loop cycles per candidate and leaves 13 idle
  cycles between symbols, against the 1,716 and 12 first budgeted; the load is
  then 51% of a slot and the deadline holds. `test_loop_budget` in
  `tests/unit/test_equalizer.py` is an expected failure, and the
  specification's budget has not been recomputed.
* The combiner holds one close while it searches. From cycle counts (Offset/drift
  combiner and peak search), that keeps every close while realigning strobes are at
  least about 200 us apart; a second close that arrives while one waits is
  dropped and counted in SEARCH_EVENTS. No scenario places realigning strobes
  closer than that, and sustained searches of about 206 us on back-to-back
  200 us slots would build a backlog.
* Two paths of the short-slot mends fail their unit tests, both only with
  realigning strobes closer than the rated 200 us (`runs/mend-paths`). The
  pilot transform keeps its bundles by slot parity, so when two slots cut
  before their pilot 0 follow a slot within microseconds, the first slot's
  close carries the bundle of the third
  (`test_two_unopened_slots_keep_their_bundles`, strict expected failure).
  The grid SRAM controller takes a close older than its last closed slot as
  its new last closed slot, so `closed_slot_count` goes back by one and a
  read of the newer slot waits for a later write or close
  (`test_stale_close_keeps_the_published_count`, strict expected failure);
  the Grid SRAM section's close rule and its rule that the count never
  decreases disagree for that case. The demodulator's refused start passes
  its test. A close queue stalled long enough to hold a start, and two
  realigning strobes closer than 200 us at the top level, were not run.
* A slot shorter than two transceiver clock cycles (a realigning strobe
  within about 33 ns of the boundary) is never tagged by a capture and is not
  reported (Receiver interface, System). The realigning scenarios use 100 ns
  and 3 us.
* The link state now holds through a receive-MAC reset. If the PHY's receive
  clock stops (during PHY_RESET, say), it also holds its last value, so the
  transmitter can send on a dead link until the Ethernet PLL lock drops or a
  new in-band status arrives.
* `eth_rx_reset` showed the dropped frames on the earlier RTL only because
  its resets land inside frame bursts, and the top-level bring-up holds the
  captures and datapath in soft reset during set-up, which the documents do
  not ask of the payload computer. The ECP5 DELAYF simulation model passes no
  pulse shorter than its delay under Verilator.
* Icarus takes an unknown `if` condition as false and an unknown `case`
  selector to its default, so a control flop left unknown and read only that
  way does not show in the four-state run (the MAC's round-robin pointer
  would be such a case, not run).
* The transceiver clock tolerance of 65 ppm is derived from the capture's
  rule that anchors are 15,360 samples apart give or take one; neither the
  requirements nor the receiver interface state one.
* A dropped record still costs its beam a turn of the framer's round robin,
  in the RTL and in the model alike, so an equalizer that is itself late
  after a burst of deadline drops can fall one turn behind per dead record.
* The register block's parameter sets sit in EBR. After a register reset,
  entry 0 is rewritten while the lookups read it, so for about 100 cycles
  their answers are undefined in hardware (before any slot work starts). The
  no-collision rules of the parameter sets and of the equalizer buffer are
  now assertions in simulation (`tb/assertions`), not proofs.
* The gate-level test empties one table ROM of 40 (`runs/gate-smoke`). The
  datapath counters of the transceiver windows (DATAPATH_DROPS,
  SEARCH_EVENTS) are read only at zero, and LAST_CLOSE is checked exactly on
  one side of `sample_offset` only (`runs/offset-doppler-registers`).
* Some benches rest on internal signal names (the grid SRAM bench's write
  FIFO replay and reset copies, the assertion binds), and the pilot transform
  case `cut_while_idle` catches one of its two slots only through Verilator's
  zero initial value.
* Found by reading and not tested: on a disabled bundle, a sequence-0 floor
  that arrives in the combiner's close cycle may miss the end-of-slot floor;
  a register reset while the delay-trim toggle is high issues one spurious
  trim move.

Specification

* Every committed set reloads every beam's NCO, so the payload computer must
  write each beam's Doppler frequency for SET_SLOT with every commit
  (Receiver interface, Parameter sets; Design review, R25).
* The receiver interface now gives the outcome where requests meet (a
  register write after SET_COMMIT, a commit near a slot boundary, both beams
  at the grid SRAM, a read and a write of one SRAM address across the
  history, frames of two beams at the MAC), but some outcomes have no test:
  the 1 us commit bound is observed, not asserted, no bench requests a slot
  before its close, and no test makes two frames ready at the MAC in the
  same cycle (Receiver interface, Verification of meeting requests).
* The drift step's default (100 kHz/s) turns pilot 2 by under 2 degrees per
  step, so the reported drift index is decided by noise; a useful step is a
  few thousand kHz/s (Offset/drift combiner and peak search).
