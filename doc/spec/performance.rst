Performance
===========

The requirements judge detection, false detections and payload EVM on the
model, so each bar is a run of the bit-exact receiver (``cetara.receiver``)
over many slots from the channel model of the terminal profile section. A run
is a make target outside CI. It writes ``runs/perf-<name>/record.md`` and
``results.json`` with its figures, trial counts, seed and commit, and its log
to ``build/perf/<name>.log``.

.. list-table::
   :header-rows: 1

   * - Bar
     - Target
     - Trials
     - Figure
     - 95% bound
     - Result
   * - Under 1% missed MsgA at 0 dB per-subcarrier SNR anywhere in the grid
     - ``make perf-detection``
     - 96,000 slots, 1,000 per cell
     - 0 missed
     - 0.30% in every cell
     - met
   * - Under 0.1% false detections per slot and beam on noise alone
     - ``make perf-false-alarm``
     - 100,000 slots
     - 4 (seven offset bins), 6 (eight)
     - 0.009%, 0.012%
     - met
   * - Payload EVM within 1 dB of a receiver told the true offset and drift
     - ``make perf-evm``
     - 2,000 slots per point with one MsgA, 500 with eight
     - 0.74 dB at worst (20 dB, eight MsgA)
     - 0.79 dB
     - met

``make -k perf`` runs all three, which took 33 minutes on six processes of a
shared machine (901 s, 683 s and 378 s). ``PERF_PROCESSES`` sets the number of processes (at most 8,
the default). A run whose bar is missed still writes its record, adds a line to
the known-issues list and fails its target. CI runs each harness with a few
trials (``model/tests/test_receiver.py``). Those runs show that the chain and
the harness work, and they are too short to show any bar.

Method
------

Every trial is one slot of one beam, drawn with its own seed (the run's seed
and the trial number), so a run repeats exactly whatever the number of
processes. The parameter set is the default one. A rate is bounded with the
one-sided 95% Clopper-Pearson upper bound. With no event in ``n`` trials the
bound is ``1 - 0.05**(1/n)``, so 299 trials show a rate under 1% and 2,995
under 0.1%, and each event raises the count needed. The EVM bar compares the
two receivers on the same slots, and its interval comes from resampling the
slots (bootstrap, 2,000 resamples).

Missed MsgA
-----------

The grid has 96 cells: delays of 0, 0.5, 31 and 31.9 samples, anchor offsets
of -1, 0 and +1 sample, and eight offset and drift pairs. The pairs sit on the
combiner's grid points (0 Hz and 0 kHz/s, the corners at 1,500 Hz and
200 kHz/s) and between them (for example 250 Hz and 50 kHz/s). Offsets are
given at the middle of pilot 0's window, where the combiner's bins are
centred, so the channel's offset at the slot boundary is moved by the drift
accordingly. The sequence cycles from 0 to 7 within a cell. A MsgA is missed
when no candidate of its sequence has its peak bin within one sample of the
delay seen from the anchor (true delay minus anchor offset).

No MsgA was missed. The median metric lies between 31.0 dB (half-sample
delays and offsets between bins) and 32.3 dB, close to the 32.4 dB of 1,728
coherent elements, so the threshold of 12.3 dB leaves about 19 dB of margin
at 0 dB SNR.

False detections
----------------

Noise-only slots run the chain up to the combiner with a zero threshold, which
makes every sequence report its strongest hypothesis. Because that hypothesis
does not depend on the threshold, the search at any threshold ``T`` reports a
candidate exactly when ``251904 |C|**2 > T F`` holds for it, so one set of
slots gives the false-detection rate at every threshold. The same pilot
transform output is searched again with eight offset bins.

At the default threshold (4352, a ratio of 17) we saw 4 false detections in
100,000 slots with seven offset bins and 6 with eight. On the same slots the
lowest threshold that keeps the bound under 0.1% is 3785 (ratio 14.8) with
seven bins and 3797 with eight, so the default has about 0.6 dB in hand.

Payload EVM and SNR error
-------------------------

