# Model accuracy at 208 features per camera

The product build tracks 208 features per camera on 104 slots per engine. We ran the model's
accuracy runs on `tests/cases/accuracy_752x480_208.scene`, which is the 192-feature accuracy scene
(seed 20261, 752x480, 300 frames, the same rotation, translation, noise and FPN) with 104 slots,
208 features and a divergence limit of 6. The full-length RTL run at 208 features uses the same
scene, and the limit is what lets its trace trigger catch a feature lost as diverged
(`runs/fullrun.md`). The host loop, the rebuild policy (0.2 px of template wear) and the ground
truth are those of `runs/model-accuracy.md`.

`make -C model accuracy-208 ACCURACY_THREADS=4` on the working tree based on a8a92c7 took 193 s on
4 threads:

```
converging (conv_threshold 8): 121986 tracked, 119320 within 0.1 px (97.81%), median 0.0331 px, p90 0.0701 px, worst 25.795 px, lost 143/256/0, met
capped (conv_threshold 0): 121515 tracked, 118800 within 0.1 px (97.77%), median 0.0330 px, p90 0.0701 px, worst 27.205 px, lost 76/1116/0, met
gyro prediction (conv_threshold 8): 121979 tracked, 119339 within 0.1 px (97.84%), median 0.0331 px, p90 0.0700 px, worst 82.005 px, lost 146/251/0, met
  fixed-point gyro projection: 0 no_prediction, prediction error median 0.0458 px, p99 0.1426 px, worst 43.440 px
no retemplating (conv_threshold 8): 121591 tracked, 37166 within 0.1 px (30.57%), median 0.1739 px, p90 0.5147 px, worst 37.704 px, lost 187/694/0, MISSED
  double-precision reference: 97.79% within 0.1 px, model minus reference median 0.0016 px, p99 0.0041 px, worst 14.776 px
  errors over 1 px: model 7, reference 7, reference without replicated pixels 0 (97.80% within 0.1 px)
largest FPN table error 0 LSB, 193.5 s
```

| run | records | within 0.1 px | share, 208 features | share, 192 features (e3fa75d) | lost border/diverged | target |
|---|---|---|---|---|---|---|
| converging | 121,986 | 119,320 | 97.81% | 97.90% | 143/256 | met |
| capped | 121,515 | 118,800 | 97.77% | 97.88% | 76/1,116 | met |
| gyro prediction, fixed point | 121,979 | 119,339 | 97.84% | 97.82% | 146/251 | met |
| no retemplating | 121,591 | 37,166 | 30.57% | 29.02% | 187/694 | missed, as expected |

Every run with rebuilds places more than 97.7% of its tracked features within 0.1 px, against the
target of 90%. The share is a tenth of a point below that at 192 features in two rows and slightly
above it in the gyro row. A feature lost as diverged gives no tracked record, so the limit takes
records out of the count rather than adding misses. The run without rebuilds, which is expected to
miss, is reported for comparison only.

## Divergence limit

The limit was chosen from 24-frame runs of the same scene at 208 features (9,984 slot-frames per
run). In the capped run every level runs ten iterations, and the error of a settled feature can
still grow a few iterations in a row. The 192-feature run's trigger at a growth of 3 fired within
about 50 entries of ARM on a feature that then converged.

| limit | lost as diverged, capped | within 0.1 px, capped |
|---|---|---|
| 4 | 181 | 97.89% |
| 5 | 111 | 97.91% |
| 6 | 79 | 97.97% |
| 7 | 55 | 97.98% |

At 6 about 0.9% of the capped slot-frames end as diverged (1,116 of 124,800 over 300 frames), far
from the 10% that the full run's cap check allows, and about two features per camera and frame
remain for the trigger.

## Misses

| cause | converging | capped | gyro prediction |
|---|---|---|---|
| template distortion since the build between 0.1 and 0.2 px | 2,573 | 2,627 | 2,550 |
| noise and interpolation | 86 | 84 | 77 |
| patch across the border | 0 | 0 | 1 |
| false lock with a level-3 window or tile reaching past the border | 7 | 4 | 12 |

Every miss of the converging run below 1 px lies between 0.1 and 0.2 px. The seven false locks of
the converging run all lie within 64 px of a border, the class of known issue "False locks near
the border". The double-precision reference also has seven errors over 1 px, and none
when it leaves the replicated pixels out of its sums.

| frame | camera | slot | age | error px | truth | prediction error px | iterations L3/L2/L1/L0 |
|---|---|---|---|---|---|---|---|
| 28 | 0 | 82 | 2 | 10.78 | 228.0, 8.5 | 0.025 | 5/5/10/4 |
| 113 | 0 | 186 | 2 | 23.30 | 24.1, 259.0 | 0.010 | 10/6/7/6 |
| 151 | 1 | 196 | 2 | 21.39 | 10.5, 291.5 | 0.020 | 10/10/10/8 |
| 158 | 1 | 10 | 2 | 15.17 | 20.7, 102.4 | 0.060 | 10/10/10/7 |
| 170 | 0 | 104 | 1 | 25.80 | 27.8, 169.2 | 0.019 | 10/5/4/6 |
| 179 | 1 | 201 | 1 | 2.75 | 9.5, 185.1 | 0.138 | 10/4/10/4 |
| 293 | 1 | 5 | 2 | 24.99 | 234.1, 18.2 | 0.054 | 10/8/10/10 |

The worst error of the gyro row, 82.0 px, is one of its twelve false locks. Slot 186 of camera 0
locked falsely in frame 113 (23.3 px) and was not lost, so the gyro prediction carried the wrong
position on and the error grew to 43.7 px in frame 114 and 82.0 px in frame 115. That is also the
gyro row's worst prediction error of 43.4 px. A host that rebuilds only worn templates keeps such a
slot until it leaves the image or its template wears. The full lists are written by the run to
`build/model/accuracy208/misses_*.txt`.

## Not run

The runs use one seed. The 192-feature scene was not run again with a divergence limit, so the
192-feature figures in the table are from `runs/model-accuracy.md` without one.
