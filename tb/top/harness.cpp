#include "harness.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>

#include "Vvio_top.h"
#include "Vvio_top___024root.h"
#include "Vvio_top_sensor_capture.h"
#include "verilated.h"
#include "verilated_cov.h"

// Paths of the public nets, fixed by the instance names in vio_top and vio_pll
#define PLL_NET(name) top->rootp->vio_top__DOT__pll__DOT__pll__DOT__##name
#define TOP_NET(name) top->rootp->vio_top__DOT__##name
#define CORE_NET(name) top->rootp->vio_top__DOT__core__DOT__##name

namespace {

constexpr double kUsbHz = 60e6;
constexpr double kPixelHz = 27e6;
constexpr double kReferenceHz = 25e6;
constexpr double kCorePeriodPs = 20000;

#ifndef VIO_SLOTS
#define VIO_SLOTS 104
#endif
constexpr int slots_per_engine = VIO_SLOTS;

}  // namespace

Harness::Harness(const HarnessOptions &harness_options)
    : options(harness_options),
      context(new VerilatedContext),
      sdram(),
      bridge(uint32_t(harness_options.seed * 7 + 1)),
      sensor{SensorModel(0, harness_options.width, harness_options.height),
             SensorModel(1, harness_options.width, harness_options.height)},
      i2c{I2cSlave(0x48), I2cSlave(0x48)},
      imu(harness_options.seed * 11 + 5),
      reference_(kReferenceHz, harness_options.seed * 11 + 1),
      usb_oscillator_(kUsbHz, harness_options.seed * 11 + 2),
      pixel_oscillator_{DriftingOscillator(kPixelHz, harness_options.seed * 11 + 3),
                        DriftingOscillator(kPixelHz, harness_options.seed * 11 + 4)} {
  // registers and memories without a reset start random, as on the ASIC
  context->randReset(2);
  context->randSeed(int(harness_options.seed % 1000000) + 1);
  top.reset(new Vvio_top(context.get()));
  bridge.config = options.bridge;

  // every oscillator starts at its own error and wanders
  double start = options.drift_start_ppm;
  reference_.set_drift(start, options.drift_limit_ppm, options.drift_step_ppm);
  usb_oscillator_.set_drift(-start * 0.7, options.drift_limit_ppm, options.drift_step_ppm);
  pixel_oscillator_[0].set_drift(start * 0.4, options.drift_limit_ppm, options.drift_step_ppm);
  pixel_oscillator_[1].set_drift(-start, options.drift_limit_ppm, options.drift_step_ppm);

  // pins at power-up
  top->reset_button_n = 0;
  top->reference_clock = 0;
  top->usb_clock = 0;
  top->camera0_pixel_clock = 0;
  top->camera1_pixel_clock = 0;
  top->usb_receive_full_n = 1;
  top->usb_transmit_empty_n = 1;
  top->camera0_serial_clock = 1;
  top->camera0_serial_data = 1;
  top->camera1_serial_clock = 1;
  top->camera1_serial_data = 1;
  top->imu_interrupt = 0;
  top->imu_serial_in = 0;
  PLL_NET(output_op) = 0;
  PLL_NET(output_os) = 0;
  PLL_NET(output_os2) = 0;
  PLL_NET(output_os3) = 0;
  PLL_NET(locked) = 0;
  evaluate();

  setup_pll();
  usb_.next_ps = usb_oscillator_.period_ps() * 0.37;
  pixel_[0].next_ps = pixel_oscillator_[0].period_ps() * 0.21;
  pixel_[1].next_ps = pixel_oscillator_[1].period_ps() * 0.64;
  button_release_ps_ = double(options.button_release_ps);
  relock_ps_ = double(options.lock_delay_ps);
}

Harness::~Harness() {
  top->final();
}

void Harness::setup_pll() {
  // The VCO runs at the reference times multiplier over divider. Every output is a
  // whole number of VCO cycles, so one step of an eighth of a VCO cycle serves all.
  int multiplier = PLL_NET(vco_multiplier);
  int divider = PLL_NET(vco_divider);
  if (multiplier <= 0 || divider <= 0 || multiplier % divider != 0) {
    fail("PLL settings give no whole VCO multiple of the reference");
    multiplier = divider = 1;
  }
  int vco_per_reference = multiplier / divider;
  reference_pin_.start(vco_per_reference, 0);
  core_.enabled = PLL_NET(enabled) & 1;
  sdram_clock_.enabled = (PLL_NET(enabled) >> 1) & 1;
  shift_.enabled = (PLL_NET(enabled) >> 2) & 1;
  if (!core_.enabled || !sdram_clock_.enabled || !shift_.enabled)
    fail("PLL output CLKOP, CLKOS or CLKOS2 disabled");
  core_.start(PLL_NET(divide_op), int16_t(PLL_NET(phase_op)));
  sdram_clock_.start(PLL_NET(divide_os), int16_t(PLL_NET(phase_os)));
  shift_.start(PLL_NET(divide_os2), int16_t(PLL_NET(phase_os2)));
  step_ps_ = reference_.period_ps() / (8.0 * vco_per_reference);
  pll_step_ = 0;
  pll_step_time_ps_ = 0;

  double core_hz = kReferenceHz * vco_per_reference / double(PLL_NET(divide_op));
  double sdram_hz = kReferenceHz * vco_per_reference / double(PLL_NET(divide_os));
  if (std::fabs(core_hz - 50e6) > 1 || std::fabs(sdram_hz - 100e6) > 1
      || PLL_NET(divide_os2) != PLL_NET(divide_os))
    fail("PLL outputs are not core 50 MHz and sdram 100 MHz: " + std::to_string(core_hz) + " and "
         + std::to_string(sdram_hz) + " Hz");
}

void Harness::fail(const std::string &message) {
  char text[64];
  std::snprintf(text, sizeof text, "%.3f us: ", now_us());
  if (failures.size() < 200)
    failures.push_back(text + message);
}

