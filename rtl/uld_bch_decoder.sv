// ============================================================================
// uld_bch_decoder.sv : shared BCH decoder, locator to corrections
// ============================================================================
module uld_bch_decoder
  import uld_pkg::*;
#(
  parameter int CHIEN_POSITIONS = 34
) (
  input  logic                   clk,
  input  logic [2:0]             locator_rst_n,
  input  logic [2:0]             chien_rst_n,
  input  logic [2:0]             corrector_rst_n,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       syndrome_valid,
  input  logic [LANES-1:0][5:0]  syndrome_slot,
  input  logic [LANES-1:0][23:0] syndrome_value,
  output logic                   correction_valid,
  output logic [1:0]             correction_lane,
  output logic [5:0]             correction_slot,
  output logic [1:0]             correction_bits,
  output logic                   correction_uncorrectable,
  output logic [2:0]             correction_position_valid,
  output logic [2:0][2:0]        correction_word,
  output logic [2:0][4:0]        correction_bit,
  output logic                   locator_mismatch,
  output logic                   chien_mismatch,
  output logic                   corrector_mismatch
);

  // ---------------------------------------------------------------- locator to Chien search
  logic            locator_valid;
  logic            chien_ready;
  logic [3:0][7:0] lambda;
  logic [2:0]      lambda_length;
  logic [1:0]      locator_lane;
  logic [5:0]      locator_slot;

  // ---------------------------------------------------------------- Chien search to corrector
  logic            chien_valid;
  logic [2:0]      chien_length;
  logic [1:0]      chien_lane;
  logic [5:0]      chien_slot;
  logic [1:0]      root_count;
  logic [2:0][2:0] root_cycle;
  logic [2:0][5:0] root_index;

  uld_locator u_locator (
    .clk            (clk),
    .rst_n          (locator_rst_n),
    .syndrome_valid (syndrome_valid),
    .syndrome_slot  (syndrome_slot),
    .syndrome_value (syndrome_value),
    .result_valid   (locator_valid),
    .result_ready   (chien_ready),
    .lambda         (lambda),
    .lambda_length  (lambda_length),
    .result_lane    (locator_lane),
    .result_slot    (locator_slot),
    .mismatch       (locator_mismatch)
  );

  uld_chien #(
    .CHIEN_POSITIONS (CHIEN_POSITIONS)
  ) u_chien (
    .clk           (clk),
    .rst_n         (chien_rst_n),
    .scan_en       (scan_en),
    .frame_valid   (locator_valid),
    .frame_ready   (chien_ready),
    .lambda        (lambda),
    .lambda_length (lambda_length),
    .frame_lane    (locator_lane),
    .frame_slot    (locator_slot),
    .result_valid  (chien_valid),
    .result_length (chien_length),
    .result_lane   (chien_lane),
    .result_slot   (chien_slot),
    .root_count    (root_count),
    .root_cycle    (root_cycle),
    .root_index    (root_index),
    .mismatch      (chien_mismatch)
  );

  uld_corrector #(
    .CHIEN_POSITIONS (CHIEN_POSITIONS)
  ) u_corrector (
    .clk                       (clk),
    .rst_n                     (corrector_rst_n),
    .result_valid              (chien_valid),
    .result_length             (chien_length),
    .result_lane               (chien_lane),
    .result_slot               (chien_slot),
    .root_count                (root_count),
    .root_cycle                (root_cycle),
    .root_index                (root_index),
    .correction_valid          (correction_valid),
    .correction_lane           (correction_lane),
    .correction_slot           (correction_slot),
    .correction_bits           (correction_bits),
    .correction_uncorrectable  (correction_uncorrectable),
    .correction_position_valid (correction_position_valid),
    .correction_word           (correction_word),
    .correction_bit            (correction_bit),
    .mismatch                  (corrector_mismatch)
  );

endmodule
