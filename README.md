# cetara-pusch

A four-beam MsgA PUSCH receiver for a non-terrestrial 5G payload, in
SystemVerilog for the Lattice LFE5U-85F (speed grade 8, CABGA756). Two RF
transceivers deliver 12-bit I/Q for two beams each over 28 LVDS pairs. Every
slot of every beam is searched over the whole grid (eight pilot sequences, a
32-sample delay window, seven or eight offset bins and five drift steps), each
detected candidate is equalized, and its report and 4-bit payload LLRs leave
through one RGMII gigabit port within 2 ms of the slot's end. The data symbols
wait in two 512K x 36 grid SRAMs at 153.6 MHz, and the payload computer sets
everything over SPI. A bit-exact Python model defines the terminal profile and
every fixed-point step, and the RTL is tested against it.

## Layout

| Folder | Content |
|---|---|
| `doc/` | Specification (`spec/`), unit sections (`units/`), receiver interface, pin and bank plan, clock and reset plan, external timing budgets, review table, implementation flow |
| `model/cetara/` | Bit-exact model: terminal, channel, every receiver unit, reference receiver, stimulus writer and two-pass check |
| `rtl/` | The receiver: `common/` crossing cells and types, `capture/`, `dsp/` (FFT, demodulator, pilot transform, combiner), `loop/` (equalizer), `sram/`, `eth/`, `regs/`, `top/` |
| `constr/cetara.lpf` | Every port's pin, bank standard and clock constraint |
| `tb/` | Unit and top-level testbenches, device models, ECP5 primitive models |
| `tests/` | pytest wrappers; `tests/cases/` holds the inputs the project writes |
| `formal/murphi/` | Murphi models of the grid SRAM controller's ordering |
| `scripts/` | Lint, pin check, flow report, placement picture, performance runs, planted-bug check |
| `runs/` | Records of the runs that decided something |

## Build and test

The test command is

    make test

which `.ci/run` calls after installing what it needs. It lints the RTL with
Verilator, Icarus and yosys `read_slang`, runs the model's tests, the pin
check and the flow-report tests, the unit testbenches against the model, the
top-level scenarios, synthesizes the whole design with `synth_ecp5`, packs it
for the device with the LPF, and runs the planted-bug check. It needs yosys
(with `read_slang`), nextpnr-ecp5, ecppack, Verilator 5 and Icarus 13 in
`/usr/local/bin`, and Python 3 with NumPy and pytest.

Targets outside CI:

| Target | What it runs |
|---|---|
| `make model` | Murphi models of the grid SRAM controller (rumur), with their planted faults |
| `make perf` | The three performance runs on the model (`perf-detection`, `perf-false-alarm`, `perf-evm`) |
| `make ooc` | Out-of-context place and route of every large unit |
| `make pnr`, `make pnr-seeds` | Full place and route on the committed seed, or seeds 1 to 4, then `ecppack` |
| `make top-full` | Full-length top-level run (20 slots, every beam fully loaded) |
| `make unit-infra-faults`, `unit-infra2-faults`, `unit-dsp-faults`, `unit-dsp-slow` | Planted faults in copies of each unit, and long random sweeps |

`build/` holds every output and is never committed.

## Status

STATUS-PLACEHOLDER

## Known issues

KNOWN-ISSUES-PLACEHOLDER
