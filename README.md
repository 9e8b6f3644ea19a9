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
| `make perf` | The three performance runs on the model (`perf-detection`, `perf-false-alarm`, `perf-evm`) |
| `make ooc` | Out-of-context place and route of every large unit |
| `make pnr`, `make pnr-seeds` | Full place and route on the committed seed, or seeds 1 to 4, then `ecppack` |
| `make top-full` | Full-length top-level run (22 slots, every beam fully loaded, transceivers at +65 and -65 ppm) |
| `make unit-infra-faults`, `unit-infra2-faults`, `unit-dsp-faults`, `unit-sram-faults`, `unit-dsp-slow` | Planted faults in copies of each unit, and long random sweeps |
| `make crossings` | Routed delay and skew of every clock crossing in `constr/crossings.csv` |
| `make coverage`, `make gate-smoke`, `make four-state` | Line coverage by the top-level scenarios, the synthesized netlist against the model, and a four-state run of the whole receiver under Icarus |

`build/` holds every output and is never committed.

## Status

The status is that of commit 751374b unless a line names another run (later
commits change documents and run records only). `bash .ci/run` passed in a
fresh clone of 751374b in 11 min 3 s on the build machine, with other jobs
running (lint; model, pin and flow tests; the unit benches with 2 listed
expected failures; the 15 top-level CI scenarios; synthesis and pack at
69,299 LUT positions, 83% of the device, with 64,764 flip-flops, 176 EBR and
140 multipliers; the planted-bug check). It passed again in a fresh clone of
9395bda, whose later commits are documents and records, in 10 min 26 s. Each
figure below names the run that made it, and each run record names its
commit.

Met:

* Every slot of every beam is searched over the whole grid: eight sequences,
  delay bins 33 to 70 around the 32-sample window, seven or eight offset bins
  and five drift steps, with the parameter set carried by each slot's work
  (review finding R1).
* Missed MsgA under 1% at 0 dB per-subcarrier SNR anywhere in the grid: none
  missed in 96,000 slots over 96 cells (delays 0, 0.5, 31 and 31.9 with the
  anchor a sample early, on time and late, offsets and drifts on and between
  grid points, every sequence), worst-cell bound 0.30% at 95% confidence
  (`runs/perf-detection`, fresh clone of 9395bda).
* False detections under 0.1% per slot on noise alone: 11 in 100,000 slots
  with seven and with eight offset bins, bound 0.018% (`runs/perf-false-alarm`,
  clean tree of 07fa914).
* The RTL units match the model bit for bit in their unit benches (FFT,
  demodulator, pilot transform, combiner, descriptor link, equalizer, capture
  and mixer, register block, framer and MAC, grid SRAM side with the SRAM
  model), which run in CI (`make unit`). The grid SRAM side now leaves the bus
  idle for two cycles from a write burst to a read, as specified.
