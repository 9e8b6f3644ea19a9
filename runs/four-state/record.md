# Four-state run of the whole receiver

## Cause

Verilator has two states only, so an output register left out of its reset,
or an unknown that leaks through a domain crossing, cannot show up in the
top-level runs. The release rules ask for a short four-state run under Icarus
that shows no unknown value on a control output after reset.

## Harness

Icarus 13 compiles the RTL and the ECP5 primitive models of `tb/sim_models`
as they are, but not the top-level testbench's device models (associative
arrays, string methods and a forward reference in the transceiver model stop
it). `tb/four_state/tb_four_state.sv` therefore drives the receiver with
reduced models in the subset Icarus takes:

* the oscillator with the slot strobe every 15,360 reference cycles,
* two transceivers sending noise, or the training pattern once their test
  register is set over SPI,
* two pipelined SRAMs (write data two edges after the address, read data
  driven from the next edge),
* an idle RGMII link reporting 1000 Mb/s full duplex, a pulled-up MDIO line,
* the payload computer's SPI master.

The bring-up follows the top-level testbench: captures and datapath held in
reset, strobe control, training words and SPI set-up of both transceivers,
soft resets of the loop, SRAM and Ethernet domains while the captures train,
then lock, release of the datapath, the MAC enable and an MDIO read. The run
ends 100 us into the first slot.

Every control output is watched from the moment both PLLs report lock and the
register port answers, which is after every power-up domain reset has been
released: IRQ_N, MISO, TX_CTL and TXC, MDC, MDIO, the PHY reset, the clock,
WE_N, CE_N, ADV_LD and OE_N of both SRAMs, and SCLK, MOSI, CS_N and RESET_N
of both transceivers. The SRAM address and the RGMII data are checked only at
the clock edges where CE_N is low or TX_CTL is high.

`make four-state` (`scripts/four_state.py`) runs the clean case and, side by
side, a copy of the RTL in which the transceiver SPI master leaves `spi_cs_n`
out of its reset. The target passes only when the clean run passes and the
planted run reports an unknown CS_N.

## Result

Commit 456e6c5 with the harness of 43b5a05, `make four-state`, run twice
with the same output (the second time on 589720d, in 644 s and 12 s):

```
four_state 20.466 us: both PLLs locked, STATUS 00000083
four_state 20.466 us: outputs watched from here
four_state 70.833 us: slot timer aligned, STATUS 000000c3
four_state 735.197 us: locked, STATUS 000000cf
four_state 746.697 us: datapath released, first slot at strobe 3
four_state 1032.533 us: first slot starts
four_state 1136.900 us: STATUS 000000cf at the end
four_state 1141.266 us: SLOT_COUNT 3, 2304 SRAM A writes, 2304 SRAM B writes
FOUR-STATE PASS at 1141.266 us
```

| Case | Simulated | Wall time | Result |
|---|---|---|---|
| Clean RTL | 1.14 ms | 1,340 s | pass, no unknown on any watched output |
| CS_N left out of the SPI master's reset | 20.5 us | 28 s | fails: `xcvr_a_spi_cs_n is x`, `xcvr_b_spi_cs_n is x` |

## What failed or went unchecked

Nothing failed. The run stops 100 us into the first slot, so no grid SRAM
read and no Ethernet frame takes place, and TX_CTL is seen idle only. The
transceiver models send noise without clock drift, skew or outages, and no
PHY answers on MDIO. The status LEDs are not watched. Icarus warns that it
takes the whole vector into the sensitivity of `always_*` blocks with
constant selects, which changes no value. The check holds for this reset
sequence alone, not for every order of soft resets.
