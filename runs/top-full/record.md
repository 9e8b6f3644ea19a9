# Full-length top-level run top-full

`make top-full` (scripts/run_top.py, suite "full") under Verilator, on the RTL
of commit f3ca3a2, which is unchanged up to f40dd4f. The full suite has three
scenarios; the output below is build/top/full_suite.log.

## Cause

The requirements ask for the stated rates shown at full load in full-length
runs, and the review asks for the equalizer occupancy to be measured (R12).

## Result

`full_length`: 22 slots with eight MsgA on every beam at 12 dB, both
transceivers' clocks 2 ppm off the reference (one drifting), pair skews up to
0.6 ns, and a slot offset of 300,000.

    frames recorded 792, candidates in the scenario's slots 704
    LLR rate on the wire 405.5 Mb/s
    worst slot latency 390.5 us after the slot end
    equalizer occupancy 53.7% 54.5% 53.7% 54.5%, estimate engines 30.0% 30.0%
    pilot transform occupancy 80.0% 80.0%
    model check: 792 frames, 0 problems
    PASS in 631 s, 12.51 ms simulated

| Figure | Budget (Sizes and margins) | Measured |
|---|---|---|
| LLR rate on the wire | 405.5 Mb/s | 405.5 Mb/s |
| Worst slot latency, last frame after slot end | about 0.4 to 0.5 ms, 2 ms limit | 390.5 us |
| Equalizer occupancy per beam | 51% | 53.7 to 54.5% |
| Pilot transform occupancy per side | 80% | 80.0% |

Every one of the 792 frames matched the model bit for bit in the two-pass
check. `lock_loss` (transceiver A loses lock in a slot and relocks while B
runs, 7 slots) passed with 33 frames and no problem.

## What failed or went unchecked

`throttle` (a link throttled by a 9,000-byte gap per frame under full load)
failed: after the first drops at the deadline, beam 3 sends no more summaries,
while beams 0 to 2 go on. The deadline itself held (latest frame end 1.62 ms
after its slot). This is a listed known issue of the framer. The
`domain_resets` scenario of the full suite was not part of this run. Only one
seed of the stimulus was run, and the run times are on a shared machine.
