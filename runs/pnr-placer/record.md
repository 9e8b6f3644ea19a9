# Placer and router on the whole receiver, seed 1

These runs chose the placer of `make pnr` and looked for the cause of the
slow routing. They used two netlists synthesized before the one of pnr-1:
the first did not fit, the second fits at 89% of the LUT positions. All runs
are nextpnr-ecp5 0.11.1 with the LPF, seed 1, and no allow or force option.

## Synthesis and pack

`make synth` took 9 min 20 s and 9 min 38 s of wall time (yosys 523 s and
440 s of CPU, 2.0 GB) on the shared machine at a load of about 40, and
`make pack` 33 s each time.

| | Netlist 1 | Netlist 2 |
|---|---|---|
| LUT positions (`TRELLIS_COMB`) | 85,422 (102%) | 74,276 (89%) |
| LUT4 / CCU2C / TRELLIS_DPR16X4 (synthesis) | 52,437 / 11,791 / 716 | 44,941 / 10,746 / 512 |
| Carry feed cells added in packing (LUT positions) | 5,107 | 4,771 |
| Flip-flops | 68,436 (82%) | 63,592 (76%) |
| EBR / multipliers | 104 / 124 | 144 / 124 |
| HeAP placement | no legal placement, 437 s | placed in 42 min |
| Static placement (`--placer static`) | stopped in legalisation after 19 min | stopped in legalisation after 67 min |

The pack report of netlist 1 failed as it should:

```
LUT positions (TRELLIS_COMB)           85422  83640   102%  47600     179%
FAIL: TRELLIS_COMB: 85422 used of 83640, the design does not fit the device
```

HeAP then stopped with `Unable to find legal placement for cell
'side_b.beams[0].equalize.estimate.loop_frequency_TRELLIS_FF_Q_27' of type
'TRELLIS_FF' after 10001 attempts`. On netlist 2 the static placer spent its
last 55 minutes in `Strict legalising 83121 cells...` with 10.0% of the LUTs
still overlapping, while HeAP finished in 1,239 s plus 1,302 s of annealing.
`PNR_OPTIONS` is therefore empty, and `make pnr` uses HeAP.

## Timing after placement and routing progress

HeAP's placement of netlist 2 (`make pnr-seed-1 PNR_OPTIONS=`, and the same
placement again with `--no-route` into `build/flow/placed`):

```
Info: Max frequency for clock                      '$glbnet$dsp_clk': 70.80 MHz (FAIL at 122.88 MHz)
Info: Max frequency for clock                     '$glbnet$loop_clk': 51.20 MHz (FAIL at 76.80 MHz)
Info: Max frequency for clock                     '$glbnet$sram_clk': 92.22 MHz (FAIL at 153.61 MHz)
Info: Max frequency for clock                   '$glbnet$eth_tx_clk': 122.20 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock   '$glbnet$eth_rx_clock$TRELLIS_IO_IN': 136.82 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$xcvr_a_clock_p$TRELLIS_IO_IN': 79.37 MHz (PASS at 61.44 MHz)
Info: Max frequency for clock '$glbnet$xcvr_b_clock_p$TRELLIS_IO_IN': 62.32 MHz (PASS at 61.44 MHz)
```

router1 had 309,871 of 325,042 arcs left after 35 minutes, each batch of
1,000 arcs taking longer (15 s at first, 134 s at the end), and was stopped.
router2 on the same placement brought the overused wires from 113,818 to
38,777 in six iterations, then stayed between 38,800 and 40,000 up to the
ninth (14 minutes), and was stopped too. Neither router is close to a legal
routing of this placement.

![placement of netlist 2](placement.png)

## Cause

The synchronous domain resets are fabric nets with very large fanouts, and
only the seven clocks are promoted to the global network. In the placed
netlist:

| Net | Loads | Spread of the loads (tiles) | Farthest load from the driver |
|---|---|---|---|
| `dsp_reset` | 8,325 (8,032 LSR) | X 2 to 124, Y 6 to 93 | 110 tiles |
| `register_reset` | 2,557 (2,501 LSR) | X 2 to 124, Y 2 to 93 | 163 tiles |
| `eth_tx_reset` | 1,536 (1,519 LSR) | X 32 to 126, Y 9 to 92 | 86 tiles |
| `loop_reset` | 1,377 (813 LSR, 316 CE) | X 11 to 124, Y 2 to 60 | 135 tiles |

A reset released synchronously is timed as data, so each of these is a path
of its domain from one flip-flop to the far corners of the die, and together
they load the routing everywhere. The descriptor links' FIFO read enables
(716 CE pins each) and the parameter-set history enable (852) are the next
largest fabric nets. The fill adds to it: at 89% the placer cannot keep each
unit compact, and the picture shows side B's capture at the bottom centre,
far from its transceiver bank on the right edge.

## Fix proposed, not done here

Each unit should take its reset from its own synchronizer, or from a short
tree of registers that the placer can put next to its loads, so that no
reset net crosses the die. The units over their estimate, and the 2,400
carry feed cells (comparisons whose result is the last carry of a chain),
should come down to leave the placer room, and placer regions should keep
each side in its own half, as the floorplan plans.

## Not checked

No routed Fmax, hold check or bitstream exists for these netlists, and seeds
2 to 4 were not run. The Fmax figures are nextpnr's estimates after
placement. nextpnr ignores the LPF's `FREQUENCY NET` lines for `cap_a_clk`,
`cap_b_clk` and `eth_rx_clk` because the top names those nets after their
pads, and the `FREQUENCY PORT` lines of the pads constrain them instead.
