# Framer: throttled link and resets in mid-quarter

Two faults on the transmit side were found by the top-level scenario
`throttle` and by the framer's unit testbench, and mended in 19aa2bd. The
framer section (its buffer paragraphs and Time base) states the behaviour that
resulted; this record keeps the cause and the before-and-after figures.

In `throttle` (TX_GAP of 9,000 bytes under full load) the candidates of the
first loaded slot run into their deadline, and beam 3 sent no further summary
within the run. The frame buffer gave a sent record's bytes back only after the frame's
gap. Beam 3 had sent the last frame before the deadline, so its last
candidate was still filling when the other beams dropped their dead records,
and it completed about 5 µs after that burst. Each of beam 3's dead records
then took a turn of three 79 µs frames of the others, and its next summaries
passed their own deadlines in the queue. The buffer now gets the bytes back at
the first FCS byte (`eth_transmit`, `payload_done`).

After a reset of either side in mid-quarter, `eth_slot_time` counted the
cycles of the quarter from the moment it first saw it, so the time estimate
lagged by up to a quarter (15,625 cycles) until the next quarter began, and
frames could be sent that finished after their deadline. Each snapshot now
carries the cycles into the quarter (Time base).

| Run | Before | After |
|---|---|---|
| `scripts/run_top.py tests/cases/top/throttle.json` | Fail: beam 3 has no summary for slot 4 and six candidates without a summary, TX_DROPPED_SUMMARIES 5 | Pass, model check of 4 frames without problems, TX_DROPPED_SUMMARIES 4 |
| `tests/unit/test_framer_throttle.py` | Fail: `beam 3: no summary of slots [101]` | Pass |
| `test_deadline_after_reset_in_mid_quarter` in `tests/unit/test_framer.py` | Expected failure | Pass |
| `make ooc-eth_unit` (seed 1), `eth_tx_clk` Fmax | 157.08 MHz | 160.08 MHz |
| `make ooc-eth_unit` (seed 1), LUT positions and flip-flops | 3,475 and 2,991 | 3,652 and 3,170 |

The "before" column of the unit test comes from the same test run against the
earlier RTL. The out-of-context target for `eth_tx_clk` (166.67 MHz, a third
above 125 MHz) is missed before and after, on paths in the frame buffers. The
wider snapshot and the conversion pipeline cost about 180 LUT positions and
180 flip-flops. The CI scenarios and `domain_resets` were run again with
both fixes and pass. `full_length` and `lock_loss` were not run again.
