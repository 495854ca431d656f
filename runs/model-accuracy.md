# Model accuracy

At commit c10e9b6 the bit-exact model tracked the scene `tests/cases/accuracy_752x480.scene` (seed 20261) for 300
frames at 752x480 on both cameras with 192 features per camera, using `make -C model accuracy`.
The rig rotates by up to 20, 12 and 4 degrees about its three axes (39 deg/s at peak) and
translates by 3 to 4 mm in front of a textured plane 4 m away, with a focal length of 400 px.
The host predicts every feature in host mode from its true position in the previous frame moved
by the true rotation between the two triggers. A second run predicts from the model's own
previous result moved by the rotation integrated in double precision from the 1 kHz gyro samples
instead, and gives the same accuracy. The FPN table derived from the model's flat-field sums over
256 rows matches the true offsets exactly.

The target is 90% of the tracked features within 0.1 px of ground truth. Ground truth is the
scene point under the position where the feature's template was cut.

| run | conv_threshold | retemplate at | records | within 0.1 px | share | median | p90 | p99 | lost border | target |
|---|---|---|---|---|---|---|---|---|---|---|
| converging | 8 | 0.2 px | 93,338 | 91,468 | 98.00% | 0.033 px | 0.069 px | 0.113 px | 153 | met |
| capped | 0 | 0.2 px | 93,301 | 91,422 | 97.99% | 0.033 px | 0.069 px | 0.112 px | 150 | met |
| gyro prediction | 8 | 0.2 px | 93,333 | 91,440 | 97.97% | 0.033 px | 0.069 px | 0.113 px | 148 | met |
| gyro prediction, fixed point | 8 | 0.2 px | 93,333 | 91,440 | 97.97% | 0.033 px | 0.069 px | 0.113 px | 148 | met |
| no retemplating | 8 | never | 112,146 | 32,419 | 28.91% | 0.184 px | 0.550 px | 19.1 px | 410 | missed |

The fixed-point row was run after c6b9feb, once the specification fixed the gyro integration and
projection, with the full `make -C model accuracy` (300 frames, 123 s on 14 threads). The host then
sets gyro mode, writes the bias, camera-from-IMU rotation, gyro scale and intrinsics, and feeds the
samples, and the model itself integrates and projects every live slot. No slot was reported
no_prediction. The chip's prediction lies within 0.045 px of the truth at the median and 0.141 px at
the 99th percentile, which includes the previous result's own error and the parallax of the
translation. Every count matches the double-precision gyro row. Over the first 16 frames the two
record streams differ in 67 of 6,187 records, all in iteration counts and never in a position.

With conv_threshold 8 the levels take 1.7, 2.0, 1.9 and 1.8 iterations on average (level 3 to 0).
With conv_threshold 0 every level runs to the cap of ten, except four level-0 runs that left their
tile, and the accuracy is unchanged. The scene sets diverge_limit to 0, which turns the divergence
test off, and no feature of these three runs exceeded resid_threshold (40,000).

## First run and its cause

The first runs kept every template from its build until the feature was lost or left the image,
and only 29% of the records were within 0.1 px (41% over the first 32 frames). The error grew by
about 0.01 px per frame of template age and with the distance from the image centre:

| distance from centre (focal lengths) | 0 to 0.2 | 0.2 to 0.4 | 0.4 to 0.6 | 0.6 to 0.8 | 0.8 to 1.0 |
|---|---|---|---|---|---|
| within 0.1 px, frames 4 to 8 | 99% | 90% | 75% | 52% | 59% |

The same scene moved by translation alone gave 100% within 0.1 px (median 0.02 px) at every
template age. So the numerics and the prediction were not the cause. With a 400 px focal length
on a 752 px sensor, a rotation stretches and shears the image near the edges by 1 to 2% per
degree, and an 8x8 translational template built a few degrees earlier then misfits by a tenth of a
pixel at its corners. The tracker is translational by design, so the host must rebuild templates
before they wear.

## Fix

The host now rebuilds a feature once the rotation since its build, known from the gyro, would move
the template's corners by more than 0.2 px beyond a translation. It rebuilds at its own estimate,
the model's previous result moved by the rotation. A slot tracked in a pass cannot be built on that
frame, so the host drops the slot from the valid mask for the frame of the rebuild. The run then
gives 93,338 records instead of 112,146 (of 115,200 slot-frames) and raises the share within
0.1 px from 28.9% to 98.0%. A threshold of 0.15 px gave 99.4% with 78% of the records, and 0.3 px gave 93.9% with 88%,
over 48 frames.

A double-precision inverse-compositional tracker run on the same pyramids and template windows
places 97.98% of the same features within 0.1 px. The model differs from it by 0.0016 px at the
median and 0.0041 px at the 99th percentile, so the fixed-point arithmetic costs no accuracy.

## Misses

