External timing budgets
=======================

nextpnr times the paths inside the FPGA but not the board, and it treats the
global clock network as ideal, so every external interface is budgeted here by
hand. The budgets join three kinds of figures. The paths between the I/O cells
and the fabric are the routed ones of ``runs/pnr-8`` (the RTL of commit
9283a75, seed 3), listed by ``scripts/io_paths.py`` from the detailed timing
report and the routed netlist. They are of seed 3 because the committed seed
(1) did not finish routing. The I/O cells and buffers come from the Trellis
timing database for speed grade 8 (``database/ECP5/timing/speed_8/cells.json``),
which holds one corner, the slow one. Every other figure is marked *assumed*,
and the assumptions are collected in the first table so that a different board
or part can be checked against them. Slack is positive when the budget closes.

For every endpoint, nextpnr's detailed report gives the earliest and latest
arrival from the launching clock edge, or from the pad for an unregistered
input, with the clock taken as ideal. A figure in the routed-path table is
therefore a whole path from the edge to the pin, cells included. The report
lists only endpoints that are registers, memories, I/O logic or pads, so
``io_paths.py`` follows an input register that feeds a LUT to the LUT's own
sinks.

``scripts/io_budgets.py`` reads the listing of ``io_paths.py`` and prints
every routed figure and slack below, from the formulas given with each budget.
The two are run as

.. code-block:: text

   python3 scripts/io_paths.py --report build/flow/seed3/report.json \
     --routed build/flow/seed3/routed.json > build/flow/seed3/io_paths.txt
   python3 scripts/io_budgets.py build/flow/seed3/io_paths.txt

and ``io_budgets.py`` fails on a line of the listing it cannot parse, a
missing path class, a listing without the I/O logic table, or a bus whose
DELAYFs are not all set alike.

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
   * - Pad to input register (INDD to DI of the I/O logic)
     - 0.600 ns slow, 0.300 ns fast
     - ``runs/pnr-8``, fast value *assumed* as half

Routed paths
------------

Every SRAM, RGMII and LVDS register is packed into I/O logic in ``runs/pnr-8``
(mode IDDRX1_ODDRX1). The SRAM data and feedback DELAYFs hold 34 taps and the
RGMII receive DELAYFs 80, as the RTL sets them, and the LVDS DELAYFs start at 0
for training. The SRAM data, clock, CE_N, WE_N and OE_N pins sit in SIOLOGIC
on the top edge. Each address bus is split between the top edge and a side
(``sram_a_address`` 14 top and 5 left, ``sram_b_address`` 6 top and 13
right). The payload SPI is on the bottom edge and has no I/O register.

.. list-table::
   :header-rows: 1

   * - Path in ``runs/pnr-8``
     - Clock
     - Arrival (ns)
   * - Fabric to the SRAM address, control and write data ODDRX1F
     - ``sram_clk``
     - 0.74 to 3.40
   * - Fabric to the SRAM DELAYF controls
     - ``sram_clk``
     - 1.07 to 3.49
   * - SRAM data IDDRX1F through one LUT to the return FIFO EBR
     - ``sram_clk``
     - 2.14 to 5.45
   * - SRAM data bus enable, fabric register through two LUTs to pad T
     - ``sram_clk``
     - 3.24 to 6.15
   * - RGMII receive IDDRX1F to fabric
     - ``eth_rx_clk``
     - 1.97 to 3.23
   * - Fabric to the RGMII transmit ODDRX1F data inputs
     - ``eth_tx_clk``
     - 2.69 to 3.54
   * - Fabric to the RGMII transmit ODDRX1F resets
     - ``eth_tx_clk``
     - 4.77 to 4.96
   * - LVDS IDDRX1F to fabric
     - ``cap_a_clk``, ``cap_b_clk``
     - 0.98 to 2.71
   * - Fabric to the LVDS DELAYF controls
     - ``cap_a_clk``, ``cap_b_clk``
     - 1.54 to 4.67
   * - Payload SPI pads to the first synchronizer flops
     - ``dsp_clk``
     - 1.76 to 1.96
   * - Payload MISO, fabric register to pad
     - ``dsp_clk``
     - 2.65 to 2.72

