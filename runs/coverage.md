# Top-level testbench coverage

`make -C tb/top coverage` at commit 6e23914 built vio_top with Verilator's `--coverage`, ran the 26
CI tests of the top-level testbench (seed 1, eight at a time, 565 s) and merged their counts with
`verilator_coverage`. Every test passed.

```
Total coverage (4912/5693) 86.00%
line: Total coverage (1382/1498) 92.00%
branch: Total coverage (1808/2023) 89.00%
toggle: Total coverage (1788/2202) 81.00%
```

| figure | before | after | target |
|---|---|---|---|
| line coverage of the RTL | 89% | 92% (1,382 of 1,498) | 90% |

The earlier 89% came from the 20 tests before the host link changes. The six new tests
(`host_stall_both`, `bridge_reset_packet`, `build_straddle`, `store_error_prediction` and two
planted runs) reach the marker logic, the COBS decoder's error paths and the store-error write-back.

Among the lines never reached are the result queue's IMU record path, which has no source until
the IMU front end is built, capture abort cause 5 (a frame start inside a frame), the decoder's
exit when a bridge reset meets a register access in progress (the host unit testbench reaches it),
an engine tile row that ends a level by the border test, and the default branches of state
machines. Unit testbenches reach several of them but are not merged into this figure. Branch and
toggle coverage are given as measured and have no target.

## With every unit

At a48b4fe, with the IMU front end, the IMU predictor and trace capture and 39 CI tests,
`make -C tb/top coverage JOBS=6` ran every test under coverage (2,050 s for the longest, `imu_gap`,
which simulates 367 ms; the per-test limit under instrumentation is now an hour). Every test passed.

```
39 passed, 0 failed
Total coverage (6423/7173) 89.00%
line: Total coverage (1864/2016) 92.00%
branch: Total coverage (2299/2519) 91.00%
toggle: Total coverage (2345/2682) 87.00%
```

| figure | 6e23914 | a48b4fe | target |
|---|---|---|---|
| line coverage of the RTL | 92% (1,382 of 1,498) | 92% (1,864 of 2,016) | 90% |
| branch | 89% | 91% | |
| toggle | 81% | 87% | |

The 518 new lines are the IMU units and trace capture, reached by the gyro-mode tests,
`imu_reset`, `imu_gap` and `trace_diverging`, and the per-domain reset paths reached by
`core_reset` and `pixel_reset`. The unit testbenches are not merged into this figure.

## The 104-slot product build

At f569847, with the tile buffers in block RAM, the shared update, the registered reservation,
set-wins clears and the store's host rows on bare block RAM, `make -C tb/top coverage JOBS=12
COVERAGE_TIMEOUT=9000` ran the 54 CI tests on the 104-slot model under coverage. The longest,
`imu_gap`, took 3,408 s on a machine shared with place and route, and the set 3,409 s. A first
attempt with three jobs and a second with five were stopped by hand, because at their rates the
set would not have ended within the old 5,400 s limit, which is now `COVERAGE_TIMEOUT`.

```
54 passed, 0 failed
Total coverage (6667/7417) 89.00%
line: Total coverage (1937/2088) 92.00%
branch: Total coverage (2359/2580) 91.00%
toggle: Total coverage (2465/2799) 88.00%
```

| figure | a48b4fe | f569847 | target |
|---|---|---|---|
| line coverage of the RTL | 92% (1,864 of 2,016) | 92% (1,937 of 2,088) | 90% |
| branch | 91% | 91% | |
| toggle | 87% | 88% | |

The unit testbenches are not merged into this figure, and the 96-slot model was not run under
coverage on this tree.

## Release 1.2

On a clean clone of 1b61a29, `make -C tb/top coverage JOBS=8` ran the 55 CI tests of the 104-slot
model under coverage in 3,042 s, beside the place-and-route runs. The longest, `imu_gap`, took
2,778 s. The new test is `lock_loss_link`, and the RTL adds the I2C master's bus clear, the stop
flag of LED 3 and the lock-loss reset.

```
55 passed, 0 failed
Total coverage (6680/7442) 89.00%
line: Total coverage (1944/2099) 92.00%
branch: Total coverage (2362/2591) 91.00%
toggle: Total coverage (2468/2802) 88.00%
```

| figure | f569847 | 1b61a29 | target |
|---|---|---|---|
| line coverage of the RTL | 92% (1,937 of 2,088) | 92% (1,944 of 2,099) | 90% |
| branch | 91% | 91% | |
| toggle | 88% | 88% | |

The I2C master's bus clear is reached by the capture unit bench, which is not merged into this
figure, since no top-level test cuts an I2C transfer.
