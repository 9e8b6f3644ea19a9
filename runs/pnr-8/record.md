# The RTL of 9283a75 on four seeds: only seed 3 routed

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
| 3 | 1,962 s | 18,204 s, routed |
| 4 | no first legalisation in 2 h 15 min, stopped at 10:13 | |

Router1's queue (arcs left, ripped-up arcs included) after about 3,000,
7,000 and 12,000 s:

| Seed | 3,000 s | 7,000 s | 12,000 s |
|---|---|---|---|
| 1 | 147,329 | 105,587 | 82,274 |
| 2 | 108,397 | 69,368 | 43,764 |
| 3 | 68,036 | 28,279 | 1,301 |
| 389664d seed 4 (`runs/pnr-7`, routed in 13,132 s) | 83,494 | 36,857 | |

Seeds 1 and 2 would not have finished within the session and were stopped
when the work ended. Seed 3's queue fell from 1,301 at 12,087 s to 407 at
16,979 s, with batches of 1,000 arcs taking up to 200 s, and routing ended
at 18,204 s.

Seed 3, from `scripts/flow_report.py` and `scripts/crossings.py --netlist`
on its log, report and routed netlist:

```
Clock       Fmax MHz  Constraint MHz  Result
cap_a_clk   99.10     61.44           pass
cap_b_clk   98.56     61.44           pass
dsp_clk     90.76     122.88          FAIL
eth_rx_clk  130.77    125.00          pass
eth_tx_clk  110.13    125.00          FAIL
loop_clk    96.76     76.80           pass
sram_clk    157.13    153.61          pass
Hold violations: 0 (nextpnr gives no hold slack when nothing violates)
dsp_clk     dsp_clk     11.02  -2.88  1.30   9.72  5   ethernet.mdio_master.divider -> ethernet.mdio_master.reading
eth_tx_clk  eth_tx_clk  9.08   -1.08  2.20   6.89  10  ethernet.transmit.segment -> ethernet.g_beam[3].buffer.queue_full
```

The crossing check passes on the routed netlist (554 multiplier endpoints
take their register clocks from it). The picture is the placement of seed 3.

| Clock (MHz) | 389664d seed 4 (`runs/pnr-7`) | 9283a75 seed 3 | Target |
|---|---|---|---|
| dsp_clk | 90.19 | 90.76 | 122.88 |
| sram_clk | 173.31 | 157.13 | 153.6 |
| loop_clk | 102.12 | 96.76 | 76.8 |
| eth_tx_clk | 117.63 | 110.13 | 125.0 |
| eth_rx_clk | 138.99 | 130.77 | 125.0 |
| cap_a_clk | 101.54 | 99.10 | 61.44 |
| cap_b_clk | 92.23 | 98.56 | 61.44 |
| Hold violations | 0 | 0 | 0 |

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

dsp_clk and eth_tx_clk miss their constraints on seed 3, and the committed
seed (1) and seed 2 did not finish routing, so `make pnr-seeds` did not
complete and the release rule (every clock, hold too, on the committed seed
and one other) is not met. Seed 4 did not legalise. The worst dsp_clk path
of seed 3 (MDIO master's divider, 9.72 ns of routing over 5 levels) was not
looked into. The floorplan document and the external timing budgets were
not redrawn from seed 3. The Fmax figures leave out the multiplier paths
that nextpnr times from their tile's CLK0 (`runs/crossings-dsp-tile`).