Every miss of the converging run falls in one of three classes.

| cause | converging | capped | gyro prediction |
|---|---|---|---|
| template distortion since the build between 0.1 and 0.2 px, error 0.1 to 0.2 px | 1,792 | 1,800 | 1,809 |
| noise and interpolation, distortion below 0.1 px, error 0.1 to 0.2 px | 51 | 55 | 54 |
| false lock with a level-3 window or tile reaching past the border | 27 | 24 | 30 |

The 1,843 small misses lie between 0.1 and 0.2 px and shrink with the rebuild threshold, as the
table above shows. The complete list, with frame, camera, slot, template age, error, truth,
prediction error, rotation since the build and iteration counts, is written by every run to
`build/model/accuracy/misses_converging.txt`.

The 27 false locks of the converging run are listed below. Every one lies within 64 px of a border,
where the level-3 template window (10 pixels, or 80 level-0 pixels) and tile hold pixels replicated
from the edge. Those pixels do not move with the scene, so the level-3 iterations are pulled away
from a prediction that was within 0.05 px, often to the iteration cap, and the finer levels settle
in another minimum. The one border loss we inspected, in a 32-frame run, ended the same way. The
double-precision reference locks falsely on 29 records of the same run, and on none when it leaves
the replicated pixels out of its sums (98.02% within 0.1 px then), which confirms the cause.

| frame | camera | slot | age | error px | truth | prediction error px | iterations L3/L2/L1/L0 | tile exit bits |
|---|---|---|---|---|---|---|---|---|
| 28 | 0 | 82 | 2 | 11.11 | 227.9, 8.5 | 0.025 | 5/5/10/4 | 0 |
| 35 | 0 | 128 | 3 | 15.64 | 543.4, 450.5 | 0.019 | 10/10/10/9 | 0 |
| 36 | 0 | 128 | 4 | 15.61 | 542.6, 446.0 | 0.017 | 10/4/9/10 | 2 |
| 41 | 1 | 3 | 4 | 19.23 | 552.4, 24.6 | 0.013 | 10/10/6/10 | 2 |
| 50 | 0 | 20 | 7 | 29.28 | 706.4, 449.1 | 0.013 | 10/10/10/10 | 0 |
| 65 | 1 | 81 | 3 | 24.59 | 726.1, 185.7 | 0.043 | 10/7/8/7 | 0 |
| 96 | 0 | 35 | 2 | 24.70 | 26.3, 352.0 | 0.040 | 10/6/10/4 | 0 |
| 119 | 0 | 15 | 2 | 16.23 | 26.0, 122.2 | 0.018 | 7/3/10/3 | 0 |
| 120 | 0 | 15 | 3 | 16.11 | 30.1, 125.4 | 0.019 | 10/10/5/3 | 0 |
| 132 | 1 | 76 | 6 | 15.92 | 24.3, 144.7 | 0.037 | 7/9/10/10 | 0 |
| 133 | 1 | 76 | 7 | 15.91 | 24.7, 144.8 | 0.034 | 8/8/8/9 | 0 |
| 134 | 1 | 76 | 8 | 15.89 | 24.7, 144.6 | 0.032 | 8/6/6/10 | 0 |
| 135 | 1 | 76 | 9 | 15.88 | 24.5, 144.2 | 0.029 | 8/8/7/9 | 0 |
| 136 | 1 | 76 | 10 | 15.87 | 24.0, 143.6 | 0.027 | 7/7/9/10 | 0 |
| 146 | 0 | 15 | 3 | 20.45 | 22.5, 135.7 | 0.025 | 10/7/10/10 | 0 |
| 147 | 0 | 48 | 3 | 15.46 | 17.5, 317.4 | 0.029 | 10/2/10/4 | 0 |
| 147 | 0 | 109 | 3 | 12.72 | 12.5, 88.2 | 0.025 | 6/10/10/10 | 0 |
| 155 | 1 | 158 | 3 | 24.50 | 31.5, 415.9 | 0.028 | 10/10/10/10 | 0 |
| 162 | 1 | 96 | 2 | 12.89 | 650.4, 9.4 | 0.113 | 6/10/10/5 | 1 |
| 166 | 1 | 5 | 1 | 11.07 | 8.2, 114.1 | 0.095 | 3/9/5/7 | 1 |
| 168 | 0 | 189 | 1 | 8.95 | 84.5, 8.4 | 0.018 | 10/5/10/7 | 1 |
| 255 | 1 | 77 | 2 | 14.87 | 549.8, 453.1 | 0.055 | 10/10/10/10 | 0 |
| 256 | 0 | 66 | 2 | 16.82 | 738.9, 343.7 | 0.032 | 10/10/10/10 | 0 |
| 281 | 0 | 0 | 2 | 16.00 | 737.4, 229.7 | 0.030 | 10/10/10/10 | 0 |
| 292 | 0 | 23 | 2 | 21.71 | 495.6, 22.7 | 0.028 | 10/10/8/8 | 3 |
| 293 | 0 | 134 | 2 | 12.45 | 220.9, 12.0 | 0.026 | 5/10/10/10 | 0 |
| 293 | 1 | 25 | 3 | 25.04 | 234.4, 18.5 | 0.053 | 10/10/10/10 | 0 |

