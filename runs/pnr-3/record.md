# The receiver at 77% of the LUT positions

## Cause

The routed run of `runs/pnr-2` needed 1 h 53 min of router1 at 86% of the
LUT positions, and the router2 congestion map showed the overuse spread over
the whole die. We took LUT positions out of the largest units, without
changing any result of the model or any unit bench.

## Fix

| Change | Commit | LUT positions saved |
|---|---|---|
| Comparisons with a constant built from LUTs (`synth_ecp5 -cmp2softlogic`) | 29e5688 | 551 (whole design, same RTL) |
| Register block: parameter sets and staging in EBR, OR-combined read path | a7fcca6 | 1,078 (out of context) |
| FFT core: halving differences stored unrounded, counters sized per stage | 6e04868 | about 1,200 per core, four cores |
| Equalizer: full-turn phasor table, own multipliers, EXP table in EBR | 97301c1 | 922 per side |

`make pack` on the netlists (the requirements' estimate is 47,600 LUT
positions, 122 EBR and 116 multipliers):

| Resource | 478d68b (`runs/pnr-2`) | 2993b29 | 97301c1 | Device |
|---|---|---|---|---|
| LUT positions (TRELLIS_COMB) | 71,861 | 66,411 | 64,475 | 83,640 |
| of which carry feed cells | 4,671 | 4,031 | 3,935 | |
| Flip-flops | 62,646 | 62,862 | 63,378 | 83,640 |
| EBR | 142 | 158 | 172 | 208 |
| Multipliers | 124 | 124 | 140 | 156 |
| Distributed RAM (TRELLIS_DPR16X4) | 500 | 360 | 360 | |

## Place and route at 97301c1

The netlist of 97301c1 was placed and routed with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constr/cetara.lpf
--seed 2 --parallel-refine --threads 2 --placer-heap-cell-placement-timeout 0`
and router1 (`make pnr-seed-2` runs the same with three threads). HeAP took
737 s, router1 5,433 s (6,779 s at 86% in `runs/pnr-2`), the whole run
1 h 54 min and 2.6 GB. The same netlist on seed 2 without the timeout option,
and once with placer regions, stopped in HeAP with `Unable to find legal
placement for cell ... after 10001 attempts`: HeAP allows cells^2/8 attempts
a cell, which overflows to its floor of 10,000 for this netlist.

```
Info: Routing complete.
Info: Router1 time 5432.58s
ERROR: Max frequency for clock                     '$glbnet$sram_clk': 109.18 MHz (FAIL at 153.61 MHz)
Info: Max frequency for clock                     '$glbnet$loop_clk': 81.85 MHz (PASS at 76.80 MHz)
ERROR: Max frequency for clock                      '$glbnet$dsp_clk': 93.52 MHz (FAIL at 122.88 MHz)
```

| Clock | `runs/pnr-2` (478d68b, 86%) | This run (97301c1, 77%) | Target | Result |
|---|---|---|---|---|
| dsp_clk | 94.75 | 93.52 | 122.88 | miss |
| sram_clk | 107.50 | 109.18 | 153.60 | miss |
| loop_clk | 89.06 | 81.85 | 76.80 | pass |
| eth_tx_clk | 141.30 | 136.26 | 125.00 | pass |
| eth_rx_clk | 161.81 | 161.92 | 125.00 | pass |
| cap_a_clk | 98.65 | 99.86 | 61.44 | pass |
| cap_b_clk | 96.36 | 97.56 | 61.44 | pass |
| Hold violations | 0 | 0 | 0 | pass |
| Router1 time (s) | 6,779 | 5,433 | | |

Utilization is the `make pack` column of 97301c1 above (64,475 LUT positions,
63,378 flip-flops, 172 EBR, 140 multipliers, 188 I/O, 2 PLLs). `ecppack
--compress` packed the text configuration into a bitstream, which is not
committed and was not loaded on a board.

The area cut shortened routing by a fifth but did not move Fmax: the worst
paths are the same two as at 86%, and neither depends on the fill.

| Clock | ns | Logic / routing | From | To |
|---|---|---|---|---|
| dsp_clk | 10.69 | 5.52 / 5.17 | `side_a.transform` slot bundle EBR, bank 4 (4.26 ns clock to out) | `side_a.beams[0].search.bundle`, seven levels |
| sram_clk | 9.16 | 1.30 / 7.86 | `side_a.grid.controller.flush_handshake.ack_reset`, which is `sram_reset` (5.60 ns of routing) | `side_a.grid.controller.publish_timer[1]` |
| loop_clk | 12.22 | 2.39 / 9.82 | `loop_reset` (the fabric reset net) | `side_a.grid.controller.owed[0]`, 11 levels |

Commit ee7f771 registers the bundle memory's output (one side's close path
alone went from 114.5 to 136.9 MHz out of context), and f4c1d47 gives the
grid controller's publisher a local reset register. Neither has been through
place and route yet. What remains on the dsp_clk path after ee7f771 is the
flag merge in `receiver_side` (about five LUTs), the next thing to register.
The loop_clk path shows that the fabric resets (`loop_reset`, 1,382 loads;
`register_reset`, 2,656) are still long nets; local reset registers per unit
are the planned fix.

![placement, 97301c1 seed 2](placement.png)

## What failed or went unchecked

Only one seed of this netlist was routed, and only the worst path of each
clock is reported. The two timing fixes after 97301c1 are not in a routed
run. The fill no longer limits routing, but at 77% of the LUT positions,
90% of the multipliers and 83% of the EBR there is little room for the
registers that closing dsp_clk and sram_clk will need.
