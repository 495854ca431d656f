// Shared constants and interface types of the feature matcher core
package vio_pkg;

  localparam int LEVELS          = 4;
  localparam int MAX_WIDTH_BITS  = 10;   // W0 <= 1024
  localparam int MAX_HEIGHT_BITS = 10;   // H0 <= 512
  localparam int POSITION_BITS   = 20;   // signed, 8 fractional bits
  localparam int MAX_ITERATIONS  = 10;

  // result queue entry
  typedef logic [71:0] record_t;

  typedef enum logic [2:0] {
    RECORD_HEADER  = 3'd1,
    RECORD_FEATURE = 3'd2,
    RECORD_DROPPED = 3'd3,
    RECORD_BUILD   = 3'd4,
    RECORD_IMU     = 3'd5,
    RECORD_READ    = 3'd6
  } record_type_e;

  typedef enum logic [2:0] {
    STATUS_TRACKED       = 3'd0,
    STATUS_LOST_BORDER   = 3'd1,
    STATUS_LOST_DIVERGED = 3'd2,
    STATUS_LOST_RESIDUAL = 3'd3,
    STATUS_STORE_ERROR   = 3'd4,
    STATUS_NO_PREDICTION = 3'd5
  } feature_status_e;

  typedef enum logic [2:0] {
    BUILD_OK             = 3'd0,
    BUILD_LOW_TEXTURE    = 3'd1,
    BUILD_LOW_EIGENVALUE = 3'd2,
    BUILD_FRAME_STALE    = 3'd3,
    BUILD_STORE_ERROR    = 3'd5
  } build_status_e;

  // capture to pyramid builder, one 8-bit pixel per beat
  typedef struct packed {
    logic       start_of_frame;
    logic       end_of_line;
    logic       end_of_frame;
    logic [7:0] data;
  } pixel_beat_t;

  // pyramid builder to store, one 32-pixel row segment of one block
  typedef struct packed {
    logic [1:0]   level;
    logic [4:0]   block_x;
    logic [8:0]   row;
    logic [255:0] pixels;      // pixel k in bits 8k+7:8k
  } segment_t;

  // frame identity carried from trigger to header
  typedef struct packed {
    logic [15:0] number;
    logic [31:0] timestamp;
  } frame_tag_t;

  // tile and template window reads
  typedef struct packed {
    logic               camera;
    logic               buffer;    // buffer index within the camera
    logic [1:0]         level;
    logic signed [11:0] x;         // top-left pixel, may lie outside the level
    logic signed [10:0] y;
    logic               window;    // 0: 16x16 tile, 1: 10x10 template window
    logic [3:0]         tag;
  } tile_request_t;

  typedef struct packed {
    logic [3:0]   tag;
    logic [3:0]   row;
    logic         last;
    logic         error;           // read ended by a controller reset
    logic [127:0] pixels;          // pixel i in bits 8i+7:8i, a window row uses 79:0
  } tile_row_t;

  // inverse Hessian and rounding offsets of one slot and level
  typedef struct packed {
    logic signed [17:0] m_xx;
    logic signed [17:0] m_xy;
    logic signed [17:0] m_yy;
    logic [5:0]         k0;
    logic signed [8:0]  r_x;
    logic signed [8:0]  r_y;
  } inverse_t;

  // tracking parameters latched at publish
  typedef struct packed {
    logic [1:0]  prediction_mode;
    logic [15:0] conv_threshold;
    logic [17:0] resid_threshold;
    logic [3:0]  diverge_limit;
    logic [5:0]  det_log2_threshold;
    logic [15:0] eig_threshold;
  } track_params_t;

  // host gyro settings of one camera, latched at publish like the thresholds
  typedef struct packed {
    logic [2:0][15:0]      bias;         // signed gyro units, [0] is x
    logic [2:0][2:0][15:0] rotation;     // signed Q1.14, [r][i] camera axis r from IMU axis i
    logic [15:0]           scale;        // rad per gyro unit and core cycle, 2^-51
    logic [15:0]           focal_x;      // 1/16 pixel
    logic [15:0]           focal_y;
    logic [13:0]           centre_x;     // level 0, 1/16 pixel
    logic [13:0]           centre_y;
  } gyro_params_t;

  // IMU ring entry
  typedef struct packed {
    logic [2:0][15:0] rate;              // signed gyro units, [0] is x
    logic [31:0]      timestamp;         // core timebase at the data-ready edge
  } imu_sample_t;

  // trace buffer entry
  typedef logic [71:0] trace_entry_t;

  // Engine links. An engine's trace events and records cross the device as narrow beats, so
  // both wait in buffers at the engine, sized in the specification's "Capture never stalls an
  // engine" and "Result order".
  typedef struct packed {
    logic [15:0] residual;
    logic [16:0] y;
    logic [17:0] x;
    logic [3:0]  info;
    logic [3:0]  iteration;
    logic [1:0]  level;
    logic [6:0]  slot;           // the engine's own slot
    logic [1:0]  kind;
  } trace_payload_t;

  typedef struct packed {
    logic [7:0]  rank;
    logic [3:0]  exits;
    logic [2:0]  status;
    logic [15:0] counts;
    logic [16:0] y;
    logic [17:0] x;
    logic [6:0]  slot;           // the engine's own slot
  } record_payload_t;

  localparam int TRACE_BEAT_BITS     = 18;
  localparam int TRACE_BUFFER_WORDS  = 9;
  localparam int RECORD_BEAT_BITS    = 19;
  localparam int RECORD_BUFFER_WORDS = 3;
  localparam int RECORD_CREDITS      = 2;

endpackage