Every path into or out of I/O logic arrives well inside its own period, so the
fabric side of each interface closes. The closest is the SRAM read return,
which leaves 1.06 ns of the 6.51 ns period for the EBR's setup. The resets of
the RGMII transmit ODDRX1F cells come from a register of the reset tree and
leave 3.04 ns of the 8 ns period. ``sram_clk`` as a whole passes in this run,
with 0.15 ns of slack on a path inside side B's return FIFO (``runs/pnr-8``).
The data bus enable is not in a tristate register. The tristate buffers are
inferred and the release register stays in the fabric, where it reaches the 72
enables through a shared LUT and an inverter LUT in front of each pad. The
turnaround budget below takes that path as routed.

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
DDR output). The data bus enable comes from a fabric register, since the
tools do not pack it into the tristate register. Every other output changes half
a period before the SRAM samples it.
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
so only skew and the clock's half period count. The placement confirms that
every one of these pins leaves from an ODDRX1F. The skew figure stays
*assumed*, and it is the weak point here, because each address bus spans two
edges of the die while its forwarded clock leaves from the top edge.
nextpnr does not report the clock skew between two edges, so the 0.2 ns is
unchecked for these pins.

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

The 200 MHz grade gives 1.41 and 2.41 ns. The budget closes on the assumed
skew.

**Read data.** An address launched at ``sram_clk`` edge n reaches the SRAM
with the edge it is registered on, half a period later. Its data appear tKQ
after the following SRAM edge, and the input register captures them at edge
n + 3 (an IDDRX1F presents them on Q0 one cycle later). The forwarded clock's
output delay O (2.51 ns slow), twice the flight time F and the input delay I
all add to the data path, while the capture clock is the same global clock that
feeds the ODDRX1F, so the clock insertion cancels. The uncertainty U of 0.35 ns
is the jitter, the duty-cycle error and 0.1 ns of clock skew between the
forwarded clock's register and the input registers. We use the IREG setup and
hold, which are slightly larger than the IDDRX1F's. I is the input buffer
plus the routed 0.600 ns from the pad to the IDDRX1F (1.476 ns slow).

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
     - 0.51
     - 0.43
     - 0.91
     - 0.23
   * - DELAYF at 34 taps (0.85 ns slow), as in the RTL
     - -0.34
     - 0.85
     - 0.06
     - 0.65
   * - DELAYF at 7 taps (0.175 ns slow)
     - 0.34
     - 0.52
     - 0.74
     - 0.32

The data are valid at the input register over a window common to both corners
of 2.22 ns (166 MHz grade) or 2.42 ns (200 MHz grade), before setup, hold and
the clock uncertainty. The window is T - tKQ + tKQX - (O + I) / 2 - 4 x 0.1 ns.
The architecture estimated about 3.3 ns (Architecture, Grid SRAM controller).
The difference is the drift of our own output and input delays between the
corners (1.99 ns at the assumed half-speed fast corner) and the flight-time
tolerance.

**This budget does not close as built.** The routed pad-to-register delay
already moves the window most of the way we had planned the DELAYF to, so the 34
taps of the RTL (``DATA_DELAY_TAPS``) push the 166 MHz grade 0.34 ns past
setup. Without any delay both grades close, with 0.23 ns of hold at the
200 MHz grade, and 7 taps balance the two grades at 0.32 ns or more on each
side. The fix is a change of the parameter's default to 7, which belongs to
the SRAM I/O and is not made here. The 0.600 ns is nextpnr's model of a
dedicated connection, so it may not hold on silicon. If it is shorter, the
window moves back toward the 34-tap balance, which is one more reason to
confirm the tap value on the first boards by sweeping it against a written
pattern. ``sram_cap_clk`` stays in the PLL as the fallback, because it moves
the capture edge by an exact phase at every corner. Using it adds a crossing
from ``sram_cap_clk`` to ``sram_clk`` with a fixed phase, which would need its
own proof. The feedback input (the forwarded clock
looped back on a PCLK pin) can be sampled through its own DELAYF for the same
purpose, because its edge moves with O and F over temperature.

**Bus turnaround.** The FPGA turns its data drivers on at the edge that
launches the first write data and off at the edge after the last one. The
enable reaches the pads 3.24 to 6.15 ns after the edge in ``runs/pnr-8`` (the
latest on ``sram_a_data``), and the output buffer adds 1.94 ns, so the drivers
switch 5.18 to 8.09 ns after the edge (half that at the fast corner). The SRAM
releases the bus tKHZ after the SRAM edge that follows its last read data, and
drives again tKLZ after the SRAM edge that follows a read address. The gaps
below are positive when no two drivers overlap, for the 166 MHz grade at the
FPGA's slow and fast corners. A driver that turns on early hurts the
read-to-write change and one that turns off late hurts the write-to-read
change, so the first row uses the earliest switch S_on (5.18 ns slow) and the
second the latest S_off (8.09 ns slow). Each gap is taken at the pins of the
driver that turns on, where the other driver's release arrives last, with k
idle cycles:

