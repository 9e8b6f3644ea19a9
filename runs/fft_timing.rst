FFT core timing closure
=======================

The FFT core had to close out of context at 165 MHz, a third above
``dsp_clk``. The first runs were made by hand with the commands that
``make fft-ooc`` now runs (``yosys synth_ecp5``, then ``nextpnr-ecp5 --85k
--package CABGA756 --speed 8 --out-of-context --freq 165``, seed 1), the last
ones with the target itself.

With inferred memories the feedback delays of stages 0 to 3 became EBRs
without their output register. The block's clock-to-output then took most of
the cycle into the register behind it::

  Info:   clk-to-q  4.26  4.26 Source g_pair[1].second_butterfly.feedback.g_ram.memory.0.0.DOB16
  Info: 4.26 ns logic, 1.87 ns routing
  ERROR: Max frequency for clock 'clk': 162.97 MHz (FAIL at 165.00 MHz)

Yosys cannot turn the output register on, so we instantiated the DP16KD with
``REGMODE = "OUTREG"``, wired as yosys wires a pseudo-dual-port RAM. At first
the block then fed the butterfly's adder directly, and the loop from the
block through adder and saturation back into the block failed at 156.6 MHz.
A fabric register on each side of the block, taken out of the delay's length,
fixed it (185.7 MHz). The twiddle table moved into an EBR the same way.

The halving schedule of the demodulator then moved to the last five stages,
and the odd stages were rebuilt to do a negated operand with one adder
(operand XOR sign plus sign) instead of two adders and a select, which took a
rotating butterfly from 479 LUT4, 182 PFUMX and 96 L6MUX21 to 260 LUT4 and 71
PFUMX in ``synth_ecp5``.

.. list-table::
   :header-rows: 1

   * - Run
     - Fmax
     - ``TRELLIS_COMB``
     - DP16KD
   * - Inferred EBRs, table in logic
     - 163.0 MHz (fail)
     - 5,308
     - 4
   * - DP16KD with output register, no fabric registers
     - 156.6 MHz (fail)
     - 5,359
     - 5
   * - Fabric registers around each EBR
     - 185.7 MHz
     - 5,359
     - 5
   * - Late halving, one adder per negated operand (``make fft-ooc``)
     - 179.2 MHz
     - 4,976
     - 5
   * - Demodulator with the core (``make demod-ooc``)
     - 172.2 MHz
     - 6,704
     - 11

In the last two runs the slowest path runs from the twiddle table of pair 0
through the negation of a table value into the twiddle register. Only seed 1
was run.
