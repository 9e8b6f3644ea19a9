Clock and reset plan
====================

The receiver runs on nine clocks. The core PLL turns the 30.72 MHz reference
into the dsp, loop and SRAM clocks, the Ethernet PLL turns the 25 MHz crystal
into the RGMII transmit clock, and three clocks come in from outside: one from
each transceiver and the PHY's receive clock. Everything that passes between
them goes through the common crossing cells listed at the end.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Pin or PLL output
     - Main users
   * - ``ref_clock``
     - 30.72 MHz
     - disciplined oscillator
     - AD1, LLC_GPLL0T_IN
     - core PLL only
   * - ``dsp_clk``
     - 122.88 MHz
     - core PLL
     - CLKOP, VCO / 5
     - mixers, FFTs, pilot transforms, combiners, registers, slot timer, SPI slave
   * - ``loop_clk``
     - 76.8 MHz
     - core PLL
     - CLKOS, VCO / 8
     - channel estimate, equalizers, phase loops, SECDED decode
   * - ``sram_clk``
     - 153.6 MHz
     - core PLL
     - CLKOS2, VCO / 4
     - both grid SRAM controllers and their I/O registers
   * - ``sram_cap_clk``
     - 153.6 MHz, 45 degrees early
     - core PLL
     - CLKOS3, VCO / 4
     - none (read-capture fallback, see the timing budgets)
   * - ``cap_a_clk``, ``cap_b_clk``
     - 61.44 MHz
     - transceiver A, B
     - P5 (PCLKT6_1), P28 (PCLKT3_1)
     - LVDS capture and deskew of each side
   * - ``eth_ref_clock``
     - 25 MHz
     - crystal oscillator
     - C28, URC_GPLL0T_IN
     - Ethernet PLL only
   * - ``eth_tx_clk``
     - 125 MHz
     - Ethernet PLL
     - CLKOP, VCO / 5
     - MAC transmit, RGMII output registers
   * - ``eth_rx_clk``
     - 125 MHz
     - PHY RXC
     - N27 (PCLKT2_1)
     - MAC receive, RGMII input registers

``dsp_clk`` is exactly four times the reference, which is what lets the slot
timer count 61,440 cycles a slot. The two capture clocks come from the
transceivers' own synthesizers and drift against the reference, and
``eth_rx_clk`` drifts against ``eth_tx_clk`` by the two crystals' tolerance.

PLL settings
------------

Both PLLs take feedback from CLKOP, so CLKOP is phase-aligned to the reference
and the VCO is the reference times ``CLKFB_DIV`` times ``CLKOP_DIV``. The ECP5
limits are 8 to 400 MHz in, 400 to 800 MHz for the VCO and 3.125 to 400 MHz out
(ECP5 and ECP5-5G Family Data Sheet, sysCLOCK PLL Timing). nextpnr derives the
output frequencies from these dividers and warns if they differ from the LPF,
which the smoke run below checks.

.. list-table::
   :header-rows: 1

   * - Setting
     - Core PLL (``pll_core``)
     - Ethernet PLL (``pll_eth``)
   * - Site
     - EHXPLL_LL, lower left
     - EHXPLL_UR, upper right
   * - Reference, ``CLKI_DIV``
     - 30.72 MHz, 1
     - 25 MHz, 1
   * - ``CLKFB_DIV``
     - 4
     - 5
   * - VCO
     - 614.4 MHz
     - 625 MHz
   * - CLKOP
     - /5, 122.88 MHz
     - /5, 125 MHz
   * - CLKOS
     - /8, 76.8 MHz
     - disabled
   * - CLKOS2
     - /4, 153.6 MHz
     - disabled
   * - CLKOS3
     - /4, 153.6 MHz, shifted
     - disabled

Every output's ``CPHASE`` is its divider minus one, which is zero phase, and
only CLKOS3 carries a shift. ``CAPTURE_SHIFT`` in ``pll_core`` counts the shift
in eighths of a VCO period (203.5 ps). Its default of 28 puts ``CPHASE`` at 6 and
``FPHASE`` at 4, which is 3.5 VCO periods or 315 degrees late, so
``sram_cap_clk`` rises 0.81 ns before ``sram_clk``.

