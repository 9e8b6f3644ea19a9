External timing budgets
=======================

nextpnr times the paths inside the FPGA but not the board, and it treats the
global clock network as ideal, so every external interface is budgeted here by
hand. FPGA figures come from the Trellis timing database for speed grade 8
(``database/ECP5/timing/speed_8/cells.json``), which holds one corner, the slow
one. Every other figure is marked *assumed*, and the assumptions are collected
in the first table so that a different board or part can be checked against
them. Slack is positive when the budget closes.

Shared figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - ODDRX1F clock to output
     - 0.743 ns
     - Trellis database, IOLOGIC MODE=ODDRX1F
   * - Output register (OREG) clock to output
     - 1.018 ns
     - Trellis database, IOLOGIC MODE=OREG
   * - Tristate register (TSREG) clock to output
     - 0.763 ns
     - Trellis database, IOLOGIC MODE=TSREG
   * - Input register (IREG) setup, hold
     - 0.317, 0.258 ns
     - Trellis database, IOLOGIC MODE=IREG
   * - IDDRX1F setup, hold
     - 0.305, 0.197 ns
     - Trellis database, IOLOGIC MODE=IDDRX1F
   * - LVCMOS25 output buffer, data and enable
     - 1.766, 1.940 ns
     - Trellis database, PIO IOTYPE=LVCMOS25
   * - LVCMOS25 input buffer
     - 0.876 ns
     - Trellis database, PIO IOTYPE=LVCMOS25
   * - LVCMOS33 output, input buffer
     - 2.193, 0.970 ns
     - Trellis database, PIO IOTYPE=LVCMOS33
   * - LVDS input buffer
     - 0.437 ns
     - Trellis database, PIO IOTYPE=LVDS
   * - DELAYF taps
     - 128
     - Trellis database, 7-bit ``DELAY.DEL_VALUE``
   * - DELAYF step
     - 25 ps slow, so 3.2 ns of range
     - *assumed*
   * - Fast-corner FPGA delays
     - half of the slow figures above
     - *assumed*
   * - Clock insertion, PCLK pin to an I/O register
     - 3.0 ns slow, 1.5 ns fast
     - *assumed*
   * - Board flight time, each way
     - 0.5 ns +- 0.1 ns
     - *assumed*
   * - Skew between pins of one bus, FPGA and board together
     - 0.2 ns
     - *assumed*
   * - PLL output jitter and duty-cycle error
     - 0.1 ns and 0.15 ns
     - *assumed*

Grid SRAM at 153.6 MHz
----------------------

The period is 6.51 ns. The SRAM is a 512K x 36 pipelined no-bus-latency part
with 2.5 V I/O. It registers the address and control on a rising clock edge,
drives read data after the next one, and takes write data two edges after the
address. The typical 166 MHz and 200 MHz grades have these figures, all
*assumed*:

.. list-table::
   :header-rows: 1

   * - SRAM figure
     - 166 MHz grade
     - 200 MHz grade
   * - Clock to data valid, tKQ (max)
     - 3.4 ns
     - 3.0 ns
   * - Data hold after clock, tKQX (min)
     - 1.5 ns
     - 1.3 ns
   * - Clock to output low-Z, tKLZ (min)
     - 1.5 ns
     - 1.3 ns
   * - Clock to output high-Z, tKHZ (max)
     - 3.4 ns
     - 3.0 ns
   * - Input setup, hold
     - 1.5, 0.5 ns
     - 1.4, 0.4 ns

**Clocking.** ``sram_clk`` drives every SRAM I/O register. The SRAM clock is
forwarded by an ODDRX1F with D0 low and D1 high, so the SRAM sees ``sram_clk``
inverted. Address, control and write data leave from ODDRX1F cells with both
inputs tied together, which gives them exactly the forwarded clock's path (an
IDDRX1F then captures the data pins, since the I/O logic pairs DDR input with
DDR output). The data bus enable comes from the tristate register, or from a
fabric register if the tools cannot pack it, which the turnaround below
tolerates. Every output then changes half a period before the SRAM samples it.
Read data are captured on the rising edge of ``sram_clk``, so no path in the
fabric is shorter than a full cycle.

The architecture forwards the clock in phase and captures on the falling edge
of ``sram_clk`` (Architecture, Grid SRAM controller). With an in-phase clock,
an address launched on the rising edge reaches the SRAM no more than 0.28 ns
after the clock edge it must be held across, against a hold time of 0.4 to 0.5
ns, so the outputs would have to be launched on the falling edge as well, which
makes two half-cycle paths in the fabric. Forwarding the clock inverted gives
the same pin timing with full-cycle paths only, and the capture edge becomes
the rising edge of ``sram_clk``, which is the falling edge of the SRAM's own
clock.

**Address, control and write data.** Launch and forwarded clock share one path,
so only skew and the clock's half period count.