* Read to write, at the FPGA = (k + 1/2) T + S_on - O - 2 x 0.6 - tKHZ
* Write to read, at the SRAM = (k - 1/2) T + O + 0.4 + tKLZ - S_off - 0.6

The 0.6 and 0.4 ns are the longest and shortest flights. O and S are halved at
the fast corner, and every gap moves one for one with the enable delay.

.. list-table::
   :header-rows: 1

   * - Change of direction
     - No idle cycle
     - One idle cycle
     - Two idle cycles
   * - Read address, then write address
     - 1.33, -0.01 ns
     - 7.84, 6.50 ns
     - 14.35, 13.01 ns
   * - Write address, then read address
     - -7.53, -4.74 ns
     - -1.02, 1.77 ns
     - 5.49, 8.28 ns

**One idle cycle from a write to a read is not enough.** The farthest data
enables, on ``sram_a_data``, would turn the FPGA's drivers off 1.02 ns after
the SRAM has started to drive. With the enable in the tristate register (0.763
ns plus the 1.94 ns buffer, 2.70 ns from edge to pin) that gap would be 4.36
ns. The controller leaves at least one idle cycle (no address, CE_N high) at
every change of direction, and with its defaults the bus shows one idle cycle
from a read to a write and two from a write to a read (Grid SRAM controller,
Bursts and turnaround). As built, both directions close, with 6.50 ns and 5.49
ns. The second idle cycle after a write comes from the controller's decision
and loading cycles, though, not from ``TURN_WRITE_READ``, and the SRAM model's
turnaround check asks for one idle cycle only, so nothing yet holds the margin
if the sequencing changes. Getting the enable into the tristate register, or
driving each enable from a register next to its pad, would bring back the
planned margin. OE_N is driven low while the SRAM may drive, and high from the
cycle before the FPGA drives write data until the last write data cycle. It
only backs up the SRAM's own output control, because tOEHZ (3.4 ns, *assumed*)
is slower than the tKHZ path.

RGMII at 125 MHz
----------------

Each data bit lasts 4 ns. The PHY runs in its internal-delay mode in both
directions. The FPGA sends clock and data edge-aligned, and it receives them
with the clock already delayed by the PHY.

**Receive.** With the PHY's RXC delay, data are valid at least 1.2 ns before and
after each RXC edge at the PHY's pins (*assumed*, the RGMII 2.0 figure for the
internal-delay mode). RXC enters on a PCLK pin and reaches the IDDRX1F cells
through the primary clock tree 1.5 to 3.0 ns after its pin edge (the assumed
insertion), while the data take only the input buffer and the routed 0.600 ns
to the IDDRX1F. A DELAYF on every data input and on RX_CTL restores the
balance. With the insertion C and the data path D (0.876 + 0.600 ns and the
DELAYF, halved at the fast corner), the slacks below are

* Setup = 1.2 + C - D - tSU - 0.2
* Hold = 1.2 + D - C - tH - 0.2

with the IDDRX1F setup and hold.

.. list-table::
   :header-rows: 1

   * - Case
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - No delay
     - 2.22
     - -0.72
     - 1.46
     - 0.04
   * - DELAYF at 80 taps (2.0 ns slow), as in the RTL
     - 0.22
     - 1.28
     - 0.46
     - 1.04
   * - DELAYF at 60 taps (1.5 ns slow)
     - 0.72
     - 0.78
     - 0.71
     - 0.79

These slacks include 0.2 ns of board skew and clock jitter. The receive budget
closes at the RTL's 80 taps with 0.22 ns, and 60 taps would centre it. Both
rest on the assumed insertion delay, so the tap value must be a parameter and
should be swept on the first boards against the receive FCS error count.
Turning the PHY's receive delay off instead would leave the clock only C - D =
1.5 - 0.74 = 0.76 ns behind the data edge at the fast corner, against 0.5 ns of
PHY skew, the 0.305 ns setup and 0.2 ns, so setup would fail by 0.24 ns. We
keep the PHY's delay on.

**Transmit.** TXD, TX_CTL and TXC all leave from ODDRX1F cells on
``eth_tx_clk`` in the same bank on the right edge (TXC with D0 high and D1
low), so clock and data are edge-aligned within the 0.2 ns pin skew, plus
0.1 ns on the board. The PHY's transmit delay then centres the clock, and it
needs the data within +-0.5 ns of the clock at its pins (*assumed*, the RGMII
skew limit). That leaves 0.5 - 0.2 - 0.1 = 0.2 ns, so the transmit budget
closes and ``eth_tx_clk90`` is not needed. A PHY without a transmit delay would
need the 90-degree output given in the clock plan.

Transceiver LVDS at 122.88 Mb/s
-------------------------------

