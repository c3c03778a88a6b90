// ============================================================================
// uplink_decoder_tb.sv : self-checking testbench of the uplink decoder
// ============================================================================
`timescale 1ns / 1ps


module uplink_decoder_tb;
  import uld_model_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] ADDRESS_ID            = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL          = 12'h004;
  localparam logic [11:0] ADDRESS_LOCK_CFG      = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS        = 12'h00C;
  localparam logic [11:0] ADDRESS_COUNTER_CLEAR = 12'h010;
  localparam logic [11:0] ADDRESS_INJECT_RESET  = 12'h014;
  localparam logic [11:0] ADDRESS_INJECT_SRAM   = 12'h018;
  localparam logic [11:0] ADDRESS_REVISION      = 12'h01C;
  localparam logic [11:0] ADDRESS_MISMATCH      = 12'h100;
  localparam logic [11:0] ADDRESS_LANE_COUNTERS = 12'h200;

  localparam logic [31:0] ID_VALUE       = 32'h554C_4441;
  localparam logic [31:0] CTRL_RESET     = 32'h0000_001F;
  localparam logic [31:0] LOCK_CFG_RESET = 32'h0000_0302;
  localparam logic [31:0] CTRL_MASK      = 32'h0000_001F;
  localparam logic [31:0] LOCK_CFG_MASK  = 32'h0000_0F0F;

  localparam int LANE_COUNTERS = 7;
  localparam int RECEIVED      = 0;
  localparam int DROPPED       = 1;
  localparam int SYNC_LOSSES   = 2;
  localparam int BCH_CORRECTED = 3;
  localparam int BCH_FAILED    = 4;
  localparam int SECDED_SINGLE = 5;
  localparam int SECDED_DOUBLE = 6;

  localparam int CORE_UNITS = 21;
  localparam int UNIT_CHIEN = 17;

  // ==========================================================================
  // Stimulus settings
  // ==========================================================================
  localparam int PROFILE_OFF      = -1;
  localparam int PROFILE_CLEAN    = 0;
  localparam int PROFILE_LIGHT    = 1;
  localparam int PROFILE_WORKLOAD = 2;
  localparam int PROFILE_PAYLOAD  = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL  = 2;

  localparam int RELEASE_NONE      = 0;
  localparam int RELEASE_CORE      = 1;
  localparam int RELEASE_AHB       = 2;
  localparam int RELEASE_AHB_AHEAD = 3;

  localparam int QUEUE_TARGET_BITS  = 1024;
  localparam int WINDOW_MARGIN_BITS = 64;

  localparam int REQUEST_FRAME   = 0;
  localparam int REQUEST_IDLE    = 1;
  localparam int REQUEST_PARTIAL = 2;
  localparam int REQUEST_SYNC    = 3;
  localparam int REQUEST_COUNTER = 4;

  // ==========================================================================
  // Types
  // ==========================================================================
  typedef int degree_list_t[$];

  typedef struct {
    int kind;
    int count;
    int sync_flip;
    int counter_flip;
    int error_count;
    int degrees [48];
    bit fixed;
    payload_t payload;
  } request_t;

  typedef struct {
    expected_frame_t frame;
    int              serial;
    bit              droppable;
    longint          cycle;
  } expectation_t;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================
  real  clk_period  = 12.5;
  real  hclk_period = 25.0;
  logic clk         = 1'b0;
  logic hclk        = 1'b0;
  logic rst_n       = 1'b0;
  logic hresetn     = 1'b0;

  logic [31:0] elink_data = '0;
  logic [63:0] agg_data;
  logic        agg_valid;
  logic        agg_last;
  logic        agg_ready  = 1'b0;
  logic        hsel       = 1'b0;
  logic [11:0] haddr      = '0;
  logic [1:0]  htrans     = 2'b00;
  logic        hwrite     = 1'b0;
  logic [2:0]  hsize      = 3'd2;
  logic [31:0] hwdata     = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        uncorrectable_error;
  logic        scan_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = '0;
  logic [7:0]  scan_out;

  // single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // hclk starts at an odd phase and runs unrelated to clk
  initial begin
    void'($value$plusargs("hclk_ns=%f", hclk_period));
    #(7.3);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  uplink_decoder dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .elink_data          (elink_data),
    .agg_data            (agg_data),
    .agg_valid           (agg_valid),
    .agg_last            (agg_last),
    .agg_ready           (agg_ready),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hrdata              (hrdata),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .uncorrectable_error (uncorrectable_error),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  string        test_name = "workload";
  bit           test_started = 1'b0;
  longint       seed      = 1;
  random_source random;
  int           failures  = 0;
  longint       cycle     = 0;
  bit           finished  = 1'b0;

  // lanes
  lane_serializer serializer        [LANES];
  lock_tracker    tracker           [LANES];
  longint         bits_pushed       [LANES];
  longint         bits_popped       [LANES];
  longint         header_ends       [LANES][$];
  logic [15:0]    pushed_tail       [LANES];
  request_t       requests          [LANES][$];
  longint         requested_bits    [LANES];
  longint         content_end       [LANES];
  logic [7:0]     next_counter      [LANES];
  int             stream_profile    [LANES];
  int             stream_index      [LANES];
  bit             lane_enabled      [LANES];
  bit             core_running      = 1'b0;
  bit             capturing         [LANES];
  int             capture_count     [LANES];
  logic [239:0]   capture_body      [LANES];
  int             capture_serial    [LANES];
  bit             capture_droppable [LANES];
  bit             drop_window       [LANES];
  longint         first_accept_cycle = -1;
  longint         last_capture_cycle = 0;

  // scoreboard
  expectation_t   expected_frames   [LANES][$];
  int             accepted          [LANES];
  int             serial_counter    [LANES];
  int             skipped           [LANES];
  int             delivered         [LANES];
  int             corrected_bits    [LANES];
  int             failed_frames     [LANES];
  int             single_expected   [LANES];
  int             double_expected   [LANES];
  int             loss_base         [LANES];
  int             expected_mismatch [UNITS];
  int             delivered_total     = 0;
  int             uncorrectable_total = 0;
  longint         last_delivery_cycle = 0;
  int             delivered_lanes     [$];

  // tag entry writes, as placed by the lanes and the deliveries

  // SRAM injection watch
  bit             sram_pending      [LANES];
  logic [31:0]    sram_mask         [LANES];
  int             sram_hit_word     [LANES];
  int             sram_hit_serial [LANES];

  // aggregator sink
  int             ready_mode        = READY_ALWAYS;
  int             ready_percent     = 100;
  int             beat_index        = 0;
  logic [63:0]    beats             [4];
  bit             hold_pending      = 1'b0;
  logic [63:0]    held_data;
  logic           held_last;

  // uncorrectable flag
  bit             sticky_expected   = 1'b0;
  longint         sticky_cycle      = 0;
  longint         clear_cycle       = 0;
  bit             output_checks     = 1'b0;
  bit             clear_pending     = 1'b0;

  // resets and bus
  longint         release_cycle     = 0;
  int             ahb_transfers     = 0;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void fail(string message);
    failures++;
    if (failures > 25) return;
    $display("BENCH FAIL %0t cycle %0d: %s", $realtime, cycle, message);
    if (failures == 25) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Frame stimulus
  // ==========================================================================
  // True when the sync pattern shows at any place other than the frame's own
  // header or a header that follows it, so lock stays predictable.
  function automatic bit false_sync(logic [15:0] tail, frame_t frame);
    logic [286:0] line;
    logic [15:0]  follow;
    for (int variant = 0; variant < 2; variant++) begin
      follow = (variant == 0) ? SYNC_PATTERN : 16'h0000;
      line   = {tail[14:0], frame, follow};
      for (int position = 15; position <= 286; position++) begin
        if (line[286 - position +: 16] == SYNC_PATTERN) begin
          if (position == 30) continue;
          if (position == 286 && variant == 0) continue;
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic int random_degree_not_in(degree_list_t used, int low, int high);
    int  degree;
    bit  taken;
    do begin
      degree = random.range(low, high);
      taken  = 1'b0;
      foreach (used[k]) if (used[k] == degree) taken = 1'b1;
    end while (taken);
    return degree;
  endfunction

  function automatic degree_list_t random_errors(int count);
    degree_list_t degrees;
    for (int k = 0; k < count; k++) degrees.push_back(random_degree_not_in(degrees, 0, CODE_BITS - 1));
    return degrees;
  endfunction

  // errors on data bits of the given payload words, -1 for none
  function automatic degree_list_t word_errors(int first, int second, int third);
    degree_list_t degrees;
    int           words [3];
    int           low;
    words = '{first, second, third};
    foreach (words[k]) begin
      if (words[k] < 0) continue;
      low = PARITY_BITS + DATA_BITS * (WORDS - 1 - words[k]);
      degrees.push_back(random_degree_not_in(degrees, low, low + DATA_BITS - 1));
    end
    return degrees;
  endfunction

  function automatic degree_list_t profile_errors(int profile, int index);
    degree_list_t degrees;
    int           pick;
    case (profile)
      PROFILE_LIGHT:    degrees = random_errors(random.below(4));
      PROFILE_PAYLOAD: begin
        pick = 1 + random.below(3);
        for (int k = 0; k < pick; k++) degrees.push_back(random_degree_not_in(degrees, PARITY_BITS, CODE_BITS - 1));
      end
      PROFILE_WORKLOAD: begin
        // bursts of the worst case: three flagged words in one macro
        if (index % 40 < 16) begin
          degrees = (index % 80 < 40) ? word_errors(0, 2, 4) : word_errors(1, 3, 5);
        end else begin
          pick = random.below(20);
          if (pick < 3)       degrees = random_errors(0);
          else if (pick < 7)  degrees = random_errors(1);
          else if (pick < 11) degrees = random_errors(2);
          else if (pick < 16) degrees = random_errors(3);
          else if (pick < 18) degrees = word_errors(6, 6, 7);
          else                degrees = random_errors(4 + random.below(4));
        end
      end
      default: ;
    endcase
    return degrees;
  endfunction

  // Tests only queue requests here. The lane driver turns them into bits,
  // so the frame builder has a single caller and the build stays small.
  function automatic void queue_request(int lane, int kind, int count, degree_list_t degrees = {},
                                        int sync_flip = -1, int counter_flip = -1,
                                        bit fixed = 1'b0, payload_t payload = '0);
    request_t request;
    request.kind         = kind;
    request.count        = count;
    request.sync_flip    = sync_flip;
    request.counter_flip = counter_flip;
    request.error_count  = degrees.size();
    request.fixed        = fixed;
    request.payload      = payload;
    foreach (request.degrees[k]) request.degrees[k] = (k < degrees.size()) ? degrees[k] : 0;
    requests[lane].push_back(request);
    requested_bits[lane] += count;
  endfunction

  function automatic void push_idle(int lane, int count);
    queue_request(lane, REQUEST_IDLE, count);
  endfunction

  function automatic void push_frame(int lane, degree_list_t degrees, int sync_flip = -1, int counter_flip = -1);
    queue_request(lane, REQUEST_FRAME, FRAME_BITS, degrees, sync_flip, counter_flip);
  endfunction

  function automatic void push_clean(int lane, int count);
    repeat (count) queue_request(lane, REQUEST_FRAME, FRAME_BITS);
  endfunction

  // The last bits of a clean frame, for a start in the middle of a frame.
  function automatic void push_partial(int lane, int count);
    queue_request(lane, REQUEST_PARTIAL, count);
  endfunction

  // A lone sync pattern with no frame behind it.
  function automatic void push_sync(int lane);
    queue_request(lane, REQUEST_SYNC, 16);
  endfunction

  // Frames that carry the given payload, whatever syncs it makes.
  function automatic void push_fixed(int lane, payload_t payload, int count);
    degree_list_t none;
    repeat (count) queue_request(lane, REQUEST_FRAME, FRAME_BITS, none, -1, -1, 1'b1, payload);
  endfunction

  // The next frame's counter, for jumps in the sequence.
  function automatic void set_counter(int lane, logic [7:0] value);
    degree_list_t none;
    queue_request(lane, REQUEST_COUNTER, 0, none, -1, -1, 1'b0, payload_t'(value));
  endfunction

  function automatic void append_idle(int lane, int count);
    serializer[lane].push_idle(count);
    bits_pushed[lane] += count;
    pushed_tail[lane] = (count >= 16) ? 16'h0000 : (pushed_tail[lane] << count);
  endfunction

  function automatic void materialize(int lane);
    request_t request;
    frame_t   frame;
    while (requests[lane].size() > 0) begin
      request = requests[lane].pop_front();
      requested_bits[lane] -= request.count;
      case (request.kind)
        REQUEST_IDLE: append_idle(lane, request.count);
        REQUEST_COUNTER: next_counter[lane] = request.payload[7:0];
        REQUEST_SYNC: begin
          for (int i = 15; i >= 0; i--) serializer[lane].bits.push_back(SYNC_PATTERN[i]);
          bits_pushed[lane] += 16;
          pushed_tail[lane]  = SYNC_PATTERN;
        end
        default: begin
          for (int attempt = 0; attempt < 64; attempt++) begin
            frame = build_frame(next_counter[lane], request.fixed ? request.payload : random.payload());
            for (int k = 0; k < request.error_count; k++)
              frame[request.degrees[k]] = ~frame[request.degrees[k]];
            if (request.sync_flip >= 0)
              frame[FRAME_BITS - 1 - request.sync_flip] = ~frame[FRAME_BITS - 1 - request.sync_flip];
            if (request.counter_flip >= 0)
              frame[BODY_BITS - 1 - request.counter_flip] = ~frame[BODY_BITS - 1 - request.counter_flip];
            if (request.fixed) break;
            if (!false_sync((request.kind == REQUEST_PARTIAL) ? 16'h0000 : pushed_tail[lane], frame)) break;
          end
          if (request.kind == REQUEST_PARTIAL) begin
            for (int i = request.count - 1; i >= 0; i--) serializer[lane].bits.push_back(frame[i]);
          end else begin
            serializer[lane].push_frame(frame);
            header_ends[lane].push_back(bits_pushed[lane] + 16);
          end
          bits_pushed[lane] += request.count;
          pushed_tail[lane]  = frame[15:0];
          next_counter[lane]++;
        end
      endcase
      content_end[lane] = bits_pushed[lane];
    end
  endfunction

  // Bits still to leave up to the last requested one. Idle filler counts
  // only where requests wait behind it.
  function automatic longint content_remaining(int lane);
    if (requests[lane].size() > 0) return bits_pushed[lane] + requested_bits[lane] - bits_popped[lane];
    return (content_end[lane] > bits_popped[lane]) ? content_end[lane] - bits_popped[lane] : 0;
  endfunction

  function automatic void stop_stream(int lane);
    stream_profile[lane] = PROFILE_OFF;
  endfunction

  // ==========================================================================
  // Lane driver and lock prediction
  // ==========================================================================
  function automatic void complete_capture(int lane);
    expectation_t entry;
    entry.frame     = expect_frame(capture_body[lane]);
    entry.serial    = capture_serial[lane];
    entry.droppable = capture_droppable[lane];
    entry.cycle     = cycle;
    expected_frames[lane].push_back(entry);
    last_capture_cycle = cycle;
  endfunction

  function automatic void track_bit(int lane, bit value);
    lock_event_t result;
    if (!core_running || !lane_enabled[lane]) return;
    result = tracker[lane].step(value);
    if (capturing[lane]) begin
      capture_body[lane] = {capture_body[lane][BODY_BITS-2:0], value};
      capture_count[lane]++;
      if (capture_count[lane] == BODY_BITS) begin
        capturing[lane] = 1'b0;
        complete_capture(lane);
      end
    end
    if (result == LOCK_ACCEPT) begin
      capturing[lane]         = 1'b1;
      capture_count[lane]     = tracker[lane].body_taken;
      capture_body[lane]      = 240'(tracker[lane].counter_value);
      capture_serial[lane]    = serial_counter[lane];
      serial_counter[lane]++;
      capture_droppable[lane] = drop_window[lane];
      accepted[lane]++;
      if (first_accept_cycle < 0) first_accept_cycle = cycle;
    end
  endfunction

  function automatic void drive_lanes();
    logic [7:0] value;
    for (int lane = 0; lane < LANES; lane++) begin
      if (stream_profile[lane] != PROFILE_OFF && content_remaining(lane) < QUEUE_TARGET_BITS) begin
        push_frame(lane, profile_errors(stream_profile[lane], stream_index[lane]));
        stream_index[lane]++;
      end
      materialize(lane);
      // whole idle frames keep the header phase of what is queued next
      if (serializer[lane].size() < 8) append_idle(lane, FRAME_BITS);
      value = serializer[lane].pop_byte();
      bits_popped[lane] += 8;
      elink_data[8*lane +: 8] = value;
      for (int i = 7; i >= 0; i--) track_bit(lane, value[i]);
      while (header_ends[lane].size() > 2 && header_ends[lane][1] + 512 < bits_popped[lane])
        void'(header_ends[lane].pop_front());
    end
  endfunction

  function automatic longint bits_since_header(int lane);
    longint result;
    result = 64'd1 << 40;
    for (int k = 0; k < header_ends[lane].size(); k++)
      if (header_ends[lane][k] <= bits_popped[lane]) result = bits_popped[lane] - header_ends[lane][k];
    return result;
  endfunction

  function automatic bit header_inside(int lane, longint first_bit, longint last_bit);
    for (int k = 0; k < header_ends[lane].size(); k++)
      if (header_ends[lane][k] >= first_bit && header_ends[lane][k] <= last_bit) return 1'b1;
    return 1'b0;
  endfunction

  initial begin : lane_driver
    forever begin
      @(posedge clk);
      #1;
      drive_lanes();
    end
  end

  // ==========================================================================
  // Aggregator sink and scoreboard
  // ==========================================================================
  function automatic string describe(expectation_t entry);
    return $sformatf("serial %0d counter %02h bits %0d uncorrectable %0d",
                     entry.serial, entry.frame.counter, entry.frame.decoded.bits,
                     entry.frame.decoded.uncorrectable);
  endfunction

  function automatic bit frame_matches(expectation_t entry, int lane);
    tag_t tag;
    tag = make_tag(lane, entry.frame.counter, entry.frame.decoded.bits, entry.frame.decoded.uncorrectable);
    for (int k = 0; k < 4; k++) if (beats[k] !== beat(entry.frame.payload, tag, k)) return 1'b0;
    return 1'b1;
  endfunction

  // What the readout delivers after the writer's copy of word w had the
  // injected bits inverted. Words that the decoder flags pass the engine.
  function automatic bit explain_injection(expectation_t entry, int lane, int word, logic [31:0] mask,
                                           payload_t payload, tag_t tag, output int doubles, output int singles);
    logic [31:0] stored;
    logic [25:0] flags;
    logic [25:0] data;
    secded_t     first_read;
    logic        uncorrectable;
    int          payload_bit;

    stored = secded_encode(payload_word(entry.frame.received, word)) ^ mask;
    flags  = '0;
    if (!entry.frame.decoded.uncorrectable)
      for (int k = 0; k < entry.frame.decoded.root_count; k++) begin
        if (entry.frame.decoded.roots[k] >= PARITY_BITS) begin
          payload_bit = entry.frame.decoded.roots[k] - PARITY_BITS;
          if (word_of_payload_bit(payload_bit) == word)
            flags[payload_bit % DATA_BITS] = ~flags[payload_bit % DATA_BITS];
        end
      end

    first_read    = secded_decode(stored);
    uncorrectable = entry.frame.decoded.uncorrectable;
    singles       = first_read.single_error;
    doubles       = 0;
    if (first_read.double_error) begin
      data          = stored[25:0];
      uncorrectable = 1'b1;
      doubles       = (flags != '0) ? 2 : 1;
    end else if (flags != '0) begin
      data = first_read.data ^ flags;
    end else begin
      data = first_read.data;
    end

    return tag === make_tag(lane, entry.frame.counter, entry.frame.decoded.bits, uncorrectable)
        && payload === replace_word(entry.frame.payload, word, data);
  endfunction

  function automatic void account(int lane, expectation_t entry);
    delivered[lane]++;
    delivered_total++;
    corrected_bits[lane] += entry.frame.decoded.bits;
    if (entry.frame.decoded.uncorrectable) failed_frames[lane]++;
  endfunction

  function automatic void report_mismatch(expectation_t entry, int lane, payload_t payload, tag_t tag);
    string words;
    words = "";
    for (int w = 0; w < WORDS; w++)
      if (payload_word(payload, w) !== payload_word(entry.frame.payload, w)) words = {words, $sformatf(" %0d", w)};
    fail($sformatf("lane %0d frame %s: got counter %02h bits %0d uncorrectable %0d reserved %09h, words differing:%s",
                   lane, describe(entry), tag[45:38], tag[37:36], tag[35], tag[34:0], words));
  endfunction

  function automatic void match_frame(int lane, payload_t payload, tag_t tag);
    expectation_t entry;
    int           doubles;
    int           singles;
    forever begin
      if (expected_frames[lane].size() == 0) begin
        fail($sformatf("lane %0d delivered an unexpected frame, counter %02h", lane, tag[45:38]));
        return;
      end
      entry = expected_frames[lane][0];
      if (frame_matches(entry, lane)) begin
        void'(expected_frames[lane].pop_front());
        account(lane, entry);
        return;
      end
      if (sram_pending[lane]) begin
        for (int word = 0; word < WORDS; word++) begin
          if (explain_injection(entry, lane, word, sram_mask[lane], payload, tag, doubles, singles)) begin
            void'(expected_frames[lane].pop_front());
            account(lane, entry);
            sram_pending[lane]      = 1'b0;
            sram_hit_word[lane]     = word;
            sram_hit_serial[lane] = entry.serial;
            double_expected[lane]  += doubles;
            single_expected[lane]  += singles;
            note($sformatf("lane %0d SRAM upset seen in word %0d of frame %0d", lane, word, entry.serial));
            return;
          end
        end
      end
      if (entry.droppable) begin
        void'(expected_frames[lane].pop_front());
        skipped[lane]++;
        continue;
      end
      report_mismatch(entry, lane, payload, tag);
      void'(expected_frames[lane].pop_front());
      return;
    end
  endfunction

  function automatic void frame_delivered();
    logic [255:0] all;
    payload_t     payload;
    tag_t         tag;
    int           lane;
    all     = {beats[0], beats[1], beats[2], beats[3]};
    payload = all[255:48];
    tag     = all[47:0];
    lane    = int'(tag[47:46]);
    last_delivery_cycle = cycle;
    delivered_lanes.push_back(lane);
    if (tag[35]) begin
      uncorrectable_total++;
      if (!sticky_expected) sticky_cycle = cycle;
      sticky_expected = 1'b1;
    end
    match_frame(lane, payload, tag);
  endfunction

  function automatic void check_aggregator();
    if (!rst_n) begin
      if (output_checks && agg_valid !== 1'b0) fail("agg_valid high while the core is in reset");
      beat_index   = 0;
      hold_pending = 1'b0;
      return;
    end
    if (hold_pending && (agg_valid !== 1'b1 || agg_data !== held_data || agg_last !== held_last))
      fail("aggregator beat changed while agg_ready was low");
    hold_pending = 1'b0;
    if (agg_valid === 1'b1) begin
      if (agg_last !== (beat_index == 3)) fail($sformatf("agg_last is %b on beat %0d", agg_last, beat_index));
      if (agg_ready) begin
        beats[beat_index] = agg_data;
        if (beat_index == 3) begin
          beat_index = 0;
          frame_delivered();
        end else begin
          beat_index++;
        end
      end else begin
        hold_pending = 1'b1;
        held_data    = agg_data;
        held_last    = agg_last;
      end
    end else if (agg_valid !== 1'b0) begin
      fail("agg_valid unknown");
    end
  endfunction

  function automatic void check_uncorrectable_pin();
    if (!rst_n) begin
      sticky_expected = 1'b0;
      clear_cycle     = cycle;
      return;
    end
    if (clear_pending) return;
    if (sticky_expected && cycle - sticky_cycle > 4 && uncorrectable_error !== 1'b1)
      fail("uncorrectable_error low after an uncorrectable frame");
    if (!sticky_expected && cycle - clear_cycle > 4 && uncorrectable_error !== 1'b0)
      fail("uncorrectable_error high with no uncorrectable frame delivered");
  endfunction

  // In shift mode the outputs carry scan data, so they are checked only with
  // scan_mode low.
  always @(posedge clk) begin
    cycle++;
    if (output_checks && !scan_mode) begin
      check_aggregator();
      check_uncorrectable_pin();
    end
  end

  initial begin : ready_driver
    forever begin
      @(posedge clk);
      #1;
      case (ready_mode)
        READY_ALWAYS: agg_ready = 1'b1;
        READY_STALL:  agg_ready = 1'b0;
        default:      agg_ready = random.chance(ready_percent);
      endcase
    end
  end

  always @(posedge hclk) begin
    if (output_checks && !hresetn && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail("hreadyout low or ERROR while hresetn is low");
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  // One transfer at a time. The address phase is driven 1 ns after an edge,
  // and the response is sampled on the edge. A single process runs the bus,
  // and the tasks below only hand it requests. The simulator copies a task
  // into every caller, and a bus sequence in each copy made the build several
  // hundred megabytes.
  bit          request_pending  = 1'b0;
  bit          request_done     = 1'b0;
  bit          request_write    = 1'b0;
  logic [11:0] request_address  = '0;
  logic [31:0] request_data     = '0;
  logic [2:0]  request_size     = 3'd2;
  int          request_release  = RELEASE_NONE;
  logic [31:0] response_data    = '0;
  bit          response_error   = 1'b0;
  bit          request_launched = 1'b0;
  realtime     request_sampled  = 0;

  initial begin : ahb_master
    bit error_cycle;
    forever begin
      wait (request_pending);
      request_pending = 1'b0;
      @(posedge hclk);
      #1;
      if (request_release == RELEASE_AHB_AHEAD) begin
        release_ahb();
        @(posedge hclk);
        #1;
      end
      hsel   = 1'b1;
      haddr  = request_address;
      htrans = 2'b10;
      hwrite = request_write;
      hsize  = request_size;
      request_launched = 1'b1;
      if (request_release == RELEASE_AHB) release_ahb();
      if (request_release == RELEASE_CORE) begin
        #4;
        release_core();
      end

      @(posedge hclk);
      if ((request_release == RELEASE_AHB || request_release == RELEASE_AHB_AHEAD) && hreadyout !== 1'b1)
        fail($sformatf("transfer at 0x%03h in the first cycle after hresetn rose was not accepted", request_address));
      while (hreadyout !== 1'b1) @(posedge hclk);
      request_sampled = $realtime;
      #1;
      hsel   = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      hwdata = request_data;

      error_cycle = 1'b0;
      forever begin
        @(posedge hclk);
        if (hreadyout === 1'b1) break;
        error_cycle = (hresp === 1'b1);
      end
      response_error = (hresp === 1'b1);
      response_data  = hrdata;
      if (response_error && !error_cycle)
        fail($sformatf("ERROR response at 0x%03h without its first cycle", request_address));
      if (!response_error && hresp !== 1'b0) fail($sformatf("hresp unknown at 0x%03h", request_address));
      ahb_transfers++;
      request_done = 1'b1;
    end
  end

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input logic [2:0] size, output logic [31:0] read_data, output bit error,
                              input int release_kind = RELEASE_NONE);
    request_write   = write;
    request_address = address;
    request_data    = write_data;
    request_size    = size;
    request_release  = release_kind;
    request_done     = 1'b0;
    request_launched = 1'b0;
    request_pending  = 1'b1;
    wait (request_done);
    read_data = response_data;
    error     = response_error;
  endtask

  // Back-to-back transfers: the second address phase overlaps the first
  // data phase.
  task automatic ahb_pipelined(input bit first_write, input logic [11:0] first_address, input logic [31:0] first_data,
                               input bit second_write, input logic [11:0] second_address, input logic [31:0] second_data,
                               output logic [31:0] first_read, output logic [31:0] second_read);
    @(posedge hclk);
    #1;
    hsel   = 1'b1;
    haddr  = first_address;
    htrans = 2'b10;
    hwrite = first_write;
    hsize  = 3'd2;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    #1;
    haddr  = second_address;
    hwrite = second_write;
    hwdata = first_data;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    if (hresp !== 1'b0) fail("ERROR on the first of two pipelined transfers");
    first_read = hrdata;
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = second_data;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    if (hresp !== 1'b0) fail("ERROR on the second of two pipelined transfers");
    second_read = hrdata;
    ahb_transfers += 2;
  endtask

  // A write that is not for this slave: another slave's select, or an IDLE
  // transfer. The slave must answer OKAY at once and change nothing.
  task automatic ahb_ignored_write(input bit selected, input logic [11:0] address, input logic [31:0] value);
    @(posedge hclk);
    #1;
    hsel   = selected;
    haddr  = address;
    htrans = selected ? 2'b00 : 2'b10;
    hwrite = 1'b1;
    hsize  = 3'd2;
    @(posedge hclk);
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = value;
    repeat (3) begin
      @(posedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("slave answered a transfer %s", selected ? "of type IDLE" : "while not selected"));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    ahb_transfer(1'b0, address, 32'd0, 3'd2, value, error);
    if (error) fail($sformatf("ERROR response reading 0x%03h", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    bit          error;
    logic [31:0] unused;
    ahb_transfer(1'b1, address, value, 3'd2, unused, error);
    if (error) fail($sformatf("ERROR response writing 0x%03h", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads %08h, expected %08h (mask %08h)", name, value, expected, mask));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size);
    bit          error;
    logic [31:0] value;
    ahb_transfer(write, address, 32'hFFFF_FFFF, size, value, error);
    if (!error) fail($sformatf("%s of 0x%03h size %0d completed OKAY, expected ERROR",
                               write ? "write" : "read", address, size));
  endtask

  // ==========================================================================
  // Resets and configuration
  // ==========================================================================
  function automatic void clear_lane_bookkeeping(int lane);
    accepted[lane]        = 0;
    skipped[lane]         = 0;
    delivered[lane]       = 0;
    corrected_bits[lane]  = 0;
    failed_frames[lane]   = 0;
    single_expected[lane] = 0;
    double_expected[lane] = 0;
    loss_base[lane]       = tracker[lane].losses;
  endfunction

  function automatic void release_core();
    rst_n         = 1'b1;
    core_running  = 1'b1;
    release_cycle = cycle;
    clear_cycle   = cycle;
    for (int lane = 0; lane < LANES; lane++) tracker[lane].restart();
  endfunction

  function automatic void release_ahb();
    hresetn = 1'b1;
  endfunction

  function automatic void assert_core_reset();
    rst_n        = 1'b0;
    core_running = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      stream_profile[lane] = PROFILE_OFF;
      serializer[lane].flush();
      requests[lane].delete();
      requested_bits[lane] = 0;
      bits_pushed[lane]  = bits_popped[lane];
      content_end[lane]  = bits_popped[lane];
      pushed_tail[lane]  = 16'h0000;
      header_ends[lane].delete();
      capturing[lane]    = 1'b0;
      expected_frames[lane].delete();
      sram_pending[lane] = 1'b0;
      drop_window[lane]  = 1'b0;
      lane_enabled[lane] = 1'b1;
      tracker[lane].restart();
      tracker[lane].configure(2, 3);
      clear_lane_bookkeeping(lane);
    end
    foreach (expected_mismatch[u]) expected_mismatch[u] = 0;
    sticky_expected = 1'b0;
  endfunction

  function automatic void apply_ctrl(logic [31:0] value);
    for (int lane = 0; lane < LANES; lane++) begin
      if (value[lane] && !lane_enabled[lane]) begin
        tracker[lane].restart();
        lane_enabled[lane] = 1'b1;
      end else if (!value[lane] && lane_enabled[lane]) begin
        lane_enabled[lane] = 1'b0;
        capturing[lane]    = 1'b0;
        tracker[lane].restart();
      end
    end
  endfunction

  task automatic write_ctrl(input logic [31:0] value);
    apply_ctrl(value);
    reg_write(ADDRESS_CTRL, value);
  endtask

  task automatic write_lock_cfg(input logic [31:0] value);
    for (int lane = 0; lane < LANES; lane++) tracker[lane].configure(value[3:0], value[11:8]);
    reg_write(ADDRESS_LOCK_CFG, value);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Waits until lane's last header ended the given number of cycles ago.
  task automatic wait_after_header(input int lane, input int cycles_after);
    longint deadline;
    deadline = cycle + 4000;
    forever begin
      @(posedge clk);
      #2;
      if (bits_since_header(lane) >= 8 * cycles_after && bits_since_header(lane) < 8 * cycles_after + 8) break;
      if (cycle > deadline) begin
        fail($sformatf("lane %0d shows no header to time a control write", lane));
        break;
      end
    end
  endtask

  // A control write that changes lane's behaviour is placed between two
  // headers, so the lock prediction does not depend on its exact latency.
  task automatic timed_ctrl(input int lane, input logic [31:0] value);
    longint first_bit;
    wait_after_header(lane, 1);
    first_bit = bits_popped[lane];
    write_ctrl(value);
    if (header_inside(lane, first_bit, bits_popped[lane] + WINDOW_MARGIN_BITS))
      fail($sformatf("bench timing: CTRL write on lane %0d overlapped a header", lane));
  endtask

  // ==========================================================================
  // Counter checks
  // ==========================================================================
  function automatic int expected_lane_counter(int lane, int counter);
    int value;
    case (counter)
      RECEIVED:      value = accepted[lane] - skipped[lane];
      DROPPED:       value = skipped[lane];
      SYNC_LOSSES:   value = tracker[lane].losses - loss_base[lane];
      BCH_CORRECTED: value = corrected_bits[lane];
      BCH_FAILED:    value = failed_frames[lane];
      SECDED_SINGLE: value = single_expected[lane];
      default:       value = double_expected[lane];
    endcase
    return (value > 16'hFFFF) ? 16'hFFFF : value;
  endfunction

  function automatic string counter_name(int counter);
    case (counter)
      RECEIVED:      return "FRAMES_RECEIVED";
      DROPPED:       return "FRAMES_DROPPED";
      SYNC_LOSSES:   return "SYNC_LOSSES";
      BCH_CORRECTED: return "BCH_CORRECTED";
      BCH_FAILED:    return "BCH_FAILED";
      SECDED_SINGLE: return "SECDED_SINGLE";
      default:       return "SECDED_DOUBLE";
    endcase
  endfunction

  task automatic read_lane_counter(input int lane, input int counter, output int value);
    logic [31:0] word;
    reg_read(ADDRESS_LANE_COUNTERS + 12'(32 * lane + 4 * counter), word);
    value = int'(word[15:0]);
  endtask

  task automatic check_lane_counters();
    int value;
    for (int lane = 0; lane < LANES; lane++)
      for (int counter = 0; counter < LANE_COUNTERS; counter++) begin
        read_lane_counter(lane, counter, value);
        if (value != expected_lane_counter(lane, counter))
          fail($sformatf("%s[%0d] reads %0d, expected %0d", counter_name(counter), lane, value,
                         expected_lane_counter(lane, counter)));
      end
  endtask

  task automatic check_mismatch_counters();
    logic [31:0] value;
    for (int unit = 0; unit < UNITS; unit++) begin
      reg_read(ADDRESS_MISMATCH + 12'(4 * unit), value);
      if (value[15:0] != expected_mismatch[unit])
        fail($sformatf("MISMATCH[%0d] reads %0d, expected %0d", unit, value[15:0], expected_mismatch[unit]));
    end
  endtask

  task automatic read_mismatch(input int unit, output int value);
    logic [31:0] word;
    reg_read(ADDRESS_MISMATCH + 12'(4 * unit), word);
    value = int'(word[15:0]);
  endtask

  // The flag drops when the write reaches the core, before the bus sees the
  // end of the transfer, so the pin is not judged while the write is open.
  task automatic clear_uncorrectable();
    clear_pending = 1'b1;
    reg_write(ADDRESS_STATUS, 32'h0000_0100);
    sticky_expected = 1'b0;
    clear_cycle     = cycle;
    clear_pending   = 1'b0;
  endtask

  task automatic check_lane_locked(input logic [3:0] expected);
    logic [31:0] value;
    reg_read(ADDRESS_STATUS, value);
    if (value[3:0] !== expected) fail($sformatf("STATUS.LANE_LOCKED reads %h, expected %h", value[3:0], expected));
  endtask

  function automatic logic [3:0] predicted_locked();
    logic [3:0] mask;
    for (int lane = 0; lane < LANES; lane++)
      mask[lane] = core_running && lane_enabled[lane] && tracker[lane].state == LOCKED;
    return mask;
  endfunction

  // ==========================================================================
  // Run control
  // ==========================================================================
  task automatic wait_buffer_ready(input bit early_check = 1'b1);
    logic [31:0] value;
    if (early_check) begin
      repeat (12) @(posedge hclk);
      reg_read(ADDRESS_STATUS, value);
      if (value[7:4] !== 4'h0) fail("BUFFER_READY set before the initial fill could finish");
    end
    forever begin
      reg_read(ADDRESS_STATUS, value);
      if (value[7:4] === 4'hF) break;
      if (cycle - release_cycle > 600) begin
        fail($sformatf("BUFFER_READY not set %0d cycles after reset", cycle - release_cycle));
        break;
      end
    end
    if (cycle - release_cycle < 256) fail($sformatf("BUFFER_READY after only %0d cycles", cycle - release_cycle));
  endtask

  task automatic start_up();
    int model_failures;
    model_failures = self_check(seed);
    if (model_failures != 0) fail($sformatf("reference model self-check: %0d failures", model_failures));
    else note("reference model self-check passed");

    repeat (3) @(posedge hclk);
    #1;
    release_ahb();
    #(37.1);
    release_core();
    output_checks = 1'b1;
    wait_buffer_ready();
  endtask

  task automatic start_streams(input int profile, input bit aligned);
    int offset;
    offset = random.below(8);
    for (int lane = 0; lane < LANES; lane++) begin
      push_idle(lane, aligned ? offset : random.below(FRAME_BITS));
      stream_index[lane]   = 0;
      stream_profile[lane] = profile;
    end
  endtask

  function automatic bit pending_frames();
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < expected_frames[lane].size(); k++) if (!expected_frames[lane][k].droppable) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit lanes_busy();
    for (int lane = 0; lane < LANES; lane++)
      if (content_remaining(lane) > 0 || capturing[lane]) return 1'b1;
    return 1'b0;
  endfunction

  // Stops every stream and waits until all that was sent is delivered.
  task automatic drain(input int timeout_cycles = 6000);
    longint deadline;
    for (int lane = 0; lane < LANES; lane++) stop_stream(lane);
    deadline = cycle + timeout_cycles;
    while (lanes_busy() && cycle < deadline) wait_cycles(8);
    ready_mode = READY_ALWAYS;
    while ((pending_frames() || beat_index != 0) && cycle < deadline) wait_cycles(8);
    wait_cycles(200);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < expected_frames[lane].size(); k++) begin
        if (expected_frames[lane][k].droppable) skipped[lane]++;
        else fail($sformatf("lane %0d frame %s never delivered", lane, describe(expected_frames[lane][k])));
      end
      expected_frames[lane].delete();
      drop_window[lane] = 1'b0;
    end
  endtask

  task automatic finish_run();
    logic [31:0] value;
    drain();
    check_lane_counters();
    check_mismatch_counters();
    reg_read(ADDRESS_STATUS, value);
    if (value[8] !== sticky_expected)
      fail($sformatf("STATUS.UNCORRECTABLE reads %b, expected %b", value[8], sticky_expected));
    note($sformatf("frames %0d (lanes %0d %0d %0d %0d), uncorrectable %0d, dropped %0d %0d %0d %0d, AHB transfers %0d",
                   delivered_total, delivered[0], delivered[1], delivered[2], delivered[3], uncorrectable_total,
                   skipped[0], skipped[1], skipped[2], skipped[3], ahb_transfers));
    finished = 1'b1;
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  // ==========================================================================
  // Run: sustained workload
  // ==========================================================================
  task automatic run_workload();
    localparam int FRAMES = 96;
    longint streaming_cycles;
    longint first_delivery;
    real    interval;
    real    delivery_interval;

    // one frame per lane to confirm the lock, then the measured stream
    for (int lane = 0; lane < LANES; lane++) begin
      push_clean(lane, 1);
      for (int k = 0; k < FRAMES; k++) push_frame(lane, profile_errors(PROFILE_WORKLOAD, k));
    end
    while (delivered_total == 0) wait_cycles(1);
    first_delivery = last_delivery_cycle;
    while (lanes_busy()) wait_cycles(8);

    streaming_cycles = last_capture_cycle - first_accept_cycle + 2;
    drain();
    if (delivered_total != LANES * FRAMES)
      fail($sformatf("%0d frames delivered, expected %0d", delivered_total, LANES * FRAMES));
    interval = (delivered_total == 0) ? 0.0 : real'(streaming_cycles) / real'(delivered_total);
    $display("FIGURE frame_interval_cycles %0.3f", interval);
    if (interval > 8.0) fail($sformatf("frame interval %0.3f cycles exceeds 8", interval));

    // the readout must keep pace too, not only the buffers absorb the stream
    delivery_interval = real'(last_delivery_cycle - first_delivery) / real'(delivered_total - 1);
    note($sformatf("delivery interval %0.3f cycles, last frame out %0d cycles after its last byte",
                   delivery_interval, last_delivery_cycle - last_capture_cycle));
    if (delivery_interval > 8.25) fail($sformatf("frames left every %0.3f cycles, expected 8", delivery_interval));
    finish_run();
  endtask

  // ==========================================================================
  // Run: error patterns
  // ==========================================================================
  function automatic degree_list_t pattern(int index);
    degree_list_t degrees;
    int           base;
    case (index)
      0:  ;
      1:  degrees = '{0};
      2:  degrees = '{23};
      3:  degrees = '{24};
      4:  degrees = '{231};
      5:  degrees = '{230, 231};
      6:  degrees = '{0, 231};
      7:  degrees = '{3, 17};
      8:  degrees = '{0, 1, 2};
      9:  degrees = '{229, 230, 231};
      10: degrees = '{23, 24, 25};
      11: degrees = word_errors(7, 7, 7);
      12: degrees = word_errors(0, 0, -1);
      13: degrees = word_errors(3, 4, 5);
      14: degrees = random_errors(4);
      15: degrees = random_errors(5);
      16: degrees = random_errors(6);
      17: degrees = random_errors(8);
      18: begin
        base = random.below(CODE_BITS - 12);
        for (int k = 0; k < 12; k++) degrees.push_back(base + k);
      end
      19: degrees = random_errors(40);
      20: degrees = '{0, 1, 2, 3};
      default: degrees = random_errors(random.below(4));
    endcase
    return degrees;
  endfunction

  task automatic run_errors();
    int order [$];
    ready_mode    = READY_RANDOM;
    ready_percent = 70;
    for (int lane = 0; lane < LANES; lane++) begin
      push_idle(lane, random.below(FRAME_BITS));
      push_clean(lane, 1);
      order.delete();
      for (int k = 0; k < 30; k++) order.insert(random.below(k + 1), k);
      foreach (order[k]) push_frame(lane, pattern(order[k]), -1, (order[k] == 25) ? 3 : -1);
    end

    // clear the sticky flag while traffic runs, then leave it to the end
    wait_cycles(600);
    while (!sticky_expected) wait_cycles(4);
    ready_mode = READY_STALL;
    wait_cycles(8);
    clear_uncorrectable();
    wait_cycles(8);
    if (uncorrectable_error !== 1'b0) fail("uncorrectable_error still high after the STATUS write");
    ready_mode = READY_RANDOM;
    finish_run();
  endtask

  // ==========================================================================
  // Run: corrections by bit and engine queue
  // ==========================================================================
  // Three errors in distinct words. Over indices 0 to 25, every data bit
  // takes each of the three places of a correction message, which the
  // decoder fills from the lowest degree up.
  function automatic degree_list_t bit_sweep(int index);
    degree_list_t degrees;
    int           words [3];
    words = '{(index + 5) % 8, (index + 3) % 8, index % 8};
    words.rsort();
    for (int k = 0; k < 3; k++)
      degrees.push_back(PARITY_BITS + DATA_BITS * (WORDS - 1 - words[k]) + (index + 9 * k) % DATA_BITS);
    return degrees;
  endfunction

  // Errors on neighbouring bits of one word. A message then flags one word
  // up to three times, and every bit below 25 leads its word once.
  function automatic degree_list_t word_sweep(int index, int word);
    degree_list_t degrees;
    int           low;
    low = PARITY_BITS + DATA_BITS * (WORDS - 1 - word);
    for (int k = 0; k < 3; k++)
      if (index + k < DATA_BITS) degrees.push_back(low + index + k);
    return degrees;
  endfunction

  task automatic run_corrections();
    degree_list_t none;
    int           offset;

    // aligned lanes, each sweeping the bits from its own start
    offset = random.below(8);
    for (int lane = 0; lane < LANES; lane++) begin
      push_idle(lane, offset);
      push_clean(lane, 2);
      for (int k = 0; k < DATA_BITS; k++) push_frame(lane, bit_sweep(k + 7 * lane));
      for (int k = 0; k < DATA_BITS - 1; k++) push_frame(lane, word_sweep(k, (k + 3 * lane) % WORDS));
    end

    // Two messages in one engine. A lone frame with errors on lane k makes
    // k the last lane of the next round, so its message for the frame that
    // all lanes flag waits three decoder slots. Its next frame follows one
    // slot later, while the engine still works on the first.
    for (int k = 0; k < LANES; k++)
      for (int lane = 0; lane < LANES; lane++) begin
        push_frame(lane, (lane == k) ? word_errors(random.below(8), -1, -1) : none);
        push_frame(lane, word_errors(0, 3, 6));
        push_frame(lane, (lane == k) ? word_errors(1, 4, 7) : none);
        push_clean(lane, 1);
      end
    wait_lanes_idle();
    finish_run();
  endtask

  // ==========================================================================
  // Run: lock and loss of lock
  // ==========================================================================
  task automatic wait_lanes_idle();
    while (lanes_busy()) wait_cycles(8);
  endtask

  // A payload whose scrambled codeword bits first_degree down to
  // first_degree-15 read as a sync, with no other sync anywhere in a stream of
  // such frames, whatever the counters.
  function automatic payload_t planted_payload(int first_degree);
    payload_t     payload;
    codeword_t    key;
    frame_t       frame;
    logic [286:0] line;
    int           planted;
    int           line_bit;
    bit           clean;
    key     = scramble('0);
    planted = 15 + (BODY_BITS - CODE_BITS) + 16 + (CODE_BITS - 1 - first_degree) + 15;
    for (int attempt = 0; attempt < 200; attempt++) begin
      payload = random.payload();
      for (int k = 0; k < 16; k++)
        payload[first_degree - PARITY_BITS - k] = SYNC_PATTERN[15 - k] ^ key[first_degree - k];
      clean = 1'b1;
      frame = build_frame(8'd0, payload);
      for (int counter = 0; counter < 256 && clean; counter++) begin
        frame[BODY_BITS-1 -: 8] = 8'(counter);
        for (int variant = 0; variant < 2 && clean; variant++) begin
          line = {(variant == 0) ? frame[14:0] : 15'd0, frame, SYNC_PATTERN};
          for (int position = 15; position <= 286; position++) begin
            line_bit = 286 - position;
            if (position == 30 || position == 286 || position == planted) continue;
            if (line[line_bit +: 16] == SYNC_PATTERN) clean = 1'b0;
          end
        end
      end
      if (clean) return payload;
    end
    fail("bench: no payload found with a single planted sync");
    return payload;
  endfunction

  task automatic run_lock();
    degree_list_t none;

    // misaligned starts, then misses below and at the limit
    for (int lane = 0; lane < LANES; lane++) push_partial(lane, random.range(20, 220));
    push_clean(0, 5);
    push_frame(0, none, 4);
    push_clean(0, 3);
    push_frame(0, none, 0);
    push_frame(0, none, 15);
    push_clean(0, 3);
    push_frame(0, none, 7);
    push_frame(0, none, 8);
    push_frame(0, none, 9);
    push_clean(0, 4);

    // a false sync in the gap, then a bit slip
    push_idle(1, 37);
    push_sync(1);
    push_idle(1, 100);
    push_clean(1, 6);
    push_idle(1, 77);
    push_clean(1, 6);

    // a corrupted header while confirming, then two misses
    push_idle(2, 3);
    push_clean(2, 1);
    push_frame(2, none, 11);
    push_clean(2, 4);
    push_frame(2, none, 2);
    push_frame(2, none, 13);
    push_clean(2, 3);

    // errors and counter upsets do not disturb lock
    push_idle(3, 5);
    push_clean(3, 2);
    push_frame(3, random_errors(5), -1, 0);
    push_frame(3, random_errors(2), -1, 7);
    push_clean(3, 4);

    wait_lanes_idle();
    wait_cycles(200);
    // every lane has now missed three headers of the idle stream
    check_lane_locked(4'h0);

    // LOCK_CONFIRM and MISS_LIMIT of 0 act as 1
    write_lock_cfg(32'h0000_0000);
    expect_read(ADDRESS_LOCK_CFG, 32'h0000_0000, LOCK_CFG_MASK, "LOCK_CFG");
    for (int lane = 0; lane < LANES; lane++) begin
      push_idle(lane, random.below(FRAME_BITS));
      push_clean(lane, 6);
      push_frame(lane, none, random.below(16));
      push_clean(lane, 2);
    end
    wait_cycles(128);
    check_lane_locked(4'hF);
    wait_lanes_idle();
    wait_cycles(100);
    check_lane_locked(4'h0);

    // a longer confirmation and a higher miss limit
    write_lock_cfg(32'h0000_0504);
    expect_read(ADDRESS_LOCK_CFG, 32'h0000_0504, LOCK_CFG_MASK, "LOCK_CFG");
    for (int lane = 0; lane < LANES; lane++) begin
      push_idle(lane, random.below(FRAME_BITS));
      push_clean(lane, 6);
      for (int k = 0; k < 4; k++) push_frame(lane, none, random.below(16));
      push_clean(lane, 2);
      if (lane < 2) begin
        for (int k = 0; k < 5; k++) push_frame(lane, none, random.below(16));
        push_clean(lane, 5);
      end
    end
    wait_lanes_idle();
    wait_cycles(32 * 6);
    check_lane_locked(predicted_locked());

    // settings of 8 and more: eleven headers to lock, nine misses to lose it
    write_lock_cfg(32'h0000_090B);
    expect_read(ADDRESS_LOCK_CFG, 32'h0000_090B, LOCK_CFG_MASK, "LOCK_CFG");
    check_lane_locked(4'h0);
    for (int lane = 0; lane < LANES; lane++) begin
      push_idle(lane, random.below(FRAME_BITS));
      push_clean(lane, 13);
      for (int k = 0; k < 8; k++) push_frame(lane, none, random.below(16));
      push_clean(lane, 2);
      if (lane % 2 == 0) begin
        for (int k = 0; k < 9; k++) push_frame(lane, none, random.below(16));
        push_clean(lane, 10);
      end else begin
        push_clean(lane, 19);
      end
    end
    wait_lanes_idle();
    check_lane_locked(4'hA);
    wait_cycles(32 * 12);
    check_lane_locked(4'h0);
    counter_lock();
    finish_run();
  endtask

  // Lane 0 carries a constant payload with a sync planted in every codeword
  // and is enabled just after a true header, so it meets the planted sync
  // first. Lanes 1 and 2 see counter jumps while confirming. Lane 3 sees a
  // jump, then a sync planted right after the counter, then a confirmation
  // across the counter's wrap. Every lane locks on its true headers.
  task automatic counter_lock();
    int       lock_frame      [LANES] = '{4, 4, 5, 5};
    int       counter_fails   [LANES] = '{1, 1, 1, 2};
    payload_t late;
    payload_t early;
    int       accepted_before [LANES];
    int       failures_before [LANES];
    int       frames          [LANES];
    longint   header_end;
    longint   enable_bit;
    longint   planted_end;
    bit       written;
    bit       waiting;

    write_lock_cfg(32'h0000_0303);
    write_ctrl(32'h0000_001E);
    late  = planted_payload(115);
    early = planted_payload(231);
    for (int lane = 0; lane < LANES; lane++) begin
      accepted_before[lane] = accepted[lane];
      failures_before[lane] = tracker[lane].counter_failures;
      push_idle(lane, 64 + random.below(FRAME_BITS));
    end

    push_fixed(0, late, 12);
    frames[0] = 12;

    set_counter(1, 8'h30);
    push_clean(1, 1);
    set_counter(1, 8'h35);
    push_clean(1, 9);
    frames[1] = 10;

    set_counter(2, 8'hFE);
    push_clean(2, 2);
    set_counter(2, 8'h01);
    push_clean(2, 8);
    frames[2] = 10;

    set_counter(3, 8'h20);
    push_fixed(3, early, 1);
    set_counter(3, 8'h50);
    push_fixed(3, early, 2);
    set_counter(3, 8'hFF);
    push_fixed(3, early, 7);
    frames[3] = 10;

    // Lane 0 on just after the header of its first frame. A CTRL write
    // reaches the lane about 95 bits after its launch, so it is launched 32
    // bits before the header ends, and the model follows once the header has
    // passed. Any point between the header and the planted sync, 124 bits
    // later, gives the same lock.
    wait_cycles(2);
    header_end = -1;
    for (int k = 0; k < header_ends[0].size() && header_end < 0; k++)
      if (header_ends[0][k] > bits_popped[0]) header_end = header_ends[0][k];
    planted_end = header_end + (BODY_BITS - CODE_BITS) + (CODE_BITS - 1 - 115) + 16;
    while (bits_popped[0] < header_end - 32) wait_cycles(1);
    written = 1'b0;
    fork
      begin
        reg_write(ADDRESS_CTRL, 32'h0000_001F);
        written = 1'b1;
      end
    join_none
    do begin
      @(posedge clk);
      #2;
    end while (bits_popped[0] < header_end);
    if (written) fail("bench timing: lane 0 enabled before its header ended");
    enable_bit = bits_popped[0];
    apply_ctrl(32'h0000_001F);
    wait (written);

    do begin
      wait_cycles(8);
      waiting = 1'b0;
      for (int lane = 0; lane < LANES; lane++) if (tracker[lane].state != LOCKED) waiting = 1'b1;
    end while (waiting && lanes_busy());
    wait_cycles(64);
    if (predicted_locked() != 4'hF) fail("bench: lanes not all locked in the counter test");
    check_lane_locked(predicted_locked());
    wait_lanes_idle();

    if (enable_bit + tracker[0].first_sync_end != planted_end)
      fail($sformatf("bench: lane 0 first found a sync at bit %0d, planted sync ends at bit %0d",
                     enable_bit + tracker[0].first_sync_end, planted_end));
    for (int lane = 0; lane < LANES; lane++) begin
      if (tracker[lane].counter_failures - failures_before[lane] != counter_fails[lane])
        fail($sformatf("bench: lane %0d failed %0d confirmations on the counter, expected %0d", lane,
                       tracker[lane].counter_failures - failures_before[lane], counter_fails[lane]));
      if (accepted[lane] - accepted_before[lane] != frames[lane] - lock_frame[lane])
        fail($sformatf("bench: lane %0d accepted %0d frames, expected a lock at frame %0d of %0d", lane,
                       accepted[lane] - accepted_before[lane], lock_frame[lane], frames[lane]));
    end
    write_lock_cfg(LOCK_CFG_RESET);
  endtask

  // ==========================================================================
  // Run: aggregator stalls and overflow
  // ==========================================================================
  task automatic run_stalls();
    int  start;
    bit  rotation_ok;
    start_streams(PROFILE_LIGHT, 1'b0);

    // random and bursty back-pressure within the buffer's reach
    ready_mode    = READY_RANDOM;
    ready_percent = 75;
    wait_cycles(1200);
    repeat (3) begin
      ready_mode = READY_STALL;
      wait_cycles(150 + random.below(200));
      ready_mode = READY_ALWAYS;
      wait_cycles(250);
    end

    // a stall long enough to fill every lane's 64 slots
    for (int lane = 0; lane < LANES; lane++) drop_window[lane] = 1'b1;
    ready_mode = READY_STALL;
    wait_cycles(64 * 32 + 500);
    start = delivered_lanes.size();
    ready_mode = READY_ALWAYS;
    wait_cycles(400);
    for (int lane = 0; lane < LANES; lane++) drop_window[lane] = 1'b0;

    // every lane held ready frames, so service must rotate
    rotation_ok = 1'b1;
    for (int k = start + 1; k < start + 120 && k < delivered_lanes.size(); k++)
      if (delivered_lanes[k] != (delivered_lanes[k-1] + 1) % LANES) rotation_ok = 1'b0;
    if (!rotation_ok) fail("readout did not serve full lanes in round-robin order");

    ready_mode    = READY_RANDOM;
    ready_percent = 80;
    wait_cycles(800);
    drain();
    for (int lane = 0; lane < LANES; lane++)
      if (skipped[lane] == 0) fail($sformatf("lane %0d dropped nothing during the long stall", lane));
    finish_run();
  endtask

  // ==========================================================================
  // Run: register access and counters
  // ==========================================================================
  task automatic run_registers();
    logic [31:0] first;
    logic [31:0] second;
    logic [11:0] unmapped [$];
    int          before_start [LANES];
    int          before_end   [LANES];
    int          value;
    degree_list_t none;


    // reset values
    expect_read(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_read(ADDRESS_CTRL, CTRL_RESET, CTRL_MASK, "CTRL");
    expect_read(ADDRESS_LOCK_CFG, LOCK_CFG_RESET, LOCK_CFG_MASK, "LOCK_CFG");
    expect_read(ADDRESS_STATUS, 32'h0000_00F0, 32'h0000_01FF, "STATUS");
    expect_read(ADDRESS_COUNTER_CLEAR, 32'h0, 32'hFFFF_FFFF, "COUNTER_CLEAR");
    expect_read(ADDRESS_INJECT_RESET, 32'h0, 32'h8000_007F, "INJECT_RESET");
    expect_read(ADDRESS_INJECT_SRAM, 32'h0, 32'h8000_1FFF, "INJECT_SRAM");
    check_mismatch_counters();
    check_lane_counters();

    // read and write back
    write_ctrl(32'h0000_000F);
    expect_read(ADDRESS_CTRL, 32'h0000_000F, CTRL_MASK, "CTRL");
    write_ctrl(CTRL_RESET);
    write_lock_cfg(32'hFFFF_FAF5);
    expect_read(ADDRESS_LOCK_CFG, 32'h0000_0A05, LOCK_CFG_MASK, "LOCK_CFG");
    write_lock_cfg(LOCK_CFG_RESET);
    reg_write(ADDRESS_INJECT_RESET, 32'h0000_0047);
    expect_read(ADDRESS_INJECT_RESET, 32'h0000_0047, 32'h8000_007F, "INJECT_RESET");
    reg_write(ADDRESS_INJECT_RESET, 32'h0000_0000);
    reg_write(ADDRESS_INJECT_SRAM, 32'h0000_1A95);
    expect_read(ADDRESS_INJECT_SRAM, 32'h0000_1A95, 32'h8000_1FFF, "INJECT_SRAM");
    reg_write(ADDRESS_INJECT_SRAM, 32'h0000_0000);

    // read-only registers ignore writes
    reg_write(ADDRESS_ID, 32'h0);
    expect_read(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_write(ADDRESS_MISMATCH + 12'h00C, 32'h1234);
    reg_write(ADDRESS_LANE_COUNTERS + 12'h024, 32'h1234);
    reg_write(ADDRESS_STATUS, 32'h0000_00FF);
    expect_read(ADDRESS_STATUS, 32'h0000_00F0, 32'h0000_01FF, "STATUS after a write");

    // sizes, alignment and holes in the map end with ERROR and change nothing
    expect_error(1'b1, ADDRESS_CTRL, 3'd0);
    expect_error(1'b1, ADDRESS_CTRL, 3'd1);
    expect_error(1'b1, ADDRESS_LOCK_CFG, 3'd3);
    expect_error(1'b0, ADDRESS_ID, 3'd0);
    expect_error(1'b0, ADDRESS_ID, 3'd1);
    expect_error(1'b1, ADDRESS_CTRL + 12'd1, 3'd2);
    expect_error(1'b1, ADDRESS_LOCK_CFG + 12'd2, 3'd2);
    expect_error(1'b0, ADDRESS_STATUS + 12'd3, 3'd2);
    expect_error(1'b1, ADDRESS_COUNTER_CLEAR + 12'd2, 3'd2);
    ahb_ignored_write(1'b0, ADDRESS_CTRL, 32'h0);
    ahb_ignored_write(1'b1, ADDRESS_CTRL, 32'h0);
    expect_read(ADDRESS_CTRL, CTRL_RESET, CTRL_MASK, "CTRL after refused writes");
    expect_read(ADDRESS_LOCK_CFG, LOCK_CFG_RESET, LOCK_CFG_MASK, "LOCK_CFG after refused writes");
    unmapped = '{12'h020, 12'h0FC, 12'h158, 12'h15C, 12'h1FC, 12'h21C, 12'h23C,
                 12'h29C, 12'h280, 12'h300, 12'h800, 12'hFFC};
    foreach (unmapped[k]) begin
      expect_error(1'b0, unmapped[k], 3'd2);
      expect_error(1'b1, unmapped[k], 3'd2);
    end

    // REVISION is mapped from revision B1 on
    expect_error(1'b0, ADDRESS_REVISION, 3'd2);
    expect_error(1'b1, ADDRESS_REVISION, 3'd2);
    expect_read(ADDRESS_CTRL, CTRL_RESET, CTRL_MASK, "CTRL after a write to REVISION");

    // pipelined transfers
    ahb_pipelined(1'b1, ADDRESS_LOCK_CFG, 32'h0000_0403, 1'b0, ADDRESS_LOCK_CFG, 32'h0, first, second);
    for (int lane = 0; lane < LANES; lane++) tracker[lane].configure(3, 4);
    if ((second & LOCK_CFG_MASK) !== 32'h0000_0403) fail($sformatf("pipelined read after write gave %08h", second));
    ahb_pipelined(1'b0, ADDRESS_ID, 32'h0, 1'b0, ADDRESS_CTRL, 32'h0, first, second);
    if (first !== ID_VALUE || (second & CTRL_MASK) !== CTRL_RESET) fail("pipelined reads returned wrong values");
    write_lock_cfg(LOCK_CFG_RESET);

    // traffic with uncorrectable frames on lane 1
    for (int lane = 0; lane < LANES; lane++) begin
      push_idle(lane, random.below(FRAME_BITS));
      push_clean(lane, 2);
      for (int k = 0; k < 10; k++)
        push_frame(lane, (lane == 1 && (k == 4 || k == 8)) ? random_errors(6) : random_errors(random.below(4)));
    end
    wait_cycles(32 * 5);
    check_lane_locked(4'hF);
    wait_lanes_idle();
    drain();
    if (uncorrectable_error !== sticky_expected) fail("uncorrectable_error does not follow the delivered frames");
    expect_read(ADDRESS_STATUS, {23'd0, sticky_expected, 8'hF0}, 32'h0000_01F0, "STATUS after traffic");
    check_lane_counters();
    reg_write(ADDRESS_STATUS, 32'h0000_0000);
    expect_read(ADDRESS_STATUS, {23'd0, sticky_expected, 8'hF0}, 32'h0000_01F0, "STATUS after writing 0");
    clear_uncorrectable();
    expect_read(ADDRESS_STATUS, 32'h0000_00F0, 32'h0000_01F0, "STATUS after the clear");

    // counter clears
    reg_write(ADDRESS_COUNTER_CLEAR, 32'h0000_0002);
    expect_read(ADDRESS_COUNTER_CLEAR, 32'h0, 32'hFFFF_FFFF, "COUNTER_CLEAR");
    for (int lane = 0; lane < LANES; lane++) clear_lane_bookkeeping(lane);
    check_lane_counters();
    reg_write(ADDRESS_COUNTER_CLEAR, 32'h0000_0001);
    check_mismatch_counters();

    // a clear while frames arrive keeps what comes after it
    start_streams(PROFILE_CLEAN, 1'b0);
    wait_cycles(400);
    for (int lane = 0; lane < LANES; lane++) before_start[lane] = accepted[lane];
    reg_write(ADDRESS_COUNTER_CLEAR, 32'h0000_0002);
    for (int lane = 0; lane < LANES; lane++) before_end[lane] = accepted[lane];
    wait_cycles(300);
    drain();
    for (int lane = 0; lane < LANES; lane++) begin
      read_lane_counter(lane, RECEIVED, value);
      if (value < accepted[lane] - before_end[lane] || value > accepted[lane] - before_start[lane] + 1)
        fail($sformatf("FRAMES_RECEIVED[%0d] reads %0d after a clear in traffic, expected %0d to %0d",
                       lane, value, accepted[lane] - before_end[lane], accepted[lane] - before_start[lane] + 1));
    end
    reg_write(ADDRESS_COUNTER_CLEAR, 32'h0000_0003);
    for (int lane = 0; lane < LANES; lane++) clear_lane_bookkeeping(lane);
    push_clean(2, 3);
    finish_run();
  endtask

  // ==========================================================================
  // Run: core reset alone
  // ==========================================================================
  task automatic run_core_reset();
    logic [31:0] value;
    bit          error;
    write_lock_cfg(32'h0000_0401);
    write_ctrl(32'h0000_000F);
    start_streams(PROFILE_LIGHT, 1'b0);
    ready_mode    = READY_RANDOM;
    ready_percent = 80;
    wait_cycles(700 + random.below(64));
    // The reset comes while a beat is out and a read waits for the core. The
    // read may end either way, but it must end.
    while (!agg_valid) #1;
    fork
      ahb_transfer(1'b0, ADDRESS_ID, 32'h0, 3'd2, value, error);
    join_none
    repeat (2) @(posedge hclk);
    #(3.1);
    assert_core_reset();
    note("core reset asserted in traffic");
    wait (request_done);

    // the first transfer starts before the bus side has seen the reset
    ahb_transfer(1'b1, ADDRESS_CTRL, 32'h0, 3'd2, value, error);
    if (!error) fail("AHB write completed OKAY while the core was in reset");
    ahb_transfer(1'b0, ADDRESS_ID, 32'h0, 3'd2, value, error);
    if (!error) fail("AHB read completed OKAY while the core was in reset");
    wait_cycles(20);

    // the first hclk edge after rst_n rises takes an address phase
    ahb_transfer(1'b0, ADDRESS_ID, 32'h0, 3'd2, value, error, RELEASE_CORE);
    if (!error) fail("AHB read in the first hclk cycle after rst_n rose completed OKAY");
    repeat (10) @(posedge hclk);
    expect_read(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the core reset");
    check_mismatch_counters();
    check_lane_counters();
    expect_read(ADDRESS_CTRL, CTRL_RESET, CTRL_MASK, "CTRL after the core reset");
    expect_read(ADDRESS_LOCK_CFG, LOCK_CFG_RESET, LOCK_CFG_MASK, "LOCK_CFG after the core reset");
    expect_read(ADDRESS_STATUS, 32'h0, 32'h0000_010F, "STATUS after the core reset");
    wait_buffer_ready(1'b0);

    // A burst of shift mode, then a core reset. Nothing of it may show in
    // the traffic or the counters that follow.
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (20) begin
      @(posedge clk);
      #1;
      scan_in = 8'(random.next());
    end
    scan_en = 1'b0;
    wait_cycles(4);
    assert_core_reset();
    wait_cycles(4);
    scan_mode = 1'b0;
    wait_cycles(4);
    release_core();
    repeat (10) @(posedge hclk);
    wait_buffer_ready(1'b0);

    reset_in_wait();
    start_streams(PROFILE_LIGHT, 1'b0);
    ready_mode = READY_RANDOM;
    wait_cycles(800);
    finish_run();
  endtask

  // read and write pair, reset sweep
  bit      pair_launched     = 1'b0;
  bit      pair_first_error  = 1'b0;
  bit      pair_second_error = 1'b0;
  realtime pair_second_end   = 0;
  realtime reset_seen        = 0;
  realtime ready_seen        = 0;
  realtime reset_delay       = 0;

  // A read, then a write whose address phase the slave takes while the
  // read's acknowledge still stands in the crossing. The write waits in the
  // slave until that acknowledge falls.
  task automatic ahb_read_then_write(input logic [11:0] read_address, input logic [11:0] write_address,
                                     input logic [31:0] write_data);
    @(posedge hclk);
    #1;
    hsel   = 1'b1;
    haddr  = read_address;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize  = 3'd2;
    pair_launched = 1'b1;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    #1;
    haddr  = write_address;
    hwrite = 1'b1;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    pair_first_error = (hresp === 1'b1);
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write_data;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    pair_second_error = (hresp === 1'b1);
    pair_second_end   = $realtime;
    ahb_transfers += 2;
  endtask

  // Core resets in traffic, swept over the wait of a write behind a read,
  // each followed by one ID read on a chosen hclk edge after the release.
  // The AHB side sees a core reset on the third hclk edge after rst_n falls,
  // and the core ready on the third hclk edge after the eighth clk edge
  // after rst_n rises.
  task automatic reset_in_wait();
    localparam int STEPS = 10;
    logic [31:0] value;
    bit          error;
    bit          taken;
    int          edges;
    int          cut;
    int          refused;

    cut     = 0;
    refused = 0;
    for (int step = 0; step < STEPS; step++) begin
      start_streams(PROFILE_LIGHT, 1'b0);
      ready_mode    = READY_RANDOM;
      ready_percent = 80;
      wait_cycles(160 + random.below(96));

      // rst_n falls 0.7 to 64.6 ns after the slave ends the read
      pair_launched = 1'b0;
      reset_seen    = 0;
      reset_delay   = 0.7 + 7.1 * step;
      fork
        ahb_read_then_write(ADDRESS_STATUS, ADDRESS_INJECT_RESET, 32'h0000_007F);
        begin
          wait (pair_launched);
          @(posedge hreadyout);
          #(reset_delay);
          assert_core_reset();
          repeat (3) @(posedge hclk);
          reset_seen = $realtime;
        end
      join
      if (pair_first_error) fail("read ahead of the cut write ended with ERROR");
      if (pair_second_end > reset_seen + 2.0 * hclk_period + 1.0)
        fail($sformatf("write open at the core reset ended %0.1f ns after the AHB side saw it",
                       pair_second_end - reset_seen));
      else if (pair_second_end > reset_seen + 1.0 && !pair_second_error)
        fail("write open at the core reset completed OKAY");
      if (pair_second_end > reset_seen + 1.0) cut++;

      // release at a random phase, then one read on the chosen hclk edge
      wait_cycles(4);
      #(0.3 + random.below(12));
      release_core();
      ready_seen = 0;
      fork
        begin
          repeat (8) @(posedge clk);
          repeat (3) @(posedge hclk);
          ready_seen = $realtime;
        end
      join_none
      edges = 4 + step % 5;
      repeat (edges - 2) @(posedge hclk);
      #2;
      ahb_transfer(1'b0, ADDRESS_ID, 32'h0, 3'd2, value, error);
      wait (ready_seen > 0);
      taken = (request_sampled > ready_seen - 1.0);
      if (error && taken)
        fail($sformatf("ID read on hclk edge %0d after rst_n rose, %0.1f ns from the core ready edge, ended with ERROR",
                       edges, request_sampled - ready_seen));
      if (!error && !taken)
        fail($sformatf("ID read on hclk edge %0d after rst_n rose, %0.1f ns before the core ready edge, completed OKAY",
                       edges, ready_seen - request_sampled));
      if (!error && value !== ID_VALUE) fail($sformatf("ID read first after a core reset gave %08h", value));
      if (error) refused++;

      repeat (4) @(posedge hclk);
      expect_read(ADDRESS_INJECT_RESET, 32'h0, 32'h8000_007F, "INJECT_RESET after a core reset that cut its write");
      wait_buffer_ready(1'b0);
    end
    note($sformatf("core reset sweep: %0d of %0d cut writes were still open when the reset was seen, %0d first reads refused",
                   cut, STEPS, refused));
    if (cut == 0) fail("bench: the core reset sweep cut no waiting write");
    if (refused == 0 || refused == STEPS) fail("bench: the first reads after the core resets all ended alike");
  endtask

  // ==========================================================================
  // Run: AHB reset alone
  // ==========================================================================
  task automatic ahb_reset_pulse();
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
  endtask

  task automatic run_ahb_reset();
    logic [31:0] value;
    bit          error;
    start_streams(PROFILE_LIGHT, 1'b0);
    ready_mode    = READY_RANDOM;
    ready_percent = 80;
    reg_write(ADDRESS_INJECT_RESET, 32'h0000_0045);
    wait_cycles(500);

    // a write in the first cycle after release
    ahb_reset_pulse();
    note("AHB reset pulsed in traffic");
    ahb_transfer(1'b1, ADDRESS_INJECT_RESET, 32'h0000_0026, 3'd2, value, error, RELEASE_AHB);
    if (error) fail("AHB write in the first cycle after hresetn rose ended with ERROR");
    expect_read(ADDRESS_INJECT_RESET, 32'h0000_0026, 32'h8000_007F, "INJECT_RESET after the AHB reset");
    expect_read(ADDRESS_CTRL, CTRL_RESET, CTRL_MASK, "CTRL after the AHB reset");
    wait_cycles(300);

    // a read in the first cycle after release
    ahb_reset_pulse();
    ahb_transfer(1'b0, ADDRESS_ID, 32'h0, 3'd2, value, error, RELEASE_AHB);
    if (error || value !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after hresetn rose gave %08h, error %0d", value, error));
    reg_write(ADDRESS_INJECT_RESET, 32'h0000_0000);
    ahb_reset_sweep();
    wait_cycles(400);
    finish_run();
  endtask

  // CTRL writes cut by an AHB reset at every 2.5 ns from their launch, over
  // the address phase, the data phase and the crossing to the core. The
  // writes only toggle SCRUB_EN or repeat the value, so the lanes run on.
  // The first transfer after each reset reads CTRL, writes it or reads ID.
  task automatic ahb_reset_sweep();
    localparam int STEPS = 41;
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] value;
    logic [31:0] check;
    logic [31:0] cut_data;
    bit          cut_error;
    bit          error;
    int          release_kind;
    int          frames_before;
    int          taken;
    int          lost;

    frames_before = delivered_total;
    taken         = 0;
    lost          = 0;
    reg_read(ADDRESS_CTRL, previous);
    for (int step = 0; step < STEPS; step++) begin
      written = (step % 4 == 3) ? previous : previous ^ 32'h0000_0010;
      request_launched = 1'b0;
      fork
        ahb_transfer(1'b1, ADDRESS_CTRL, written, 3'd2, cut_data, cut_error);
      join_none
      wait (request_launched);
      #(2.5 * step);
      hresetn = 1'b0;
      wait (request_done);
      repeat ((step / 3) % 3) @(posedge hclk);

      release_kind = (step % 2 == 0) ? RELEASE_AHB : RELEASE_AHB_AHEAD;
      case (step % 3)
        0: begin
          ahb_transfer(1'b0, ADDRESS_CTRL, 32'h0, 3'd2, value, error, release_kind);
          if (error || (value !== previous && value !== written))
            fail($sformatf("CTRL read first after an AHB reset %0.1f ns into a write of %08h over %08h gave %08h, %s",
                           2.5 * step, written, previous, value, error ? "ERROR" : "OKAY"));
          reg_read(ADDRESS_CTRL, check);
          if (check !== value) fail($sformatf("CTRL reads %08h after a first read of %08h", check, value));
        end
        1: begin
          value = written ^ 32'h0000_0010;
          ahb_transfer(1'b1, ADDRESS_CTRL, value, 3'd2, check, error, release_kind);
          if (error) fail("CTRL write first after an AHB reset ended with ERROR");
          reg_read(ADDRESS_CTRL, check);
          if (check !== value)
            fail($sformatf("CTRL reads %08h after a first write of %08h, %0.1f ns into a cut write of %08h",
                           check, value, 2.5 * step, written));
          value = check;
        end
        default: begin
          ahb_transfer(1'b0, ADDRESS_ID, 32'h0, 3'd2, check, error, release_kind);
          if (error || check !== ID_VALUE)
            fail($sformatf("ID read first after an AHB reset gave %08h, error %0d", check, error));
          reg_read(ADDRESS_CTRL, value);
          if (value !== previous && value !== written)
            fail($sformatf("CTRL reads %08h after an AHB reset %0.1f ns into a write of %08h over %08h",
                           value, 2.5 * step, written, previous));
        end
      endcase
      expect_read(ADDRESS_LOCK_CFG, LOCK_CFG_RESET, 32'hFFFF_FFFF, "LOCK_CFG after a cut CTRL write");
      if (step % 3 != 1 && written !== previous) begin
        if (value === written) taken++;
        else lost++;
      end
      previous = value;
    end
    note($sformatf("AHB reset sweep: %0d cut writes took effect, %0d were lost", taken, lost));
    if (taken == 0 || lost == 0) fail("bench: the AHB reset sweep did not span the crossing");

    wait_cycles(200);
    check_lane_locked(4'hF);
    if (delivered_total - frames_before < 40)
      fail($sformatf("only %0d frames delivered during the AHB reset sweep", delivered_total - frames_before));
    reg_write(ADDRESS_CTRL, CTRL_RESET);
  endtask

  // ==========================================================================
  // Run: disabled lanes
  // ==========================================================================
  task automatic run_lanes();
    degree_list_t none;
    write_ctrl(32'h0000_001B);
    start_streams(PROFILE_LIGHT, 1'b0);
    ready_mode    = READY_RANDOM;
    ready_percent = 85;
    wait_cycles(500);
    check_lane_locked(4'hB);

    // disable in the middle of a frame, then enable the idle lane
    timed_ctrl(1, 32'h0000_0019);
    wait_cycles(64);
    check_lane_locked(4'h9);
    timed_ctrl(2, 32'h0000_001D);
    wait_cycles(300);
    check_lane_locked(4'hD);
    timed_ctrl(1, 32'h0000_001F);
    wait_cycles(300);
    check_lane_locked(4'hF);

    // a disable before the lane has locked again
    timed_ctrl(3, 32'h0000_0017);
    wait_cycles(100);
    timed_ctrl(3, 32'h0000_001F);
    timed_ctrl(3, 32'h0000_0017);
    wait_cycles(150);
    timed_ctrl(3, 32'h0000_001F);
    timed_ctrl(0, 32'h0000_001E);
    wait_cycles(200);
    timed_ctrl(0, 32'h0000_001F);
    wait_cycles(400);
    check_lane_locked(4'hF);

    // Lane 0 alone. The readout must not take a lane again on the ready it
    // saw before its own release, so frames back to back leave once each and
    // in order, also when the next one still waits for its corrections.
    for (int lane = 0; lane < LANES; lane++) stop_stream(lane);
    wait_lanes_idle();
    write_ctrl(32'h0000_0011);
    ready_mode = READY_ALWAYS;
    push_clean(0, 12);
    for (int k = 0; k < 12; k++) push_frame(0, (k % 2 == 1) ? word_errors(0, 3, 6) : none);
    wait_lanes_idle();
    ready_mode    = READY_RANDOM;
    ready_percent = 50;
    for (int k = 0; k < 12; k++) push_frame(0, (k % 2 == 1) ? word_errors(1, 4, 7) : none);
    wait_lanes_idle();

    // a frame corrected while the one ahead of it waits must still be offered
    ready_mode = READY_STALL;
    push_frame(0, word_errors(2, 5, -1));
    push_frame(0, word_errors(0, 7, -1));
    wait_lanes_idle();
    wait_cycles(300);
    ready_mode = READY_ALWAYS;
    wait_cycles(100);
    write_ctrl(32'h0000_001F);
    disable_with_backlog();
    disable_at_accept();
    finish_run();
  endtask

  // Lane 2 gathers a backlog behind a stall and is disabled in the middle of
  // a frame, while the corrections of the frame before are still on their
  // way. The backlog must leave in order once the stall ends, the other lanes
  // must go on, and the lane must lock again when it is enabled.
  task automatic disable_with_backlog();
    localparam int LANE    = 2;
    localparam int BACKLOG = 20;
    int     accepted_start;
    int     delivered_start;
    int     others_start;
    int     others_released;
    longint deadline;
    degree_list_t none;

    ready_mode = READY_STALL;
    for (int lane = 0; lane < LANES; lane++) if (lane != LANE) stream_profile[lane] = PROFILE_LIGHT;
    accepted_start  = accepted[LANE];
    delivered_start = delivered[LANE];
    push_idle(LANE, random.below(FRAME_BITS));
    push_clean(LANE, 2);
    for (int k = 0; k < 28; k++)
      push_frame(LANE, (k >= BACKLOG - 4) ? word_errors(1, 4, 7) : (k % 3 == 0) ? word_errors(0, 3, 6) : none);

    // off just after the header that follows the backlog
    while (accepted[LANE] - accepted_start < BACKLOG) wait_cycles(1);
    timed_ctrl(LANE, 32'h0000_001B);
    if (accepted[LANE] - accepted_start != BACKLOG + 1)
      fail($sformatf("bench: lane %0d disabled after %0d accepted frames, expected %0d", LANE,
                     accepted[LANE] - accepted_start, BACKLOG + 1));
    wait_cycles(200);
    check_lane_locked(4'hB);
    if (delivered[LANE] != delivered_start) fail("frames left during the stall");

    // release and drain the backlog
    others_start = delivered_total - delivered[LANE];
    ready_mode   = READY_ALWAYS;
    deadline     = cycle + 3000;
    while (expected_frames[LANE].size() > 0 && cycle < deadline) wait_cycles(8);
    if (expected_frames[LANE].size() > 0)
      fail($sformatf("readout left %0d frames of disabled lane %0d", expected_frames[LANE].size(), LANE));
    if (delivered[LANE] - delivered_start != BACKLOG)
      fail($sformatf("disabled lane %0d delivered %0d frames of its backlog, expected %0d", LANE,
                     delivered[LANE] - delivered_start, BACKLOG));
    others_released = delivered_total - delivered[LANE];
    wait_cycles(400);
    if (delivered_total - delivered[LANE] - others_released < 24)
      fail("other lanes stopped after the disabled lane's backlog left");
    if (others_released == others_start) fail("other lanes delivered nothing when the stall ended");

    // on again, from HUNT
    while (content_remaining(LANE) > 0) wait_cycles(8);
    push_idle(LANE, random.below(FRAME_BITS));
    push_clean(LANE, 8);
    timed_ctrl(LANE, 32'h0000_001F);
    wait_cycles(32 * 4);
    check_lane_locked(4'hF);
    for (int lane = 0; lane < LANES; lane++) stop_stream(lane);
  endtask

  // One CTRL write turns every lane off while three lanes take their last
  // header and the reference lane, one cycle behind them, loses its lock at
  // a third position without sync. The loss counts only if the lane is still
  // on in that cycle, which is the cycle after the other lanes' accept, so
  // each of their last frames must be counted exactly when the loss is. Each
  // step moves the headers one cycle earlier against the write, whose
  // latency is fixed, since both clocks keep their phase. Two sweeps take
  // lanes 0 and 3 as the reference.
  task automatic disable_at_accept();
    localparam int STEPS      = 5;
    localparam int LEAD       = 200;
    localparam int MODEL_AT   = LEAD - 40;
    localparam int WRITE_AT   = LEAD - 10;
    localparam int LAST_FRAME = 5 * FRAME_BITS;
    longint reference;
    longint header_start [LANES];
    int     anchor;
    int     value;
    int     counted [LANES];
    bit     seen    [2];
    string  frame_words;
    string  loss_words;

    ready_mode = READY_ALWAYS;
    for (int sweep = 0; sweep < 2; sweep++) begin
      anchor = (sweep == 0) ? 0 : LANES - 1;
      seen   = '{1'b0, 1'b0};
      for (int step = 0; step < STEPS; step++) begin
        while (lanes_busy()) wait_cycles(8);
        write_ctrl(32'h0000_001F);

        // three frames to lock, two frame times without sync, then the last
        // frame, which repeats the third one's counter, or a third frame time
        // without sync on the reference lane
        @(posedge hclk);
        #2;
        reference = bits_popped[0];
        for (int lane = 0; lane < LANES; lane++) begin
          header_start[lane] = reference + 8 * (LEAD - step + (lane == anchor)) - 16;
          push_idle(lane, int'(header_start[lane] - LAST_FRAME - bits_pushed[lane]));
          push_clean(lane, 3);
          push_idle(lane, 2 * FRAME_BITS);
          materialize(lane);
          if (lane == anchor) begin
            push_idle(lane, FRAME_BITS);
          end else begin
            set_counter(lane, next_counter[lane] - 8'd1);
            push_clean(lane, 1);
          end
          materialize(lane);
        end

        // the model takes the lanes off ahead of the write, in the frame
        // times without sync
        repeat (MODEL_AT / 2) @(posedge hclk);
        #2;
        if (bits_popped[0] + 8 * 16 > header_start[(anchor + 1) % LANES] ||
            bits_popped[0] + 2 * FRAME_BITS < header_start[anchor] + 8 * 8)
          fail("bench timing: lanes taken off in the model outside the frame times without sync");
        apply_ctrl(32'h0000_0010);
        repeat ((WRITE_AT - MODEL_AT) / 2) @(posedge hclk);
        #2;
        reg_write(ADDRESS_CTRL, 32'h0000_0010);

        while (lanes_busy() || pending_frames()) wait_cycles(8);
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane == anchor) begin
            read_lane_counter(lane, SYNC_LOSSES, value);
            counted[lane] = value - expected_lane_counter(lane, SYNC_LOSSES);
            if (counted[lane] == 1) loss_base[lane]--;
          end else begin
            read_lane_counter(lane, RECEIVED, value);
            counted[lane] = value - expected_lane_counter(lane, RECEIVED);
            if (counted[lane] == 1) accepted[lane]++;
          end
          if (counted[lane] < 0 || counted[lane] > 1)
            fail($sformatf("%s[%0d] is %0d off after a disable at the lane's last header",
                           counter_name((lane == anchor) ? SYNC_LOSSES : RECEIVED), lane, counted[lane]));
        end
        note($sformatf("disable at accept, lane %0d loss %0d, last frames %0d %0d %0d %0d", anchor,
                       counted[anchor], counted[0], counted[1], counted[2], counted[3]));
        if (counted[anchor] == 0 || counted[anchor] == 1) seen[counted[anchor]] = 1'b1;
        loss_words = (counted[anchor] == 1) ? "counted" : "did not count";
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane == anchor || counted[lane] == counted[anchor]) continue;
          frame_words = (counted[lane] == 1) ? "counted" : "did not count";
          fail($sformatf("lane %0d %s its last frame, and lane %0d, off in the cycle after that frame's accept, %s its loss",
                         lane, frame_words, anchor, loss_words));
        end
      end
      if (!seen[0] || !seen[1]) fail($sformatf("bench timing: the steps of lane %0d did not span its loss", anchor));
    end
    write_ctrl(32'h0000_001F);
  endtask

  // ==========================================================================
  // Run: register upsets
  // ==========================================================================
  task automatic inject_reset(input int unit, input int copy);
    note($sformatf("upset of unit %0d copy %0d", unit, copy));
    reg_write(ADDRESS_INJECT_RESET, 32'h8000_0000 | (copy << 5) | unit);
  endtask

  task automatic expect_mismatch(input int unit, input int expected, input string where);
    int value;
    read_mismatch(unit, value);
    if (value != expected)
      fail($sformatf("MISMATCH[%0d] reads %0d after %s, expected %0d", unit, value, where, expected));
  endtask

  task automatic run_inject_reset();
    degree_list_t two;
    int           count;
    start_streams(PROFILE_PAYLOAD, 1'b0);
    ready_mode    = READY_RANDOM;
    ready_percent = 85;
    wait_cycles(400);

    // A disabled lane keeps its receiver's clocks stopped, and a disagreement
    // opens each copy's gate: copy C, reset twice, counts twice in every lane.
    for (int lane = 0; lane < LANES; lane++) begin
      timed_ctrl(lane, 32'h0000_001F & ~(32'd1 << lane));
      wait_cycles(40);
      inject_reset(lane, 0);
      wait_cycles(100);
      inject_reset(lane, 2);
      wait_cycles(100);
      inject_reset(lane, 2);
      expected_mismatch[lane] = 3;
      wait_cycles(100);
      expect_mismatch(lane, 3, "three upsets of a disabled lane");
      timed_ctrl(lane, 32'h0000_001F);
      wait_cycles(200);
    end

    // the Chien search sleeps between frames with errors
    for (int lane = 0; lane < LANES; lane++) stream_profile[lane] = PROFILE_CLEAN;
    wait_cycles(400);
    inject_reset(UNIT_CHIEN, 1);
    expected_mismatch[UNIT_CHIEN] = 1;
    wait_cycles(100);
    two = random_errors(2);
    push_frame(0, two);
    wait_cycles(300);
    expect_mismatch(UNIT_CHIEN, 1, "an upset of the idle Chien search");

    // Tag entries wait out a long stall while copies A and C are hit about
    // 400 cycles apart. Copy A must be whole again before copy C is hit, or the
    // two outvote the third, and each upset counts on its own.
    ready_mode = READY_STALL;
    wait_cycles(300);
    inject_reset(5, 0);
    wait_cycles(100);
    expect_mismatch(5, 1, "an upset of lane 1's tag store in a stall");
    wait_cycles(300);
    inject_reset(5, 2);
    wait_cycles(300);
    ready_mode = READY_RANDOM;
    wait_cycles(300);
    read_mismatch(5, count);
    if (count != 2) fail($sformatf("MISMATCH[5] reads %0d after two upsets in a stall, expected 2", count));
    expected_mismatch[5] = count;
    check_mismatch_counters();
    reg_write(ADDRESS_COUNTER_CLEAR, 32'h0000_0001);
    foreach (expected_mismatch[u]) expected_mismatch[u] = 0;
    check_mismatch_counters();

    // Every unit and copy under traffic. Copies of one unit are hit a whole
    // pass apart, well beyond the longest repair.
    for (int lane = 0; lane < LANES; lane++) stream_profile[lane] = PROFILE_PAYLOAD;
    wait_cycles(200);
    for (int copy = 0; copy < 3; copy++)
      for (int unit = 0; unit < CORE_UNITS; unit++) begin
        inject_reset(unit, copy);
        expected_mismatch[unit]++;
        wait_cycles(40);
        expect_mismatch(unit, expected_mismatch[unit], $sformatf("an upset of copy %0d", copy));
      end
    expect_read(ADDRESS_INJECT_RESET, 32'h0000_0054, 32'h8000_007F, "INJECT_RESET after firing");

    // unit and copy values that name nothing
    inject_reset(21, 0);
    inject_reset(30, 1);
    inject_reset(2, 3);
    wait_cycles(100);
    drain();
    check_mismatch_counters();
    fill_upsets();
    idle_capture_upsets();
    stalled_tag_upsets();
    finish_run();
  endtask

  // During the initial fill every scrubber register but the enable holds its
  // reset value, so an upset copy disagrees in the enable alone. Copies A and
  // C are hit, one for each side of the voter's mismatch flag.
  localparam int UNIT_SCRUBBER = 12;

  task automatic fill_upsets();
    logic [31:0] value;
    bit          error;
    assert_core_reset();
    wait_cycles(10);
    release_core();
    do ahb_transfer(1'b0, ADDRESS_STATUS, 32'd0, 3'd2, value, error);
    while (error);
    for (int copy = 2; copy >= 0; copy -= 2)
      for (int lane = 0; lane < LANES; lane++) begin
        inject_reset(UNIT_SCRUBBER + lane, copy);
        expected_mismatch[UNIT_SCRUBBER + lane]++;
      end
    reg_read(ADDRESS_STATUS, value);
    note($sformatf("scrubber upsets fired by cycle %0d of the fill", cycle - release_cycle));
    if (value[7:4] !== 4'h0) fail("bench timing: the initial fill ended before the scrubber upsets");
    wait_buffer_ready(1'b0);
    check_mismatch_counters();
  endtask

  // ==========================================================================
  // Run: repair of stored copies
  // ==========================================================================
  localparam int UNIT_FRAME_BUFFER = 4;

  // Port 0's capture registers load only on an engine read, and an idle lane
  // makes none, so a reset copy there is left for the voters to repair.
  task automatic idle_capture_upsets();
    int copies [4];
    copies = '{0, 1, 2, 0};

    // frames with three corrections each, then an idle lane
    push_clean(0, 1);
    repeat (20) push_frame(0, word_errors(random.below(2), 2 + random.below(3), 5 + random.below(3)));
    drain();

    foreach (copies[k]) begin
      inject_reset(UNIT_FRAME_BUFFER, copies[k]);
      expected_mismatch[UNIT_FRAME_BUFFER]++;
      wait_cycles(1000);
      expect_mismatch(UNIT_FRAME_BUFFER, expected_mismatch[UNIT_FRAME_BUFFER],
                      $sformatf("upset %0d of idle lane 0's frame buffer", k + 1));
    end
    check_lane_counters();
    check_mismatch_counters();
  endtask

  // Copies A and B of lane 0's frame buffer are reset about 16 cycles apart
  // while its frames wait out a stall. Every tag entry must be whole again
  // before the second reset, or the two reset copies outvote copy C.
  task automatic stalled_tag_upsets();
    logic [31:0] value;
    bit          error;
    int          count;

    // a fresh core, then lane 0 alone into a stall
    assert_core_reset();
    wait_cycles(10);
    release_core();
    do ahb_transfer(1'b0, ADDRESS_STATUS, 32'd0, 3'd2, value, error);
    while (error);
    wait_buffer_ready(1'b0);

    // A reset tag entry reads counter 0, so the counters are kept clear of it.
    set_counter(0, 8'h80);
    stream_profile[0] = PROFILE_CLEAN;
    ready_mode = READY_STALL;
    wait_cycles(1000);

    inject_reset(UNIT_FRAME_BUFFER, 0);
    inject_reset(UNIT_FRAME_BUFFER, 1);
    wait_cycles(200);
    ready_mode = READY_ALWAYS;
    wait_cycles(600);

    read_mismatch(UNIT_FRAME_BUFFER, count);
    if (count != 2)
      fail($sformatf("MISMATCH[%0d] reads %0d after upsets of copies A and B in a stall, expected 2",
                     UNIT_FRAME_BUFFER, count));
    expected_mismatch[UNIT_FRAME_BUFFER] = count;
  endtask

  // ==========================================================================
  // Run: SRAM upsets
  // ==========================================================================
  localparam logic [31:0] SRAM_ARM      = 32'h8000_0000;
  localparam logic [31:0] SRAM_TWO_BITS = 32'h0000_1000;

  function automatic logic [31:0] sram_command(int lane, int bit0, int bit1, bit two_bits);
    return SRAM_ARM | (two_bits ? SRAM_TWO_BITS : 32'd0) | (bit1 << 7) | (bit0 << 2) | lane;
  endfunction

  function automatic logic [31:0] sram_flip(int bit0, int bit1, bit two_bits);
    return (32'd1 << bit0) | (two_bits ? (32'd1 << bit1) : 32'd0);
  endfunction

  // Arms an upset in an idle gap of a locked lane, so it lands in word 0 of
  // the next frame. A frame that a stall holds is checked by the caller.
  task automatic gap_injection(input int lane, input int bit0, input int bit1, input bit two_bits,
                               input degree_list_t degrees, input bit held = 1'b0,
                               input int lead = 3, input int trail = 2);
    logic [31:0] command;
    int          target;

    // the gap keeps the header phase, so the lane stays locked across it
    push_clean(lane, lead);
    while (content_remaining(lane) > FRAME_BITS) wait_cycles(1);
    push_idle(lane, FRAME_BITS * 6);
    while (content_remaining(lane) > FRAME_BITS * 6 - 8 * 24) wait_cycles(1);
    if (tracker[lane].state != LOCKED) fail($sformatf("bench: lane %0d not locked before an SRAM upset", lane));
    target = serial_counter[lane];

    command = sram_command(lane, bit0, bit1, two_bits);
    sram_pending[lane]  = 1'b1;
    sram_mask[lane]     = sram_flip(bit0, bit1, two_bits);
    sram_hit_word[lane] = -1;
    reg_write(ADDRESS_INJECT_SRAM, command);
    expect_read(ADDRESS_INJECT_SRAM, command, 32'h8000_1FFF, "INJECT_SRAM while armed");
    if (content_remaining(lane) < 8 * 16) fail("bench timing: idle gap ended before the upset was armed");
    push_frame(lane, degrees);
    push_clean(lane, trail);
    while (content_remaining(lane) > 0) wait_cycles(1);
    wait_cycles(100);
    expect_read(ADDRESS_INJECT_SRAM, command & ~SRAM_ARM, 32'h8000_1FFF, "INJECT_SRAM after the write");
    if (!two_bits) sram_pending[lane] = 1'b0;
    if (!two_bits || held) return;

    for (int k = 0; k < 50 && sram_pending[lane]; k++) wait_cycles(8);
    if (sram_pending[lane] || sram_hit_serial[lane] != target || sram_hit_word[lane] != 0)
      fail($sformatf("lane %0d double upset seen in word %0d of frame %0d, expected word 0 of frame %0d",
                     lane, sram_hit_word[lane], sram_hit_serial[lane], target));
  endtask

  // Held upsets on every lane: a double in one frame and singles in the two
  // frames behind it, one in a check bit and one in a data bit. The scrubber
  // must repair both singles within one pass, so a pass that skips words or
  // turns back at the double is seen. The frames then leave clean.
  localparam int SCRUB_PASS_CYCLES = 2048;

  task automatic held_scrub_pass(input int old_doubles [LANES]);
    int          doubles_before [LANES];
    longint      written        [LANES];
    logic [31:0] double_mask    [LANES];
    bit          repaired       [LANES];
    int          value;
    int          bit0;
    int          bit1;
    int          limit;
    bit          waiting;
    degree_list_t none;

    write_ctrl(32'h0000_001F);
    ready_mode = READY_STALL;
    for (int lane = 0; lane < LANES; lane++) read_lane_counter(lane, SECDED_DOUBLE, doubles_before[lane]);

    for (int lane = 0; lane < LANES; lane++) begin
      bit0 = random.below(26);
      bit1 = (bit0 + 1 + random.below(30)) % 32;
      double_mask[lane] = sram_flip(bit0, bit1, 1'b1);
      gap_injection(lane, bit0, bit1, 1'b1, none, 1'b1, 3, 0);
      gap_injection(lane, 26 + random.below(6), 0, 1'b0, none, 1'b0, 0, 0);
      gap_injection(lane, random.below(26), 0, 1'b0, none, 1'b0, 0, 2);
      written[lane] = cycle;
      repaired[lane] = 1'b0;

      // the double frame is matched when the stall ends
      sram_pending[lane]  = 1'b1;
      sram_mask[lane]     = double_mask[lane];
      sram_hit_word[lane] = -1;
    end

    // one pass and a margin from the last write of each lane
    do begin
      waiting = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (repaired[lane]) continue;
        read_lane_counter(lane, SECDED_SINGLE, value);
        if (value == single_expected[lane] + 2) begin
          repaired[lane] = 1'b1;
          note($sformatf("lane %0d held singles repaired, seen %0d cycles after the last write", lane,
                         cycle - written[lane]));
        end else if (value > single_expected[lane] + 2) begin
          fail($sformatf("SECDED_SINGLE[%0d] reads %0d with two held singles, expected %0d", lane, value,
                         single_expected[lane] + 2));
          repaired[lane] = 1'b1;
        end else if (cycle > written[lane] + SCRUB_PASS_CYCLES + 400) begin
          fail($sformatf("scrubber of lane %0d left held singles after one pass, SECDED_SINGLE reads %0d, expected %0d",
                         lane, value, single_expected[lane] + 2));
          repaired[lane] = 1'b1;
        end else begin
          waiting = 1'b1;
        end
      end
    end while (waiting);

    // a double is counted once a pass, with the lane's older doubles
    for (int lane = 0; lane < LANES; lane++) begin
      single_expected[lane] += 2;
      read_lane_counter(lane, SECDED_DOUBLE, value);
      limit = doubles_before[lane] + (old_doubles[lane] + 1) * (int'((cycle - written[lane]) / SCRUB_PASS_CYCLES) + 2);
      if (value <= doubles_before[lane] || value > limit)
        fail($sformatf("SECDED_DOUBLE[%0d] reads %0d with a held double, expected %0d to %0d", lane, value,
                       doubles_before[lane] + 1, limit));
    end

    // release, then count with the scrubber off
    ready_mode = READY_ALWAYS;
    for (int k = 0; k < 100; k++) begin
      waiting = 1'b0;
      for (int lane = 0; lane < LANES; lane++) if (sram_pending[lane]) waiting = 1'b1;
      if (!waiting) break;
      wait_cycles(16);
    end
    for (int lane = 0; lane < LANES; lane++)
      if (sram_pending[lane] || sram_hit_word[lane] != 0)
        fail($sformatf("held double upset of lane %0d not seen in word 0", lane));
    write_ctrl(32'h0000_000F);
    wait_cycles(16);
    for (int lane = 0; lane < LANES; lane++) begin
      read_lane_counter(lane, SECDED_SINGLE, value);
      if (value != single_expected[lane])
        fail($sformatf("SECDED_SINGLE[%0d] reads %0d after the repaired frames left, expected %0d", lane, value,
                       single_expected[lane]));
      read_lane_counter(lane, SECDED_DOUBLE, value);
      if (value < double_expected[lane])
        fail($sformatf("SECDED_DOUBLE[%0d] reads %0d, expected at least %0d", lane, value, double_expected[lane]));
      double_expected[lane] = value;
    end
  endtask

  task automatic run_inject_sram();
    degree_list_t none;
    degree_list_t flagged;
    int           delay;
    int           hit;
    int           reference;
    int           value;
    bit           placed;

    // headers must survive five idle frame times
    write_lock_cfg(32'h0000_0F02);
    for (int lane = 0; lane < LANES; lane++) begin
      push_idle(lane, random.below(FRAME_BITS));
      push_clean(lane, 4);
    end
    ready_mode = READY_ALWAYS;
    wait_lanes_idle();

    // Single upsets that the readout corrects stay in the freed slots. The
    // scrubber, switched on at a random point, then meets the writer that
    // reuses those slots and the readout that reads new frames. Every frame
    // must stay correct, and each upset counts once or twice.
    write_ctrl(32'h0000_000F);
    for (int k = 0; k < 3; k++) begin
      gap_injection(1, random.below(32), 0, 1'b0, none);
      single_expected[1]++;
    end
    stream_profile[1] = PROFILE_CLEAN;
    wait_cycles(random.below(512));
    write_ctrl(32'h0000_001F);
    wait_cycles(64 * 32);
    stop_stream(1);
    for (int k = 0; k < 2; k++) gap_injection(1, random.below(26), 0, 1'b0, none);
    wait_lanes_idle();
    // one scrub pass and more, so no upset is left to count later
    wait_cycles(1500);
    read_lane_counter(1, SECDED_SINGLE, value);
    if (value < 5 || value > 10)
      fail($sformatf("SECDED_SINGLE[1] reads %0d after five single upsets, expected 5 to 10", value));
    single_expected[1] = value;

    // a single upset in a frame held by a stall is repaired by the scrubber
    ready_mode = READY_STALL;
    gap_injection(0, 7, 0, 1'b0, none);
    single_expected[0] = 1;
    for (int k = 0; k < 400; k++) begin
      read_lane_counter(0, SECDED_SINGLE, value);
      if (value != 0) break;
      wait_cycles(8);
    end
    if (value != 1) fail($sformatf("scrubber did not repair the held upset, SECDED_SINGLE[0] reads %0d", value));
    ready_mode = READY_ALWAYS;
    wait_cycles(200);
    read_lane_counter(0, SECDED_SINGLE, value);
    if (value != 1) fail($sformatf("SECDED_SINGLE[0] reads %0d after the repaired frame left", value));

    // A double upset is counted by the scrubber on every pass and left. Its
    // count is taken once the scrubber is off.
    ready_mode = READY_STALL;
    gap_injection(0, 5, 18, 1'b1, none, 1'b1);
    for (int k = 0; k < 400; k++) begin
      read_lane_counter(0, SECDED_DOUBLE, value);
      if (value != 0) break;
      wait_cycles(8);
    end
    if (value == 0) fail("scrubber did not count the held double upset");
    ready_mode = READY_ALWAYS;
    for (int k = 0; k < 50 && sram_pending[0]; k++) wait_cycles(8);
    if (sram_pending[0] || sram_hit_word[0] != 0) fail("held double upset not seen in word 0");
    write_ctrl(32'h0000_000F);
    read_lane_counter(0, SECDED_DOUBLE, value);
    if (value < 2)
      fail($sformatf("SECDED_DOUBLE[0] reads %0d, expected the scrubber's and the readout's counts", value));
    double_expected[0] = value;
    read_lane_counter(0, SECDED_SINGLE, value);
    if (value != 1) fail($sformatf("SECDED_SINGLE[0] reads %0d after a double upset, expected 1", value));

    // held upsets on every lane, with lane 0's double still in a freed slot
    held_scrub_pass('{1, 0, 0, 0});

    // without the scrubber, each upset is seen where the data is used
    gap_injection(1, 13, 0, 1'b0, none);
    single_expected[1]++;
    gap_injection(1, 29, 0, 1'b0, none);
    single_expected[1]++;
    flagged = word_errors(0, 5, -1);
    gap_injection(1, 3, 0, 1'b0, flagged);
    single_expected[1]++;

    flagged = word_errors(0, 6, -1);
    gap_injection(3, 4, 30, 1'b1, flagged);
    gap_injection(3, 2, 21, 1'b1, none);

    // two upsets in word 7, placed by timing the arm against lane 2's headers
    for (int lane = 0; lane < LANES; lane++) stream_profile[lane] = PROFILE_CLEAN;
    wait_cycles(300);
    delay  = 14;
    placed = 1'b0;
    for (int attempt = 0; attempt < 12 && !placed; attempt++) begin
      wait_after_header(2, delay);
      reference          = serial_counter[2] - 1;
      sram_pending[2]    = 1'b1;
      sram_mask[2]       = sram_flip(9, 22, 1'b1);
      sram_hit_word[2]   = -1;
      reg_write(ADDRESS_INJECT_SRAM, sram_command(2, 9, 22, 1'b1));
      for (int k = 0; k < 100 && sram_pending[2]; k++) wait_cycles(16);
      if (sram_pending[2]) begin
        fail("double upset on lane 2 never seen");
        break;
      end
      hit = 8 * (sram_hit_serial[2] - reference) + sram_hit_word[2];
      note($sformatf("arm %0d cycles after a header reached word %0d", delay, hit));
      if (hit == 7) placed = 1'b1;
      else if (hit > 8 || hit < 6) delay = (delay + ((7 - hit) * 13) / 4 + 64) % 32;
      else delay = (delay + 7 - hit + 32) % 32;
      wait_cycles(64);
    end
    if (!placed) fail("no double upset could be placed in word 7");
    freed_double();
    finish_run();
  endtask

  // A double upset left in a freed slot. The scrubber counts it on every
  // pass and leaves it, and no frame is flagged for it. The count stops once
  // the slot is written again.
  task automatic freed_double();
    localparam int LANE   = 0;
    localparam int FRAMES = 72;
    int     start [LANES];
    int     uncorrectable_start;
    int     first;
    int     second;
    int     bit0;
    int     bit1;
    longint passes_from;
    bit     waiting;
    degree_list_t none;

    // Every slot is written once more with the scrubber off, so no earlier
    // upset is left for it to find.
    for (int lane = 0; lane < LANES; lane++) begin
      start[lane]          = accepted[lane];
      stream_profile[lane] = PROFILE_CLEAN;
    end
    do begin
      wait_cycles(32);
      waiting = 1'b0;
      for (int lane = 0; lane < LANES; lane++) if (accepted[lane] - start[lane] < 66) waiting = 1'b1;
    end while (waiting);
    for (int lane = 0; lane < LANES; lane++) stop_stream(lane);
    wait_lanes_idle();
    while (pending_frames()) wait_cycles(8);
    wait_cycles(100);
    check_lane_counters();

    // the frame with the double leaves flagged
    bit0 = random.below(26);
    bit1 = (bit0 + 1 + random.below(30)) % 32;
    gap_injection(LANE, bit0, bit1, 1'b1, none);
    wait_cycles(50);
    clear_uncorrectable();
    uncorrectable_start = uncorrectable_total;
    read_lane_counter(LANE, SECDED_DOUBLE, first);
    if (first != double_expected[LANE])
      fail($sformatf("SECDED_DOUBLE[%0d] reads %0d after the flagged frame left, expected %0d", LANE, first,
                     double_expected[LANE]));

    // two passes and more over the freed slot, with no traffic
    write_ctrl(32'h0000_001F);
    wait_cycles(2 * SCRUB_PASS_CYCLES + 256);
    read_lane_counter(LANE, SECDED_DOUBLE, second);
    if (second - first < 2 || second - first > 3)
      fail($sformatf("SECDED_DOUBLE[%0d] rose by %0d over two scrub passes of a freed slot, expected 2 or 3", LANE,
                     second - first));

    // the slot is taken again
    start[LANE] = accepted[LANE];
    passes_from = cycle;
    push_clean(LANE, FRAMES);
    wait_lanes_idle();
    while (pending_frames()) wait_cycles(8);
    if (accepted[LANE] - start[LANE] < 64)
      fail($sformatf("bench: only %0d frames after the flagged one", accepted[LANE] - start[LANE]));
    first = second;
    read_lane_counter(LANE, SECDED_DOUBLE, second);
    if (second < first || second > first + int'((cycle - passes_from) / SCRUB_PASS_CYCLES) + 1)
      fail($sformatf("SECDED_DOUBLE[%0d] went from %0d to %0d while the slot waited for reuse", LANE, first, second));
    wait_cycles(SCRUB_PASS_CYCLES + 256);
    read_lane_counter(LANE, SECDED_DOUBLE, first);
    if (first != second)
      fail($sformatf("SECDED_DOUBLE[%0d] went from %0d to %0d over a scrub pass after the slot was written again",
                     LANE, second, first));
    double_expected[LANE] = first;

    if (uncorrectable_total != uncorrectable_start)
      fail($sformatf("%0d frames flagged uncorrectable after the double upset's frame",
                     uncorrectable_total - uncorrectable_start));
    expect_read(ADDRESS_STATUS, 32'h0, 32'h0000_0100, "STATUS.UNCORRECTABLE after the freed double");
  endtask

`ifdef ULD_COPY_UPSETS
  // ==========================================================================
  // Run: upsets of single copies
  // ==========================================================================
  // A force on a named copy exists only in the RTL, so this run is built with
  // ULD_COPY_UPSETS on the RTL alone, never on a netlist or for the mutants.
  // An upset is forced just after a clk edge and released before the next.
  // The copy keeps the value until that edge loads it again, as after an
  // ion, and the task fails if the simulator drops it at the release.
  localparam int UPSET_FRAMES_RECEIVED = 0;
  localparam int UPSET_REQUEST_SYNC    = 1;
  localparam int UPSET_RESET_SYNC      = 2;
  localparam int UNIT_REGISTERS        = 20;

  logic [15:0] upset_word;
  logic        upset_bit;
  bit          upset_written = 1'b0;