.. list-table::
   :header-rows: 1

   * - Term
     - Setup
     - Hold
   * - Half period
     - 3.255
     - 3.255
   * - Skew, duty-cycle error, jitter
     - -0.45
     - -0.45
   * - SRAM setup or hold (166 MHz grade)
     - -1.50
     - -0.50
   * - Slack
     - 1.31 ns
     - 2.31 ns

The 200 MHz grade gives 1.41 and 2.41 ns. An OREG instead of the ODDRX1F adds
0.275 ns to the data path and takes it from the setup slack.

**Read data.** An address launched at ``sram_clk`` edge n reaches the SRAM
with the edge it is registered on, half a period later. Its data appear tKQ
after the following SRAM edge, and the input register captures them at edge
n + 3 (an IDDRX1F presents them on Q0 one cycle later). The forwarded clock's
output delay O (2.51 ns slow), twice the flight time F and the input buffer I
all add to the data path, while the capture clock is the same global clock that
feeds the ODDRX1F, so the clock insertion cancels. The uncertainty U of 0.35 ns
is the jitter, the duty-cycle error and 0.1 ns of clock skew between the
forwarded clock's register and the input registers. We use the IREG setup and
hold, which are slightly larger than the IDDRX1F's.

* Setup slack = 1.5 T - O - 2 F - tKQ - I - tSU - U
* Hold slack = O + 2 F + tKQX + I - T / 2 - tH - U

Setup is taken at the slow corner with the longest flight, hold at the fast
corner with the shortest. A DELAYF of d in each data input moves the window
later, taking d from setup and adding its fast-corner value to hold.

.. list-table::
   :header-rows: 1

   * - Case
     - 166 MHz setup
     - 166 MHz hold
     - 200 MHz setup
     - 200 MHz hold
   * - No delay
     - 1.11
     - 0.13
     - 1.51
     - -0.07
   * - DELAYF at 34 taps (0.85 ns slow)
     - 0.26
     - 0.55
     - 0.66
     - 0.35
   * - ``sram_cap_clk`` instead, 0.81 ns early
     - 0.30
     - 0.94
     - 0.70
     - 0.74

The data are valid at the input register over a window common to both corners
of 2.52 ns (166 MHz grade) or 2.72 ns (200 MHz grade), before setup, hold and
the clock uncertainty. The architecture estimated about 3.3 ns (Architecture,
Grid SRAM controller). The difference is the drift of our own output and input
delays between the corners (1.69 ns at the assumed half-speed fast corner) and
the flight-time tolerance.

Without a delay the 200 MHz grade fails hold at the fast corner, so the DELAYF
is needed. With every DQ input delayed by 34 taps, both grades close with at
least 0.26 ns on each side, and ``sram_cap_clk`` is not needed. It stays in the
PLL as the fallback, because it moves the capture edge by an exact phase at
every corner and would give a better balance if the board's figures turn out
worse. Using it adds a crossing from ``sram_cap_clk`` to ``sram_clk`` with a
fixed phase, which would need its own proof. The tap value must be a parameter
of the SRAM controller, and it should be confirmed on the first boards by
sweeping it against a written pattern. The feedback input (the forwarded clock
looped back on a PCLK pin) can be sampled through its own DELAYF for the same
purpose, because its edge moves with O and F over temperature.

**Bus turnaround.** The FPGA turns its data drivers on through the tristate
register at the edge that launches the first write data, reaching the pins
2.70 ns later (1.35 ns fast). The SRAM releases the bus tKHZ after the SRAM edge
that follows its last read data, and drives again tKLZ after the SRAM edge that
follows a read address. The gaps below are measured at the pins, positive when
no two drivers overlap, for the 166 MHz grade at the FPGA's slow and fast
corners.

.. list-table::
   :header-rows: 1

   * - Change of direction
     - No idle cycle
     - One idle cycle
   * - Read address, then write address
     - -0.95, -1.05 ns
     - 5.56, 5.46 ns
   * - Write address, then read address
     - -2.05, -1.95 ns
     - 4.46, 4.56 ns

A fabric register for the enable would add about 2 ns of routing, which
shrinks the write-to-read gap to about 2.5 ns and still closes. So the
controller leaves exactly one idle cycle (no address, CE_N high) at
every change of direction. OE_N is driven low while the SRAM may drive, and
high from the cycle before the FPGA drives write data until the last write data
cycle. It only backs up the SRAM's own output control, because tOEHZ (3.4 ns,
*assumed*) is slower than the tKHZ path.

RGMII at 125 MHz
----------------

Each data bit lasts 4 ns. The PHY runs in its internal-delay mode in both
directions. The FPGA sends clock and data edge-aligned, and it receives them
with the clock already delayed by the PHY.

**Receive.** With the PHY's RXC delay, data are valid at least 1.2 ns before and
after each RXC edge at the PHY's pins (*assumed*, the RGMII 2.0 figure for the
internal-delay mode). RXC enters on a PCLK pin and reaches the IDDRX1F cells
through the primary clock tree 1.5 to 3.0 ns after its pin edge (the assumed
insertion), while the data take only the input buffer. A DELAYF on every data
input and on RX_CTL restores the balance.

