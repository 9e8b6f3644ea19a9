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
| `doc/` | Specification (`spec/`), unit sections (`units/`), receiver interface, pin and bank plan, clock and reset plan, external timing budgets, review table, implementation flow |
| `model/cetara/` | Bit-exact model: terminal, channel, every receiver unit, reference receiver, stimulus writer and two-pass check |
| `rtl/` | The receiver: `common/` crossing cells and types, `capture/`, `dsp/` (FFT, demodulator, pilot transform, combiner), `loop/` (equalizer), `sram/`, `eth/`, `regs/`, `top/` |
| `constr/cetara.lpf` | Every port's pin, bank standard and clock constraint |
| `tb/` | Unit and top-level testbenches, device models, ECP5 primitive models |
| `tests/` | pytest wrappers; `tests/cases/` holds the inputs the project writes |
| `formal/murphi/` | Murphi models of the grid SRAM controller's ordering |
| `scripts/` | Lint, pin check, flow report, placement picture, performance runs, planted-bug check |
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
| `make perf` | The three performance runs on the model (`perf-detection`, `perf-false-alarm`, `perf-evm`) |
| `make ooc` | Out-of-context place and route of every large unit |
| `make pnr`, `make pnr-seeds` | Full place and route on the committed seed, or seeds 1 to 4, then `ecppack` |
| `make top-full` | Full-length top-level run (20 slots, every beam fully loaded) |
| `make unit-infra-faults`, `unit-infra2-faults`, `unit-dsp-faults`, `unit-dsp-slow` | Planted faults in copies of each unit, and long random sweeps |

`build/` holds every output and is never committed.

## Status

The status is that of commit 3eaeff1 unless a line names another run (later
commits change documents only). `bash .ci/run` passed in a fresh clone of
3eaeff1 in 11 min 57 s on the build machine (lint; model, pin and flow
tests; the unit benches with 2 listed expected failures; the 9 top-level CI
scenarios; synthesis and pack at 64,592 LUT positions, 77% of the device,
with 172 EBR and 140 multipliers; the planted-bug check). Each figure below
names the run that made it, and each run record names its commit.

Met:

* Every slot of every beam is searched over the whole grid: eight sequences,
  delay bins 33 to 70 around the 32-sample window, seven or eight offset bins
  and five drift steps, with the parameter set carried by each slot's work
  (review finding R1).
* Missed MsgA under 1% at 0 dB per-subcarrier SNR anywhere in the grid: none
  missed in 96,000 slots over 96 cells (delays 0, 0.5, 31 and 31.9 with the
  anchor a sample early, on time and late, offsets and drifts on and between
  grid points, every sequence), worst-cell bound 0.30% at 95% confidence
  (`runs/perf-detection`, commit 418e8f7 of the model).
* False detections under 0.1% per slot on noise alone: 11 in 100,000 slots
  with seven and with eight offset bins, bound 0.018% (`runs/perf-false-alarm`).
* The RTL units match the model bit for bit in their unit benches (FFT,
  demodulator, pilot transform, combiner, descriptor link, equalizer, capture
  and mixer, register block, framer and MAC, grid SRAM side with the SRAM
  model), which run in CI (`make unit`).
