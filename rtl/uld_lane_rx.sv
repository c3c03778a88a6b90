// ============================================================================
// uld_lane_rx.sv : lane receiver, header lock to payload words
// ============================================================================
module uld_lane_rx
  import uld_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic [2:0]  rst_n,
  input  logic        scan_en,
  input  logic [7:0]  lane_data,
  input  logic        lane_enable,
  input  logic [3:0]  lock_confirm,
  input  logic [3:0]  miss_limit,
  input  logic        slot_available,
  input  logic [5:0]  open_slot,
  output logic        frame_open,
  output logic [7:0]  frame_counter,
  output logic        word_valid,
  output logic [2:0]  word_index,
  output logic [31:0] word_data,
  output logic        frame_close,
  output logic        frame_clean,
  output logic        frame_abort,
  output logic        syndrome_valid,
  output logic [5:0]  syndrome_slot,
  output logic [23:0] syndrome_value,
  output logic        locked,
  output logic        sync_loss,
  output logic        frame_received,
  output logic        frame_dropped,
  output logic        mismatch
);

  // ---------------------------------------------------------------- constants
  localparam logic [1:0] HUNT    = 2'b00;
  localparam logic [1:0] CONFIRM = 2'b01;
  localparam logic [1:0] LOCKED  = 2'b10;

  function automatic logic [7:0][7:0] power_basis(input int power);
    logic [7:0][7:0] basis;
    for (int i = 0; i < 8; i++) begin
      basis[i] = gf_alpha_pow(power * i);
    end
    return basis;
  endfunction

  function automatic logic [7:0] linear_map(input logic [7:0] value, input logic [7:0][7:0] basis);
    logic [7:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      if (value[i]) result = result ^ basis[i];
    end
    return result;
  endfunction

  // Syndrome m takes a byte as S * alpha^(8m) + sum of bit i * alpha^(mi),
  // bit 0 being the lowest degree of the byte.
  localparam logic [2:0][7:0][7:0] BYTE_BASIS  = {power_basis(5), power_basis(3), power_basis(1)};
  localparam logic [2:0][7:0]      BYTE_SHIFT  = {gf_alpha_pow(40), gf_alpha_pow(24), gf_alpha_pow(8)};

  // ---------------------------------------------------------------- lane clock
  // The gated copies keep running for two edges after the enable falls, to
  // clear the control state and end the abort pulse, and the first edge after
  // it rises clears them again. Each gate takes its own copy of the enable
  // registers. A disagreement of the gated registers opens every gate, so a
  // copy upset while the lane is off is repaired on the next edge.
  logic             enable;
  logic [2:0]       enable_copies;
  logic [1:0]       enable_delay;
  logic [2:0][1:0]  enable_delay_copies;
  logic [2:0]       lane_clk;
  logic             clear;
  logic [1:0]       clock_mismatch;
  logic [22:0]      register_mismatch;

  uld_tmr_reg #(.WIDTH(1)) enable_q (
    .clk ({3{clk}}), .rst_n (rst_n), .d (lane_enable), .q (enable),
    .copies (enable_copies), .mismatch (clock_mismatch[0])
  );

  uld_tmr_reg #(.WIDTH(2)) enable_delay_q (
    .clk ({3{clk}}), .rst_n (rst_n), .d ({enable_delay[0], enable}), .q (enable_delay),
    .copies (enable_delay_copies), .mismatch (clock_mismatch[1])
  );

  uld_clock_gate u_gate_copy_a (
    .clk         (clk),
    .enable      (enable_copies[0] | enable_delay_copies[0][0] | enable_delay_copies[0][1] | (|register_mismatch)),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[0])
  );

  uld_clock_gate u_gate_copy_b (
    .clk         (clk),
    .enable      (enable_copies[1] | enable_delay_copies[1][0] | enable_delay_copies[1][1] | (|register_mismatch)),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[1])
  );

  uld_clock_gate u_gate_copy_c (
    .clk         (clk),
    .enable      (enable_copies[2] | enable_delay_copies[2][0] | enable_delay_copies[2][1] | (|register_mismatch)),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[2])
  );

  assign clear = !enable || !enable_delay[0];

  // ---------------------------------------------------------------- registers
  logic [7:0]  lane_byte;
  logic [14:0] history;
  logic [14:0] history_next;
  logic [3:0]  confirm_setting;
  logic [3:0]  miss_setting;
  logic [1:0]  state;
  logic [1:0]  state_next;
  logic [2:0]  offset;
  logic [2:0]  offset_next;
  logic [4:0]  position;
  logic [4:0]  position_next;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic [7:0]  counter;
  logic [7:0]  counter_next;
  logic        accept;
  logic        accept_next;
  logic        loss;
  logic        loss_next;
  logic [14:0] scrambler;
  logic [14:0] scrambler_next;
  logic [23:0] payload;
  logic [23:0] payload_next;
  logic [2:0][7:0] syndrome;
  logic [2:0][7:0] syndrome_next;
  logic        active;
  logic        active_next;
  logic [5:0]  slot;
  logic [5:0]  slot_next;
  logic        open_next;
  logic        dropped_next;
  logic        word_valid_next;
  logic [2:0]  word_index_next;
  logic [31:0] word_data_next;
  logic        close_next;
  logic        clean_next;
  logic        abort_next;
  logic        syndrome_valid_next;

  uld_tmr_reg #(.WIDTH(8)) lane_byte_q (
    .clk (lane_clk), .rst_n (rst_n), .d (lane_data), .q (lane_byte),
    .copies (), .mismatch (register_mismatch[0])
  );

  uld_tmr_reg #(.WIDTH(15)) history_q (
    .clk (lane_clk), .rst_n (rst_n), .d (history_next), .q (history),
    .copies (), .mismatch (register_mismatch[1])
  );

  uld_tmr_reg #(.WIDTH(8)) setting_q (
    .clk (lane_clk), .rst_n (rst_n), .d ({miss_limit, lock_confirm}), .q ({miss_setting, confirm_setting}),
    .copies (), .mismatch (register_mismatch[2])
  );

  uld_tmr_reg #(.WIDTH(2)) state_q (
    .clk (lane_clk), .rst_n (rst_n), .d (state_next), .q (state),
    .copies (), .mismatch (register_mismatch[3])
  );

  uld_tmr_reg #(.WIDTH(3)) offset_q (
    .clk (lane_clk), .rst_n (rst_n), .d (offset_next), .q (offset),
    .copies (), .mismatch (register_mismatch[4])
  );

  uld_tmr_reg #(.WIDTH(5)) position_q (
    .clk (lane_clk), .rst_n (rst_n), .d (position_next), .q (position),
    .copies (), .mismatch (register_mismatch[5])
  );

  uld_tmr_reg #(.WIDTH(4)) count_q (
    .clk (lane_clk), .rst_n (rst_n), .d (count_next), .q (count),
    .copies (), .mismatch (register_mismatch[6])
  );

  uld_tmr_reg #(.WIDTH(8)) counter_q (
    .clk (lane_clk), .rst_n (rst_n), .d (counter_next), .q (counter),
    .copies (), .mismatch (register_mismatch[22])
  );

  uld_tmr_reg #(.WIDTH(1)) accept_q (
    .clk (lane_clk), .rst_n (rst_n), .d (accept_next), .q (accept),
    .copies (), .mismatch (register_mismatch[7])
  );

  uld_tmr_reg #(.WIDTH(1)) sync_loss_q (
    .clk (lane_clk), .rst_n (rst_n), .d (loss_next), .q (loss),
    .copies (), .mismatch (register_mismatch[8])
  );

  uld_tmr_reg #(.WIDTH(15)) scrambler_q (
    .clk (lane_clk), .rst_n (rst_n), .d (scrambler_next), .q (scrambler),
    .copies (), .mismatch (register_mismatch[9])
  );

  uld_tmr_reg #(.WIDTH(24)) payload_q (
    .clk (lane_clk), .rst_n (rst_n), .d (payload_next), .q (payload),
    .copies (), .mismatch (register_mismatch[10])
  );

  uld_tmr_reg #(.WIDTH(24)) syndrome_q (
    .clk (lane_clk), .rst_n (rst_n), .d (syndrome_next), .q (syndrome),
    .copies (), .mismatch (register_mismatch[11])
  );

  uld_tmr_reg #(.WIDTH(1)) active_q (
    .clk (lane_clk), .rst_n (rst_n), .d (active_next), .q (active),
    .copies (), .mismatch (register_mismatch[12])
  );

  uld_tmr_reg #(.WIDTH(6)) slot_q (
    .clk (lane_clk), .rst_n (rst_n), .d (slot_next), .q (slot),
    .copies (), .mismatch (register_mismatch[13])
  );

  uld_tmr_reg #(.WIDTH(1)) frame_open_q (
    .clk (lane_clk), .rst_n (rst_n), .d (open_next), .q (frame_open),
    .copies (), .mismatch (register_mismatch[14])
  );

  uld_tmr_reg #(.WIDTH(1)) frame_dropped_q (
    .clk (lane_clk), .rst_n (rst_n), .d (dropped_next), .q (frame_dropped),
    .copies (), .mismatch (register_mismatch[15])
  );

  uld_tmr_reg #(.WIDTH(1)) word_valid_q (
    .clk (lane_clk), .rst_n (rst_n), .d (word_valid_next), .q (word_valid),
    .copies (), .mismatch (register_mismatch[16])
  );

  uld_tmr_reg #(.WIDTH(35)) word_q (
    .clk (lane_clk), .rst_n (rst_n), .d ({word_index_next, word_data_next}), .q ({word_index, word_data}),
    .copies (), .mismatch (register_mismatch[17])
  );

  uld_tmr_reg #(.WIDTH(1)) frame_close_q (
    .clk (lane_clk), .rst_n (rst_n), .d (close_next), .q (frame_close),
    .copies (), .mismatch (register_mismatch[18])
  );

  uld_tmr_reg #(.WIDTH(1)) frame_clean_q (
    .clk (lane_clk), .rst_n (rst_n), .d (clean_next), .q (frame_clean),
    .copies (), .mismatch (register_mismatch[19])
  );

  uld_tmr_reg #(.WIDTH(1)) frame_abort_q (
    .clk (lane_clk), .rst_n (rst_n), .d (abort_next), .q (frame_abort),
    .copies (), .mismatch (register_mismatch[20])
  );

  uld_tmr_reg #(.WIDTH(1)) syndrome_valid_q (
    .clk (lane_clk), .rst_n (rst_n), .d (syndrome_valid_next), .q (syndrome_valid),
    .copies (), .mismatch (register_mismatch[21])
  );

  // ---------------------------------------------------------------- sync search
  // The window holds the last 23 bits, oldest in bit 22. A sync at offset x
  // occupies bits 22-x down to 7-x, so each stream bit is tried as a sync
  // start exactly once, and a lower offset is an earlier bit. The history is
  // zeroed on a clear, because the sync begins with a one and stale bits from
  // before a disable must not complete a match.
  logic [22:0] window;
  logic [7:0]  sync_match;
  logic [7:0]  aligned;

  assign window       = {history, lane_byte};
  assign history_next = clear ? '0 : {history[6:0], lane_byte};

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      sync_match[x] = (window[22-x -: 16] == SYNC_PATTERN);
    end
  end

  assign aligned = window[14 - offset -: 8];

  // ---------------------------------------------------------------- header lock
  logic [4:0] confirm_limit;
  logic [4:0] miss_threshold;
  logic       header_check;
  logic       expected_match;
  logic       leave_lock;
  logic       counter_check;
  logic       counter_follows;
  logic [7:0] hunt_mask;
  logic [7:0] hunt_match;
  logic       hunt_found;
  logic [2:0] hunt_offset;

  assign confirm_limit  = (confirm_setting == 4'd0) ? 5'd1 : {1'b0, confirm_setting};
  assign miss_threshold = (miss_setting == 4'd0) ? 5'd1 : {1'b0, miss_setting};
  assign header_check   = (state != HUNT) && (position == 5'd1);
  assign expected_match = sync_match[offset];

  assign leave_lock = header_check && !expected_match
                      && ((state == CONFIRM) || ({1'b0, count} + 5'd1 >= miss_threshold));

  // A lane that drops out of CONFIRM or LOCKED at a header resumes the search
  // at the next bit, so later offsets of the same cycle still count. After a
  // failed counter check the whole cycle is searched.
  always_comb begin
    for (int x = 0; x < 8; x++) begin
      hunt_mask[x] = (state == HUNT) || (leave_lock && 3'(x) > offset) || (counter_check && !counter_follows);
    end
  end

  assign hunt_match = sync_match & hunt_mask;
  assign hunt_found = |hunt_match;

  always_comb begin
    hunt_offset = '0;
    for (int x = 7; x >= 0; x--) begin
      if (hunt_match[x]) hunt_offset = 3'(x);
    end
  end

  always_comb begin
    state_next    = state;
    offset_next   = offset;
    position_next = position + 5'd1;
    count_next    = count;
    accept_next   = 1'b0;
    loss_next     = 1'b0;

    if (header_check) begin
      if (expected_match) begin
        if (state == LOCKED) begin
          count_next  = '0;
          accept_next = 1'b1;
        end else begin
          count_next  = count + 4'd1;
        end
      end else if (leave_lock) begin
        state_next = HUNT;
        loss_next  = (state == LOCKED);
      end else begin
        count_next = count + 4'd1;
      end
    end

    if (counter_check) begin
      if (!counter_follows) begin
        state_next = HUNT;
        count_next = '0;
      end else if ({1'b0, count} >= confirm_limit) begin
        state_next  = LOCKED;
        count_next  = '0;
        accept_next = 1'b1;
      end
    end

    if (hunt_found) begin
      offset_next   = hunt_offset;
      position_next = 5'd2;
      if (confirm_limit == 5'd1) begin
        state_next  = LOCKED;
        count_next  = '0;
        accept_next = 1'b1;
      end else begin
        state_next  = CONFIRM;
        count_next  = 4'd1;
      end
    end

    if (clear) begin
      state_next  = HUNT;
      count_next  = '0;
      accept_next = 1'b0;
      loss_next   = 1'b0;
    end
  end

  // ---------------------------------------------------------------- descrambler
  // The key is forced to zero outside the codeword, so the counter byte
  // passes unchanged into the counter register.
  logic       codeword;
  logic [7:0] key;
  logic [7:0] code_byte;

  assign codeword       = (position >= 5'd3);
  assign key            = scrambler[14:7] ^ scrambler[13:6];
  assign code_byte      = aligned ^ (key & {8{codeword}});
  assign scrambler_next = (position == 5'd2) ? SCRAMBLER_SEED : {scrambler[6:0], key};
  assign counter_next   = (position == 5'd2) ? code_byte : counter;

  // A constant payload can repeat a sync pattern every frame, so a header
  // confirms only when its counter, the byte after the sync, follows the
  // counter of the header before it. The check waits one cycle for that
  // byte. No sync can start within 15 bits of another, so the bits of the
  // header's own cycle need no second search after a failed check.
  assign counter_check   = (state == CONFIRM) && (position == 5'd2) && (count >= 4'd2);
  assign counter_follows = (code_byte == counter + 8'd1);

  // ---------------------------------------------------------------- syndromes
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      logic [7:0] base;
      base = (position == 5'd3) ? 8'h00 : syndrome[m];
      if (codeword) begin
        syndrome_next[m] = gf_mul(base, BYTE_SHIFT[m]) ^ linear_map(code_byte, BYTE_BASIS[m]);
      end else begin
        syndrome_next[m] = syndrome[m];
      end
    end
  end

  // ---------------------------------------------------------------- payload words
  // Word w ends in codeword byte 3, 6, 9, 12, 16, 19, 22 or 25, with 6, 4, 2
  // or 0 later bits of that byte below it.
  logic [32:0] packing;
  logic        word_complete;
  logic [2:0]  word_number;
  logic [2:0]  word_shift;
  logic [6:0]  word_select;

  assign payload_next = {payload[15:0], code_byte};
  assign packing      = {1'b0, payload, code_byte};

  always_comb begin
    case (position)
      5'd6:    word_select = {1'b1, 3'd0, 3'd6};
      5'd9:    word_select = {1'b1, 3'd1, 3'd4};
      5'd12:   word_select = {1'b1, 3'd2, 3'd2};
      5'd15:   word_select = {1'b1, 3'd3, 3'd0};
      5'd19:   word_select = {1'b1, 3'd4, 3'd6};
      5'd22:   word_select = {1'b1, 3'd5, 3'd4};
      5'd25:   word_select = {1'b1, 3'd6, 3'd2};
      5'd28:   word_select = {1'b1, 3'd7, 3'd0};
      default: word_select = '0;
    endcase
  end

  assign word_complete = word_select[6];
  assign word_number   = word_select[5:3];
  assign word_shift    = word_select[2:0];

  assign word_valid_next = active && word_complete && !clear;
  assign word_index_next = word_complete ? word_number : word_index;
  assign word_data_next  = word_complete ? secded_encode(packing[6'(word_shift) +: 26]) : word_data;

  // ---------------------------------------------------------------- frame control
  logic frame_end;

  assign frame_end           = active && (position == 5'd0);
  assign open_next           = accept && slot_available && !clear;
  assign dropped_next        = accept && !slot_available && !clear;
  assign slot_next           = open_next ? open_slot : slot;
  assign active_next         = !clear && (open_next || (active && !frame_end));
  assign close_next          = frame_end && !clear;
  assign clean_next          = (syndrome == '0);
  assign syndrome_valid_next = frame_end && !clear && (syndrome != '0);
  assign abort_next          = clear && active;

  // ---------------------------------------------------------------- outputs
  assign frame_counter  = counter;
  assign frame_received = frame_open;
  assign syndrome_slot  = slot;
  assign syndrome_value = syndrome;
  assign locked         = state[1];
  assign sync_loss      = loss;

  // ---------------------------------------------------------------- mismatch
  logic mismatch_any;

  assign mismatch_any = (|register_mismatch) | (|clock_mismatch);

  uld_tmr_reg #(.WIDTH(1)) mismatch_q (
    .clk ({3{clk}}), .rst_n (rst_n), .d (mismatch_any), .q (mismatch),
    .copies (), .mismatch ()
  );

endmodule
