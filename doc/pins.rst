Pin and bank plan
=================

The receiver sits on an LFE5U-85F, speed grade 8, in the CABGA756 package. Each
transceiver takes the side bank next to its own half of the design, the grid
SRAMs take the top banks above their halves, and the Ethernet PHY shares the
upper right bank with SRAM B and the Ethernet PLL input. The payload computer
is the only 3.3 V interface and has the bottom user bank to itself. All pins,
I/O types and clock constraints are in ``constr/cetara.lpf``, and
``scripts/check_pins.py`` checks them against the top-level port list and the
Trellis database of the device.

Banks
-----

The user pins per bank come from the Trellis database
(``LFE5U-85F/iodb.json``, package CABGA756). The counts below are what
``scripts/check_pins.py`` prints on every run.

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Pins
     - Used
     - Use
   * - 0
     - top, left half
     - 2.5 V
     - 56
     - 56
     - SRAM A data, clock, control and address 18:5
   * - 1
     - top, right half
     - 2.5 V
     - 48
     - 48
     - SRAM B data, clock, control and address 18:13
   * - 2
     - right, upper
     - 2.5 V
     - 48
     - 30
     - SRAM B address 12:0, RGMII PHY, 25 MHz Ethernet reference
   * - 3
     - right, lower
     - 2.5 V
     - 64
     - 33
     - transceiver B
   * - 4
     - bottom, right half
     - 3.3 V
     - 24
     - 9
     - payload computer SPI, interrupt, status LEDs
   * - 6
     - left, lower
     - 2.5 V
     - 64
     - 35
     - transceiver A, 30.72 MHz reference, slot strobe
   * - 7
     - left, upper
     - 2.5 V
     - 48
     - 5
     - SRAM A address 4:0
   * - 8
     - bottom, left half
     - 3.3 V
     - 13
     - 0
     - configuration flash only

The design uses 216 of the 365 pins: 188 ports, of which 28 are LVDS pairs.

Where the SRAMs and the PHY go
------------------------------

The requirements put the SRAMs and the PHY in the top and bottom banks, because
the side banks carry the LVDS and the board has only 2.5 V and 3.3 V rails
(Requirements, Board constraints). Each SRAM needs 61 pins (19 address, 36
data, clock, WE_N, CE_N, ADV/LD, OE_N and the clock feedback input) and the PHY
needs 16 (12 RGMII, MDC, MDIO, reset and interrupt), so together they need 2 x
61 + 16 = 138 pins. The top and bottom user banks hold 56 + 48 + 24 = 128 pins,
so the requirement cannot be met even with every pin used. Bank 4 is not usable
for them anyway. It has no PCLK input for RXC, and it runs at 3.3 V for the
payload computer while the SRAMs and the PHY are 2.5 V parts. That leaves banks
0 and 1 with 104 pins, and the other 34 pins go into the upper side banks,
which are at 2.5 V for the LVDS anyway.

We keep the device's bank sizes, as the external figure, and record the split
that follows from them:

.. list-table::
   :header-rows: 1

   * - Interface
     - Top bank
     - Side bank
   * - SRAM A (61)
     - 56 in bank 0
     - 5 in bank 7
   * - SRAM B (61)
     - 48 in bank 1
     - 13 in bank 2
   * - PHY (16)
     - none
     - 16 in bank 2

The side-bank pins of each SRAM are the low address bits, which are ordinary
outputs launched on the same clock as the rest of the address. The data buses,
the forwarded clock and its feedback stay in the top banks, above their own
half of the design. The 25 MHz Ethernet reference adds a seventeenth pin in
bank 2.

Placement
---------

Transceiver A uses the A/B pairs of bank 6 from row 47 (clock, on PCLKT6_1)
down to row 86, and transceiver B mirrors it in bank 3 with its clock on
PCLKT3_1. Both clocks enter on true PCLK pins, so the capture clocks reach the
primary clock network directly and each side's capture logic can sit in its own
corner. The transceiver SPI, reset and the slot strobe sit at the far end of
the bank, away from the LVDS rows. Lock is judged from the LVDS clock and the
frame pair, so the transceivers need no lock or interrupt pin.