The loop filter words (``ICP_CURRENT`` 12, ``LPF_RESISTOR`` 8,
``MFG_ENABLE_FILTEROPAMP`` 1, ``MFG_GMCREF_SEL`` 2) are set as attributes on the
EHXPLLL instance. nextpnr writes zero into any of them that is missing, and
the PLL would then not lock. The values are the ones Trellis's ``ecppll`` emits
for every ECP5 configuration.

The RGMII timing budget uses the PHY's internal delay in both directions, so
the Ethernet PLL has no 90-degree output. If a PHY without a transmit delay is
fitted, CLKOS at /5 with ``CLKOS_CPHASE`` 5 and ``CLKOS_FPHASE`` 2 gives
``eth_tx_clk90``.

Resets
------

There is no reset pin. After configuration both PLLs start by themselves, and
every domain is held in reset until its clock is known to be good. Each domain
has its own reset, asserted asynchronously by any of its sources and released
through the common reset synchronizer (``reset_sync``, three flops) clocked by
the domain's own clock, so the release is always synchronous to that clock. A
synchronizer can only release while its clock runs, so a domain whose clock has
stopped cannot leave reset.

The PLL lock outputs are filtered before use. A counter in ``dsp_clk`` (and one
in ``eth_tx_clk``) must see lock for 1,024 consecutive cycles before the lock
is taken as good, and any drop of lock clears it at once.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Asserted by
     - RESET_CONTROL bit
     - What it resets
   * - ``register_reset``
     - ``dsp_clk``
     - core lock not good
     - none
     - SPI slave, register block, slot timer and strobe check
   * - ``dsp_reset``
     - ``dsp_clk``
     - core lock not good, soft bit
     - 2
     - mixers, FFTs, pilot transforms, combiners, SECDED encoders and the write
       side of the SRAM write FIFOs
   * - ``loop_reset``
     - ``loop_clk``
     - core lock not good, soft bit
     - 3
     - estimators, equalizers, loops, LLR formation, read requesters and the
       loop side of their FIFOs
   * - ``sram_a_reset``, ``sram_b_reset``
     - ``sram_clk``
     - core lock not good, soft bit
     - 4, 5
     - SRAM controller bus logic and the SRAM side of its FIFOs
   * - ``cap_a_reset``, ``cap_b_reset``
     - ``cap_a_clk``, ``cap_b_clk``
     - core lock not good, soft bit, loss of clock or frame lock
     - 0, 1
     - capture, deskew and training logic and the write side of the sample FIFO
   * - ``eth_tx_reset``
     - ``eth_tx_clk``
     - Ethernet lock not good, soft bit
     - 6
     - MAC transmit and the read side of the frame FIFO
   * - ``eth_rx_reset``
     - ``eth_rx_clk``
     - Ethernet lock not good, soft bit
     - 7
     - MAC receive and its counters

Reset tree
~~~~~~~~~~

A synchronized reset is not used directly. ``cetara_top`` registers each one
once per instance it feeds (stage 1), and every unit registers the copy it
receives once more at its own boundary (stage 2) before handing registered
copies to its submodules, one per submodule or group of state. Both stages use
``reset_fanout``. A unit chooses the number of its copies so that none drives
more than about 250 flip-flops, and a submodule uses the copy it is given
without registering it again. The glue logic of ``receiver_side`` and
``grid_sram_side`` counts as a unit, and so does the top's own logic, which
takes its second stage from a ``reset_fanout`` of its own. The largest domain,
``dsp_reset`` with about 8,300 loads, thus ends in some forty short nets
instead of one net across the die.

.. list-table::
   :header-rows: 1

   * - Reset
     - Stage 1 copies in ``cetara_top``
   * - ``register_reset``
     - ``registers``, ``side_a``, ``side_b`` (frequency monitors), ``ethernet``
       (its ``dsp_clk`` side), top logic
   * - ``dsp_reset``
     - ``side_a``, ``side_b``
   * - ``loop_reset``
     - ``side_a``, ``side_b``, ``ethernet``
   * - ``sram_a_reset``, ``sram_b_reset``
     - ``side_a``, ``side_b``
   * - ``eth_tx_reset``, ``eth_rx_reset``
     - ``ethernet``

