# Bit-exact model

The model computes what the chip reports, record for record. It follows the specification's
arithmetic for FPN correction, the pyramid, template and inverse-Hessian building, the tracking
iterations and the gyro integration and projection, and the slot, generation and ordering rules. Only integers are used on that path. The
scene generator and the host loop around it use floating point, because they stand for the world
and the host.

| make target | what it does |
|---|---|
| `make -C model` | builds `libviomodel.a`, `libvioscene.a`, `vio_model`, `vio_scene`, `vio_accuracy` and `test_model` in `build/model` |
| `make -C model test` | a four-frame CI scenario replayed through `vio_model`, then the unit tests, first on planted bad inputs (every test must fail) and then on the real inputs |
| `make -C model scenario` | the 12-frame CI scenario in `build/model/scenario/ci_288x320`, checked by replay |
| `make -C model accuracy` | the 300-frame accuracy run, outside CI, summary in `build/model/accuracy/summary.md` |

## Library

Testbenches include `model/include` and link `build/model/libviomodel.a` (and
`libvioscene.a` for scenes, scripts and PGM files). Everything is in namespace `vio`.

| header | contents |
|---|---|
| `vio/image.hpp` | `Image8`, `Image16`, `Pyramid`, `correct_pixel`, `correct_frame`, `flat_field_sums`, `reduce_level`, `build_pyramid`, `level_coordinate`, `fetch_window` (edge replication) |
| `vio/template.hpp` | `build_template`, `build_level`, `invert_hessian`, `restoring_reciprocal`, `LevelTemplate` (window, gradients, every intermediate of the inverse, `Inverse` as in `inverse_t`) |
| `vio/gyro.hpp` | `ImuSample`, `GyroParams` (bias, camera-from-IMU rotation, scale, intrinsics), `integrate_samples`, `gyro_frame` (rotation vector, R, homography), `project`, `newton_reciprocal`, `reciprocal_seed` |
| `vio/track.hpp` | `bilinear`, `iterate` (one iteration on a 16x16 tile), `track_feature` (all levels, with per-iteration trace and per-level tile origin) |
| `vio/record.hpp` | `Record` (72 bits, `hex`, `to_words` for a Verilator wide signal), record encoders, `describe` |
| `vio/chip.hpp` | `Chip`, the whole matcher for both cameras |
| `vio/scene.hpp` | `Scene`, `SceneConfig`, `corner_score` |
| `vio/scenario.hpp` | `ScriptRunner`, `HostLoop`, `render_frames`, `read_pgm`, `write_pgm` |

A `Chip` is made with the level-0 width and height and the slots per engine (96 or 104). The caller
then replays what the testbench did, in the order the RTL saw it:

- `write_fpn(camera, column, offset)` for the FPN table.
- `stage_valid`, `stage_prediction` and `stage_params` write the staging set, and `commit()` makes
  it the committed set with the next generation. Every committed set is kept by generation.
- `stage_gyro(camera, params)` writes the gyro registers of the staging set, keeping 14 bits of
  each centre as the registers do, and `imu_sample(sample)` puts a sample into the 256-sample ring,
  in the order the RTL wrote it. A frame whose latched focal lengths are outside their range
  (`gyro_params_in_range`) has no gyro prediction.
- `process_frame(camera, input)` publishes one frame and runs its pass. The input holds the raw
  10-bit image, frame number, trigger timestamp, dropped and overrun flags, the generation the RTL
  latched (so the order of a COMMIT and a publish is taken from the RTL), whether the queue
  reservation failed, and any tile reads that ended with an error. In gyro mode the model projects
  every live slot from the ring and the triggers, and `FrameOutput` carries the per-frame terms
  (`gyro`) and each slot's `Projection`. A caller that sets `gyro_prediction` or `no_prediction` in
  the input gets those instead, as before.
- `build(command)` runs a build on the latest complete frame, after that frame's pass. The caller
  says whether the hold was denied (`frame_stale`) or a window read failed (`store_error`), and the
  model decides the rest.

Each camera's records collect in `stream(camera)` in queue order (header, features in slot order,
build replies where the builds happened). `corrected`, `pyramid` and `slot(camera, s)` expose the
latest frame's products and each slot's template, and `FrameOutput` carries every feature's
`TrackResult` with its iteration trace.

## Scripts

`vio_model DIRECTORY [--script FILE] [--output FILE] [--describe]` runs `DIRECTORY/script.txt` and
writes one record per line as 18 hex digits, bit 71 first. `--describe` appends a decoded comment.
A script has one command per line, and `#` starts a comment. Positions are level-0 pixels in units
of 1/256.

| command | effect |
|---|---|
| `geometry W H SLOTS` | new chip, must come first |
| `fpn CAMERA COLUMN OFFSET` | one FPN table entry |
| `fpn_table CAMERA O0 O1 ...` | the whole table, W entries |
| `params CAMERA MODE CONV RESID DIVERGE DET EIG` | staging parameters, MODE is `hold`, `host` or `gyro` |
| `valid CAMERA SLOT 0/1` | staging valid bit |
| `predict CAMERA SLOT X Y` | staging prediction |
| `gyro CAMERA BX BY BZ R00 R01 ... R22 SCALE FX FY CX CY` | staging gyro registers, rotation in Q1.14, intrinsics in 1/16 pixel |
| `imu TIMESTAMP GX GY GZ` | one IMU sample into the ring |
| `commit` | COMMIT |
| `frame CAMERA NUMBER TIMESTAMP FILE [generation G] [reservation_failed] [store_error SLOT LEVEL]...` | publish and pass of a frame read from a PGM file |
| `flagged CAMERA NUMBER TIMESTAMP dropped/overrun [generation G] [reservation_failed]` | header of a flagged frame |
| `build CAMERA SLOT X0 Y0 FRAME [frame_stale/store_error]` | template build and its reply |

Frames are binary PGM files. A maximum value above 255 means 16-bit big-endian pixels, of which
the low 10 bits are used.

## Scenes

`vio_scene --case FILE --output DIRECTORY [--frames N]` renders a scene description from
`tests/cases` into a scenario directory. It holds the frames of both cameras
(`cameraC/frame_N.pgm`), a flat-field frame per camera, the true FPN offsets, the gyro samples
(`gyro.csv`, raw 16-bit rates with core-cycle timestamps, and the true rates), the script that the
host loop issued, the records the model produced (`expected.hex`) and the ground truth of every
feature record (`truth.txt`). `vio_model` on that directory reproduces `expected.hex`.

The world is a plane 4 m ahead carrying band-limited gradient noise. The rig rotates
sinusoidally about three axes and translates by a few millimetres, which gives sub-pixel parallax.
Camera 1 sits 10 cm to the side with a small fixed rotation. Pixels integrate the scene over their
area by supersampling, then get column FPN and Gaussian noise and are rounded to 10 bits. The gyro
sees the rig rate in the IMU frame with bias and noise at 1 kHz.

The host loop calibrates the FPN table from the model's flat-field sums, predicts in host mode
from each feature's position in the previous frame moved by the true rotation (or, with
`gyro_prediction`, sets gyro mode, writes the gyro registers and feeds every sample up to 8 ms past
each trigger), builds new features
on the strongest free corners, and rebuilds a tracked feature on the frame of its record, at its
tracked position, once the rotation extrapolated to the next trigger would move the template's
corners by more than `retemplate_distortion` pixels (`rebuild_due` in `vio/scenario.hpp`, which the
top-level testbench's host also calls). No frame is lost to a rebuild, because the chip writes a
build only after the slot's record of the frame it names has left the engine.
