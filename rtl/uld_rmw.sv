// ============================================================================
// uld_rmw.sv : read-modify-write of flagged payload words
// ============================================================================
module uld_rmw
  import uld_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic            clk,
  input  logic [2:0]      rst_n,
  input  logic            correction_valid,
  input  logic [1:0]      correction_lane,
  input  logic [5:0]      correction_slot,
  input  logic [1:0]      correction_bits,
  input  logic            correction_uncorrectable,
  input  logic [2:0]      correction_position_valid,
  input  logic [2:0][2:0] correction_word,
  input  logic [2:0][4:0] correction_bit,
  output logic            port_request,
  output logic            port_write,
  output logic            port_odd,
  output logic [7:0]      port_address,
  output logic [31:0]     port_write_data,
  input  logic            port_grant,
  input  logic [31:0]     read_data_even,
  input  logic [31:0]     read_data_odd,
  output logic            tag_request,
  output logic [5:0]      tag_slot,
  output logic [1:0]      tag_bits,
  output logic            tag_uncorrectable,
  input  logic            tag_grant,
  input  logic            scrub_single,
  input  logic            scrub_double,
  output logic            bch_done,
  output logic [1:0]      bch_bits,
  output logic            bch_uncorrectable,
  output logic [1:0]      secded_single,
  output logic [1:0]      secded_double,
  output logic            mismatch
);

  // ---------------------------------------------------------------- states
  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] SELECT  = 3'd1;
  localparam logic [2:0] READ    = 3'd2;
  localparam logic [2:0] PORT    = 3'd3;
  localparam logic [2:0] CAPTURE = 3'd4;
  localparam logic [2:0] WRITE   = 3'd5;
  localparam logic [2:0] TAG     = 3'd6;

  // message: slot, bits, uncorrectable, position valid, words, bits
  localparam int MESSAGE_BITS = 36;

  logic [2:0] clocks;
  assign clocks = {3{clk}};

  // ---------------------------------------------------------------- arrival from the shared decoder
  logic [MESSAGE_BITS-1:0] message_in;
  logic                    valid_in;
  logic [1:0]              lane_in;
  logic                    arrival_mismatch;

  uld_tmr_reg #(.WIDTH(MESSAGE_BITS + 3)) arrival_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        ({correction_valid, correction_lane, correction_slot, correction_bits,
                correction_uncorrectable, correction_position_valid, correction_word,
                correction_bit}),
    .q        ({valid_in, lane_in, message_in}),
    .copies   (),
    .mismatch (arrival_mismatch)
  );

  // ---------------------------------------------------------------- queue of two messages
  logic [1:0]              count_d;
  logic [1:0]              count;
  logic [MESSAGE_BITS-1:0] head_d;
  logic [MESSAGE_BITS-1:0] head;
  logic [MESSAGE_BITS-1:0] tail_d;
  logic [MESSAGE_BITS-1:0] tail;
  logic                    push;
  logic                    pop;

  assign push = valid_in && (lane_in == 2'(LANE));

  always_comb begin
    count_d = count;
    head_d  = head;
    tail_d  = tail;
    case ({push, pop})
      2'b10: begin
        if (count == 2'd0) begin
          head_d  = message_in;
          count_d = 2'd1;
        end else if (count == 2'd1) begin
          tail_d  = message_in;
          count_d = 2'd2;
        end
      end
      2'b01: begin
        head_d  = tail;
        count_d = count - 2'd1;
      end
      2'b11: begin
        if (count == 2'd1) begin
          head_d = message_in;
        end else begin
          head_d = tail;
          tail_d = message_in;
        end
      end
      default: ;
    endcase
  end

  logic [2:0] queue_mismatch;

  uld_tmr_reg #(.WIDTH(2)) count_q (
    .clk (clocks), .rst_n (rst_n), .d (count_d), .q (count), .copies (), .mismatch (queue_mismatch[0])
  );

  uld_tmr_reg #(.WIDTH(MESSAGE_BITS)) head_q (
    .clk (clocks), .rst_n (rst_n), .d (head_d), .q (head), .copies (), .mismatch (queue_mismatch[1])
  );

  uld_tmr_reg #(.WIDTH(MESSAGE_BITS)) tail_q (
    .clk (clocks), .rst_n (rst_n), .d (tail_d), .q (tail), .copies (), .mismatch (queue_mismatch[2])
  );

  // ---------------------------------------------------------------- head message fields
  logic [5:0]      slot;
  logic [1:0]      bits;
  logic            uncorrectable;
  logic [2:0]      position_valid;
  logic [2:0][2:0] word;
  logic [2:0][4:0] bit_index;

  assign {slot, bits, uncorrectable, position_valid, word, bit_index} = head;

  // ---------------------------------------------------------------- engine state
  logic [2:0] state_d;
  logic [2:0] state;
  logic [1:0] position_d;
  logic [1:0] position;
  logic       double_found_d;
  logic       double_found;

  // A word is handled at its first flagged position, with every flag on it.
  logic        first_of_word;
  logic [2:0]  word_selected;
  logic [31:0] flip_wide;
  logic [25:0] flip_mask;

  always_comb begin
    word_selected  = (position == 2'd2) ? word[2] : (position == 2'd1) ? word[1] : word[0];
    first_of_word  = (position == 2'd2) ? position_valid[2] :
                     (position == 2'd1) ? position_valid[1] :
                     (position == 2'd0) ? position_valid[0] : 1'b0;
    for (int j = 0; j < 3; j++) begin
      if (j < int'(position) && position_valid[j] && word[j] == word_selected) first_of_word = 1'b0;
    end
    flip_wide = '0;
    for (int j = 0; j < 3; j++) begin
      if (position_valid[j] && word[j] == word_selected) flip_wide[bit_index[j]] = 1'b1;
    end
    flip_mask = flip_wide[25:0];
  end

  // ---------------------------------------------------------------- correction of the captured word
  logic [31:0] captured;
  logic [27:0] decoded;
  logic        word_single;
  logic        word_double;

  assign captured    = word_selected[0] ? read_data_odd : read_data_even;
  assign decoded     = secded_decode(captured);
  assign word_single = decoded[26];
  assign word_double = decoded[27];

  assign port_request    = (state == READ) || (state == WRITE && !word_double);
  assign port_write      = (state == WRITE);
  assign port_odd        = word_selected[0];
  assign port_address    = {slot, word_selected[2:1]};
  assign port_write_data = secded_encode(decoded[25:0] ^ flip_mask);

  assign tag_request       = (state == TAG);
  assign tag_slot          = slot;
  assign tag_bits          = bits;
  assign tag_uncorrectable = uncorrectable || double_found;

  assign pop = (state == TAG) && tag_grant;

  always_comb begin
    state_d        = state;
    position_d     = position;
    double_found_d = double_found;
    case (state)
      IDLE: begin
        position_d     = 2'd0;
        double_found_d = 1'b0;
        if (count != 2'd0) state_d = uncorrectable ? TAG : SELECT;
      end
      SELECT: begin
        if (position == 2'd3)   state_d = TAG;
        else if (first_of_word) state_d = READ;
        else                    position_d = position + 2'd1;
      end
      READ: begin
        if (port_grant) state_d = PORT;
      end
      PORT: begin
        state_d = CAPTURE;
      end
      CAPTURE: begin
        state_d = WRITE;
      end
      WRITE: begin
        if (word_double) begin
          double_found_d = 1'b1;
          position_d     = position + 2'd1;
          state_d        = SELECT;
        end else if (port_grant) begin
          position_d = position + 2'd1;
          state_d    = SELECT;
        end
      end
      TAG: begin
        if (tag_grant) state_d = IDLE;
      end
      default: state_d = IDLE;
    endcase
  end

  logic [2:0] engine_mismatch;

  uld_tmr_reg #(.WIDTH(3), .RESET_VALUE(IDLE)) state_q (
    .clk (clocks), .rst_n (rst_n), .d (state_d), .q (state), .copies (), .mismatch (engine_mismatch[0])
  );

  uld_tmr_reg #(.WIDTH(2)) position_q (
    .clk (clocks), .rst_n (rst_n), .d (position_d), .q (position), .copies (), .mismatch (engine_mismatch[1])
  );

  uld_tmr_reg #(.WIDTH(1)) double_found_q (
    .clk (clocks), .rst_n (rst_n), .d (double_found_d), .q (double_found), .copies (),
    .mismatch (engine_mismatch[2])
  );

  // ---------------------------------------------------------------- events to the registers
  logic       engine_single;
  logic       engine_double;
  logic [1:0] single_count;
  logic [1:0] double_count;

  // The single is counted when its word is written, so a waiting write counts once.
  assign engine_single = (state == WRITE) && !word_double && word_single && port_grant;
  assign engine_double = (state == WRITE) && word_double;
  assign single_count  = {1'b0, engine_single} + {1'b0, scrub_single};
  assign double_count  = {1'b0, engine_double} + {1'b0, scrub_double};

  logic event_mismatch;

  uld_tmr_reg #(.WIDTH(8)) events_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        ({pop, pop ? bits : 2'b00, pop && uncorrectable, single_count, double_count}),
    .q        ({bch_done, bch_bits, bch_uncorrectable, secded_single, secded_double}),
    .copies   (),
    .mismatch (event_mismatch)
  );

  // ---------------------------------------------------------------- vote mismatch
  uld_tmr_reg #(.WIDTH(1)) mismatch_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        (arrival_mismatch || (|queue_mismatch) || (|engine_mismatch) || event_mismatch),
    .q        (mismatch),
    .copies   (),
    .mismatch ()
  );

endmodule