void Harness::evaluate() {
  top->eval();
  evaluations_++;
  fall_pending_ = false;
}

bool Harness::core_reset_n() const { return TOP_NET(core_reset_n); }
bool Harness::sdram_reset_n() const { return TOP_NET(sdram_reset_n); }
bool Harness::usb_reset_n() const { return TOP_NET(usb_reset_n); }
bool Harness::pixel_reset_n(int camera) const { return (TOP_NET(pixel_reset_n) >> camera) & 1; }
bool Harness::camera_core_reset_n(int camera) const {
  return (TOP_NET(camera_core_reset_n) >> camera) & 1;
}

// The channel stretches its reset and releases the pixel-clock side through its own
// synchronizer, so this, not the top's pixel_reset_n, ends the domain's reset.
bool Harness::capture_front_reset_n(int camera) const {
  auto *capture = camera ? top->rootp->__PVT__vio_top__DOT__core__DOT__video__BRA__1__KET____DOT__capture
                         : top->rootp->__PVT__vio_top__DOT__core__DOT__video__BRA__0__KET____DOT__capture;
  return capture->pixel_channel_reset_n;
}

Harness::CaptureProbe Harness::capture_probe(int camera) const {
  auto *capture = camera ? top->rootp->__PVT__vio_top__DOT__core__DOT__video__BRA__1__KET____DOT__capture
                         : top->rootp->__PVT__vio_top__DOT__core__DOT__video__BRA__0__KET____DOT__capture;
  // beat bit 12 marks a control beat and bit 11 the start of frame
  auto start_beat = [](uint32_t beat) { return (beat & 0x1800) == 0x0800; };
  CaptureProbe probe;
  probe.front_in_frame = capture->front__DOT__in_frame;
  probe.front_write = capture->front__DOT__beat_valid && start_beat(capture->front__DOT__beat);
  probe.front = probe.front_write || (capture->front__DOT__held_valid && capture->front__DOT__held_start);
  probe.pipeline = (capture->pipeline__DOT__beat_taken && start_beat(capture->pipeline__DOT__beat_word))
                   || (capture->pipeline__DOT__item1 == 1 && capture->pipeline__DOT__start1);
  probe.frame_start = capture->frame_start;
  return probe;
}

unsigned Harness::tile_request_valid() const { return CORE_NET(tile_request_valid); }
unsigned Harness::tile_request_ready() const { return CORE_NET(tile_request_ready); }
unsigned Harness::pass_open() const { return CORE_NET(pass_open); }
bool Harness::host_byte_taken() const {
  return CORE_NET(host__DOT__receive_valid) && CORE_NET(host__DOT__receive_ready);
}
uint8_t Harness::host_byte() const { return CORE_NET(host__DOT__receive_data); }

#define BRIDGE_NET(name) CORE_NET(host__DOT__bridge__DOT__##name)

bool Harness::bridge_receive_handover() const { return BRIDGE_NET(receive_valid) && BRIDGE_NET(receive_ready); }
bool Harness::bridge_transmit_handover() const { return BRIDGE_NET(transmit_valid) && BRIDGE_NET(transmit_ready); }
uint8_t Harness::bridge_receive_byte() const { return BRIDGE_NET(receive_data); }
uint8_t Harness::bridge_transmit_byte() const { return BRIDGE_NET(transmit_data); }

void Harness::split_receive_handover(bool head_moved) {
  if (head_moved)
    BRIDGE_NET(skid_head) = (BRIDGE_NET(skid_head) + 1) & 3;
  else
    BRIDGE_NET(skid_count) = (BRIDGE_NET(skid_count) - 1) & 7;
}

void Harness::split_transmit_handover(bool pointer_moved, uint8_t byte) {
  if (pointer_moved)
    BRIDGE_NET(fill_pointer) = (BRIDGE_NET(fill_pointer) + 1) & 3;
  else
    BRIDGE_NET(transmit_buffer)[BRIDGE_NET(fill_pointer) & 1] = byte;
}

bool Harness::imu_ready() const { return CORE_NET(imu__DOT__ready); }
bool Harness::imu_bus_select() const { return CORE_NET(imu__DOT__bus_select); }
bool Harness::imu_bus_ready() const { return CORE_NET(imu__DOT__bus_ready); }

unsigned Harness::frame_reserve_requests() const { return CORE_NET(reserve_valid) & 3; }
unsigned Harness::reply_reserve_requests() const { return CORE_NET(reply_reserve_valid) & 3; }

