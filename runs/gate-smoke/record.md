# Gate-level smoke test of the synthesized netlist

## Cause

The run on 6a94b90 failed in two ways. The clean netlist gave the model's 12
frames but three testbench errors in its first microsecond, and the planted
case stopped because the ROM it empties had been renamed. We found the cause
of the errors, mended the harness where the simulation was at fault, made the
ROM lookup independent of the cell's name, and ran the check again.

## Set-up

`make gate-smoke` (`scripts/gate_smoke.py`) takes `build/flow/cetara.json`
from `make synth`, gives every net and cell but the ports and the probed nets
a short name, writes it with `write_verilog -noattr` and runs `one_per_beam`
on it under Verilator with the testbench of the RTL runs. It then empties one
ROM in a second netlist, which must fail the model check. The installed
`cells_sim.v` and its includes model the LUTs, flip-flops, carry chains and
distributed RAM, `tb/gate` the DP16KD and MULT18X18D cells, and
`tb/sim_models/ecp5_prims.sv` the PLLs and I/O registers.

Two changes to the script came before this run:

- The TRELLIS_FF model is taken with its state declared at its REGSET value,
  in place of the model's `initial Q = srval`.
- The planted ROM is the one DP16KD with INITVAL data whose name starts with
  `side_a.capture.mixer.table_rom.`. The script stops with the cells it found
  when there is not exactly one, which we saw on a misspelt instance, on the
  full cell name given as the instance, and on `side_a.demodulator.fft` (four
  tables).

`GATE_SMOKE_JOBS` now sets the build jobs of the target, so the whole check
ran as one command with three jobs, on a machine shared with place and route:

```
make synth
make gate-smoke GATE_SMOKE_JOBS=3
```

The RTL, the synthesis script and the testbench are those of 6a94b90 (086aa54
changes neither), so the netlist has the same cells as the last run (64,673
TRELLIS_FF, 45,803 LUT4, 184 DP16KD, 140 MULT18X18D).

## Result

Commit 9d5d6f3 (RTL of 086aa54), netlist from `make synth` on that tree. The
check fails on one count. The clean netlist matches the model and the RTL run
frame for frame, and the transceiver errors are gone, but the IRQ_N error
stays, because the hardware does the same (below). The planted ROM is caught.

```
--- clean
model check: 12 frames, 0 problems
problem: the testbench did not finish cleanly
problem: ERROR tb_top 599145: IRQ_N low during a register-block reset
FAIL in 283 s, 2.44 ms simulated
--- planted
frames recorded 10, candidates in the scenario's slots 2
model check: 10 frames, 4 problems
problem: beam 0 slot 3 (anchor 66): frame 0 of the slot differs from payload byte 0
problem: beam 1 slot 4 (anchor 15427): frame 0 of the slot differs from payload byte 0
FAIL in 292 s, 2.44 ms simulated
netlist against the model: FAIL
netlist against the RTL run: identical frames and anchors
netlist with the ROM below side_a.capture.mixer.table_rom emptied: caught
```

| Run | 6a94b90 | 9d5d6f3 |
|---|---|---|
| RTL | 12 frames, pass | 12 frames, pass |
| Clean netlist | 12 frames equal to the model and the RTL run, 3 testbench errors | 12 frames equal to the model and the RTL run, 1 testbench error (IRQ_N) |
| Mixer table emptied | not made, no cell `side_a.capture.mixer.table_rom.quarter.0.0` | `side_a.capture.mixer.table_rom.registered.quarter` (64 rows with data) emptied, caught: 10 frames, 4 differ |

| Step | Wall time |
|---|---|
| `make synth` | 193 s |
| RTL build, three jobs | 123 s |
| RTL run | 79 s |
| Clean netlist build, three jobs | 524 s |
| Clean netlist run | 283 s |
| Planted netlist build, three jobs | 511 s |
| Planted netlist run | 292 s |
| `make gate-smoke` in all | 1,830 s |

### SPI words of 0 bits at time 0

The installed TRELLIS_FF model starts Q at its REGSET value in an initial
block. Verilator holds Q at 0 until that block runs, so every flop with REGSET
SET makes a rising edge at time 0. The two `spi_cs_n` flops are such flops,
and `xcvr_a_reset_n` and `xcvr_b_reset_n` are high at that time, so both
transceiver models took the edge as an SPI word. On a three-flop bench the
installed model gives the edge at time 0 and the patched one none, with equal
values afterwards. The device has no such edge. Configuration loads every
flip-flop with its REGSET value, whatever the flop's GSR setting (every flop
of this netlist has GSR DISABLED), so CS_N is high whenever the pin is driven.
This was a fault of the simulation and was mended in the harness. The run on
456e6c5 passed only because the transceiver resets were then driven straight
from the asynchronously set synchronizer, so the same edge came while the
transceivers were held in reset.

