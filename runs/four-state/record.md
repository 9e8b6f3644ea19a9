# Four-state run of the whole receiver

## Cause

Verilator has two states only, so an output register left out of its reset,
or an unknown that leaks through a domain crossing, cannot show up in the
top-level runs. The release rules ask for a short four-state run under Icarus
that shows no unknown control output after reset.

The earlier form of this run wrote RESET_CONTROL 0xFC after bring-up, which
reset the loop, both SRAM domains and both Ethernet domains a second time
before any traffic, and it ended 100 us into the first slot, before any grid
SRAM read or Ethernet frame. A control flop that the power-up reset leaves
unknown and that is used only once reads or frames flow could not show in it.
We now bring the receiver up as the documents describe and run until one
slot's reads and frames have left.

## Bring-up

The payload computer does only what the receiver interface and the clock and
reset plan ask of it. Every domain leaves reset by itself in the order of the
clock and reset plan (Resets, Soft resets), and no RESET_CONTROL bit is ever
written. The payload computer then

1. polls ID until the register port answers (Receiver interface, SPI register
   port) and waits for both PLL lock bits in STATUS,
2. checks that IRQ_STATUS reads 0x20 (registers reset),
3. writes TRAINING_ON, TRAINING_OFF, XCVR_SPI_CONTROL (24-bit words, half
   period 8) and SAMPLE_OFFSET 0 of both transceivers (Transceivers),
4. writes DOPPLER_FREQUENCY and DOPPLER_RAMP 0 and THRESHOLD 0 on every beam,
   SLOT_OFFSET 0, and commits the set for the slot after the one it reads in
   SLOT_COUNT (Parameter sets),
5. writes the Ethernet addresses and TX_ENABLE, and starts an MDIO read of the
   PHY identifier (Ethernet),
6. enables all six interrupts and clears IRQ_STATUS bit 5,
7. polls STATUS until both transceivers are locked and the link is up.

STROBE_CONTROL keeps its default of 3. The captures start training at
power-up with a word length of 0, so, as the receiver interface says, their
first attempt cannot succeed and training retries once the words are set.
Both transceivers locked at 1,235 us, against 735 us in the earlier run,
whose bring-up held the captures in soft reset until the words were set.

With THRESHOLD 0 every beam detects eight candidates in every slot of noise.
The run ends when all four beams have sent a summary whose candidate count
is above zero and equals the candidate frames of that beam since its previous
summary, for the same slot count.

## Harness

`tb/four_state/tb_four_state.sv` drives the receiver with reduced models in
the subset Icarus 13 takes (the top-level testbench's models do not build
under it): the oscillator with the slot strobe every 15,360 reference cycles,
two transceivers sending noise or the training pattern, two pipelined SRAMs,
an RGMII link that reports 1000 Mb/s full duplex in-band, a pulled-up MDIO
line, and the payload computer's SPI master.

Every output but the SRAM data bus is watched from the moment both PLLs
report lock and the register port answers, at every change: IRQ_N, MISO,
TX_CTL, TXC, TXD, MDC, MDIO, the PHY reset, the status LEDs, the clock, WE_N,
CE_N, ADV_LD and OE_N of both SRAMs, and SCLK, MOSI, CS_N and RESET_N of both
transceivers. The SRAM address is checked at every rising edge of the SRAM
clock where CE_N is not high.

The PHY side takes each frame off TXD and TX_CTL and fails on a bad preamble,
SFD, EtherType, FCS, length or payload type. After the last frame the run
fails unless each SRAM saw at least 792 reads, the data elements of one
candidate. A run that does not reach a complete slot within 3 ms of simulated
time fails.

`make four-state` (`scripts/four_state.py`) runs three cases side by side:
the clean RTL and two copies with one reset line removed each.

* `planted_cs_n`: the transceiver SPI master leaves `spi_cs_n` out of its
  reset, so CS_N is unknown from power-up until its first word. The target
  needs `xcvr_a_spi_cs_n is x`.
* `planted_last_beam`: the grid SRAM sequencer leaves `last_beam` (the beam
  read last) out of its reset. It is read only when a read burst starts, so
  it cannot show before the first grid read. The target needs an unknown on
  an SRAM address or control pin.

The planted cases end at their first unknown. The target passes only when
the clean run passes and both planted runs are caught.

## Result

`make four-state` on main at 6a94b90 (the harness of 45d7c00, the RTL of
0a0bd29 with the demodulator, combiner, SRAM window, link-state and FFT delay
changes), from a clean tree, the three cases in parallel beside place and
route runs:

