# The short-slot mends routed on four seeds

## Cause

The short-slot mends (demodulator slot records, the combiner's held close
and third page, side B's SRAM window, the receive MAC's link state) and the
FFT's short delays in distributed RAM (0a0bd29) had been placed but not
routed (`runs/pnr-6`). The gate-level smoke test then showed that the
registered reset copies started at 0 on the device, and 389664d gives them
an initial value of 1 (REGSET SET). Synthesis and pack of 389664d give the
same counts as 0a0bd29 apart from the copies' REGSET: 71,390 LUT positions
(85%), 64,673 flip-flops, 184 EBR, 140 multipliers, 532 TRELLIS_DPR16X4.

## Run

`make synth` and `make pnr-seeds` on 389664d: nextpnr-ecp5 0.11.1 with the
LPF, `--parallel-refine --threads 3 --placer-heap-cell-placement-timeout 0`
and router1, four seeds side by side on a machine shared with simulation
and performance runs. The reports were read with `scripts/flow_report.py`
and `scripts/crossings.py --netlist` on each seed's routed netlist.

The seeds started together at 01:28. Placement:

| Seed | HeAP first legalisation | HeAP in all | Router1 |
|---|---|---|---|
| 1 | 163 s | 1,457 s | not finished: 32,561 arcs left after 13,450 s |
| 2 | 1,019 s | 2,431 s | not finished: 27,824 arcs left after 12,475 s |
| 3 | not ended in 2 h 8 min, stopped | | |
| 4 | 174 s | 1,428 s | 13,132 s, routed |

Seed 3 legalised neither here nor in `runs/pnr-6`, and seed 2 again spent
about six times as long in its first legalisation as seeds 1 and 4.

While router1 ran, router2 was tried once more, on seeds 1 and 4 in
processes of their own with the same options and `--router router2`. Its
overused wires fell to 51,489 and 47,306 at the sixth iteration and then
rose again (59,865 at the ninth and 61,565 at the eleventh), as in
`runs/pnr-2`, and both were stopped. `make pnr` keeps router1.

## Result

Seed 4, from `scripts/flow_report.py` on its log, report and routed netlist:

```
Clock       Net                                   Fmax MHz  Constraint MHz  Target MHz  Result
cap_a_clk   $glbnet$xcvr_a_clock_p$TRELLIS_IO_IN  101.54    61.44           61.44       pass
cap_b_clk   $glbnet$xcvr_b_clock_p$TRELLIS_IO_IN  92.23     61.44           61.44       pass
dsp_clk     $glbnet$dsp_clk                       90.19     122.88          122.88      FAIL
eth_rx_clk  $glbnet$eth_rx_clock$TRELLIS_IO_IN    138.99    125.00          125.0       pass
eth_tx_clk  $glbnet$eth_tx_clk                    117.63    125.00          125.0       FAIL
loop_clk    $glbnet$loop_clk                      102.12    76.80           76.8        pass
sram_clk    $glbnet$sram_clk                      173.31    153.61          153.6       pass
Reset copies: 125 in the RTL, 125 kept as flip-flops after synthesis
Endpoints with negative setup slack: 3 to 2564 (slack histogram)
Hold violations: 0 (nextpnr gives no hold slack when nothing violates)
dsp_clk     dsp_clk     11.09  -2.95  1.94   9.15     13      side_b.grid.controller.write_fifo.wr_binary_TRELLIS_FF_Q_2    side_b.grid.controller.write_fifo.g_output_register.g_block[
eth_tx_clk  eth_tx_clk  8.50   -0.50  2.20   6.31     10      ethernet.g_beam[3].buffer.state_TRELLIS_FF_Q_1                ethernet.g_beam[3].buffer.queue_full_TRELLIS_FF_Q
sram_clk    sram_clk    5.77   0.74   1.63   4.14     10      side_a.grid.controller.g_fifo[1].return_fifo.wr_binary_TRELL  side_a.grid.controller.g_fifo[1].return_fifo.memory.0.0
```

`scripts/crossings.py build/flow/seed4/report.json --netlist
build/flow/seed4/routed.json` passes: every listed crossing is within its
bound, `eth_link_reset_sync` among them, and 503 multiplier endpoints take
their register clocks from the routed netlist.

| Clock (MHz) | 751374b seed 2 (before the mends) | 389664d seed 4 | Target |
|---|---|---|---|
| dsp_clk | 93.48 | 90.19 | 122.88 |
| sram_clk | 163.85 | 173.31 | 153.6 |
| loop_clk | 92.74 | 102.12 | 76.8 |
| eth_tx_clk | 118.92 | 117.63 | 125.0 |
| eth_rx_clk | 139.41 | 138.99 | 125.0 |
| cap_a_clk | 102.22 | 101.54 | 61.44 |
| cap_b_clk | 95.81 | 92.23 | 61.44 |
| Hold violations | 0 | 0 | 0 |
| Router1 | 10,421 s | 13,132 s | |
| Crossing check | fails on `eth_link_reset_sync` (not in that netlist) | pass | |

The worst dsp_clk path is again in the grid SRAM side: from the write
FIFO's binary write pointer to its output register (11.09 ns, 9.15 ns of it
routing, 13 levels). The worst eth_tx_clk path runs from a frame buffer's
state into its queue-full flag. The picture is the placement of seed 4.

Seeds 1 and 2 were still in router1 when this record was written, with
32,561 and 27,824 arcs left (the queue, ripped-up arcs included) after
13,450 s and 12,475 s. Seed 4 had about 28,000 left after 7,800 s and took
5,300 s more to finish, so neither was expected to end within the session.

## What failed or went unchecked

dsp_clk (90.19 MHz against 122.88) and eth_tx_clk (117.63 against 125) miss
their constraints on the routed seed, so the release rule (every clock, hold
too, on the committed seed and one other) is not met. Only seed 4 routed: seeds 1 (the committed seed) and 2 did not finish, so `make pnr-seeds` did not complete and the committed seed has no routed figures. Seed 3 did
not legalise. The Fmax figures leave out the same-clock paths of the
multipliers that nextpnr times from their tile's CLK0 (`runs/crossings-dsp-tile`).
nextpnr reports no hold slack when nothing violates, so the hold margin is
not known. The I/O paths of the external timing budgets were not read again
from this run, and the floorplan document was not redrawn from it. The RTL
of main has moved on by the side's flag merge (9283a75: four more flip-flops
a side, 89 more LUT positions), which was not placed.
