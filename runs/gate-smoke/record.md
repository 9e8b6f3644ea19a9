# Gate-level smoke test of the synthesized netlist

## Cause

The release rules ask for the top-level smoke test to pass on the synthesized
netlist. Besides a wrong mapping, it is the check that finds a table ROM that
synthesis reads as empty, which no RTL bench can see (Known issues).

## Set-up

`make gate-smoke` (`scripts/gate_smoke.py`) takes `build/flow/cetara.json`
as `make synth` writes it, gives every net and cell but the ports and the
probed nets a short name, writes it with `write_verilog -noattr` and runs
`one_per_beam` on it under Verilator with the testbench of the RTL runs. The
flattened names, up to 200 characters long, made 670 MB of C++ whose build
would have taken hours; with short names it is 148 MB and builds in 12 to 13
minutes with four jobs.

The netlist of commit 456e6c5:

| Cell | Count | Model |
|---|---|---|
| LUT4 | 40,383 | installed `ecp5/cells_sim.v` and its includes |
| TRELLIS_FF | 63,734 | installed `ecp5/cells_sim.v` |
| CCU2C | 9,057 | installed `ecp5/cells_sim.v` |
| TRELLIS_DPR16X4 | 360 | installed `ecp5/cells_sim.v` |
| Tristate buffer (`$_TBUF_`) | 73 | installed `simcells.v` |
| DP16KD | 172 | `tb/gate/gate_DP16KD.sv` |
| MULT18X18D | 140 | `tb/gate/gate_MULT18X18D.sv` |
| ODDRX1F | 124 | `tb/sim_models/ecp5_prims.sv` |
| DELAYF, IDDRX1F | 105 each | `tb/sim_models/ecp5_prims.sv` |
| EHXPLLL | 2 | `tb/sim_models/ecp5_prims.sv` |
| DCCA | 1 | `tb/sim_models/ecp5_prims.sv` |

The installed `cells_sim.v` declares DP16KD as a blackbox and has no
MULT18X18D, PLL or I/O register model. The script copies it into `build/`
without the blackbox at run time. We wrote new DP16KD and MULT18X18D models
for this run, apart from the RTL's own in `tb/sim_models`, because synthesis
uses arrangements the RTL's model does not cover:

| DP16KD arrangement | Cells |
|---|---|
| 36 bits, written on A, read on B, OUTREG (FFT buffers) | 56 |
| 36 bits, written on A, read on B, NOREG | 40 |
| 9 bits on both ports, READBEFOREWRITE | 28 |
| 18 bits, READBEFOREWRITE | 16 |
| 18 bits, OUTREG (FFT twiddle tables) | 16 |
| 9 bits on A, 18 bits on B | 16 |

The new DP16KD reads INITVAL as yosys writes it (rows of 18 bits every 20
bits, a 9-bit word in half a row, a 36-bit word in two rows). 88 multipliers
register A, B and the product on CLK0, the other 52 have no register.

The testbench probes the capture's tag writes for the anchors, and the
netlist keeps the probed nets under plain names. A tag write is taken from
the clock enable of the flip-flops that hold the tag FIFO's write pointer.

The planted fault is a second netlist in which every INITVAL of
`side_a.capture.mixer.table_rom.quarter.0.0` is zero, the quarter-wave table
of the side A Doppler mixer that yosys infers as a ROM (64 of its 64 INITVAL
rows held data). The target passes when the clean netlist passes the model
check, its frames and anchors equal those of an RTL run of the same scenario,
and the planted netlist fails the model check.

## Result

Commit 456e6c5 with the script of e9a7954, netlist from `make synth` on the
same commit:

```
--- clean
frames recorded 12, candidates in the scenario's slots 4
model check: 12 frames, 0 problems
PASS in 423 s, 2.44 ms simulated
--- planted
frames recorded 10, candidates in the scenario's slots 2
model check: 10 frames, 4 problems
problem: beam 0 slot 3 (anchor 66): frame 0 of the slot differs from payload byte 0
problem: beam 1 slot 3 (anchor 66): frame 0 of the slot differs from payload byte 26
FAIL in 421 s, 2.44 ms simulated
netlist against the model: pass
netlist against the RTL run: identical frames and anchors
netlist with side_a.capture.mixer.table_rom.quarter.0.0 emptied: caught
```

| Run | Build | Simulation | Frames | Result |
|---|---|---|---|---|
| RTL | 82 s | 117 s | 12 | matches the model |
| Clean netlist | 791 s | 423 s | 12 | matches the model, and the RTL run byte for byte with the same frame times and anchors |
| Mixer table emptied | 688 s | 421 s | 10 | caught: beams 0 and 1 lose their candidates, 4 model-check problems |

`make gate-smoke` ran a second time in one pass on 589720d, with the same
frames and verdicts, in 31 minutes: 94 s for the RTL run on the existing
build, 523 s and 540 s for the two netlist builds, 312 s and 311 s for their
runs.

## What failed or went unchecked

Nothing failed. One scenario ran, with zero-delay cells, so no timing is
checked here. The PLL, DELAYF and DDR register models are those of the RTL
runs, so a fault shared by them and the RTL would not show. The DP16KD
contents follow yosys's reading of INITVAL, which was not compared with the
device, and the 1, 2 and 4-bit widths and WRITETHROUGH are not modelled (the
netlist has none). The descriptors held at the equalizer inputs have no net of
their own in the netlist, so the run reports no equalizer occupancy. Only the
one ROM was emptied. The other 39 ROM cells and the LUT tables were not tried.