The 30.72 MHz reference enters on AD1 (LLC_GPLL0T_IN), the dedicated input of
the lower-left GPLL, and the 25 MHz Ethernet reference on C28 (URC_GPLL0T_IN)
for the upper-right GPLL. nextpnr places each PLL at the input it is fed from
(``EHXPLL_LL`` and ``EHXPLL_UR``). RGMII takes the lower half of bank 2, the
bank of the Ethernet PLL input, with RXC on N27 (PCLKT2_1), and the SRAM B
address bits take the upper half next to bank 1.

Each SRAM's clock leaves on the pin next to its feedback input, which is on a
PCLK pin (C17 for SRAM A, E17 for SRAM B), so that it can also serve as a clock
if the read capture ever needs one. The board ties the SRAM pins that the
design does not drive: all byte writes enabled, clock enable and the second
chip enables active, sleep off, and the burst order strapped to linear.

I/O standards
-------------

.. list-table::
   :header-rows: 1

   * - Ports
     - I/O type
     - Settings
   * - Transceiver clock, frame and data
     - LVDS
     - ``DIFFRESISTOR=100``
   * - Other 2.5 V inputs
     - LVCMOS25
     - ``PULLMODE=NONE``, pull-up on ``eth_irq_n``
   * - SRAM, RGMII transmit
     - LVCMOS25
     - ``SLEWRATE=FAST``
   * - Transceiver SPI and reset, MDC, MDIO, PHY reset
     - LVCMOS25
     - ``SLEWRATE=SLOW``, pull-up on MDIO
   * - Payload computer inputs
     - LVCMOS33
     - pull-up on ``payload_spi_cs_n``
   * - Payload computer outputs
     - LVCMOS33
     - ``DRIVE=8`` (4 on the interrupt), ``SLEWRATE=SLOW``

The LVDS ports are written ``IO_TYPE=LVDS``, the name the Trellis database uses
for 2.5 V LVDS. nextpnr accepts ``LVDS25`` too, but it then writes a buffer
type that the database does not have and ecppack stops. Only the true leg of
each pair is a port (the ``_p`` names), and the pin table below gives the
complement ball for the board. Trellis sets the drive strength only on 3.3 V
pins, so the 2.5 V outputs keep the default drive and carry only a slew rate.
nextpnr takes each bank's VCCIO from the I/O types in it, and the ``BANK ...
VCCIO`` lines in the LPF are there for the checker and for readers.

What the database allows
------------------------

The buffer settings of each pin are read from the Trellis tile that nextpnr
writes them to. On the left and right banks, both the A/B and the C/D pairs
accept an LVDS input with the 100-ohm termination, and only the A leg has the
true LVDS driver. The top and bottom banks have no LVDS input and no
termination at all, only emulated differential outputs, so an LVDS input cannot
be moved there. We use only A/B pairs for the 28 inputs, which leaves the C/D
pins of the transceiver banks for single-ended signals.

The pin checker
---------------

``python3 scripts/check_pins.py`` parses the LPF and the port list and fails on
any of these:

* a port without exactly one LOCATE and one IOBUF, or a constraint for a port
  that does not exist
* a pin that is not a user pin of the package, or one used twice (the
  complement of an LVDS pair counts as used)
* a port in the configuration bank, or outside the banks of its interface
* a bank without a VCCIO line, or an I/O type whose voltage differs from it
* a buffer type (direction and I/O type) that the database does not list for
  the pin
* an LVDS port on a complement leg, without ``DIFFRESISTOR``, or on a pin whose
  database entry has no 100-ohm termination
* ``DRIVE`` on a pin that is not at 3.3 V, an output without a slew rate, or a
  3.3 V output without a drive strength
* a clock port off a PCLK input, a PLL reference off its own PLL's dedicated
  input, or an SRAM feedback input off a PCLK input
* a missing, unknown or wrong FREQUENCY constraint, and any LPF command the
  checker does not parse

A missing database file is an error too. ``python3 -m pytest tests/pins`` runs
the checker on the committed files, on a deliberately broken copy of the LPF
(``tests/cases/pins/broken_cetara.lpf``, eight faults) and on one fault at a
time, and expects each fault to be reported.

Pin table
---------

The table is generated from the LPF with
``python3 scripts/check_pins.py --table doc/pin_table.rst``, and the tests fail
when it is out of date.

.. include:: pin_table.rst