#define TRACKING_NET(camera, name)                                                          \
  ((camera) ? CORE_NET(tracking__BRA__1__KET____DOT__control__DOT__##name)                 \
            : CORE_NET(tracking__BRA__0__KET____DOT__control__DOT__##name))

bool Harness::publish_pending(int camera) const { return TRACKING_NET(camera, publish_pending); }
bool Harness::publish_overflow(int camera) const { return TRACKING_NET(camera, publish_overflow); }
bool Harness::overflow_clear(int camera) const { return TRACKING_NET(camera, clear_overflow); }
bool Harness::commit_copy_busy(int camera) const { return TRACKING_NET(camera, copy_busy); }

bool Harness::status_clear_offered(int camera) const {
  return ((CORE_NET(bus_select) >> (5 + camera)) & 1) && CORE_NET(bus_write) && (CORE_NET(bus_address) & 0xfff) == 0
         && (CORE_NET(bus_write_data) & 4);
}

void Harness::repeat_publish(int camera) { CORE_NET(publish_valid) |= uint8_t(1u << camera); }

uint32_t Harness::error_set() const { return CORE_NET(control__DOT__error_set); }
uint32_t Harness::error_flags() const { return CORE_NET(control__DOT__error_flags); }

bool Harness::error_flags_written(uint32_t &data) const {
  data = CORE_NET(control__DOT__bus_write_data);
  return CORE_NET(control__DOT__write_access) && (CORE_NET(control__DOT__bus_address) & 0xfff) == 0x00D;
}

bool Harness::macro_reset_active() const { return TOP_NET(macro_reset_active); }
bool Harness::macro_request_valid() const { return TOP_NET(macro_request_valid); }
bool Harness::macro_request_ready() const { return TOP_NET(macro_request_ready); }

double Harness::ppm(Clock clock) const {
  switch (clock) {
  case Clock::usb: return usb_oscillator_.ppm();
  case Clock::pixel0: return pixel_oscillator_[0].ppm();
  case Clock::pixel1: return pixel_oscillator_[1].ppm();
  default: return reference_.ppm();
  }
}

void Harness::step() {
  // next event of each source
  int64_t pll_next = reference_pin_.next_step;
  if (locked_)
    pll_next = std::min({pll_next, core_.next_step, sdram_clock_.next_step, shift_.next_step});
  double pll_time = pll_step_time_ps_ + double(pll_next - pll_step_) * step_ps_;

  double next = pll_time;
  if (usb_.running)
    next = std::min(next, usb_.next_ps);
  for (int camera = 0; camera < 2; camera++)
    if (pixel_[camera].running)
      next = std::min(next, pixel_[camera].next_ps);
  if (!locked_ && relock_ps_ > now_ps_)
    next = std::min(next, relock_ps_);
  if (button_release_ps_ > now_ps_)
    next = std::min(next, button_release_ps_);

  const double epsilon = 1e-3;
  now_ps_ = next;

  // PLL lock and the reset button, between clock edges
  if (!locked_ && now_ps_ >= relock_ps_ - epsilon) {
    locked_ = true;
    PLL_NET(locked) = 1;
    // outputs start on the next whole reference period
    int64_t period = reference_pin_.period_steps;
    int64_t start = ((pll_step_ + period) / period) * period;
    for (PllOutput *output : {&core_, &sdram_clock_, &shift_}) {
      output->next_step = start + output->phase_steps;
      output->level = false;
    }
  }
  if (button_release_ps_ > 0 && now_ps_ >= button_release_ps_ - epsilon) {
    top->reset_button_n = 1;
    button_release_ps_ = 0;
  }

  bool pll_event = std::fabs(pll_time - next) < epsilon;
  bool core_rise = false, sdram_rise = false, shift_rise = false, reference_rise = false;
  bool any_rise = false;
  if (pll_event) {
    pll_step_time_ps_ = pll_time;
    pll_step_ = pll_next;
    auto toggles = [&](PllOutput &output) { return output.next_step == pll_next; };
    if (toggles(reference_pin_)) {
      reference_rise = !reference_pin_.level;
      reference_pin_.advance();
      if (reference_rise) {
        reference_.wander();
        step_ps_ = reference_.period_ps() / double(reference_pin_.period_steps);
      }
    }
    if (locked_) {
      if (toggles(core_)) {
        core_rise = !core_.level;
        core_.advance();
      }
      if (toggles(sdram_clock_)) {
        sdram_rise = !sdram_clock_.level;
        sdram_clock_.advance();
      }
      if (toggles(shift_)) {
        shift_rise = !shift_.level;
        shift_.advance();
      }
    }
    any_rise = core_rise || sdram_rise || shift_rise || reference_rise;
  }
  bool usb_event = usb_.running && std::fabs(usb_.next_ps - next) < epsilon;
  bool usb_rise = usb_event && !usb_.level;
  bool pixel_event[2], pixel_rise[2];
  for (int camera = 0; camera < 2; camera++) {
    pixel_event[camera] = pixel_[camera].running && std::fabs(pixel_[camera].next_ps - next) < epsilon;
    pixel_rise[camera] = pixel_event[camera] && !pixel_[camera].level;
    any_rise = any_rise || pixel_rise[camera];
  }
  any_rise = any_rise || usb_rise;

  // A falling edge is evaluated lazily, together with the next event, but always
  // before the next rising edge of any clock.
  if (any_rise && fall_pending_)
    evaluate();

  // pins sampled by the devices at this edge
  if (sdram_rise)
    sdram_before_edge();
  if (usb_rise)
    usb_before_edge();
  bool sampled_exposure[2], sampled_reset_bar[2], sampled_standby[2];
  for (int camera = 0; camera < 2; camera++) {
    sampled_exposure[camera] = sensor_exposure_[camera];
    sampled_reset_bar[camera] = camera ? top->camera1_reset_bar : top->camera0_reset_bar;
    sampled_standby[camera] = camera ? top->camera1_standby : top->camera0_standby;
  }

  // new levels
  if (pll_event) {
    top->reference_clock = reference_pin_.level;
    PLL_NET(output_op) = core_.level;
    PLL_NET(output_os) = sdram_clock_.level;
    PLL_NET(output_os2) = shift_.level;
  }
  if (usb_event) {
    usb_.level = !usb_.level;
    top->usb_clock = usb_.level;
    usb_.next_ps += usb_oscillator_.period_ps() / 2;
    if (usb_rise) {
      usb_.rising_edges++;
      usb_oscillator_.wander();
    }
  }
  for (int camera = 0; camera < 2; camera++) {
    if (!pixel_event[camera])
      continue;
    pixel_[camera].level = !pixel_[camera].level;
    if (camera)
      top->camera1_pixel_clock = pixel_[camera].level;
    else
      top->camera0_pixel_clock = pixel_[camera].level;
    pixel_[camera].next_ps += pixel_oscillator_[camera].period_ps() / 2;
    if (pixel_rise[camera]) {
      pixel_[camera].rising_edges++;
      pixel_oscillator_[camera].wander();
    }
  }

  if (any_rise)
    evaluate();
  else
    fall_pending_ = true;

  bool core_reset = !core_reset_n();
  if (core_reset && !core_reset_seen_ && on_core_reset)
    on_core_reset();
  core_reset_seen_ = core_reset;

  // devices respond after the edge
  if (sdram_rise)
    sdram_after_edge();
  if (usb_rise)
    usb_after_edge();
  for (int camera = 0; camera < 2; camera++)
    if (pixel_rise[camera]) {
      SensorModel &model = sensor[camera];
      model.rising_edge(sampled_exposure[camera], sampled_reset_bar[camera], sampled_standby[camera]);
      if (!model.frames.empty()) {
        SensorFrame &frame = model.frames.back();
        if (model.frame_valid() && frame.frame_valid_us == 0)
          frame.frame_valid_us = now_us();
        if (frame.first_pixel_edge == model.edges() && frame.first_pixel_us == 0)
          frame.first_pixel_us = now_us();
        if (frame.last_pixel_edge == model.edges() && frame.last_pixel_us == 0)
          frame.last_pixel_us = now_us();
      }
      pixel_after_edge(camera);
      if (on_pixel_edge)
        on_pixel_edge(camera);
    }
  if (core_rise)
    core_rising();
}

void Harness::pixel_after_edge(int camera) {
  const SensorModel &model = sensor[camera];
  if (camera) {
    top->camera1_frame_valid = model.frame_valid();
    top->camera1_line_valid = model.line_valid();
    top->camera1_data = model.data();
  } else {
    top->camera0_frame_valid = model.frame_valid();
    top->camera0_line_valid = model.line_valid();
    top->camera0_data = model.data();
  }
}

void Harness::core_rising() {
  core_cycle_++;

  // EXPOSURE as each sensor sees it, camera 1 a cycle late with the planted skew
  bool exposure[2] = {bool(top->camera0_exposure), bool(top->camera1_exposure)};
  bool seen[2] = {exposure[0], options.exposure_skew ? exposure_delayed_ : exposure[1]};
  exposure_delayed_ = exposure[1];
  for (int camera = 0; camera < 2; camera++) {
    if (seen[camera] && !sensor_exposure_[camera])
      exposure_rises[camera].push_back({core_cycle_, now_ps_});
    sensor_exposure_[camera] = seen[camera];
  }
  if (exposure_rises[0].size() + exposure_rises[1].size() > 0 && (core_cycle_ & 1023) == 0)
    check_exposure_alignment();

  drive_serial_lines();
  watch_usb_reset();
  watch_resets();
  watch_tiles();
  watch_passes();
  if (record_predictions)
    watch_predictions();

  if (record_store_events) {
    for (int camera = 0; camera < 2; camera++) {
      auto event = [&](StoreEventKind kind) {
        store_events.push_back({core_cycle_, now_us(), camera, kind});
      };
      if ((CORE_NET(publish_valid) >> camera) & 1) {
        bool flagged = ((CORE_NET(publish_dropped) | CORE_NET(publish_overrun)) >> camera) & 1;
        event(flagged ? StoreEventKind::flagged_publish : StoreEventKind::publish);
      }
      if ((CORE_NET(hold_grant) >> camera) & 1)
        event(StoreEventKind::grant);
      if ((CORE_NET(hold_release) >> camera) & 1)
        event(StoreEventKind::release);
    }
  }

  // a core reset resets the IMU front end as well
  bool imu_reset = CORE_NET(imu_reset_request) || !core_reset_n();
  if (imu_reset && (imu_resets.empty() || imu_resets.back().end_cycle != 0))
    imu_resets.push_back({core_cycle_, 0, now_ps_});
  else if (!imu_reset && !imu_resets.empty() && imu_resets.back().end_cycle == 0)
    imu_resets.back().end_cycle = core_cycle_;
  // A job reads ring_count when it starts and gives up its prediction if the count drops to
  // zero during its walk, which is state 1 of the frame terms.
  if (!predictor_jobs.empty() && predictor_jobs.back().walk_end == 0
      && core_cycle_ > predictor_jobs.back().cycle + 1 && CORE_NET(predictor__DOT__frame_terms__DOT__job_state) != 1)
    predictor_jobs.back().walk_end = core_cycle_;
  if (CORE_NET(ring_write))
    imu_ring_writes.push_back(core_cycle_);
  if (CORE_NET(predictor__DOT__job_start)) {
    int camera = CORE_NET(predictor__DOT__next_camera) & 1;
    predictor_jobs.push_back({core_cycle_, camera, uint32_t(CORE_NET(gyro_frame_to)[camera]), 0,
                              unsigned(CORE_NET(imu__DOT__ring_count))});
  }

  imu.core_edge(now_ps_, kCorePeriodPs, core_cycle_ + 1, top->imu_serial_clock, top->imu_serial_out,
                top->imu_chip_select_n);
  top->imu_interrupt = imu.interrupt();
  top->imu_serial_in = imu.serial_in();

  if (on_core_edge)
    on_core_edge();
}

void Harness::watch_usb_reset() {
  bool usb_reset = !usb_reset_n();
  if (usb_reset && !usb_reset_seen_ && on_usb_reset)
    on_usb_reset();
  usb_reset_seen_ = usb_reset;
}

void Harness::watch_resets() {
  const bool active[6] = {!core_reset_n(),
                          !sdram_reset_n() || macro_reset_active(),
                          !camera_core_reset_n(0),
                          !camera_core_reset_n(1),
                          !capture_front_reset_n(0),
                          !capture_front_reset_n(1)};
  const ResetKind kinds[6] = {ResetKind::core, ResetKind::sdram, ResetKind::camera_core,
                              ResetKind::camera_core, ResetKind::pixel, ResetKind::pixel};
  const int cameras[6] = {-1, -1, 0, 1, 0, 1};
  for (int index = 0; index < 6; index++) {
    if (active[index] && open_reset_[index] < 0) {
      open_reset_[index] = int(reset_windows.size());
      reset_windows.push_back({kinds[index], cameras[index], now_us(), 1e30});
    } else if (!active[index] && open_reset_[index] >= 0) {
      reset_windows[size_t(open_reset_[index])].end_us = now_us();
      open_reset_[index] = -1;
    }
  }
  if ((active[1] || active[0]) && !plant_unseen_controller_reset) {
    last_controller_reset_cycle_ = core_cycle_;
    controller_reset_seen_ = true;
  }
}

bool Harness::read_reply_waiting(uint16_t &address) const {
  address = uint16_t(CORE_NET(host__DOT__reply_address));
  return CORE_NET(host__DOT__reply_valid) && !CORE_NET(host__DOT__reply_ready);
}

// The store's tile ports, sampled after the edge, so a handshake seen here completes at the
// next edge and the engine context named by the tag still holds its slot then.
void Harness::watch_tiles() {
  const uint8_t request_valid = CORE_NET(tile_request_valid);
  const uint8_t request_ready = CORE_NET(tile_request_ready);
  const uint8_t row_valid = CORE_NET(tile_row_valid);

  // a core reset abandons every read and hold
  if (!core_reset_n()) {
    for (auto &port : open_tiles_)
      for (OpenTile &open : port)
        open.open = false;
    for (auto &camera_holds : holds)
      if (!camera_holds.empty() && camera_holds.back().release_us < 0)
        camera_holds.back().release_us = now_us();
    return;
  }

  for (int camera = 0; camera < 2; camera++) {
    if (!((CORE_NET(publish_valid) >> camera) & 1))
      continue;
    bool flagged = ((CORE_NET(publish_dropped) | CORE_NET(publish_overrun)) >> camera) & 1;
    uint32_t frame = uint32_t(CORE_NET(publish_tag)[size_t(camera)] >> 32) & 0xffff;
    publishes.push_back({camera, frame, flagged, now_us()});
    if (!flagged)
      latest_publish_[camera] = frame;
  }
  // A builder waits while its held slot is live, and writes nothing to the engines then.
  for (int camera = 0; camera < 2; camera++) {
    if ((CORE_NET(hold_grant) >> camera) & 1)
      holds[camera].push_back({now_us(), -1, false, false, 0});
    if (((CORE_NET(hold_release) >> camera) & 1) && !holds[camera].empty())
      holds[camera].back().release_us = now_us();
    if (!((CORE_NET(slot_live) >> camera) & 1) || holds[camera].empty() || holds[camera].back().release_us >= 0)
      continue;
    holds[camera].back().live_cycles++;
    if (CORE_NET(template_write_valid)[size_t(camera)] || CORE_NET(inverse_write_valid)[size_t(camera)]
        || CORE_NET(slot_ready_set)[size_t(camera)] || CORE_NET(slot_ready_clear)[size_t(camera)])
      fail(format("camera %d builder writes slot %u while it is live in the pass", camera,
                  unsigned(CORE_NET(slot_live_query)[size_t(camera)])));
  }

  // The rows of the tile being issued from its next row on were never fetched when a controller
  // reset begins, because the store issues nothing while the macro is in reset.
  bool macro_reset = macro_reset_active();
  if (macro_reset && !macro_reset_seen_ && CORE_NET(store__DOT__sequence_state) != 0) {
    int port = int(CORE_NET(store__DOT__tile_port));
    int tag = int(CORE_NET(store__DOT__tile) & 15);
    if (port < 6 && open_tiles_[port][tag].open)
      open_tiles_[port][tag].unfetched_from = int(CORE_NET(store__DOT__tile_row_index));
  }
  macro_reset_seen_ = macro_reset;

  if (CORE_NET(host__DOT__reply_valid) && CORE_NET(host__DOT__reply_ready))
    read_handovers.push_back({uint16_t(CORE_NET(host__DOT__reply_address)), now_us()});

  for (int port = 0; port < 6; port++) {
    if ((request_valid >> port) & (request_ready >> port) & 1) {
      uint32_t request = CORE_NET(tile_request)[size_t(port)];
      int tag = int(request & 15);
      int camera = int(request >> 31);
      TileRead read;
      read.port = port;
      read.level = int((request >> 28) & 3);
      read.frame = latest_publish_[camera];
      read.accepted_cycle = core_cycle_;
      if (port < 4) {
        uint8_t local = 0;
        switch (port) {
        case 0: local = CORE_NET(engines__BRA__0__KET____DOT__engine_unit__DOT__context_slot)[size_t(tag & 3)]; break;
        case 1: local = CORE_NET(engines__BRA__1__KET____DOT__engine_unit__DOT__context_slot)[size_t(tag & 3)]; break;
        case 2: local = CORE_NET(engines__BRA__2__KET____DOT__engine_unit__DOT__context_slot)[size_t(tag & 3)]; break;
        default: local = CORE_NET(engines__BRA__3__KET____DOT__engine_unit__DOT__context_slot)[size_t(tag & 3)]; break;
        }
        read.slot = (port & 1) * slots_per_engine + local;
      }
      OpenTile &open = open_tiles_[port][tag];
      if (open.open)
        fail(format("tile port %d accepts a read with tag %d while the last one with that tag is unanswered",
                    port, tag));
      open.open = true;
      open.read = read;
      open.unfetched_from = 16;
      tile_reads++;
      if (port < 4)
        engine_pass_[port].reads++;
    }
    if (!((row_valid >> port) & 1))
      continue;
    const auto &row = CORE_NET(tile_row)[size_t(port)];
    uint32_t top_word = row[4];
    bool error = top_word & 1, last = (top_word >> 1) & 1;
    int tag = int((top_word >> 6) & 15);
    OpenTile &open = open_tiles_[port][tag];
    if (!open.open) {
      fail(format("tile port %d delivers a row with tag %d that no read asked for", port, tag));
      continue;
    }
    if (open.read.rows >= open.unfetched_from) {
      if (plant_unfetched_clean)
        error = false;
      unfetched_rows++;
      if (!error)
        fail(format("tile port %d tag %d row %d was not fetched when the controller reset began, but is "
                    "delivered without an error", port, tag, open.read.rows));
    }
    if (error && !open.read.error) {
      open.read.error = true;
      if (!controller_reset_seen_ || last_controller_reset_cycle_ < open.read.accepted_cycle)
        fail(format("tile port %d delivers a row with an error for a read accepted at core cycle %llu, with no "
                    "controller reset since",
                    port, (unsigned long long)open.read.accepted_cycle));
      if (port >= 4 && !holds[port - 4].empty() && holds[port - 4].back().release_us < 0)
        holds[port - 4].back().error = true;
    }
    open.read.rows++;
    if (last) {
      if (open.read.error)
        tile_errors.push_back(open.read);
      open.open = false;
      if (port < 4)
        engine_pass_[port].answered++;
    }
  }
}

// Prediction requests at the engines' ports and the predictor's terms, sampled after the edge
void Harness::watch_predictions() {
  if (!core_reset_n()) {
    for (bool &waiting : prediction_waiting_)
      waiting = false;
    frame_ready_last_ = 0;
    return;
  }
  const unsigned valid = CORE_NET(prediction_request_valid);
  const unsigned answered = CORE_NET(prediction_response_valid);
  for (int engine = 0; engine < 4; engine++) {
    if (((valid >> engine) & 1) && !prediction_waiting_[engine]) {
      prediction_waiting_[engine] = true;
      prediction_start_[engine] = core_cycle_;
    }
    if (((answered >> engine) & 1) && prediction_waiting_[engine]) {
      prediction_waiting_[engine] = false;
      prediction_answers.push_back({engine, prediction_start_[engine], core_cycle_});
    }
  }
  const unsigned ready = CORE_NET(predictor__DOT__frame_ready);
  for (int camera = 0; camera < 2; camera++)
    if (((ready >> camera) & 1) && !((frame_ready_last_ >> camera) & 1))
      terms_ready[camera].push_back(core_cycle_);
  frame_ready_last_ = ready;
}

// Engine pass ports, sampled after the edge like the tile ports. A lane turn is counted in its
// first enabled cycle, and a lane sum in the one enabled cycle it is valid.
void Harness::watch_passes() {
  if (!core_reset_n()) {
    for (EnginePass &pass : engine_pass_)
      pass = EnginePass();
    return;
  }

  const uint8_t start = CORE_NET(pass_start);
  const uint8_t done = CORE_NET(pass_done);
  const uint8_t count_valid = CORE_NET(pass_count_valid);
  const uint8_t enable = CORE_NET(engine_clock_enable);
  const uint8_t record_taken = CORE_NET(record_valid) & CORE_NET(record_ready);
  // trace events as each engine reports them, before its link buffer, by kind
  bool trace[4];
  unsigned trace_kind[4];
  trace[0] = CORE_NET(engines__BRA__0__KET____DOT__engine_unit__DOT__trace_push) && ((enable >> 0) & 1);
  trace[1] = CORE_NET(engines__BRA__1__KET____DOT__engine_unit__DOT__trace_push) && ((enable >> 1) & 1);
  trace[2] = CORE_NET(engines__BRA__2__KET____DOT__engine_unit__DOT__trace_push) && ((enable >> 2) & 1);
  trace[3] = CORE_NET(engines__BRA__3__KET____DOT__engine_unit__DOT__trace_push) && ((enable >> 3) & 1);
  trace_kind[0] = CORE_NET(engines__BRA__0__KET____DOT__engine_unit__DOT__trace_payload)[0] & 3;
  trace_kind[1] = CORE_NET(engines__BRA__1__KET____DOT__engine_unit__DOT__trace_payload)[0] & 3;
  trace_kind[2] = CORE_NET(engines__BRA__2__KET____DOT__engine_unit__DOT__trace_payload)[0] & 3;
  trace_kind[3] = CORE_NET(engines__BRA__3__KET____DOT__engine_unit__DOT__trace_payload)[0] & 3;
  if (CORE_NET(engines__BRA__0__KET____DOT__engine_unit__DOT__trace_dropped) ||
      CORE_NET(engines__BRA__1__KET____DOT__engine_unit__DOT__trace_dropped) ||
      CORE_NET(engines__BRA__2__KET____DOT__engine_unit__DOT__trace_dropped) ||
      CORE_NET(engines__BRA__3__KET____DOT__engine_unit__DOT__trace_dropped))
    fail("an engine dropped a trace event at its link buffer");
  bool turn[4], sum[4];
  turn[0] = CORE_NET(engines__BRA__0__KET____DOT__engine_unit__DOT__phase) == 0
            && CORE_NET(engines__BRA__0__KET____DOT__engine_unit__DOT__turn_valid);
  turn[1] = CORE_NET(engines__BRA__1__KET____DOT__engine_unit__DOT__phase) == 0
            && CORE_NET(engines__BRA__1__KET____DOT__engine_unit__DOT__turn_valid);
  turn[2] = CORE_NET(engines__BRA__2__KET____DOT__engine_unit__DOT__phase) == 0
            && CORE_NET(engines__BRA__2__KET____DOT__engine_unit__DOT__turn_valid);
  turn[3] = CORE_NET(engines__BRA__3__KET____DOT__engine_unit__DOT__phase) == 0
            && CORE_NET(engines__BRA__3__KET____DOT__engine_unit__DOT__turn_valid);
  sum[0] = CORE_NET(engines__BRA__0__KET____DOT__engine_unit__DOT__sum_valid);
  sum[1] = CORE_NET(engines__BRA__1__KET____DOT__engine_unit__DOT__sum_valid);
  sum[2] = CORE_NET(engines__BRA__2__KET____DOT__engine_unit__DOT__sum_valid);
  sum[3] = CORE_NET(engines__BRA__3__KET____DOT__engine_unit__DOT__sum_valid);

  for (int engine = 0; engine < 4; engine++) {
    EnginePass &pass = engine_pass_[engine];
    int camera = engine / 2;
    if ((start >> camera) & 1) {
      pass = EnginePass();
      pass.started = true;
      pass.start_us = now_us();
      pass.frame = latest_publish_[camera];
    }
    if (!pass.started)
      continue;
    if ((count_valid >> engine) & 1)
      pass.live = CORE_NET(pass_count)[size_t(engine)];
    if ((done >> engine) & 1)
      pass.done = true;
    if ((enable >> engine) & 1) {
      pass.turns += turn[engine];
      pass.sums += sum[engine];
    }
    pass.records += (record_taken >> engine) & 1;
    if (trace[engine]) {
      pass.iterations += trace_kind[engine] == 1;
      pass.finishes += trace_kind[engine] == 2;
    }
  }
}

std::vector<std::string> Harness::open_passes() const {
  std::vector<std::string> lines;
  const unsigned open = pass_open();
  for (int camera = 0; camera < 2; camera++) {
    if (!((open >> camera) & 1))
      continue;
    bool running = false;
    for (int engine = 2 * camera; engine < 2 * camera + 2; engine++) {
      const EnginePass &pass = engine_pass_[engine];
      if (!pass.started || pass.done)
        continue;
      running = true;
      std::string waiting;
      int outstanding = 0;
      for (int tag = 0; tag < 16; tag++) {
        const OpenTile &tile = open_tiles_[engine][tag];
        if (!tile.open)
          continue;
        outstanding++;
        waiting += format(" (context %d slot %d level %d, %d rows)", tag & 3, tile.read.slot, tile.read.level,
                          tile.read.rows);
      }
      std::string reads = outstanding ? format("%d outstanding%s", outstanding, waiting.c_str())
                                      : std::string("none outstanding");
      lines.push_back(format("camera %d frame %u pass open for %.1f us: engine %d of %d live slots has %llu tile "
                             "reads answered and %s, %llu lane turns and %llu lane sums, %llu iterations and %llu "
                             "features finished at its trace port, %llu records",
                             camera, pass.frame, now_us() - pass.start_us, engine, pass.live,
                             (unsigned long long)pass.answered, reads.c_str(), (unsigned long long)pass.turns,
                             (unsigned long long)pass.sums, (unsigned long long)pass.iterations,
                             (unsigned long long)pass.finishes, (unsigned long long)pass.records));
    }
    if (!running) {
      const EnginePass &first = engine_pass_[2 * camera];
      lines.push_back(first.started
                          ? format("camera %d frame %u pass open for %.1f us after both engines finished", camera,
                                   first.frame, now_us() - first.start_us)
                          : format("camera %d pass open with no pass start since the last core reset", camera));
    }
  }
  return lines;
}

void Harness::drive_serial_lines() {
  bool fpga_scl_low[2] = {top->camera0_serial_clock__en && !top->camera0_serial_clock__out,
                          top->camera1_serial_clock__en && !top->camera1_serial_clock__out};
  bool fpga_sda_low[2] = {top->camera0_serial_data__en && !top->camera0_serial_data__out,
                          top->camera1_serial_data__en && !top->camera1_serial_data__out};
  for (int camera = 0; camera < 2; camera++) {
    bool scl = !fpga_scl_low[camera] && !i2c[camera].pull_scl();
    bool sda = !fpga_sda_low[camera] && !i2c[camera].pull_sda();
    i2c[camera].update(scl, sda, core_cycle_);
    scl = !fpga_scl_low[camera] && !i2c[camera].pull_scl();
    sda = !fpga_sda_low[camera] && !i2c[camera].pull_sda();
    if (camera) {
      top->camera1_serial_clock = scl;
      top->camera1_serial_data = sda;
    } else {
      top->camera0_serial_clock = scl;
      top->camera0_serial_data = sda;
    }
  }
}

// The model sees the pins from the second edge on, because the first edge after
// lock launches whatever the registers held at configuration. Its cycle numbers
// therefore lag ours by one.
void Harness::sdram_before_edge() {
  uint16_t value;
  if (sdram_edges_ == 0 || !sdram.read_bus(sdram_edges_ - 1, value))
    value = uint16_t(random_());
  top->sdram_data = value;
}

void Harness::sdram_after_edge() {
  SdramPins pins;
  pins.cke = top->sdram_clock_enable;
  pins.cs_n = top->sdram_chip_select_n;
  pins.ras_n = top->sdram_row_strobe_n;
  pins.cas_n = top->sdram_column_strobe_n;
  pins.we_n = top->sdram_write_enable_n;
  pins.bank = top->sdram_bank;
  pins.address = top->sdram_address;
  pins.mask = top->sdram_mask;
  unsigned enable = top->sdram_data__en;
  if (enable != 0 && enable != 0xffff)
    fail("SDRAM DQ output enables differ between bits");
  pins.dq_driven = enable != 0;
  pins.dq = top->sdram_data__out;

  size_t errors = sdram.errors().size();
  if (sdram_edges_ != 0)
    sdram.clock(pins);
  for (size_t index = errors; index < sdram.errors().size(); index++)
    fail("SDRAM model: " + sdram.errors()[index]);
  sdram_edges_++;

  // A controller reset alone must be followed by PRECHARGE ALL and LOAD MODE. The
  // command launched at the edge the reset arrives with was chosen before it.
  bool in_reset = !sdram_reset_n();
  if (in_reset && !sdram_reset_seen_ && core_reset_n()) {
    sdram.expect_reinitialization();
    sdram_resets_++;
  } else if (in_reset && !sdram_reset_seen_ && sdram.counts().refreshes > 0) {
    // A core reset repeats the power-up wait, so the refresh rate count starts again.
    sdram.restart();
  }
  sdram_reset_seen_ = in_reset;
}

void Harness::usb_before_edge() {
  usb_pins_before_.data_out = top->usb_data__out;
  usb_pins_before_.data_drive = top->usb_data__en != 0;
  usb_pins_before_.rd_n = top->usb_read_n;
  usb_pins_before_.wr_n = top->usb_write_n;
  usb_pins_before_.oe_n = top->usb_output_enable_n;
  usb_pins_before_.siwu_n = top->usb_send_immediate_n;
  if (top->usb_data__en != 0 && top->usb_data__en != 0xff)
    fail("bridge D output enables differ between bits");
}

void Harness::usb_after_edge() {
  uint64_t contention = bridge.contention;
  uint64_t undriven = bridge.undriven_write;
  uint64_t without_oe = bridge.read_without_oe;
  uint64_t back_to_back = bridge.write_back_to_back;

  // A byte is driven only in a cycle that saw TXE# low and follows a cycle with WR# high.
  // The core sees at cycle m the TXE# of edge m, and the FT232H samples WR# at edge m+2.
  if (!usb_pins_before_.wr_n && transmit_high_before_[1])
    fail("bridge WR# low at an edge two edges after TXE# was high");
  transmit_high_before_[1] = transmit_high_before_[0];
  transmit_high_before_[0] = bridge.txe_n();

  // TXE# pulses and the writes they refuse
  if (bridge.txe_n()) {
    transmit_high_edges_++;
    if (!usb_pins_before_.wr_n) {
      refused_writes++;
      refused_in_pulse_ = true;
    }
  } else {
    if (transmit_high_edges_ == 1 && refused_in_pulse_)
      single_edge_refusals++;
    transmit_high_edges_ = 0;
    refused_in_pulse_ = false;
  }

  bridge.edge(usb_pins_before_);
  if (bridge.contention != contention)
    fail("bridge D driven by the FPGA while OE# is low");
  if (bridge.undriven_write != undriven)
    fail("bridge WR# low with D not driven");
  if (bridge.read_without_oe != without_oe)
    fail("bridge RD# low with OE# high");
  if (bridge.write_back_to_back != back_to_back)
    fail("bridge WR# low at two edges in a row");

  Ft232hPins after;
  after.data_out = top->usb_data__out;
  after.data_drive = top->usb_data__en != 0;
  after.oe_n = top->usb_output_enable_n;
  top->usb_transmit_empty_n = bridge.txe_n();
  top->usb_receive_full_n = bridge.rxf_n();
  top->usb_data = bridge.data_in(after);

  // The core clock stops while the PLL is out of lock, so a bridge reset is seen here then.
  if (!locked_)
    watch_usb_reset();
  if (on_usb_edge)
    on_usb_edge();
}

void Harness::run_for_us(double microseconds) {
  double end = now_ps_ + microseconds * 1e6;
  while (now_ps_ < end && !context->gotFinish())
    step();
}

bool Harness::run_until(const std::function<bool()> &done, double timeout_us) {
  double end = now_ps_ + timeout_us * 1e6;
  while (!done()) {
    if (now_ps_ >= end)
      return false;
    step();
  }
  return true;
}

void Harness::stop_pixel_clock(int camera) {
  pixel_[camera].running = false;
}

void Harness::start_pixel_clock(int camera, bool abandon_frame) {
  if (pixel_[camera].running)
    return;
  pixel_[camera].running = true;
  pixel_[camera].next_ps = now_ps_ + pixel_oscillator_[camera].period_ps() / 2;
  if (abandon_frame) {
    sensor[camera].abandon_frame();
    pixel_after_edge(camera);
  }
}

void Harness::stop_usb_clock() {
  usb_.running = false;
}

void Harness::start_usb_clock() {
  if (usb_.running)
    return;
  usb_.running = true;
  usb_.next_ps = now_ps_ + usb_oscillator_.period_ps() / 2;
}

void Harness::press_button(double microseconds) {
  top->reset_button_n = 0;
  button_release_ps_ = now_ps_ + microseconds * 1e6;
}

void Harness::drop_lock(double microseconds) {
  locked_ = false;
  relock_ps_ = now_ps_ + microseconds * 1e6;
  core_.level = sdram_clock_.level = shift_.level = false;
  PLL_NET(locked) = 0;
  PLL_NET(output_op) = 0;
  PLL_NET(output_os) = 0;
  PLL_NET(output_os2) = 0;
  evaluate();
}

void Harness::restart_trigger_numbering() {
  check_exposure_alignment();
  for (int camera = 0; camera < 2; camera++) {
    if (sensor[camera].in_frame() || sensor[camera].exposing())
      fail(format("camera %d sensor busy when the trigger count restarts", camera));
    for (SensorFrame &frame : sensor[camera].frames)
      earlier_frames[camera].push_back(frame);
    sensor[camera].frames.clear();
    sensor[camera].triggers_seen = 0;
    exposure_rises[camera].clear();
  }
  exposure_checked_ = 0;
}

void Harness::check_exposure_alignment() {
  size_t common = std::min(exposure_rises[0].size(), exposure_rises[1].size());
  for (size_t index = exposure_checked_; index < common; index++)
    if (exposure_rises[0][index].core_cycle != exposure_rises[1][index].core_cycle) {
      fail("EXPOSURE rise " + std::to_string(index) + " seen by sensor 0 in core cycle "
           + std::to_string(exposure_rises[0][index].core_cycle) + " and by sensor 1 in core cycle "
           + std::to_string(exposure_rises[1][index].core_cycle));
    }
  exposure_checked_ = common;
  // a rise that only one sensor saw shows within one cycle
  if (exposure_rises[0].size() != exposure_rises[1].size()) {
    const auto &longer = exposure_rises[0].size() > exposure_rises[1].size() ? exposure_rises[0]
                                                                              : exposure_rises[1];
    if (core_cycle_ > longer.back().core_cycle + 1)
      fail("EXPOSURE rose for one sensor only");
  }
}

void Harness::finish_checks() {
  check_exposure_alignment();
  for (int camera = 0; camera < 2; camera++)
    for (const std::string &error : i2c[camera].errors)
      fail("I2C slave " + std::to_string(camera) + ": " + error);

  // the front end sets the IMU up after every reset, within the first millisecond
  for (const std::string &error : imu.errors)
    fail(error);
  if (now_us() > 2000 && imu.configurations == 0) {
    std::string missing;
    for (const std::string &error : imu.setup_errors())
      missing += (missing.empty() ? "" : "; ") + error;
    fail("the IMU was never set up: " + missing);
  }
}

void Harness::write_coverage(const std::string &path) {
#if VM_COVERAGE
  context->coveragep()->write(path.c_str());
#else
  (void)path;
#endif
}
