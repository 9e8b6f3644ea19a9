# Tests of the short-slot mend paths

Four paths of the short-slot mends had no test: the demodulator's refused
start, the flag merge in `receiver_side`, the pilot transform's bundles by
slot parity and the grid SRAM controller's handling of an older close. The
RTL is that of 389664d (unchanged up to da8a377), the tests are those of
commit e064a38, on da8a377, run under Verilator 5 on the shared build machine
beside place-and-route runs.

## Cause and result

The demodulator refuses a start as its section gives. In case
`refused_start` slots 62 and 63 of beam 0 start at edges 62,169 and 62,490,
before slot 60's close mark at 63,838. Slot 62 is held and closed after 60
and 61, slot 63 leaves no element, close mark or bundle, `overruns` reads 1,
and slots 60 and 64 of beam 0 and both slots of beam 1 match the model.

The pilot transform writes a slot's bundle at `{beam, parity}` when the slot
opens. In case `short_pair` each beam's first slot is followed by two slots
that send only their bundles, 300 cycles apart, while the first slot's
frames are in the core. The second of them has the first one's parity:

    beam 0 slot A: close bundle is not the slot's own (slot count 502)
    beam 1 slot E: close bundle is not the slot's own (slot count 502)

The grid SRAM controller takes a close of slot n + 1 after that of n + 2 as
a close that is not 1 to 32 slots on. It sweeps all 32 rows, as the Writes
and written bits rule says, and makes n + 1 its last closed slot, so the
published count goes from 102 back to 101 (bench check `CLOSED_COUNT`). A
read of slot n + 2 made after it waited from 22,971 ns until the writes of
n + 3 closed n + 2 again at 26,421 ns, and returned missing elements.

`receiver_side` keeps the last demodulator close of each beam for its flag
merge. In scenario `realign_lock_loss` a realigning strobe ends slot 4 after
150 us, past its pilot 0, and transceiver A loses its frame 3 us into slot
5. On side A the demodulator closes slots 4 and 5 one after the other before
the transform closes slot 4, whose close then finds slot 5 in the merge:

    problem: beam 0 slot 4: flags 4, expected cut short
    problem: beam 1 slot 4: flags 4, expected cut short
    problem: beam 0 slot 4 (anchor 15426): frame 0 of the slot differs from payload byte 14
    problem: beam 1 slot 4 (anchor 15426): frame 0 of the slot differs from payload byte 14

Side B, where slot 5 runs on, summarises slot 4 cut short. The scenario has
a single realigning strobe and one lock loss, so it lies inside rated
operation. The model's second pass had taken slot 4 as cut by the outage
inside its 15,360 samples, although slot 5 had started first.
`cetara.stimulus.cut_at` lets the next slot's first sample end a slot before
a later outage, and with the old rule the same recording gave two more
problems (slot 5 of beams 0 and 1).

| Path | Test | Result on 389664d | Wall time |
|---|---|---|---|
| Refused start | `test_start_refused_while_another_is_held` | pass | 3 s, bench already built |
| Flag merge | scenario `realign_lock_loss` | expected failure | 85 s for 4.07 ms |
| Bundles by parity | `test_two_unopened_slots`, `test_two_unopened_slots_keep_their_bundles` | pass, strict expected failure | 9 s with build |
| Older close | `test_stale_close_sweeps_every_row`, `test_stale_close_keeps_the_published_count` | pass, strict expected failure | 10 s with build |

`make unit-dsp unit-sram` gave 52 passed and 2 expected failures, and 27
passed and 2 expected failures, in 37 s with the benches already built.
`make top-ci TOP_JOBS=3` gave 60 passed and 1 expected failure in 776 s, and
`python3 -m pytest model/tests tests/top/test_scenario_checks.py` 268
passed. The planted faults of the
demodulator, pilot transform and grid SRAM benches (16 and 15) were all
caught, among them the new `refusal_missed`, `refusal_not_counted`,
`bundle_alone_ignored` and `stale_close_one_row`.

## What failed or went unchecked

A close queue stalled long enough to hold a start, and a first sample that
comes in the cycle a held start is applied, were not run. Two realigning
strobes closer than 200 us, which need a second `realign` in the scenario
format, were not run at the top level, so the bundle and refusal paths were
seen only in their unit benches. The Grid SRAM section's close rule and its
rule that `closed_slot_count` never decreases do not agree for an older
close, and `cetara.sram` follows the first.