.. list-table::
   :header-rows: 1

   * - Case
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - No delay
     - 2.82
     - -1.32
     - 1.76
     - -0.26
   * - DELAYF at 80 taps (2.0 ns slow)
     - 0.82
     - 0.68
     - 0.76
     - 0.74

These slacks include 0.2 ns of board skew and clock jitter. They rest on the
assumed insertion delay, so the tap value must be a parameter and should be
swept on the first boards against the receive FCS error count. Turning the
PHY's receive delay off instead would leave 0.06 ns of setup at the fast
corner, so we keep it on.

**Transmit.** TXD, TX_CTL and TXC all leave from ODDRX1F cells on
``eth_tx_clk`` in the same bank (TXC with D0 high and D1 low), so clock and data
are edge-aligned within the 0.2 ns pin skew, plus 0.1 ns on the board. The PHY's
transmit delay then centres the clock, and it needs the data within +-0.5 ns of
the clock at its pins (*assumed*, the RGMII skew limit). That leaves 0.2 ns, and
``eth_tx_clk90`` is not needed. A PHY without a transmit delay would need the
90-degree output given in the clock plan.

Transceiver LVDS at 122.88 Mb/s
-------------------------------

Each pair carries one bit per edge of the 61.44 MHz clock, so a bit lasts 8.14
ns. The transceiver's skew between clock and data is +-0.3 ns and its jitter
0.2 ns (*assumed*), and the pairs are length-matched to 0.1 ns (*assumed*).
That leaves a 7.24 ns eye at the pins and 6.74 ns after the IDDRX1F setup and
hold.

The clock reaches the IDDRX1F through the primary clock tree and the data
through the 0.44 ns LVDS buffer and a DELAYF, so the sampling point sits 1.3 to
2.6 ns (fast to slow) after the data edge it was launched with, less the DELAYF
value. The DELAYF only adds delay to the data, which moves the sampling point
earlier in the bit, and its range (3.2 ns slow, 1.6 ns at the assumed fast
corner) is less than half a bit:

* With an edge-aligned transceiver clock, a sweep from tap 0 up crosses one
  data edge, near tap 104 at either corner, because the clock insertion and the
  tap step scale together under our assumption. Tap 0 then samples 1.3 to
  2.6 ns after the edge and about 6 ns before the next one.
* With a centre-aligned clock the sampling point starts 5.4 to 6.6 ns into the
  bit and never reaches an edge, so the sweep sees none.

Training can therefore find at most one eye edge, and it must accept a sweep
that finds none. The two sides of an edge belong to different bits, so all the
pairs of one transceiver must end up on the same side of their edges, or the
word would be assembled from two different samples. Training picks one side for
the whole transceiver, the side that gives the pair with the least room the
largest distance, and then sets each pair to the tap on that side farthest from
its own edge that the range allows. A pair that shows no edge goes to the end
of the range on the chosen side. When no pair shows an edge, every pair goes to
the middle of the range, tap 64, which is 64 taps (0.8 to 1.6 ns) from any edge
it could not see. The frame pair is trained like the data pairs, with its
alternating pattern as the reference.

SPI slave at 15 MHz
-------------------

The payload computer is the master, in mode 0 with SCLK up to 15 MHz, so each
SCLK half period is 33.3 ns. SCLK, MOSI and CS_N pass through two-flop
synchronizers in ``dsp_clk`` (8.14 ns) before the edges are detected, which
takes up to 0.97 + 3 x 8.14 = 25.4 ns from a pad edge to the register that acts
on it. MOSI goes through the same synchronizer depth as SCLK, so it is sampled
at the detected rising edge with one ``dsp_clk`` cycle of uncertainty, well
inside the 33 ns it is stable on either side.

MISO cannot change on the detected falling edge. It would reach the pin 28.6 ns
after the falling SCLK edge (3.2 ns of output register and buffer included),
leaving 4.7 ns of the half period for the board and the master's setup time,
which is not enough. The slave therefore changes MISO on the detected rising
edge that sampled the previous bit. MISO then changes 18 to 29 ns after that
edge, which is the master's hold margin, and it is stable 37 ns before the next
rising edge, with 1 ns for the board. The master sees mode 0 timing, since MISO
never changes near a rising edge.

The SCLK high and low times must each last at least two ``dsp_clk`` cycles
(16.3 ns) to be seen, which holds up to about 24 MHz at a 40/60 duty cycle.

Not budgeted
------------

The transceiver SPI masters run at a half period set in the register block and
sample MISO one ``dsp_clk`` cycle before their own falling SCLK edge, which
leaves the transceiver 2H - 1 cycles from the previous falling edge (24.4 ns
at the smallest half period, 2 cycles) less the buffers and the board. No
transceiver part is named, so this is not budgeted against a data sheet.

The slot strobe and the PHY interrupt are asynchronous inputs and have no
budget. No figure here has been measured on hardware. The full design has
been placed and routed with this LPF (``runs/pnr-3``), but nextpnr takes the
clock network as ideal, so the I/O figures above still rest on the assumed
insertion delays.
