// ============================================================================
// uld_tag_store.sv : clock-gated slot tag entries with refresh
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
  // The entries are voted and checked only at the two read ports, to keep a
  // voter and a compare per stored bit out of the array.
  logic [SLOTS-1:0][2:0][11:0] entry_copies;

  // ---------------------------------------------------------------- refresh pointer
  // An idle write port rewrites one entry from its own vote, so a copy hit
  // by an upset is repaired within 64 idle cycles.
  logic [5:0] refresh_slot_d;
  logic [5:0] refresh_slot;
  logic       refresh_mismatch;

  assign refresh_slot_d = write_request ? refresh_slot : refresh_slot + 6'd1;

  uld_tmr_reg #(.WIDTH(6)) refresh_slot_q (
    .clk      ({3{clk}}),
    .rst_n    (rst_n),
    .d        (refresh_slot_d),
    .q        (refresh_slot),
    .copies   (),
    .mismatch (refresh_mismatch)
  );

  // ---------------------------------------------------------------- write port
  logic [5:0]       active_slot;
  logic [2:0][11:0] active_copies;
  logic [11:0]      active_entry;
  logic             active_mismatch;
  logic [11:0]      write_data;

  assign active_slot     = write_request ? write_slot : refresh_slot;
  assign active_copies   = entry_copies[active_slot];
  assign active_entry    = (active_copies[0] & active_copies[1]) | (active_copies[1] & active_copies[2]) |
                           (active_copies[0] & active_copies[2]);
  assign active_mismatch = |((active_copies[0] ^ active_copies[1]) | (active_copies[1] ^ active_copies[2]));

  always_comb begin
    if (!write_request)  write_data = active_entry;
    else if (write_open) write_data = {write_counter, 4'b0000};
    else                 write_data = {active_entry[11:4], write_bits, write_uncorrectable, 1'b1};
  end

  // ---------------------------------------------------------------- entries
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_entry

    logic       enable;
    logic [2:0] gated_clk;

    assign enable = (active_slot == 6'(slot));

    uld_clock_gate u_gate_copy_a (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[0])
    );

    uld_clock_gate u_gate_copy_b (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[1])
    );

    uld_clock_gate u_gate_copy_c (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[2])
    );

    uld_tmr_reg #(.WIDTH(12)) entry_q (
      .clk      (gated_clk),
      .rst_n    (rst_n),
      .d        (write_data),
      .q        (),
      .copies   (entry_copies[slot]),
      .mismatch ()
    );

  end

  // ---------------------------------------------------------------- read port
  logic [2:0][11:0] head_copies;
  logic             head_mismatch;

  assign head_copies   = entry_copies[head_slot];
  assign head_entry    = (head_copies[0] & head_copies[1]) | (head_copies[1] & head_copies[2]) |
                         (head_copies[0] & head_copies[2]);
  assign head_mismatch = |((head_copies[0] ^ head_copies[1]) | (head_copies[1] ^ head_copies[2]));

  // ---------------------------------------------------------------- mismatch flag
  // A copy reset leaves many entries wrong, and the ports see them one at a
  // time. The flag is held from the first disagreement to the end of a
  // refresh sweep that finds none, so one event reads as one rising edge.
  logic port_mismatch;
  logic sweep_end;
  logic seen;
  logic alarm;
  logic alarm_mismatch;

  assign port_mismatch = active_mismatch || head_mismatch;
  assign sweep_end     = !write_request && (refresh_slot == 6'd63);

  uld_tmr_reg #(.WIDTH(2)) alarm_q (
    .clk      ({3{clk}}),
    .rst_n    (rst_n),
    .d        ({port_mismatch || (seen && !sweep_end), port_mismatch || (sweep_end ? seen : alarm)}),
    .q        ({seen, alarm}),
    .copies   (),
    .mismatch (alarm_mismatch)
  );

  assign mismatch = refresh_mismatch || alarm_mismatch || port_mismatch || alarm;

endmodule
