`verilator_config
// Domain resets read by the testbench
public_flat_rd -module "vio_top" -var "core_reset_n"
public_flat_rd -module "vio_top" -var "sdram_reset_n"
public_flat_rd -module "vio_top" -var "usb_reset_n"
public_flat_rd -module "vio_top" -var "pixel_reset_n"
public_flat_rd -module "vio_top" -var "camera_core_reset_n"
lint_off -rule UNUSEDPARAM -file "*/vio_pkg.sv"
public_flat_rd -module "sensor_capture" -var "pixel_channel_reset_n"
// Where a frame's first pixel is in a capture channel
public_flat_rd -module "sensor_capture" -var "frame_start"
public_flat_rd -module "capture_front" -var "in_frame"
public_flat_rd -module "capture_front" -var "held_valid"
public_flat_rd -module "capture_front" -var "held_start"
public_flat_rd -module "capture_front" -var "beat_valid"
public_flat_rd -module "capture_front" -var "beat"
public_flat_rd -module "capture_pipeline" -var "beat_taken"
public_flat_rd -module "capture_pipeline" -var "beat_word"
public_flat_rd -module "capture_pipeline" -var "item1"
public_flat_rd -module "capture_pipeline" -var "start1"
public_flat_rd -module "vio_top" -var "macro_reset_active"
public_flat_rd -module "vio_top" -var "macro_request_valid"
public_flat_rd -module "vio_top" -var "macro_request_ready"
// Publishes and holds at the store
public_flat_rd -module "vio_core" -var "publish_valid"
public_flat_rd -module "vio_core" -var "publish_dropped"
public_flat_rd -module "vio_core" -var "publish_overrun"
public_flat_rd -module "vio_core" -var "hold_grant"
public_flat_rd -module "vio_core" -var "hold_release"
// Builder writes against the live answer for its held slot
public_flat_rd -module "vio_core" -var "slot_live"
public_flat_rd -module "vio_core" -var "slot_live_query"
public_flat_rd -module "vio_core" -var "template_write_valid"
public_flat_rd -module "vio_core" -var "inverse_write_valid"
public_flat_rd -module "vio_core" -var "slot_ready_set"
public_flat_rd -module "vio_core" -var "slot_ready_clear"
// Tile reads at the store and the slot of each engine context, for the store-error expectations
public_flat_rd -module "vio_core" -var "tile_request_valid"
public_flat_rd -module "vio_core" -var "tile_request_ready"
public_flat_rd -module "vio_core" -var "tile_request"
public_flat_rd -module "vio_core" -var "tile_row_valid"
public_flat_rd -module "vio_core" -var "tile_row"
public_flat_rd -module "vio_core" -var "publish_tag"
public_flat_rd -module "tracking_engine" -var "context_slot"
// The tile the store is issuing when a controller reset begins
public_flat_rd -module "pyramid_store" -var "sequence_state"
public_flat_rd -module "pyramid_store" -var "tile"
public_flat_rd -module "pyramid_store" -var "tile_port"
public_flat_rd -module "pyramid_store" -var "tile_row_index"
// Register read data handed to the record serializer
public_flat_rd -module "host_interface" -var "reply_valid"
public_flat_rd -module "host_interface" -var "reply_ready"
public_flat_rd -module "host_interface" -var "reply_address"
// Reset boundaries of the host byte crossing and the open passes
public_flat_rd -module "vio_core" -var "pass_open"
public_flat_rd -module "host_interface" -var "receive_valid"
public_flat_rd -module "host_interface" -var "receive_ready"
public_flat_rd -module "host_interface" -var "receive_data"
// Bridge handovers and the state that a reset edge can split, forced by the lock-loss test
public_flat_rd -module "bridge_core" -var "receive_valid"
public_flat_rd -module "bridge_core" -var "receive_ready"
public_flat_rd -module "bridge_core" -var "receive_data"
public_flat_rd -module "bridge_core" -var "transmit_valid"
public_flat_rd -module "bridge_core" -var "transmit_ready"
public_flat_rd -module "bridge_core" -var "transmit_data"
public_flat_rw -module "bridge_core" -var "skid_head"
public_flat_rw -module "bridge_core" -var "skid_count"
public_flat_rw -module "bridge_core" -var "fill_pointer"
public_flat_rw -module "bridge_core" -var "transmit_buffer"
// IMU reset, predictor jobs and the IMU window's handshake
public_flat_rd -module "vio_core" -var "imu_reset_request"
public_flat_rd -module "vio_core" -var "gyro_frame_to"
public_flat_rd -module "imu_predictor" -var "job_start"
public_flat_rd -module "imu_predictor" -var "next_camera"
public_flat_rd -module "imu_predictor" -var "frame_ready"
// Prediction requests and answers at the engines, for the projection time
public_flat_rd -module "vio_core" -var "prediction_request_valid"
public_flat_rd -module "vio_core" -var "prediction_response_valid"
public_flat_rd -module "imu_front_end" -var "ready"
public_flat_rd -module "imu_front_end" -var "bus_select"
public_flat_rd -module "imu_front_end" -var "bus_ready"
public_flat_rd -module "imu_frame_terms" -var "job_state"
public_flat_rd -module "imu_front_end" -var "ring_count"
public_flat_rd -module "vio_core" -var "ring_write"
// Engine pass ports and lane turns and sums, for naming a pass that never ends
public_flat_rd -module "vio_core" -var "pass_start"
public_flat_rd -module "vio_core" -var "pass_done"
public_flat_rd -module "vio_core" -var "pass_count_valid"
public_flat_rd -module "vio_core" -var "pass_count"
public_flat_rd -module "vio_core" -var "engine_clock_enable"
public_flat_rd -module "vio_core" -var "record_valid"
public_flat_rd -module "vio_core" -var "record_ready"
public_flat_rd -module "tracking_engine" -var "trace_push"
public_flat_rd -module "tracking_engine" -var "trace_payload"
public_flat_rd -module "tracking_engine" -var "trace_dropped"
public_flat_rd -module "tracking_engine" -var "phase"
public_flat_rd -module "tracking_engine" -var "turn_valid"
public_flat_rd -module "tracking_engine" -var "sum_valid"
// Reservations at the result queue and the write-one-to-clear flags against their set events
public_flat_rd -module "vio_core" -var "reserve_valid"
public_flat_rd -module "vio_core" -var "reply_reserve_valid"
public_flat_rw -module "vio_core" -var "publish_valid"
public_flat_rd -module "tracking_control" -var "publish_pending"
public_flat_rd -module "tracking_control" -var "publish_overflow"
public_flat_rd -module "tracking_control" -var "clear_overflow"
public_flat_rd -module "tracking_control" -var "copy_busy"
public_flat_rd -module "global_control" -var "write_access"
public_flat_rd -module "global_control" -var "bus_address"
public_flat_rd -module "global_control" -var "bus_write_data"
public_flat_rd -module "global_control" -var "error_set"
public_flat_rd -module "global_control" -var "error_flags"
public_flat_rd -module "vio_core" -var "bus_select"
public_flat_rd -module "vio_core" -var "bus_write"
public_flat_rd -module "vio_core" -var "bus_address"
public_flat_rd -module "vio_core" -var "bus_write_data"
