# Line coverage of the RTL by the top-level testbench

## Cause

The release rules ask for the top-level testbench to cover 90% of the RTL's
lines. The RTL has changed in every folder since the run on 456e6c5, and the
CI suite has grown from nine to 23 scenarios, so the measurement was repeated
on the current RTL.

## Set-up

`make coverage` (`scripts/coverage.py`) verilates the top-level testbench
with `--coverage-line` into `build/coverage`, apart from the normal build in
`build/top`. It runs the scenarios with their usual checks, each in a fresh
process and writing its own coverage file, and merges the files with
`verilator_coverage --write`. A line of `rtl/` is counted when Verilator puts
a line or branch point on it, and it is covered when any instance runs it.
Declarations and continuous assignments carry no point, so they are not
counted.

The three generated table files (`nco_table.sv`, `equalizer_roms.sv`,
`equalizer_tables.sv`, 4,176 lines) run every line while their contents are
built at start-up, whether a table entry is ever read or not. The target is
therefore judged on the other 4,107 lines, and the figure with the tables is
given beside it.

The machine was shared with place and route, so we kept to three jobs in
all. The make variable that sets the scenario jobs also carried the build
jobs, which the target otherwise leaves at four:

```
make coverage COVERAGE_JOBS="2 --build-jobs 2"
python3 scripts/coverage.py --suite ci --suite full --jobs 2 --build-jobs 2
```

## Scenarios

Commit 6a94b90, from a clean tree with nothing committed before the run. All
23 CI scenarios and all five full-suite scenarios ran, two at a time. The
build took 284 s and the scenarios 1,344 s, 1,629 s for the whole target.
Every scenario passed. `soft_resets`, the listed expected failure of the run
on 456e6c5, is no longer listed and passed. The wall times below are those
of runs two side by side on a loaded machine.

| Scenario | Suite | Simulated | Wall time | Result |
|---|---|---|---|---|
| `capture_reset_early` | CI | 3.90 ms | 81 s | pass |
| `clock_stop_early` | CI | 3.90 ms | 80 s | pass |
| `clock_stop_short` | CI | 4.02 ms | 82 s | pass |
| `core_lock_loss` | CI | 3.94 ms | 79 s | pass |
| `domain_resets_short` | CI | 4.02 ms | 85 s | pass |
| `lock_loss_early` | CI | 3.90 ms | 80 s | pass |
| `lock_loss_short` | CI | 4.40 ms | 131 s | pass |
| `realign_step` | CI | 2.90 ms | 62 s | pass |
| `soft_resets_short` | CI | 3.52 ms | 77 s | pass |
| `parameter_changes` | CI | 3.02 ms | 117 s | pass |
| `pilot_cut` | CI | 2.46 ms | 54 s | pass |
| `realign_short` | CI | 2.40 ms | 52 s | pass |
| `strobe_faults` | CI | 2.90 ms | 60 s | pass |
| `eth_rx_reset` | CI | 2.52 ms | 54 s | pass |
| `full_load` | CI | 2.52 ms | 95 s | pass |
| `link_down` | CI | 2.40 ms | 43 s | pass |
| `loop_reset` | CI | 2.52 ms | 52 s | pass |
| `noise_only` | CI | 2.40 ms | 86 s | pass |
| `one_per_beam` | CI | 2.44 ms | 89 s | pass |
| `sram_faults` | CI | 2.40 ms | 87 s | pass |
| `throttle` | CI | 3.82 ms | 77 s | pass |
| `register_map` | CI | 0.27 ms | 6 s | pass |
| `sram_trim` | CI | 0.61 ms | 12 s | pass |
| `full_length` | full | 12.52 ms | 381 s | pass |
| `domain_resets` | full | 5.52 ms | 132 s | pass |
| `soft_resets` | full | 5.52 ms | 126 s | pass |
| `clock_stop` | full | 5.02 ms | 111 s | pass |
| `lock_loss` | full | 5.40 ms | 148 s | pass |

