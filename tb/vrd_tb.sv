// ============================================================================
//  vrd_tb.sv    Self-checking top-level testbench of vrd
// ============================================================================

`timescale 1ns/1ps

module vrd_tb;

  import vrd_model_pkg::*;
  import vrd_tb_pkg::*;

  // ==========================================================================
  //  Ports and design
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        bitmap_valid;
  logic        bitmap_ready;
  logic [63:0] bitmap_data;
  logic        bitmap_last;
  logic        desc_valid;
  logic        desc_ready;
  logic [47:0] desc_data;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic        ring_in_ready;
  logic [47:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_ready;
  logic [47:0] ring_out_data;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  vrd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .bitmap_valid   (bitmap_valid),
    .bitmap_ready   (bitmap_ready),
    .bitmap_data    (bitmap_data),
    .bitmap_last    (bitmap_last),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  //  Run settings
  // ==========================================================================

  localparam int    RESPONSE_SLOTS   = 4096;
  localparam int    HANDOVER_WAIT    = 50;
  localparam int    CLASSIFY_LIMIT   = 2200;
  localparam int    DESCRIPTOR_LIMIT = 16000;
  localparam real   RING_PERIOD_NS   = 8.0;
  // Ring edges never meet core edges at 0.952 ns: every edge spacing is a
  // multiple of 8 ps, and the first edges lie 2,825 ps apart.
  localparam real   RING_OFFSET_NS   = 3.301;

  real       period_ns;
  string     test_name;
  int        seed;
  int        errors;
  real       watchdog_ns;
  bit        verbose;

  vrd_model  model;
  vrd_random core_random;
  vrd_random ring_random;
  vrd_random scene_random;

  // ==========================================================================
  //  Clocks
  // ==========================================================================

  initial begin
    period_ns = 0.952;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  //  Checking tasks
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s (test %s, seed %0d, %0t)", message, test_name, seed, $time);
    $error("%s", message);
    if (errors >= 20) $finish;
  endfunction

  function automatic string hex48(bit [47:0] value);
    return $sformatf("%012h", value);
  endfunction

  // ==========================================================================
  //  Core-domain agent state
  // ==========================================================================

  typedef struct {
    bit [47:0] data;
    bit [47:0] mask;
    int        frame;
  } vrd_expect_t;

  vrd_frame_item pending_frames[$];
  vrd_frame_item current_frame;
  bit            have_frame;
  vrd_expect_t   desc_expected[$];

  int  cycle;
  int  beat_index;
  int  gap_left;
  bit  offering;
  bit  frame_open;
  bit  last_taken;
  bit  desc_pending;
  bit  [47:0] desc_pending_data;
  bit  [47:0] desc_held_data;
  int  first_beat_cycle;
  int  frames_started;
  int  frames_done;
  int  frames_dropped;
  int  max_classify;
  int  max_descriptor;
  int  last_classify;
  int  last_descriptor;
  int  rects_seen;
  bit  [47:0] rect_log[$];
  int  desc_ready_permille;
  int  desc_hold_until;
  int  beats_accepted;
  int  stop_after_beats;
  bit  beat_stop_hit;

  // Descriptor lists as seen at the port
  bit  [47:0] header_log[$];
  bit  [47:0] end_log[$];
  int  list_rect_log[$];
  real end_time_log[$];
  int  start_gap_log[$];
  int  list_rects;
  int  last_end_cycle;

  // Lists that must run one geometry, checked as they pass and ahead of the
  // model, so that a run that stops at its first error names the rule. The
  // first rule_skip lists are let through.
  int    rule_skip;
  int    rule_lists;
  int    rule_cols;
  int    rule_rows;
  bit    rule_no_rects;
  string rule_what;

  // A handover that may serve either of two frames: the next frame's
  // configuration is read from its header, the old one or choice_config
  bit            choice_armed;
  bit            choice_waiting;
  vrd_frame_item choice_item;
  int            choice_frame;
  vrd_config_t   choice_config;

  bit  core_sync1;
  bit  core_sync2;
  bit  core_armed;
  bit  core_was_in_reset;
  int  core_resets;

  // Status as the ring side will show it, once settled
  bit  status_known;
  bit  status_frame_known;
  bit  status_error;

  // The model's ERROR_SEEN holds unless a read may have met the landing of
  // a new error, which leaves the flag open until the next read clears it
  bit  error_seen_known;

  // ==========================================================================
  //  Ring agent state
  // ==========================================================================

  typedef struct {
    bit [47:0] message;
    int        id;
  } vrd_ring_post_t;

  typedef struct {
    bit [47:0] data;
    bit [47:0] mask;
    int        id;
  } vrd_ring_expect_t;

  vrd_ring_post_t   ring_posts[$];
  vrd_ring_expect_t ring_expected[$];
  bit [47:0]        ring_response [RESPONSE_SLOTS];
  bit               ring_seen [RESPONSE_SLOTS];

  int  ring_next_id;
  int  ring_gap_permille;
  int  ring_out_permille;
  bit  ring_offering;
  int  ring_current_id;
  bit  ring_out_pending;
  bit  [47:0] ring_out_pending_data;
  bit  [47:0] ring_sent_last;
  bit  [47:0] ring_sent_before;
  real ring_return_ns [RESPONSE_SLOTS];
  int  ring_accepted;
  int  ring_returned;
  int  ring_held;
  int  ring_cycle;
  int  ring_accept_cycle [RESPONSE_SLOTS];
  int  ring_reset_end_cycle;

  bit  ring_sync1;
  bit  ring_sync2;
  bit  ring_armed;
  bit  ring_was_in_reset;
  int  ring_resets;

  initial begin
    errors              = 0;
    cycle               = 0;
    current_frame       = null;
    have_frame          = 1'b0;
    beat_index          = 0;
    gap_left            = 0;
    offering            = 1'b0;
    frame_open          = 1'b0;
    last_taken          = 1'b0;
    desc_pending        = 1'b0;
    desc_pending_data   = '0;
    desc_held_data      = '0;
    first_beat_cycle    = 0;
    frames_started      = 0;
    frames_done         = 0;
    frames_dropped      = 0;
    max_classify        = 0;
    max_descriptor      = 0;
    last_classify       = 0;
    last_descriptor     = 0;
    rects_seen          = 0;
    desc_ready_permille = 1000;
    desc_hold_until     = 0;
    beats_accepted      = 0;
    stop_after_beats    = -1;
    beat_stop_hit       = 1'b0;
    list_rects          = 0;
    last_end_cycle      = 0;
    choice_armed        = 1'b0;
    choice_waiting      = 1'b0;
    choice_item         = null;
    choice_frame        = 0;
    rule_skip           = 0;
    rule_lists          = 0;
    rule_cols           = 0;
    rule_rows           = 0;
    rule_no_rects       = 1'b0;
    rule_what           = "";
    core_sync1          = 1'b1;
    core_sync2          = 1'b1;
    core_armed          = 1'b0;
    core_was_in_reset   = 1'b0;
    core_resets         = 0;
    status_known        = 1'b0;
    status_frame_known  = 1'b0;
    status_error        = 1'b0;
    error_seen_known    = 1'b1;
    ring_next_id        = 0;
    ring_gap_permille   = 0;
    ring_out_permille   = 1000;
    ring_offering       = 1'b0;
    ring_current_id     = 0;
    ring_out_pending    = 1'b0;
    ring_out_pending_data = '0;
    ring_sent_last      = '0;
    ring_sent_before    = '0;
    ring_accepted       = 0;
    ring_returned       = 0;
    ring_held           = 0;
    ring_cycle          = 0;
    ring_reset_end_cycle = 0;
    ring_sync1          = 1'b1;
    ring_sync2          = 1'b1;
    ring_armed          = 1'b0;
    ring_was_in_reset   = 1'b0;
    ring_resets         = 0;
    for (int i = 0; i < RESPONSE_SLOTS; i++) begin
      ring_response[i]     = '0;
      ring_seen[i]         = 1'b0;
      ring_accept_cycle[i] = 0;
      ring_return_ns[i]    = 0.0;
    end

    rst_n          = 1'b0;
    ring_rst_n     = 1'b0;
    bitmap_valid   = 1'b0;
    bitmap_data    = '0;
    bitmap_last    = 1'b0;
    desc_ready     = 1'b0;
    ring_in_valid  = 1'b0;
    ring_in_data   = '0;
    ring_out_ready = 1'b0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
  end

  // ==========================================================================
  //  Expected descriptors of one frame
  // ==========================================================================

  function automatic void expect_frame(vrd_frame_result result, int frame);
    vrd_expect_t entry;
    foreach (result.descriptors[i]) begin
      entry.data  = result.descriptors[i];
      entry.mask  = '1;
      entry.frame = frame;
      // The dropped-run figure of an error frame is left open
      if (result.error && result.descriptors[i][47:46] == DESC_END) entry.mask[15:8] = 8'd0;
      desc_expected.push_back(entry);
    end
  endfunction

  function automatic string describe_descriptor(bit [47:0] value);
    case (value[47:46])
      DESC_HEADER: return $sformatf("header frame %0d error %0b restart %0b %0dx%0d",
                                    value[31:16], value[45], value[44], value[6:0], value[14:8]);
      DESC_RECT:   return $sformatf("rect x %0d..%0d y %0d..%0d cur %0d", value[6:0],
                                    value[22:16], value[14:8], value[30:24], value[45:32]);
      DESC_END:    return $sformatf("end frame %0d error %0b dropped %0d count %0d",
                                    value[31:16], value[45], value[15:8], value[5:0]);
      default:     return "bad kind";
    endcase
  endfunction

  // The frame after this one runs choice_config in either case
  function automatic void resolve_choice(bit [47:0] header);
    vrd_frame_result result;
    if (int'(header[6:0]) == choice_config.cols && int'(header[14:8]) == choice_config.rows) begin
      model.take_config(choice_config);
    end
    result = model.process_frame(choice_item.beats);
    expect_frame(result, choice_frame);
    model.take_config(choice_config);
    status_error   = result.error;
    choice_waiting = 1'b0;
  endfunction

  function automatic bit next_descriptor(bit [47:0] value);
    if (desc_expected.size() == 0) return 1'b0;
    return ((value ^ desc_expected[0].data) & desc_expected[0].mask) == 48'd0;
  endfunction

  // ==========================================================================
  //  Core domain: bitmap driver, descriptor sink and port rules
  // ==========================================================================

  always @(posedge clk) begin : core_domain
    bit              in_reset;
    bit              first_after;
    vrd_frame_result result;
    vrd_expect_t     head;

    cycle       = cycle + 1;
    in_reset    = !core_sync2;
    first_after = core_was_in_reset && !in_reset;

    // The outputs are low from the first edge that samples the synchronized
    // reset to the edge at which it ends. The register behind desc_data clears
    // one edge later, so the first edge may still show a dropped descriptor.
    if (in_reset && (core_was_in_reset || core_armed)) begin
      if (bitmap_ready !== 1'b0) fail("bitmap_ready not low during core reset");
      if (desc_valid !== 1'b0) fail("desc_valid not low during core reset");
      if (core_was_in_reset) begin
        if (desc_data !== 48'd0) fail($sformatf("desc_data %s during core reset", hex48(desc_data)));
      end else if (desc_data !== desc_held_data && !next_descriptor(desc_data)) begin
        fail($sformatf("desc_data %s as the core reset starts, neither the last descriptor %s nor the next",
                       hex48(desc_data), hex48(desc_held_data)));
      end
    end else if (core_armed) begin
      if ($isunknown(bitmap_ready)) fail("bitmap_ready unknown");
      if ($isunknown(desc_valid)) fail("desc_valid unknown");
      if (desc_valid === 1'b1 && $isunknown(desc_data)) fail("desc_data unknown while valid");
      if (desc_valid === 1'b0 && desc_data !== desc_held_data) begin
        fail($sformatf("desc_data %s while desc_valid is low, last descriptor %s", hex48(desc_data),
                       hex48(desc_held_data)));
      end

      if (first_after) begin
        if (bitmap_ready !== 1'b0) fail("bitmap_ready high in the first cycle after a core reset");
        if (desc_valid !== 1'b0) fail("desc_valid high in the first cycle after a core reset");
      end

      if (last_taken && bitmap_ready === 1'b1) begin
        fail("bitmap_ready high between the last beat and the end-of-list transfer");
      end

      if (desc_pending && !in_reset && (desc_valid !== 1'b1 || desc_data !== desc_pending_data)) begin
        fail($sformatf("descriptor withdrawn or changed before transfer: %s -> valid %b data %s",
                       hex48(desc_pending_data), desc_valid, hex48(desc_data)));
      end

      // Bitmap beat
      if (bitmap_valid === 1'b1 && bitmap_ready === 1'b1) begin
        beats_accepted++;
        if (!have_frame || !offering) begin
          fail("beat accepted while none was offered");
        end else begin
          if (beat_index == 0) begin
            if (choice_armed) begin
              choice_item    = current_frame;
              choice_frame   = frames_started;
              choice_armed   = 1'b0;
              choice_waiting = 1'b1;
            end else begin
              result = model.process_frame(current_frame.beats);
              expect_frame(result, frames_started);
              status_error = result.error;
              if (verbose) begin
                $display("%0t frame %0d starts, %0d beats, %0dx%0d, %0d descriptors", $time,
                         result.frame_number, current_frame.beats.size(), result.cols, result.rows,
                         result.descriptors.size());
              end
            end
            start_gap_log.push_back(cycle - last_end_cycle);
            first_beat_cycle = cycle;
            frame_open       = 1'b1;
            status_known     = 1'b0;
            frames_started++;
          end
          if (bitmap_last === 1'b1) last_taken = 1'b1;
          beat_index++;
          offering = 1'b0;
          if (beat_index == current_frame.beats.size()) begin
            have_frame = 1'b0;
            beat_index = 0;
          end else if (current_frame.gap_permille > 0 &&
                       core_random.chance(current_frame.gap_permille)) begin
            gap_left = core_random.range(1, current_frame.gap_max);
          end
        end
        if (stop_after_beats > 0 && beats_accepted == stop_after_beats) beat_stop_hit = 1'b1;
      end

      // Descriptor
      if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
        case (desc_data[47:46])
          DESC_HEADER: begin
            header_log.push_back(desc_data);
            list_rects = 0;
            if (rule_skip == 0 && rule_lists > 0 &&
                (int'(desc_data[6:0]) != rule_cols || int'(desc_data[14:8]) != rule_rows ||
                 desc_data[45] !== 1'b0)) begin
              fail($sformatf("%s: frame %0d ran %0dx%0d error %0b, expected %0dx%0d", rule_what,
                             desc_data[31:16], desc_data[6:0], desc_data[14:8], desc_data[45],
                             rule_cols, rule_rows));
            end
          end
          DESC_RECT: begin
            list_rects++;
            if (rule_skip == 0 && rule_lists > 0 && rule_no_rects && list_rects == 1) begin
              fail($sformatf("%s: frame %0d sent a rectangle", rule_what, header_log[$][31:16]));
            end
          end
          DESC_END: begin
            end_log.push_back(desc_data);
            list_rect_log.push_back(list_rects);
            end_time_log.push_back($realtime);
            last_end_cycle = cycle;
            if (rule_skip > 0) begin
              rule_skip--;
            end else if (rule_lists > 0) begin
              if (desc_data[45] !== 1'b0) begin
                fail($sformatf("%s: frame %0d ended in error", rule_what, desc_data[31:16]));
              end
              rule_lists--;
            end
          end
          default: ;
        endcase
        if (choice_waiting && desc_expected.size() == 0 && desc_data[47:46] == DESC_HEADER) begin
          resolve_choice(desc_data);
        end
        if (desc_expected.size() == 0) begin
          fail($sformatf("unexpected descriptor %s (%s)", hex48(desc_data),
                         describe_descriptor(desc_data)));
        end else begin
          head           = desc_expected.pop_front();
          desc_held_data = desc_data;
          if (verbose) $display("%0t descriptor %s", $time, describe_descriptor(desc_data));
          if (((desc_data ^ head.data) & head.mask) != 48'd0) begin
            fail($sformatf("descriptor mismatch in frame %0d: got %s (%s), expected %s (%s)",
                           head.frame, hex48(desc_data), describe_descriptor(desc_data),
                           hex48(head.data), describe_descriptor(head.data)));
          end
          case (head.data[47:46])
            DESC_HEADER: begin
              last_classify = cycle - first_beat_cycle;
              if (last_classify > max_classify) max_classify = last_classify;
            end
            DESC_RECT: begin
              rects_seen++;
              rect_log.push_back(desc_data);
            end
            DESC_END: begin
              last_descriptor = cycle - first_beat_cycle;
              if (last_descriptor > max_descriptor) max_descriptor = last_descriptor;
              frames_done++;
              frame_open = 1'b0;
              last_taken = 1'b0;
            end
            default: ;
          endcase
        end
      end

      desc_pending      = desc_valid === 1'b1 && desc_ready !== 1'b1;
      desc_pending_data = desc_data;
    end

    // Reset entry drops the frame in flight and the queued descriptors
    if (in_reset && !core_was_in_reset) begin
      if (core_armed) core_resets++;
      core_armed = 1'b1;
      // The status of an ended frame in error may have landed already
      if (model.core_error_unsent) error_seen_known = 1'b0;
      model.reset_core(1'b0);
      if (frame_open) frames_dropped++;
      desc_expected.delete();
      desc_held_data     = '0;
      frame_open         = 1'b0;
      last_taken         = 1'b0;
      desc_pending       = 1'b0;
      status_known       = 1'b0;
      status_frame_known = 1'b0;
      stop_after_beats   = -1;
      beat_stop_hit      = 1'b0;
      choice_armed       = 1'b0;
      choice_waiting     = 1'b0;
      rule_skip          = 0;
      rule_lists         = 0;
      if (have_frame && beat_index > 0) begin
        have_frame = 1'b0;
        beat_index = 0;
        offering   = 1'b0;
      end
    end

    core_was_in_reset = in_reset;
    core_sync2        = core_sync1;
    core_sync1        = rst_n;

    // Next beat
    if (!have_frame && pending_frames.size() > 0) begin
      current_frame = pending_frames.pop_front();
      have_frame    = 1'b1;
      beat_index    = 0;
      offering      = 1'b0;
    end
    if (!offering && have_frame && !beat_stop_hit) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        offering = 1'b1;
      end
    end
    if (offering) begin
      bitmap_valid <= 1'b1;
      bitmap_data  <= current_frame.beats[beat_index];
      bitmap_last  <= beat_index == current_frame.beats.size() - 1;
    end else begin
      bitmap_valid <= 1'b0;
      bitmap_last  <= 1'b0;
    end

    // Descriptor back-pressure
    if (cycle < desc_hold_until) desc_ready <= 1'b0;
    else if (desc_ready_permille >= 1000) desc_ready <= 1'b1;
    else desc_ready <= core_random.chance(desc_ready_permille);
  end

  // ==========================================================================
  //  Ring domain: message driver and checker
  // ==========================================================================

  function automatic bit [47:0] response_mask(bit [47:0] message);
    bit [47:0] mask;
    mask = '1;
    if (message[45:40] != 6'(RING_NODE) || message[47] == 1'b1) return mask;
    if (message[39:32] == ADDR_STATUS) begin
      if (!status_known || !status_frame_known) mask[31:0] = 32'd0;
      else if (status_error) mask[31:24] = 8'd0;
      mask[STATUS_ERROR_SEEN] = error_seen_known && !model.core_error_unsent;
    end
    if (message[39:32] == ADDR_STATUS_GEOM) begin
      if (!status_known) mask[31:0] = 32'd0;
      else if (!status_frame_known) mask[31:0] = 32'h0000_7f7f;
    end
    return mask;
  endfunction

  function automatic bit status_read(bit [47:0] message);
    return message[47:46] == KIND_READ && message[45:40] == 6'(RING_NODE) &&
           message[39:32] == ADDR_STATUS;
  endfunction

  // Rests in test mode, where the ring domain runs on clk
  always @(posedge ring_clk) if (test_mode !== 1'b1) begin : ring_domain
    bit               in_reset;
    bit               first_after;
    vrd_ring_post_t   post;
    vrd_ring_expect_t entry;
    vrd_ring_expect_t head;

    ring_cycle  = ring_cycle + 1;
    in_reset    = !ring_sync2;
    first_after = ring_was_in_reset && !in_reset;
    if (first_after) ring_reset_end_cycle = ring_cycle;

    // As in the core domain, the outputs are low from the first edge of the
    // reset, and both places are cleared one edge later
    if (in_reset && (ring_was_in_reset || ring_armed)) begin
      if (ring_in_ready !== 1'b0) fail("ring_in_ready not low during ring reset");
      if (ring_out_valid !== 1'b0) fail("ring_out_valid not low during ring reset");
      if (ring_was_in_reset) begin
        if (ring_out_data !== 48'd0) begin
          fail($sformatf("ring_out_data %s during ring reset", hex48(ring_out_data)));
        end
      end else if (ring_held > 0) begin
        if (((ring_out_data ^ ring_expected[0].data) & ring_expected[0].mask) != 48'd0) begin
          fail($sformatf("ring_out_data %s as the ring reset starts, expected the held message %s",
                         hex48(ring_out_data), hex48(ring_expected[0].data)));
        end
      end else if (ring_out_data !== ring_sent_before) begin
        fail($sformatf("ring_out_data %s as the ring reset starts, expected %s", hex48(ring_out_data),
                       hex48(ring_sent_before)));
      end
    end else if (ring_armed) begin
      if ($isunknown(ring_in_ready)) fail("ring_in_ready unknown");
      if ($isunknown(ring_out_valid)) fail("ring_out_valid unknown");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) fail("ring_out_data unknown while valid");

      // An empty node shows the place that sends next, which still holds the
      // message sent two transfers back
      if (ring_out_valid === 1'b0 && ring_out_data !== ring_sent_before) begin
        fail($sformatf("ring_out_data %s while ring_out_valid is low, expected %s", hex48(ring_out_data),
                       hex48(ring_sent_before)));
      end

      if (first_after && ring_in_ready !== 1'b1) fail("ring_in_ready low in the first cycle after a ring reset");
      if (ring_held < 2 && !in_reset && ring_in_ready !== 1'b1) begin
        fail($sformatf("ring_in_ready low with %0d messages held", ring_held));
      end

      if (verbose && (ring_out_valid === 1'b1 || ring_in_valid === 1'b1)) begin
        $display("%0t ring in %b/%b %s out %b/%b %s", $time, ring_in_valid, ring_in_ready,
                 hex48(ring_in_data), ring_out_valid, ring_out_ready, hex48(ring_out_data));
      end

      if (ring_out_pending && !in_reset &&
          (ring_out_valid !== 1'b1 || ring_out_data !== ring_out_pending_data)) begin
        fail($sformatf("ring message withdrawn or changed before transfer: %s", hex48(ring_out_pending_data)));
      end

      if (ring_in_valid === 1'b1 && ring_in_ready === 1'b1) begin
        if (!ring_offering) begin
          fail("ring message accepted while none was offered");
        end else begin
          post       = ring_posts.pop_front();
          entry.mask = response_mask(post.message);
          entry.data = model.ring_access(post.message);
          entry.id   = post.id;
          if (status_read(post.message)) error_seen_known = !model.core_error_unsent;
          ring_accept_cycle[post.id % RESPONSE_SLOTS] = ring_cycle;
          ring_expected.push_back(entry);
          ring_accepted++;
          ring_held++;
          ring_offering = 1'b0;
        end
      end

      if (ring_out_valid === 1'b1 && ring_out_ready === 1'b1) begin
        if (ring_expected.size() == 0) begin
          fail($sformatf("unexpected ring message %s", hex48(ring_out_data)));
        end else begin
          head = ring_expected.pop_front();
          if (((ring_out_data ^ head.data) & head.mask) != 48'd0) begin
            fail($sformatf("ring message %0d mismatch: got %s, expected %s mask %s", head.id,
                           hex48(ring_out_data), hex48(head.data), hex48(head.mask)));
          end
          ring_response[head.id % RESPONSE_SLOTS]  = ring_out_data;
          ring_seen[head.id % RESPONSE_SLOTS]      = 1'b1;
          ring_return_ns[head.id % RESPONSE_SLOTS] = $realtime;
          ring_sent_before = ring_sent_last;
          ring_sent_last   = ring_out_data;
          ring_returned++;
          ring_held--;
        end
      end

      ring_out_pending      = ring_out_valid === 1'b1 && ring_out_ready !== 1'b1;
      ring_out_pending_data = ring_out_data;
    end

    // Reset entry drops the messages held in the node
    if (in_reset && !ring_was_in_reset) begin
      if (ring_armed) ring_resets++;
      ring_armed = 1'b1;
      model.reset_ring();
      error_seen_known = !model.core_error_unsent;
      ring_expected.delete();
      ring_held        = 0;
      ring_out_pending = 1'b0;
      ring_sent_last   = '0;
      ring_sent_before = '0;
      status_known     = 1'b0;
    end

    ring_was_in_reset = in_reset;
    ring_sync2        = ring_sync1;
    ring_sync1        = ring_rst_n;

    // Next message, held through a reset until accepted
    if (!ring_offering && ring_posts.size() > 0) begin
      if (ring_gap_permille == 0 || !ring_random.chance(ring_gap_permille)) ring_offering = 1'b1;
    end
    if (ring_offering) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= ring_posts[0].message;
    end else begin
      ring_in_valid <= 1'b0;
    end

    if (ring_out_permille >= 1000) ring_out_ready <= 1'b1;
    else ring_out_ready <= ring_random.chance(ring_out_permille);
  end

  // ==========================================================================
  //  Sequencer tasks: ring
  // ==========================================================================

  task automatic ring_post(bit [47:0] message, output int id);
    vrd_ring_post_t post;
    id                             = ring_next_id;
    ring_next_id                   = ring_next_id + 1;
    ring_seen[id % RESPONSE_SLOTS] = 1'b0;
    post.message                   = message;
    post.id                        = id;
    ring_posts.push_back(post);
  endtask

  task automatic ring_wait(int id, output bit [47:0] response);
    int waited;
    waited = 0;
    while (!ring_seen[id % RESPONSE_SLOTS]) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("no ring response to message %0d", id));
        break;
      end
    end
    response = ring_response[id % RESPONSE_SLOTS];
  endtask

  task automatic ring_send(bit [1:0] kind, bit [5:0] node, bit [7:0] addr, bit [31:0] data);
    int id;
    ring_post(ring_message(kind, node, addr, data), id);
  endtask

  task automatic ring_write(bit [7:0] addr, bit [31:0] data);
    int        id;
    bit [47:0] response;
    ring_post(ring_message(KIND_WRITE, 6'(RING_NODE), addr, data), id);
    ring_wait(id, response);
  endtask

  task automatic ring_read(bit [7:0] addr, output bit [31:0] data);
    int        id;
    bit [47:0] response;
    ring_post(ring_message(KIND_READ, 6'(RING_NODE), addr, 32'd0), id);
    ring_wait(id, response);
    data = response[31:0];
  endtask

  task automatic ring_drain();
    int waited;
    waited = 0;
    while (ring_posts.size() > 0 || ring_offering || ring_expected.size() > 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 4000) begin
        fail("ring messages not returned");
        break;
      end
    end
  endtask

  // Configuration handover after register writes. The handover lands in
  // about 40 ns, so 50 ring periods leave ample margin.
  task automatic wait_handover();
    ring_drain();
    repeat (HANDOVER_WAIT) @(posedge ring_clk);
    model.take_snapshot();
    if (status_known) model.land_status();
  endtask

  task automatic configure(int cols, int rows, bit [31:0] lag_mask, bit [31:0] score,
                           bit [31:0] changes, bit [31:0] verify);
    ring_write(ADDR_GEOMETRY, {17'd0, 7'(rows), 1'b0, 7'(cols)});
    ring_write(ADDR_LAG_MASK, lag_mask);
    ring_write(ADDR_SCORE, score);
    ring_write(ADDR_CHANGES, changes);
    ring_write(ADDR_VERIFY, verify);
    wait_handover();
  endtask

  // Status lands after the end-of-list, then reads are checked exactly
  task automatic settle();
    wait_idle(200000);
    repeat (HANDOVER_WAIT) @(posedge ring_clk);
    model.land_status();
    status_known = 1'b1;
    if (frames_done > 0 && !frame_open) status_frame_known = model.frame_number != 16'd0;
  endtask

  task automatic check_status();
    bit [31:0] value;
    ring_read(ADDR_STATUS, value);
    ring_read(ADDR_STATUS_GEOM, value);
  endtask

  // Polls the geometry in use until it shows cols x rows
  task automatic poll_geometry(int cols, int rows, string what);
    bit [31:0] value;
    for (int attempt = 0; attempt < 100; attempt++) begin
      ring_read(ADDR_STATUS_GEOM, value);
      if (int'(value[6:0]) == cols && int'(value[14:8]) == rows) return;
      repeat (4) @(posedge ring_clk);
    end
    fail($sformatf("%s: STATUS_GEOM never showed %0dx%0d (last %08h)", what, cols, rows, value));
  endtask

  // ==========================================================================
  //  Sequencer tasks: frames and resets
  // ==========================================================================

  function automatic bit agent_idle();
    return pending_frames.size() == 0 && !have_frame && !frame_open;
  endfunction

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (!agent_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("frames did not finish within %0d cycles (%0d expected descriptors left)",
                       limit, desc_expected.size()));
        break;
      end
    end
  endtask

  task automatic queue_frame(bit [63:0] beats[$], int gap_permille, int gap_max = 4);
    vrd_frame_item item;
    item              = new();
    item.beats        = beats;
    item.gap_permille = gap_permille;
    item.gap_max      = gap_max;
    pending_frames.push_back(item);
  endtask

  task automatic queue_scene(vrd_scene scene, int first, int count, int gap_permille,
                             int gap_max = 4);
    bit [63:0] beats[$];
    for (int frame = first; frame < first + count; frame++) begin
      scene.build(frame, scene_random, beats);
      queue_frame(beats, gap_permille, gap_max);
    end
  endtask

  task automatic run_scene(vrd_scene scene, int first, int count, int gap_permille);
    queue_scene(scene, first, count, gap_permille);
    wait_idle(40000 * count);
  endtask

  task automatic wait_bitmap_ready(int limit);
    int waited;
    waited = 0;
    while (bitmap_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("bitmap_ready never rose after reset");
        break;
      end
    end
  endtask

  task automatic core_reset_on();
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_off();
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_on();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
  endtask

  task automatic ring_reset_off();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // The core asks for a snapshot of the registers as the reset ends
  task automatic core_reset(int cycles);
    core_reset_on();
    repeat (cycles) @(posedge clk);
    core_reset_off();
    repeat (3) @(posedge clk);
    wait_bitmap_ready(4000);
    if (!model.core_cfg_valid) model.take_snapshot();
  endtask

  task automatic ring_reset(int cycles);
    ring_reset_on();
    repeat (cycles) @(posedge ring_clk);
    ring_reset_off();
    repeat (3) @(posedge ring_clk);
  endtask

  task automatic both_reset();
    fork
      core_reset_on();
      ring_reset_on();
    join
    repeat (6) @(posedge ring_clk);
    fork
      core_reset_off();
      ring_reset_off();
    join
    repeat (3) @(posedge ring_clk);
  endtask

  // Waits for desc_valid, or for ring_out_valid when ring is set
  task automatic wait_signal_high(bit ring, int limit);
    int waited;
    waited = 0;
    while ((ring ? ring_out_valid : desc_valid) !== 1'b1) begin
      if (ring) @(posedge ring_clk);
      else @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail(ring ? "ring_out_valid never rose" : "desc_valid never rose");
        break;
      end
    end
  endtask

  task automatic startup();
    both_reset();
    wait_bitmap_ready(2000);
  endtask

  task automatic finish_test();
    wait_idle(200000);
    ring_drain();
    repeat (20) @(posedge ring_clk);
    if (desc_expected.size() != 0) fail($sformatf("%0d descriptors never came", desc_expected.size()));
    if (ring_expected.size() != 0) fail($sformatf("%0d ring messages never came", ring_expected.size()));
    $display("frames %0d started, %0d finished, %0d dropped by reset, %0d rectangles",
             frames_started, frames_done, frames_dropped, rects_seen);
    $display("largest classify %0d, descriptor %0d cycles", max_classify, max_descriptor);
    $display("ring messages %0d in, %0d out", ring_accepted, ring_returned);
    $display("resets after power-up: %0d core, %0d ring", core_resets, ring_resets);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // ==========================================================================
  //  Scenes
  // ==========================================================================

  // Cadence pattern of one of the three film rates
  function automatic void pick_cadence(int choice, output int period, output bit [15:0] pattern);
    case (choice % 3)
      0: begin period = 2;  pattern = PATTERN_30FPS; end
      1: begin period = 5;  pattern = PATTERN_24FPS; end
      default: begin period = 12; pattern = PATTERN_25FPS; end
    endcase
  endfunction

  function automatic vrd_scene desktop_scene();
    vrd_scene scene;
    scene = new(120, 68);
    scene.video(8, 4, 39, 21, 2, PATTERN_30FPS, 0, 15);
    scene.video(56, 6, 83, 21, 5, PATTERN_24FPS, 1, 0);
    scene.video(14, 34, 45, 51, 12, PATTERN_25FPS, 3, 0);
    scene.video(97, 5, 114, 14, 2, PATTERN_30FPS, 1, 0);
    scene.add(SOURCE_TYPING, 62, 40, 109, 43, 0, 0, 0, 250, 0, 1 << 30);
    scene.add(SOURCE_BURST, 84, 48, 115, 62, 0, 0, 0, 0, 12, 20);
    scene.add(SOURCE_BURST, 84, 48, 115, 62, 0, 0, 0, 0, 41, 44);
    scene.add(SOURCE_BLINK, 70, 41, 70, 41, 30, 0, 0, 0, 0, 1 << 30);
    scene.add(SOURCE_SPINNER, 110, 25, 111, 26, 1, 0, 0, 0, 0, 1 << 30);
    scene.add(SOURCE_RANDOM, 0, 64, 119, 67, 0, 0, 0, 8, 0, 1 << 30);
    return scene;
  endfunction

  // Small desktop with film windows whose edges fall on every column
  // position within a tile group
  function automatic vrd_scene small_scene(int cols, int rows, int variant);
    vrd_scene  scene;
    int        period;
    bit [15:0] pattern;
    int        x0;
    int        x1;
    int        y0;
    int        y1;
    int        width;
    scene = new(cols, rows);
    for (int w = 0; w < 4; w++) begin
      width = 2 + (w + variant) % 4;
      if (width > cols) width = cols;
      if (cols - width - w >= 0) x0 = 4 * scene_random.range(0, (cols - width - w) / 4) + w;
      else x0 = cols - width;
      x1 = x0 + width - 1;
      y0 = scene_random.range(0, rows - 2);
      y1 = y0 + scene_random.range(1, 3);
      if (y1 >= rows) y1 = rows - 1;
      pick_cadence(w + variant, period, pattern);
      scene.video(x0, y0, x1, y1, period, pattern, scene_random.range(0, period - 1),
                  (w == 3) ? 30 : 0);
    end
    scene.add(SOURCE_TYPING, 0, rows - 1, cols - 1, rows - 1, 0, 0, variant, 150, 0, 1 << 30);
    scene.add(SOURCE_BURST, cols / 2, 0, cols - 1, rows / 2, 0, 0, 0, 0, 9, 12);
    scene.add(SOURCE_BLINK, cols - 1, rows - 1, cols - 1, rows - 1, 30, 0, variant, 0, 0, 1 << 30);
    scene.add(SOURCE_SPINNER, 0, 0, 1, 1, 1, 0, 0, 0, 0, 1 << 30);
    scene.add(SOURCE_RANDOM, 0, 0, cols - 1, rows - 1, 0, 0, 0, 10, 0, 1 << 30);
    return scene;
  endfunction

  // Shapes of one cadence for the neighbor minimum, at the corners and edges
  // of the default geometry. The boxes sit at least two tiles apart.
  localparam int SHAPES = 6;

  string shape_names [SHAPES] = '{"lone", "pair", "strip", "L", "corner", "notched"};

  // x0, y0, x1, y1
  int shape_boxes [SHAPES][4] = '{'{40, 30, 40, 30}, '{79, 30, 80, 30}, '{114, 1, 119, 1},
                                  '{60, 65, 62, 67}, '{0, 0, 2, 2}, '{117, 65, 119, 67}};

  // Video tiles and rectangles of each shape for field values 0 to 7
  int shape_tiles [SHAPES][8] = '{'{0, 0, 0, 0, 0, 0, 0, 0},
                                  '{0, 2, 0, 0, 0, 0, 0, 0},
                                  '{4, 6, 4, 0, 0, 0, 0, 0},
                                  '{3, 5, 3, 2, 0, 0, 0, 0},
                                  '{9, 9, 9, 9, 5, 5, 1, 1},
                                  '{8, 8, 8, 8, 5, 3, 1, 1}};
  int shape_rects [SHAPES][8] = '{'{0, 0, 0, 0, 0, 0, 0, 0},
                                  '{0, 1, 0, 0, 0, 0, 0, 0},
                                  '{1, 1, 1, 0, 0, 0, 0, 0},
                                  '{1, 1, 1, 2, 0, 0, 0, 0},
                                  '{1, 1, 1, 1, 1, 1, 1, 1},
                                  '{1, 1, 1, 1, 1, 1, 1, 1}};
  localparam int SHAPE_CANDIDATES = 31;

  function automatic vrd_scene neighbor_scene();
    vrd_scene scene;
    scene = new(120, 68);
    scene.video(40, 30, 40, 30, 2, PATTERN_30FPS, 0, 0);
    scene.video(79, 30, 80, 30, 2, PATTERN_30FPS, 0, 0);
    scene.video(114, 1, 119, 1, 2, PATTERN_30FPS, 0, 0);
    scene.video(60, 65, 60, 67, 2, PATTERN_30FPS, 0, 0);
    scene.video(61, 67, 62, 67, 2, PATTERN_30FPS, 0, 0);
    scene.video(0, 0, 2, 2, 2, PATTERN_30FPS, 0, 0);
    scene.video(118, 65, 119, 65, 2, PATTERN_30FPS, 0, 0);
    scene.video(117, 66, 119, 67, 2, PATTERN_30FPS, 0, 0);
    return scene;
  endfunction

  // ==========================================================================
  //  Ring register checks
  // ==========================================================================

  bit [7:0] unlisted_addresses [9] = '{8'h06, 8'h07, 8'h08, 8'h0f, 8'h12, 8'h13, 8'h20, 8'h81, 8'hff};

  task automatic ring_register_checks();
    bit [31:0] value;

    // Defaults
    for (int addr = 0; addr < 6; addr++) ring_read(8'(addr), value);
    ring_read(ADDR_STATUS, value);
    ring_read(ADDR_STATUS_GEOM, value);
    ring_read(ADDR_ID, value);
    if (value !== 32'h5652_4403) fail($sformatf("ID reads %08h", value));

    // Read-only and unlisted addresses
    ring_write(ADDR_ID, 32'hffff_ffff);
    ring_write(ADDR_STATUS, 32'h1234_5678);
    ring_write(ADDR_STATUS_GEOM, 32'h1234_5678);
    foreach (unlisted_addresses[i]) begin
      ring_write(unlisted_addresses[i], 32'hdead_beef);
      ring_read(unlisted_addresses[i], value);
    end

    // Clamping and unnamed bits
    ring_write(ADDR_GEOMETRY, 32'hffff_ffff);
    ring_write(ADDR_GEOMETRY, 32'h0000_0000);
    ring_write(ADDR_GEOMETRY, 32'h0000_0179);
    ring_write(ADDR_GEOMETRY, 32'h0000_4503);
    ring_write(ADDR_GEOMETRY, 32'h8000_4478);
    ring_write(ADDR_LAG_MASK, 32'hffff_ffff);
    ring_write(ADDR_SCORE, 32'hffff_ffff);
    ring_read(ADDR_SCORE, value);
    if (value[23] !== 1'b0) fail($sformatf("SCORE bit 23 reads 1 (%08h)", value));
    if (value !== 32'h0077_3f3f) fail($sformatf("SCORE reads %08h after all ones", value));
    ring_write(ADDR_CHANGES, 32'hffff_ffff);
    ring_write(ADDR_VERIFY, 32'hffff_ffff);
    for (int addr = 1; addr < 6; addr++) ring_read(8'(addr), value);

    // Other nodes and responses pass unchanged, in order, under back-pressure
    ring_out_permille = 400;
    ring_send(KIND_READ, 6'd0, ADDR_ID, 32'h0000_0001);
    ring_send(KIND_WRITE, 6'd2, ADDR_GEOMETRY, 32'h0000_0000);
    ring_send(KIND_READ_RESP, 6'(RING_NODE), ADDR_GEOMETRY, 32'hcafe_f00d);
    ring_send(KIND_WRITE_RESP, 6'(RING_NODE), ADDR_SCORE, 32'h0bad_cafe);
    ring_send(KIND_WRITE, 6'd63, ADDR_SCORE, 32'h5555_aaaa);
    ring_send(KIND_WRITE, 6'(RING_NODE), ADDR_LAG_MASK, 32'h0000_0812);
    ring_send(KIND_READ, 6'(RING_NODE), ADDR_LAG_MASK, 32'hffff_ffff);
    ring_send(KIND_WRITE, 6'(RING_NODE), ADDR_SCORE, 32'h0001_0108);
    ring_send(KIND_READ, 6'(RING_NODE), ADDR_SCORE, 32'd0);
    ring_send(KIND_READ, 6'd17, ADDR_ID, 32'd0);
    ring_send(KIND_WRITE, 6'(RING_NODE), ADDR_CHANGES, 32'h0000_2008);
    ring_send(KIND_WRITE, 6'(RING_NODE), ADDR_VERIFY, 32'h0000_0404);
    ring_send(KIND_READ, 6'(RING_NODE), ADDR_VERIFY, 32'd0);
    ring_drain();
    ring_out_permille = 1000;
  endtask

  // ==========================================================================
  //  Tests
  // ==========================================================================

  // Full desktop, frames back to back, for the cycle figures
  task automatic test_workload();
    vrd_scene  scene;
    bit [31:0] value;
    watchdog_ns = 2_000_000.0;
    startup();
    scene = desktop_scene();
    queue_scene(scene, 0, 64, 0);
    // Register traffic alongside the frames
    for (int i = 0; i < 8; i++) begin
      repeat (3000) @(posedge clk);
      ring_read(ADDR_ID, value);
    end
    wait_idle(64 * 20000);
    settle();
    check_status();
    $display("FIGURE classify_cycles %0d", max_classify);
    $display("FIGURE descriptor_cycles %0d", max_descriptor);
    if (max_classify > CLASSIFY_LIMIT) fail($sformatf("classification took %0d cycles", max_classify));
    if (max_descriptor > DESCRIPTOR_LIMIT) fail($sformatf("descriptor list took %0d cycles", max_descriptor));
    if (rects_seen == 0) fail("workload found no video");
  endtask

  // Small geometries with film windows at every group offset
  task automatic test_small();
    int geometries [6][2] = '{'{13, 7}, '{16, 9}, '{10, 4}, '{23, 11}, '{4, 2}, '{31, 6}};
    vrd_scene scene;
    int       frames;
    watchdog_ns = 3_000_000.0;
    startup();
    ring_register_checks();
    wait_handover();
    for (int g = 0; g < 6; g++) begin
      // Lower thresholds make most geometries quick to lock
      if (g % 2 == 0) begin
        configure(geometries[g][0], geometries[g][1], 32'h0000_0812, 32'h0000_0104,
                  32'h0000_2004, 32'h0000_0404);
        frames = 30;
      end else begin
        configure(geometries[g][0], geometries[g][1], RESET_LAG_MASK, RESET_SCORE,
                  RESET_CHANGES, RESET_VERIFY);
        frames = 60;
      end
      poll_geometry(geometries[g][0], geometries[g][1], "geometry change");
      scene = small_scene(geometries[g][0], geometries[g][1], g + seed);
      if (g == 3) scene.padding_noise = 64'hffff_ffff_ffff_ffff;
      run_scene(scene, 0, frames, 0);
      settle();
      check_status();
    end
  endtask

  // Each reset alone in mid-traffic, and a ring reset inside a handover
  task automatic test_reset();
    vrd_scene    scene;
    vrd_config_t written;
    bit [31:0]   value;
    watchdog_ns = 3_000_000.0;
    startup();

    configure(12, 6, RESET_LAG_MASK, 32'h0000_0104, 32'h0000_2004, RESET_VERIFY);
    scene = small_scene(12, 6, 1);
    run_scene(scene, 0, 20, 0);

    // Two core resets in a row fall on both parities of the handover count,
    // because the snapshot that the core asks for adds exactly one
    queue_scene(scene, 20, 6, 100);
    repeat (150) @(posedge clk);
    for (int i = 0; i < 6; i++) ring_send(KIND_READ, 6'(RING_NODE), ADDR_ID, 32'd0);
    core_reset(5);
    wait_idle(200000);
    run_scene(scene, 26, 12, 0);
    settle();
    check_status();

    // Core reset while a descriptor waits under back-pressure
    desc_hold_until = cycle + 1000000;
    queue_scene(scene, 38, 1, 0);
    wait_signal_high(1'b0, 20000);
    repeat (7) @(posedge clk);
    core_reset(4);
    desc_hold_until = 0;
    wait_idle(200000);
    run_scene(scene, 39, 4, 0);

    // Two ring resets with one handover between them, the first while a
    // message waits under back-pressure
    ring_out_permille = 0;
    ring_send(KIND_READ, 6'(RING_NODE), ADDR_ID, 32'd0);
    ring_send(KIND_READ, 6'd9, ADDR_ID, 32'd0);
    ring_send(KIND_READ, 6'(RING_NODE), ADDR_VERIFY, 32'd0);
    wait_signal_high(1'b1, 2000);
    repeat (3) @(posedge ring_clk);
    ring_reset(2);
    ring_out_permille = 1000;
    ring_drain();
    ring_write(ADDR_LAG_MASK, RESET_LAG_MASK);
    wait_handover();
    queue_scene(scene, 38, 6, 0);
    ring_out_permille = 200;
    for (int i = 0; i < 6; i++) ring_send(KIND_READ, 6'(RING_NODE), ADDR_LAG_MASK, 32'd0);
    ring_send(KIND_READ, 6'd5, ADDR_ID, 32'd0);
    repeat (5) @(posedge ring_clk);
    ring_reset(3);
    ring_out_permille = 1000;
    ring_read(ADDR_GEOMETRY, value);
    wait_idle(200000);
    run_scene(scene, 44, 6, 0);
    settle();
    check_status();

    // The core kept 12x6, while the registers hold the defaults again
    configure(9, 5, RESET_LAG_MASK, 32'h0000_0104, 32'h0000_2004, RESET_VERIFY);
    poll_geometry(9, 5, "handover after ring reset");
    scene = small_scene(9, 5, 2);
    run_scene(scene, 0, 16, 0);

    // Ring reset with a read offered throughout
    queue_scene(scene, 16, 4, 0);
    ring_out_permille = 0;
    for (int i = 0; i < 4; i++) ring_send(KIND_READ, 6'(RING_NODE), ADDR_CHANGES, 32'd0);
    repeat (12) @(posedge ring_clk);
    ring_reset(2);
    ring_out_permille = 1000;
    wait_idle(200000);
    run_scene(scene, 20, 4, 0);

    // Core reset with beats offered throughout
    ring_write(ADDR_GEOMETRY, 32'h0000_0508);
    wait_handover();
    scene = small_scene(8, 5, 3);
    run_scene(scene, 0, 12, 0);
    queue_scene(scene, 12, 4, 0);
    repeat (100) @(posedge clk);
    core_reset(3);
    wait_idle(200000);
    run_scene(scene, 16, 8, 0);
    settle();
    check_status();

    // Both resets together bring back the defaults
    queue_scene(scene, 24, 3, 0);
    repeat (60) @(posedge clk);
    both_reset();
    wait_bitmap_ready(2000);
    wait_idle(400000);
    settle();
    check_status();

    // R-1: a ring reset inside an open handover keeps the written
    // geometry, which the headers then show
    ring_write(ADDR_GEOMETRY, 32'h0000_070e);
    written = model.snapshot();
    ring_reset(2);
    repeat (HANDOVER_WAIT) @(posedge ring_clk);
    model.take_config(written);
    ring_read(ADDR_GEOMETRY, value);
    scene = small_scene(14, 7, 4);
    run_scene(scene, 0, 6, 0);
    settle();
    check_status();

    // The next core reset takes the registers, now the defaults again
    core_reset(4);
    scene = desktop_scene();
    run_scene(scene, 0, 1, 0);
    settle();
    check_status();

    // Neighbor minimum across each reset alone
    neighbor_resets();

    check_status_across_reset();
    check_error_seen_resets();
    check_test_mode();
  endtask

  // R-7: core reset at beat 60 of a full-size bitmap, then resets swept
  // over every stage of a small frame, and short core resets inside ring
  // resets
  task automatic test_midreset();
    vrd_scene scene;
    int       header_cycle;
    int       sweep_cycles;
    int       offset;
    int       started;
    int       length;
    int       coarse_points;
    int       fine_points;
    watchdog_ns = 2_000_000.0;
    startup();
    configure(120, 68, RESET_LAG_MASK, 32'h0000_0001, 32'h0000_3f01, RESET_VERIFY);
    scene = desktop_scene();
    run_scene(scene, 0, 6, 0);
    // The beats after the 60th wait for the reset, and the next frame is
    // offered throughout it
    stop_after_beats = beats_accepted + 60;
    queue_scene(scene, 6, 7, 0);
    wait (beat_stop_hit);
    core_reset_on();
    repeat (6) @(posedge clk);
    core_reset_off();
    wait_idle(200000);
    settle();
    check_status();

    // Reset sweep over a 24x10 frame, from the first beat to past the
    // end-of-list. The 40 cycles before the header, where the last groups
    // are scored and the map completes, take a one-cycle reset at every
    // cycle, with and without an open handover. There the next frame waits
    // through the reset, so that its first beat comes as early as the core
    // allows. With no change allowed, the restart frame after each reset
    // takes every quiet tile as a candidate and carries rectangles.
    configure(24, 10, 32'h0000_ffff, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000);
    scene = new(24, 10);
    scene.add(SOURCE_RANDOM, 0, 0, 23, 9, 0, 0, 0, 450, 0, 1 << 30);
    run_scene(scene, 0, 2, 0);
    header_cycle  = last_classify;
    sweep_cycles  = last_descriptor + last_descriptor / 8;
    coarse_points = 16;
    fine_points   = 40;
    for (int step = 0; step < coarse_points + 2 * fine_points; step++) begin
      if (step < coarse_points) begin
        offset = step * sweep_cycles / (coarse_points - 1);
        length = 1 + step % 3;
      end else begin
        offset = header_cycle - fine_points + (step - coarse_points) / 2;
        length = 1;
      end
      started = frames_started;
      queue_scene(scene, 2 * step + 1, 1, 0);
      wait (frames_started != started);
      if (step % 2 == 0) ring_send(KIND_WRITE, 6'(RING_NODE), ADDR_VERIFY, 32'd0);
      repeat (offset) @(posedge clk);
      if (offset < header_cycle) queue_scene(scene, 2 * step + 2, 1, 0);
      core_reset(length);
      wait_idle(20000);
      if (offset >= header_cycle) run_scene(scene, 2 * step + 2, 1, 0);
    end
    $display("reset sweep over %0d cycles, header at %0d", sweep_cycles, header_cycle);
    settle();
    check_status();

    handover_short_reset();
  endtask

  // Early and late bitmap_last
  task automatic test_count();
    vrd_scene  scene;
    bit [63:0] beats[$];
    bit [63:0] full[$];
    watchdog_ns = 2_000_000.0;
    startup();

    // 128 beats while the geometry is 8x8
    configure(8, 8, RESET_LAG_MASK, 32'h0000_0104, 32'h0000_2004, RESET_VERIFY);
    scene = small_scene(8, 8, 0);
    run_scene(scene, 0, 14, 0);
    for (int i = 0; i < 128; i++) beats.push_back({scene_random.next(), scene_random.next()});
    queue_frame(beats, 0);
    run_scene(scene, 14, 8, 0);

    // More beats than the buffer holds
    for (int i = 0; i < 72; i++) beats.push_back({scene_random.next(), scene_random.next()});
    queue_frame(beats, 100);
    run_scene(scene, 22, 4, 0);
    settle();
    check_status();

    // Early end on the first and on a middle beat at 20x13 (five beats)
    configure(20, 13, RESET_LAG_MASK, 32'h0000_0104, 32'h0000_2004, RESET_VERIFY);
    scene = small_scene(20, 13, 1);
    run_scene(scene, 0, 16, 0);
    scene.build(16, scene_random, full);
    beats = full[0:0];
    queue_frame(beats, 0);
    run_scene(scene, 17, 10, 0);
    scene.build(27, scene_random, full);
    beats = full[0:2];
    queue_frame(beats, 200);
    settle();
    check_status();
    run_scene(scene, 28, 10, 0);

    // Late end by one beat and by many
    scene.build(38, scene_random, full);
    beats = full;
    beats.push_back(64'hffff_ffff_ffff_ffff);
    queue_frame(beats, 0);
    run_scene(scene, 39, 6, 0);
    scene.build(45, scene_random, full);
    beats = full;
    for (int i = 0; i < 40; i++) beats.push_back({scene_random.next(), scene_random.next()});
    queue_frame(beats, 300);
    settle();
    check_status();
    run_scene(scene, 46, 6, 0);

    // Late end at full size, then a full frame
    configure(120, 68, RESET_LAG_MASK, RESET_SCORE, RESET_CHANGES, RESET_VERIFY);
    scene = desktop_scene();
    scene.build(0, scene_random, full);
    beats = full;
    for (int i = 0; i < 12; i++) beats.push_back({scene_random.next(), scene_random.next()});
    queue_frame(beats, 0);
    run_scene(scene, 1, 1, 0);
    settle();
    check_status();

    check_error_seen();
    check_error_seen_take();
    check_error_seen_race();
  endtask

  // R-6: gaps on the bitmap link, descriptor and ring back-pressure. Gaps
  // longer than a beat's 16 scoring cycles stall the scoring pipeline. Some
  // segments take a core or a ring reset at a random point.
  task automatic test_stress();
    vrd_scene scene;
    int       cols;
    int       rows;
    int       frames;
    int       gap_max;
    watchdog_ns = 4_000_000.0;
    startup();
    desc_ready_permille = 450;
    ring_gap_permille   = 300;
    ring_out_permille   = 500;
    for (int segment = 0; segment < 6; segment++) begin
      cols = scene_random.range(4, 40);
      rows = scene_random.range(2, 14);
      if (segment == 5) begin
        cols = scene_random.range(40, 120);
        rows = scene_random.range(6, 20);
      end
      scene = small_scene(cols, rows, segment + seed);
      scene.padding_noise = {scene_random.next(), scene_random.next()};
      if (segment % 2 == 0) begin
        configure(cols, rows, 32'h0000_0812 | (32'(scene_random.range(0, 1)) << 3),
                  {13'd0, 3'(scene_random.range(0, 2)), 2'd0, 6'(scene_random.range(0, 2)),
                   2'd0, 6'(scene_random.range(2, 6))},
                  {18'd0, 6'(scene_random.range(24, 40)), 2'd0, 6'(scene_random.range(2, 6))},
                  {20'd0, 4'(scene_random.range(2, 6)), 4'd0, 4'(scene_random.range(2, 6))});
      end else begin
        // Loose thresholds and a mosaic of cadences put every tile's
        // period and phase into the descriptors
        configure(cols, rows, 32'h0000_ffff ^ (32'(scene_random.range(0, 15)) << 8),
                  {13'd0, 3'(scene_random.range(0, 1)), 2'd0, 6'(scene_random.range(0, 2)),
                   2'd0, 6'(scene_random.range(0, 2))},
                  {18'd0, 6'd40, 2'd0, 6'(scene_random.range(0, 2))},
                  {20'd0, 4'(scene_random.range(0, 4)), 4'd0, 4'(scene_random.range(0, 4))});
        scene.add(SOURCE_MOSAIC, 0, 0, cols - 1, rows - 1, 4, 0, scene_random.range(0, 1000),
                  scene_random.range(3, 25), 0, 1 << 30);
      end
      frames  = 24;
      gap_max = (segment % 2 == 1) ? 48 : 4;
      queue_scene(scene, 0, frames, 350, gap_max);
      for (int i = 0; i < 40; i++) begin
        repeat (scene_random.range(10, 200)) @(posedge clk);
        if (i == 10 && (segment == 1 || segment == 3)) core_reset(scene_random.range(1, 8));
        if (i == 20 && (segment == 2 || segment == 3)) ring_reset(scene_random.range(1, 5));
        case (scene_random.range(0, 4))
          0: ring_send(KIND_READ, 6'(RING_NODE), 8'(scene_random.range(0, 20)), 32'd0);
          1: ring_send(KIND_WRITE, 6'(RING_NODE), 8'(scene_random.range(6, 15)), scene_random.next());
          2: ring_send(2'(scene_random.range(0, 3)), 6'(scene_random.range(2, 63)),
                       8'(scene_random.range(0, 255)), scene_random.next());
          3: ring_send(2'(scene_random.range(2, 3)), 6'(RING_NODE), 8'(scene_random.range(0, 5)),
                       scene_random.next());
          default: ring_send(KIND_READ, 6'(RING_NODE), ADDR_STATUS, 32'd0);
        endcase
      end
      wait_idle(frames * 40000);
      ring_drain();
      settle();
      check_status();
    end
  endtask

  // R-5: configuration writes while the descriptors are held back. Twenty
  // rectangles overfill the descriptor queue, so the verifier is still at
  // work when the writes land. Then writes during frames that run back to
  // back, which take effect at a frame's end.
  task automatic test_sizewrite();
    vrd_scene  scene;
    vrd_scene  next_scene;
    bit [31:0] value;
    watchdog_ns = 2_000_000.0;
    startup();
    configure(40, 12, RESET_LAG_MASK, 32'h0000_0104, 32'h0000_2004, RESET_VERIFY);
    scene = new(40, 12);
    for (int w = 0; w < 10; w++) begin
      scene.video(4 * w, 1, 4 * w + 1, 3, 2, PATTERN_30FPS, 0, 0);
      scene.video(4 * w + 1, 7, 4 * w + 2, 9, 2, PATTERN_30FPS, 1, 0);
    end
    run_scene(scene, 0, 12, 0);

    desc_hold_until = cycle + 4000;
    queue_scene(scene, 12, 1, 0);
    repeat (300) @(posedge clk);
    ring_write(ADDR_GEOMETRY, 32'h0000_0611);
    ring_read(ADDR_GEOMETRY, value);
    ring_write(ADDR_VERIFY, 32'h0000_0808);
    ring_write(ADDR_SCORE, 32'h0000_0102);
    wait_idle(20000);
    wait_handover();
    poll_geometry(17, 6, "geometry after held frame");
    next_scene = small_scene(17, 6, 0);
    run_scene(next_scene, 0, 20, 0);
    settle();
    check_status();

    // Back-pressure again, with the writes landing as the list drains
    configure(40, 12, RESET_LAG_MASK, 32'h0000_0104, 32'h0000_2004, RESET_VERIFY);
    run_scene(scene, 0, 12, 0);
    desc_hold_until = cycle + 1500;
    queue_scene(scene, 12, 1, 0);
    repeat (1480) @(posedge clk);
    ring_write(ADDR_VERIFY, 32'h0000_0808);
    ring_write(ADDR_GEOMETRY, 32'h0000_0a18);
    wait_idle(20000);
    wait_handover();
    poll_geometry(24, 10, "geometry after second held frame");
    next_scene = small_scene(24, 10, 1);
    run_scene(next_scene, 0, 12, 0);

    check_queue_full_at_close();
    handover_verify();
    handover_geometry();
    handover_geometry_sweep();
  endtask

  // More runs than table entries
  task automatic test_table();
    vrd_scene scene;
    watchdog_ns = 2_000_000.0;
    startup();
    configure(40, 20, RESET_LAG_MASK, 32'h0000_0102, 32'h0000_2002, RESET_VERIFY);
    scene = new(40, 20);
    // 2x2 blocks on a pitch of three tiles, 13 across and 6 down
    for (int by = 0; by < 6; by++) begin
      for (int bx = 0; bx < 13; bx++) begin
        scene.video(3 * bx, 3 * by, 3 * bx + 1, 3 * by + 1, 2, PATTERN_30FPS, 0, 0);
      end
    end
    // A full-width band of another cadence
    scene.video(0, 18, 39, 19, 5, PATTERN_24FPS, 0, 0);
    run_scene(scene, 0, 16, 0);
    settle();
    check_status();
    // Arms that join lower down, for the overlap pass
    configure(30, 12, RESET_LAG_MASK, 32'h0000_0102, 32'h0000_2002, 32'h0000_0202);
    scene = new(30, 12);
    scene.video(2, 1, 4, 6, 2, PATTERN_30FPS, 0, 0);
    scene.video(10, 1, 12, 6, 2, PATTERN_30FPS, 0, 0);
    scene.video(2, 7, 12, 9, 2, PATTERN_30FPS, 0, 0);
    scene.video(20, 0, 22, 4, 5, PATTERN_24FPS, 0, 0);
    scene.video(26, 0, 28, 4, 5, PATTERN_24FPS, 0, 0);
    scene.video(16, 5, 28, 7, 5, PATTERN_24FPS, 0, 0);
    scene.video(14, 9, 17, 11, 2, PATTERN_30FPS, 1, 0);
    run_scene(scene, 0, 16, 0);
    settle();
    check_status();

    // One cross in each table entry, so that every entry grows past both
    // of its edges and then takes runs that end inside them
    configure(56, 28, RESET_LAG_MASK, 32'h0000_0102, 32'h0000_2002, 32'h0000_0202);
    scene = new(56, 28);
    for (int by = 0; by < 4; by++) begin
      for (int bx = 0; bx < 8; bx++) begin
        scene.video(7 * bx + 2, 7 * by, 7 * bx + 3, 7 * by + 5, 2, PATTERN_30FPS, 0, 0);
        scene.video(7 * bx, 7 * by + 2, 7 * bx + 5, 7 * by + 3, 2, PATTERN_30FPS, 0, 0);
      end
    end
    run_scene(scene, 0, 12, 0);

    // Sixteen blocks take entries 0 to 15. Each U shape below row 32 grows
    // its left arm over the bar and leaves its right arm in the next entry,
    // so the overlap pass merges entries 17 to 31 into 16 to 30.
    configure(56, 44, RESET_LAG_MASK, 32'h0000_0102, 32'h0000_2002, 32'h0000_0202);
    scene = new(56, 44);
    for (int block = 0; block < 16; block++) begin
      scene.video(7 * (block % 8), 4 * (block / 8), 7 * (block % 8) + 1, 4 * (block / 8) + 1, 2,
                  PATTERN_30FPS, 0, 0);
    end
    for (int shape = 0; shape < 8; shape++) begin
      scene.video(7 * shape, 36, 7 * shape + 1, 39, 2, PATTERN_30FPS, 0, 0);
      scene.video(7 * shape + 4, 36, 7 * shape + 5, 39, 2, PATTERN_30FPS, 0, 0);
      scene.video(7 * shape, 40, 7 * shape + 5, 41, 2, PATTERN_30FPS, 0, 0);
    end
    run_scene(scene, 0, 12, 0);
    settle();
    check_status();

    check_table_staircase();
  endtask

  // Worst case of growth: one-column stripes across the full desktop
  task automatic test_stripes();
    vrd_scene scene;
    watchdog_ns = 2_000_000.0;
    startup();
    configure(120, 68, RESET_LAG_MASK, 32'h0000_0001, 32'h0000_3f01, 32'h0000_0404);
    scene = new(120, 68);
    scene.add(SOURCE_STRIPES, 0, 0, 119, 67, 2, PATTERN_30FPS, 0, 0, 0, 1 << 30);
    max_descriptor = 0;
    run_scene(scene, 0, 6, 0);
    $display("FIGURE stripes_descriptor_cycles %0d", max_descriptor);
    if (max_descriptor > DESCRIPTOR_LIMIT) begin
      fail($sformatf("stripes took %0d cycles to the end-of-list", max_descriptor));
    end
    settle();
    check_status();
  endtask

  // Tolerance and phase rules of the cadence, and the neighbor minimum
  task automatic test_cadence();
    vrd_scene scene;
    watchdog_ns = 2_000_000.0;
    startup();

    // 30 fps window missing one change, with tolerance 1 and then 0
    for (int tolerance = 1; tolerance >= 0; tolerance--) begin
      configure(10, 6, 32'h0000_000a, {13'd0, 3'd1, 2'd0, 6'(tolerance), 2'd0, 6'd8},
                RESET_CHANGES, RESET_VERIFY);
      scene = new(10, 6);
      scene.video_between(2, 1, 6, 4, 2, PATTERN_30FPS, 0, 0, 43);
      scene.video_between(2, 1, 6, 4, 2, PATTERN_30FPS, 0, 46, 1 << 30);
      run_scene(scene, 0, 54, 0);
    end

    // 25 fps window that pauses, with a caption row that changes once
    // during the pause, so that phase ties meet unique minima
    configure(12, 6, RESET_LAG_MASK, 32'h0000_0002, 32'h0000_2802, 32'h0000_0202);
    scene = new(12, 6);
    scene.video_between(1, 0, 10, 5, 12, PATTERN_25FPS, 0, 0, 59);
    scene.add(SOURCE_BURST, 1, 4, 10, 5, 0, 0, 0, 0, 66, 66);
    scene.add(SOURCE_BURST, 1, 2, 10, 2, 0, 0, 0, 0, 70, 70);
    run_scene(scene, 0, 92, 0);

    // 24 fps tiles on frames 0,2 and 2,4 of five
    configure(16, 6, RESET_LAG_MASK, 32'h0000_0104, 32'h0000_2004, 32'h0000_0404);
    scene = new(16, 6);
    for (int x = 0; x < 10; x++) begin
      scene.video(x, 1, x, 1, 5, PATTERN_24FPS, (x % 2 == 0) ? 0 : 3, 0);
    end
    scene.video(0, 3, 3, 5, 5, PATTERN_24FPS, 0, 0);
    scene.video(4, 3, 7, 5, 5, PATTERN_24FPS, 3, 0);
    scene.video(10, 3, 15, 5, 5, PATTERN_24FPS, 1, 0);
    run_scene(scene, 0, 30, 0);
    settle();
    check_status();

    // One change every 14 or 15 frames scores 2 or 3 at its own lag and 0
    // at every other. With a floor of 3 and no tolerance, a wrong score bit
    // at lag 14 or 15 changes the candidate flag or the period in any tile
    // column, and the video counts show it.
    configure(12, 6, 32'h0000_ffff, 32'h0000_0003, 32'h0000_2801, 32'h0000_0000);
    scene = new(12, 6);
    scene.video(1, 0, 4, 5, 14, 16'h0001, 0, 0);
    scene.video(6, 0, 11, 5, 15, 16'h0001, 4, 0);
    run_scene(scene, 0, 64, 0);
    settle();
    check_status();

    check_long_periods();

    // Neighbor minimum of the coincidence, on shapes of one cadence
    neighbor_sweep();
  endtask

  // ==========================================================================
  //  Corner cases added to the runs
  // ==========================================================================

  // Periods 15 and 16 with five changes a period. Their scores sit at the
  // top lags, and their phases come from the upper half of the rotations.
  task automatic check_long_periods();
    vrd_scene scene;
    configure(16, 7, 32'h0000_ffff, 32'h0000_0005, 32'h0000_2801, 32'h0000_0000);
    scene = new(16, 7);
    scene.video(0, 0, 7, 2, 16, 16'h1851, 0, 0);
    scene.video(8, 4, 15, 6, 15, 16'h4231, 0, 0);
    rect_log.delete();
    run_scene(scene, 0, 64, 0);
    if (rect_log.size() == 0) fail("long periods gave no rectangle");
    settle();
    check_status();
  endtask

  // A staircase of 2x2 blocks, one a row. Each block takes a new entry with
  // the last run of its first row, and the next row's first run grows it
  // while that entry is still being written. Block k ends on row k + 2, so
  // the entries hold bottom rows of both parities.
  task automatic check_table_staircase();
    vrd_scene scene;
    configure(96, 34, RESET_LAG_MASK, 32'h0000_0102, 32'h0000_2002, 32'h0000_0202);
    scene = new(96, 34);
    for (int block = 0; block < 32; block++) begin
      scene.video(3 * block, block + 1, 3 * block + 1, block + 2, 2, PATTERN_30FPS, 0, 0);
    end
    run_scene(scene, 0, 12, 0);
    rect_log.delete();
    run_scene(scene, 12, 1, 0);
    if (rect_log.size() != 32) fail($sformatf("staircase gave %0d rectangles, not 32", rect_log.size()));
    settle();
    check_status();
  endtask

  // Four rectangles behind the header fill the output stage and the queue,
  // so the end-of-list waits at the close of the frame for a free place
  task automatic check_queue_full_at_close();
    vrd_scene scene;
    configure(16, 8, RESET_LAG_MASK, 32'h0000_0104, 32'h0000_2004, RESET_VERIFY);
    scene = new(16, 8);
    scene.video(0, 0, 1, 1, 2, PATTERN_30FPS, 0, 0);
    scene.video(6, 1, 7, 2, 2, PATTERN_30FPS, 0, 0);
    scene.video(12, 0, 13, 1, 2, PATTERN_30FPS, 0, 0);
    scene.video(3, 5, 4, 6, 2, PATTERN_30FPS, 0, 0);
    run_scene(scene, 0, 12, 0);
    rect_log.delete();
    desc_hold_until = cycle + 3000;
    run_scene(scene, 12, 1, 0);
    if (rect_log.size() != 4) fail($sformatf("held frame gave %0d rectangles, not 4", rect_log.size()));
    settle();
    check_status();
  endtask

  // The core sends status only after it has taken a configuration, so
  // STATUS_GEOM reads across a short core reset show the old status or the
  // new one, never the geometry of the reset values. The resets are stepped
  // over the ring clock and the handshake, whose phases decide how long the
  // core waits for its configuration. The first old status counts one
  // rectangle, and the new one none.
  task automatic check_status_across_reset();
    vrd_scene  scene;
    bit [31:0] old_status;
    bit [31:0] new_status;
    bit [31:0] value;
    int        first;
    int        reads;
    configure(12, 6, RESET_LAG_MASK, 32'h0000_0104, 32'h0000_2004, RESET_VERIFY);
    scene = new(12, 6);
    scene.video(4, 2, 5, 3, 2, PATTERN_30FPS, 0, 0);
    run_scene(scene, 0, 12, 0);
    settle();
    new_status = 32'h0000_060c;
    reads      = 24;
    for (int step = 0; step < 32; step++) begin
      ring_read(ADDR_STATUS_GEOM, old_status);
      first = ring_next_id;
      for (int i = 0; i < reads; i++) ring_send(KIND_READ, 6'(RING_NODE), ADDR_STATUS_GEOM, 32'd0);
      repeat (2) @(posedge ring_clk);
      repeat (step) @(posedge clk);
      core_reset(3);
      ring_drain();
      for (int i = 0; i < reads; i++) begin
        value = ring_response[(first + i) % RESPONSE_SLOTS][31:0];
        if (value != old_status && value != new_status) begin
          fail($sformatf("STATUS_GEOM read %0d across core reset %0d shows %08h, expected %08h or %08h",
                         i, step, value, old_status, new_status));
        end
      end
      if (value != new_status) fail($sformatf("STATUS_GEOM still shows %08h after core reset %0d", value, step));
    end
    settle();
    check_status();
  endtask

  // Test mode clocks the ring domain from clk while ring_clk keeps running.
  // The ring agent rests, and messages are offered and taken on clk here.
  // The clock source changes while both resets are held and both clocks
  // are low.
  task automatic check_test_mode();
    bit [47:0] messages[$];
    bit [47:0] expected[$];
    bit [47:0] head;
    int        taken;
    int        waited;

    wait_idle(200000);
    ring_drain();
    fork
      core_reset_on();
      ring_reset_on();
    join
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    @(negedge clk);
    test_mode = 1'b1;
    model.reset_ring();
    status_known = 1'b0;
    repeat (4) @(posedge clk);
    fork
      core_reset_off();
      ring_reset_off();
    join
    wait_bitmap_ready(400);
    if (!model.core_cfg_valid) model.take_snapshot();

    // Register traffic at the clk rate
    for (int addr = 0; addr < 6; addr++) begin
      messages.push_back(ring_message(KIND_READ, 6'(RING_NODE), 8'(addr), 32'd0));
    end
    messages.push_back(ring_message(KIND_WRITE, 6'(RING_NODE), ADDR_GEOMETRY, 32'h0000_0a18));
    messages.push_back(ring_message(KIND_READ, 6'(RING_NODE), ADDR_GEOMETRY, 32'd0));
    messages.push_back(ring_message(KIND_READ, 6'd7, ADDR_ID, 32'h1234_5678));
    messages.push_back(ring_message(KIND_WRITE, 6'(RING_NODE), ADDR_VERIFY, 32'hffff_0306));
    messages.push_back(ring_message(KIND_WRITE_RESP, 6'(RING_NODE), ADDR_SCORE, 32'h0bad_cafe));
    messages.push_back(ring_message(KIND_READ, 6'(RING_NODE), ADDR_VERIFY, 32'd0));
    for (int i = 0; i < 12; i++) begin
      messages.push_back(ring_message(KIND_READ, 6'(RING_NODE), 8'(i % 6), 32'd0));
    end

    ring_out_ready = 1'b1;
    taken          = 0;
    fork
      begin
        foreach (messages[i]) begin
          @(negedge clk);
          ring_in_valid = 1'b1;
          ring_in_data  = messages[i];
          @(posedge clk);
          waited = 0;
          while (ring_in_ready !== 1'b1 && waited < 100) begin
            @(posedge clk);
            waited++;
          end
          if (waited == 100) begin
            fail($sformatf("test mode: ring message %0d never accepted", i));
            break;
          end
          expected.push_back(model.ring_access(messages[i]));
        end
        @(negedge clk);
        ring_in_valid = 1'b0;
      end
      begin
        for (int cycles = 0; cycles < 2000 && taken < messages.size(); cycles++) begin
          @(posedge clk);
          if (ring_out_valid === 1'b1) begin
            if (expected.size() == 0) begin
              fail($sformatf("test mode: unexpected ring message %s", hex48(ring_out_data)));
            end else begin
              head = expected.pop_front();
              if (ring_out_data !== head) begin
                fail($sformatf("test mode: ring message %0d is %s, expected %s", taken,
                               hex48(ring_out_data), hex48(head)));
              end
            end
            taken++;
          end
        end
      end
    join
    if (taken != messages.size()) begin
      fail($sformatf("test mode: %0d of %0d ring messages returned", taken, messages.size()));
    end
  endtask

  // ==========================================================================
  //  Error flag of revision 3
  // ==========================================================================

  localparam int RACE_STEPS = 40;

  task automatic expect_error_seen(bit value, string what);
    bit [31:0] status;
    ring_read(ADDR_STATUS, status);
    if (status[STATUS_ERROR_SEEN] !== value) begin
      fail($sformatf("%s: STATUS reads %08h, ERROR_SEEN is not %0b", what, status, value));
    end
  endtask

  // One frame of the scene with bitmap_last one beat early, or three late
  task automatic queue_error_frame(vrd_scene scene, int frame, bit late);
    bit [63:0] full[$];
    bit [63:0] beats[$];
    scene.build(frame, scene_random, full);
    if (late) begin
      beats = full;
      for (int i = 0; i < 3; i++) beats.push_back({scene_random.next(), scene_random.next()});
    end else begin
      beats = full[0:full.size() - 2];
    end
    queue_frame(beats, 0);
  endtask

  // Each kind of frame error sets the flag, which a read returns and clears.
  // A good frame leaves it set, and writes to STATUS leave it alone.
  task automatic check_error_seen();
    vrd_scene  scene;
    bit [47:0] response;
    bit [31:0] writes [2] = '{32'h0004_0000, 32'hffff_ffff};
    int        id;

    configure(12, 6, RESET_LAG_MASK, 32'h0000_0104, 32'h0000_2004, RESET_VERIFY);
    scene = small_scene(12, 6, 2);
    run_scene(scene, 0, 4, 0);
    settle();
    expect_error_seen(1'b0, "good frames");

    queue_error_frame(scene, 4, 1'b0);
    settle();
    expect_error_seen(1'b1, "early end");
    expect_error_seen(1'b0, "read after an early end");

    queue_error_frame(scene, 5, 1'b1);
    settle();
    expect_error_seen(1'b1, "late end");
    expect_error_seen(1'b0, "read after a late end");

    queue_error_frame(scene, 6, 1'b0);
    run_scene(scene, 7, 2, 0);
    settle();
    expect_error_seen(1'b1, "good frames after an early end");
    expect_error_seen(1'b0, "read after the good frames");

    queue_error_frame(scene, 9, 1'b1);
    settle();
    foreach (writes[i]) begin
      ring_post(ring_message(KIND_WRITE, 6'(RING_NODE), ADDR_STATUS, writes[i]), id);
      ring_wait(id, response);
      if (response[STATUS_ERROR_SEEN] !== 1'b1) begin
        fail($sformatf("write of %08h to STATUS responds %08h, without ERROR_SEEN", writes[i],
                       response[31:0]));
      end
    end
    expect_error_seen(1'b1, "writes to STATUS");
    expect_error_seen(1'b0, "read after the writes");
  endtask

  // A configuration take sends the last frame's status again, error bit
  // included, and the repeat must not set the flag. The same holds after a
  // ring reset, which clears the ring side's copy of that status.
  task automatic check_error_seen_take();
    vrd_scene  scene;
    bit [31:0] value;
    string     cases [2] = '{"take", "take after a ring reset"};

    for (int i = 0; i < 2; i++) begin
      scene = small_scene(12 + i, 6, 3 + i);
      queue_error_frame(scene, 0, 1'(i));
      settle();
      expect_error_seen(1'b1, {"error frame before a ", cases[i]});
      if (i == 1) ring_reset(2);
      configure(13 - i, 6, RESET_LAG_MASK, 32'h0000_0104, 32'h0000_2004, RESET_VERIFY);
      poll_geometry(13 - i, 6, cases[i]);
      settle();
      ring_read(ADDR_STATUS, value);
      if (value[16] !== 1'b1 || value[STATUS_ERROR_SEEN] !== 1'b0) begin
        fail($sformatf("%s: STATUS reads %08h, expected the error bit alone", cases[i], value));
      end
    end
  endtask

  // A read accepted in the ring cycle that loads a snapshot with a new error
  // returns the old STATUS, and the flag is set afterwards. Two reads go out
  // in consecutive ring cycles, one core cycle later after each error frame,
  // so that they step over the ring cycles of the status handover. Where
  // the first shows the old frame number and the second the new one, the
  // load fell at the edge between them.
  task automatic check_error_seen_race();
    vrd_scene  scene;
    bit [31:0] old_status;
    bit [31:0] new_status;
    bit [31:0] first;
    bit [31:0] second;
    bit [31:0] third;
    bit [47:0] response;
    int        ids [2];
    int        cycles [2];
    int        done;
    int        hits;
    bit        third_flag;

    configure(12, 6, RESET_LAG_MASK, 32'h0000_0104, 32'h0000_2004, RESET_VERIFY);
    scene = small_scene(12, 6, 5);
    run_scene(scene, 0, 2, 0);
    settle();
    check_status();

    hits = 0;
    for (int step = 0; step < RACE_STEPS; step++) begin
      old_status = model.status_value;
      done       = frames_done;
      queue_error_frame(scene, 2 + step, 1'(step % 2));
      wait (frames_done != done);

      // Posted between ring edges, so the first read is offered from the
      // next edge on and accepted one cycle later
      repeat (step) @(posedge clk);
      @(negedge ring_clk);
      ring_post(ring_message(KIND_READ, 6'(RING_NODE), ADDR_STATUS, 32'd0), ids[0]);
      ring_post(ring_message(KIND_READ, 6'(RING_NODE), ADDR_STATUS, 32'd0), ids[1]);
      ring_wait(ids[0], response);
      first = response[31:0];
      ring_wait(ids[1], response);
      second = response[31:0];
      settle();
      new_status = model.status_value;
      ring_read(ADDR_STATUS, third);

      foreach (ids[i]) cycles[i] = ring_accept_cycle[ids[i] % RESPONSE_SLOTS];
      if (cycles[1] != cycles[0] + 1) begin
        fail($sformatf("race step %0d: reads accepted in ring cycles %0d and %0d", step, cycles[0],
                       cycles[1]));
      end
      if (new_status[15:0] == old_status[15:0] || new_status[16] !== 1'b1) begin
        fail($sformatf("race step %0d: model status %08h after %08h", step, new_status, old_status));
      end

      // Frame number, error and restart tell old from new
      if (first[17:0] == old_status[17:0] && second[17:0] == new_status[17:0]) begin
        hits++;
        if (first[STATUS_ERROR_SEEN] !== 1'b0 || second[STATUS_ERROR_SEEN] !== 1'b1) begin
          fail($sformatf("race step %0d: reads across the load show %08h and %08h", step, first,
                         second));
        end
        third_flag = 1'b0;
      end else if (first[17:0] == old_status[17:0] && second[17:0] == old_status[17:0]) begin
        if (first[STATUS_ERROR_SEEN] !== 1'b0 || second[STATUS_ERROR_SEEN] !== 1'b0) begin
          fail($sformatf("race step %0d: reads before the load show %08h and %08h", step, first,
                         second));
        end
        third_flag = 1'b1;
      end else if (first[17:0] == new_status[17:0] && second[17:0] == new_status[17:0]) begin
        if (first[STATUS_ERROR_SEEN] !== 1'b1 || second[STATUS_ERROR_SEEN] !== 1'b0) begin
          fail($sformatf("race step %0d: reads after the load show %08h and %08h", step, first,
                         second));
        end
        third_flag = 1'b0;
      end else begin
        fail($sformatf("race step %0d: reads show %08h and %08h, status was %08h and then %08h",
                       step, first, second, old_status, new_status));
        third_flag = third[STATUS_ERROR_SEEN];
      end
      if (third[STATUS_ERROR_SEEN] !== third_flag) begin
        fail($sformatf("race step %0d: STATUS reads %08h after the load, ERROR_SEEN is not %0b",
                       step, third, third_flag));
      end
      if (verbose) $display("race step %0d: %08h %08h %08h", step, first, second, third);
    end
    $display("ERROR_SEEN race: %0d of %0d error frames read in the cycle of the load", hits,
             RACE_STEPS);
    if (hits == 0) fail("no read met the load of a new error");
  endtask

  // A ring reset alone clears the flag and a core reset alone keeps it, as a
  // read in the first ring cycle after each shows
  task automatic check_error_seen_resets();
    vrd_scene  scene;
    bit [47:0] response;
    int        id;
    int        posted;

    configure(12, 6, RESET_LAG_MASK, 32'h0000_0104, 32'h0000_2004, RESET_VERIFY);
    scene = small_scene(12, 6, 6);
    run_scene(scene, 0, 4, 0);
    queue_error_frame(scene, 4, 1'b0);
    settle();

    // Ring reset in mid-traffic, with the read offered throughout it
    queue_scene(scene, 5, 6, 0);
    repeat (300) @(posedge clk);
    ring_reset_on();
    repeat (2) @(posedge ring_clk);
    ring_post(ring_message(KIND_READ, 6'(RING_NODE), ADDR_STATUS, 32'd0), id);
    repeat (3) @(posedge ring_clk);
    ring_reset_off();
    ring_wait(id, response);
    if (ring_accept_cycle[id % RESPONSE_SLOTS] != ring_reset_end_cycle) begin
      fail($sformatf("STATUS read accepted in ring cycle %0d, the ring reset ended in %0d",
                     ring_accept_cycle[id % RESPONSE_SLOTS], ring_reset_end_cycle));
    end
    if (response[31:0] !== 32'd0) fail($sformatf("STATUS reads %08h after a ring reset", response[31:0]));
    wait_idle(200000);

    // The registers hold the defaults again
    configure(12, 6, RESET_LAG_MASK, 32'h0000_0104, 32'h0000_2004, RESET_VERIFY);
    queue_error_frame(scene, 11, 1'b1);
    settle();

    // Core reset in mid-traffic, with the read posted as the reset ends
    queue_scene(scene, 12, 6, 0);
    repeat (300) @(posedge clk);
    core_reset_on();
    repeat (4) @(posedge clk);
    core_reset_off();
    repeat (2) @(posedge clk);
    posted = ring_cycle;
    ring_post(ring_message(KIND_READ, 6'(RING_NODE), ADDR_STATUS, 32'd0), id);
    ring_wait(id, response);
    if (ring_accept_cycle[id % RESPONSE_SLOTS] != posted + 2) begin
      fail($sformatf("STATUS read accepted in ring cycle %0d, expected %0d",
                     ring_accept_cycle[id % RESPONSE_SLOTS], posted + 2));
    end
    if (response[STATUS_ERROR_SEEN] !== 1'b1) begin
      fail($sformatf("STATUS reads %08h after a core reset, without ERROR_SEEN", response[31:0]));
    end
    wait_bitmap_ready(4000);
    if (!model.core_cfg_valid) model.take_snapshot();
    wait_idle(200000);
    expect_error_seen(1'b0, "read after the core reset");
    settle();
    check_status();
  endtask

  // ==========================================================================
  //  Neighbor minimum
  // ==========================================================================

  function automatic bit [31:0] neighbor_score(int field);
    return RESET_SCORE | (32'(field) << 20);
  endfunction

  // Sorts the rectangles of the last frame by shape and checks them against
  // the shape tables, so that a wrong rule fails even where the model agrees
  task automatic check_neighbor_frame(int field, string what, output int signature [SHAPES][2]);
    int    x0;
    int    y0;
    int    x1;
    int    y1;
    int    shape;
    int    stray;
    int    candidates;
    string line;

    foreach (signature[s]) begin
      signature[s][0] = 0;
      signature[s][1] = 0;
    end
    stray = 0;
    foreach (rect_log[i]) begin
      x0    = int'(rect_log[i][6:0]);
      y0    = int'(rect_log[i][14:8]);
      x1    = int'(rect_log[i][22:16]);
      y1    = int'(rect_log[i][30:24]);
      shape = -1;
      for (int s = 0; s < SHAPES; s++) begin
        if (x0 >= shape_boxes[s][0] && y0 >= shape_boxes[s][1] &&
            x1 <= shape_boxes[s][2] && y1 <= shape_boxes[s][3]) shape = s;
      end
      if (shape < 0) begin
        stray++;
      end else begin
        signature[shape][0]++;
        signature[shape][1] += int'(rect_log[i][45:32]);
      end
    end

    // Every shape tile must hold a candidate of the one cadence
    candidates = 0;
    for (int i = 0; i < 120 * 68; i++) candidates += int'(model.candidate[i]);

    line = $sformatf("neighbor minimum %0d, %s: %0d rectangles;", field, what, rect_log.size());
    foreach (shape_names[s]) begin
      line = {line, $sformatf(" %s %0d/%0d", shape_names[s], signature[s][0], signature[s][1])};
    end
    $display("%s", line);

    if (candidates != SHAPE_CANDIDATES) begin
      fail($sformatf("%s: %0d candidates, expected %0d", what, candidates, SHAPE_CANDIDATES));
    end
    if (stray != 0) fail($sformatf("%s: %0d rectangles outside the shapes", what, stray));
    foreach (shape_names[s]) begin
      if (signature[s][0] != shape_rects[s][field] || signature[s][1] != shape_tiles[s][field]) begin
        fail($sformatf("%s, minimum %0d: %s has %0d rectangles of %0d tiles, expected %0d of %0d",
                       what, field, shape_names[s], signature[s][0], signature[s][1],
                       shape_rects[s][field], shape_tiles[s][field]));
      end
    end
  endtask

  // Two frames, so that the second is verified against a map of the same rule
  task automatic run_neighbor_frames(vrd_scene scene, inout int frame, input int field,
                                     input string what, output int signature [SHAPES][2]);
    run_scene(scene, frame, 1, 0);
    rect_log.delete();
    run_scene(scene, frame + 1, 1, 0);
    frame += 2;
    check_neighbor_frame(field, what, signature);
  endtask

  function automatic bit same_map(int first [SHAPES][2], int second [SHAPES][2]);
    foreach (first[s]) begin
      if (first[s][0] != second[s][0] || first[s][1] != second[s][1]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Locks the shapes at the defaults and returns the next frame
  task automatic lock_neighbor_scene(vrd_scene scene, output int frame);
    configure(120, 68, RESET_LAG_MASK, neighbor_score(0), RESET_CHANGES, RESET_VERIFY);
    frame = 0;
    run_scene(scene, frame, 22, 0);
    frame += 22;
  endtask

  // Every field value on the shapes, then a write in mid-frame
  task automatic neighbor_sweep();
    vrd_scene scene;
    int       frame;
    int       maps [8][SHAPES][2];
    int       map [SHAPES][2];
    scene = neighbor_scene();
    lock_neighbor_scene(scene, frame);

    for (int field = 0; field < 8; field++) begin
      ring_write(ADDR_SCORE, neighbor_score(field));
      wait_handover();
      run_neighbor_frames(scene, frame, field, "sweep", maps[field]);
    end
    if (!same_map(maps[0], maps[2])) fail("field values 0 and 2 gave different maps");
    for (int field = 1; field < 6; field++) begin
      if (same_map(maps[field], maps[field + 1])) begin
        fail($sformatf("minimums %0d and %0d gave the same map", field, field + 1));
      end
    end

    // A write in mid-frame waits for the frame to end. The frame holds after
    // 40 beats while the write and a handover's time pass, and keeps the
    // minimum of 7 that the sweep left.
    rect_log.delete();
    stop_after_beats = beats_accepted + 40;
    queue_scene(scene, frame, 1, 0);
    frame++;
    wait (beat_stop_hit);
    ring_write(ADDR_SCORE, neighbor_score(1));
    repeat (HANDOVER_WAIT) @(posedge ring_clk);
    stop_after_beats = -1;
    beat_stop_hit    = 1'b0;
    wait_idle(40000);
    check_neighbor_frame(7, "frame of the write", map);
    wait_handover();
    run_neighbor_frames(scene, frame, 1, "after the handover", map);
  endtask

  // The field across a ring reset alone and a core reset alone
  task automatic neighbor_resets();
    vrd_scene  scene;
    bit [31:0] value;
    int        frame;
    int        map [SHAPES][2];
    scene = neighbor_scene();
    lock_neighbor_scene(scene, frame);

    // A ring reset clears the field, while the core keeps 7 until
    // the next handover
    ring_write(ADDR_SCORE, neighbor_score(7));
    wait_handover();
    run_neighbor_frames(scene, frame, 7, "before ring reset", map);
    ring_reset(2);
    ring_read(ADDR_SCORE, value);
    if (value !== RESET_SCORE) fail($sformatf("SCORE reads %08h after a ring reset", value));
    run_neighbor_frames(scene, frame, 7, "after ring reset", map);
    ring_write(ADDR_SCORE, neighbor_score(3));
    wait_handover();
    run_neighbor_frames(scene, frame, 3, "after SCORE write", map);

    // A core reset keeps the field, and the core takes it again. The restart
    // clears the histories, so the shapes lock anew.
    core_reset(4);
    ring_read(ADDR_SCORE, value);
    if (value[22:20] !== 3'd3) fail($sformatf("SCORE reads %08h after a core reset", value));
    run_scene(scene, frame, 22, 0);
    frame += 22;
    run_neighbor_frames(scene, frame, 3, "after core reset", map);
  endtask

  // ==========================================================================
  //  Configuration handover at a frame's end
  // ==========================================================================

  localparam bit [31:0] GEOMETRY_16X8     = 32'h0000_0810;
  localparam bit [31:0] GEOMETRY_32X8     = 32'h0000_0820;
  localparam bit [31:0] GEOMETRY_40X16    = 32'h0000_1028;
  localparam int        SWEEP_COARSE      = 12;
  localparam int        SWEEP_FINE        = 32;
  localparam int        RING_RESET_CYCLES = 8;

  // 8*cur never reaches 9*area, so no rectangle passes
  localparam bit [31:0] VERIFY_NONE       = 32'h0000_0909;

  // An idle core holds a written configuration about 40 ns after the write
  // response, so a handover is open well before then
  localparam real       HANDOVER_NS       = 40.0;

  task automatic clear_lists();
    header_log.delete();
    end_log.delete();
    list_rect_log.delete();
    end_time_log.delete();
    start_gap_log.delete();
  endtask

  task automatic wait_lists(int count, int limit);
    int waited;
    waited = 0;
    while (end_log.size() < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d of %0d descriptor lists came within %0d cycles", end_log.size(), count,
                       limit));
        break;
      end
    end
  endtask

  function automatic void list_rule(string what, int skip, int lists, int cols, int rows,
                                    bit no_rects);
    rule_what     = what;
    rule_skip     = skip;
    rule_cols     = cols;
    rule_rows     = rows;
    rule_no_rects = no_rects;
    rule_lists    = lists;
  endfunction

  function automatic string list_text(int index);
    if (index >= header_log.size() || index >= end_log.size()) return "no list";
    return $sformatf("%0dx%0d error %0b with %0d rectangles", header_log[index][6:0],
                     header_log[index][14:8], header_log[index][45] | end_log[index][45],
                     list_rect_log[index]);
  endfunction

  // List `index` since clear_lists ran cols x rows without error
  function automatic bit list_ran(int index, int cols, int rows);
    if (index >= header_log.size() || index >= end_log.size()) return 1'b0;
    return int'(header_log[index][6:0]) == cols && int'(header_log[index][14:8]) == rows &&
           header_log[index][45] == 1'b0 && end_log[index][45] == 1'b0;
  endfunction

  // The frame after the held one found its first beat waiting at the end
  // of the held frame, and took it in the first cycle of the open link
  task automatic check_waiting_beat(string what);
    if (start_gap_log.size() < 2 || start_gap_log[1] != 2) begin
      fail($sformatf("%s: next frame's first beat accepted %0d cycles after the end-of-list, not 2",
                     what, (start_gap_log.size() < 2) ? -1 : start_gap_log[1]));
    end
  endtask

  // Four 2x2 film windows, and a 24 fps band on the wider geometry
  function automatic vrd_scene window_scene(int cols);
    vrd_scene scene;
    scene = new(cols, 8);
    scene.video(0, 0, 1, 1, 2, PATTERN_30FPS, 0, 0);
    scene.video(6, 1, 7, 2, 2, PATTERN_30FPS, 0, 0);
    scene.video(12, 0, 13, 1, 2, PATTERN_30FPS, 0, 0);
    scene.video(3, 5, 4, 6, 2, PATTERN_30FPS, 0, 0);
    if (cols >= 32) scene.video(20, 3, 27, 6, 5, PATTERN_24FPS, 0, 0);
    return scene;
  endfunction

  // The frame queued next holds after its first beat while one register
  // is written and its handover opens. The model takes the write for the
  // frame behind it.
  task automatic write_in_held_frame(bit [7:0] addr, bit [31:0] data);
    wait (beat_stop_hit);
    ring_write(addr, data);
    repeat (HANDOVER_WAIT) @(posedge ring_clk);
    if (end_log.size() != 0) fail("held frame ended before its first beat was released");
    model.take_snapshot();
    stop_after_beats = -1;
    beat_stop_hit    = 1'b0;
  endtask

  // VERIFY written during a 16x8 frame of two beats, the next bitmap
  // waiting at the frame's end and every descriptor taken at once
  task automatic handover_verify();
    vrd_scene scene;
    configure(16, 8, RESET_LAG_MASK, 32'h0000_0104, 32'h0000_2004, RESET_VERIFY);
    scene = window_scene(16);
    run_scene(scene, 0, 12, 0);

    clear_lists();
    stop_after_beats = beats_accepted + 1;
    queue_scene(scene, 12, 13, 0);
    list_rule($sformatf("VERIFY %08h answered during a frame, which no rectangle passes", VERIFY_NONE),
              1, 12, 16, 8, 1'b1);
    write_in_held_frame(ADDR_VERIFY, VERIFY_NONE);
    wait_lists(13, 40000);
    wait_idle(40000);

    if (end_log.size() != 13) fail($sformatf("VERIFY write: %0d lists, expected 13", end_log.size()));
    else if (list_rect_log[0] == 0) fail("VERIFY write: the frame of the write sent no rectangle");
    check_waiting_beat("VERIFY write");
    settle();
    check_status();

    ring_write(ADDR_VERIFY, RESET_VERIFY);
    wait_handover();
  endtask

  // GEOMETRY written during a 16x8 frame, with 32x8 bitmaps behind it
  task automatic handover_geometry();
    vrd_scene scene;
    vrd_scene wide;
    scene = window_scene(16);
    wide  = window_scene(32);
    ring_write(ADDR_GEOMETRY, GEOMETRY_16X8);
    wait_handover();

    clear_lists();
    stop_after_beats = beats_accepted + 1;
    queue_scene(scene, 25, 1, 0);
    queue_scene(wide, 0, 8, 0);
    list_rule("GEOMETRY 32x8 answered during a 16x8 frame, with 32x8 bitmaps behind it", 1, 8, 32, 8,
              1'b0);
    write_in_held_frame(ADDR_GEOMETRY, GEOMETRY_32X8);
    wait_lists(9, 40000);
    wait_idle(40000);

    if (end_log.size() != 9) fail($sformatf("GEOMETRY write: %0d lists, expected 9", end_log.size()));
    check_waiting_beat("GEOMETRY write");
    settle();
    check_status();
  endtask

  // GEOMETRY writes posted at points swept over a 16x8 frame, without a
  // hold, with three 32x8 bitmaps queued behind it. The last steps move one
  // cycle at a time over the frame's end, where a handover that opens too
  // late for the frame-end cycle serves the frame after the next one. The
  // bench reads the choice from the next frame's header.
  task automatic handover_geometry_sweep();
    vrd_scene  scene;
    vrd_scene  wide;
    bit [47:0] response;
    int        length;
    int        offset;
    int        started;
    int        id;
    int        next;
    int        later;
    real       answered;
    real       ahead;
    string     what;
    scene = window_scene(16);
    wide  = window_scene(32);
    ring_write(ADDR_GEOMETRY, GEOMETRY_16X8);
    wait_handover();
    run_scene(scene, 0, 2, 0);

    // The fine steps post the write 48 to 17 cycles before the end-of-list,
    // and the response leaves the node two or three ring cycles later
    length = last_descriptor;
    next   = 0;
    later  = 0;
    for (int step = 0; step < SWEEP_COARSE + SWEEP_FINE; step++) begin
      if (step < SWEEP_COARSE) offset = step * (length - 48) / SWEEP_COARSE;
      else offset = length - 48 + (step - SWEEP_COARSE);

      // Frames start on the ring clock's rhythm after a handover, so each
      // step moves the start by whole clk cycles to meet other ring phases
      repeat (step % 8) @(posedge clk);
      started = frames_started;
      clear_lists();
      queue_scene(scene, 2 + step, 1, 0);
      queue_scene(wide, 3 * step, 3, 0);
      wait (frames_started != started);
      repeat (offset) @(posedge clk);
      if (end_log.size() != 0) begin
        fail($sformatf("sweep step %0d: the 16x8 frame ended before the write", step));
      end

      choice_config      = model.snapshot();
      choice_config.cols = 32;
      choice_config.rows = 8;
      choice_armed       = 1'b1;
      list_rule($sformatf("GEOMETRY 32x8 answered during a 16x8 frame (sweep step %0d)", step), 2, 2,
                32, 8, 1'b0);
      ring_post(ring_message(KIND_WRITE, 6'(RING_NODE), ADDR_GEOMETRY, GEOMETRY_32X8), id);
      ring_wait(id, response);
      answered = ring_return_ns[id % RESPONSE_SLOTS];
      wait_lists(4, 20000);
      wait_idle(20000);

      if (end_log.size() != 4) begin
        fail($sformatf("sweep step %0d: %0d lists, expected 4", step, end_log.size()));
        continue;
      end
      ahead = end_time_log[0] - answered;
      what  = $sformatf("GEOMETRY 32x8 answered %0.1f ns %s a 16x8 frame's end-of-list",
                        (ahead < 0.0) ? -ahead : ahead, (ahead < 0.0) ? "after" : "before");
      if (verbose) $display("sweep step %0d: %s, next frame %s", step, what, list_text(1));
      if (list_ran(1, 32, 8)) begin
        next++;
      end else if (ahead >= HANDOVER_NS) begin
        fail($sformatf("%s: the next bitmap ran %s", what, list_text(1)));
      end else begin
        later++;
      end

      ring_write(ADDR_GEOMETRY, GEOMETRY_16X8);
      wait_handover();
    end
    $display("handover sweep: %0d of %0d writes served the next frame, %0d the one after it", next,
             SWEEP_COARSE + SWEEP_FINE, later);
    settle();
    check_status();
  endtask

  // ==========================================================================
  //  Resets of both domains
  // ==========================================================================

  // A core reset of three cycles inside a ring reset of eight, starting just
  // after ring edge `ring_edge` of it, while a 16x8 frame waits under
  // back-pressure and a GEOMETRY write holds a handover open. Together they
  // count as a reset of both domains, so the next frame runs the defaults.
  task automatic handover_short_reset();
    vrd_scene  scene;
    vrd_scene  desktop;
    bit [31:0] value;
    string     what;
    scene   = window_scene(16);
    desktop = desktop_scene();
    for (int ring_edge = 1; ring_edge < RING_RESET_CYCLES; ring_edge++) begin
      what = $sformatf("both resets, the core's after ring edge %0d of the ring's", ring_edge);
      ring_write(ADDR_GEOMETRY, GEOMETRY_16X8);
      wait_handover();
      desc_hold_until = cycle + 1_000_000;
      queue_scene(scene, ring_edge, 1, 0);
      wait_signal_high(1'b0, 4000);

      // Handover open, which the core cannot take
      ring_write(ADDR_GEOMETRY, GEOMETRY_40X16);
      repeat (4) @(posedge ring_clk);

      ring_reset_on();
      repeat (ring_edge) @(posedge ring_clk);
      core_reset_on();
      repeat (3) @(posedge clk);
      core_reset_off();
      repeat (RING_RESET_CYCLES - ring_edge) @(posedge ring_clk);
      ring_reset_off();
      desc_hold_until = 0;

      repeat (3) @(posedge ring_clk);
      ring_read(ADDR_GEOMETRY, value);
      if (value !== RESET_GEOMETRY) fail($sformatf("%s: GEOMETRY reads %08h", what, value));
      wait_bitmap_ready(4000);
      clear_lists();
      list_rule(what, 0, 1, 120, 68, 1'b0);
      run_scene(desktop, 0, 1, 0);
      if (end_log.size() != 1) fail($sformatf("%s: %0d lists, expected 1", what, end_log.size()));
      settle();
      ring_read(ADDR_STATUS_GEOM, value);
      if (value[14:0] !== 15'h4478) fail($sformatf("%s: STATUS_GEOM reads %08h", what, value));
      ring_read(ADDR_STATUS, value);
      if (value[16] !== 1'b0 || value[STATUS_ERROR_SEEN] !== 1'b0) begin
        fail($sformatf("%s: STATUS reads %08h, with an error", what, value));
      end
    end
  endtask

  // Both resets low from power-up. The core reset ends after three clk
  // cycles, before the first ring_clk edge, and the ring reset after six
  // ring cycles. The run means something only from a random start state
  // (make sim-powerup), since from X or from all zeros no flop holds a
  // configuration that nobody wrote.
  task automatic test_powerup();
    vrd_scene  scene;
    bit [31:0] value;
    watchdog_ns = 200_000.0;
    repeat (3) @(posedge clk);
    core_reset_off();
    if (ring_cycle != 0) fail("rst_n released after the first ring_clk edge");
    repeat (6) @(posedge ring_clk);
    ring_reset_off();
    wait_bitmap_ready(4000);

    ring_read(ADDR_GEOMETRY, value);
    if (value !== RESET_GEOMETRY) fail($sformatf("GEOMETRY reads %08h after power-up", value));
    scene = desktop_scene();
    clear_lists();
    list_rule("first frame after power-up", 0, 1, 120, 68, 1'b0);
    run_scene(scene, 0, 1, 0);
    if (end_log.size() != 1) fail($sformatf("power-up: %0d lists, expected 1", end_log.size()));
    settle();
    ring_read(ADDR_STATUS_GEOM, value);
    if (value[14:0] !== 15'h4478) fail($sformatf("STATUS_GEOM reads %08h after the first frame", value));
    ring_read(ADDR_STATUS, value);
    if (value[16] !== 1'b0 || value[STATUS_ERROR_SEEN] !== 1'b0) begin
      fail($sformatf("STATUS reads %08h after the first frame, with an error", value));
    end
  endtask

  // Reset and a few frames, for the four-state check of the outputs
  task automatic test_resetx();
    vrd_scene scene;
    watchdog_ns = 1_000_000.0;
    startup();
    configure(8, 4, RESET_LAG_MASK, RESET_SCORE, RESET_CHANGES, RESET_VERIFY);
    scene = small_scene(8, 4, 0);
    run_scene(scene, 0, 4, 0);
    core_reset(3);
    ring_reset(3);
    run_scene(scene, 4, 2, 0);
  endtask

  // ==========================================================================
  //  Main
  // ==========================================================================

  initial begin : sequencer
    test_name   = "workload";
    seed        = 1;
    watchdog_ns = 1_000_000.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    model        = new();
    core_random  = new(seed * 3 + 1);
    ring_random  = new(seed * 5 + 2);
    scene_random = new(seed * 7 + 3);
    $display("test %s seed %0d clock %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":  test_workload();
      "small":     test_small();
      "reset":     test_reset();
      "midreset":  test_midreset();
      "count":     test_count();
      "stress":    test_stress();
      "sizewrite": test_sizewrite();
      "table":     test_table();
      "stripes":   test_stripes();
      "cadence":   test_cadence();
      "powerup":   test_powerup();
      "resetx":    test_resetx();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

  initial begin : watchdog
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