## Open points

The rebuild policy lives in the host, and the one-frame gap at every rebuild comes from the rule
that a slot live in a pass cannot be built on that frame. Letting such a build wait for the end of
the pass would keep the outcome fixed by frame boundaries and remove the gap. The false locks near
the border would go if the engine left replicated pixels out of its sums, as the reference shows,
or started a feature below level 3 when its coarse window leaves the image. Neither is in the specification, and both
are listed for the design. The run took about three minutes on 14 threads. It was not repeated
with other seeds or with the 104-slot configuration.

## Rerun at a48b4fe

The model gained the trace hooks, the IMU reset and the rule for intrinsics out of range after
c10e9b6, so `make -C model accuracy` was run again at a48b4fe (451 s on 3 threads). Every row gives
the same counts as above: 98.00% converging, 97.99% capped, 97.97% with the fixed-point gyro
projection (0 no_prediction) and 28.91% without retemplating.

```
converging (conv_threshold 8): 93338 tracked, 91468 within 0.1 px (98.00%), median 0.0328 px, p90 0.0688 px, worst 29.282 px, lost 153/0/0, met
capped (conv_threshold 0): 93301 tracked, 91422 within 0.1 px (97.99%), median 0.0329 px, p90 0.0690 px, worst 29.965 px, lost 150/0/0, met
gyro prediction (conv_threshold 8): 93333 tracked, 91440 within 0.1 px (97.97%), median 0.0328 px, p90 0.0689 px, worst 29.824 px, lost 148/0/0, met
  fixed-point gyro projection: 0 no_prediction, prediction error median 0.0450 px, p99 0.1411 px, worst 24.916 px
```

## Rebuilds between passes

The rule that a slot tracked in a pass could not be built on that frame cost every rebuild one
frame, 17% of the slot-frames above. The builder now waits until the slot's record of the named
frame has left its engine, so the host loop keeps a worn feature in the valid mask, receives its
record and rebuilds it on the same frame at its tracked position. The decision moved one frame
earlier to keep the same bound on wear: a feature is rebuilt once the rotation, extrapolated to the
next trigger at the rate of the last interval, would move its template's corners by more than
0.2 px. A worn feature within the 12 px border margin now keeps its template, where it used to be
dropped.

`make -C model accuracy` on the working tree of that change, based on e3fa75d (410 s on 3 threads):

```
converging (conv_threshold 8): 112629 tracked, 110266 within 0.1 px (97.90%), median 0.0327 px, p90 0.0694 px, worst 27.190 px, lost 206/0/0, met
capped (conv_threshold 0): 112629 tracked, 110243 within 0.1 px (97.88%), median 0.0328 px, p90 0.0695 px, worst 27.205 px, lost 210/0/0, met
gyro prediction (conv_threshold 8): 112629 tracked, 110179 within 0.1 px (97.82%), median 0.0329 px, p90 0.0699 px, worst 29.937 px, lost 205/0/0, met
  fixed-point gyro projection: 0 no_prediction, prediction error median 0.0457 px, p99 0.1435 px, worst 24.867 px
no retemplating (conv_threshold 8): 112518 tracked, 32656 within 0.1 px (29.02%), median 0.1837 px, p90 0.5544 px, worst 60.353 px, lost 401/0/3, MISSED
```

| run | records, a48b4fe | within 0.1 px, a48b4fe | records, now | within 0.1 px, now |
|---|---|---|---|---|
| converging | 93,338 | 98.00% | 112,629 | 97.90% |
| capped | 93,301 | 97.99% | 112,629 | 97.88% |
| gyro prediction, fixed point | 93,333 | 97.97% | 112,629 | 97.82% |
| no retemplating | 112,146 | 28.91% | 112,518 | 29.02% |

The runs now send 97.8% of the 115,200 slot-frames as records, against 81% before, and the share
within 0.1 px stays above 97.8%. The misses of the converging run are 2,237 from template
distortion (1,792 before), 85 from noise and interpolation, one patch across the border and 40 false
locks of 2.8 to 27.2 px, all within 64 px of a border (27 before). We did not separate how many of
the extra false locks come from worn features kept inside the border margin and how many from the
21% more records. The double-precision reference places 97.89% within 0.1 px and 97.92% without
the replicated pixels, and the model differs from it by 0.0016 px at the median. The run without
rebuilds changes slightly because a lost slot is now rebuilt on the frame of its loss.
