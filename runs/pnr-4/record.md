# The two worst paths of runs/pnr-3 fixed and routed

## Cause

In `runs/pnr-3` (commit 97301c1) dsp_clk reached 93.52 MHz on the pilot
transform's unregistered slot bundle EBR, and sram_clk 109.18 MHz on
`sram_reset` fanned out into the grid controller's publisher.

## Fix

Commit ee7f771 registers the bundle memory's output, and f4c1d47 gives the
publisher a local reset register. The netlist of d7e4aad (the RTL of both
fixes, no other change) was synthesized with `make synth` and placed and
routed on seed 2:

```
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constr/cetara.lpf --json cetara.json --seed 2 \
  --parallel-refine --threads 3 --placer-heap-cell-placement-timeout 0 \
  --textcfg cetara.config --report report.json --detailed-timing-report --write routed.json
```

HeAP took 958 s and router1 9,560 s, 3 h 23 min in all and 2.7 GB. The
machine carried six to ten other jobs for most of the run, so the times are
not comparable with `runs/pnr-3`.

```
Info: Routing complete.
Info: Router1 time 9559.67s
ERROR: Max frequency for clock                     '$glbnet$sram_clk': 141.32 MHz (FAIL at 153.61 MHz)
Info: Max frequency for clock                     '$glbnet$loop_clk': 93.69 MHz (PASS at 76.80 MHz)
ERROR: Max frequency for clock                      '$glbnet$dsp_clk': 89.37 MHz (FAIL at 122.88 MHz)
```

| Clock | `runs/pnr-3` (97301c1, seed 2) | This run (d7e4aad, seed 2) | Target | Result |
|---|---|---|---|---|
| dsp_clk | 93.52 | 89.37 | 122.88 | miss |
| sram_clk | 109.18 | 141.32 | 153.60 | miss |
| loop_clk | 81.85 | 93.69 | 76.80 | pass |
| eth_tx_clk | 136.26 | 147.62 | 125.00 | pass |
| eth_rx_clk | 161.92 | 165.56 | 125.00 | pass |
| cap_a_clk | 99.86 | 96.67 | 61.44 | pass |
| cap_b_clk | 97.56 | 92.43 | 61.44 | pass |
| Hold violations | 0 | 0 | 0 | pass |
| Endpoints with negative setup slack | not reported | 3 to 3,314 | 0 | |

Utilization is that of `make pack` at 3eaeff1 (64,592 LUT positions, 63,734
flip-flops, 172 EBR, 140 multipliers). The flow report (`scripts/flow_report.py
--stage pnr`) now lists the longest path of every clock and clock pair:

```
From        To          ns     Slack  Logic  Routing  Levels  From cell                                        To cell
dsp_clk     dsp_clk     11.19  -3.05  1.30   9.89     5       side_a.demodulator.close_read_...                side_a.ended_slot_TRELLIS_FF_Q_33
loop_clk    loop_clk    10.67  2.35   2.48   8.19     10      side_a.equalize.estimate.state_TRELLIS_FF_Q_3    side_a.equalize.estimate.cordic.angle_...
sram_clk    sram_clk    7.08   -0.57  4.26   2.81     0       side_a.grid.controller.write_fifo.memory.0.0     side_a.grid.controller.queue[0]_TRELLIS_FF_Q_22
eth_tx_clk  eth_tx_clk  6.77   1.23   1.66   5.12     7       ethernet.g_beam[3].buffer.queue_read_...         ethernet.g_beam[3].buffer.record_start_...
```

Both fixes worked on their own paths. sram_clk gained 32 MHz and now stops
on the write FIFO's EBR, read without its output register (4.26 ns clock to
out). dsp_clk lost 4 MHz, because the next path is the flag merge in
`receiver_side`: the demodulator's close read pointer reaches `ended_slot`
through 9.89 ns of routing, from one end of the side to the other. Both are
among the changes that followed (the merge registered in c34cd38, the write
FIFO's EBR output register in c207b5e), which `runs/pnr-5` describes.

## Clock crossings

`scripts/crossings.py` (the crossing list `constr/crossings.csv`) was run on
this report. Of 226 rows, 153 pass, 63 are flops shared by two FIFOs after
synthesis, 8 start at a pad or the PLL and are untimed, and 2 fail: in both
capture sides the trainer's `frame_ok` reached the status synchronizer from
a LUT (a compare of its clean-cycle count), so a glitch could cross as a
frame-good pulse. Commit 334d6ed makes it cross from a flop. The longest
routed data crossing is 2.95 ns (`ethernet.receive_counts`, 64 bits, eth_rx_clk
into dsp_clk, against 8.14 ns), and the longest reset assertion 6.51 ns
(dsp_clk into the SRAM reset synchronizers).

## Not checked

One seed. nextpnr gives no hold slack when nothing violates, so the hold
margin is not known, only that no path violates. The bitstream was packed
but not tried on a board.