## Result

Commit 6a94b90 with the script of 589720d, `make coverage`:

```
scenarios ran in 1344 s of wall time
Total coverage (9090/9826) 92.00%
line coverage 97.6% (4008 of 4107) without the generated tables, 98.8% with them, target 90%
```

The `Total coverage` line is `verilator_coverage`'s own count over every
point, the testbench's included, and is not the figure the target is judged
on.

The target still fails on too little stimulus. The coverage file of
`register_map` alone, merged and reported the same way
(`python3 scripts/coverage.py --report-only tests/cases/top/register_map.json`),
gives `line coverage 62.5% (2567 of 4107)` and `FAIL: line coverage 62.5% is
under the 90% target`, with exit status 1. The CI column below comes from
`--suite ci --report-only` on the same coverage files.

| Folder | Lines | CI scenarios | CI and full suite |
|---|---|---|---|
| rtl/capture | 1,491 | 98.7% | 98.7% |
| rtl/common | 95 | 100.0% | 100.0% |
| rtl/dsp | 1,303 | 99.3% | 99.3% |
| rtl/eth | 422 | 94.1% | 94.1% |
| rtl/loop | 3,814 | 99.8% | 99.8% |
| rtl/regs | 529 | 95.7% | 95.7% |
| rtl/sram | 514 | 97.7% | 98.4% |
| rtl/top | 115 | 93.0% | 93.0% |
| Without the generated tables | 4,107 | 97.5% | 97.6% |
| All RTL | 8,283 | 98.8% | 98.8% |

| Figure | 456e6c5 | 6a94b90 |
|---|---|---|
| Scenarios (CI and full) | 9 and 6 | 23 and 5 |
| Without the generated tables | 96.9% (3,853 of 3,975) | 97.6% (4,008 of 4,107) |
| All RTL | 98.5% | 98.8% |
| Lines not reached | 122 | 99 |
| `register_map` alone | 61.7% | 62.5% |

The full suite now adds only four lines to the CI scenarios, the elements
that `grid_sram_ctrl.sv` returns as missing (1278 to 1281).

Modules under 95% with both suites (the report in `build/coverage/report.md`
lists every module):

| Module | Lines | Covered |
|---|---|---|
| capture_registers | 55 | 85.5% |
| eth_frame_buffer | 80 | 86.2% |
| eth_registers | 57 | 87.7% |
| eth_receive | 41 | 87.8% |
| regs_parameter_sets | 193 | 90.2% |
| capture_tagger | 52 | 90.4% |
| descriptor_link_tx | 33 | 90.9% |
| capture_supervisor | 47 | 93.6% |
| capture_reader | 115 | 93.9% |

`lock_filter`, `grid_sram_side` and `capture_training`, under 95% on
456e6c5, are now above it. `core_lock_loss` reaches the PLL lock filter, and
`pilot_cut`, `realign_short` and `realign_step` reach the close of a slot
still open in the pilot transform, which no scenario reached before. Every
scenario that trains reaches the same lines of `capture_training.sv`, so its
gain does not come from the new scenarios.

## Uncovered groups

Most of the 99 lines not reached are fault paths that no scenario provokes:

* `descriptor_link.sv` 158 to 160: a descriptor dropped because the
  loop-side FIFO has no room.
* `eth_frame_buffer.sv` 153 to 156 and 167 to 174: a record discarded for a
  misplaced slot tag, for running past the longest record or for ending in
  its header. The receiver never writes one.
* `capture_training.sv` 305 to 308 and `capture_supervisor.sv` 87 to 89: a
  failed verify, which asks for the pattern again, and a hold while
  training. The transceiver model always sends a clean pattern.
* `capture_tagger.sv` 87 to 90: the tag FIFO full at the second beam's first
  sample.
* `capture_reader.sv` 135, 148, 156 and 164 to 166: a discard while the
  reader waits for a tag, looks up or advances, and the ISSUE state left
  without an issue.
