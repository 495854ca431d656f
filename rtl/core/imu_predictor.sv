// Gyro prediction of both cameras
//
// A publish in gyro mode asks for the camera's per-frame terms. One camera's terms are formed at a
// time from the IMU ring, camera 0 first when both wait, and copied into that camera's term set.
// The camera's slot requests are held off until then and pass through the shared projection
// pipeline, which answers each in 23 cycles. A camera without T0, with an interval or a sample gap
// beyond the specification's limits, or with intrinsics outside their range answers every request
// with no prediction.
module imu_predictor
  import vio_pkg::*;
(
  input  logic               clock,
  input  logic               reset_n,

  // IMU ring
  output logic               ring_read_enable,
  output logic [7:0]         ring_read_address,
  input  imu_sample_t        ring_read_data,
  input  logic [7:0]         ring_write_index,
  input  logic [8:0]         ring_count,

  // per camera, at each publish that starts a pass in gyro mode
  input  logic [1:0]         frame_start,
  input  logic [1:0]         frame_has_origin,
  input  logic [31:0]        frame_from [2],
  input  logic [31:0]        frame_to [2],
  input  gyro_params_t       frame_params [2],
  output logic [1:0]         frame_ready,

  // per-slot projection
  input  logic [1:0]         request_valid,
  output logic [1:0]         request_ready,
  input  logic signed [19:0] request_x [2],
  input  logic signed [19:0] request_y [2],
  output logic [1:0]         response_valid,
  output logic               response_missing,
  output logic signed [19:0] response_x,
  output logic signed [19:0] response_y
);

  // per-frame jobs
  logic [1:0] pending;
  logic       job_busy;
  logic       job_camera;
  logic       job_start;
  logic       next_camera;
  logic       terms_done;
  logic       terms_valid;

  assign next_camera = !pending[0];
  assign job_start   = !job_busy && |pending;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending     <= '0;
      job_busy    <= 1'b0;
      job_camera  <= 1'b0;
      frame_ready <= '0;
    end else begin
      if (job_start) begin
        job_busy   <= 1'b1;
        job_camera <= next_camera;
      end
      if (terms_done)
        job_busy <= 1'b0;

      for (int camera = 0; camera < 2; camera++) begin
        if (job_start && next_camera == camera[0])
          pending[camera] <= 1'b0;
        if (terms_done && job_camera == camera[0] && !pending[camera])
          frame_ready[camera] <= 1'b1;
        // a publish during the camera's own job runs the job again
        if (frame_start[camera]) begin
          pending[camera]     <= 1'b1;
          frame_ready[camera] <= 1'b0;
        end
      end
    end
  end

  logic signed [17:0] terms_g00, terms_g01, terms_g10, terms_g11, terms_g22;
  logic signed [33:0] terms_g02, terms_g12;
  logic signed [26:0] terms_g20, terms_g21;

  imu_frame_terms frame_terms (
    .clock            (clock),
    .reset_n          (reset_n),
    .start            (job_start),
    .has_origin       (frame_has_origin[next_camera]),
    .from             (frame_from[next_camera]),
    .to               (frame_to[next_camera]),
    .params           (frame_params[next_camera]),
    .done             (terms_done),
    .valid            (terms_valid),
    .ring_read_enable (ring_read_enable),
    .ring_read_address(ring_read_address),
    .ring_read_data   (ring_read_data),
    .ring_write_index (ring_write_index),
    .ring_count       (ring_count),
    .g00              (terms_g00),
    .g01              (terms_g01),
    .g10              (terms_g10),
    .g11              (terms_g11),
    .g22              (terms_g22),
    .g02              (terms_g02),
    .g12              (terms_g12),
    .g20              (terms_g20),
    .g21              (terms_g21)
  );

  // term set of each camera
  logic signed [17:0] g00 [2], g01 [2], g10 [2], g11 [2], g22 [2];
  logic signed [33:0] g02 [2], g12 [2];
  logic signed [26:0] g20 [2], g21 [2];
  logic [13:0]        centre_x [2];
  logic [13:0]        centre_y [2];
  logic [1:0]         camera_missing;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      camera_missing <= 2'b11;
      for (int camera = 0; camera < 2; camera++) begin
        g00[camera]      <= '0;
        g01[camera]      <= '0;
        g10[camera]      <= '0;
        g11[camera]      <= '0;
        g22[camera]      <= '0;
        g02[camera]      <= '0;
        g12[camera]      <= '0;
        g20[camera]      <= '0;
        g21[camera]      <= '0;
        centre_x[camera] <= '0;
        centre_y[camera] <= '0;
      end
    end else if (terms_done) begin
      camera_missing[job_camera] <= !terms_valid;
      g00[job_camera]      <= terms_g00;
      g01[job_camera]      <= terms_g01;
      g10[job_camera]      <= terms_g10;
      g11[job_camera]      <= terms_g11;
      g22[job_camera]      <= terms_g22;
      g02[job_camera]      <= terms_g02;
      g12[job_camera]      <= terms_g12;
      g20[job_camera]      <= terms_g20;
      g21[job_camera]      <= terms_g21;
      centre_x[job_camera] <= frame_params[job_camera].centre_x;
      centre_y[job_camera] <= frame_params[job_camera].centre_y;
    end
  end

  // requests, camera 0 first when both arrive in one issue slot
  logic issue_slot;
  logic issue_camera;
  logic response_common_valid;
  logic response_camera;

  assign request_ready[0] = frame_ready[0] && issue_slot;
  assign request_ready[1] = frame_ready[1] && issue_slot && !(request_valid[0] && frame_ready[0]);
  assign issue_camera     = !(request_valid[0] && request_ready[0]);

  imu_projection projection (
    .clock        (clock),
    .reset_n      (reset_n),
    .issue_slot   (issue_slot),
    .issue_valid  (|(request_valid & request_ready)),
    .issue_camera (issue_camera),
    .issue_missing(camera_missing[issue_camera]),
    .issue_x      (request_x[issue_camera]),
    .issue_y      (request_y[issue_camera]),
    .g00          (g00),
    .g01          (g01),
    .g10          (g10),
    .g11          (g11),
    .g22          (g22),
    .g02          (g02),
    .g12          (g12),
    .g20          (g20),
    .g21          (g21),
    .centre_x     (centre_x),
    .centre_y     (centre_y),
    .out_valid    (response_common_valid),
    .out_camera   (response_camera),
    .out_missing  (response_missing),
    .out_x        (response_x),
    .out_y        (response_y)
  );

  assign response_valid = {response_common_valid && response_camera,
                           response_common_valid && !response_camera};

endmodule
