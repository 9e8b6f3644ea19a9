# Lock loss after a slot's last FFT window

## Cause

The Receiver interface (Transceiver LVDS format) and the specification
overview (Lock loss and relock) flag every slot in progress at a lock loss
as lock lost, and cut short only where a window of the slot had not arrived.
The RTL does so. The model's slot call derived both flags from the sample
count alone: fewer than 15,324 samples gave cut short and lock lost, 15,324
or more gave neither. A lock loss in the last 36 samples of a slot therefore
left the slot unflagged in the model and flagged lock lost in the RTL, and no
top-level scenario put a lock loss there.

## Fix

`Receiver.slot` takes `lock_lost`, true when a lock loss, capture reset or
transceiver clock stop ended the slot. It sets the lock-lost flag and aborts
the beam's mixer, so the next slot is flagged resumed. Cut short follows
from a missing window, and a slot shorter than 15,324 samples without either
`lock_lost` or `realigned` is refused. The stimulus writer's expected frames
and `run_top.py`'s slot-by-slot check pass `lock_lost` for a slot that a
declared outage ends.

Two tests came with it. `model/tests/test_lock_loss.py` ends slots of
15,324, 15,340 and 15,359 samples with a lock loss (lock lost only, nothing
erased, LLRs equal to a full slot's, next slot resumed), one of 15,323
(both flags, 72 erased elements) and a short slot with no reason (refused).
The top-level scenario `lock_loss_late` (CI) gives transceiver A four bad
frame cycles from stream sample 30,765, 0.6 us before the end of slot 1, so
15,338 of that slot's samples arrive. Its new expectation
`lock_lost_slots` checks the summary and every candidate frame for the
lock-lost flag. Retraining after a loss that late keeps side A down past the
second boundary, so `run_top.py` excuses the model check's missing summary
of a slot that starts within 0.7 ms of a frame or clock outage's end where
the scenario lists that slot as absent.

## Runs

Model of cad044a (before) and 3ba5b46 (after), RTL of 9283a75 in both.
Verilator build with `--build-jobs 2`.

Before, `python3 scripts/run_top.py --jobs 1 tests/cases/top/lock_loss_late.json`:

```
model check: 20 frames, 2 problems
problem: beam 0 slot 4 (anchor 15427): frame 0 of the slot differs from payload byte 7
problem: beam 1 slot 4 (anchor 15427): frame 0 of the slot differs from payload byte 7
FAIL in 66 s, 3.92 ms simulated
```

Byte 7 of the candidate frames and byte 14 of the summary frames (the
flags) were the only bytes that differed: the RTL gave 2, the model 0. Every
testbench check passed, the new lock-lost check among them.

| Test | cad044a | 3ba5b46 |
|---|---|---|
| `model/tests/test_lock_loss.py` | 5 fail (4 on the unknown keyword, 1 does not refuse) | 5 pass |
| `lock_loss_late` | FAIL, slot 4's flags on beams 0 and 1 | pass |
| `make top-ci` | 61 pass (without the new tests) | 64 pass |

`bash .ci/run` passed in a fresh clone of 3ba5b46 (13 min 22 s, with four
place-and-route runs beside it).

## What went unchecked

The model's own slot check still excuses only the slot after an outage; the
wider relock excuse sits in `run_top.py` and applies where a scenario lists
the slot as absent. A capture reset (`outage_kind` none) and a clock stop in
the last microsecond of a slot were not run, only the bad frame pattern.