* `ofdm_demod.sv` 356 and 366 to 368: a slot refused because the other
  record is still held, and the end of a held slot.
* `grid_sram_ctrl.sv` 757, 758 and 776: a read issued in the cycle a flush
  starts, and a write burst that ends straight into another. Lines 1045 to
  1052 are the publisher's jump to a new slot.
* `equalizer_estimate.sv` 526, 549 and 582: a zero spread and the saturated
  SNR index and exponent.
* `eth_receive.sv` 37 to 56: a received frame that starts without its
  preamble or with a bad byte, or ends inside the preamble. The PHY model
  sends well-formed frames only.

The rest are register reads that no scenario makes: the MAC addresses,
TX_GAP and MDIO_COMMAND in `eth_registers.sv`, the capture event counters
(DATAPATH_DROPS, SEARCH_EVENTS, LAST_CLOSE) in `capture_registers.sv`, and
the transceiver mailbox word in `regs_xcvr_spi.sv`. Besides those, the
combiner overrun count in `capture_registers.sv` never counts, an SPI command
byte is never unknown, and the default arms of the state machines and read
multiplexers are never taken. `eth_transmit.sv` never pads a frame, because
every frame is longer than the minimum.

Three groups say more about the bench than about fault paths. The Doppler
mixer's NCO never enters its third quadrant (`doppler_mixer.sv` 126), so
the sign handling of that quadrant is not checked at the top level. Every
scenario leaves SAMPLE_OFFSET at 0, so the capture tagger's offset delay
never counts down (`capture_tagger.sv` 102) and the top level never checks a
delayed first sample, although the testbench takes a `sample_offset` per
scenario. In `regs_parameter_sets.sv`, the search for a stored set equal to
the one committed never finds one, and no slot boundary falls in the search
or the decision (328 to 344). The case arms of `field_mask` and
`field_default` (56 to 73) are counted zero although the function runs every
cycle, which we take to be how Verilator counts a function it inlines. We
did not look into it further.

## Run on the RTL of 389664d

`make coverage` on main at 49eb6ca (the RTL of 389664d, whose reset copies
start at 1), in the work tree beside place and route, with the default two
scenario jobs. The same 28 scenarios ran and passed (build 255 s, scenarios
1,345 s), and the figure is unchanged:

```
line coverage 97.6% (4009 of 4108) without the generated tables, 98.8% with them, target 90%
```

The scenarios `sample_offset` and `doppler_quadrants` came after this run
and were not in it. They reach `capture_tagger.sv` 102, `doppler_mixer.sv`
126 and the register reads named above (`runs/offset-doppler-registers`).

## Run on 9283a75

`make coverage` in a fresh clone of 9283a75, which adds the scenarios
`sample_offset`, `doppler_quadrants` and `realign_lock_loss` and the flag
merge kept by slot parity. All 31 scenarios (26 CI, 5 full) pass, build
267 s, scenarios 1,503 s, two at a time beside place and route:

```
line coverage 98.0% (4024 of 4108) without the generated tables, 99.0% with them, target 90%
```

The 15 lines gained are those the new scenarios reach (`capture_tagger.sv`
102, `doppler_mixer.sv` 126 and the register reads of
`runs/offset-doppler-registers`).

## Run on c42f57b

`make coverage` in a fresh clone of c42f57b (RTL of 9283a75, the model's
lock-lost input and the scenario `lock_loss_late`). All 32 scenarios (27 CI,
5 full) pass, build 267 s, scenarios 1,513 s, beside place and route:

```
line coverage 98.0% (4024 of 4108) without the generated tables, 99.0% with them, target 90%
```

`lock_loss_late` reaches no line that the other scenarios leave out.

## What failed or went unchecked

Nothing failed. Line coverage says nothing about expressions, toggles or
states, and the generated tables' entries are not known to have been read.
The figures come from one stimulus seed per scenario. The wall times are of
two runs side by side on a machine busy with place and route, so they are
not comparable with the one-at-a-time times of the run on 456e6c5.
