# Performance run perf-evm

Commit: da8a377656a77a47b9f071328b1ef657afc10830

The working tree was clean.

Each trial sends one MsgA (sequences cycling 0 to 7) or eight (all
sequences) in one slot at the same per-subcarrier SNR, each with its own delay
(0 to 31.9 samples), offset (within 1,500 Hz at pilot 0), drift (within
200 kHz/s) and phase, and a random anchor offset of -1, 0 or +1. The bit-exact
receiver runs the whole chain with the default parameter set. A second set of
slots is searched with eight offset bins, and there the offsets are drawn from
-2,000 to 1,500 Hz so that bin -4 is used.

Two receivers are compared on the same slots. "Present" is the default model,
which is bit-exact with the RTL. "Option" is the same model with the
equalizer's cancellation of the candidate's own inter-carrier interference
(ICI) turned on and the loop gains set to 2**-1 and 2**-5 in the parameter set. The RTL
does not have the cancellation yet, so the option is off by default in the
model.

The reference receiver is told each MsgA's true delay, offset and drift, takes
the FFT of the same windows, removes the offset, drift and delay as a phase per
symbol and subcarrier, and estimates only the complex gain from the three
pilots. It keeps the ICI that an offset causes within a window (about -21 dB at
1,500 Hz). The reference without ICI removes the offset and drift sample by
sample before the FFT instead. We hold the receiver to the second one.

EVM is data-aided. Both receivers' payload elements are compared with what the
terminal sent after a real least-squares scale, so a phase error counts. The
figure of a point is the mean error power over all its candidates in dB, and a
difference is the receiver's minus the reference's. The bar is a difference
under 1 dB to the reference without ICI, judged on the upper end of a
95% bootstrap interval over slots (2000 resamples), with every MsgA
detected. For the present receiver it was missed at 20 dB with one MsgA and 7 bins, 20 dB with eight MsgA and 7 bins, 20 dB with one MsgA and 8 bins, 20 dB with eight MsgA and 8 bins. For the option
it was met at every point.

## Seven offset bins

| SNR (dB) | MsgA | Detected | Reference (dB) | Reference without ICI (dB) | Present (dB) | Present to reference (dB) | Present to without ICI (dB) | 95% interval | Option (dB) | Option to reference (dB) | Option to without ICI (dB) | 95% interval |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 0 | 1 | 2000/2000 | 0.03 | 0.01 | 0.05 | 0.02 | 0.04 | 0.04 to 0.04 | 0.07 | 0.03 | 0.06 | 0.05 to 0.06 |
| 0 | 8 | 4000/4000 | 0.05 | 0.02 | 0.10 | 0.06 | 0.08 | 0.08 to 0.08 | 0.11 | 0.06 | 0.08 | 0.08 to 0.09 |
| 10 | 1 | 2000/2000 | -9.88 | -10.01 | -9.86 | 0.02 | 0.14 | 0.14 to 0.15 | -9.97 | -0.08 | 0.04 | 0.04 to 0.04 |
| 10 | 8 | 4000/4000 | -9.77 | -9.89 | -9.64 | 0.13 | 0.25 | 0.24 to 0.26 | -9.86 | -0.09 | 0.03 | 0.02 to 0.04 |
| 20 | 1 | 2000/2000 | -18.98 | -20.00 | -18.90 | 0.09 | 1.11 | 1.07 to 1.14 | -19.78 | -0.80 | 0.22 | 0.22 to 0.23 |
| 20 | 8 | 4000/4000 | -18.25 | -19.06 | -17.51 | 0.73 | 1.55 | 1.50 to 1.60 | -18.94 | -0.70 | 0.12 | 0.08 to 0.16 |

| SNR (dB) | MsgA | Present SNR error mean (dB) | Present SNR error rms (dB) | Present edge candidates (dB) | Option SNR error mean (dB) | Option SNR error rms (dB) | Option edge candidates (dB) | Other sequences |
|---|---|---|---|---|---|---|---|---|
| 0 | 1 | -0.05 | 0.61 | 0.04 | -0.07 | 0.62 | 0.06 | 0 |
| 0 | 8 | -0.11 | 0.64 | 0.10 | -0.12 | 0.64 | 0.10 | 0 |
| 10 | 1 | -0.13 | 0.24 | 0.14 | -0.03 | 0.17 | 0.04 | 0 |
| 10 | 8 | -0.35 | 0.47 | 0.29 | -0.13 | 0.25 | 0.05 | 0 |
| 20 | 1 | -1.03 | 1.31 | 1.14 | -0.21 | 0.30 | 0.23 | 0 |
| 20 | 8 | -2.29 | 2.62 | 1.81 | -0.97 | 1.26 | 0.33 | 0 |

## Eight offset bins

