Terminal profile and channel model
==================================

Our terminals send MsgA in a single 0.5 ms slot on the NR numerology with
30 kHz subcarriers. Every MsgA carries pilots on all 576 occupied subcarriers
of three symbols, and its payload on a block of 72 subcarriers chosen by its
pilot sequence, so up to eight terminals share a slot without overlapping
data. The bit-exact definition is ``cetara.profile`` and the transmitter is
``cetara.terminal``. This section says in words what they do.

Numerology
----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Sample rate
     - 30.72 MSa/s
   * - FFT size
     - 1,024 points
   * - Subcarrier spacing
     - 30 kHz
   * - Occupied subcarriers
     - 576, ``k`` = -288 to 287, subcarrier index ``m = k + 288``
   * - Symbols per slot
     - 14
   * - Slot length
     - 15,360 samples
   * - Cyclic prefix
     - 88 samples for symbol 0, 72 for symbols 1 to 13
   * - Symbol start
     - 0 for symbol 0, ``1112 + 1096 (l - 1)`` for symbol ``l`` from 1
   * - Pilot symbols
     - 2, 7 and 11 (pilot index ``p`` = 0, 1, 2)
   * - Data symbols
     - the other eleven, data symbol index ``d`` = 0 to 10

Pilots
------

All three pilot symbols carry a sequence on all 576 subcarriers. There are
eight sequences (``s`` = 0 to 7). The pilot value on subcarrier ``m`` is
``j**q`` with ``q = 2 c(2m) + c(2m+1)``, where ``c`` is the length-31 Gold
sequence of 3GPP TS 38.211, section 5.2.1 (``Nc`` = 1600), initialized with

``c_init = (2**17 (l + 1) (2 N + 1) + 2 N) mod 2**31``, with ``N = 15 + s``

where ``l`` is the pilot's symbol number (2, 7 or 11). This is the form of
NR's DM-RS seed. Because the symbol number multiplies the identity, two
sequences differ in a different way on each pilot symbol, so their
cross-correlation does not add up coherently when the three pilots are
combined. We scored each candidate seed by the worst combined
cross-correlation peak between two of the eight sequences, over all 1,024
delay lags and 81 offset hypotheses, relative to its mean. A seed that
differs between sequences by the same bits on every pilot scores 26.5. The
DM-RS form scores 14.9 with ``N = 42 + s`` and 11.3 with ``N = 15 + s``, the
best base from 0 to 399 in steps of 3, which keeps a strong MsgA on one
sequence well below the detection threshold of 17 on the others.

Each pilot symbol therefore has its own sequence. The values sit on the axes
(1, j, -1, -j), so despreading in the receiver is a sign change and a swap.

Payload
-------

Sequence ``s`` owns subcarriers ``72 s`` to ``72 s + 71`` of the eleven data
symbols, 792 elements. Element ``e`` sits on data symbol ``e // 72`` and
subcarrier ``72 s + e % 72``, so the order is data symbol first, then
subcarrier. The 1,584 coded bits are scrambled with the Gold sequence
initialized with

``c_init = (s mod 8) * 2**28 + (n mod 2**28)``

where ``n`` is the terminal slot number. Bits ``2e`` and ``2e + 1`` after
scrambling (``b0`` and ``b1``) map to ``((1 - 2 b0) + j (1 - 2 b1)) / sqrt(2)``.
Pilot and data elements have the same unit power. Subcarriers of the data
symbols outside the terminal's block are left empty.

Transmitter
-----------

For each symbol, ``X[k]`` is placed at FFT bin ``k mod 1024`` and transformed
with an inverse FFT. The last samples of the result are put in front as the
cyclic prefix. We scale the inverse transform by ``1/sqrt(1024)`` instead of
``1/1024``, so each occupied subcarrier carries unit power per sample and an
unnormalized 1,024-point DFT of a symbol returns ``32 X[k]``.

Worked example
--------------