Each pair carries one bit per edge of the 61.44 MHz clock, so a bit lasts 8.14
ns. The transceiver's skew between clock and data is +-0.3 ns and its jitter
0.2 ns (*assumed*), and the pairs are length-matched to 0.1 ns (*assumed*).
That leaves an eye of 8.14 - 2 x 0.3 - 0.2 - 0.1 = 7.24 ns at the pins and
6.74 ns after the IDDRX1F setup and hold.

The clock reaches the IDDRX1F through the primary clock tree and the data
through the 0.44 ns LVDS buffer, the routed 0.600 ns to the I/O logic and a
DELAYF, so the sampling point sits 1.5 - 0.52 = 0.98 ns (fast) to 3.0 - 1.04 =
1.96 ns (slow) after the data edge it was launched with, less the DELAYF value.
The DELAYF only adds delay to the data, which moves the sampling point earlier
in the bit, and its range (3.2 ns slow, 1.6 ns at the assumed fast corner) is
less than half a bit:

* With an edge-aligned transceiver clock, a sweep from tap 0 up crosses one
  data edge, near tap 78 at either corner, because the clock insertion and the
  tap step scale together under our assumption. Tap 0 then samples 1.0 to
  2.0 ns after the edge and about 6 ns before the next one.
* With a centre-aligned clock the sampling point starts 5.0 to 6.0 ns into the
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
alternating pattern as the reference. With the 6.74 ns eye and this training,
the capture budget closes. Every LVDS pair of a transceiver is on one side of
the die in ``runs/pnr-8`` (``xcvr_a`` left, ``xcvr_b`` right), together with its
clock.

SPI slave at 15 MHz
-------------------

The payload computer is the master, in mode 0 with SCLK up to 15 MHz, so each
SCLK half period is 33.3 ns. SCLK, MOSI and CS_N pass through two-flop
synchronizers in ``dsp_clk`` (8.14 ns) before the edges are detected. The input
buffer and the routed path to the first flop (1.96 ns for SCLK) make this up to
0.97 + 1.96 + 3 x 8.14 = 27.3 ns from a pad edge to the register that acts on
it. The clock insertion does not count, because the same ``dsp_clk`` samples
the pins and launches MISO. MOSI goes through the same synchronizer depth as
SCLK, so it is sampled at the detected rising edge with one ``dsp_clk`` cycle
of uncertainty, well inside the 33 ns it is stable on either side.

MISO leaves from a fabric register, not an output register, and reaches the
pad 2.65 to 2.72 ns after its clock edge in ``runs/pnr-8``. With the 2.19 ns
output buffer, MISO cannot change on the detected falling edge. It would reach
the pin 27.3 + 2.72 + 2.19 = 32.3 ns after the falling SCLK edge, leaving
1.1 ns of the half period for the board and the master's setup time, which is
not enough. The slave therefore changes MISO on the detected rising edge that
sampled the previous bit. MISO then changes 20.2 to 32.3 ns after that edge,
which is the master's hold margin. The earliest change takes the fast corner
and a synchronizer that catches the edge after two cycles, (0.97 + 1.96 + 2.65
+ 2.19) / 2 + 2 x 8.14 = 20.2 ns. MISO is stable 66.7 - 32.3 = 34.4 ns before
the next rising edge at the slave's pins, and 33.4 ns at the master's after the
two 0.5 ns flights. The SPI budget closes. The master sees mode 0 timing, since MISO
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
budget. No figure here has been measured on hardware. The routed figures come
from one seed, and the clock insertion, the fast corner, the pin skew and the
board remain assumed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Interface
     - Least slack
     - Result
   * - SRAM address, control and write data
     - 1.31 ns setup, 166 MHz grade
     - closes, on the assumed skew
   * - SRAM read data at 34 taps
     - -0.34 ns setup, 166 MHz grade
     - does not close
   * - SRAM read data at 7 taps
     - 0.32 ns hold, 200 MHz grade
     - would close
   * - SRAM turnaround, read to write, one idle cycle as built
     - 6.50 ns, fast corner
     - closes
   * - SRAM turnaround, write to read, two idle cycles as built
     - 5.49 ns, slow corner
     - closes
   * - SRAM turnaround, write to read, one idle cycle
     - -1.02 ns, slow corner
     - would not close
   * - RGMII receive at 80 taps
     - 0.22 ns setup, slow corner
     - closes
   * - RGMII transmit
     - 0.2 ns at the PHY
     - closes
   * - Transceiver LVDS
     - 6.74 ns eye, one edge in the sweep
     - closes by training
   * - Payload SPI slave
     - 33.4 ns MISO setup at the master
     - closes
