# Line coverage of the RTL by the top-level testbench

## Cause

The release rules ask for the top-level testbench to cover 90% of the RTL's
lines. We measured it with the CI scenarios first and then added the
full-suite scenarios.

## Set-up

`make coverage` (`scripts/coverage.py`) verilates the top-level testbench
with `--coverage-line` into `build/coverage`, apart from the normal build in
`build/top`. It runs the scenarios two at a time with their usual checks,
each in a fresh process and writing its own coverage file, and merges the
files with `verilator_coverage --write`. A line of `rtl/` is counted when Verilator puts a line or branch
point on it, and it is covered when any instance runs it. Declarations and
continuous assignments carry no point, so they are not counted.

The three generated table files (`nco_table.sv`, `equalizer_roms.sv`,
`equalizer_tables.sv`, 4,176 lines) run every line while their contents are
built at start-up, whether a table entry is ever read or not. The target is
therefore judged on the other 3,975 lines, and the figure with the tables is
given beside it.

## Scenarios

All nine CI scenarios and all six full-suite scenarios ran. We measured the
CI scenarios first and the full suite after them, one scenario at a time. The
build took 825 s, the CI scenarios 1,092 s and the full-suite scenarios
1,368 s of wall time. `make coverage` then ran all fifteen two at a time in
993 s with the same result. `soft_resets` ended as its listed expected
failure, every other scenario passed. The wall times below are those of the
runs one at a time.

| Scenario | Suite | Simulated | Wall time | Result |
|---|---|---|---|---|
| `parameter_changes` | CI | 3.01 ms | 203 s | pass |
| `strobe_faults` | CI | 2.90 ms | 84 s | pass |
| `full_load` | CI | 2.52 ms | 162 s | pass |
| `link_down` | CI | 2.40 ms | 72 s | pass |
| `loop_reset` | CI | 2.52 ms | 87 s | pass |
| `noise_only` | CI | 2.40 ms | 168 s | pass |
| `one_per_beam` | CI | 2.44 ms | 162 s | pass |
| `sram_faults` | CI | 2.40 ms | 146 s | pass |
| `register_map` | CI | 0.27 ms | 7 s | pass |
| `full_length` | full | 12.52 ms | 596 s | pass |
| `domain_resets` | full | 5.52 ms | 170 s | pass |
| `soft_resets` | full | 5.52 ms | 172 s | expected failure |
| `clock_stop` | full | 5.02 ms | 145 s | pass |
| `lock_loss` | full | 5.40 ms | 196 s | pass |
| `throttle` | full | 3.82 ms | 89 s | pass |

## Result

Commit 456e6c5 with the script of 589720d, `make coverage`:

```
scenarios ran in 993 s of wall time
line coverage 96.9% (3853 of 3975) without the generated tables, 98.5% with them, target 90%
```

The target fails as it should on too little stimulus. The coverage of
`register_map` alone, merged and reported the same way, gives
`line coverage 61.7% (2452 of 3975)` and `FAIL: line coverage 61.7% is under
the 90% target`, with exit status 1.

| Folder | Lines | CI scenarios | CI and full suite |
|---|---|---|---|
| rtl/capture | 1,496 | 96.8% | 98.1% |
| rtl/common | 75 | 100.0% | 100.0% |
| rtl/dsp | 1,225 | 97.7% | 98.8% |
| rtl/eth | 423 | 93.9% | 93.9% |
| rtl/loop | 3,821 | 99.7% | 99.8% |
| rtl/regs | 562 | 95.6% | 95.6% |
| rtl/sram | 452 | 95.6% | 98.0% |
| rtl/top | 97 | 86.6% | 86.6% |
| Without the generated tables | 3,975 | 95.7% | 96.9% |
| All RTL | 8,151 | 97.9% | 98.5% |

Modules under 95% with both suites (the report in `build/coverage/report.md`
lists every module):

| Module | Lines | Covered |
|---|---|---|
| lock_filter | 3 | 66.7% |
| descriptor_link_tx | 29 | 75.9% |
| capture_registers | 55 | 83.6% |
| eth_registers | 58 | 84.5% |
| eth_frame_buffer | 74 | 85.1% |
| grid_sram_side | 25 | 88.0% |
| eth_receive | 37 | 89.2% |
| regs_parameter_sets | 213 | 90.1% |
| capture_tagger | 53 | 90.6% |
| capture_supervisor | 44 | 93.2% |
| capture_training | 177 | 93.8% |
| capture_reader | 113 | 93.8% |

## Uncovered groups

Most of the 122 lines not reached are fault paths that no scenario provokes:

* `descriptor_link.sv` 126 to 135: a descriptor dropped because the loop-side
  FIFO has no room, and a record cut because the reader side was reset.
* `eth_frame_buffer.sv` 144 to 166: a record discarded for running past the
  longest record or for ending in its header. The receiver never writes one.
* `pilot_transform.sv` 198 to 203: a new slot arriving while the beam's
  previous slot is still open, which closes the old one first.
* `capture_training.sv` 280 to 319 and `capture_supervisor.sv` 81 to 83: a
  failed training check or verify, which asks for the pattern again, and a
  hold while training. The transceiver model always sends a clean pattern.
* `capture_tagger.sv` 95 to 98: the tag FIFO full at the second beam's first
  sample.
* `grid_sram_ctrl.sv` 552, 577 and 823 to 826: a read issued in the cycle a
  flush starts, a stale head entry, and the publisher's jump to a new slot.
* `lock_filter.sv` 14: a core or Ethernet PLL losing lock, which no scenario
  causes (Known issues).

The rest are register reads that no scenario makes: ETH_CONTROL, the MAC
addresses, TX_GAP, ETH_STATUS and MDIO_COMMAND in `eth_registers.sv`, the
capture event counters (DATAPATH_DROPS, SEARCH_EVENTS, LAST_CLOSE) in
`capture_registers.sv`, SLOT_OFFSET and SET_SLOT in `regs_parameter_sets.sv`,
and the grid SRAM command register in `grid_sram_side.sv`. `eth_transmit.sv`
never pads a frame, because every frame is longer than the minimum.

Two groups say more about the bench than about fault paths. The Doppler
mixer's NCO never leaves its first and fourth quadrants (`doppler_mixer.sv`
119 and 120): the scenarios' Doppler frequencies, at most about 300 Hz, never
turn it a quarter turn away from its starting phase. The sign handling of the
other two quadrants is therefore not checked at the top level. And the case
arms of `field_mask` and `field_default` in `regs_parameter_sets.sv`
(56 to 73) are counted zero although the function runs every cycle, which we
take to be how Verilator counts a function it inlines. We did not look into
it further.

## What failed or went unchecked

The first `make coverage`, with both suites in one pool of two workers,
failed `clock_stop` and `soft_resets` on model mismatches in slots 3 and 4.
The recording of `clock_stop` passes the check in a fresh process, and
both scenarios pass (`soft_resets` as expected) in the later runs. `run_top.patch_faults`
gives the model's receiver the planted SRAM faults of `sram_faults` for the
rest of the worker process, and both scenarios ran after it in the same
worker. Since 6102538 every scenario of `make coverage` runs in a fresh
process. The pool of `scripts/run_top.py` reuses its workers too, so a run
of `--suite all`, or a list that puts a model-checked scenario after
`sram_faults` in one worker, can fail in the same way. `make top-ci` and
`make top-full` are not exposed, because no checked scenario follows
`sram_faults` there.

Apart from that, `soft_resets` ended on its listed receiver fault only.
Line coverage says nothing about expressions, toggles or states, and the
generated tables' entries are not known to have been read. The figures come
from one stimulus seed per scenario.
