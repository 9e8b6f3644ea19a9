# Performance run perf-false-alarm

Commit: da8a377656a77a47b9f071328b1ef657afc10830

The working tree was clean.

We ran 100000 noise-only slots (24 LSB rms, no terminal) through the
bit-exact chain up to the combiner, one beam, default parameter set. Each
slot's search ran with a zero threshold, and we kept the strongest hypothesis
of each of the eight sequences. A slot has a false detection at threshold
``T`` when any of them passes the combiner's rule ``251904 |C|**2 > T F``,
which is exactly what the search at ``T`` would report. The same pilot
transform output was searched a second time with eight offset bins.

The bar is under 0.100% false detections per slot and beam, judged
with the one-sided 95% Clopper-Pearson upper bound. At the default threshold
(4352, ratio 17) it was met.

| Offset bins | False detections | Rate | Bound (95%) | Bar | Lowest threshold for the bar | Median slot maximum |
|---|---|---|---|---|---|---|
| 7 | 11 | 0.011% | 0.018% | met | 3760 (14.69, 11.67 dB), 83 alarms allowed | 7.59 |
| 8 | 11 | 0.011% | 0.018% | met | 3781 (14.77, 11.69 dB), 83 alarms allowed | 7.72 |

The lowest threshold is the smallest Q8.8 value whose bound on these slots
stays under the bar. The slot maximum is the largest ``|C|**2`` over its noise
mean among all hypotheses of the slot.

False detections against threshold:

| Offset bins | Threshold (Q8.8) | Ratio | Slots | Rate | Bound (95%) |
|---|---|---|---|---|---|
| 7 | 3584 | 14 | 167 | 0.167% | 0.190% |
| 7 | 4096 | 16 | 26 | 0.026% | 0.036% |
| 7 | 4352 | 17 | 11 | 0.011% | 0.018% |
| 7 | 4608 | 18 | 5 | 0.005% | 0.011% |
| 7 | 5120 | 20 | 0 | 0.000% | 0.003% |
| 8 | 3584 | 14 | 184 | 0.184% | 0.208% |
| 8 | 4096 | 16 | 29 | 0.029% | 0.040% |
| 8 | 4352 | 17 | 11 | 0.011% | 0.018% |
| 8 | 4608 | 18 | 5 | 0.005% | 0.011% |
| 8 | 5120 | 20 | 0 | 0.000% | 0.003% |

| Figure | Value |
|---|---|
| Seed | 31337 |
| Processes, time | 6, 342 s |

Not covered here: slots with terminals present, where a strong MsgA can raise
a candidate on another sequence (counted in perf-detection).
