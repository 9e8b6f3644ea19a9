# Out-of-context runs of the large units

Each unit is synthesized alone with the flow's settings (`-nowidelut
-cmp2softlogic`, the reset copies kept and the gated resets folded, as in
`mk/flow.mk`) and placed and routed out of context with its clocks a third
above their plan (dsp 163.84, loop 102.4, sram 204.8, Ethernet 166.67,
capture 81.92 MHz). This run is of commit 751374b:

```
make ooc OOC_JOBS=5 OOC_SEED=1 OOC_BUILD=build/ooc/seed1
make ooc OOC_JOBS=5 OOC_SEED=2 OOC_BUILD=build/ooc/seed2
```

Each unit runs `yosys` (`read_slang`, `hierarchy`, `techmap -map
scripts/ooc_io_map.v`, `proc`, `tribuf -formal`, the keep marks,
`synth_ecp5 -run :map_ffs`, the fold, `synth_ecp5 -run map_ffs:`), then
`nextpnr-ecp5 --out-of-context --pre-pack scripts/ooc_clocks.py --seed N`,
then `scripts/flow_report.py --stage ooc`.

## Results at 751374b

`TRELLIS_COMB` counts LUT positions after packing (a CCU2C is two). LUT4 and
CCU2C are the synthesis counts, the same on both seeds.

| Unit | Seed 1, Fmax / target (MHz) | Seed 2, Fmax / target (MHz) | LUT4 | CCU2C | COMB | FF | DP16KD | MULT | Result |
|---|---|---|---|---|---|---|---|---|---|
| `fft1024` | clk 237.8/163.84 | clk 235.8/163.84 | 1,696 | 690 | 3,350 | 4,933 | 10 | 16 | pass |
| `ofdm_demod` | clk 191.0/163.84 | clk 212.6/163.84 | 2,829 | 783 | 4,857 | 6,515 | 21 | 16 | pass |
| `pilot_transform` | clk 194.4/163.84 | clk 192.0/163.84 | 2,550 | 775 | 4,472 | 6,089 | 19 | 18 | pass |
| `combiner` | clk 181.8/163.84 | clk 170.2/163.84 | 1,925 | 301 | 2,761 | 2,754 | 6 | 5 | pass |
| `descriptor_link` | dsp_clk 228.6/163.84, loop_clk 141.4/102.4 | dsp_clk 216.5/163.84, loop_clk 144.4/102.4 | 622 | 23 | 690 | 907 | 1 | 0 | pass |
| `equalizer` | clk 109.6/102.4 | clk 115.7/102.4 | 4,108 | 845 | 6,144 | 3,029 | 9 | 10 | pass |
| `equalizer_bank` | clk 113.3/102.4 | clk 114.7/102.4 | 6,138 | 1,247 | 9,170 | 4,442 | 15 | 20 | pass |
| `doppler_mixer` | clk 185.3/163.84 | clk 208.4/163.84 | 361 | 214 | 851 | 568 | 1 | 3 | pass |
| `capture_reader` | clk 184.0/163.84 | clk 185.1/163.84 | 446 | 164 | 828 | 915 | 0 | 3 | pass |
| `capture_side` | cap_clk 96.9/81.92, dsp_clk 163.7/163.84 | cap_clk 98.8/81.92, dsp_clk 179.2/163.84 | 1,616 | 489 | 2,942 | 2,596 | 1 | 6 | miss on seed 1 |
| `capture_registers` | clk 376.9/163.84 | clk 345.8/163.84 | 265 | 20 | 327 | 135 | 0 | 0 | pass |
| `grid_sram_ctrl` | dsp_clk 189.2/163.84, loop_clk 118.6/102.4, sram_clk 211.9/204.8 | dsp_clk 211.7/163.84, loop_clk 121.4/102.4, sram_clk 211.2/204.8 | 2,005 | 286 | 3,007 | 2,179 | 8 | 0 | pass |
| `eth_unit` | dsp_clk 219.3/163.84, eth_rx_clk 212.6/166.67, eth_tx_clk 165.0/166.67, loop_clk 232.0/102.4 | dsp_clk 228.4/163.84, eth_rx_clk 229.0/166.67, eth_tx_clk 176.7/166.67, loop_clk 230.2/102.4 | 2,035 | 443 | 3,563 | 3,151 | 4 | 0 | miss on seed 1 |
| `regs_unit` | dsp_clk 167.2/163.84 | dsp_clk 165.0/163.84 | 2,138 | 202 | 2,648 | 2,567 | 16 | 0 | pass |

Twelve of the fourteen units meet the raised target on both seeds. Two miss
on seed 1 only, by little:

- `capture_side` reaches 163.72 MHz in dsp_clk. The path runs from the tag
  FIFO's `rd_running` flag through two LUTs into the LSR of the capture
  reset synchronizer (`cap_reset_sync`), which is the asynchronous assertion
  of the capture reset and is timed by nextpnr as a dsp_clk path.
- `eth_unit` reaches 165.04 MHz in eth_tx_clk, from the MDIO master's clock
  divider.

The two were run again on seeds 3 and 4 (`make ooc-capture_side
ooc-eth_unit OOC_SEED=3` and `4`):

| Unit, clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `capture_side`, dsp_clk | 163.72 | 179.2 | 161.68 | 180.02 |
| `eth_unit`, eth_tx_clk | 165.04 | 176.7 | 179.34 | 171.44 |

The Ethernet unit meets its target on three seeds of four, the capture side
on two. The capture side's misses are within 1.4% and depend on where the
placer puts the reset synchronizer's input logic.

## Before and after

The previous table of this record (seed 1, before the area changes, the reset
trees and the registered outputs) against this run:

| Unit | Before, seed 1 (MHz) | 751374b, seed 1 | 751374b, seed 2 |
|---|---|---|---|
| `descriptor_link` | dsp_clk 124.8 | 228.6 | 216.5 |
| `capture_side` | dsp_clk 139.0 | 163.7 | 179.2 |
| `grid_sram_ctrl` | sram_clk 118.4 | 211.9 | 211.2 |
| `eth_unit` | eth_tx_clk 155.4 | 165.0 | 176.7 |
| `regs_unit` | dsp_clk 163.8 | 167.2 | 165.0 |
| `equalizer` | clk 111.5 | 109.6 | 115.7 |
| `combiner` | clk 172.5 | 181.8 | 170.2 |

Each unit section gives the changes and the runs on the way, with their
commits.

## How the runs were set up

nextpnr places DELAYF, IDDRX1F and ODDRX1F only on pads, so the runs map these
cells to fabric registers on the same clock (`scripts/ooc_io_map.v`), and
`tribuf -formal` turns the MDIO tristate into logic. The capture side's
DELAYF tap control is therefore not timed here. Its pins are placed and timed
only in the whole design.

## Not checked

Hold is checked by nextpnr inside each clock and showed no violation in any
unit. The paths between clocks are not constrained out of context, and their
delays are in each unit's `build/ooc/<unit>/summary.txt`. The units were not
run on seeds 3 and 4, except the two above.
