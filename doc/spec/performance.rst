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
   * - Under 1% missed MsgA at 0 dB per-subcarrier SNR anywhere in the grid,
       seven offset bins
     - ``make perf-detection``
     - 96,000 slots, 1,000 per cell
     - 0 missed
     - 0.30% in every cell
     - met
   * - The same with eight offset bins on every beam
     - ``make perf-detection-8bins``
     - 264,000 slots, 1,000 per cell
     - 0 missed
     - 0.30% in every cell
     - met
   * - Under 0.1% false detections per slot and beam on noise alone
     - ``make perf-false-alarm``
     - 100,000 slots
     - 11 (seven offset bins), 11 (eight)
     - 0.018%, 0.018%
     - met
   * - Payload EVM within 1 dB of a receiver told the true offset and drift
     - ``make perf-evm``
     - 2,000 slots per point with one MsgA, 500 with eight, for seven and
       for eight offset bins
     - 1.81 dB at worst (20 dB, eight MsgA, eight bins), 0.28 dB with the
       ICI option
     - 1.87 dB, 0.29 dB
     - missed, met with the option in the model

``make -k perf`` runs all four. The records are those of one ``make perf``
on six processes, in a fresh clone of commit da8a377 on a machine shared with
place and route, where ``perf-detection`` took 427 s,
``perf-detection-8bins`` 1,187 s, ``perf-false-alarm`` 342 s and
``perf-evm`` 479 s. ``PERF_PROCESSES`` sets the number of processes (at most 8, the
default). A run whose bar is missed still writes its record, adds a line to
the known-issues list and fails its target. CI runs each harness with a few
trials (``model/tests/test_receiver.py``). Those runs show that the chain and
the harness work, and they are too short to show any bar.

Method
------

Every trial is one slot of one beam, drawn with its own seed (the run's seed
and the trial number), so a run repeats exactly whatever the number of
processes. The parameter set is the default one, apart from the offset bins
where a run searches eight. A rate is bounded with the one-sided 95%
Clopper-Pearson upper bound. With no event in ``n`` trials the bound is
``1 - 0.05**(1/n)``, so 299 trials show a rate under 1% and 2,995 under
0.1%, and each event raises the count needed. The EVM bar compares the
two receivers on the same slots, and its interval comes from resampling the
slots (bootstrap, 2,000 resamples).

Missed MsgA
-----------

Every cell is a delay of 0, 0.5, 31 or 31.9 samples, an anchor offset of -1,
0 or +1 sample, and one offset and drift pair. Offsets are given at the
middle of pilot 0's window, where the combiner's bins are centred, so the
channel's offset at the slot boundary is moved by the drift accordingly.
The sequence cycles from 0 to 7 within a cell. A MsgA is missed when no
candidate of its sequence has its peak bin within one sample of the delay
seen from the anchor (true delay minus anchor offset).

The two runs differ in the parameter set and the pairs.

.. list-table::
   :header-rows: 1

   * - Run
     - Offset bins
     - Beams
     - Offset and drift pairs
     - Cells
   * - ``perf-detection``
     - 7 (-1,500 to +1,500 Hz), the default set
     - 0
     - 8, within 1,500 Hz and 200 kHz/s
     - 96
   * - ``perf-detection-8bins``
     - 8 (-2,000 to +1,500 Hz) on every beam, otherwise the default set
     - 0 to 3 in turn
     - 22, from -2,250 to +1,750 Hz and within 200 kHz/s
     - 264

In ``perf-detection`` the pairs sit on the grid points (0 Hz and 0 kHz/s, the
corners at 1,500 Hz and 200 kHz/s) and between them (for example 250 Hz and
50 kHz/s). In ``perf-detection-8bins`` ten pairs sit on grid points, among
them the four corners at -2,000 and +1,500 Hz with 200 kHz/s of either sign.
Eight lie midway between offset points with drifts on and between the steps
(for example -1,750 Hz and -150 kHz/s), and four lie on the outer edges of
the outer bins, half a step beyond them at -2,250 and +1,750 Hz.

No MsgA was missed in either run, so every cell's bound is 0.30%. With seven
bins the median metric lies between 31.0 dB (half-sample delays and offsets
between bins) and 32.3 dB. With eight bins it lies between 30.8 dB (-2,250 Hz
at -200 kHz/s and a half-sample delay) and 32.3 dB. That is close to the
32.4 dB of 1,728 coherent elements, so the threshold of 12.3 dB leaves about
18 dB of margin at 0 dB SNR. The added bin is used: every MsgA at -2,000 or
-2,250 Hz was found in bin -4, and at -1,750 Hz in bin -4 or -3.

False detections
----------------

Noise-only slots run the chain up to the combiner with a zero threshold, which
makes every sequence report its strongest hypothesis. Because that hypothesis
does not depend on the threshold, the search at any threshold ``T`` reports a
candidate exactly when ``251904 |C|**2 > T F`` holds for it, so one set of
slots gives the false-detection rate at every threshold. The same pilot
transform output is searched again with eight offset bins.

At the default threshold (4352, a ratio of 17) there were 11 false
detections in 100,000 slots with seven offset bins and 11 with eight
(``runs/perf-false-alarm``). On the same slots the lowest threshold that keeps
the bound under 0.1% is 3760 (ratio 14.7) with seven bins and 3781 with eight,
so the default has about 0.6 dB in hand.

Payload EVM and SNR error
-------------------------

