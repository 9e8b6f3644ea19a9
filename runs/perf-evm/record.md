# Performance run perf-evm

Commit: 70b501310c7add75d45d952fe9e0679bd70c4583

The working tree had uncommitted changes in model/, scripts/ or mk/.

Each trial sends one MsgA (sequences cycling 0 to 7) or eight (all
sequences) in one slot at the same per-subcarrier SNR, each with its own delay
(0 to 31.9 samples), offset (within 1,500 Hz at pilot 0), drift (within
200 kHz/s) and phase, and a random anchor offset of -1, 0 or +1. The bit-exact
receiver runs the whole chain with the default parameter set. The reference
receiver is told each MsgA's true delay, offset and drift, takes the FFT of
the same windows, removes the offset, drift and delay as a phase per symbol
and subcarrier, and estimates only the complex gain from the three pilots.
Like the bit-exact receiver, it keeps the inter-carrier interference (ICI)
that an offset causes within a window (about -21 dB at 1,500 Hz). The column
"Reference without ICI" shows the same reference with the offset and drift
removed sample by sample before the FFT, for comparison only.

EVM is data-aided. Both receivers' payload elements are compared with what the
terminal sent after a real least-squares scale, so a phase error counts. The
figure of a point is the mean error power over all its candidates in dB, and
the difference is the receiver's minus the reference's, with a 95% bootstrap
interval over slots (2000 resamples). The bar is a difference under
1 dB, judged on the upper end of the interval, with every MsgA
detected. It was met at every point. "Edge candidates" is the difference for
sequences 0 and 7 alone. The SNR error is the candidate frame's SNR field
minus the true per-subcarrier SNR. "Other sequences" counts candidates
reported on a sequence that was not sent, over all slots of the point.

| SNR (dB) | MsgA | Detected | Receiver EVM (dB) | Reference EVM (dB) | Difference (dB) | 95% interval | Edge candidates (dB) | Reference without ICI (dB) | SNR error mean (dB) | SNR error rms (dB) | Other sequences |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 0 | 1 | 2000/2000 | 0.05 | 0.03 | 0.02 | 0.02 to 0.02 | 0.02 | 0.01 | -0.05 | 0.61 | 0 |
| 0 | 8 | 4000/4000 | 0.10 | 0.05 | 0.06 | 0.05 to 0.06 | 0.08 | 0.02 | -0.11 | 0.64 | 0 |
| 10 | 1 | 2000/2000 | -9.86 | -9.88 | 0.02 | 0.02 to 0.02 | 0.02 | -10.01 | -0.13 | 0.24 | 0 |
| 10 | 8 | 4000/4000 | -9.64 | -9.77 | 0.13 | 0.12 to 0.14 | 0.17 | -9.89 | -0.35 | 0.47 | 0 |
| 20 | 1 | 2000/2000 | -18.90 | -18.98 | 0.09 | 0.08 to 0.09 | 0.09 | -20.00 | -1.03 | 1.31 | 0 |
| 20 | 8 | 4000/4000 | -17.51 | -18.25 | 0.73 | 0.69 to 0.78 | 0.99 | -19.06 | -2.29 | 2.62 | 0 |

| Figure | Value |
|---|---|
| Trials | 2000 slots per point with one MsgA, 500 with eight |
| Seed | 4242 |
| Processes, time | 6, 422 s |

Not covered here: Doppler pre-compensation, sample-rate offset, erased
elements, eight offset bins, LLR quality.
