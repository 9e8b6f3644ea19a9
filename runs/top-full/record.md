# Full-length top-level run top-full

`make top-full` (scripts/run_top.py, suite "full") under Verilator on the RTL
of commit 751374b, two scenarios side by side, 543 s of wall time on a shared
machine. The full suite now holds five scenarios, since `throttle` moved into
CI with the short forms of the others.

## Cause

The requirements ask for the stated rates shown at full load in full-length
runs, and the review asks for the equalizer occupancy to be measured (R12).
Since the model's streams follow the transceiver clock, `full_length` runs
at the largest offset the capture rules allow, and the RTL has changed in
every unit for timing (reset trees, registered outputs, hard-block
registers), so the run was repeated.

## Result

`full_length`: 22 slots with eight MsgA on every beam at 12 dB, transceiver
A at +65 ppm and B at -65 ppm drifting 0.2 ppm/ms, pair skews up to 0.6 ns,
and a slot offset of 300,000.

    frames recorded 792, candidates in the scenario's slots 704
    LLR rate on the wire 405.5 Mb/s
    worst slot latency 390.6 us after the slot end
    equalizer occupancy 52.7% 53.6% 52.7% 53.6%, estimate engines 29.5% 29.5%
    pilot transform occupancy 80.0% 80.0%
    model check: 792 frames, 0 problems
    PASS in 415 s, 12.52 ms simulated

| Scenario | Frames | Model check | Worst latency | Result |
|---|---|---|---|---|
| `full_length` | 792 | 792 frames, 0 problems | 390.6 us | pass |
| `domain_resets` | 225 | 108 frames, 0 problems | 722.6 us | pass |
| `soft_resets` | 253 | 182 frames, 0 problems | 722.6 us | pass |
| `clock_stop` | 198 | 198 frames, 0 problems | 390.6 us | pass |
| `lock_loss` | 33 | 33 frames, 0 problems | 282.3 us | pass |

| Figure | Budget (Sizes and margins) | Before (104c4b6, 2 ppm) | 751374b, 65 ppm |
|---|---|---|---|
| LLR rate on the wire | 405.5 Mb/s | 405.5 Mb/s | 405.5 Mb/s |
| Worst slot latency, last frame after slot end | about 0.4 to 0.5 ms, 2 ms limit | 390.7 us | 390.6 us |
| Equalizer occupancy per beam | 51% | 52.7 to 53.6% | 52.7 to 53.6% |
| Pilot transform occupancy per side | 80% | 80.0% | 80.0% |

Every one of the 792 frames matched the model bit for bit in the two-pass
check. `soft_resets`, the listed failure of the run before, now passes with
the two summaries of the slot cut inside its first pilot symbol.

## Run on the mended RTL

`make top-full` ran again on the RTL of 389664d (the short-slot mends and
reset copies that start asserted), two scenarios side by side, 489 s of wall
time on a machine busy with place and route. All five pass.

| Scenario | Frames | Model check | Worst latency | Result |
|---|---|---|---|---|
| `full_length` | 792 | 792 frames, 0 problems | 390.7 us | pass |
| `domain_resets` | 226 | 108 frames, 0 problems | 722.6 us | pass |
| `soft_resets` | 253 | 182 frames, 0 problems | 722.6 us | pass |
| `clock_stop` | 198 | 198 frames, 0 problems | 390.6 us | pass |
| `lock_loss` | 33 | 33 frames, 0 problems | 282.3 us | pass |

`full_length` gives the same LLR rate (405.5 Mb/s), equalizer occupancy
(52.7 to 53.6%) and pilot transform occupancy (80.0%) as on 751374b, and its
last frame leaves 390.7 us after the slot end. `domain_resets` records one
frame more than before (226); its model-checked frames are the same 108. We
did not look into which frame that is.

## Run on 9283a75

`make top-full` in a fresh clone of 9283a75 (the flag merge kept by slot
parity; the testbench now reads the transceiver windows' counters and last
close at the end of every run), two scenarios side by side, 491 s. All five
pass with the same frame counts and model checks as on 389664d.
`full_length` now simulates 12.55 ms and its equalizer occupancy reads 51.6
to 52.5% a beam (52.7 to 53.6% before). The six added register reads
lengthen the run, and the occupancy's last window ends with the run
(`scripts/run_top.py`, `metrics`), which we take to be the cause without
having confirmed it. LLR rate (405.5 Mb/s), worst latency (390.7 us) and
pilot transform occupancy (80.0%) are unchanged.

## Run on c42f57b

`make top-full` in a fresh clone of c42f57b (RTL of 9283a75 with the
model's lock-lost input for a slot that an outage ends), two scenarios side
by side beside place and route, 503 s. All five pass with the same frame
counts, model checks and figures as on 9283a75: 792 frames bit-exact in
`full_length`, 405.5 Mb/s of LLRs, worst latency 390.7 us, equalizer
occupancy 51.6 to 52.5% a beam and pilot transform occupancy 80.0%.

## What failed or went unchecked

Nothing failed. Only one seed of the stimulus was run, the run times are on
a shared machine, and the run is of the RTL in simulation, not of the
synthesized netlist.
