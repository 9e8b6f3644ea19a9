# Full-length top-level run top-full

`make top-full` (scripts/run_top.py, suite "full") under Verilator, first on
the RTL of commit f3ca3a2 and again on commit 104c4b6, after the framer, the
register block, the combiner, the FFT core, the equalizer, the pilot
transform's bundle read and the grid controller's publisher had changed. The
output below is `build/top/full.log` of the second run (six scenarios, four
side by side, 632 s of wall time).

## Cause

The requirements ask for the stated rates shown at full load in full-length
runs, and the review asks for the equalizer occupancy to be measured (R12).

## Result

`full_length`: 22 slots with eight MsgA on every beam at 12 dB, both
transceivers' clocks 2 ppm off the reference (one drifting), pair skews up to
0.6 ns, and a slot offset of 300,000.

    frames recorded 792, candidates in the scenario's slots 704
    LLR rate on the wire 405.5 Mb/s
    worst slot latency 390.7 us after the slot end
    equalizer occupancy 52.7% 53.6% 52.7% 53.6%, estimate engines 29.5% 29.5%
    pilot transform occupancy 80.0% 80.0%
    model check: 792 frames, 0 problems
    PASS in 632 s, 12.52 ms simulated

The first run, on f3ca3a2, gave the same rate and 390.5 us, with equalizer
occupancies of 53.7 to 54.5%.

| Scenario | Frames | Model check | Worst latency | Result |
|---|---|---|---|---|
| `full_length` | 792 | 792 frames, 0 problems | 390.7 us | pass |
| `domain_resets` | 225 | 108 frames, 0 problems | 722.6 us | pass |
| `soft_resets` | 251 | 180 frames, 0 problems | 722.6 us | expected failure: no summary of slot 4 on beams 0 and 1 |
| `clock_stop` | 198 | 198 frames, 0 problems | 390.7 us | pass |
| `lock_loss` | 33 | 33 frames, 0 problems | 282.2 us | pass |
| `throttle` | 29 | 4 frames, 0 problems | 1,688.1 us | pass |

| Figure | Budget (Sizes and margins) | Measured |
|---|---|---|
| LLR rate on the wire | 405.5 Mb/s | 405.5 Mb/s |
| Worst slot latency, last frame after slot end | about 0.4 to 0.5 ms, 2 ms limit | 390.7 us |
| Equalizer occupancy per beam | 51% | 52.7 to 53.6% |
| Pilot transform occupancy per side | 80% | 80.0% |

Every one of the 792 frames matched the model bit for bit in the two-pass
check.

## What failed or went unchecked

`soft_resets` fails on one receiver fault, listed in the README: when the
capture A reset lands inside the slot's first pilot symbol after the slot was
tagged, neither beam of side A sends the slot's summary, which the model
flags cut short and lock lost. The other checks of that scenario pass.
`throttle`, which failed on f3ca3a2 (beam 3 stopped after the deadline
drops), passes since the framer fix. Only one seed of the stimulus was run,
and the run times are on a shared machine.