Each slot carries one MsgA (sequences 0 to 7 in turn) or eight, at 0, 10 or
20 dB per-subcarrier SNR, each with its own delay (0 to 31.9 samples), offset
(within 1,500 Hz), drift (within 200 kHz/s) and phase, and a random anchor
offset of -1, 0 or +1. The reference receiver is told the true delay, offset
and drift of its MsgA. It takes the FFT of the same windows, removes the
offset, drift and delay as a phase per symbol and subcarrier, estimates one
complex gain from the three pilots by least squares, and equalizes. EVM is
data-aided, against the elements the terminal sent, after a real
least-squares scale, so a phase error still counts.

.. list-table::
   :header-rows: 1

   * - SNR (dB)
     - MsgA
     - Receiver EVM (dB)
     - Reference EVM (dB)
     - Difference (dB)
     - SNR error mean, rms (dB)
   * - 0
     - 1
     - 0.05
     - 0.03
     - 0.02
     - -0.05, 0.61
   * - 0
     - 8
     - 0.10
     - 0.05
     - 0.05
     - -0.12, 0.64
   * - 10
     - 1
     - -9.86
     - -9.88
     - 0.02
     - -0.13, 0.24
   * - 10
     - 8
     - -9.63
     - -9.77
     - 0.14
     - -0.35, 0.48
   * - 20
     - 1
     - -18.90
     - -18.98
     - 0.09
     - -1.03, 1.30
   * - 20
     - 8
     - -17.50
     - -18.24
     - 0.74
     - -2.30, 2.63

Both receivers lose about 1 dB at 20 dB to inter-carrier interference (ICI),
because an offset of up to 1,500 Hz (5% of the subcarrier spacing) stays in
the signal during each FFT window and leaks about -21 dB of each subcarrier
into its neighbours. A reference that removes the offset sample by sample
before the FFT reaches -20.0 dB with one MsgA and -19.1 dB with eight (the
record lists it for comparison). Note that the bar is judged against the
reference with ICI, which is a receiver told the offset but using our FFT
windows. Against the ICI-free reference the difference at 20 dB would be
1.1 dB with one MsgA and 1.6 dB with eight.

With eight MsgA at 20 dB the difference grows to 0.74 dB, and to 0.95 dB for
sequences 0 and 7 alone. Part of it is leakage from the neighbouring
terminals, whose offsets differ from the candidate's, into its edge
subcarriers. We have not split the rest between the channel estimate and the
phase loop. The reported SNR is the equalizer's measure on its own data, so it
counts ICI and leakage as noise. It therefore reads low at high SNR (by
1.0 dB with one MsgA and 2.3 dB with eight at 20 dB), in line with the EVM
that the receiver actually reaches.

Candidates on sequences not sent
--------------------------------

A strong MsgA can raise a candidate on another sequence, although that is not
a false detection on noise alone. The pilots of sequences 6 and 7 have a
cross-correlation of -20.7 dB at a lag of 25 samples, the largest of any
pair, while a sequence's metric is normalized to a floor that carries the
strong MsgA's own energy. In ``perf-detection`` at 0 dB, 164 of the 96,000
slots carried such a candidate (0.17%), 117 of them between sequences 6 and 7
and 34 between 3 and 5. In ``perf-evm`` with one MsgA, 3 of 2,000 slots had
one at 0 dB, 40 at 10 dB and 73 at 20 dB (3.7%). None of them moves a bar,
but a strong terminal on sequence 6 or 7 can be reported twice, once
at a delay about 25 samples away on the other sequence.

Run time
--------

A slot takes about 55 ms per process up to the search (``perf-detection``,
96,000 slots in 901 s on six processes), and a slot with eight candidates
about 0.4 s on one core. A profile of such slots (``cProfile``) puts about 0.19 s
in the grid SRAM model, which encodes and decodes SECDED one element at a
time in Python, 0.05 s in the equalizer, half of it regenerating the
scrambling sequence, and 0.02 s in everything before the SRAM.