* The grid SRAM controller's ordering is model-checked in Murphi (`make
  model`: nine configurations pass, eleven planted faults are found).
* Every port has its pin, bank and I/O standard, and every clock a frequency
  constraint (`scripts/check_pins.py`, in CI). The whole design synthesizes
  and packs for the device in CI.
* The top-level testbench, written from the specification, passes its nine
  CI scenarios bit for bit against the model in two passes, with the anchors
  checked against the slot timer and the 2 ms deadline at each frame's end:
  one candidate per beam, all four beams with eight candidates, noise only,
  parameter changes on consecutive slots, SRAM bit flips in every position,
  a loop reset in mid-burst, strobe faults, a link down and the register map
  (`make top-ci`).
* The full-length run (`runs/top-full`, commit 104c4b6, 22 slots, every
  beam with eight candidates) matches the model in all 792 frames, carries
  405.5 Mb/s of LLRs and sends the slot's last frame at most 390.7 us after
  the slot ends, against the 2 ms deadline. Equalizer occupancy is 53 to 54%
  a beam and pilot transform occupancy 80% a side. In the same full suite,
  lock loss and relock of one transceiver, a transceiver clock stop, the
  domain resets and a throttled link pass; the soft-reset scenario is the
  listed expected failure below.

Open:

* Payload EVM within 1 dB of a receiver told the true offset and drift: met
  against a reference that takes the same FFT windows (at most 0.73 dB
  behind, at 20 dB with eight MsgA), but missed at 20 dB against one that
  removes the offset before the FFT (1.10 and 1.55 dB behind), which is the
  reading we hold the receiver to (`runs/perf-evm`).
* Timing is not closed on the device. The whole receiver has been placed
  and routed twice with no hold violation: at 86% of the LUT positions
  (`runs/pnr-2`, commit 478d68b) and at 77% (`runs/pnr-3`, commit 97301c1,
  seed 2). In the second run dsp_clk reaches 93.52 of 122.88 MHz and
  sram_clk 109.18 of 153.6, while loop_clk (81.85 of 76.8), both Ethernet
  clocks and both capture clocks pass. The fixes of the two worst paths
  (commits ee7f771 and f4c1d47) have not been routed yet.
* Four seeds of place and route, line coverage, the gate-level smoke test
  and the four-state run of the whole top level are not done yet. A
  bitstream was packed from the routed run but not tried on a board.


## Known issues

Missed targets, failing tests, parts not yet built and weaknesses found, each
with its reason. Tests that fail stay in as strict expected failures.

Device and timing

* Timing is not met on the device. In the routed run of 97301c1
  (`runs/pnr-3`) dsp_clk reaches 93.52 MHz (target 122.88) and sram_clk
  109.18 (153.6). The worst dsp_clk path ran from the pilot transform's slot
  bundle EBR, whose output was not registered (4.26 ns clock to out), into
  the combiner's close decision; the worst sram_clk path starts at
  `sram_reset`, with 5.6 ns of routing, into the grid controller's
  publisher. Commits ee7f771 (bundle output register) and f4c1d47 (a local
  reset register for the publisher) address them but are not routed yet. The
  flag merge in `receiver_side` is the next step on the dsp_clk path, and the
  loop_clk margin is small (its worst path starts at the fabric net
  `loop_reset`). Only the worst path of each clock is reported, so the other
  failing paths are not known, and only one seed of each netlist was routed.
* Routing the full device is slow: router1 took 1 h 53 min at 86% of the
  LUT positions and 1 h 31 min at 77%, and router2 let the overused wires
  grow again after about ten iterations in every run (`runs/pnr-2`). Routing a saved placement in a
  second nextpnr process does not keep the router or the order of the global
  buffers, so every run places and routes in one process. nextpnr gives a
  DCCA whose net has fabric loads one of eight primary lines, so only
  `dsp_reset` is on the global network; the other domain resets are fabric
  nets of up to 2,700 loads.
* The design is over the requirements' size estimates: 64,592 LUT positions
  against 47,600 (77% of the device), 172 EBR against 122 and 140
  multipliers against 116 (`make pack` at commit 3eaeff1; 64,475 at
  97301c1, the netlist of `runs/pnr-3`). The first
  synthesis overflowed the device (85,233, 101%). Area changes since (the
  shared estimate engines, EBR for tables and histories, a leaner FFT core,
  comparisons with constants in LUTs) brought it down, and moved storage into
  EBR and products into multipliers: the register block now uses 16 EBR and
  each equalizer side 15, against 2 and 8 in the plan. The unit sections give
  the breakdowns.
* Out of context, against a target a third above the clock: the grid SRAM
  controller reaches 148.9 to 159.6 MHz in sram_clk against 204.8 on seeds 1
  to 4 (`make ooc-grid_sram_ctrl`, commit f4c1d47; 150.0 to 163.6 before it),
  so seed 4 misses even the real 153.6 MHz, on the read eligibility and the
  write queue's next-slot flag; the capture side 143.5 MHz in dsp_clk against
  164, and the framer 160.1 MHz in eth_tx_clk against 167
  (`make ooc-eth_unit`, seed 1). The figures are in the unit
  sections and `runs/ooc` (its table predates the area changes).
* The requirement that the SRAMs and the PHY take the top and bottom banks is
  not met: they need 138 pins and the top and bottom user banks hold 128, of
  which bank 4 is at 3.3 V and has no PCLK input, so 34 of their pins are in
  banks 7 and 2 at 2.5 V (Pin and bank plan).
* The external timing budgets rest on assumed figures (clock insertion, fast
  corner, DELAYF step, board and part timing), because nextpnr treats the
  clock network as ideal and does not time the board. The DELAYF values for
  the SRAM read data and the RGMII receive data must be swept on a board.
  The LVDS training rule needs the pairs of a transceiver within 64 taps of
  each other, 0.8 ns at the fast corner's step.

Performance

* EVM against a reference that removes the offset sample by sample before
  the FFT, instead of after it: the receiver is 1.10 dB (one MsgA) and 1.55 dB
  (eight) behind at 20 dB, which misses the 1 dB bar in that reading
  (`runs/perf-evm`, column "Reference without ICI"). The candidates of a beam
  share one FFT, so their offsets up to 1,500 Hz leak between subcarriers
  (about -21 dB). We count this bar as open.
* The reported SNR reads low at high SNR: by 1.0 dB (one MsgA) and 2.3 dB
  (eight) at 20 dB, within 0.4 dB at 0 and 10 dB (`runs/perf-evm`), because
  the equalizer counts inter-carrier leakage as noise.

Verification

* The full-suite scenario `soft_resets` fails on one receiver fault: when a
  capture A soft reset lands inside the slot's first pilot symbol after the
  slot was tagged, the model gives a summary flagged cut short and lock lost
  for beams 0 and 1, and the RTL sends none. The rest of the scenario (SRAM B
  and Ethernet transmit resets, 180 frames) matches; `clock_stop` passes. It
  is an expected failure in `scripts/run_top.py` (KNOWN). XCVR_STATUS "clock
  good" reads 0 during a capture soft reset, because its counter resets with
  the capture, and the receiver interface does not say so. No scenario causes
  a core PLL lock loss, so the register-reset interrupt has been seen at
  power-up only. No four-state run exists: Icarus 13 does not accept the
  testbench's device models.
* `cetara.stimulus check` assumes anchors exactly one slot apart, while the
  RTL's anchors can be 15,361 samples apart and its NCO runs through the
  extra sample. The top-level run now mixes up to the next anchor slot by
  slot in that case; the model's own check still has the flaw.
* The equalizer takes about 2,450 loop cycles per candidate and leaves 13 idle
  cycles between symbols, against the 1,716 and 12 first budgeted; the load is
  then 51% of a slot and the deadline holds. `test_loop_budget` in
  `tests/unit/test_equalizer.py` is an expected failure.
* The grid SRAM side leaves the bus idle for three cycles from a write burst
  to a read, where the hand-offs section gives two (and the timing budget one
  at every change of direction), because a burst spends a cycle seeing its
  FIFO empty before the decision cycle. `test_idle_cycles_as_specified` in
  `tests/unit/test_grid_sram.py` is an expected failure. Its bench does not
  yet cover a close mark offered in the same cycle as an element of the
  other beam, the 512-write burst limit or the order when both beams are
  ready at once, and it tolerates a write lost within 3 us before a dsp reset
  or 100 ns before an sram reset.
* A dropped record still costs its beam a turn of the framer's round robin,
  in the RTL and in the model alike, so an equalizer that is itself late
  after a burst of deadline drops can fall one turn behind per dead record.
  `tests/unit/test_framer_throttle.py` reproduces the throttle fault that the
  full-suite scenario found; the top-level `throttle` scenario is the check
  written apart from the fix.
* The common-cell bench has no planted fault for the four-phase handshake's
  clearing of its acknowledging side while the requester is in reset, and
  the capture bench still passes without that clearing, because the
  capture's own gate then hides the request (its outputs shift by about nine
  cycles).
* The register map changed (IRQ_STATUS bit 5) while VERSION still reads
  0x0001_0000. The other strobe tests place the strobe 28.5 ns ahead, inside
  the in-place window but outside the nominal 32.6 to 40.7 ns.
* The register block's parameter sets now sit in EBR. After a register
  reset, entry 0 is rewritten while the lookups read it, so for about 100
  cycles their answers are undefined in hardware (before any slot work
  starts). That no lookup reads a row in the cycle it is written is checked
  by a bench monitor in three scenarios, not proven. With EBR output delays
  every longest register-block path starts at an EBR (seed 4 clears 163.84 MHz
  by 0.4%).
* The equalizer's buffer memory is marked `no_rw_check`, which rests on the
  second pass never reading while the first pass writes; no assertion checks
  it. The bench cannot catch a table ROM that synthesis turns into zeros.
* The pilot transform's bench cannot catch a wrong settle time of the close
  queue since its output register was added: in its three cases an old entry
  left in the queue holds the same beam and slot parity as the new close. A
  case where one beam completes a slot and the other is cut while the engine
  is idle does catch it, but is not in the bench yet.
* The model's streams keep every slot boundary exactly 15,360 samples apart,
  while the receiver's anchors follow the transceiver clock, so over many
  slots with a large clock offset the anchors walk away from the terminals'
  timing; the full-length scenario runs its clocks at 2 ppm.

Specification

* Every committed set reloads every beam's NCO, so the payload computer must
  write each beam's Doppler frequency for SET_SLOT with every commit
  (Receiver interface, Parameter sets; Design review, R25).
* The drift step's default (100 kHz/s) turns pilot 2 by under 2 degrees per
  step, so the reported drift index is decided by noise; a useful step is a
  few thousand kHz/s (Offset/drift combiner and peak search).

