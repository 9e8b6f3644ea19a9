# The RTL of 9283a75 again: router2's alternative weights, router1 on an idle machine, and a seed that fixes the placement

## Cause

In `runs/pnr-8` only seed 3 routed. The committed seed (1) had 72,948 arcs
left after 4 h 40 min of router1, so the release rule could not be checked.
These runs looked for a router setting that ends within a few hours, and
repeated the four seeds of `make pnr-seeds` on a machine that ran nothing
else. All are nextpnr-ecp5 0.11.1 on the netlist of `runs/pnr-8` (`make
synth` of 9283a75, 71,479 LUT positions), each in a build folder of its own.

## Router2 with its alternative weights

router2's default weights start the present-congestion cost at 0.5 and add
2.0 to it every iteration, with a history cost of 1.0. In `runs/pnr-2` and
`runs/pnr-7` its overused wires fell for six to ten iterations and then grew.
`--router2-alt-weights` holds the present cost at 5 and adds history at 0.5,
so the negotiation is driven by history, which is the usual cure for a router
that oscillates. `make pnr-seeds PNR_OPTIONS="--parallel-refine --threads 3
--placer-heap-cell-placement-timeout 0 --router router2 --router2-alt-weights"`
started at 15:21.

| Seed | HeAP | Overused wires at iteration 1 / 5 / 10 / 15 / 20 / 25 / last |
|---|---|---|
| 1 | 1,606 s | 77,824 / 55,585 / 50,259 / 48,285 / 46,769 / - / 46,547 (24) |
| 2 | 1,663 s | 77,554 / 56,435 / 50,850 / 48,623 / 47,771 / 47,747 / 47,881 (30) |
| 3 | 1,696 s | 75,622 / 50,700 / 43,307 / 41,005 / 39,280 / 38,224 / 38,313 (40) |
| 4 | still in the analytical placer after 69 min | |

The overuse no longer grows, but it stops falling: seed 3 stayed between
38,000 and 38,700 overused wires from iteration 25 to 40, and seed 2 between
47,700 and 48,200 from 20 to 30, at about a minute an iteration. router2
ends only when no wire is overused (it gives up at iteration 1,000), so the
runs were stopped at 16:30. `make pnr` keeps router1.

## Router1 on an idle machine

`make pnr-seeds` with the options of `runs/pnr-8` started again at 16:31.
Router1's queue (arcs left, ripped-up arcs included) against its own time:

| Seed | HeAP | about 1,000 s | about 3,000 s | about 5,200 s | about 9,900 s |
|---|---|---|---|---|---|
| 1 (committed) | 1,528 s | 175,678 | 129,820 | 105,445 | 77,952 |
| 2 | 1,592 s | 152,107 | 103,270 | 76,789 | 50,428 |
| 3 | 1,614 s | 125,451 | 69,423 | 44,922 | 20,640 |
| 4 | no first legalisation in 3 h 17 min | | | | |

In `runs/pnr-8`, on a loaded machine, seeds 1 to 3 had 147,329, 108,397 and
68,036 arcs left after about 3,000 s. The placements differ (below), so the
two runs do not separate the machine's load from the placement, but no seed
routed much faster on the idle machine. At its pace seed 3 would have needed about as long as
in `runs/pnr-8` (5 h), longer than the runs could go on, and seed 1 lost only
27,500 arcs in its last 4,700 s. The runs were stopped at 19:48, after 2 h
45 min of routing.

## The seed did not fix the placement

The two runs above and `runs/pnr-8` placed the same netlist with the same
seeds, and the three placements differ. nextpnr's estimates after placement:

| dsp_clk after placement (MHz) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| `runs/pnr-8` | 77.28 | 71.20 | 68.67 |
| router2 runs above | 78.72 | 76.12 | 74.37 |
| router1 runs above | 80.22 | 67.57 | 75.76 |

The flow ran HeAP with `--parallel-refine`. Its threads draw part of their
moves from nextpnr's one shared random generator (its tile swaps, read in
nextpnr's source), so the order in which the threads run changes the
placement. Two runs of seed 1 without it (`--threads 3
--placer-heap-cell-placement-timeout 0 --no-route`, side by side from 17:53)
gave the same bel for each of the 137,370 cells
(`scripts/compare_placement.py` on the two placed netlists, which on the
routed netlists of `runs/pnr-7` seed 4 and `runs/pnr-8` seed 3 fails with
110,965 cells on another bel). Without
parallel refinement HeAP took 1,561 s and 1,567 s and its annealing 532 s,
35 min in all, and the estimates after placement were:

```
Info: Max frequency for clock '$glbnet$xcvr_b_clock_p$TRELLIS_IO_IN': 94.28 MHz (PASS at 61.44 MHz)
Info: Max frequency for clock                     '$glbnet$sram_clk': 107.99 MHz (FAIL at 153.61 MHz)
Info: Max frequency for clock '$glbnet$xcvr_a_clock_p$TRELLIS_IO_IN': 107.47 MHz (PASS at 61.44 MHz)
Info: Max frequency for clock                     '$glbnet$loop_clk': 77.13 MHz (PASS at 76.80 MHz)
Info: Max frequency for clock   '$glbnet$eth_rx_clock$TRELLIS_IO_IN': 114.25 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                   '$glbnet$eth_tx_clk': 84.32 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                      '$glbnet$dsp_clk': 74.65 MHz (FAIL at 122.88 MHz)
```

`make pnr` and `make pnr-seeds` now run without `--parallel-refine`, so a
seed names one placement. The picture is that placement of seed 1 (placed,
not routed).

## What failed or went unchecked

No run here routed, so the committed seed of 9283a75 still has no routed
figures and the release rule is not met. The placement of the flow as now
committed (seed 1 without parallel refinement) was not routed, so whether it
routes faster or slower than the placements of `runs/pnr-8` is not known, and
seeds 2 to 4 of it were not placed. Only seed 1 was run twice for the
reproducibility check, on one machine with one nextpnr build. The layout of
`runs/pnr-8` seed 3, which the floorplan and the timing budgets describe,
cannot be produced again from the committed flow.
