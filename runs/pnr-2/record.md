# Routing the whole receiver: reset buffers, router choice and area

These runs looked for why nextpnr could not route the receiver (see
`runs/pnr-1` and `runs/pnr-placer`) and chose the options of the next run.
All are nextpnr-ecp5 0.11.1 with `--85k --package CABGA756 --speed 8
--lpf constr/cetara.lpf`, seed 1, HeAP with `--parallel-refine` unless the
table says otherwise, and no allow or force option. The netlists were
synthesized with `make synth` from the commits named below.

## Router2 diverges at 86% of the LUT positions

| Run | Netlist (commit) | Options | Overused wires after iteration 5 / lowest / last |
|---|---|---|---|
| H1 | 415f3b7, no reset buffer | router2 | 34,127 / 28,007 (iter 9) / 29,048 (iter 10) |
| D1 | acc95bd, six reset buffers | router2 | 33,292 / 27,865 (iter 8) / 29,699 (iter 11) |
| F1 | 478d68b, one reset buffer | router2 | 29,003 / 21,460 (iter 10) / 29,947 (iter 17) |
| F2 | 478d68b | router2, `--no-tmdriv` | 30,183 / 28,110 (iter 7) / 33,912 (iter 11) |
| F4 | 478d68b | router2, placer regions per side, no parallel refine | 28,782 / 21,515 (iter 9) / 24,570 (iter 14) |

In every run router2 brought the overuse down for eight to ten iterations and
then let it grow again, and each run was stopped. Without timing-driven
placement and routing (F2) it turned sooner. Placer regions that keep each
side in its own half (`constr/floorplan.py`) gave about the same overuse at
each iteration and the same pattern.

The router2 congestion map of F1 (`--router2-heatmap`, iteration 2) shows the
overuse spread over the whole die, in blocks of 8 by 6 tiles from about 120
to about 1,700 overused wires, with no single hot spot. By wire type the
tile-local wires (type NONE, 24,600 bound twice or more), the two-tile
vertical wires V02 (14,700) and the one-tile H01/V01/H00 wires carry most of
it. This is the congestion of a full device, not of one structure, so the
fix is fewer LUT positions.

## Reset buffers left unrouted

D1 passed six domain resets through DCCA buffers onto primary clock lines.
nextpnr's global router gives a buffer whose net has fabric loads one of the
lines 0 to 7 only, and it meets the buffers in the order of its cell table.
In D1 the seven clocks came first and took lines 0 to 6, `sram_reset[0]` got
line 7, and the other five resets found no line. nextpnr then marks such a
net global, leaves it unrouted and finishes normally; a small test design
with seven clocks and seven buffered resets showed the same (the unrouted
nets have an empty `ROUTING` attribute). Commit 478d68b keeps only the buffer
on `dsp_reset` (8,592 loads), and the flow report now fails a run whose log
shows fewer primary lines routed than DCCA buffers.

## Routing from a saved placement

A placement written with `--no-route` and routed in a second process
(`--no-pack --no-place`) cannot be trusted here: the saved settings override
`--router`, the order of the global buffers changed, so four clocks found no
primary line in one run, and router2 stopped at once with `Failed to route
arc` on an arc of an ordinary net in another. Every run of record therefore
places and routes in one process.

## Router1 at 86%

F3 placed the same netlist as F1 (commit 478d68b) with router1, the default,
and finished: HeAP took 765 s, router1 6,779 s, the whole run 2 h 14 min and
2.8 GB. Router1 worked off the arcs steadily (312,237 left after the first
1,000 iterations, 47,938 after 2,582 s, 2,614 after 6,371 s).

```
Info: Routing complete.
Info: Router1 time 6778.88s
ERROR: Max frequency for clock                     '$glbnet$sram_clk': 107.50 MHz (FAIL at 153.61 MHz)
Info: Max frequency for clock                     '$glbnet$loop_clk': 89.06 MHz (PASS at 76.80 MHz)
ERROR: Max frequency for clock                      '$glbnet$dsp_clk': 94.75 MHz (FAIL at 122.88 MHz)
```

`python3 scripts/flow_report.py --stage pnr` on this run:

| Resource | Used | Device | Fill | Requirements' estimate |
|---|---|---|---|---|
| LUT positions (TRELLIS_COMB) | 72,083 | 83,640 | 86% | 47,600 |
| Flip-flops (TRELLIS_FF) | 62,646 | 83,640 | 75% | |
| EBR (DP16KD) | 142 | 208 | 68% | 122 |
| Multipliers (MULT18X18D) | 124 | 156 | 79% | 116 |
| I/O (TRELLIS_IO) | 188 | 365 | 52% | |
| PLLs (EHXPLLL) | 2 | 4 | 50% | |

| Clock | Fmax after routing (MHz) | Target (MHz) | Estimate after placement (MHz) | Result |
|---|---|---|---|---|
| dsp_clk | 94.75 | 122.88 | 76.75 | miss |
| sram_clk | 107.50 | 153.60 | 83.10 | miss |
| loop_clk | 89.06 | 76.80 | 72.29 | pass |
| eth_tx_clk | 141.30 | 125.00 | 133.40 | pass |
| eth_rx_clk | 161.81 | 125.00 | 132.43 | pass |
| cap_a_clk | 98.65 | 61.44 | 113.52 | pass |
| cap_b_clk | 96.36 | 61.44 | 89.21 | pass |

nextpnr lists no hold violation. `ecppack --compress` turned the text
configuration into a bitstream (not committed, and not loaded on a board).

The longest paths of the two clocks that miss:

| Clock | ns | Logic / routing | From | To |
|---|---|---|---|---|
| dsp_clk | 10.55 | 5.34 / 5.21 | `side_a.transform` slot bundle EBR (4.26 ns clock to out) | `side_a.beams[0].search.bundle` through five LUTs of the close decision |
| sram_clk | 9.30 | 1.30 / 8.01 | `side_a.grid.controller.flush_handshake.ack_reset` (5.91 ns of routing) | `side_a.grid.controller.publish_state[0]` through five LUTs |
| loop_clk | 11.23 | 2.66 / 8.57 | `side_a.equalize.estimate.state` | `side_a.equalize.estimate.ratio` through the divider's zero test (11 levels) |

Planned fixes: register the slot bundle memory's output (the DP16KD output
register or a fabric stage) before the combiner's close decision; give the
grid controller's flush handshake a local reset register instead of the
fanned-out acknowledge reset; and, for margin in loop_clk, register the
divider's zero test. The placement estimate was about 20% below the routed
figure for dsp_clk and sram_clk in this run.

![placement, F3](placement.png)

## What failed or went unchecked

Only the worst path of each clock is reported, so the other paths that miss
dsp_clk and sram_clk are not listed. The routed netlist is of commit
478d68b; the later area and bug-fix commits are not in it (runs/pnr-3). The
router2 runs were stopped by hand, so their last figures are not final. The
bitstream was not tried on hardware, and only seed 1 was routed.