Synthesis would merge the copies back into one flip-flop, because they are
identical. The flow therefore marks every flip-flop under a ``reset_copy``
scope as keep, and the flow report fails unless the synthesized netlist holds
exactly as many of them as the RTL asks for (Implementation flow, Resets). No
other signal may be named ``reset_copy``.

Every load of a domain leaves reset in the same cycle, on the fifth edge of
its clock after the sources of the reset clear: three edges in the
synchronizer and two in the tree. Assertion also reaches the loads two edges
after the synchronizer. A domain whose clock stops is therefore not reset
while the clock is stopped, and runs for two edges after the clock returns
before the reset arrives. The common crossing cells take their copy on an
asynchronous reset pin, but from the same tree, so they see the same edges as
the rest of their domain.

What is reset
~~~~~~~~~~~~~

Control state keeps a synchronous reset: valid flags, state machines,
pointers, counters, and any flag that reaches a status register or decides
what is emitted. Datapath and pipeline registers, delay lines, sample and
accumulator registers and memory ports are not reset. After a domain reset
they hold whatever they held, and no output is marked valid until new data
has passed through them. A register that can be read after reset before it
is written keeps its reset. Each unit document names the registers of its
unit that are not reset and says why that is safe.

Soft resets
~~~~~~~~~~~

The register block is never reset by its own soft-reset bits, so the payload
computer can always clear them again. A soft-reset bit is a register output in
``dsp_clk`` and reaches the other domains as a level on the asynchronous input
of their reset synchronizers. While either side of a FIFO is in reset, the FIFO
shows full to its writer and empty to its reader.

After power-up the domains come out of reset in this order:

1. Configuration ends with every reset asserted, because no lock is good yet.
2. The core PLL locks and, 1,024 ``dsp_clk`` cycles later, its lock is good.
   ``register_reset`` releases first, so the SPI port and the slot timer run
   five ``dsp_clk`` cycles later.
3. With the soft-reset bits clear, ``dsp_reset``, ``loop_reset`` and both SRAM
   resets release in the same cycle as ``register_reset``, and their loads
   leave reset five cycles of their own clocks after the lock is good.
4. Each capture reset releases once its transceiver clock runs and the
   frequency monitor in ``dsp_clk`` accepts it. Training then runs, and the side
   reports lock only after a clean check at the chosen taps.
5. The Ethernet PLL locks on its own, and the loads of ``eth_tx_reset`` leave
   reset 1,029 ``eth_tx_clk`` cycles later. ``eth_rx_reset`` releases when
   RXC runs.

Steps 3 to 5 may happen in any order between domains. A capture domain that
loses its clock or frame lock resets only itself and its FIFO, as the
requirements ask, and follows step 4 again.

Clock crossings
---------------

