# Full-device run pnr-1: the whole receiver on the LFE5U-85F

Design: commit 87ef421 (`make synth FLOW_BUILD=build/final`, yosys
`synth_ecp5 -nowidelut`), placed with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constr/cetara.lpf
--seed 1 --no-route` (HeAP placer, 786 s, no allow-unconstrained or force
option). A full run with `--placer static` and routing (`make pnr`) was
started from the same netlist and had not finished routing when this record
was written (229,591 arcs left after 174,000 router iterations, 2 h 10 min in).

## Cause

The first whole-design synthesis did not fit: after packing, 85,233 LUT
positions of the device's 83,640 (101%). Half the EBR and a fifth of the
multipliers were free. Every unit came out larger than the requirements'
estimates, the equalizers most of all.

## Fix

Four changes cut the design by 13,350 LUT positions without changing any
result of the model or any unit bench: one estimate engine shared by the two
equalizers of a side; the FFT twiddle table, the short SDF delays, the slot
bundle stores and the combiner phasors moved into EBR; one Doppler mixer per
side with the NCO state kept per beam, and the resume advance on multipliers;
a one-hot word select in the descriptor link.

| Resource | First synthesis | pnr-1 (87ef421) | Device | Requirements' estimate |
|---|---|---|---|---|
| LUT positions (TRELLIS_COMB) | 85,233 (101%) | 71,882 (85%) | 83,640 | 47,600 |
| Flip-flops (TRELLIS_FF) | 68,289 (81%) | 62,518 (74%) | 83,640 | |
| EBR (DP16KD) | 104 | 142 (68%) | 208 | 122 |
| Multipliers (MULT18X18D) | 124 | 124 (79%) | 156 | 116 |
| I/O (TRELLIS_IO) | 188 | 188 (51%) | 365 | |
| PLLs (EHXPLLL) | 2 | 2 | 4 | |

## Timing after placement

These are the placer's estimates before routing, from `build/final/placed/pnr.log`.
No clock of the fabric meets its target. Hold and the critical paths are
reported only after routing and are not available.

| Clock | Target (MHz) | Estimate after placement (MHz) | Result |
|---|---|---|---|
| dsp_clk | 122.88 | 71.74 | miss |
| loop_clk | 76.80 | 63.46 | miss |
| sram_clk | 153.60 | 81.66 | miss |
| eth_tx_clk | 125.00 | 114.48 | miss |
| eth_rx_clock | 125.00 | 132.33 | pass |
| xcvr_a_clock_p | 61.44 | 109.52 | pass |
| xcvr_b_clock_p | 61.44 | 90.07 | pass |

Out of context every unit in its latest form meets its own clock (the unit
sections give the figures; the table in runs/ooc predates the area changes),
so the loss is in the placement of an 85% full device. The domain resets are
fabric nets that reach across the die (dsp_reset has 8,325 loads, see
runs/pnr-placer), which adds to it. In the placement picture the
two sides are not kept apart: side B's pilot transform sits in the middle of
the die, and both capture units sit near the bottom centre, away from their
transceiver banks on the left and right edges, so paths between units cross
large distances.

![placement](placement.png)

## Planned next

Give each unit a local reset register tree instead of one die-wide net per
domain. Floorplan with nextpnr placer regions: each side's chain in its own half,
beside its transceiver bank, the SRAM controllers under their SRAMs, the
framer near the PHY. Register every path between units at both ends where it
is not, and pipeline the fan-out of the register block's settings. Share one
estimate engine among all four beams and shrink the combiner's floor memory
and record shift registers (about 5,000 LUT positions in view). Then route on
four seeds and record hold.

## What failed or went unchecked

Routing did not finish within the session, so there is no Fmax after
routing, no hold check, no critical-path list and no bitstream from this
netlist. An earlier netlist (89% full) routed with the HeAP placer for 32
minutes without fewer than 310,000 arcs left. Commits after 87ef421 change
the top level (lock filter, close-mark priority, flag merge, transceiver B's
register window), which this run does not include.
