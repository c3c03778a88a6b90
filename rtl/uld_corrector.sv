// ============================================================================
// uld_corrector.sv : root degrees to word and bit corrections
// ============================================================================
module uld_corrector
  import uld_pkg::*;
#(
  parameter int CHIEN_POSITIONS = 34
) (
  input  logic            clk,
  input  logic [2:0]      rst_n,
  input  logic            result_valid,
  input  logic [2:0]      result_length,
  input  logic [1:0]      result_lane,
  input  logic [5:0]      result_slot,
  input  logic [1:0]      root_count,
  input  logic [2:0][2:0] root_cycle,
  input  logic [2:0][5:0] root_index,
  output logic            correction_valid,
  output logic [1:0]      correction_lane,
  output logic [5:0]      correction_slot,
  output logic [1:0]      correction_bits,
  output logic            correction_uncorrectable,
  output logic [2:0]      correction_position_valid,
  output logic [2:0][2:0] correction_word,
  output logic [2:0][4:0] correction_bit,
  output logic            mismatch
);

  localparam int PARITY_BITS = CODE_BITS - PAYLOAD_BITS;

  logic [2:0] core_clk;
  assign core_clk = {3{clk}};

  // ---------------------------------------------------------------- decision
  logic correctable;

  assign correctable = (result_length <= 3'd3) && (result_length == {1'b0, root_count});

  // ---------------------------------------------------------------- degrees
  logic [2:0][7:0] root_degree;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      root_degree[k] = 8'(root_cycle[k]) * 8'(CHIEN_POSITIONS) + 8'(root_index[k]);
    end
  end

  // ---------------------------------------------------------------- positions
  // Word w holds degrees 24 + 26(7 - w) to 49 + 26(7 - w), so the word is
  // found by comparing the degree against seven boundaries.
  logic [2:0]      position_valid;
  logic [2:0][2:0] position_word;
  logic [2:0][4:0] position_bit;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [2:0] quotient;
      logic [7:0] word_base;
      quotient = '0;
      for (int w = 1; w < WORDS; w++) begin
        if (root_degree[k] >= 8'(PARITY_BITS + DATA_BITS * w)) quotient = quotient + 3'd1;
      end
      word_base         = 8'(PARITY_BITS) + 8'(quotient) * 8'(DATA_BITS);
      position_valid[k] = correctable && (2'(k) < root_count) && (root_degree[k] >= 8'(PARITY_BITS));
      position_word[k]  = position_valid[k] ? 3'd7 - quotient : 3'd0;
      position_bit[k]   = position_valid[k] ? 5'(root_degree[k] - word_base) : 5'd0;
    end
  end

  // ---------------------------------------------------------------- message register
  localparam int MESSAGE_BITS = 1 + 2 + 6 + 2 + 1 + 3 + 9 + 15;

  logic [MESSAGE_BITS-1:0] message_next;
  logic                    message_mismatch;

  assign message_next = {
    result_valid,
    result_lane,
    result_slot,
    correctable ? result_length[1:0] : 2'd0,
    !correctable,
    position_valid,
    position_word,
    position_bit
  };

  uld_tmr_reg #(.WIDTH(MESSAGE_BITS)) message_q (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .d        (message_next),
    .q        ({correction_valid,
                correction_lane,
                correction_slot,
                correction_bits,
                correction_uncorrectable,
                correction_position_valid,
                correction_word,
                correction_bit}),
    .copies   (),
    .mismatch (message_mismatch)
  );

  // ---------------------------------------------------------------- mismatch
  uld_tmr_reg #(.WIDTH(1)) mismatch_q (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .d        (message_mismatch),
    .q        (mismatch),
    .copies   (),
    .mismatch ()
  );

endmodule
