// ============================================================================
// uld_regs.sv : register map, counters and upset injection
// ============================================================================
module uld_regs
  import uld_pkg::*;
(
  input  logic                       clk,
  input  logic [2:0]                 rst_n,
  input  logic [2:0]                 request_copies,
  input  logic [9:0]                 request_address,
  input  logic                       request_write,
  input  logic [31:0]                request_data,
  output logic [2:0]                 acknowledge_copies,
  output logic [2:0]                 core_ready_copies,
  output logic [31:0]                response_data,
  output logic                       response_error,
  input  logic [2:0]                 ahb_mismatch_copies,
  input  logic [UNIT_REGS-1:0]       unit_mismatch,
  output logic [LANES-1:0]           lane_enable,
  output logic                       scrub_enable,
  output logic [3:0]                 lock_confirm,
  output logic [3:0]                 miss_limit,
  output logic [LANES-1:0]           sram_inject_arm,
  output logic [31:0]                sram_inject_mask,
  input  logic [LANES-1:0]           sram_inject_done,
  output logic                       inject_fire,
  output logic [4:0]                 inject_unit,
  output logic [1:0]                 inject_copy,
  input  logic [LANES-1:0]           lane_locked,
  input  logic [LANES-1:0]           buffer_ready,
  input  logic [LANES-1:0]           sync_loss,
  input  logic [LANES-1:0]           frame_received,
  input  logic [LANES-1:0]           frame_dropped,
  input  logic [LANES-1:0]           bch_done,
  input  logic [LANES-1:0][1:0]      bch_bits,
  input  logic [LANES-1:0]           bch_uncorrectable,
  input  logic [LANES-1:0][1:0]      buffer_secded_single,
  input  logic [LANES-1:0][1:0]      buffer_secded_double,
  input  logic [1:0]                 readout_secded_lane,
  input  logic [1:0]                 readout_secded_single,
  input  logic [1:0]                 readout_secded_double,
  input  logic                       delivered_uncorrectable,
  output logic                       uncorrectable_error
);

  // ---------------------------------------------------------------- word addresses
  localparam logic [2:0] WORD_ID            = 3'd0;
  localparam logic [2:0] WORD_CTRL          = 3'd1;
  localparam logic [2:0] WORD_LOCK_CFG      = 3'd2;
  localparam logic [2:0] WORD_STATUS        = 3'd3;
  localparam logic [2:0] WORD_COUNTER_CLEAR = 3'd4;
  localparam logic [2:0] WORD_INJECT_RESET  = 3'd5;
  localparam logic [2:0] WORD_INJECT_SRAM   = 3'd6;

  localparam int LANE_COUNTERS = 7;
  localparam int SETTLE_CYCLES = 4;

  function automatic logic majority(input logic [2:0] value);
    return (value[0] & value[1]) | (value[1] & value[2]) | (value[0] & value[2]);
  endfunction

  function automatic logic [15:0] saturating_add(
    input logic [15:0] count,
    input logic [2:0]  increment,
    input logic        clear
  );
    logic [16:0] sum;
    sum = {1'b0, count} + {14'd0, increment};
    if (clear) return {13'd0, increment};
    if (sum[16]) return 16'hFFFF;
    return sum[15:0];
  endfunction

  logic [2:0] clocks;

  assign clocks = {3{clk}};

  logic [22:0] register_mismatch;
  logic [UNITS-1:0] unit_count_mismatch;
  logic [LANES-1:0][LANE_COUNTERS-1:0] lane_count_mismatch;

  // ---------------------------------------------------------------- arrival registers
  logic [LANES-1:0]      lane_locked_seen;
  logic [LANES-1:0]      buffer_ready_seen;
  logic [LANES-1:0]      sync_loss_seen;
  logic [LANES-1:0]      frame_received_seen;
  logic [LANES-1:0]      frame_dropped_seen;
  logic [LANES-1:0]      bch_done_seen;
  logic [LANES-1:0]      bch_uncorrectable_seen;
  logic [LANES-1:0][1:0] bch_bits_seen;
  logic [LANES-1:0][1:0] buffer_single_seen;
  logic [LANES-1:0][1:0] buffer_double_seen;
  logic [1:0]            readout_lane_seen;
  logic [1:0]            readout_single_seen;
  logic [1:0]            readout_double_seen;
  logic                  delivered_uncorrectable_seen;
  logic [LANES-1:0]      inject_done_seen;
  logic [UNIT_REGS-1:0]  unit_mismatch_seen;

  uld_tmr_reg #(.WIDTH(2 * LANES)) lane_status_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        ({buffer_ready, lane_locked}),
    .q        ({buffer_ready_seen, lane_locked_seen}),
    .copies   (),
    .mismatch (register_mismatch[0])
  );

  uld_tmr_reg #(.WIDTH(5 * LANES)) lane_event_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        ({bch_uncorrectable, bch_done, sync_loss, frame_dropped, frame_received}),
    .q        ({bch_uncorrectable_seen, bch_done_seen, sync_loss_seen, frame_dropped_seen,
                frame_received_seen}),
    .copies   (),
    .mismatch (register_mismatch[1])
  );

  uld_tmr_reg #(.WIDTH(2 * LANES)) bch_bits_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        (bch_bits),
    .q        (bch_bits_seen),
    .copies   (),
    .mismatch (register_mismatch[2])
  );

  uld_tmr_reg #(.WIDTH(4 * LANES)) buffer_secded_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        ({buffer_secded_double, buffer_secded_single}),
    .q        ({buffer_double_seen, buffer_single_seen}),
    .copies   (),
    .mismatch (register_mismatch[3])
  );

  uld_tmr_reg #(.WIDTH(6)) readout_secded_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        ({readout_secded_double, readout_secded_single, readout_secded_lane}),
    .q        ({readout_double_seen, readout_single_seen, readout_lane_seen}),
    .copies   (),
    .mismatch (register_mismatch[4])
  );

  uld_tmr_reg #(.WIDTH(1)) delivered_uncorrectable_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        (delivered_uncorrectable),
    .q        (delivered_uncorrectable_seen),
    .copies   (),
    .mismatch (register_mismatch[5])
  );

  uld_tmr_reg #(.WIDTH(LANES)) inject_done_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        (sram_inject_done),
    .q        (inject_done_seen),
    .copies   (),
    .mismatch (register_mismatch[6])
  );

  uld_tmr_reg #(.WIDTH(UNIT_REGS)) unit_mismatch_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        (unit_mismatch),
    .q        (unit_mismatch_seen),
    .copies   (),
    .mismatch (register_mismatch[7])
  );

  // ---------------------------------------------------------------- settling after reset
  logic [2:0] settle;
  logic [2:0] settle_next;
  logic       counting;

  assign counting    = (settle == 3'(SETTLE_CYCLES));
  assign settle_next = counting ? settle : settle + 3'd1;

  uld_tmr_reg #(.WIDTH(3)) settle_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        (settle_next),
    .q        (settle),
    .copies   (),
    .mismatch (register_mismatch[8])
  );

  uld_tmr_reg #(.WIDTH(1)) core_ready_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        (counting),
    .q        (),
    .copies   (core_ready_copies),
    .mismatch (register_mismatch[9])
  );

  // ---------------------------------------------------------------- request synchronizers
  // Reset to 1, like the edge detector below, so that a request still held
  // high across a core reset is never executed.
  logic [2:0] request_synced;
  logic       request;
  logic       request_seen;
  logic       execute;

  uld_sync #(.RESET_VALUE(1'b1)) u_request_sync_copy_a (
    .clk   (clk),
    .rst_n (rst_n[0]),
    .d     (request_copies[0]),
    .q     (request_synced[0])
  );

  uld_sync #(.RESET_VALUE(1'b1)) u_request_sync_copy_b (
    .clk   (clk),
    .rst_n (rst_n[1]),
    .d     (request_copies[1]),
    .q     (request_synced[1])
  );

  uld_sync #(.RESET_VALUE(1'b1)) u_request_sync_copy_c (
    .clk   (clk),
    .rst_n (rst_n[2]),
    .d     (request_copies[2]),
    .q     (request_synced[2])
  );

  assign request = majority(request_synced);
  assign execute = request & !request_seen;

  uld_tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b1)) request_seen_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        (request),
    .q        (request_seen),
    .copies   (),
    .mismatch (register_mismatch[10])
  );

  // ---------------------------------------------------------------- address decode
  logic [2:0] word;
  logic       low_hit;
  logic       mismatch_hit;
  logic       lane_hit;
  logic       mapped;
  logic       write_access;

  assign word         = request_address[2:0];
  assign low_hit      = (request_address[9:3] == 7'd0) && (word != 3'd7);
  assign mismatch_hit = (request_address[9:5] == 5'b00010) && (request_address[4:0] < 5'(UNITS));
  assign lane_hit     = (request_address[9:5] == 5'b00100) && (word != 3'd7);
  assign mapped       = low_hit | mismatch_hit | lane_hit;
  assign write_access = execute & request_write & low_hit;

  // ---------------------------------------------------------------- configuration
  logic [4:0] control;
  logic [4:0] control_next;
  logic [7:0] lock_config;
  logic [7:0] lock_config_next;

  assign control_next     = (write_access && word == WORD_CTRL) ? request_data[4:0] : control;
  assign lock_config_next = (write_access && word == WORD_LOCK_CFG) ?
                            {request_data[11:8], request_data[3:0]} : lock_config;

  uld_tmr_reg #(.WIDTH(5), .RESET_VALUE(5'h1F)) control_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        (control_next),
    .q        (control),
    .copies   (),
    .mismatch (register_mismatch[11])
  );

  uld_tmr_reg #(.WIDTH(8), .RESET_VALUE(8'h32)) lock_config_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        (lock_config_next),
    .q        (lock_config),
    .copies   (),
    .mismatch (register_mismatch[12])
  );

  assign lane_enable  = control[3:0];
  assign scrub_enable = control[4];
  assign lock_confirm = lock_config[3:0];
  assign miss_limit   = lock_config[7:4];

  // ---------------------------------------------------------------- status
  logic uncorrectable;
  logic uncorrectable_next;

  // a new event wins over a clear in the same cycle
  assign uncorrectable_next = delivered_uncorrectable_seen |
                              (uncorrectable &
                               !(write_access && word == WORD_STATUS && request_data[8]));

  uld_tmr_reg #(.WIDTH(1)) uncorrectable_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        (uncorrectable_next),
    .q        (uncorrectable),
    .copies   (),
    .mismatch (register_mismatch[13])
  );

  assign uncorrectable_error = uncorrectable;

  // ---------------------------------------------------------------- counter clear
  logic [1:0] counter_clear;
  logic [1:0] counter_clear_next;
  logic       clear_mismatch;
  logic       clear_lanes;

  assign counter_clear_next = (write_access && word == WORD_COUNTER_CLEAR) ?
                              request_data[1:0] : 2'b00;

  uld_tmr_reg #(.WIDTH(2)) counter_clear_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        (counter_clear_next),
    .q        (counter_clear),
    .copies   (),
    .mismatch (register_mismatch[14])
  );

  assign clear_mismatch = counter_clear[0];
  assign clear_lanes    = counter_clear[1];

  // ---------------------------------------------------------------- reset injection
  logic       inject_reset_write;
  logic [6:0] inject_target;
  logic [6:0] inject_target_next;
  logic       fire;

  assign inject_reset_write = write_access && word == WORD_INJECT_RESET;
  assign inject_target_next = inject_reset_write ? request_data[6:0] : inject_target;

  uld_tmr_reg #(.WIDTH(7)) inject_target_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        (inject_target_next),
    .q        (inject_target),
    .copies   (),
    .mismatch (register_mismatch[15])
  );

  uld_tmr_reg #(.WIDTH(1)) inject_fire_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        (inject_reset_write & request_data[31]),
    .q        (fire),
    .copies   (),
    .mismatch (register_mismatch[16])
  );

  assign inject_fire = fire;
  assign inject_unit = inject_target[4:0];
  assign inject_copy = inject_target[6:5];

  // ---------------------------------------------------------------- SRAM injection
  logic             inject_sram_write;
  logic [12:0]      inject_sram;
  logic [12:0]      inject_sram_next;
  logic [31:0]      mask;
  logic [31:0]      mask_next;
  logic [31:0]      mask_written;
  logic [LANES-1:0] arm;
  logic [LANES-1:0] arm_next;

  assign inject_sram_write = write_access && word == WORD_INJECT_SRAM;
  assign inject_sram_next  = inject_sram_write ? request_data[12:0] : inject_sram;

  always_comb begin
    mask_written = 32'd0;
    mask_written[request_data[6:2]] = 1'b1;
    if (request_data[12]) mask_written[request_data[11:7]] = 1'b1;
  end

  assign mask_next = inject_sram_write ? mask_written : mask;

  // A write replaces the armed lane. Each lane disarms itself when its
  // injection is done.
  always_comb begin
    arm_next = arm & ~inject_done_seen;
    if (inject_sram_write) begin
      arm_next = '0;
      arm_next[request_data[1:0]] = request_data[31];
    end
  end

  uld_tmr_reg #(.WIDTH(13)) inject_sram_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        (inject_sram_next),
    .q        (inject_sram),
    .copies   (),
    .mismatch (register_mismatch[17])
  );

  uld_tmr_reg #(.WIDTH(32)) inject_mask_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        (mask_next),
    .q        (mask),
    .copies   (),
    .mismatch (register_mismatch[18])
  );

  uld_tmr_reg #(.WIDTH(LANES)) inject_arm_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        (arm_next),
    .q        (arm),
    .copies   (),
    .mismatch (register_mismatch[19])
  );

  assign sram_inject_arm  = arm;
  assign sram_inject_mask = mask;

  // ---------------------------------------------------------------- vote-mismatch counters
  logic             mismatch;
  logic             ahb_mismatch;
  logic [2:0]       ahb_mismatch_synced;
  logic [UNITS-1:0] mismatch_flag;
  logic [UNITS-1:0] mismatch_previous;
  logic [UNITS-1:0] mismatch_rise;

  uld_sync u_ahb_mismatch_sync_copy_a (
    .clk   (clk),
    .rst_n (rst_n[0]),
    .d     (ahb_mismatch_copies[0]),
    .q     (ahb_mismatch_synced[0])
  );

  uld_sync u_ahb_mismatch_sync_copy_b (
    .clk   (clk),
    .rst_n (rst_n[1]),
    .d     (ahb_mismatch_copies[1]),
    .q     (ahb_mismatch_synced[1])
  );

  uld_sync u_ahb_mismatch_sync_copy_c (
    .clk   (clk),
    .rst_n (rst_n[2]),
    .d     (ahb_mismatch_copies[2]),
    .q     (ahb_mismatch_synced[2])
  );

  assign ahb_mismatch = majority(ahb_mismatch_synced);

  // Flags are held low while the copies settle after a reset. A flag that is
  // still high when counting starts counts once.
  assign mismatch_flag = {ahb_mismatch, mismatch, unit_mismatch_seen} & {UNITS{counting}};
  assign mismatch_rise = mismatch_flag & ~mismatch_previous;

  uld_tmr_reg #(.WIDTH(UNITS)) mismatch_previous_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        (mismatch_flag),
    .q        (mismatch_previous),
    .copies   (),
    .mismatch (register_mismatch[20])
  );

  logic [31:0][15:0] unit_count;

  // The rise arrives late, so it only selects between the held and the
  // incremented count.
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    logic [15:0] count_next;

    always_comb begin
      if (clear_mismatch)
        count_next = {15'd0, mismatch_rise[unit]};
      else if (mismatch_rise[unit] && unit_count[unit] != 16'hFFFF)
        count_next = unit_count[unit] + 16'd1;
      else
        count_next = unit_count[unit];
    end

    uld_tmr_reg #(.WIDTH(COUNTER_BITS)) count_q (
      .clk      (clocks),
      .rst_n    (rst_n),
      .d        (count_next),
      .q        (unit_count[unit]),
      .copies   (),
      .mismatch (unit_count_mismatch[unit])
    );
  end

  assign unit_count[31:UNITS] = '0;

  // ---------------------------------------------------------------- lane counters
  logic [LANES-1:0][7:0][15:0] lane_count;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0]                        readout_single;
    logic [1:0]                        readout_double;
    logic [LANE_COUNTERS-1:0][2:0]     increment;

    assign readout_single = (readout_lane_seen == 2'(lane)) ? readout_single_seen : 2'd0;
    assign readout_double = (readout_lane_seen == 2'(lane)) ? readout_double_seen : 2'd0;

    assign increment[0] = {2'b00, frame_received_seen[lane]};
    assign increment[1] = {2'b00, frame_dropped_seen[lane]};
    assign increment[2] = {2'b00, sync_loss_seen[lane]};
    assign increment[3] = bch_done_seen[lane] ? {1'b0, bch_bits_seen[lane]} : 3'd0;
    assign increment[4] = {2'b00, bch_done_seen[lane] & bch_uncorrectable_seen[lane]};
    assign increment[5] = {1'b0, buffer_single_seen[lane]} + {1'b0, readout_single};
    assign increment[6] = {1'b0, buffer_double_seen[lane]} + {1'b0, readout_double};

    for (genvar counter = 0; counter < LANE_COUNTERS; counter++) begin : g_counter
      logic [15:0] count_next;

      assign count_next = saturating_add(lane_count[lane][counter], increment[counter],
                                         clear_lanes);

      uld_tmr_reg #(.WIDTH(COUNTER_BITS)) count_q (
        .clk      (clocks),
        .rst_n    (rst_n),
        .d        (count_next),
        .q        (lane_count[lane][counter]),
        .copies   (),
        .mismatch (lane_count_mismatch[lane][counter])
      );
    end

    assign lane_count[lane][7] = '0;
  end

  // ---------------------------------------------------------------- read word
  logic [31:0] low_word;
  logic [31:0] read_word;

  always_comb begin
    case (word)
      WORD_ID:           low_word = ID_VALUE;
      WORD_CTRL:         low_word = {27'd0, control};
      WORD_LOCK_CFG:     low_word = {20'd0, lock_config[7:4], 4'd0, lock_config[3:0]};
      WORD_STATUS:       low_word = {23'd0, uncorrectable, buffer_ready_seen, lane_locked_seen};
      WORD_INJECT_RESET: low_word = {25'd0, inject_target};
      WORD_INJECT_SRAM:  low_word = {|arm, 18'd0, inject_sram};
      default:           low_word = 32'd0;
    endcase
  end

  assign read_word = ({32{low_hit}} & low_word) |
                     ({32{mismatch_hit}} & {16'd0, unit_count[request_address[4:0]]}) |
                     ({32{lane_hit}} & {16'd0, lane_count[request_address[4:3]][word]});

  // ---------------------------------------------------------------- handshake
  // The response has no reset. It is held while the request is high, so a
  // core reset never changes it while the AHB side may still be sampling it,
  // and it clears once the request has dropped.
  logic        acknowledge;
  logic        acknowledge_next;
  logic [32:0] response;
  logic [32:0] response_next;

  assign acknowledge_next = request & (acknowledge | execute);

  always_comb begin
    if (execute)      response_next = {!mapped, read_word};
    else if (request) response_next = response;
    else              response_next = 33'd0;
  end

  uld_tmr_reg #(.WIDTH(1)) acknowledge_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        (acknowledge_next),
    .q        (acknowledge),
    .copies   (acknowledge_copies),
    .mismatch (register_mismatch[21])
  );

  uld_tmr_reg #(.WIDTH(33)) response_q (
    .clk      (clocks),
    .rst_n    (3'b111),
    .d        (response_next),
    .q        (response),
    .copies   (),
    .mismatch (register_mismatch[22])
  );

  assign response_error = response[32];
  assign response_data  = response[31:0];

  // ---------------------------------------------------------------- vote mismatch
  // The flag register's own mismatch is left out of the OR, so that an
  // unknown value cannot hold itself in simulation.
  logic mismatch_any;

  assign mismatch_any = |register_mismatch | |unit_count_mismatch | |lane_count_mismatch;

  uld_tmr_reg #(.WIDTH(1)) mismatch_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        (mismatch_any),
    .q        (mismatch),
    .copies   (),
    .mismatch ()
  );

endmodule