* The grid SRAM controller's ordering is model-checked in Murphi (`make
  model`: nine configurations pass, eleven planted faults are found).
* Every port has its pin, bank and I/O standard, and every clock a frequency
  constraint (`scripts/check_pins.py`, in CI). The whole design synthesizes
  and packs for the device in CI.
* The top-level testbench, written from the specification, passes its 15 CI
  scenarios bit for bit against the model in two passes, with the anchors
  checked against the slot timer and the 2 ms deadline at each frame's end
  (`make top-ci`, 38 tests, at a646229, the RTL of 751374b). Besides the nine
  of before, CI now runs short forms of lock loss, clock stop, soft resets
  and domain resets, a throttled link, and a core PLL lock loss in service
  (register-block reset, IRQ_STATUS bit 5, SLOT_OFFSET lost and rewritten,
  every domain restarted). The soft-reset scenario passes since a slot cut
  inside its first pilot symbol is reported (commit 5b70999, ported in
  b8a12a9), and XCVR_STATUS clock good stays valid through a capture soft
  reset.
* The model's streams follow the transceiver clock, and the full-length run
  (`runs/top-full`, the RTL of 751374b, 22 slots, every beam with eight
  candidates, transceivers at +65 and -65 ppm, the largest offset the
  capture rules allow) matches the model in all 792 frames, carries 405.5
  Mb/s of LLRs and sends the slot's last frame at most 390.6 us after the
  slot ends, against the 2 ms deadline. Equalizer occupancy is 53 to 54% a
  beam and pilot transform occupancy 80% a side. In the same full suite the
  domain resets, soft resets, a transceiver clock stop and a lock loss pass.
* Out of context at 751374b, twelve of the fourteen large units meet a third
  above each of their clocks on seeds 1 and 2 (`runs/ooc`), among them the
  grid SRAM controller at 211.9 and 211.2 MHz in sram_clk against 204.8.
* Every clock crossing is listed in `constr/crossings.csv` (62 rows) and
  checked on the routed report by `scripts/crossings.py`. On the report of
  `runs/pnr-4` every crossing passes but the capture's frame-good status,
  which crossed from a LUT and now crosses from a flop (commit 334d6ed, not
  yet routed). The longest routed data crossing is 2.95 ns against 8.14 ns.
* Line coverage of the RTL by the top-level scenarios is 96.9% of the lines
  outside the generated tables (`runs/coverage`), the synthesized netlist
  matches the model on one scenario with yosys's own cell models
  (`runs/gate-smoke`), and a four-state run under Icarus shows no unknown
  control output after reset (`runs/four-state`). All three ran on 456e6c5
  and have not been repeated on 751374b.

Open:

* Timing is not closed on the device. The last routed run (`runs/pnr-4`,
  the RTL of d7e4aad, seed 2) reaches 89.37 MHz in dsp_clk against 122.88
  and 141.32 MHz in sram_clk against 153.6, with loop_clk, both Ethernet
  clocks and both capture clocks passing and no hold violation. The RTL of
  751374b (reset trees, registered outputs and hard-block registers in every
  unit, the two worst paths of that run) has been placed but not yet routed
  (`runs/pnr-5`). `make pnr-seeds` has not been run.
* Payload EVM within 1 dB of a receiver told the true offset and drift: met
  in the model with the cancellation of each candidate's own ICI and loop
  gains of 2^-1 and 2^-5 (at most 0.28 dB behind the reference without ICI,
  `runs/perf-evm`, commit 69e55c6), but that step is not in the RTL, and the
  receiver as built is 1.11 dB (one MsgA) and 1.55 dB (eight) behind at 20 dB.
* Out of context, the capture side misses the raised dsp_clk target on seeds
  1 and 3 (163.72 and 161.68 MHz against 163.84, into its reset
  synchronizer's input) and the Ethernet unit the raised eth_tx_clk target on
  seed 1 (165.04 MHz against 166.67); both pass on the other seeds
  (`runs/ooc`).
* Release 1.0 (VERSION 0x0100_0000) has not been made: it needs the routed
  timing, the EVM step in the RTL and every full-size run from a clean
  checkout of one commit.

## Known issues

Missed targets, failing tests, parts not yet built and weaknesses found, each
with its reason. Tests that fail stay in as strict expected failures.

Device and timing

* Timing is not met on the device. In `runs/pnr-4` (RTL of d7e4aad, seed 2)
  dsp_clk reaches 89.37 MHz and sram_clk 141.32. The worst dsp_clk path is
  the flag merge in `receiver_side` (the demodulator's close read pointer
  into `ended_slot`, 9.89 ns of routing), and the worst sram_clk path the
  write FIFO's EBR read without its output register. Both are changed in
  751374b (c34cd38 and c207b5e), which has not been routed. Only one seed of
  each netlist has been routed, and nextpnr gives no hold slack when nothing
  violates, so the hold margin is not known.
* The merged RTL (fe2546d to a646229) could not be placed as synthesized
  before. HeAP stalled in its first legalisation for 35 and 50 minutes,
  stopped after 10,000 attempts for one flip-flop in five other runs, and the
  static placer did not finish its strict legalisation in 50 minutes. nextpnr
  lets the eight flip-flops of a logic tile share one LSR net, and the many small LSR nets of
  gated synchronous resets made the flip-flops need at least 8,584 of the
  10,455 tiles. Synthesis now folds gated resets into the data logic
  (751374b), which brings it to 8,319 tiles at a cost of 4,105 LUT positions,
  and HeAP then legalises on seeds 1, 2 and 3 (`runs/pnr-5`). The margin is
  small: `runs/pnr-3` and `runs/pnr-4` needed 8,355 tiles and HeAP's attempt
  limit already had to be switched off for them. In the placer's estimate of
  the folded netlist both Ethernet clocks fall below 125 MHz on every seed
  tried (83.9 to 117.9 MHz, against 136.7 and 160.0 for d7e4aad), while
  dsp_clk's estimate rose from 62.8 to about 71 MHz.
* Routing the full device is slow: router1 took 1 h 31 min at 77% of the LUT
  positions (`runs/pnr-3`) and 2 h 39 min on a loaded machine
  (`runs/pnr-4`), and router2 let the overused wires grow again after about
  ten iterations in every run (`runs/pnr-2`). Routing a saved placement in a
  second nextpnr process does not keep the router or the order of the global
  buffers, so every run places and routes in one process.
* The design is over the requirements' size estimates: 69,299 LUT positions
  (83% of the device), 64,764 flip-flops, 176 EBR and 140 multipliers (`make
  pack` at 751374b), against 47,600 LUT positions, 122 EBR and 116
  multipliers. Storage moved into EBR and products into multipliers over the
  area changes, registered outputs and reset trees added flip-flops, and the
  folded resets added LUTs. The unit sections give the breakdowns.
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
* The external timing budgets now take the routed I/O-path figures of
  `runs/pnr-4` (`scripts/io_paths.py`), with the rest marked assumed (clock
  insertion, fast corner, DELAYF step, board and part timing). With them the
  SRAM read data miss setup by 0.34 ns at the RTL's 34 DELAYF taps, because
  nextpnr charges 0.600 ns from each pad into its input register, and 7 taps
  would close; the default has not been changed and the taps must be swept
  on a board. The SRAM data bus enable reaches the pads from a fabric
  register through two LUTs (2.49 to 5.69 ns), not from the tristate
  register, so one idle cycle from a write to a read would not close; the
  controller's two cycles do, but the testbench's SRAM model checks only one.
  Each SRAM address bus is split over two edges of the die, and its skew is
  assumed (0.2 ns), not reported. The LVDS training rule needs the pairs of a
  transceiver within 64 taps of each other, 0.8 ns at the fast corner's step
  (Timing budgets).
* The floorplan (`doc/floorplan.rst`) describes the placement of
  `runs/pnr-4`, not of 751374b. In that run the first two flops of one SRAM
  reset synchronizer were placed 5.3 ns of routing apart, since nothing keeps
  a synchronizer's flops together, and the routed netlist shows two stage
  flops per reset synchronizer where the RTL has three (not looked into).
  The changed reset sections of the clock and reset plan have not been
  through a review of their own.
* The crossing check takes every crossing into an asynchronous reset pin as a
  reset-synchronizer assertion and finds those rows by name, and it passes a
  flop that synthesis shares between two identical FIFOs as "shared".

Performance

* EVM against a reference that removes the offset sample by sample before
  the FFT: the receiver as built is 1.11 dB (one MsgA) and 1.55 dB (eight)
  behind at 20 dB with seven offset bins, and 1.49 and 1.81 dB with eight
  (`runs/perf-evm`, commit 69e55c6). The model's option (a four-neighbour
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
* A slot cut before its first pilot is closed by the pilot transform's
  timeout (32,768 cycles) and must reach the combiner after it has finished
  the slot before. The margin is estimated at about 700 samples in the worst
  case and is not proven, and the unit benches of the demodulator and pilot
  transform have no such case (the top-level soft-reset scenarios cover it).
* The transceiver clock tolerance of 65 ppm is derived from the capture's
  rule that anchors are 15,360 samples apart give or take one; neither the
  requirements nor the receiver interface state one.
* The coverage, gate-level and four-state runs are from 456e6c5, before the
  timing changes of every unit, and have not been repeated on 751374b.
  `perf-detection` (fresh clone of 9395bda) and `perf-false-alarm` (clean
  tree of 07fa914) were run again from committed trees with the same
  figures, but the three performance runs are not yet from one commit.
* A dropped record still costs its beam a turn of the framer's round robin,
  in the RTL and in the model alike, so an equalizer that is itself late
  after a burst of deadline drops can fall one turn behind per dead record.
* The register block's parameter sets sit in EBR. After a register reset,
  entry 0 is rewritten while the lookups read it, so for about 100 cycles
  their answers are undefined in hardware (before any slot work starts). The
  no-collision rules of the parameter sets and of the equalizer buffer are
  now assertions in simulation (`tb/assertions`), not proofs.
* `scripts/run_top.py` leaves the planted SRAM faults of `sram_faults` in
  the model for the rest of a worker process, so a model-checked scenario
  that follows it in the same worker can fail (`make coverage` runs each
  scenario in a fresh process; `make top-ci` and `make top-full` do not meet
  the case). The Doppler mixer's NCO stays in its first and fourth quadrants
  in every top-level scenario, and the gate-level test empties one table ROM
  of 40 (`runs/coverage`, `runs/gate-smoke`).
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