Take sequence 3 in terminal slot 5 with an all-zero coded payload.

* Pilot 0 (symbol 2, ``N`` = 18) uses ``c_init`` = 0xDE_0024. Its first Gold
  bits are 0 1 1 0 1 1 1 0 0 0 0 1 1 0 0 0, so ``q`` starts 1, 2, 3, 2, 0, 1,
  2, 0 and subcarriers ``m`` = 0 to 7 carry j, -1, -j, -1, 1, j, -1, 1. Subcarrier 0 is
  ``k`` = -288, FFT bin 736.
* The scrambling seed is 0x3000_0005 and its first bits are 1 1 0 0 0 1 0 0.
  Element 0 (data symbol 0, which is slot symbol 0, subcarrier 216) becomes
  ``(-1 - j) / sqrt(2)``, and elements 1 to 3 become ``(1 + j)``, ``(1 - j)``
  and ``(1 + j)``, each over ``sqrt(2)``.
* The receiver's FFT window for symbol 0 starts 36 samples before the end of
  the cyclic prefix, at sample 52. A terminal with zero delay appears there
  with a linear phase of ``exp(-j 2 pi k 36 / 1024)`` on every subcarrier, and
  as delay bin 36 after the receiver's pilot transform.

Channel model
-------------

``cetara.channel`` turns the MsgA of every terminal into the 12-bit samples
of one beam. Each terminal is one line-of-sight path (a ``Link``), and the
paths, noise and quantization are added as follows.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Model
   * - Amplitude ``a``
     - Per-subcarrier rms in LSB, ``a = sigma 10**(SNR/20)`` for a
       per-subcarrier SNR in dB, where ``sigma`` is the noise rms
   * - Delay ``tau``
     - Integer and fractional samples after the true slot boundary
   * - Offset ``f0`` and drift ``r``
     - Phase ``phi0 + 2 pi (f0 t + r t**2 / 2)`` with ``t`` counted from the
       slot boundary, so ``f0`` is the frequency at the boundary and it
       changes linearly by ``r`` Hz/s
   * - Sample-rate offset
     - Common to the beam. The delay grows by ``ppm 1e-6`` samples per sample
       from the slot boundary
   * - Noise
     - Complex white Gaussian, 24 LSB rms (complex) by default
   * - Quantization
     - Rounded to integers and clipped to -2047 to +2047 in I and Q
   * - Anchor offset
     - The receiver's anchor lies this many samples after the true boundary
       (positive is late, the range used is -1 to +1)

The delay is applied in the frequency domain, one symbol at a time. Every
sample of a symbol, cyclic prefix included, is the symbol's spectrum evaluated
at the delayed instant, which is exact to floating-point precision. At a symbol
boundary the signal steps to the next symbol at the first sample after the
delayed boundary, as an unfiltered OFDM transmitter does. A band-limited
transmitter and channel would smear that step over several samples. The model
leaves the smear out, and the receiver's windows start at least three samples
after the step (delay 31.9 with the anchor a sample early), so only its tail
would reach them. With a sample-rate offset each symbol uses the delay at its own middle,
so within a symbol the delay is off by at most ``ppm 1e-6 x 548`` samples.

The per-subcarrier SNR compares a subcarrier's power with the noise power of
one FFT bin. With the default noise, 0 dB is ``a`` = 24 LSB. After the
Doppler mixer (one fraction bit) and the demodulator's division by 32, a bin
then carries 48 LSB rms of noise and a pilot of 48 LSB. Eight terminals at
20 dB give about 510 LSB rms (complex) at the input, so clipping at 2047 is
rare. A terminal in one slot spills up to 33 samples into the cyclic prefix
of the next slot's symbol 0, which is before that symbol's window.

Several terminals on one beam use different sequences and add as samples
before the noise is drawn. A multi-slot stream places each MsgA in its own
slot, and the anchors of consecutive slots are 15,360 samples apart.
