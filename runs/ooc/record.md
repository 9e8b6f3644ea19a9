# Out-of-context runs of the large units

Each unit was synthesized alone and placed and routed out of context with its
clocks a third above their plan (dsp 163.84, loop 102.4, sram 204.8, Ethernet
166.67, capture 81.92 MHz), seed 1, by `make ooc` (six units at a time). For
every unit the target ran:

```
yosys -q -l build/ooc/<unit>/synth.log -p "read_slang -v <yosys>/ecp5/cells_bb.v -v tb/sim_models/DP16KD.sv \
  -Irtl/top $(RTL) --top <unit>; hierarchy -top <unit>; techmap -autoproc -map scripts/ooc_io_map.v; \
  proc; tribuf -formal; synth_ecp5 -nowidelut -top <unit> -json build/ooc/<unit>/<unit>.json; \
  tee -q -o build/ooc/<unit>/<unit>.stat stat"
OOC_CLOCKS="<net>:<MHz> ..." nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
  --pre-pack scripts/ooc_clocks.py --seed 1 --json build/ooc/<unit>/<unit>.json \
  --report build/ooc/<unit>/report.json -q -l build/ooc/<unit>/pnr.log
python3 scripts/flow_report.py --stage ooc --top <unit> ... --clock <net>:<MHz> ...
```

The whole batch took 7 min 16 s of wall time on the shared machine.

## Results, seed 1

`TRELLIS_COMB` counts LUT positions after packing (a CCU2C is two). LUT4 and
CCU2C are the synthesis counts.

| Unit | Fmax / target (MHz) | LUT4 | CCU2C | COMB | FF | DP16KD | MULT | Result |
|---|---|---|---|---|---|---|---|---|
| `fft1024` | clk 179.2 / 163.84 | 2,426 | 935 | 4,856 | 4,874 | 5 | 16 | pass |
| `ofdm_demod` | clk 168.5 / 163.84 | 3,745 | 1,027 | 6,541 | 6,773 | 11 | 16 | pass |
| `pilot_transform` | clk 170.4 / 163.84 | 3,760 | 938 | 6,264 | 6,519 | 9 | 18 | pass |
| `combiner` | clk 172.5 / 163.84 | 1,504 | 301 | 2,484 | 2,613 | 5 | 5 | pass |
| `descriptor_link` | dsp_clk 124.8 / 163.84, loop_clk 155.8 / 102.4 | 704 | 26 | 782 | 841 | 1 | 0 | miss |
| `equalizer` | clk 111.5 / 102.4 | 4,097 | 893 | 6,265 | 2,990 | 5 | 6 | pass |
| `doppler_mixer` | clk 181.0 / 163.84 | 231 | 174 | 633 | 579 | 1 | 3 | pass |
| `capture_reader` | clk 179.6 / 163.84 | 807 | 324 | 1,529 | 1,096 | 0 | 0 | pass |
| `capture_side` | cap_clk 93.0 / 81.92, dsp_clk 139.0 / 163.84 | 2,163 | 756 | 4,119 | 3,385 | 2 | 6 | miss |
| `grid_sram_ctrl` | dsp_clk 167.4 / 163.84, loop_clk 112.1 / 102.4, sram_clk 118.4 / 204.8 | 1,621 | 293 | 2,641 | 1,796 | 6 | 0 | miss |
| `eth_unit` | dsp_clk 203.3, loop_clk 218.3, eth_tx_clk 155.4, eth_rx_clk 198.7 / 166.67 | 1,895 | 438 | 3,417 | 2,962 | 4 | 0 | miss |
| `regs_unit` | dsp_clk 163.8 / 163.84 | 1,966 | 216 | 3,352 | 2,442 | 0 | 0 | miss |

Seven units meet the raised target. Five miss it, and one of them misses its
real clock as well:

- `grid_sram_ctrl` reaches 118.4 MHz in `sram_clk`, below the 153.6 MHz of the
  clock itself. The worst path runs 8.44 ns through nine logic levels from the
  read sequencer's expected-slot register (`next_expected[0]`) into the
  write FIFO's memory, 6.17 ns of it routing. The sequencer must be
  pipelined before the design can close.
- `descriptor_link` reaches 124.8 MHz in `dsp_clk`, 1.6% above the real clock.
  Its worst path (8.01 ns, 15 levels) runs from the FIFO's synchronized read
  pointer into the sender's word index, which is the room check for a whole
  21-word record.
- `capture_side` reaches 139.0 MHz in `dsp_clk` (12 levels, 7.19 ns), from the
  synchronized Gray frame-error count into its binary register, as the
  capture unit document found in its pin harness.
- `eth_unit` reaches 155.4 MHz in `eth_tx_clk` (6.44 ns), from a frame
  buffer's queue write into its length register. This is 24% above 125 MHz.
- `regs_unit` misses by 0.07 MHz (163.77 MHz), on the SPI slave's address
  register.

The five were run again on seed 2 (`make -k -j5 ooc-descriptor_link ...
OOC_SEED=2 OOC_BUILD=build/ooc/seed2`):

| Unit | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|
| `descriptor_link` | dsp_clk 124.8 | dsp_clk 120.1 |
| `capture_side` | dsp_clk 139.0 | dsp_clk 140.9 |
| `grid_sram_ctrl` | sram_clk 118.4 | sram_clk 120.4 |
| `eth_unit` | eth_tx_clk 155.4 | eth_tx_clk 159.0 |
| `regs_unit` | dsp_clk 163.8 | dsp_clk 174.8 (pass) |

The SRAM controller's RTL changed between the two runs (1,621 LUT4 on seed 1,
1,794 on seed 2), so its two figures are not a comparison of seeds alone. On
seed 2 the descriptor link falls below `dsp_clk` itself (120.1 against
122.88 MHz), so it can fail in the whole design as well. The misses are
listed in the known issues.

## Report lines

```
ERROR: Max frequency for clock 'sram_clk': 118.43 MHz (FAIL at 204.83 MHz)
ERROR: Max frequency for clock  'dsp_clk': 124.84 MHz (FAIL at 163.85 MHz)
ERROR: Max frequency for clock 'dsp_clk': 139.04 MHz (FAIL at 163.85 MHz)
ERROR: Max frequency for clock 'eth_tx_clk': 155.40 MHz (FAIL at 166.69 MHz)
ERROR: Max frequency for clock 'dsp_clk': 163.77 MHz (FAIL at 163.85 MHz)
```

## How the runs were set up

nextpnr places DELAYF, IDDRX1F and ODDRX1F only on pads, so the first run of
`eth_unit` stopped in packing (`DELAYF 'rgmii.g_rx_delay[4].delay' must be
connected directly to top level input or output`). The runs now map these
cells to fabric registers on the same clock (`scripts/ooc_io_map.v`), and the
second attempt stopped on the MDIO tristate (`cell type '$_TBUF_' is
unsupported`), which `tribuf -formal` turns into logic. The capture side's
DELAYF tap control is therefore not timed here. Its pins are placed and timed
only in the whole design.

## Not checked

Only seed 1 was run for the main table, and seed 2 for the five misses. Hold is checked by nextpnr inside each
clock and showed no violation in any unit. The paths between clocks are not
constrained out of context, and their delays are in each unit's
`build/ooc/<unit>/summary.txt`.
