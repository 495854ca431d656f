// Frame-buffer ownership of one camera's two pyramid buffers.
// A frame is written into a free buffer, waits until every write has been issued at the SDRAM
// pins, and is then published to the tracking pass, which frees the previously published buffer.
// Dropped and overrun frames are announced in frame order through the same publish port, and a
// template builder hold keeps the published buffer and postpones the next publish.
module store_frame_control
  import vio_pkg::*;
(
  input  logic         clock,
  input  logic         reset_n,
  input  logic         running,

  // pyramid builder
  input  logic         frame_start,
  input  frame_tag_t   frame_tag,
  input  logic         frame_end,
  input  logic         frame_abort,
  input  logic         segment_valid,
  output logic         segment_ready,
  input  segment_t     segment,

  // issue arbiter
  output logic         write_pending,
  output segment_t     write_segment,
  output logic         write_buffer,
  input  logic         write_taken,
  input  logic         write_issued,
  input  logic         write_issued_buffer,
  input  logic         macro_reset_active,

  // tracking control
  output logic         publish_valid,
  output logic         publish_buffer,
  output frame_tag_t   publish_tag,
  output logic         publish_dropped,
  output logic         publish_overrun,
  input  logic         pass_release,

  // template builder
  input  logic         hold_request,
  input  logic [15:0]  hold_frame,
  output logic         hold_grant,
  output logic         hold_deny,
  output logic         hold_buffer,
  input  logic         hold_release,

  // status and counters
  output logic [5:0]   buffer_status,
  output logic [3:0]   flag_status,
  output logic [15:0]  published_count,
  output logic [15:0]  dropped_count,
  output logic [15:0]  overrun_count,
  output logic [15:0]  replaced_count
);

  typedef enum logic [2:0] {
    BUFFER_FREE,
    BUFFER_WRITING,
    BUFFER_FLUSHING,
    BUFFER_DRAINING,
    BUFFER_COMPLETE,
    BUFFER_PUBLISHED
  } buffer_state_e;

  localparam int OUTSTANDING_BITS = 6;

  typedef logic [OUTSTANDING_BITS-1:0] outstanding_t;

  // Registered state
  buffer_state_e state [2];
  frame_tag_t    tag [2];
  outstanding_t  outstanding [2];
  logic          writing;
  logic          writing_buffer;
  logic          damaged;
  logic          pass_busy;
  logic          hold_active;
  logic          hold_answered;
  logic          flagged_pending;
  logic          flagged_after;
  frame_tag_t    flagged_tag;
  logic          flagged_overrun;
  logic          segment_held;
  logic          segment_buffer;
  segment_t      segment_data;

  // Next state
  buffer_state_e state_next [2];
  frame_tag_t    tag_next [2];
  outstanding_t  outstanding_next [2];
  logic          older_waits;
  logic          older_waits_next;
  logic          complete_exists;
  logic          start_taken;
  logic          start_buffer;
  logic          bad_end;
  logic          flush_lost;
  logic          flush_lost_buffer;
  logic          overrun_now;
  logic          publish_flagged;
  logic          publish_complete;
  logic          publish_from;
  logic          segment_load;
  logic          segment_clear;
  logic          answer_now;
  logic          grant_now;
  logic          grant_buffer;
  logic          flagged_pending_next;
  logic          flagged_after_next;
  frame_tag_t    flagged_tag_next;
  logic          flagged_overrun_next;
  logic [2:0]    flag_events;

  assign segment_ready = running && !segment_held;
  assign write_pending = segment_held;
  assign write_segment = segment_data;
  assign write_buffer  = segment_buffer;

  // Decisions from the registered state
  always_comb begin
    older_waits     = 1'b0;
    complete_exists = 1'b0;
    for (int b = 0; b < 2; b++) begin
      older_waits     = older_waits || state[b] == BUFFER_FLUSHING || state[b] == BUFFER_COMPLETE;
      complete_exists = complete_exists || state[b] == BUFFER_COMPLETE;
    end

    // The other buffer must be free or published, so at most one frame waits to be published.
    start_taken  = frame_start && !older_waits && (state[0] == BUFFER_FREE || state[1] == BUFFER_FREE);
    start_buffer = state[0] != BUFFER_FREE;
    bad_end      = writing && (frame_abort || frame_start || (frame_end && (damaged || macro_reset_active)));
    overrun_now  = frame_start && !start_taken;

    flush_lost        = 1'b0;
    flush_lost_buffer = 1'b0;
    for (int b = 0; b < 2; b++)
      if (macro_reset_active && state[b] == BUFFER_FLUSHING) begin
        flush_lost        = 1'b1;
        flush_lost_buffer = 1'(b);
      end

    publish_flagged  = !pass_busy && !hold_active && flagged_pending && !(flagged_after && older_waits);
    publish_complete = !pass_busy && !hold_active && !publish_flagged && complete_exists;
    publish_from     = state[1] == BUFFER_COMPLETE;

    // a hold is answered once, and never in the cycle of a publish
    answer_now   = hold_request && !hold_answered && !publish_complete;
    grant_now    = 1'b0;
    grant_buffer = 1'b0;
    for (int b = 0; b < 2; b++)
      if (answer_now && !hold_active && state[b] == BUFFER_PUBLISHED && tag[b].number == hold_frame) begin
        grant_now    = 1'b1;
        grant_buffer = 1'(b);
      end

    segment_clear = write_taken || (segment_held && (macro_reset_active ||
                                                     (bad_end && segment_buffer == writing_buffer)));
    segment_load  = segment_valid && segment_ready && writing && !damaged && !macro_reset_active &&
                    !frame_start && !frame_end && !frame_abort;
  end

  // Buffer table
  always_comb
    for (int b = 0; b < 2; b++) begin
      state_next[b] = state[b];
      tag_next[b]   = tag[b];
      case (state[b])
        BUFFER_FREE:
          if (start_taken && start_buffer == 1'(b)) begin
            state_next[b] = BUFFER_WRITING;
            tag_next[b]   = frame_tag;
          end
        BUFFER_WRITING:
          if (bad_end)
            state_next[b] = BUFFER_DRAINING;
          else if (frame_end)
            state_next[b] = BUFFER_FLUSHING;
        BUFFER_FLUSHING:
          if (macro_reset_active)
            state_next[b] = BUFFER_FREE;
          else if (outstanding[b] == 0 && !(segment_held && segment_buffer == 1'(b)))
            state_next[b] = BUFFER_COMPLETE;
        BUFFER_DRAINING:
          if (macro_reset_active || outstanding[b] == 0)
            state_next[b] = BUFFER_FREE;
        BUFFER_COMPLETE:
          if (publish_complete)
            state_next[b] = BUFFER_PUBLISHED;
        BUFFER_PUBLISHED:
          if (publish_complete)
            state_next[b] = BUFFER_FREE;
        default:
          state_next[b] = BUFFER_FREE;
      endcase

      if (macro_reset_active)
        outstanding_next[b] = '0;
      else
        outstanding_next[b] = outstanding[b]
                              + OUTSTANDING_BITS'(write_taken && segment_buffer == 1'(b))
                              - OUTSTANDING_BITS'(write_issued && write_issued_buffer == 1'(b) &&
                                                  outstanding[b] != 0);
    end

  // Flagged announcement: one waits at a time and the newest frame wins, so announcements stay
  // in frame order. A frame lost in its flush is older than a flagged frame that waits behind it.
  always_comb begin
    older_waits_next = 1'b0;
    for (int b = 0; b < 2; b++)
      older_waits_next = older_waits_next || state_next[b] == BUFFER_FLUSHING ||
                         state_next[b] == BUFFER_COMPLETE;

    flagged_pending_next = flagged_pending && !publish_flagged;
    flagged_after_next   = flagged_after && !publish_complete;
    flagged_tag_next     = flagged_tag;
    flagged_overrun_next = flagged_overrun;

    if (flush_lost) begin
      if (flagged_pending && flagged_after) begin
        flagged_after_next = 1'b0;
      end else begin
        flagged_pending_next = 1'b1;
        flagged_after_next   = 1'b0;
        flagged_tag_next     = tag[flush_lost_buffer];
        flagged_overrun_next = 1'b0;
      end
    end

    if (bad_end) begin
      flagged_pending_next = 1'b1;
      flagged_after_next   = older_waits_next;
      flagged_tag_next     = tag[writing_buffer];
      flagged_overrun_next = 1'b0;
    end

    if (overrun_now) begin
      flagged_pending_next = 1'b1;
      flagged_after_next   = older_waits_next;
      flagged_tag_next     = frame_tag;
      flagged_overrun_next = 1'b1;
    end

    flag_events = 3'(flush_lost) + 3'(bad_end) + 3'(overrun_now) + 3'(flagged_pending && !publish_flagged);
  end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      for (int b = 0; b < 2; b++) begin
        state[b]       <= BUFFER_FREE;
        tag[b]         <= '0;
        outstanding[b] <= '0;
      end
      writing         <= 1'b0;
      writing_buffer  <= 1'b0;
      damaged         <= 1'b0;
      pass_busy       <= 1'b0;
      hold_active     <= 1'b0;
      hold_answered   <= 1'b0;
      flagged_pending <= 1'b0;
      flagged_after   <= 1'b0;
      flagged_tag     <= '0;
      flagged_overrun <= 1'b0;
      segment_held    <= 1'b0;
      segment_buffer  <= 1'b0;
      publish_valid   <= 1'b0;
      publish_buffer  <= 1'b0;
      publish_tag     <= '0;
      publish_dropped <= 1'b0;
      publish_overrun <= 1'b0;
      hold_grant      <= 1'b0;
      hold_deny       <= 1'b0;
      hold_buffer     <= 1'b0;
      published_count <= '0;
      dropped_count   <= '0;
      overrun_count   <= '0;
      replaced_count  <= '0;
    end else begin
      state           <= state_next;
      tag             <= tag_next;
      outstanding     <= outstanding_next;
      flagged_pending <= flagged_pending_next;
      flagged_after   <= flagged_after_next;
      flagged_tag     <= flagged_tag_next;
      flagged_overrun <= flagged_overrun_next;

      // Writer
      if (start_taken) begin
        writing        <= 1'b1;
        writing_buffer <= start_buffer;
        damaged        <= macro_reset_active;
      end else if (frame_start || frame_end || frame_abort) begin
        writing <= 1'b0;
      end else if (macro_reset_active) begin
        damaged <= 1'b1;
      end

      if (segment_load) begin
        segment_held   <= 1'b1;
        segment_buffer <= writing_buffer;
      end else if (segment_clear) begin
        segment_held <= 1'b0;
      end

      // Readers
      if (publish_flagged || publish_complete)
        pass_busy <= 1'b1;
      else if (pass_release)
        pass_busy <= 1'b0;

      if (grant_now)
        hold_active <= 1'b1;
      else if (hold_release)
        hold_active <= 1'b0;

      // hold_request stays high until answered
      hold_answered <= answer_now;
      hold_grant    <= grant_now;
      hold_deny     <= answer_now && !grant_now;
      if (grant_now)
        hold_buffer <= grant_buffer;

      publish_valid <= publish_flagged || publish_complete;
      if (publish_flagged) begin
        publish_tag     <= flagged_tag;
        publish_dropped <= !flagged_overrun;
        publish_overrun <= flagged_overrun;
      end else if (publish_complete) begin
        publish_buffer  <= publish_from;
        publish_tag     <= tag[publish_from];
        publish_dropped <= 1'b0;
        publish_overrun <= 1'b0;
      end

      published_count <= published_count + 16'(publish_complete);
      dropped_count   <= dropped_count + 16'(bad_end) + 16'(flush_lost);
      overrun_count   <= overrun_count + 16'(overrun_now);
      replaced_count  <= replaced_count + 16'(flag_events > 3'd1);
    end

  always_ff @(posedge clock)
    if (segment_load)
      segment_data <= segment;

  assign buffer_status = {state[1], state[0]};
  assign flag_status   = {flagged_pending, hold_active, pass_busy, writing};

endmodule