`define ULD_UPSET_WORD(path) begin upset_word = path; upset_word[index] = value; force path = upset_word; end
`define ULD_UPSET_BIT(path) begin upset_bit = value; upset_word = 16'(value); force path = upset_bit; end

  task automatic upset_copy(input int target, input int copy, input int index, input bit value);
    logic [15:0] kept;
    @(posedge clk);
    #1;
    case ({target[3:0], copy[1:0]})
      {4'(UPSET_FRAMES_RECEIVED), 2'd0}: `ULD_UPSET_WORD(dut.u_control.u_regs.g_lane[0].g_counter[0].count_q.copy_a)
      {4'(UPSET_FRAMES_RECEIVED), 2'd1}: `ULD_UPSET_WORD(dut.u_control.u_regs.g_lane[0].g_counter[0].count_q.copy_b)
      {4'(UPSET_FRAMES_RECEIVED), 2'd2}: `ULD_UPSET_WORD(dut.u_control.u_regs.g_lane[0].g_counter[0].count_q.copy_c)
      {4'(UPSET_REQUEST_SYNC), 2'd0}:    `ULD_UPSET_BIT(dut.u_control.u_regs.u_request_sync_copy_a.stage1)
      {4'(UPSET_REQUEST_SYNC), 2'd1}:    `ULD_UPSET_BIT(dut.u_control.u_regs.u_request_sync_copy_b.stage1)
      {4'(UPSET_REQUEST_SYNC), 2'd2}:    `ULD_UPSET_BIT(dut.u_control.u_regs.u_request_sync_copy_c.stage1)
      {4'(UPSET_RESET_SYNC), 2'd0}:      `ULD_UPSET_BIT(dut.u_control.u_reset.u_reset_sync_copy_a.stage1)
      {4'(UPSET_RESET_SYNC), 2'd1}:      `ULD_UPSET_BIT(dut.u_control.u_reset.u_reset_sync_copy_b.stage1)
      {4'(UPSET_RESET_SYNC), 2'd2}:      `ULD_UPSET_BIT(dut.u_control.u_reset.u_reset_sync_copy_c.stage1)
      default: fail($sformatf("bench: no upset target %0d copy %0d", target, copy));
    endcase
    #(clk_period - 3.0);
    release dut.u_control.u_regs.g_lane[0].g_counter[0].count_q.copy_a;
    release dut.u_control.u_regs.g_lane[0].g_counter[0].count_q.copy_b;
    release dut.u_control.u_regs.g_lane[0].g_counter[0].count_q.copy_c;
    release dut.u_control.u_regs.u_request_sync_copy_a.stage1;
    release dut.u_control.u_regs.u_request_sync_copy_b.stage1;
    release dut.u_control.u_regs.u_request_sync_copy_c.stage1;
    release dut.u_control.u_reset.u_reset_sync_copy_a.stage1;
    release dut.u_control.u_reset.u_reset_sync_copy_b.stage1;
    release dut.u_control.u_reset.u_reset_sync_copy_c.stage1;
    #1;
    case ({target[3:0], copy[1:0]})
      {4'(UPSET_FRAMES_RECEIVED), 2'd0}: kept = dut.u_control.u_regs.g_lane[0].g_counter[0].count_q.copy_a;
      {4'(UPSET_FRAMES_RECEIVED), 2'd1}: kept = dut.u_control.u_regs.g_lane[0].g_counter[0].count_q.copy_b;
      {4'(UPSET_FRAMES_RECEIVED), 2'd2}: kept = dut.u_control.u_regs.g_lane[0].g_counter[0].count_q.copy_c;
      {4'(UPSET_REQUEST_SYNC), 2'd0}:    kept = 16'(dut.u_control.u_regs.u_request_sync_copy_a.stage1);
      {4'(UPSET_REQUEST_SYNC), 2'd1}:    kept = 16'(dut.u_control.u_regs.u_request_sync_copy_b.stage1);
      {4'(UPSET_REQUEST_SYNC), 2'd2}:    kept = 16'(dut.u_control.u_regs.u_request_sync_copy_c.stage1);
      {4'(UPSET_RESET_SYNC), 2'd0}:      kept = 16'(dut.u_control.u_reset.u_reset_sync_copy_a.stage1);
      {4'(UPSET_RESET_SYNC), 2'd1}:      kept = 16'(dut.u_control.u_reset.u_reset_sync_copy_b.stage1);
      {4'(UPSET_RESET_SYNC), 2'd2}:      kept = 16'(dut.u_control.u_reset.u_reset_sync_copy_c.stage1);
      default:                           kept = 'x;
    endcase
    if (kept !== upset_word)
      fail($sformatf("bench: upset of target %0d copy %0d lost at its release", target, copy));
  endtask

`undef ULD_UPSET_WORD
`undef ULD_UPSET_BIT

  // Bit 9 set and bit 0 cleared in each copy of a counter that holds an odd
  // count below 512. The vote hides every upset, the copy is rewritten on
  // the next edge, and MISMATCH[20] counts one for each.
  task automatic counter_upsets(input string name, input int target, input logic [11:0] address);
    logic [31:0] count;
    logic [31:0] value;
    reg_read(address, count);
    if (count % 2 == 0 || count >= 512) fail($sformatf("bench: %s holds %0d before its upsets", name, count));
    for (int index = 9; index >= 0; index -= 9)
      for (int copy = 0; copy < 3; copy++) begin
        upset_copy(target, copy, index, index == 9);
        wait_cycles(4);
        expected_mismatch[UNIT_REGISTERS]++;
        reg_read(address, value);
        if (value != count)
          fail($sformatf("%s reads %0d after bit %0d of copy %0d was upset, expected %0d", name, value, index, copy, count));
        expect_mismatch(UNIT_REGISTERS, expected_mismatch[UNIT_REGISTERS],
                        $sformatf("an upset of bit %0d of copy %0d of %s", index, copy, name));
      end
  endtask

  // The first stage of copy A of the registers' request synchronizer drops
  // for one clock while a FIRE write to INJECT_RESET waits for its
  // acknowledge, once in each of the two cycles after the acknowledge rises.
  // Copies B and C hold the request, so each write is carried out once and
  // the unit's mismatch counter counts one.
  task automatic request_upset();
    localparam int UNIT = 0;
    for (int delay = 0; delay < 2; delay++) begin
      upset_written = 1'b0;
      fork
        begin
          inject_reset(UNIT, 1);
          upset_written = 1'b1;
        end
      join_none
      wait (request_launched);
      wait (dut.u_control.u_regs.acknowledge === 1'b0);
      wait (dut.u_control.u_regs.acknowledge === 1'b1);
      wait_cycles(delay);
      upset_copy(UPSET_REQUEST_SYNC, 0, 0, 1'b0);
      wait (upset_written);
      wait_cycles(20);
      expected_mismatch[UNIT]++;
      expect_mismatch(UNIT, expected_mismatch[UNIT], "one INJECT_RESET write with an upset request synchronizer copy");
    end
  endtask

  // Copy A of the core's reset synchronizer leaves reset one edge early. The
  // other two copies keep the vote, so the core is ready on the eighth clk
  // edge after rst_n rises, as always. rst_n rises after an even clk edge,
  // which hclk edges do not follow, so the third hclk edges after the
  // seventh and the eighth clk edges differ, and a read sampled on the first
  // of them ends with ERROR.
  task automatic reset_upset();
    logic [31:0] value;
    bit          error;

    for (int lane = 0; lane < LANES; lane++) stop_stream(lane);
    wait_lanes_idle();
    drain();
    check_lane_counters();
    check_mismatch_counters();
    assert_core_reset();
    wait_cycles(10);
    @(posedge hclk);
    fork
      upset_copy(UPSET_RESET_SYNC, 0, 0, 1'b1);
      begin
        @(posedge clk);
        #3;
        release_core();
      end
    join_none
    ready_seen = 0;
    wait (rst_n === 1'b1);
    fork
      begin
        repeat (8) @(posedge clk);
        repeat (3) @(posedge hclk);
        ready_seen = $realtime;
      end
    join_none
    repeat (7) @(posedge clk);
    @(posedge hclk);
    #2;
    ahb_transfer(1'b0, ADDRESS_ID, 32'h0, 3'd2, value, error);
    wait (ready_seen > 0);
    if (request_sampled > ready_seen - 1.0)
      fail("bench timing: the read after the early reset copy was sampled at the core ready edge or later");
    if (!error) fail("ID read on the third hclk edge after the seventh clk edge after rst_n rose completed OKAY");
    wait_buffer_ready(1'b0);
    expect_read(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the early reset copy");
  endtask

  task automatic run_copy_upsets();
    for (int lane = 0; lane < LANES; lane++) push_clean(lane, 6);
    wait_lanes_idle();
    drain();
    check_lane_counters();
    counter_upsets("FRAMES_RECEIVED[0]", UPSET_FRAMES_RECEIVED, ADDRESS_LANE_COUNTERS + 12'(4 * RECEIVED));
    request_upset();
    reset_upset();
    start_streams(PROFILE_LIGHT, 1'b0);
    wait_cycles(800);
    finish_run();
  endtask

  initial begin : copy_upsets_run
    wait (test_started);
    if (test_name == "copy_upsets") run_copy_upsets();
  end
`endif

  // ==========================================================================
  // Watchdog and main
  // ==========================================================================
  initial begin : watchdog
    #(4_000_000);
    if (!finished) begin
      fail("watchdog: run did not finish within 4 ms");
      $finish;
    end
  end

  initial begin : main
    longint name_hash;
    bit     known;
    name_hash = 0;
    model_init();
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < test_name.len(); i++) name_hash = name_hash * 31 + test_name[i];
    random = new(seed ^ name_hash);
    for (int lane = 0; lane < LANES; lane++) begin
      serializer[lane]        = new();
      tracker[lane]           = new();
      bits_pushed[lane]       = 0;
      bits_popped[lane]       = 0;
      pushed_tail[lane]       = 16'h0000;
      requested_bits[lane]    = 0;
      content_end[lane]       = 0;
      next_counter[lane]      = 8'(random.below(256));
      stream_profile[lane]    = PROFILE_OFF;
      stream_index[lane]      = 0;
      lane_enabled[lane]      = 1'b1;
      capturing[lane]         = 1'b0;
      capture_count[lane]     = 0;
      capture_body[lane]      = '0;
      capture_serial[lane]  = 0;
      capture_droppable[lane] = 1'b0;
      drop_window[lane]       = 1'b0;
      serial_counter[lane]  = 0;
      sram_pending[lane]      = 1'b0;
      sram_mask[lane]         = '0;
      sram_hit_word[lane]     = -1;
      sram_hit_serial[lane] = 0;
      clear_lane_bookkeeping(lane);
    end
    foreach (expected_mismatch[u]) expected_mismatch[u] = 0;
    foreach (beats[k]) beats[k] = '0;
    held_data = '0;
    held_last = 1'b0;
    note($sformatf("test %s seed %0d clk %0.3f ns hclk %0.3f ns", test_name, seed, clk_period, hclk_period));

    start_up();
    known = test_name inside {"workload", "errors", "lock", "stalls", "registers", "core_reset",
                              "ahb_reset", "lanes", "inject_reset", "inject_sram", "corrections"};
