# The RTL of 9283a75 on four seeds: no seed finished routing

## Cause

The side's flag merge (9283a75, marks kept by beam and slot parity) came
after the layout of `runs/pnr-7` had started, so the RTL of main had not
been laid out. This run places and routes it with the release rule's four
seeds. Later commits change the model, the testbench and documents, not the
RTL.

## Run

`make synth pack` and `make pnr-seeds` on main at cad044a (RTL of 9283a75),
nextpnr-ecp5 0.11.1 with the LPF, `--parallel-refine --threads 3
--placer-heap-cell-placement-timeout 0` and router1, four seeds side by
side from 07:58, on a machine that also ran the CI, coverage and full-length
simulations. Pack gives 71,479 LUT positions (85%), 64,681 flip-flops, 184
EBR and 140 multipliers, the counts of `make pack` at 9283a75.

| Seed | HeAP in all | Router1 |
|---|---|---|
| 1 (committed) | 1,847 s | 72,948 arcs left after 16,936 s |
| 2 | 1,894 s | 37,049 arcs left after 17,047 s |
| 3 | 1,962 s | 407 arcs left after 16,979 s, 200 s a batch of 1,000 arcs at the end |
| 4 | no first legalisation in 2 h 15 min, stopped at 10:13 | |

Router1's queue (arcs left, ripped-up arcs included) after about 3,000,
7,000 and 12,000 s:

| Seed | 3,000 s | 7,000 s | 12,000 s |
|---|---|---|---|
| 1 | 147,329 | 105,587 | 82,274 |
| 2 | 108,397 | 69,368 | 43,764 |
| 3 | 68,036 | 28,279 | 1,301 |
| 389664d seed 4 (`runs/pnr-7`, routed in 13,132 s) | 83,494 | 36,857 | |

Seeds 1 and 2 would not have finished within the session. Seed 3's queue
fell from 1,301 at 12,087 s to about 800 at 14,454 s, rising again several
times on the way, and to 407 at 16,979 s, while a batch of 1,000 arcs took
up to 200 s. The runs were stopped when the work ended, after about 4 h
40 min of routing.

Timing after placement, from the logs (the placer's estimate, not routed):

```
Clock        seed 1   seed 2   seed 3   target MHz
dsp_clk      77.28    71.20    68.67    122.88
sram_clk     117.51   111.73   120.13   153.61
loop_clk     89.70    92.22    86.95    76.80
eth_tx_clk   84.32    83.02    85.38    125.00
eth_rx_clk   111.10   89.52    101.33   125.00
cap_a_clk    113.52   106.83   109.73   61.44
cap_b_clk    102.03   100.13   102.68   61.44
```

## What failed or went unchecked

No seed routed, so this netlist has no routed timing, hold or crossing
figures, and `make pnr-seeds` did not complete. The release rule (every
clock, hold too, on the committed seed and one other) is not met, and the
routed figures of record stay those of 389664d, seed 4 (`runs/pnr-7`). No
placement picture is committed: nextpnr writes its netlist only at the end,
so no run left one. Seed 4 joins seed 3 of the earlier netlists in not
legalising, and the committed seed was the slowest router on both netlists.