```
four_state 20.466 us: both PLLs locked, STATUS 00000083
four_state 137.065 us: set committed for slot 1, SET_STATUS 00000001
four_state 1235.229 us: both transceivers locked, STATUS 000000cf
four_state 2364.545 us: summary of beam 0, slot count 4, flags 08, 8 detected, 8 candidate frames
four_state 2365.257 us: summary of beam 2, slot count 4, flags 08, 8 detected, 8 candidate frames
four_state 2421.617 us: summary of beam 3, slot count 4, flags 08, 8 detected, 8 candidate frames
four_state 2422.329 us: summary of beam 1, slot count 4, flags 08, 8 detected, 8 candidate frames
four_state 2431.062 us: SLOT_COUNT 5, SRAM A 21888 writes 12672 reads, SRAM B 21888 writes 12672 reads
four_state 2431.062 us: 32 candidate frames, 4 summary frames, 0 bad frames
FOUR-STATE PASS at 2431.062 us
```

```
ERROR four_state 2077.296 us: sram_b_ce_n is x
ERROR four_state 2077.296 us: sram_a_ce_n is x
FOUR-STATE FAIL: 2 unknown values, 0 other errors
```

Slot 4 is the first slot after lock, flagged resumed (0x08). Its 16
candidates per side give 12,672 reads a side, 792 each.

| Case | 456e6c5, old harness | 7400e19, harness of 45d7c00 | 6a94b90 (RTL of 0a0bd29) | 389664d |
|---|---|---|---|---|
| Bring-up | soft resets of captures and datapath during set-up, RESET_CONTROL 0xFC after it | no soft reset | no soft reset | no soft reset |
| Clean RTL | pass, 1.14 ms, no read, no frame, 1,340 s | pass, 2.43 ms, 12,672 reads a side, 32 candidate and 4 summary frames, 1,952 s | pass, 2.43 ms, 12,672 reads a side, 32 candidate and 4 summary frames, 1,689 s | same as 6a94b90, 1,549 s |
| `planted_cs_n` | caught at 20.5 us, 28 s | caught at 20.5 us, 21 s | caught at 20.5 us (`xcvr_a_spi_cs_n is x`, `xcvr_b_spi_cs_n is x`) | caught at 20.5 us, 14 s |
| `planted_last_beam` | not run (no read in that run) | caught at 2,077.3 us, 1,611 s | caught at 2,077.3 us (`sram_a_ce_n is x`, `sram_b_ce_n is x`), 1,315 s | caught at 2,077.3 us, 1,279 s |

The run on 389664d (reset copies that start at 1) was `make four-state` on
main at that commit, in the work tree, beside place and route. Its log lines
are those above, at the same simulated times. `make four-state` in a fresh
clone of 9283a75 passes in the same way (clean run 1,941 s, both planted
unknowns caught at the same times).

In `planted_last_beam` CE_N went unknown at the start of the first read
burst, before the SRAM model counted any read.

## Checks seen to fail

The new frame and read checks were each run once on a bad input, on the
RTL of 7400e19, with a driver kept outside the repository that calls
`scripts/four_state.py`'s `run` on a changed copy.

| Bad input | Result |
|---|---|
| Copy of the RTL whose MAC sends the CRC register itself as FCS (`assign fcs = crc;`) | fails: `frame of 838 bytes with a bad preamble, EtherType or FCS` from 2,115.9 us on, no slot complete, ends at the 3 ms limit with 73 errors (72 bad frames and the limit, of which the log prints the first 20), 2,521 s |
| Harness copy that asks for 12,673 reads of each SRAM, one more than the run makes | fails: `fewer than 12673 reads of an SRAM` at 2,431.0 us, after the same frames as the clean run, 2,073 s |

## What failed or went unchecked

Nothing failed on the clean RTL. The check holds for the power-up sequence
alone. Soft resets, a lock loss of either PLL or transceiver, and a
transceiver clock stop are not run in four states. The run covers one slot's
reads and frames and stops there, so later slots, a read burst that meets a
write burst of the same slot count, and deadline drops are not seen.

The SRAM data bus is not watched, neither while the receiver drives it nor
when it captures read data. An unknown in read data would show only if it
reached a frame, where it would fail the FCS check or TXD.

Icarus takes the else branch of an `if` whose condition is unknown and
matches no item of a `case` on an unknown selector. An unknown control flop
that is read only through such a statement can therefore stay hidden, and
this run shows only unknowns that reach a pin. By our reading of the code,
the MAC's round-robin pointer (`last_served` in `eth_transmit`) is one such
flop. It is read only in `if` conditions, and the first frame it serves
loads it, so leaving it out of its reset would not show at the pins here.
That case was not run.

The transceiver models send noise without clock drift, skew or outages, the
PHY does not answer on MDIO, and no frame is received. Icarus warns that it
takes the whole vector into the sensitivity of `always_*` blocks with
constant selects, which changes no value.