| SNR (dB) | MsgA | Detected | Reference (dB) | Reference without ICI (dB) | Present (dB) | Present to reference (dB) | Present to without ICI (dB) | 95% interval | Option (dB) | Option to reference (dB) | Option to without ICI (dB) | 95% interval |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 0 | 1 | 2000/2000 | 0.04 | 0.01 | 0.05 | 0.02 | 0.05 | 0.05 to 0.05 | 0.06 | 0.02 | 0.06 | 0.05 to 0.06 |
| 0 | 8 | 4000/4000 | 0.06 | 0.03 | 0.12 | 0.06 | 0.09 | 0.09 to 0.09 | 0.12 | 0.05 | 0.09 | 0.08 to 0.09 |
| 10 | 1 | 2000/2000 | -9.83 | -10.00 | -9.81 | 0.02 | 0.19 | 0.18 to 0.20 | -9.96 | -0.13 | 0.04 | 0.04 to 0.05 |
| 10 | 8 | 4000/4000 | -9.72 | -9.88 | -9.59 | 0.13 | 0.30 | 0.29 to 0.31 | -9.85 | -0.13 | 0.04 | 0.03 to 0.04 |
| 20 | 1 | 2000/2000 | -18.59 | -20.00 | -18.51 | 0.08 | 1.49 | 1.44 to 1.55 | -19.72 | -1.14 | 0.28 | 0.27 to 0.29 |
| 20 | 8 | 4000/4000 | -17.89 | -19.03 | -17.21 | 0.68 | 1.81 | 1.76 to 1.87 | -18.89 | -1.00 | 0.14 | 0.09 to 0.18 |

| SNR (dB) | MsgA | Present SNR error mean (dB) | Present SNR error rms (dB) | Present edge candidates (dB) | Option SNR error mean (dB) | Option SNR error rms (dB) | Option edge candidates (dB) | Other sequences |
|---|---|---|---|---|---|---|---|---|
| 0 | 1 | -0.07 | 0.63 | 0.05 | -0.09 | 0.63 | 0.05 | 1 |
| 0 | 8 | -0.14 | 0.64 | 0.11 | -0.13 | 0.63 | 0.10 | 0 |
| 10 | 1 | -0.18 | 0.30 | 0.18 | -0.04 | 0.18 | 0.04 | 0 |
| 10 | 8 | -0.40 | 0.52 | 0.34 | -0.15 | 0.26 | 0.06 | 0 |
| 20 | 1 | -1.36 | 1.73 | 1.53 | -0.27 | 0.36 | 0.28 | 0 |
| 20 | 8 | -2.55 | 2.90 | 2.11 | -1.03 | 1.30 | 0.34 | 0 |

The SNR error is the candidate frame's SNR field minus the true
per-subcarrier SNR. "Edge candidates" is the difference to the reference
without ICI for sequences 0 and 7 alone. "Other sequences" counts candidates
reported on a sequence that was not sent, over all slots of the point.

## Error floors without noise

The same trials without noise, at the amplitude of 20 dB, give each
receiver's own error in dB. The channel keeps the offsets and drifts, drops
the drift, or drops both. "Symbol phase from sent data" turns each data symbol
of the present receiver by its own phase error against the sent elements, which
leaves what a perfect phase estimate would.

| Channel | MsgA | Detected | Reference | Reference without ICI | Present | Loop gains only | ICI cancellation only | Option | Present, symbol phase from sent data |
|---|---|---|---|---|---|---|---|---|---|
| Offsets and drifts | 1 | 200/200 | -25.43 | -55.40 | -25.08 | -25.11 | -32.57 | -32.83 | -25.48 |
| Offsets and drifts | 8 | 800/800 | -22.99 | -26.06 | -21.01 | -22.87 | -22.56 | -25.55 | -25.55 |
| No drift | 1 | 200/200 | -25.45 | -55.39 | -25.18 | -25.20 | -33.07 | -33.29 | -25.50 |
| No drift | 8 | 800/800 | -22.99 | -26.06 | -21.06 | -22.92 | -22.63 | -25.64 | -25.56 |
| No offset or drift | 1 | 200/200 | -55.38 | -55.38 | -50.23 | -50.34 | -50.23 | -50.34 | -50.48 |
| No offset or drift | 8 | 800/800 | -26.53 | -26.53 | -23.50 | -27.37 | -23.48 | -27.35 | -42.82 |

| Figure | Value |
|---|---|
| Trials | 2000 slots per point and bin count with one MsgA, 500 with eight |
| Trials without noise | 200 slots per channel with one MsgA, 100 with eight |
| Seed | 4242, and 4243 without noise |
| Processes, time | 6, 479 s |

Not covered here: Doppler pre-compensation, sample-rate offset, erased
elements, LLR quality.
