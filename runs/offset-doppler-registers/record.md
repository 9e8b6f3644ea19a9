# Top-level scenarios for SAMPLE_OFFSET, the Doppler NCO's quadrants and unread registers

## Cause

The line-coverage run (`runs/coverage`) found that no top-level scenario set
SAMPLE_OFFSET, that the Doppler mixer's NCO never entered its third quadrant,
and that no scenario read the MAC addresses, TX_GAP, MDIO_COMMAND, the
mailbox word or a transceiver window's DATAPATH_DROPS, SEARCH_EVENTS and
LAST_CLOSE. Two CI scenarios now do, `sample_offset` and
`doppler_quadrants`, with two new checks in `scripts/run_top.py`: the stream
position of every tag, and with `expect.detected` every link of the scenario
found at its delay and at its offset less the beam's Doppler frequency.

## Testbench fault found

The testbench started each stream `2 x SAMPLE_OFFSET` samples after the
slot boundary, twice what the Receiver interface (Transceiver LVDS format)
gives, because it multiplied the sample period where the interface counts
transceiver clock cycles. The model takes no SAMPLE_OFFSET, and the existing
anchor checks (pin window and anchor spacing) held, so only the new checks
saw it. On the testbench of 49eb6ca, `sample_offset` gave:

```
problem: side a slot 3: tagged stream sample -4028, expected 66.3 from its pin time
problem: side b slot 3: tagged stream sample -1168, expected 66.2 from its pin time
problem: beam 0 slot 3: sequence 3 not detected
problem: OverflowError: can't convert negative int to unsigned
FAIL in 42 s, 2.53 ms simulated
```

All eight links were missed. The testbench now places the stream
SAMPLE_OFFSET samples late and releases the datapath 100 us plus the larger
offset into the slot before the first, so that slot's delayed tag comes
while the datapath is held. With 4,095 samples the old release came before
that tag and was safe only because the transceivers lock 0.74 ms after
power-up.

## Runs

RTL of 49eb6ca (unchanged), testbench and harness of this branch, Verilator
5.046, three jobs at most beside place-and-route runs.

| Scenario | Content | Simulated | Wall time | Result |
|---|---|---|---|---|
| `sample_offset` | SAMPLE_OFFSET 4,095 (A, 0 ppm) and 1,234 (B, -30 ppm), A's rewritten to 5 after training, 25 timed register checks | 2.56 ms | 44 s | pass |
| `doppler_quadrants` | Doppler 21.0, -33.7, 46.5 and -8.2 kHz, ramps 0, -15, 25 and -40 kHz/s, 11 links | 2.46 ms | 43 s | pass |

`make top-ci TOP_JOBS=3` gave 60 passed in 551 s (the 23 earlier scenarios,
the two new ones, the harness tests and the nine tests of
`tests/top/test_scenario_checks.py`). Every earlier scenario passes the
stream position check, with tags 0.5 samples before to 1.2 samples after
the position that their pin time gives in the recordings of that run. The two scenarios add 87 s of the 1,617 s of scenario time, about
30 s at three jobs.

## Planted faults

One copy of `rtl/` with each fault behind its own plusarg, built once
(`TOP_RTL`, `TOP_BINARY` and `TOP_PLUSARGS` of `run_top.py`).

| Fault | Scenario | Reported |
|---|---|---|
| Tagger takes SAMPLE_OFFSET at once, not at training | `sample_offset` | slot 4 of A 133 us early at the pins, LAST_CLOSE `01092c06`, stream positions, detections and model mismatches |
| Third quadrant with -sin negated | `doppler_quadrants` | first candidate frame of every slot and beam differs from the model, one offset 579 Hz off |
| Same | `parameter_changes`, `one_per_beam` | nothing, both pass |
| LAST_CLOSE without the resumed flag | `sample_offset` | `register 052 reads 01003c00, expected 01083c00` |
| DATAPATH_DROPS read one high | both | `register datapath_drops_a is 00000001` (and b) |
| SOURCE_LOW reads the destination, TX_GAP one high, MDIO_COMMAND without its read bit, mailbox word reads the received word | `sample_offset` | each register's timed check |

## Line coverage

`python3 scripts/coverage.py tests/cases/top/sample_offset.json
tests/cases/top/doppler_quadrants.json --jobs 2 --build-jobs 3` (build
255 s, scenarios 51 s) gives 94.7% (3,890 of 4,108 lines) for the two alone.
Merged with the per-scenario coverage files of a `make coverage` run of
49eb6ca on the same machine, they reach 15 more lines: CI from 97.5% to
97.9% (4,005 and 4,020 of 4,108), CI and full suite from 97.6% to 98.0%
(4,009 and 4,024). The lines are `capture_tagger.sv` 102 (the offset delay
counting down), `doppler_mixer.sv` 126 (the third quadrant),
`eth_registers.sv` 103 to 107 and 115, `regs_xcvr_spi.sv` 235 and
`capture_registers.sv` 149 to 154.

## What failed or went unchecked

Nothing failed on the RTL, so no expected failure was listed. LAST_CLOSE is
checked exactly only on the side at 0 ppm, and its flags and beam bit alone
on the other. Its beam bit 1 rests on beam 1's last window reaching the FFT
after beam 0's, which the demodulator's turn order gives and the interface
does not state. The counters are only seen at zero, and a transceiver that
retrains with the rewritten SAMPLE_OFFSET was not run. The detection
tolerances (half a sample, 250 Hz) come from one seed per scenario, whose
largest errors were 0.03 samples and 78 Hz. Whether the capture unit bench
would catch the quadrant fault was not run.
