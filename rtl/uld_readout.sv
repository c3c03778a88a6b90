// ============================================================================
// uld_readout.sv : round-robin frame readout to the aggregator
// ============================================================================
module uld_readout
  import uld_pkg::*;
(
  input  logic                   clk,
  input  logic [2:0]             rst_n,
  input  logic [LANES-1:0]       head_ready,
  input  logic [LANES-1:0][10:0] head_tag,
  output logic [LANES-1:0]       read_request,
  output logic [LANES-1:0][1:0]  read_pair,
  input  logic [LANES-1:0]       read_valid,
  input  logic [LANES-1:0][63:0] read_data,
  output logic [LANES-1:0]       read_release,
  output logic [63:0]            agg_data,
  output logic                   agg_valid,
  output logic                   agg_last,
  input  logic                   agg_ready,
  output logic [1:0]             secded_lane,
  output logic [1:0]             secded_single,
  output logic [1:0]             secded_double,
  output logic                   delivered_uncorrectable,
  output logic                   mismatch
);

  // A lane is skipped for this many cycles after its release, so that its
  // head_ready has gone round the loop (4 cycles) before it is looked at again.
  localparam logic [2:0] HOLD_OFF = 3'd6;
  localparam logic [2:0] IN_USE   = 3'd7;

  localparam int PAIR_BITS = 2 * DATA_BITS;

  logic [2:0] clocks;
  assign clocks = {3{clk}};

  // ---------------------------------------------------------------- arrival from the lanes
  logic [LANES-1:0]       ready_in;
  logic [LANES-1:0][10:0] tag_in;
  logic [LANES-1:0]       valid_in;
  logic [LANES-1:0][63:0] data_in;
  logic [1:0]             arrival_mismatch;

  uld_tmr_reg #(.WIDTH(LANES * 12)) head_in_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        ({head_ready, head_tag}),
    .q        ({ready_in, tag_in}),
    .copies   (),
    .mismatch (arrival_mismatch[0])
  );

  uld_tmr_reg #(.WIDTH(LANES * 65)) data_in_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        ({read_valid, read_data}),
    .q        ({valid_in, data_in}),
    .copies   (),
    .mismatch (arrival_mismatch[1])
  );

  // ---------------------------------------------------------------- pair decode
  // The lanes answer in request order with equal latency, so at most one pair arrives a cycle.
  logic                 arrive;
  logic [63:0]          arrival_data;
  logic [1:0]           arrival_lane;
  logic [27:0]          decoded_even;
  logic [27:0]          decoded_odd;
  logic [PAIR_BITS-1:0] pair_decoded;
  logic                 pair_double;

  always_comb begin
    arrival_data = '0;
    arrival_lane = 2'd0;
    for (int n = 0; n < LANES; n++) begin
      if (valid_in[n]) begin
        arrival_data = arrival_data | data_in[n];
        arrival_lane = arrival_lane | 2'(n);
      end
    end
  end

  assign arrive       = |valid_in;
  assign decoded_even = secded_decode(arrival_data[31:0]);
  assign decoded_odd  = secded_decode(arrival_data[63:32]);
  assign pair_decoded = {decoded_even[25:0], decoded_odd[25:0]};
  assign pair_double  = decoded_even[27] || decoded_odd[27];

  // ---------------------------------------------------------------- state
  logic                      request_active;
  logic [1:0]                request_lane;
  logic [1:0]                request_pair;
  logic [LANES-1:0]          request_out;
  logic [1:0]                pair_out;
  logic [LANES-1:0]          release_out;
  logic [LANES-1:0][2:0]     hold;
  logic [1:0]                last_lane;
  logic [1:0]                frames;
  logic [1:0]                output_lane;
  logic [1:0]                beat;
  logic                      beat_uncorrectable;
  logic [1:0]                arrival_pair;
  logic [3:0]                reserved;
  logic [3:0]                filled;
  logic [3:0]                entry_double;
  logic [3:0][PAIR_BITS-1:0] entry;

  logic                      request_active_d;
  logic [1:0]                request_lane_d;
  logic [1:0]                request_pair_d;
  logic [LANES-1:0]          request_out_d;
  logic [1:0]                pair_out_d;
  logic [LANES-1:0]          release_out_d;
  logic [LANES-1:0][2:0]     hold_d;
  logic [1:0]                last_lane_d;
  logic [1:0]                frames_d;
  logic [1:0]                output_lane_d;
  logic [1:0]                beat_d;
  logic                      beat_uncorrectable_d;
  logic [1:0]                arrival_pair_d;
  logic [3:0]                reserved_d;
  logic [3:0]                filled_d;
  logic [3:0]                entry_double_d;
  logic [3:0][PAIR_BITS-1:0] entry_d;

  // ---------------------------------------------------------------- lane choice
  logic [LANES-1:0] candidate;
  logic             select;
  logic [1:0]       selected_lane;
  logic             found;
  logic [1:0]       lane_index;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      candidate[n] = ready_in[n] && (hold[n] == 3'd0);
    end
    found         = 1'b0;
    selected_lane = last_lane;
    for (int i = 1; i <= LANES; i++) begin
      lane_index = last_lane + 2'(i);
      if (!found && candidate[lane_index]) begin
        found         = 1'b1;
        selected_lane = lane_index;
      end
    end
  end

  assign select = !request_active && (frames != 2'd2) && found;

  // ---------------------------------------------------------------- beat assembly
  // Pair k of a frame is kept in entry k until beat k has been loaded; a pair
  // arriving in this cycle is used straight from the decoder.
  logic [3:0]                have;
  logic [3:0][PAIR_BITS-1:0] source;
  logic [3:0]                source_double;
  logic                      beat_possible;
  logic                      output_free;
  logic                      form;
  logic                      final_uncorrectable;
  logic [47:0]               tag;
  logic [63:0]               beat_data;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      have[k]          = filled[k] || (arrive && arrival_pair == 2'(k));
      source[k]        = filled[k] ? entry[k] : pair_decoded;
      source_double[k] = filled[k] ? entry_double[k] : pair_double;
    end
  end

  assign final_uncorrectable = beat_uncorrectable || source_double[3] || tag_in[output_lane][0];
  assign tag = {output_lane, tag_in[output_lane][10:3], tag_in[output_lane][2:1], final_uncorrectable, 35'd0};

  always_comb begin
    case (beat)
      2'd0:    beat_data = {entry[0], source[1][51:40]};
      2'd1:    beat_data = {entry[1][39:0], source[2][51:28]};
      2'd2:    beat_data = {entry[2][27:0], source[3][51:16]};
      default: beat_data = {source[3][15:0], tag};
    endcase
  end

  assign beat_possible = (frames != 2'd0) &&
                         ((beat == 2'd3) ? have[3] : (filled[beat] && have[beat + 2'd1]));

  // agg_ready reaches only these two gates and the enables behind them.
  assign output_free = !agg_valid || agg_ready;
  assign form        = beat_possible && output_free;

  // ---------------------------------------------------------------- pair requests
  logic [3:0] freed;
  logic       issue;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      freed[k] = form && (beat == 2'(k));
    end
  end

  assign issue = request_active && (!reserved[request_pair] || freed[request_pair]);

  // ---------------------------------------------------------------- next state
  logic frame_end;

  assign frame_end = form && (beat == 2'd3);

  always_comb begin
    request_active_d = request_active;
    request_lane_d   = request_lane;
    request_pair_d   = request_pair;
    last_lane_d      = last_lane;
    if (select) begin
      request_active_d = 1'b1;
      request_lane_d   = selected_lane;
      request_pair_d   = 2'd0;
      last_lane_d      = selected_lane;
    end else if (issue) begin
      request_pair_d = request_pair + 2'd1;
      if (request_pair == 2'd3) request_active_d = 1'b0;
    end

    pair_out_d = issue ? request_pair : pair_out;
    for (int n = 0; n < LANES; n++) begin
      request_out_d[n] = issue && (request_lane == 2'(n));
      release_out_d[n] = frame_end && (output_lane == 2'(n));
      hold_d[n]        = hold[n];
      if (select && selected_lane == 2'(n))           hold_d[n] = IN_USE;
      else if (release_out_d[n])                      hold_d[n] = HOLD_OFF;
      else if (hold[n] != 3'd0 && hold[n] != IN_USE) hold_d[n] = hold[n] - 3'd1;
    end

    frames_d = frames + {1'b0, select} - {1'b0, frame_end};

    output_lane_d = output_lane;
    if (frame_end) output_lane_d = request_lane;
    if (select && (frames - {1'b0, frame_end}) == 2'd0) output_lane_d = selected_lane;

    beat_d               = beat + {1'b0, form};
    beat_uncorrectable_d = beat_uncorrectable;
    if (form) beat_uncorrectable_d = (beat == 2'd3) ? 1'b0 : (beat_uncorrectable || entry_double[beat]);

    arrival_pair_d = arrival_pair + {1'b0, arrive};
    for (int k = 0; k < 4; k++) begin
      reserved_d[k]     = (issue && request_pair == 2'(k)) || (reserved[k] && !freed[k]);
      filled_d[k]       = (filled[k] || (arrive && arrival_pair == 2'(k))) && !freed[k];
      entry_d[k]        = (arrive && arrival_pair == 2'(k)) ? pair_decoded : entry[k];
      entry_double_d[k] = (arrive && arrival_pair == 2'(k)) ? pair_double : entry_double[k];
    end
  end

  logic [7:0] state_mismatch;

  uld_tmr_reg #(.WIDTH(5)) request_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        ({request_active_d, request_lane_d, request_pair_d}),
    .q        ({request_active, request_lane, request_pair}),
    .copies   (),
    .mismatch (state_mismatch[0])
  );

  uld_tmr_reg #(.WIDTH(2 * LANES + 2)) lane_out_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        ({request_out_d, release_out_d, pair_out_d}),
    .q        ({request_out, release_out, pair_out}),
    .copies   (),
    .mismatch (state_mismatch[1])
  );

  uld_tmr_reg #(.WIDTH(3 * LANES + 2)) lane_hold_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        ({hold_d, last_lane_d}),
    .q        ({hold, last_lane}),
    .copies   (),
    .mismatch (state_mismatch[2])
  );

  uld_tmr_reg #(.WIDTH(9)) frame_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        ({frames_d, output_lane_d, beat_d, beat_uncorrectable_d, arrival_pair_d}),
    .q        ({frames, output_lane, beat, beat_uncorrectable, arrival_pair}),
    .copies   (),
    .mismatch (state_mismatch[3])
  );

  uld_tmr_reg #(.WIDTH(12)) entry_flags_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        ({reserved_d, filled_d, entry_double_d}),
    .q        ({reserved, filled, entry_double}),
    .copies   (),
    .mismatch (state_mismatch[4])
  );

  uld_tmr_reg #(.WIDTH(4 * PAIR_BITS)) entry_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        (entry_d),
    .q        (entry),
    .copies   (),
    .mismatch (state_mismatch[5])
  );

  for (genvar n = 0; n < LANES; n++) begin : g_lane_out
    assign read_request[n] = request_out[n];
    assign read_pair[n]    = pair_out;
    assign read_release[n] = release_out[n];
  end

  // ---------------------------------------------------------------- aggregator link
  logic [63:0] agg_data_d;
  logic        agg_valid_d;
  logic        agg_last_d;
  logic        output_uncorrectable_d;
  logic        output_uncorrectable;

  assign agg_data_d             = form ? beat_data : agg_data;
  assign agg_valid_d            = form || !output_free;
  assign agg_last_d             = form ? (beat == 2'd3) : (agg_last && !output_free);
  assign output_uncorrectable_d = form ? (frame_end && final_uncorrectable) : output_uncorrectable;

  uld_tmr_reg #(.WIDTH(67)) link_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        ({agg_data_d, agg_valid_d, agg_last_d, output_uncorrectable_d}),
    .q        ({agg_data, agg_valid, agg_last, output_uncorrectable}),
    .copies   (),
    .mismatch (state_mismatch[6])
  );

  // ---------------------------------------------------------------- events to the registers
  logic [1:0] single_count;
  logic [1:0] double_count;

  assign single_count = arrive ? ({1'b0, decoded_even[26]} + {1'b0, decoded_odd[26]}) : 2'd0;
  assign double_count = arrive ? ({1'b0, decoded_even[27]} + {1'b0, decoded_odd[27]}) : 2'd0;

  uld_tmr_reg #(.WIDTH(7)) events_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        ({arrival_lane, single_count, double_count,
                agg_valid && agg_ready && agg_last && output_uncorrectable}),
    .q        ({secded_lane, secded_single, secded_double, delivered_uncorrectable}),
    .copies   (),
    .mismatch (state_mismatch[7])
  );

  // ---------------------------------------------------------------- vote mismatch
  uld_tmr_reg #(.WIDTH(1)) mismatch_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        ((|arrival_mismatch) || (|state_mismatch)),
    .q        (mismatch),
    .copies   (),
    .mismatch ()
  );

endmodule