Every signal between two clocks uses one of the methods in this table, built
from the common cells in ``rtl/common``: ``sync_bits`` (two-flop level
synchronizer), ``gray_sync`` (Gray-coded count), ``async_fifo`` and
``handshake_4phase``.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What
     - Method
   * - ``cap_a_clk``, ``cap_b_clk``
     - ``dsp_clk``
     - samples with their slot tags
     - asynchronous FIFO with Gray-coded pointers, one per transceiver
   * - ``dsp_clk``
     - ``cap_a_clk``, ``cap_b_clk``
     - delay taps, training and relock commands
     - four-phase handshake, data held until acknowledged
   * - ``dsp_clk``
     - ``cap_a_clk``, ``cap_b_clk``
     - slot count
     - Gray-coded count through a two-flop synchronizer
   * - ``cap_a_clk``, ``cap_b_clk``
     - ``dsp_clk``
     - lock and error status, error counts, clock-presence toggle for the
       frequency monitor
     - level synchronizer, Gray-coded counters
   * - ``dsp_clk``
     - ``dsp_clk``
     - parameter sets into the slot bundle
     - no crossing, the committed sets and the mixer that latches the bundle
       are both in ``dsp_clk``
   * - ``dsp_clk``
     - ``sram_clk``
     - coded write words and slot-close marks
     - asynchronous FIFO
   * - ``loop_clk``
     - ``sram_clk``
     - read requests with their generation bit
     - asynchronous FIFO
   * - ``sram_clk``
     - ``loop_clk``
     - read data per beam with their generation bit
     - asynchronous FIFO with credits
   * - ``loop_clk``
     - ``sram_clk``
     - read flush request and acknowledge
     - four-phase handshake, described below
   * - ``sram_clk``
     - ``loop_clk``
     - last closed slot
     - Gray-coded count
   * - ``dsp_clk``
     - ``loop_clk``
     - candidate descriptors, each carrying its slot bundle
     - asynchronous FIFO
   * - ``loop_clk``
     - ``dsp_clk``
     - SECDED corrected and uncorrectable counts
     - free-running Gray-coded counters, read by difference
   * - ``loop_clk``, ``dsp_clk``
     - ``eth_tx_clk``
     - LLR frames and summaries, with the slot bundle fields they need
     - asynchronous frame FIFO
   * - ``eth_tx_clk``, ``eth_rx_clk``
     - ``dsp_clk``
     - frame, drop and error counters, link state
     - Gray-coded counters, level synchronizer
   * - ``dsp_clk``
     - ``loop_clk``, ``sram_clk``, ``eth_tx_clk``
     - static settings such as addresses and enables
     - held data, changed only while the consumer is idle or in reset
   * - ``dsp_clk``
     - every other domain
     - soft-reset bits
     - asynchronous assertion, synchronized release
   * - pads
     - ``dsp_clk``
     - slot strobe, payload SPI (SCLK, MOSI, CS_N), PLL lock
     - two-flop synchronizer, then edge detection where needed

The parameter sets never cross a clock as such. A set takes effect when the
mixer latches it into the slot bundle, and from then on the bundle travels
inside the records that cross: the candidate descriptor FIFO takes the loop and
LLR settings to ``loop_clk``, and the frame FIFO takes the slot numbers and
flags to ``eth_tx_clk``.

The SECDED counters are kept where the decoding happens, in ``loop_clk``. They
never clear. The register block keeps the value it read last and reports the
difference, which gives clear-on-read behaviour without a clear signal crossing
back.

The read flush uses ``handshake_4phase``. The loop side raises the request, the
SRAM side drops whatever it holds for that requester, flips the generation bit,
and raises the acknowledge. The loop side then drops the request and waits for
the acknowledge to fall before it issues a new read. The request register
resets to asserted, so every ``loop_reset`` starts with a flush, and the
generation bit lives in the SRAM controller, in ``sram_clk``, so it survives a
loop reset. Read data that carries the old generation bit is dropped by the
loop side.

Runs
----

``python3 -m pytest tests/pins`` runs the pin checker tests, the primitive
model tests in Icarus and Verilator, and a smoke build that takes both PLL
wrappers and one port of each clocked interface
(``tests/cases/pins/pll_smoke_top.sv``) through yosys, nextpnr-ecp5 and ecppack
with the LPF lines of those ports. From an empty build directory it passed all
36 tests in 37 s. The nextpnr log (``build/pins/pll_smoke``) shows both PLLs at
their dedicated inputs and every FREQUENCY constraint applied:

.. code-block:: text

   Info: constraining clock net 'dsp_clk' to 122.88 MHz
   Info: constraining clock net 'cap_a_clk' to 61.44 MHz
   Info: placed PLL 'eth.pll' at bel 'X125/Y4/EHXPLL_UR'
   Info: placed PLL 'core.pll' at bel 'X2/Y94/EHXPLL_LL'
   Info:     Derived frequency constraint of 153.6 MHz for net sram_cap_clk

No derived PLL frequency differs from the LPF, so nextpnr agrees with the
dividers above. The test also reads the PLL words back from the Trellis text
configuration and checks them. A second build with ``dsp_clk`` set to 125 MHz
and a misspelt net name is expected to fail, and it does, because nextpnr warns
about the overridden derived constraint and the missing net.

nextpnr treats the global clock network as ideal, with zero delay from a clock
buffer to its loads. The clock insertion delays in the timing budgets are
therefore assumed figures, not results of this run. The full design has not
been placed and routed with this LPF yet.