Each slot carries one MsgA (sequences 0 to 7 in turn) or eight, at 0, 10 or
20 dB per-subcarrier SNR, each with its own delay (0 to 31.9 samples), offset
(within 1,500 Hz), drift (within 200 kHz/s) and phase, and a random anchor
offset of -1, 0 or +1. A second set of slots is searched with eight offset
bins, and its offsets run from -2,000 to 1,500 Hz so that bin -4 is used.
The reference receiver is told the true delay, offset and drift of its MsgA.
It removes the offset and drift sample by sample before the FFT of the same
windows, removes the delay as a phase per subcarrier, estimates one complex
gain from the three pilots by least squares, and equalizes. EVM is
data-aided, against the elements the terminal sent, after a real
least-squares scale, so a phase error still counts.

Two receivers run on the same slots. The present one is the default model,
which the RTL follows bit for bit. The option is the same model with the
equalizer's cancellation of own inter-carrier interference (ICI) and loop
gains of ``2**-1`` and ``2**-5`` in the parameter set (Channel estimate,
equalizer and phase-tracking loop, Cancellation of own ICI). The record also
keeps a reference that removes the offset after the FFT, as one phase per
symbol, and so keeps the ICI. The figures below are from ``runs/perf-evm``
at commit da8a377 with seven offset bins, and a difference is the receiver's
EVM minus the reference's.

.. list-table::
   :header-rows: 1

   * - SNR (dB)
     - MsgA
     - Reference (dB)
     - Present (dB)
     - Present, difference (dB)
     - Option (dB)
     - Option, difference (dB)
     - SNR error, present and option (dB)
   * - 0
     - 1
     - 0.01
     - 0.05
     - 0.04
     - 0.07
     - 0.06
     - -0.05, -0.07
   * - 0
     - 8
     - 0.02
     - 0.10
     - 0.08
     - 0.11
     - 0.08
     - -0.11, -0.12
   * - 10
     - 1
     - -10.01
     - -9.86
     - 0.14
     - -9.97
     - 0.04
     - -0.13, -0.03
   * - 10
     - 8
     - -9.89
     - -9.64
     - 0.25
     - -9.86
     - 0.03
     - -0.35, -0.13
   * - 20
     - 1
     - -20.00
     - -18.90
     - 1.11
     - -19.78
     - 0.22
     - -1.03, -0.21
   * - 20
     - 8
     - -19.06
     - -17.51
     - 1.55
     - -18.94
     - 0.12
     - -2.29, -0.97

The present receiver misses the bar at 20 dB, by 1.11 dB (95% up to 1.14)
with one MsgA and 1.55 dB (up to 1.60) with eight. With eight offset bins and
the wider offsets it is 1.49 and 1.81 dB behind. The option is at most
0.22 dB behind with seven bins and 0.28 dB (up to 0.29) with eight, so it
meets the bar at every point in the model. The RTL does not have the
cancellation yet.

The run also measures each receiver's error without noise at the amplitude
of 20 dB, on the same draws with the drift dropped and with both offset and
drift dropped. Two causes account for the gap.

* With one MsgA it is the candidate's own ICI. The present receiver's floor
  is -25.1 dB, close to the -25.4 dB of the reference that keeps the ICI,
  and it falls to -50.2 dB when the offsets are dropped. Dropping the drift
  changes it by 0.1 dB. The cancellation brings it to -32.6 dB.
* With eight MsgA the phase estimate adds to it. Even without offsets the
  present receiver's floor is -23.5 dB, while turning each data symbol by its
  own phase error gives -42.8 dB. The pilots of the other seven sequences
  add 7/576 of the peak's power to each pilot at the peak (about 4.5 degrees
  rms), and the fit carries that error to the data symbols, which the loop
  at ``2**-3`` removes only slowly. The faster loop gives -27.4 dB there.

Each change alone leaves the eight-MsgA floor at -22.9 dB (loop gains) or
-22.6 dB (cancellation), and both together give -25.6 dB, against -21.0 dB
for the present receiver. The other terminals' leakage into a candidate's
edge subcarriers is a small part, since the option's floor with eight MsgA
is -25.6 dB with offsets and -27.4 dB without. The reference's own floor with
eight MsgA is -26.1 dB, because its one complex gain comes from pilots that
carry the other sequences too.

The reported SNR is the equalizer's measure on its own data, so it counts
ICI and phase error as noise. At 20 dB it reads 1.03 dB low with one MsgA
and 2.29 dB with eight in the present receiver, and 0.21 and 0.97 dB low
with the option, whose error with eight MsgA is still about 1 dB above the
noise.

Candidates on sequences not sent
--------------------------------

A strong MsgA can raise a candidate on another sequence, although that is not
a false detection on noise alone. The largest coherent cross-correlation of
two sequences' pilots is -22.5 dB (sequence 1 against 0 at a lag of -130
samples), while a sequence's metric is normalized to a floor that carries the
strong MsgA's own energy. At 0 dB the 96,000 slots of ``perf-detection``
carried 6 such candidates and the 264,000 slots of ``perf-detection-8bins``
carried 22, spread over many pairs. In ``perf-evm`` at commit da8a377 no
slot had one with seven offset bins, and one slot of 2,000 with one MsgA at
0 dB had one with eight. None of them moves a bar, but a strong
terminal can be reported twice, once on another sequence at another delay.

Run time
--------

A slot takes 30 to 35 ms per process up to the search (``perf-detection``,
96,000 slots in 556 s, and ``perf-detection-8bins``, 264,000 slots in
1,340 s, both on six processes), and a slot with eight candidates
about 0.4 s on one core. A profile of such slots (``cProfile``) puts about 0.19 s
in the grid SRAM model, which encodes and decodes SECDED one element at a
time in Python, 0.05 s in the equalizer, half of it regenerating the
scrambling sequence, and 0.02 s in everything before the SRAM.
