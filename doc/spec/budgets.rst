Sizes and margins
=================

Every figure below follows from the numerology (15,360 samples a slot, 1,024
samples a symbol) and the clocks (dsp 122.88 MHz, 61,440 cycles a slot; loop
76.8 MHz, 38,400 cycles; sram 153.6 MHz, 76,800 cycles; Ethernet 125 MB/s,
62,500 byte times).

Loads
-----

.. list-table::
   :header-rows: 1

   * - Path
     - Work per slot
     - Capacity per slot
     - Load
   * - Demodulator FFT, per side
     - 2 beams x 14 symbols x 1,024 = 28,672 samples
     - 61,440 dsp cycles
     - 46.7%
   * - Pilot transform IFFT, per side
     - 2 beams x 3 pilots x 8 sequences x 1,024 = 49,152 samples
     - 61,440 dsp cycles
     - 80.0%
   * - Combiner, per beam, seven offset bins
     - 38 x 7 x 5 x 8 = 10,640 hypotheses at 2 cycles
     - 61,440 dsp cycles
     - 34.6%
   * - Combiner, per beam, eight offset bins
     - 38 x 8 x 5 x 8 = 12,160 hypotheses at 2 cycles
     - 61,440 dsp cycles
     - 39.6%
   * - Equalizer, per beam, eight candidates
     - 8 x about 2,450 cycles (two passes over 792 elements, the symbol
       recurrence and the per-candidate arithmetic)
     - 38,400 loop cycles
     - 51%
   * - Grid SRAM, per side
     - 12,672 writes and up to 12,672 reads
     - 76,800 sram cycles
     - 33.0%
   * - Ethernet
     - 32 candidate frames of 850 bytes and 4 summaries of 84 bytes on the
       wire
     - 62,500 byte times
     - 44.1%

The pilot transform is the tightest stage, so its IFFT takes frames back to
back. The SRAM needs 50.7 M accesses a second against 107.5 M at 70%
efficiency.

A candidate frame on the wire is 8 bytes of preamble and SFD, a 14-byte
header, 812 bytes of payload (20 bytes of report and 792 bytes of LLRs), 4
bytes of FCS and a 12-byte gap, or 850 bytes. A summary frame has the 46-byte
minimum payload and takes 84 bytes.

LLR rate
--------

A fully loaded beam sends 8 x 792 elements x 2 LLRs x 4 bits per slot, so the
four beams give 4 x 50,688 bits every 0.5 ms, or 405.5 Mb/s of LLRs.

Latency
-------

The last pilot window (symbol 11) ends 13,132 samples after the anchor, 2,228
samples (72.5 us) before the slot ends. Its sixteen transforms per side take
16,384 dsp cycles (133 us), so the last sequence's pilot values are ready about
61 us after the slot ends. Combining one sequence takes 2,660 cycles (22 us).
Reads of a slot start once it closes at its end. The equalizer needs about
2,450 loop cycles (32 us) per candidate, so a beam's eight candidates take
255 us, and the link carries the 32 frames of a full slot in 220 us while the
equalizers run. The last frame of a slot therefore leaves about 0.4 to 0.5 ms
after the slot ends, which leaves 1.5 ms of the 2 ms deadline in hand. The
cycle count per candidate is the equalizer section's figure.