### IRQ_N low during the first register-block reset

This one is a difference between the RTL run and the device, and the RTL was
left as it is. The register reset reaches the register block through two
registered copies (`register_reset_fanout` in the top and `register_fanout` in
`regs_unit`). Their flops have no reset, so they start at 0, while
`irq_status[5]` and `irq_enable[5]` start at 1 (REGSET SET, from their reset
value). So at the first two `dsp_clk` edges the register block is not yet in
reset and `payload_irq_n` takes `~|(irq_status & irq_enable)`, which is 0. The
RTL run starts every flop at 0 (`--x-initial fast`), so IRQ_N rises at the
first edge there. `dsp_clk` runs in this testbench well before the lock is
good (the first register-block reset lasts 1,027 cycles), and the error comes
at its second falling edge. The synthesis step that folds gated resets into
the data logic is not involved, because all these flops keep the copy on their
LSR pin.

We cut the cone of `payload_irq_n` out of the netlist (30 cells, the lock held
bad and the other inputs at 0) and ran it with the patched model and with
every flop started at 0:

```
REGSET start  power-up: IRQ_N 1, register_reset[0] 0, registers.reset 0, irq_status[5] 1, irq_enable[5] 1
              after edge 1: IRQ_N 0, register_reset[0] 1, registers.reset 0
              after edge 2: IRQ_N 0, register_reset[0] 1, registers.reset 1   (testbench error)
              after edge 3: IRQ_N 1
zero start    after edge 1: IRQ_N 1, register_reset[0] 0, registers.reset 0
```

On the board IRQ_N would therefore fall for two `dsp_clk` cycles (16.3 ns) at
the first clock edges after configuration, while the Receiver interface (SPI
register port) has it high during the reset. The same start-up leaves
`xcvr_a_reset_n` and `xcvr_b_reset_n` high from configuration until the second
`dsp_clk` edge, which no check flags, in the RTL run or here. Both differ from
the Clock and reset plan (Resets), where configuration ends with every reset
asserted. That holds for the synchronizers but not for the registered copies
their loads take. A reset copy that starts asserted (a flop with REGSET SET)
would remove both, but that is a change of the RTL and was not made.

## Run with reset copies that start asserted

389664d gives every registered reset copy an initial value of 1, so synthesis
sets REGSET SET on all 125 copy flops (LSR tied low) and the pack is
otherwise unchanged (71,390 LUT positions, 64,673 flip-flops). `make synth`
and then `make gate-smoke GATE_SMOKE_JOBS=2` on that commit, beside four
place and route runs, pass:

```
--- clean
frames recorded 12, candidates in the scenario's slots 4
model check: 12 frames, 0 problems
PASS in 281 s, 2.44 ms simulated
--- planted
model check: 10 frames, 4 problems
FAIL in 284 s, 2.44 ms simulated
netlist against the model: pass
netlist against the RTL run: identical frames and anchors
netlist with the ROM below side_a.capture.mixer.table_rom emptied: caught
```

| Run | 9d5d6f3 (RTL of 086aa54) | 389664d |
|---|---|---|
| RTL | 12 frames, pass | 12 frames, pass |
| Clean netlist | 12 frames equal to the model and the RTL run, IRQ_N low during the register-block reset | 12 frames equal to the model and the RTL run, no testbench error |
| Mixer table emptied | caught: 10 frames, 4 differ | caught: 10 frames, 4 differ |
| Clean netlist build | 524 s (three jobs) | 590 s (two jobs) |

The transceiver RESET_N outputs, which no check watches, were not looked at
in this run.

In a fresh clone of 9283a75 (the flag merge kept by slot parity, 71,479 LUT
positions and 64,681 flip-flops), `make synth`, `make pack` and `make
gate-smoke GATE_SMOKE_JOBS=2` pass in the same way: the clean netlist's 12
frames equal the model's and the RTL run's with no testbench error, and the
emptied mixer table is caught.

## What failed or went unchecked

The run on 9d5d6f3 failed on the IRQ_N error above; the run on 389664d passes. The scenario has
one register-block reset, at power-up, so the testbench's single report of it
hides no other. One scenario ran, with zero-delay cells, so no timing is
checked here. The PLL, DELAYF and DDR register models are those of the RTL
runs, so a fault shared by them and the RTL would not show. The DP16KD
contents follow yosys's reading of INITVAL, which was not compared with the
device, and only the one ROM was emptied. The descriptors held at the
equalizer inputs have no net of their own in the netlist, so the netlist runs
report no equalizer occupancy. The power-up state of the flip-flops was taken
from yosys's cell model and from the maintainers' account of the ECP5 flow,
and was not measured on a board. The cone run holds the register block's other
inputs at 0 and was run outside the script, which does not repeat it.