`ifdef ULD_COPY_UPSETS
    known |= (test_name == "copy_upsets");
`endif
    if (!known) begin
      fail($sformatf("unknown test %s", test_name));
      $finish;
    end
    test_started = 1'b1;
  end

  // Each run stands in an initial block of its own, so that the simulator
  // builds one small coroutine a run rather than one for the whole bench.
  initial begin : workload_run
    wait (test_started);
    if (test_name == "workload") run_workload();
  end

  initial begin : errors_run
    wait (test_started);
    if (test_name == "errors") run_errors();
  end

  initial begin : lock_run
    wait (test_started);
    if (test_name == "lock") run_lock();
  end

  initial begin : stalls_run
    wait (test_started);
    if (test_name == "stalls") run_stalls();
  end

  initial begin : registers_run
    wait (test_started);
    if (test_name == "registers") run_registers();
  end

  initial begin : core_reset_run
    wait (test_started);
    if (test_name == "core_reset") run_core_reset();
  end

  initial begin : ahb_reset_run
    wait (test_started);
    if (test_name == "ahb_reset") run_ahb_reset();
  end

  initial begin : lanes_run
    wait (test_started);
    if (test_name == "lanes") run_lanes();
  end

  initial begin : inject_reset_run
    wait (test_started);
    if (test_name == "inject_reset") run_inject_reset();
  end

  initial begin : inject_sram_run
    wait (test_started);
    if (test_name == "inject_sram") run_inject_sram();
  end

  initial begin : corrections_run
    wait (test_started);
    if (test_name == "corrections") run_corrections();
  end

endmodule
