// ============================================================================
// uld_tag_store.sv : clock-gated slot tag entries
// ============================================================================
module uld_tag_store
  import uld_pkg::*;
(
  input  logic        clk,
  input  logic [2:0]  rst_n,
  input  logic        scan_en,
  input  logic        write_request,
  input  logic        write_open,
  input  logic [5:0]  write_slot,
  input  logic [7:0]  write_counter,
  input  logic [1:0]  write_bits,
  input  logic        write_uncorrectable,
  input  logic [5:0]  head_slot,
  output logic [11:0] head_entry,
  output logic        mismatch
);

  // entry: counter [11:4], corrected bits [3:2], uncorrectable [1], done [0]
  logic [SLOTS-1:0][11:0] entry_votes;
  logic [SLOTS-1:0]       entry_mismatch;

  // ---------------------------------------------------------------- write port
  logic [11:0] active_entry;
  logic [11:0] write_data;

  assign active_entry = entry_votes[write_slot];

  always_comb begin
    if (write_open) write_data = {write_counter, 4'b0000};
    else            write_data = {active_entry[11:4], write_bits, write_uncorrectable, 1'b1};
  end

  // ---------------------------------------------------------------- entries
  // A disagreement opens an entry's gates, so an upset or reset copy is
  // rewritten from the entry's vote on the next edge.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_entry

    logic select;

    assign select = write_request && (write_slot == 6'(slot));

    uld_gated_tmr_reg #(.WIDTH(12)) entry_q (
      .clk         ({3{clk}}),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .enable      (select),
      .d           (select ? write_data : entry_votes[slot]),
      .q           (entry_votes[slot]),
      .copies      (),
      .mismatch    (entry_mismatch[slot])
    );

  end

  // ---------------------------------------------------------------- read port
  assign head_entry = entry_votes[head_slot];

  // ---------------------------------------------------------------- mismatch flag
  // Registered here, to keep the compare of every entry out of the unit's
  // flag path.
  logic entry_flag;
  logic flag_mismatch;

  uld_tmr_reg #(.WIDTH(1)) mismatch_q (
    .clk      ({3{clk}}),
    .rst_n    (rst_n),
    .d        (|entry_mismatch),
    .q        (entry_flag),
    .copies   (),
    .mismatch (flag_mismatch)
  );

  assign mismatch = entry_flag || flag_mismatch;

endmodule
