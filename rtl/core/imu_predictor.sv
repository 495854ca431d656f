// Gyro prediction of both cameras
//
// A publish in gyro mode asks for the camera's per-frame terms. One camera's terms are formed at a
// time from the IMU ring, camera 0 first when both wait, and loaded into that camera's words of the
// projection's register file. The camera's slot requests are held off until then and share the
// sequenced projection, one position at a time, the cameras taking turns when both wait. A camera
// without T0, with an interval or a sample gap beyond the specification's limits, or with
// intrinsics outside their range answers every request with no prediction.
module imu_predictor
  import vio_pkg::*;
(
  input  logic               clock,
  input  logic               reset_n,

  // IMU ring
  output logic               ring_read_enable,
  output logic [7:0]         ring_read_address,
  input  imu_sample_t        ring_read_data,
  input  logic               ring_write,
  input  logic [7:0]         ring_write_index,
  input  logic [8:0]         ring_count,

  // per camera, at each publish that starts a pass in gyro mode, and the latched set of the
  // camera that frame_select names
  input  logic [1:0]         frame_start,
  output logic               frame_select,
  input  logic               frame_has_origin,
  input  logic [31:0]        frame_from,
  input  logic [31:0]        frame_to,
  input  gyro_params_t       frame_params,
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
  logic       load_done;
  logic       job_valid;
  logic [1:0] camera_missing;

  assign next_camera  = !pending[0];
  assign job_start    = !job_busy && |pending;
  assign frame_select = job_busy ? job_camera : next_camera;

  // The job stays busy while its terms are loaded, so the frame terms and the selected set hold.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending        <= '0;
      job_busy       <= 1'b0;
      job_camera     <= 1'b0;
      job_valid      <= 1'b0;
      frame_ready    <= '0;
      camera_missing <= 2'b11;
    end else begin
      if (job_start) begin
        job_busy   <= 1'b1;
        job_camera <= next_camera;
      end
      if (terms_done)
        job_valid <= terms_valid;
      if (load_done) begin
        job_busy                   <= 1'b0;
        camera_missing[job_camera] <= !job_valid;
      end

      for (int camera = 0; camera < 2; camera++) begin
        if (job_start && next_camera == camera[0])
          pending[camera] <= 1'b0;
        if (load_done && job_camera == camera[0] && !pending[camera])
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
    .has_origin       (frame_has_origin),
    .from             (frame_from),
    .to               (frame_to),
    .params           (frame_params),
    .done             (terms_done),
    .valid            (terms_valid),
    .ring_read_enable (ring_read_enable),
    .ring_read_address(ring_read_address),
    .ring_read_data   (ring_read_data),
    .ring_write       (ring_write),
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

  // requests, one position at a time, the cameras taking turns when both wait
  logic issue_ready;
  logic issue_camera;
  logic last_camera;
  logic response_common_valid;
  logic response_camera;

  always_comb begin
    issue_camera = last_camera ? !(request_valid[0] && frame_ready[0]) :
                                 request_valid[1] && frame_ready[1];
    request_ready = '0;
    if (issue_ready && frame_ready[issue_camera])
      request_ready[issue_camera] = 1'b1;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      last_camera <= 1'b1;
    else if (|(request_valid & request_ready))
      last_camera <= issue_camera;
  end

  imu_projection projection (
    .clock        (clock),
    .reset_n      (reset_n),
    .load_start   (terms_done),
    .load_camera  (job_camera),
    .g00          (terms_g00),
    .g01          (terms_g01),
    .g10          (terms_g10),
    .g11          (terms_g11),
    .g22          (terms_g22),
    .g02          (terms_g02),
    .g12          (terms_g12),
    .g20          (terms_g20),
    .g21          (terms_g21),
    .centre_x     (frame_params.centre_x),
    .centre_y     (frame_params.centre_y),
    .load_done    (load_done),
    .issue_ready  (issue_ready),
    .issue_valid  (|(request_valid & request_ready)),
    .issue_camera (issue_camera),
    .issue_missing(camera_missing[issue_camera]),
    .issue_x      (request_x[issue_camera]),
    .issue_y      (request_y[issue_camera]),
    .out_valid    (response_common_valid),
    .out_camera   (response_camera),
    .out_missing  (response_missing),
    .out_x        (response_x),
    .out_y        (response_y)
  );

  assign response_valid = {response_common_valid && response_camera,
                           response_common_valid && !response_camera};

endmodule
